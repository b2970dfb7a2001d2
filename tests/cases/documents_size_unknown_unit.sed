# ==============================================================================
# documents_size_unknown_unit.sed
# One link_ctrl register under an unlisted unit
# ==============================================================================
# input: size SIZE_NETLIST

0,/\\u_link_ctrl\./s//\\u_lost_ctrl./
