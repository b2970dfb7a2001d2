.. ==========================================================================
.. r33_release_d8_1_0.rst
.. lle_port_d8 release 1.0 run from a clean checkout, both levels
.. ==========================================================================

=================================================
r33 lle_port_d8 release 1.0 run, both levels
=================================================

``make signoff RUN=r33 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit 8ab25fc. It rebuilt lle_port and lle_port_d8 from
synthesis to GDS, spare stage included, built release 1.2's placed
database in a worktree of commit e604b8e for lle_port's frozen check, ran
the whole sign-off with the release bars at each level, and then the whole
chain of own reports, checks and views of each level, each with its
damaged inputs, the pictures and the report documents. The make command
ended with status 0 after 4,473 s (74.5 minutes). The run's build folder
did not outlive the machine it ran on; the figures below were read from it
while it stood, and those of the sign-off are also in runs/signoff.csv,
which the record check of this run found again at each level.

1 Sign-off
==========

The sign-off gave SIGNOFF PASS lle_port with 31 checks passed, and SIGNOFF
PASS lle_port_d8 with 30 passed, the frozen check not applying to the
derivative, which has no earlier release. The goals of the derivative
are given in the following table. Its cell area goal is release 1.3's
figure plus the cost that the lle_port Specification, section 10.7,
derives for the added entries; the other goals are lle_port's.

======================== ============= ============ ===================================
Goal                     Limit         Result       Derivation
======================== ============= ============ ===================================
cell_area_um2            11,375.8      11,371.9     r30's 10,863.6 plus 512.2
clock_power_mw           7.0           5.418        lle_port's goal
power_mw                 80.749        78.763       lle_port's goal
setup_slack_func_SS_ns   0.012558      0.041447     lle_port's goal
die_area_um2             33,521-33,526 33,525.8     the outline of section 10.5
======================== ============= ============ ===================================

2 Own targets and checks
========================

Every own report, check and view passed at both levels but the class
target of the hold-buffer report, and every damaged input failed its
check: none passed a damaged input and none did not run. The hold-buffer
report gave OPEN at both levels, each class target listed in
signoff/pending:

* lle_port: pclk,pclk,D 2 buffers against 0, as in r30.
* lle_port_d8: input port,rx_clk2,SI 1 against 0 and input
  port,rx_clk2,async reset 4 against 3, as in r32. The test clock balance
  delays the derivative's lane clocks 26 to 38 ps more in shift mode than
  release 1.3's (34 balance buffers against 23), which takes that much
  hold from every input into the lanes. No change to the balance was
  tried for the derivative.

The derivative's other figures from the own checks are these. The lane
budget B + c + 2r + d is 150.7 ps against 663 ps, for N = 1,367 words
against the 513 that the lanes' SKP interval needs at depth 8. The Nak
latency's fixed part is 15 cycles on every one of 68 retries, RTL and final
netlist, with waits of 0 to 9 cycles (runs/nak_latency_d8.rst). The Gray
buses take 122.3 to 130.4 ps at SS as the longest bit of each lane, with
1.8 to 8.1 ps of spread (runs/gray_buses_d8.rst). The static drop is
1.54% on VDD and 1.74% on VSS. Coverage of the derivative's bench is 99.4%
of lines and 99.2% of branches. lle_port's lane budget, with the spread d
added, is 239.8 ps for N = 1,220 words.

3 Layouts
=========

lle_port's final DEF is equal to r30's, and the derivative's to r32's:
both layouts repeat exactly from a clean checkout at eight threads. The
layout pictures in runs/ and the figures in doc/handoff_figures.rst and
doc/handoff_figures_d8.rst were drawn and written from this run. The
title of the derivative's picture is cut at its right edge.

4 Against r30
=============

The derivative is compared with release 1.3 (r30) in the following table.

=================================== ============== ==============
Figure                              r30 (lle_port) r33 (d8)
=================================== ============== ==============
Synthesized cells                   60,638         63,934
Placed cells                        69,096         72,261
Spare cells                         1,296 in 81    1,280 in 80
Hold buffers                        1,067          1,046
Cell area                           10,863.6 um2   11,371.9 um2
Power, TT                           77.643 mW      78.763 mW
Clock network power, TT             5.235 mW       5.418 mW
Setup slack, func SS                +66.6 ps       +41.4 ps
Hold slack, worst                   +6.3 ps        +7.9 ps
Insertion, core_clk SS              271.5 ps       329.8 ps
Skew, core_clk SS                   29.8 ps        32.4 ps
Insertion, rx_clk SS                114.5-115.8 ps 120.6-124.1 ps
Gray bus delay, SS                  168.7-220.8 ps 122.3-130.4 ps
Static drop, VSS                    1.71%          1.74%
Lane budget B + c + 2r + d          239.8 ps       150.7 ps
Wire length                         609,784 um     620,815 um
=================================== ============== ==============

The causes of the differences are these.

* Cells, area, power and wire length follow the 520 added entry flops,
  their read multiplexers and scan twins, and the 1,582 cells that
  synthesis added to flit_rx and flit_tx (specification section 10.4).
  The register power rose by 0.32 mW and the logic's by 0.58 mW.
* The rx trees carry 1,029 sinks a lane against 899, which takes their
  insertion 5 to 10 ps longer and the clock network's power up by
  0.18 mW.
* core_clk insertion is 58 ps longer because global placement left the
  core_clk test-clock mux 106 um from its pin, so the tree builder
  buffered the port's net and added a level of fanout one (run record
  r31).
* Setup slack is 25 ps lower on flit receive's path from the error
  location to the CRC check remainder, where synthesis put its worst path
  (run record r31).
* The Gray buses are faster and the lane budget smaller because no Gray
  pointer bit took a hold cell for shift mode, where r30's lane 2 bit 2
  took an HB4xp67.
* The spare groups follow the rule of section 8.6 on the derivative's
  core, 80 groups against 81.
* The hold slack and the drop differ with the placement; no path was
  traced for them.

5 Not checked
=============

The derivative's spare cells were not used for a change. No gate-level
run with annotated delays was made. The derivative's hold class target
was not attempted by a change of the test clock balance.
