# ==============================================================================
# eco_repair.tcl
# Repair settings of the ECO stage
# ==============================================================================

# The patch adds a few hundred cells to a block of 72,000, so area is
# priced low against period and setup repair goes on to buffer and size
set_opt_config -area_per_period 10
