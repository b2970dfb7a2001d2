name,figure,value
lle_port,bench_rx_cycles_per_flit,8
lle_port,bench_tx_cycles_per_flit,8
lle_port,cell_area_um2,11204.4
lle_port,core_area_um2,32202.3
lle_port,die_area_um2,33004.2
lle_port,excepted_endpoints,1666
lle_port,exceptions,25
lle_port,hold_slack_ns,0.008223
lle_port,max_delays_ns,12.5994
lle_port,period_ns,1
lle_port,power_mw,77.7847
lle_port,setup_slack_ns,0.073457
lle_port,synth_cells,61818
lle_port,timed_endpoints,55050
lle_port,wire_length_um,617002
lle_port_d8,bench_rx_cycles_per_flit,8
lle_port_d8,bench_tx_cycles_per_flit,8
lle_port_d8,cell_area_um2,11522.6
lle_port_d8,core_area_um2,32717.5
lle_port_d8,die_area_um2,33525.8
lle_port_d8,excepted_endpoints,1666
lle_port_d8,exceptions,25
lle_port_d8,hold_slack_ns,0.008794
lle_port_d8,max_delays_ns,12.5994
lle_port_d8,period_ns,1
lle_port_d8,power_mw,79.4136
lle_port_d8,setup_slack_ns,0.043013
lle_port_d8,synth_cells,63698
lle_port_d8,timed_endpoints,57130
lle_port_d8,wire_length_um,643335
