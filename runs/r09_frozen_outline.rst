.. ==========================================================================
.. r09_frozen_outline.rst
.. Frozen outline and SRAM pins on the track grid
.. ==========================================================================

=================================================
r09 Frozen outline, SRAM and block pins on tracks
=================================================

Up to run r08 the floorplan stage sized the die from the synthesized
area, so that the L-shaped core held 53% at the start. The outline of r08
(229.77 x 143.64 um, notch from (137.862, 71.82) um) is now frozen in the
specification's limits as the die area goal. The stage takes these four
figures from the floorplan settings and only reports the start
utilization, which must stay within one point of 53%. It stops otherwise,
so a netlist that grows or shrinks is seen at the floorplan. The
floorplan check holds the die polygon to the same figures.

::

   floorplan: die 229.770 x 143.640 um, notch from (137.862, 71.820), core L 25601.4 um2
   floorplan: cells 9326.1 um2, SRAMs 4213.4 um2, start utilization 52.9%

The route stage of r08 rebuilt the M4 track pattern and moved 35 block
pins on the left edge by 12 nm, because SRAM pins were off the M4 tracks:

::

   route: M4 tracks from 28.680 to 70.296 um moved onto SRAM pins
   route: apb_paddr[10] moved by 0.012 um onto the M4 tracks

The pins of fakeram_256x64 are 24 nm squares on M4 whose centres lie at
0.060 um plus multiples of 0.288 um from the origin. The M4 tracks start
at 0.012 um with a pitch of 0.048 um, so the pins are on the tracks only
when the origin's y is a multiple of 0.048 um. The replay pairs sit at
y = 100.56 um, which is one. The script pair sat at 28.62 um, a multiple
of the row height, which put its 278 pins 12 nm above their tracks. The
block pins that the route stage moved were the M4 pins of the left edge
inside that band.

The floorplan stage now places each pair at its nominal origin, reads
the distance of every signal pin centre from the nearest track of its
layer (M4 across y, and any vertical layer across x), and moves the pair
down and left by that distance. It stops when the pins of one SRAM need
different moves. The script pair moved 36 nm down from the top of the
bottom bar to y = 28.704 um. Its M4 supply rails still cross the M5
straps, and every SRAM has 165 vias a rail in the grid of both runs. The
track rebuild and the pin moves are gone from the route stage, and the
floorplan check holds all 834 SRAM signal pin shapes and all 924 signal
block pin shapes on their tracks.

The following table compares r08 with this run, which was taken to the
route stage only.

=================================== ================== ==================
Figure                              r08                r09
=================================== ================== ==================
die                                 229.77 x 143.64 um 229.77 x 143.64 um
start utilization of the L          52.9%              52.9%
script pair origin y                28.620 um          28.704 um
SRAM pins off the M4 tracks         278                0
block pins moved in the route stage 35                 0
global route overflow, first pass   334 edges          231 edges
global route overflow, after repair 398 edges          306 edges
routing violations, antennas        0, 0               0, 0
setup WNS at route, slow            +33.4 ps           +35.3 ps
hold WNS at route, shift fast       +8.9 ps            +5.0 ps
=================================== ================== ==================

``make check-floorplan-fault`` runs three new damaged cases:
floorplan_bad_outline (a die 0.27 um wider) fails outline_frozen,
floorplan_bad_sram_track (the script pair 12 nm low, with its channel
blockages) fails sram_pin_tracks, and floorplan_bad_pin_track (core_clk
half a track aside) fails block_pin_tracks. Each fails only its own
check, and the older cases still fail theirs.

The ECO and finish stages, the views and the sign-off were not run on
this state. The abstract that check-views compares was therefore not
rebuilt here, and the change of the overflow figure comes from the new
placement, not from the pins.
