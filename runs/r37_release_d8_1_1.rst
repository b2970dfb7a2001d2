.. ==========================================================================
.. r37_release_d8_1_1.rst
.. lle_port_d8 release 1.1 run from a clean checkout, both levels
.. ==========================================================================

=================================================
r37 lle_port_d8 release 1.1 run, both levels
=================================================

``make signoff RUN=r37 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit ac4e8a7. It rebuilt lle_port and lle_port_d8 from
synthesis to GDS, built release 1.2's placed database for lle_port's
frozen check, ran the whole sign-off with the release bars at each level,
and then the whole chain of own reports, checks and views of each level,
each with its damaged inputs, the pictures and the report documents. The
make command ended with status 0 after 66.4 minutes.

lle_port's final DEF is equal to the one built from commit 2793071, whose
flow for lle_port is that of run r33, where the DEF equalled r30's. The
derivative's final DEF is equal to run r35's (run record r34).

1 Sign-off
==========

The sign-off ended:

::

   SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lle_port_d8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and gave for the derivative:

::

   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_tx_cycles_per_flit=8 bench_rx_cycles_per_flit=8 synth_cells=63934 die_area_um2=33526 core_area_um2=32718 cell_area_um2=11363 wire_length_um=6.2076e+05 power_mw=78.768 period_ns=1 setup_slack_ns=0.04658 hold_slack_ns=0.008653 timed_endpoints=57630 exceptions=22 excepted_endpoints=1640 max_delays_ns=12.599

The record check found the figures of runs/signoff.csv again at both
levels: lle_port's from r30's layout, the derivative's from run r36.

2 Own targets and checks
========================

Every own report, check and view passed at both levels, with every
damaged input failing its check, but lle_port's hold class target, which
stays open in signoff/pending (pclk,pclk,D 2 against 0, as in r30). The
derivative's hold-buffer report read:

::

   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   PASS  other_classes: no class above the reference
   PASS  placed_cells: 72216 placed cells with 1280 spares, limit 73596

and its lane budget:

::

   NOTE  B            285.3 ps     slow  lane 2 bit 2, from g_lane_rx[2].u_lane_rx.u_writer.write_gray[2]$_DFFE_PP_
   PASS  lane budget: B + c + 2r + d = 303.8 ps, limit 663 ps, N = 1111.7 words, at least 513

The derivative's own checks gave, among the rest, a Nak latency fixed
part of 15 cycles on every retry with waits of 0 to 9 (RTL and final
netlist), 21 chains of 13,839 flops shifting without a failure, core
chains of 597 to 598 flops, 3.7% SLVT cells, 60.3% routed utilization
and spare groups within 13.7 to 19.2 um of every unit's registers.

3 Against release 1.0 of the derivative (r33)
==============================================

=================================== ============== ==============
Figure                              r33            r37
=================================== ============== ==============
Hold classes above release 1.1      2              0
Hold buffers                        1,046          1,059
Balance buffers                     34             29
Placed cells                        72,261         72,216
Cell area                           11,371.9 um2   11,362.7 um2
Power, TT                           78.763 mW      78.768 mW
Clock network power, TT             5.418 mW       5.412 mW
Setup slack, func SS                +41.4 ps       +46.6 ps
Hold slack, worst                   +7.9 ps        +8.7 ps
Insertion, core_clk SS              329.8 ps       330.4 ps
Insertion, rx_clk SS                120.6-124.1 ps 120.3-124.6 ps
Gray bus delay, SS                  122.3-130.4 ps 122.8-285.3 ps
Lane budget B + c + 2r + d          150.7 ps       303.8 ps
Wire length                         620,815 um     620,761 um
=================================== ============== ==============

The causes are these. The balance keeps lane 2 about 50 ps earlier in
shift mode at the fast corner (157.5 against 207.2 ps at the tree stage)
and lane 3 11 ps earlier, so the lane-to-core paths of those lanes take
hold cells: 14 buffers in rx_clk2 to core_clk D and 6 in rx_clk3 to
core_clk D, against 2 and none, each within release 1.1's 78 and 17.
Every bit of lane 2's Gray pointer is among them, which takes that bus to
276 to 285 ps at SS and sets B, and with it the lane budget. The inputs
into lane 2 lost the buffers that release 1.0 gave them. The cell area is
9.2 um2 lower and setup 5.2 ps higher with the tree stage's setup repair
ahead of the balance and the repair cells placed anew; no path was traced
for them. The rest differs with the placement of repair cells.

Against release 1.3 of lle_port (r30) the README's table gives the
figures; the causes other than those above are those of run record r33.

4 Not checked
=============

No gate-level run with annotated delays was made. The derivative's
spare cells were not used for a change.
