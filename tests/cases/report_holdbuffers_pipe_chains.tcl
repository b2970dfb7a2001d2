# ==============================================================================
# report_holdbuffers_pipe_chains.tcl
# Four more hold buffers on every PIPE input
# ==============================================================================

set count 0
foreach port [get_ports {pipe_rx_data* pipe_rx_valid*}] {
  for {set step 0} {$step < 4} {incr step} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -buffer_name case_chain]
    [[ord::get_db_block] findInst [get_full_name $buffer]] rename hold[expr {9000000 + [incr count]}]
  }
}
puts "case: $count hold buffers added on the PIPE inputs"
