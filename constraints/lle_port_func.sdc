# ==============================================================================
# lle_port_func.sdc
# Functional mode constraints
# ==============================================================================

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir lle_port_queries.sdc]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period  1000.0
set rx_period    999.4
set pclk_period  10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 30.0 [get_clocks {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Test-clock muxes
# ------------------------------------------------------------------------------

# The static select makes the two inputs of each test-clock mux physically
# exclusive ("Clock constraints for clock muxes with asynchronous clocks",
# section "Physically exclusive clocks"), so case analysis passes exactly one
# clock and no clock group is needed. The test clock bypasses the functional
# clock directly ("Glitch-free clock multiplexers", section "DFx").
set_case_analysis 0 [get_ports test_mode]

# Shift is off in this mode: the SRAM chip enables and the scan flops' D
# inputs are live
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir lle_port_ports.sdc]

# ------------------------------------------------------------------------------
# PIPE lanes
# ------------------------------------------------------------------------------

# The SerDes abuts the block and times its lanes at the clock pins, so these
# delays count from the clock port, not from the mean register arrival
foreach lane {0 1 2 3} {
  set lane_inputs [required_ports "pipe_rx_data${lane}* pipe_rx_valid${lane}"]
  set_input_delay -clock rx_clk$lane -max 400.0 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 0.0 $lane_inputs
}
set_output_delay -clock core_clk -max 400.0 [required_ports pipe_tx_data*]
set_output_delay -clock core_clk -min 0.0 [required_ports pipe_tx_data*]

# ------------------------------------------------------------------------------
# Capture stream and trigger
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_output_delay {*}$core_outside -max 500.0 [required_ports cap_*]
set_output_delay {*}$core_outside -min 0.0 [required_ports cap_*]
set_input_delay {*}$core_outside -max 550.0 [required_ports trigger_in]
set_input_delay {*}$core_outside -min 0.0 [required_ports trigger_in]
set_output_delay {*}$core_outside -max 550.0 [required_ports trigger_out]
set_output_delay {*}$core_outside -min 0.0 [required_ports trigger_out]

# ------------------------------------------------------------------------------
# APB
# ------------------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]
set apb_inputs [required_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [required_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay {*}$pclk_outside -max 4500.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Resets are asserted asynchronously and reach only reset synchronizers.
# Each keeps a bound of one core period, the shortest period it meets, and
# has no hold check.
set reset_ports [required_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 presetn}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Lane buffer crossings
# ------------------------------------------------------------------------------

set pointer_stages [required_pins {*.u_reader.g_pointer_sync*.u_stage0/D}]
set lane_entries [required_cells {*.u_writer.entry* *.u_aligner.set_info*}]

# Each lane publishes its Gray write pointer one rx cycle ahead of the entry
# write, and the core reads an entry only at the second core edge after the
# pointer reached the first synchronizer stage. An entry path shorter than
# that core period less the rx period, setup and the clock skews is stable
# when read, so the entry path is held to 0.8 ns and the pointer bus to
# 0.6 ns. The set register is written ahead of its tagged entry and read
# with it. The hold checks are removed because the clocks are asynchronous.
set_max_delay 600.0 -ignore_clock_latency -to $pointer_stages
set_false_path -hold -to $pointer_stages
set_max_delay 800.0 -ignore_clock_latency -from $lane_entries -to [get_clocks core_clk]
set_false_path -hold -from $lane_entries -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Other synchronized crossings
# ------------------------------------------------------------------------------

set core_stages [required_pins {*.u_lane_up_sync.u_stage0/D u_apb_regs.u_request_sync.u_stage0/D}]
set pclk_stages [required_pins {u_apb_regs.u_acknowledge_sync.u_stage0/D}]
set rx_stages   [required_pins {*.g_framing_sync*.u_sync.u_stage0/D}]
require_all_synchronizers [concat $pointer_stages $core_stages $pclk_stages $rx_stages]

# Single-bit crossings into the first stage of a synchronizer are bounded by
# one period of the receiving clock and have no hold check
set_max_delay $core_period -ignore_clock_latency -to $core_stages
set_false_path -hold -to $core_stages
set_max_delay $pclk_period -ignore_clock_latency -to $pclk_stages
set_false_path -hold -to $pclk_stages
set_max_delay $rx_period -ignore_clock_latency -to $rx_stages
set_false_path -hold -to $rx_stages

# Bridge words held stable by the APB handshake cross between pclk and
# core_clk; each is bounded by one period of the receiving clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The kit's scan flops have SI arcs that scan_en does not condition, so the
# scan ports stay timed in this mode. A false path would leave them without
# a bound: each chain keeps one period of its domain and no hold check.
# The input delay of zero only gives the bound a launch clock.
foreach {first last clock} {0 15 core_clk 16 16 rx_clk0 17 17 rx_clk1 18 18 rx_clk2 19 19 rx_clk3 20 20 pclk} {
  set period [get_property [get_clocks $clock] period]
  set chain_inputs [required_ports [bus_bits scan_in $first $last]]
  set chain_outputs [required_ports [bus_bits scan_out $first $last]]
  set_input_delay 0.0 -clock $clock $chain_inputs
  # Scan input into the chain head, bounded, no hold check
  set_max_delay $period -ignore_clock_latency -from $chain_inputs
  set_false_path -hold -from $chain_inputs
  # Chain tail to the scan output, bounded, no hold check
  set_max_delay $period -ignore_clock_latency -to $chain_outputs
  set_false_path -hold -to $chain_outputs
}
