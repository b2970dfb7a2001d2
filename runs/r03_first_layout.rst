.. ==========================================================================
.. r03_first_layout.rst
.. First routed layout and full sign-off
.. ==========================================================================

=====================================
r03 First routed layout and sign-off
=====================================

The design at LANE_BUFFER_DEPTH = 6 synthesized to 62,420 cells (13,379
registers, 13,453 um2 with the SRAMs) and was taken through the clock
trees, routing on M2 to M7, an ECO stage, fill and the GDS merge. The
whole sign-off then ran once on that layout (commit 9c807f5), and its
figures were recorded in runs/signoff.csv, since renewed by later runs.

The runs that decided the flow are given in the following table.

=== =============== ===================================================== =========================================
Run Stage           Result                                                Fix that followed
=== =============== ===================================================== =========================================
a   clock tree      RVT tree, core insertion 311 to 325 ps                LVT clock buffers, 262 to 275 ps
b   detailed route  no router access to 834 SRAM pins (DRT-0073)          M4 tracks moved onto the SRAM pins
c   detailed route  587 markers, 53 off-grid M4 pins and 534 at the notch pins onto the tracks, notch markers apart
d   sign-off slack  shift hold -149 ps at SS, 186 endpoints               both modes in every repair, port buffers
e   sign-off clocks 28 clock pins at 72.7 ps slew at TT (limit 60)        a buffer of its own for each SRAM clock
f   own clocks      core skew 93.5 ps, SRAMs one buffer deeper            SRAM buffer fed ahead of the leaf buffer
=== =============== ===================================================== =========================================

Global routing ended with an overflow of 203 gcell edges over the
adjusted capacity, all with free tracks, the worst at 107% at the notch
corner. Detailed routing left no marker apart from 534 at the capture
pins, whose M5 shapes end exactly at the notch outline. The router counts
those apart, and the sign-off routing check passed.

The own reports on the final layout read as given in the following table.

=================================== ======================== ==========
Report                              Result                   Limit
=================================== ======================== ==========
core_clk insertion, SS              298.0 ps                 350 ps
rx_clk insertion, SS                150.1 to 190.9 ps        350 ps
core_clk skew, SS                   51.8 ps                  80 ps
rx_clk skew, SS                     4.4 to 7.6 ps            80 ps
pclk skew, SS                       1.4 ps                   80 ps
Gray pointer delay, SS              167.4 to 331.1 ps        600 ps
Gray pointer spread, SS             10.5 to 75.0 ps          100 ps
utilization of the L                62.2%                    65%
SLVT share                          3.2% of 77,239 cells     28%
core chains                         596 to 597 flops         10%
=================================== ======================== ==========

The full sign-off failed on one item, with every other check passing or
not applicable:

::

   FAIL  placement    3 of 4 items passed, 58 s
           fail legal: check_placement: region placement (738): _070645_, _070646_ and 736 more

The flagged cells belong to a lane group and lie inside their own region,
but also inside the neighbouring lane's region. Each region reaches 1 um
past its outer pins, so adjacent regions overlap by 1.4 to 1.7 um (lane 2
from 140.948 to 180.388 um and lane 3 from 178.676 um, for example). The
fix is in the floorplan script, which must split the boundary between
adjacent lanes. It was found after the run and is not applied, so the
item stands in signoff/pending.

Not checked here: the notch keep-out is made by the router's obstruction
for the L outline, and the 534 markers at the capture pins rest on the
router's own count. The SRAM origins are not on the 48 nm track grid, which
the routing stage works round by moving the M4 tracks and 52 pins by 6 or
12 nm.
