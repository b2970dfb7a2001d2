# ==============================================================================
# documents_size_unknown_unit.sed
# One link_ctrl register under an unlisted unit
# ==============================================================================
# input: size SIZE_NETLIST build/lle_port/synth.v

0,/\\u_link_ctrl\./s//\\u_lost_ctrl./
