.. ==========================================================================
.. r10_route_overflow.rst
.. Global-route overflow at the notch corner
.. ==========================================================================

=============================================
r10 Global-route overflow at the notch corner
=============================================

Every layout up to r09 ended global routing with overflow that detailed
routing then cleared. r08's route log read:

::

   [INFO GRT-9010] 334 gcell edges exceed the adjusted capacity by 354 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (135.7, 69.5) (137.9, 71.8) um: 111% of what detailed routing can fill; 0.8% of the die is above 100%.

Of the 354 tracks, 286 were on the horizontal layers (M2 80, M4 127, M6
79). The congestion report placed 173 of its 228 gcells in a column from
x = 130 to 138.5 um and y = 40 to 72 um, below the inner corner of the
notch, and 95 of them carried capture nets (cap_data and the like). In
the map the gcells form vertical stripes at x = 130.5, 135.7 to 137.9 and
141.4 um.

1 Diagnosis
===========

Every route between the upper block and the bottom bar right of the notch
must pass below the notch corner. On r09's placement 1,682 nets crossed
the line x = 137 um, all of them within the 70 um of the bottom bar,
against 1,525 nets across x = 120 um over the full 143.6 um of the die.
Of these, 500 had pins in the upper block: flit_rx banks split between
the upper block and the bottom bar, and flit_tx beats to lanes 2 and 3.
In r08, 34 of the 267 capture pins were driven from the upper block,
beside the notch wall.

The stripes are the M5 strap columns (x = 130.92, 136.32 and 141.72 um).
Each strap takes the rails up through a stack of V2, V3 and V4 at every
row. The M4 pad of each stack sits on a track and leaves too little room
for the tracks beside it, so a horizontal route crossing a strap column
finds about half of the M4 tracks. The congested gcells had horizontal
capacities of 13 to 25 tracks, most of them 18 to 22.

2 Changes
=========

Each idea was first judged at global route on r09's netlist, by a scratch
script that places and routes globally without the clock nets above a
fanout of 200. The following table gives the overflow that each left.

======================================================== ======= =======
Variant                                                  Edges   Tracks
======================================================== ======= =======
r09's settings                                           274     293
40% density limit below the corner (x 125 to 148 um)     173     181
the same, and in the upper block's corner                218     223
capture registers in a 15 um band from the notch wall    35      37
the same band, 5 um tall                                 61      64
15 um band blocked, capture registers outside            26      30
15 um band from 12 um left of the corner                 17      17
the same, SRAM channel blockages of 10 um                13      13
======================================================== ======= =======

The placer left the area under the density limit empty, and the
congestion moved to the next strap column (x = 147 um). A band under the notch floor that holds no
other logic works as a routing channel, which the traffic round the
corner follows to the right. A fence of all flit_rx registers in the
bottom bar was also tried and overflowed on 10,964 gcells, so it was
dropped. The reserve of global routing alone, lowered to 15% on M4 to M7
on r09's routed tree database, left 50 edges.

The layout now takes these changes:

* The floorplan holds an exclusive region under the notch floor, 103.9 x
  15.1 um, from 12 um left of the corner to the right core edge. Only the
  267 capture registers and their pin drivers are placed in it.
* The soft blockages of the SRAM pin channels cover the 10 um minimum
  channel only. That returns about 1,750 um2 to logic (1,210 um2 of it in
  the upper block), more than the 1,570 um2 that the channel takes.
* A soft keep-out of 2.2 um covers the upper block's corner at the notch.
* Global routing keeps a 15% reserve on M4 to M7, which carry no cell
  pins, and 25% on M2 and M3. r08 and r09 routed clean with 334 and 231
  edges over the 25% reserve, all with free tracks.
* The routability pass of global placement aims its routing estimate at
  90% of capacity. The first full layout with the channel, the narrower
  blockages and the lower reserve left 3 edges of one track each, beside
  the boundary of lanes 1 and 2 and at the corner. With the keep-out it
  left 3 in the densest part of the bottom bar, at (112, 62) um, and a
  placement density of 0.62 left 4. With the 90% target none was left.
* The route stage stops when either global route (the first one, and the
  incremental one after repair) leaves a congestion report. The router
  writes that report only when gcell edges are over capacity.

The stop was seen to act on the first two full layouts named above:

::

   route: 3 overflowed gcells in route_congestion.rpt
   Error: route.tcl, 38 stage check failed: global route overflow, see build/lle_port/reports/route_congestion.rpt

Its other branch, a congestion report that holds no gcell, has not been
met.

3 Result
========

The flow ran from synthesis to GDS on the committed settings, and the own
reports and the floorplan check passed. The route log reads:

::

   route: 0 overflowed gcells in route_congestion.rpt
   route: 0 overflowed gcells in route_congestion_repair.rpt
   [INFO GRT-9011] Tightest area (110.6, 65.0) (112.9, 67.3) um: 106% of what detailed routing can fill; 0.2% of the die is above 100%.
   route: 0 routing violations, 0 antenna violations

The ECO stage found nothing to repair. The following table compares the
runs at the route stage, whose figures the ECO stage kept.

================================== ============ ============ ============
Figure                             r08          r09          r10
================================== ============ ============ ============
first global route, edges / tracks 334 / 354    231 / 246    0
after repair, edges / tracks       398 / 422    306 / 323    0
routing violations, antennas       0, 0         0, 0         0, 0
global route wire length           761,191 um   not read     782,504 um
detailed route wire length         601,541 um   not read     624,184 um
setup WNS, slow                    +33.4 ps     +35.3 ps     +39.3 ps
setup WNS, shift slow              +4379.2 ps   +4372.2 ps   +4290.1 ps
hold WNS, fast                     +8.9 ps      +11.7 ps     +11.1 ps
hold WNS, shift slow               +9.9 ps      +16.3 ps     +9.4 ps
hold WNS, shift fast               +8.9 ps      +5.0 ps      +3.4 ps
hold buffers in the final netlist  5,088        not read     4,291
routed utilization of the L        61.0%        not read     60.9%
cells, as the Vt report counts     73,600       not read     72,966
================================== ============ ============ ============

The own reports on the final layout read core_clk insertion 303.2 ps and
skew 56.4 ps at SS, Gray pointer delays of 186.8 to 270.5 ps and spreads
of 10.8 to 42.4 ps, and an SLVT share of 3.2%.

4 Open points
=============

Hold in shift mode at the fast corner is the thinnest margin, 3.4 ps at
the route stage, where r08 read 8.9 ps at the route stage and 3.9 ps in
its sign-off. Sign-off's slack check was therefore run on the final
layout (``signoff run signoff/lle_port.toml --only slack``). It passed 45
of 45 items, with a setup slack of +45.1 ps (func SS) and a hold slack of
+6.2 ps (shift FF, scan_in[0] to an APB counter register), against
+39.7 ps and +3.9 ps in r08. Its electrical and routing checks were run
next (``--only electrical,routing``) and passed 13 of 13 and 5 of 5
items. The other checks of the sign-off were not run on this layout, IR
drop and power among them, though the power grid is unchanged.

Setup at the slow corner after the tree dropped from +13.3 ps to +5.6 ps
with the 90% target, and the route stage's repair restored it. The views
were not rebuilt, and the channel's figures are not yet in the lle_port
Specification's floorplan section. The scratch script and its pictures of
the congestion are not kept in the repository.

5 With the new test-clock balance
=================================

The tree stage's new test-clock balance and the estimates that follow the
extraction rules (run record r12) changed the placement of the buffers
behind the tree. On that flow the first global route stopped the stage
with two edges over by one track each:

::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (110.6, 67.3) (112.9, 69.5) um: 108% of what detailed routing can fill; 0.4% of the die is above 100%.
   route: 2 overflowed gcells in route_congestion.rpt

Both were vertical, one in the flit receive logic at the top of the
bottom bar (108.3, 68.4) um and one at the notch corner. More rounds of
the router changed nothing, because it stops once every edge left has
free tracks. Two placements were then tried from the same netlist, each
through global routing of the route stage:

============================================ ============ ============
Placement                                    Edges        Setup, slow
============================================ ============ ============
density 0.65, routing target 90% (as before) 2            +44.7 ps
density 0.65, routing target 85%             1            not read
density 0.62, routing target 90%             0, 0         +57.1 ps
============================================ ============ ============

A lower density target spreads the flit receive logic, which packs to the
target in the densest part of the bottom bar, and leaves room for its
vertical routes into the upper block. The density is now 0.62. With it
both global routes ended with no overflow, detailed routing left no
marker apart from the 534 notch pin markers, and the route stage read
+57.1 ps setup at the slow corner and +11.3 ps hold at the fast corners.
