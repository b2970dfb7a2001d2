# ==============================================================================
# lle_port_shift.sdc
# Scan shift mode constraints
# ==============================================================================

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir lle_port_queries.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set pclk_period 10000.0

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks pclk]

# ------------------------------------------------------------------------------
# Test-clock muxes
# ------------------------------------------------------------------------------

# pclk passes all five test-clock muxes and reaches every root. The static
# select makes the mux inputs physically exclusive ("Clock constraints for
# clock muxes with asynchronous clocks", section "Physically exclusive
# clocks"), and the functional clock ports carry no clock in this mode.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes SI and every SRAM chip enable is held off
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir lle_port_ports.sdc]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port is timed to pclk as APB is
source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]

set_input_delay {*}$pclk_outside -max 4500.0 $shift_inputs
set_input_delay {*}$pclk_outside -min 0.0 $shift_inputs
set_output_delay {*}$pclk_outside -max 4500.0 $shift_outputs
set_output_delay {*}$pclk_outside -min 0.0 $shift_outputs

# ------------------------------------------------------------------------------
# Gray pointer synchronizers
# ------------------------------------------------------------------------------

# The Gray pointer buses' first stages are in no chain, and every scan flop
# takes SI, so nothing that they capture during shift reaches a chain, a
# clock gate, a macro or a port (make sync-shift checks the netlist). Their
# hold checks are removed, as in func, so that the hold repair puts no
# shift-mode delay on the buses, whose delay the lane budget counts.
set pointer_stages [required_pins {*.u_reader.g_pointer_sync*.u_stage0/D}]
set_false_path -hold -to $pointer_stages
