.. ==========================================================================
.. r05_clean_checkout.rst
.. Split lane regions and first clean-checkout sign-off
.. ==========================================================================

===================================================
r05 Split lane regions and clean-checkout sign-off
===================================================

The lane regions of run r03 overlapped by 1.4 to 1.7 um, because each one
reached 1 um past its outer pins. The floorplan now puts the inner edge of
each region at the midpoint between the facing pins of two lanes, on the
site grid, and stops on an overlap. The floorplan check counts regions and
overlaps, and a case that widens lane 1 into lane 2 fails it.

``make signoff`` then ran from a clean checkout of commit a1c5b83, which
rebuilt every stage from synthesis (the flow took about ten minutes) and
ran the whole sign-off (about 37 minutes). Placement slack at the core
clock was +22.3 ps. The ECO stage found nothing to repair and read +37.0 ps
of setup slack at the slow corner and +10.9 ps of hold slack at the fast
corner. Sign-off's own slack check passed (45 of 45 items), and its
figures of this run were not kept.

The run ended as follows:

::

   FAIL  placement    4 of 5 items passed, 76 s
           fail pending/legal: nothing fails under the pending row lle_port:placement:legal: remove the row
   FAIL  electrical   9 of 13 items passed, 600 s
           fail slew/func/SS: 27 pins over; worst g_rx_clk_mux[3].u_rx_clk_mux.u_mux/B2 0.5212 ns (at most 0.32)
   SIGNOFF FAIL lle_port (not signed off): 27 passed; failed: placement, electrical

The region check now passes, and the pending row was removed. The slew
misses are on two nets that case analysis holds constant in each mode.
test_mode reaches the six test-clock muxes from the left edge (521 ps at
the lane 3 mux), and scan_en reaches the SE pins of flit_rx registers
(up to 404 ps). The flow ran repair_design with case analysis lifted only
at placement, so the tree, route and ECO stages neither repaired nor
counted these nets. Lifting it in the functional mode around
repair_design and around the ECO stage's limit count removed every miss
in a rebuilt layout (sign-off electrical 13 of 13 and slack 45 of 45
items passed on it, run r06). The following table compares the two
runs' sign-off items.

=========================== ================ ================
Item                        r03              r05
=========================== ================ ================
placement region check      738 cells        0
slew over 320 ps, func SS   0                27 pins
=========================== ================ ================

The r03 layout passed the slew check by chance. Its test_mode and scan_en
nets were short enough after the placement repair, and no stage after it
looked at them.
