# ==============================================================================
# documents_gray_missing_bit.sed
# Lane 2 bit 3 dropped at the fast corner
# ==============================================================================
# input: gray GRAY_BITS

/^2 \+3 \+fast /d
