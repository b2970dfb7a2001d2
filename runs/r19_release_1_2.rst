.. ==========================================================================
.. r19_release_1_2.rst
.. Release 1.2 run from a clean checkout
.. ==========================================================================

=========================
r19 Release 1.2 run
=========================

``make signoff RUN=r19 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit 9c64630. It rebuilt every stage from synthesis to GDS,
built release 1.1's placed database in a worktree of commit 05cd0c9 for
the frozen check, ran the whole sign-off with the release bars, then the
floorplan check, the own reports, the hold-buffer count, the own checks
and the lane budget report, each with its damaged inputs, in 49 minutes.
The layout is that of the working checkout on which runs/signoff.csv was
renewed (``--only placement,routing,power,slack,size --record``): every
stage log gave the same figures.

The run stopped at the damaged lane budget case that clocks one first
synchronizer stage late. At 450 ps the case had failed on release 1.1's
budget of 289.3 ps, but the 1.2 layout's budget is 224.8 ps, and with the
case it came to 659 ps, under the 663 ps limit, so the report passed the
damaged design. Commit 3d6b7d9 clocks the stage 700 ps late, more than the
whole limit. A first rerun of the rest of the chain then found the same
fault in the case that slows one pointer bit by 420 ps, and commit
be7568d slows it by 700 ps. Neither commit changes anything else. In the
same build, at commit be7568d, the rest of the chain then ran as ``make
signoff`` runs it: the lane budget and its cases, the overflow runs on
the final netlist and their fault, the views with their check and the
release 1.1 pin comparison, the formal proofs, the lane bench and the
hand-written overflow mutants, each with its damaged inputs, the pictures
and the report documents. Release 1.2 is commit be7568d. No single ``make
signoff`` ran from a clean checkout of that commit.

1 Sign-off
==========

The sign-off read, in part:

::

   PASS  frozen       4 of 4 items passed, 531 s
   PASS  slack        45 of 45 items passed, 594 s
   PASS  clocks       25 of 25 items passed, 1708 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 165 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=60638 ... cell_area_um2=10723 wire_length_um=6.0959e+05 power_mw=77.641 period_ns=1 setup_slack_ns=0.056194 hold_slack_ns=0.004958 ...
   SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check compared the final DEF with release 1.1's placed DEF and
found the ports, pins, pin order and outline unchanged. The record check
compared the run with runs/signoff.csv. The goals of release 1.2 are given
in the following table.

======================== ============ ============ ===================================
Goal                     Limit        Result       Derivation
======================== ============ ============ ===================================
cell_area_um2            11,225.0     10,722.9     below r15's 11,225.2
clock_power_mw           7.0          5.239        below r15's 7.001
power_mw                 80.749       77.641       r15's 80.749
setup_slack_func_SS_ns   0.012558     0.056194     no lower than r15's +12.6 ps
======================== ============ ============ ===================================

2 Own targets
=============

The hold-buffer count read:

::

   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   FAIL  other_classes: 1 classes above the reference: rx_clk1,rx_clk1,SI 2 (reference 0)
   PASS  placed_cells: 67930 placed cells, limit 70300
   PASS  classified: 1199 of 1199 hold buffers classed, 0 not
   OPEN  other_classes: listed in signoff/pending

The one class above release 1.1 is two buffers on scan paths inside lane
1, which r15 did not have, and it stands open in signoff/pending.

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
   PASS  lane budget: B + c + 2r = 224.8 ps, limit 663 ps, N = 1250.3 words, at least 520
   OVERFLOW NETLIST PASS
   PASS build/own/overflow_netlist_fault/test_overflow_ppm_600_seed_10.log: the overflow run failed on the netlist without the fix
   RELEASE PINS PASS: 926 pins, size 229.77 BY 143.64 and 924 pin order rows as in release 1.1
   LANE BENCH PASS: 141 of 141 runs passed in 40 s
   OVERFLOW MUTANTS PASS: 6 of 6 caught

The clock report passed 34 of 34 items, the Gray report 16 of 16, the
scan report 23 of 23, and the views' check 55 of 55. Every damaged input
failed its check: the floorplan, report, lane budget, Nak, four-state,
scan, aligner and skew cases, the ten damaged views, the three damaged
release 1.1 pin inputs, the netlist without the overflow fix, the wrong
readers of the proofs, the lane bench twin at 540 words, the equivalent
hand-written mutant and the damaged report documents.

4 Not checked
=============

The overflow runs have no routed crossing delays, and no formal proof
covers the claim that every overwrite is counted. No top-level layout
exists, so the views were checked only against the block's own layout and
against release 1.1's pins. The SRAMs have a typical view alone, so the
timing of paths through them, the power and the drop are estimates.
