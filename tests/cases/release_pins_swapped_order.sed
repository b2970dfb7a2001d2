# ==============================================================================
# release_pins_swapped_order.sed
# First two lane 0 receive data pins exchanged in the pin order
# ==============================================================================
# input: pin_order

s/^pipe_rx_data0\[0\],/swapped,/
s/^pipe_rx_data0\[1\],/pipe_rx_data0[0],/
s/^swapped,/pipe_rx_data0[1],/
