# ==============================================================================
# finish.tcl
# Final database, DEF, netlist and GDS
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $results/5_eco.odb

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

check_supplies
check_macros
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the saves
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout merges the cells' GDS into the DEF
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream.py >@ stdout 2>@ stderr
