.. ==========================================================================
.. r31_derivative_layout.rst
.. First layouts of the eight-entry derivative
.. ==========================================================================

=================================================
r31 First layouts of the eight-entry derivative
=================================================

Run r31 is the first synthesis and layout of lle_port_d8 (``make
LEVEL=lle_port_d8 THREADS=8 final``), from the RTL of release 1.3 with the
depth and top named by the derivative's design file, and run r32 the same
with area recovery on global routes. Both reached GDS in about 4.5
minutes. The sign-off of r31 ran whole before the bench took the
derivative's top, so bench, gate simulation, coverage, mutants, power,
IR drop, faults and the bench's goals could not run there; every layout,
timing, equivalence and deck check passed.

1 Synthesis and outline
=======================

Synthesis gave 63,940 cells, 13,913 registers and 13,713.5 um2 with the
SRAMs, against 60,644 cells and 13,242.1 um2 for lle_port from the same
RTL, whose netlist is unchanged from release 1.3. The outline follows from
that area by the rule of the lle_port Specification, section 8.4
(section 10.5 derives it):

::

   floorplan: die 231.660 x 144.720 um, notch from (138.996, 72.360), core L 26012.4 um2
   floorplan: cells 9585.7 um2, SRAMs 4213.4 um2, start utilization 53.0%
   floorplan: SRAM channel 23.274 um, script pair bottom
   floorplan: lane 0 region 38.6 x 39.4 um, 5812 cells, 907.8 um2

The spare stage placed 80 groups, 76 on tiles and 4 for the margin, one in
each lane region, whose taller tiles have corners beyond the 19 um that the
stage holds.

2 Layout
========

The figures of r31 and r32 are compared with release 1.3 (r30) in the
following table, from the flow's logs and the own reports on the final
layout.

=================================== ============== ============== ==============
Figure                              r30 (lle_port) r31            r32
=================================== ============== ============== ==============
Setup WNS at placement, core_clk    -146.5 ps      -73.1 ps       -73.1 ps
Setup after routing, SS             +58.0 ps       +38.3 ps       +38.6 ps
Hold after the post-route stage, FF +10.4 ps       +10.5 ps       +10.3 ps
Global route overflow               0              0              0
Routing violations                  0              0              0
Placed cells                        69,096         72,396         72,261
Cell area (standard cells)          10,863.6 um2   11,379.1 um2   11,371.9 um2
Hold buffers                        1,067          1,050          1,046
PIPE-input hold buffers             776            776            776
Test clock balance buffers          23             34             34
Insertion, core_clk SS              271.5 ps       329.5 ps       329.8 ps
Skew, core_clk SS                   29.8 ps        32.7 ps        32.4 ps
Insertion, rx_clk SS                114.5-115.8 ps 120.6-124.2 ps 120.6-124.2 ps
Gray bus delay, SS                  168.7-220.8 ps 122.4-129.0 ps 122.4-129.0 ps
SLVT share                          4.5%           3.6%           3.6%
Routed utilization                  59.3%          60.3%          60.3%
=================================== ============== ============== ==============

The causes of the differences from r30 are these.

* Cells, area and the rx trees follow the 520 entry flops and their
  multiplexers, 1,029 sinks a lane against 899, and the 1,582 cells that
  synthesis added to flit_rx and flit_tx (specification section 10.4).
* core_clk insertion rose by 58 ps. Global placement left the core_clk
  test-clock mux at (100.3, 64.3) um, 106 um along x and y from its pin,
  where r30 had it 55 um from the pin. The tree builder then buffered the
  port's net (clkbuf_0_core_clk, BUFx12f, 26 ps) and added a level of
  fanout one (BUFx24, 40.6 ps) ahead of the branches. The limit of 350 ps
  is met with 20 ps to spare.
* The Gray buses are 40 to 90 ps faster because no Gray bit took a hold
  cell for shift mode, where r30's lane 2 bit 2 took an HB4xp67.
* Setup after routing is 20 ps lower and lies in flit_rx, where synthesis
  put its worst path (-91.9 ps at synthesis against -67.5 ps).

3 Cell area
===========

The goal of the derivative is release 1.3's 10,863.6 um2 plus the
512.2 um2 that the specification derives for the added entries, 11,375.8
um2. r31 missed it by 3.3 um2. Its cells split as follows against r30,
from the final DEFs:

=========================== ============ ============
Cells                       r30 (um2)    r31 (um2)
=========================== ============ ============
logic and registers         10,180.2     10,702.2
setup repair buffers        349.5        351.6
clock tree buffers          94.6         87.2
hold delay cells and buffers 94.0        94.7
spare groups                145.3        143.5
total                       10,863.6     11,379.1
=========================== ============ ============

The logic grew by 522.0 um2, 12.7 um2 more than synthesis and the scan
twins of the new flops account for, from sizing in the repairs. With 38 ps
of setup slack at SS after routing, r32 gives slack back for area on
global routes (AREA_RECOVERY in the derivative's level file, off for
lle_port). The recovery rebuilt 180 cones of logic:

::

   [INFO RSZ-9903] Rebuilt 180 cones of logic

It gave 11,371.9 um2, 3.9 um2 under the goal, at the same setup slack. A
second trial with half of the paths given over in place of a fifth gave
the same layout.

4 Open after r32
================

The hold-buffer report holds the derivative to release 1.1's classes.
r31 had three classes above them and r32 two, both on lane 2 in shift
mode: input port to rx_clk2 SI with 1 buffer against none, and input port
to rx_clk2 asynchronous reset with 4 against 3.
