.. ==========================================================================
.. r30_release_1_3.rst
.. Release 1.3 run from a clean checkout
.. ==========================================================================

=========================
r30 Release 1.3 run
=========================

``make signoff RUN=r30 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit 95a798a. It rebuilt every stage from synthesis to GDS,
spare stage included, built release 1.2's placed database in a worktree
of commit e604b8e for the frozen check, ran the whole sign-off with the
release bars, and then the whole chain of own reports, checks and views,
each with its damaged inputs, the pictures and the report documents, in
41 minutes without a stop, while CI ran beside it. The layout is that of
run r29, on which runs/signoff.csv was renewed, and the record check found
every recorded figure again. The layout picture in runs/ was drawn again
from this run's database by the next commit's picture script, which
gives the spare groups a colour of their own.

1 Sign-off
==========

The sign-off read, in part:

::

   PASS  frozen       4 of 4 items passed, 318 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  slack        45 of 45 items passed, 368 s
   PASS  clocks       25 of 25 items passed, 1104 s
   PASS  constrained  19 of 19 items passed, 1104 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 119 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=60638 ... cell_area_um2=10864 wire_length_um=6.0978e+05 power_mw=77.643 period_ns=1 setup_slack_ns=0.066579 hold_slack_ns=0.006335 ...
   SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check compared the final DEF with release 1.2's placed DEF and
found the ports, pins, pin order and outline unchanged. No check took a
spare as an unmatched, unclocked or badly driven register, as in run
r23. The fourth fault, a flit flagged corrected beside an uncorrectable
interleave, failed the FEC run. The goals are given in the following
table.

======================== ============ ============ ===================================
Goal                     Limit        Result       Derivation
======================== ============ ============ ===================================
cell_area_um2            11,225.0     10,863.6     below r15's 11,225.2
clock_power_mw           7.0          5.235        below r15's 7.001
power_mw                 80.749       77.643       r15's 80.749
setup_slack_func_SS_ns   0.012558     0.066579     no lower than r15's +12.6 ps
======================== ============ ============ ===================================

2 Own targets
=============

The spare report and the hold-buffer count read:

::

   NOTE  spares: 81 groups, 1296 cells, 145.3 um2, 0.144 uW leakage at TT
   NOTE  spares: 69096 placed cells, 67800 without the spares
   21 passed, 0 failed
   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   FAIL  other_classes: 1 classes above the reference: pclk,pclk,D 2 (reference 0)
   PASS  placed_cells: 69096 placed cells with 1296 spares, limit 70300
   PASS  classified: 1067 of 1067 hold buffers classed, 0 not
   OPEN  other_classes: listed in signoff/pending

The class target stays open after the attempts of run record r24. Every
other target of release 1.3 is met.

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
   PASS  lane budget: B + c + 2r = 237.4 ps, limit 663 ps, N = 1229.4 words, at least 520
   OVERFLOW NETLIST PASS
   RELEASE PINS PASS: 926 pins, size 229.77 BY 143.64 and 924 pin order rows as in release 1.2
   LANE BENCH PASS: 141 of 141 runs passed in 14 s
   OVERFLOW MUTANTS PASS: 6 of 6 caught

The clock report passed 34 of 34 items, the Gray report 16 of 16, the
scan report 23 of 23, the spare report 21 of 21 and the views' check 55
of 55. Every damaged input failed its check, the three damaged spare
report inputs among them. Each hand-written overflow mutant was caught by
the lane bench and by a run of the bench.

4 Against r22
=============

The figures of r30 are compared with release 1.2 (r22) in the following
table.

=============================== ============ ============
Figure                          r22          r30
=============================== ============ ============
Placed cells                    67,926       69,096
Placed cells without spares     67,926       67,800
Spare cells, area               none         1,296, 145.3 um2
Hold buffers                    1,196        1,067
Cell area                       10,722.5 um2 10,863.6 um2
Power, TT                       77.615 mW    77.643 mW
Combinational power, TT         14.989 mW    15.018 mW
Leakage power, TT               0.820 mW     0.823 mW
Setup slack, func SS            +58.2 ps     +66.6 ps
Hold slack, worst               +6.4 ps      +6.3 ps (shift, FF)
Insertion, core_clk SS          276.3 ps     271.5 ps
Skew, core_clk SS               26.0 ps      29.8 ps
Gray pointer delay, SS          201.5 ps     220.8 ps
Lane budget B + c + 2r          221.3 ps     237.4 ps
Wire length                     609,505 um   609,784 um
=============================== ============ ============

The figures that got worse have these causes. The spares take 1,296
placed cells and 145.3 um2. The other cells came to 126 fewer and
4.2 um2 less, with 129 fewer hold buffers. Power rose by 0.028 mW, 0.029 mW of it combinational, on
wires 279 um longer; the spares' own leakage is 0.144 uW, and the rest of
the leakage change (3 uW) comes with the new placement. The lane 2 Gray
pointer bit 2 takes an HB4xp67 cell (106 ps at SS) on its way to its
first synchronizer stage, where bit 3 takes an HB3xp67 (66 ps), for hold
in shift mode at the fast corner: the balance now delays pclk about 17
ps more, and the lanes reach their registers 11 ps before core_clk there
(5 ps in r22). That sets B, and with it the lane budget. The core_clk
skew (3.8 ps more) and the worst hold slack (0.1 ps less) come with the
new placement and tree; no path was traced for them.

5 Not checked
=============

The spare cells were not used for a change. No gate-level run with
annotated delays was made.
