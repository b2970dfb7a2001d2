.. ==========================================================================
.. r14_release.rst
.. Release 1.0 run from a clean checkout
.. ==========================================================================

======================
r14 Release 1.0 run
======================

``make signoff RUN=r14 SIGNOFF_ARGS=--release`` ran from a clean checkout
of commit 78e37c6, the commit of release 1.0. It rebuilt every stage from
synthesis to GDS, ran the whole sign-off with the release bars, then the
floorplan check, the own reports and checks on the final netlist, the
hand-off views and their check, the formal proofs, the pictures and the
report documents, each with its damaged inputs. The layout is the same as
that of r13: every stage log gave the same figures.

1 Sign-off
==========

The sign-off read, in part:

::

   PASS  slack        45 of 45 items passed, 446 s
   PASS  clocks       25 of 25 items passed, 1530 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=33004 ... setup_slack_ns=0.061383 hold_slack_ns=0.011383 ...
   SIGNOFF PASS lle_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run with runs/signoff.csv, which a run of
the sign-off of its own wrote on the layout of r13 (run record r13), and
found all 17 figures within 2%. signoff/pending is empty, so the release
bars left nothing open.

2 Targets against results
=========================

The targets of the specification and the results of this run are given in
the following table.

================================ ===================== ========================================= ==================
Target                           Limit                 Result                                    Source
================================ ===================== ========================================= ==================
Core clock, setup at SS with OCV 1.0 GHz               +61.4 ps func, +4.27 ns shift             sign-off
Hold, every corner               8 ps uncertainty      +11.4 ps worst (FF, both modes)           sign-off
Outline, die area                33,000 to 33,005 um2  33,004.2 um2, 229.77 x 143.64 um          sign-off goal
Insertion delay, core_clk        350 ps                286.9 ps (SS)                             own report
Insertion delay, each rx_clk     350 ps                145.2 to 185.3 ps (SS)                    own report
Skew per domain                  80 ps                 23.5 ps core, 8.1 ps rx, 3.9 ps pclk      own report
Gray pointer bus delay           600 ps                221.5 to 267.7 ps (SS)                    Gray-bus report
Gray pointer bit-to-bit spread   100 ps                5.4 to 12.6 ps (SS)                       Gray-bus report
Nak to replay, fixed part        16 core cycles        15 on every retry, waits 0 to 9           Nak-latency report
Throughput, each direction       8.0 cycles per flit   8.000                                     sign-off bench
Lane-to-lane skew tolerated      depth - 3 = 3 ns      3 ns at +600 and -600 ppm, routed delays  own check
SLVT share                       28% of cells          2.8%                                      own report
Starting utilization             53%                   52.9% (60.6% routed)                      floorplan check
Static IR drop per rail          3%                    1.74% (estimate)                          sign-off
Cells                            100,000               62,483 synthesized, 71,800 placed         sign-off
Core scan chains balanced        10%                   596 to 597 flops                          own report
Coverage, lines and branches     90%                   99.4% lines, 99.2% branches               sign-off
================================ ===================== ========================================= ==================

Global routing ended with no overflow at both passes, detailed routing
with no violation apart from the 534 notch pin markers of run record r11,
and the layout holds 3,277 hold buffers (run record r12).

3 Own checks and views
======================

The floorplan check passed 63 of 63 items. The own reports passed: the
clock report 33 of 33, the Gray report 16 of 16, the scan report 23 of 23,
utilization (60.6% of the L) and the Vt report (2.8% SLVT). The hold
buffer count classed all 3,277 buffers. The own checks on the final
netlist read:

::

   NAK LATENCY PASS build/own/nak_rtl: fixed part 15 cycles in every run (workload nak_replay injection)
   NAK LATENCY PASS build/own/nak_netlist: fixed part 15 cycles in every run (workload nak_replay injection)
   PASS scan_out unknown in 0 of 2135 sampled cycles
   SCAN SHIFT PASS: 21 chains, 13317 flops, 0 failures
   ALIGNER RESET PASS: 140 reset cases, seed 1
   SKEW DELAYED PASS build/own/skew_delayed: 0 of 6 runs failed (bit0_latest bit0_earliest entries_late at 600:5 -600:6 ppm:seed), delays from build/lle_port/reports/report_gray.rpt

The views passed their check (55 of 55 items), and the four formal proofs
passed (writer, once and free reset; reader; reader reach). Every damaged
input failed its check: the floorplan cases, the report cases, the Nak,
four-state, scan, aligner and skew twins, the ten damaged views, the four
wrong designs of the proofs and the four damaged report documents. The
whole run took 46 minutes.

The Gray-bus report (runs/gray_buses.rst), the Nak-latency report
(runs/nak_latency.rst), the figures of the integration notes and the unit
sizes of the lle_port Specification were written from this run, and the
pictures in runs/ were drawn from it.

4 Not checked
=============

No top-level layout exists, so the abstract, the timing models and the
pin order were checked only against the block's own layout. The SRAMs
have a typical view alone, so the timing of paths through them, the power
and the drop are estimates.
