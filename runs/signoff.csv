name,figure,value
lle_port,bench_rx_cycles_per_flit,8
lle_port,bench_tx_cycles_per_flit,8
lle_port,cell_area_um2,11170.4
lle_port,core_area_um2,32202.3
lle_port,die_area_um2,33004.2
lle_port,excepted_endpoints,1664
lle_port,exceptions,24
lle_port,hold_slack_ns,0.007839
lle_port,max_delays_ns,12.5994
lle_port,period_ns,1
lle_port,power_mw,78.2470
lle_port,setup_slack_ns,0.068926
lle_port,synth_cells,61705
lle_port,timed_endpoints,55082
lle_port,wire_length_um,629411
lle_port_d8,bench_rx_cycles_per_flit,8
lle_port_d8,bench_tx_cycles_per_flit,8
lle_port_d8,cell_area_um2,11548.1
lle_port_d8,core_area_um2,32717.5
lle_port_d8,die_area_um2,33525.8
lle_port_d8,excepted_endpoints,1664
lle_port_d8,exceptions,24
lle_port_d8,hold_slack_ns,0.002805
lle_port_d8,max_delays_ns,12.5994
lle_port_d8,period_ns,1
lle_port_d8,power_mw,79.3833
lle_port_d8,setup_slack_ns,0.032769
lle_port_d8,synth_cells,64820
lle_port_d8,timed_endpoints,57162
lle_port_d8,wire_length_um,641916
