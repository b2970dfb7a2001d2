.. ==========================================================================
.. r15_release_1_1.rst
.. Release 1.1 run from a clean checkout
.. ==========================================================================

======================
r15 Release 1.1 run
======================

``make signoff RUN=r15 SIGNOFF_ARGS=--release`` ran from a clean checkout
of commit 05cd0c9. Its first half rebuilt release 1.0 from synthesis to
GDS and ran the 1.0 sign-off, the floorplan check, the own reports,
checks, views and proofs on that layout. Its second half patched a copy
of the sources, synthesized it, wrote the functional patch against the
1.0 final netlist, applied it to the 1.0 database, routed and repaired
the changed nets, and ran the ECO's equivalence job, its sign-off and the
own reports, checks, views and documents on the ECO layout. Every damaged
input failed its check in both halves. The whole run took 99
minutes.

1 Sign-off
==========

Both sign-offs passed with the release bars. The 1.0 sign-off read, in
part:

::

   figures: ... cell_area_um2=11210 wire_length_um=6.2267e+05 power_mw=80.691 period_ns=1 setup_slack_ns=0.061383 hold_slack_ns=0.011383 ...
   SIGNOFF PASS lle_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of r14, so the 1.0 database that the ECO starts
from is the released one. The ECO sign-off read, in part:

::

   PASS  frozen       6 of 6 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 196 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=60638 ... cell_area_um2=11225 wire_length_um=6.253e+05 power_mw=80.749 period_ns=1 setup_slack_ns=0.012558 hold_slack_ns=0.011383 ...
   SIGNOFF PASS lle_port_eco: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check compared the ECO's final DEF with the 1.0 final DEF and
found no change of ports, pins, pin order or outline, and no released
cell moved. Its placement item allowed the 310 removed cells that the
configuration lists. Its figures are given in the following table, with
the goals of the configuration.

============== ===== ===== ==================================================
Figure         Value Goal  Derivation of the goal
============== ===== ===== ==================================================
cells_added    442   450   440 cells of the patch, 10 for repair (2 taken)
cells_removed  310   310   309 swept gates and the old LANE_OVERFLOWS pulse
                           register, as the patch writes them
cells_resized  0     0     repair may swap no released cell
cells_moved    0     0     released cells stay locked in place
nets_rerouted  1,158 1,618 twice the 809 nets that the patch changes
============== ===== ===== ==================================================

The faults of the ECO configuration were caught: the patch without the
fix by the +600 ppm overflow run (BENCH FAIL 10 errors), and the good
flag from the header alone by the workload run. The mutant check caught
29 of 30 mutants; the survivor is the lane writer's ``pending_write``
held at 1, as in 1.0. The record check compared the ECO's figures with
the rows that a run of the ECO sign-off of its own wrote to
runs/signoff.csv on the same layout.

2 Before and after
==================

The 1.0 and ECO layouts of this run are compared in the following table.

============================== ============== ==============
Figure                         1.0            ECO
============================== ============== ==============
Placed cells                   71,800         71,932
Hold buffers                   3,277          3,274
Cell area                      11,210 um2     11,225 um2
Wire length                    622,668 um     625,304 um
Vias                           797,000        799,842
Setup slack, func SS           +61.4 ps       +12.6 ps
Setup slack, shift SS          +4.27 ns       +4.27 ns
Hold slack, FF                 +11.4 ps       +11.4 ps
Power                          80.691 mW      80.749 mW
Leakage power                  0.809 mW       0.810 mW
Insertion, core_clk SS         286.9 ps       287.0 ps
Skew, core_clk SS              23.5 ps        23.5 ps
Gray pointer delay, SS         221.5-267.7 ps 221.5-267.7 ps
Core scan chains               596-597 flops  596-599 flops
Utilization, routed            60.6%          60.7%
SLVT share                     2.8%           2.9%
============================== ============== ==============

The ECO stage reached +10.6 ps of setup at the slow corner after two
repair cells, from -112.0 ps after its first route; sign-off read
+12.6 ps. In both layouts the worst path starts at the mark bit of a lane
buffer entry. In 1.0 it ends at a lane reader's holding word. In the ECO
it ends at the merge's beat register (u_rx_merge.beat_data[229]), because
the lane reader now hides its word in an overflow cycle, which puts the
occupancy compare in front of the merge. The three registers of the
overflow step joined core chains 1 and 2. Global routing ended with no overflow and detailed
routing with no violation apart from the 534 notch pin markers of run
record r11.

3 Own checks and views
======================

On the 1.0 layout the own checks gave the figures of r14. On the ECO
layout they read, in part:

::

   ECO PATCH PASS build/eco/patch.txt: every compare point matches on 4 seeds
   ECO OVERFLOW NETLIST PASS
   PASS  lane budget: B + c + 2r = 289.3 ps, limit 663 ps, N = 1142.9 words, at least 520
   PASS  chain_balance: core chains hold 596 to 599 flops, limit 10%
   NAK LATENCY PASS build/eco/own/nak_rtl: fixed part 15 cycles in every run (workload nak_replay injection)
   NAK LATENCY PASS build/eco/own/nak_netlist: fixed part 15 cycles in every run (workload nak_replay injection)
   XCHECK PASS: 0 failures
   SCAN SHIFT PASS: 21 chains, 13319 flops, 0 failures
   ALIGNER RESET PASS: 140 reset cases, seed 1
   SKEW DELAYED PASS build/eco/own/skew_delayed: 0 of 6 runs failed (bit0_latest bit0_earliest entries_late at 600:5 -600:6 ppm:seed), delays from build/eco/reports/report_gray.rpt
   LANE BENCH PASS: 141 of 141 runs passed in 22 s
   ECO MUTANTS PASS: 6 of 6 caught

The overflow runs on the ECO netlist passed all three, and the +600 ppm
run on the 1.0 netlist failed as on the 1.0 RTL, with LANE_OVERFLOWS +0
in the 6 ns late case and the first wrong flit at 3237.139 ns (run record
Lane buffer overflow case, section 6). The clock report (33 of 33), the
Gray report (16 of 16) and the scan report (23 of 23) passed, and both
proofs of the patched lane reader passed.

The views of the ECO layout passed their check (55 of 55 items). Every
damaged input failed its check on the ECO layout too: the report cases,
the lane budget cases, the Nak, four-state, scan, aligner and skew twins,
the ten damaged views, the wrong readers of the proofs, the two damaged
patches, the lane bench twin at 540 words, the equivalent hand-written
mutant and the four damaged report documents.

The Gray-bus report (runs/gray_buses.rst), the Nak-latency report
(runs/nak_latency.rst) and the figures of the integration notes were
written from the ECO half of this run, and the unit sizes of the lle_port
Specification from the 1.0 half. The pictures in runs/ were drawn from the
ECO layout (runs/eco_change.png shows the added and removed cells).

4 Not checked
=============

The overflow runs have no routed crossing delays, and no formal proof
covers the claim that every overwrite is counted. The ECO adds no
crossing, so the Gray-bus report holds the four released buses. No
top-level layout exists, so the views were checked only against the
block's own layout. The SRAMs have a typical view alone, so the timing of
paths through them, the power and the drop are estimates.
