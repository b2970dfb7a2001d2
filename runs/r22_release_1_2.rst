.. ==========================================================================
.. r22_release_1_2.rst
.. Release 1.2 run from a clean checkout
.. ==========================================================================

=========================
r22 Release 1.2 run
=========================

``make signoff RUN=r22 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit e604b8e. It rebuilt every stage from synthesis to GDS,
built release 1.1's placed database in a worktree of commit 05cd0c9 for
the frozen check, ran the whole sign-off with the release bars, and then
the whole chain of own reports, checks and views, each with its damaged
inputs, the pictures and the report documents, in 31 minutes, without a
stop. The layout is that of run r21, on which runs/signoff.csv was
renewed, and the record check found every recorded figure again. Apart
from the run records and the recorded figures, the commit differs from
release 1.2's first candidate, commit be7568d of run r19, in the
regular-threshold launches on short scan links (run record r21) and in
the stage checks of run r20, which leave the layout as it was.

1 Sign-off
==========

The sign-off read, in part:

::

   PASS  frozen       4 of 4 items passed, 212 s
   PASS  slack        45 of 45 items passed, 265 s
   PASS  clocks       25 of 25 items passed, 854 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 93 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=60638 ... cell_area_um2=10723 wire_length_um=6.095e+05 power_mw=77.615 period_ns=1 setup_slack_ns=0.058155 hold_slack_ns=0.006421 ...
   SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check compared the final DEF with release 1.1's placed DEF and
found the ports, pins, pin order and outline unchanged. The goals of
release 1.2 are given in the following table.

======================== ============ ============ ===================================
Goal                     Limit        Result       Derivation
======================== ============ ============ ===================================
cell_area_um2            11,225.0     10,722.5     below r15's 11,225.2
clock_power_mw           7.0          5.240        below r15's 7.001
power_mw                 80.749       77.615       r15's 80.749
setup_slack_func_SS_ns   0.012558     0.058155     no lower than r15's +12.6 ps
======================== ============ ============ ===================================

The worst functional path at SS now lies in core_clk, from a location
register of the flit receive's second FEC locator through the correction
into a CRC check remainder bit (+58.2 ps). The lane entry crossing that
bound release 1.1 has +84.8 ps under its 600 ps bound.

2 Own targets
=============

The hold-buffer count read:

::

   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   PASS  other_classes: no class above the reference
   PASS  placed_cells: 67926 placed cells, limit 70300
   PASS  classified: 1196 of 1196 hold buffers classed, 0 not
   4 passed, 0 failed

signoff/pending is empty, so every target of release 1.2 is met.

3 Own checks and views
======================

The own checks read, in part:

::

   63 passed, 0 failed                     (floorplan check)
   PASS  chain_balance: core chains hold 597 to 598 flops, limit 10%
   NAK LATENCY PASS build/own/nak_rtl: fixed part 15 cycles in every run (workload nak_replay injection)
   NAK LATENCY PASS build/own/nak_netlist: fixed part 15 cycles in every run (workload nak_replay injection)
   XCHECK PASS: 0 failures
   SCAN SHIFT PASS: 21 chains, 13319 flops, 0 failures
   ALIGNER RESET PASS: 140 reset cases, seed 1
   SKEW DELAYED PASS build/own/skew_delayed: 0 of 6 runs failed (bit0_latest bit0_earliest entries_late at 600:5 -600:6 ppm:seed), delays from build/lle_port/reports/report_gray.rpt
   PASS  lane budget: B + c + 2r = 221.3 ps, limit 663 ps, N = 1256.2 words, at least 520
   OVERFLOW NETLIST PASS
   PASS build/own/overflow_netlist_fault/test_overflow_ppm_600_seed_10.log: the overflow run failed on the netlist without the fix
   RELEASE PINS PASS: 926 pins, size 229.77 BY 143.64 and 924 pin order rows as in release 1.1
   LANE BENCH PASS: 141 of 141 runs passed in 13 s
   OVERFLOW MUTANTS PASS: 6 of 6 caught

The clock report passed 34 of 34 items, the Gray report 16 of 16, the
scan report 23 of 23, and the views' check 55 of 55. Every damaged input
failed its check: the floorplan, report, lane budget, Nak, four-state,
scan, aligner and skew cases, the ten damaged views, the three damaged
release 1.1 pin inputs, the netlist without the overflow fix, the wrong
readers of the proofs, the lane bench twin at 540 words, the equivalent
hand-written mutant and the damaged report documents.

4 Against r19
=============

The figures of r22 are compared with those of r19 in the following table.

=============================== ============ ============
Figure                          r19          r22
=============================== ============ ============
Placed cells                    67,930       67,926
Hold buffers                    1,199        1,196
Classes above release 1.1       1            none
Cell area                       10,722.9 um2 10,722.5 um2
Power, TT                       77.641 mW    77.615 mW
Setup slack, func SS            +56.2 ps     +58.2 ps
Hold slack, worst               +5.0 ps      +6.4 ps (shift, FF)
Insertion, core_clk SS          276.7 ps     276.3 ps
Lane budget B + c + 2r          224.8 ps     221.3 ps
Wire length                     609,590 um   609,505 um
=============================== ============ ============

5 Not checked
=============

The overflow runs have no routed crossing delays, and no formal proof
covers the claim that every overwrite is counted. No top-level layout
exists, so the views were checked only against the block's own layout and
against release 1.1's pins. The SRAMs have a typical view alone, so the
timing of paths through them, the power and the drop are estimates.
