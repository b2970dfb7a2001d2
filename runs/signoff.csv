name,figure,value
lle_port,bench_rx_cycles_per_flit,8
lle_port,bench_tx_cycles_per_flit,8
lle_port,cell_area_um2,11044.9
lle_port,core_area_um2,32202.3
lle_port,die_area_um2,33004.2
lle_port,excepted_endpoints,1636
lle_port,exceptions,22
lle_port,hold_slack_ns,0.007921
lle_port,max_delays_ns,12.5994
lle_port,period_ns,1
lle_port,power_mw,77.2949
lle_port,setup_slack_ns,0.041801
lle_port,synth_cells,60892
lle_port,timed_endpoints,55794
lle_port,wire_length_um,582722
lle_port_d8,bench_rx_cycles_per_flit,8
lle_port_d8,bench_tx_cycles_per_flit,8
lle_port_d8,cell_area_um2,11409.2
lle_port_d8,core_area_um2,32717.5
lle_port_d8,die_area_um2,33525.8
lle_port_d8,excepted_endpoints,1636
lle_port_d8,exceptions,22
lle_port_d8,hold_slack_ns,0.008707
lle_port_d8,max_delays_ns,12.5994
lle_port_d8,period_ns,1
lle_port_d8,power_mw,78.7763
lle_port_d8,setup_slack_ns,0.048899
lle_port_d8,synth_cells,64068
lle_port_d8,timed_endpoints,57630
lle_port_d8,wire_length_um,620761
