.. ==========================================================================
.. r02_placement.rst
.. First placement at 1.0 GHz on the L floorplan
.. ==========================================================================

=============================
r02 First placement at 1 GHz
=============================

The floorplan script sized the L outline from the synthesized area at 53%
and placed the design with scan flops swapped in and chains stitched by
location. The die is 231.93 x 145.26 um, with the notch from
(139.16, 72.63) to the upper right corner and an L-shaped core of
26,142 um2. Utilization was 52.9% at the start and 58.5% after placement.
The three SRAM pairs would have left channels of about 9.3 um along the top
edge, under the 10 um that the pin channels need, so the script pair sits
at the left of the bottom bar and the replay channels are 23.3 um wide.

The lane regions and their use are given in the following table.

====== =============== ======= ============ ============
Lane   Region (um)     Cells   Cell area    Utilization
====== =============== ======= ============ ============
0      39.4 x 38.3     5,787   905.3 um2    60%
1      39.4 x 38.3     5,759   902.3 um2    60%
2      39.4 x 38.6     5,832   908.0 um2    60%
3      39.4 x 38.6     5,822   909.7 um2    60%
====== =============== ======= ============ ============

Setup slack at placement, with ideal clocks, is given in the following
table.

=============================== ======================== ==================
Group                           WNS (ps)                 Failing endpoints
=============================== ======================== ==================
core_clk                        -1.7                     1
rx_clk0 / 1 / 2 / 3             102 / 173 / 148 / 163    0
pclk                            4,378                    0
lane crossings (0.6 ns bounds)  48.9                     0
resets                          465                      0
=============================== ======================== ==================

The worst core path runs from the flit transmit striping register to the
scrambler state of lane 3, the longest run in the L. The worst crossing is
lane 3's entry mark into the merge's pop decision. The PIPE input
registers miss hold by about 5.5 ps with ideal clocks and need hold
buffers after the clock tree.

The review row on the CRC correction depth asked for the slow-corner paths
from the error location through the correction term to the verdict. The
report of flow/report_verdict.tcl on this placement reads, in part:

::

   Startpoint: u_flit_rx.u_locate2.location[39]
   Endpoint: u_flit_rx.check_remainder[48]
      145.9  145.9 ^ u_flit_rx.u_locate2.location[39]/QN (SDFHx1_ASAP7_75t_R)
   ...
      900.4   data arrival time
      927.3   data required time
       26.9   slack (MET)

   Startpoint: u_flit_rx.check_remainder[9]
   Endpoint: u_flit_rx.verdict_good
      427.6   data arrival time
      491.4   slack (MET)

   threshold L      5100 cells   7.0%
   threshold R     66279 cells  91.5%
   threshold SL     1093 cells   1.5%

The correction term takes 900 ps and the zero test with the verdict
430 ps, both in RVT, so the split into two stages holds at placement with
1.5% SLVT cells. The location-to-correction stage has the least margin of
the loop and is the path to watch after the clock tree.
