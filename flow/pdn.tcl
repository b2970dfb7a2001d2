# ==============================================================================
# pdn.tcl
# Rails, SRAM straps and top mesh
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $results/1_floorplan.odb
load_constraints
load_layers

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M5 straps also cross the SRAMs' M4 supply rails, which the macro grid below
# joins with vias. M8 and M9 form the mesh that carries the block's pins.
# Vias cannot stack from M6 to M8, so sparse M7 straps join the two.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4   -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 16.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays above M6 break cut spacing: pitches of 78 nm on V6
# and 114 nm on V8 keep them legal
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $::env(SRAM_HALO)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------

# M8 and M9 carry no resistance in the kit's views, which the grid check needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_macros
write_db $results/2_pdn.odb
