.. ==========================================================================
.. r11_notch_markers.rst
.. Router markers at the capture pins on the notch floor
.. ==========================================================================

=====================================
r11 Router markers on the notch floor
=====================================

Every layout since r03 ends detailed routing with 534 markers at the
capture pins, which the route stage counts apart from its violations:

::

   [WARNING DRT-9950] 534 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: cap_data[0]). No wire mends them.
   Violations left: 267 Lef58SpacingEndOfLine on M5, 267 Short on M5.
   route: 0 routing markers, 534 between notch floor pins and the outline

The router's report (reports/route_drc.rpt of r08) gives two markers for
each of the 267 capture pins, one of each rule, both on M5 and both on
the notch floor at y = 71.82 um:

::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:cap_data[0] obstruction:
   	bbox = (138.8240, 71.8200) - (138.9280, 71.8200) on Layer M5
   violation type: Short
   	srcs: net:cap_data[0] obstruction:
   	bbox = (138.8640, 71.8190) - (138.8880, 71.8210) on Layer M5
   violation type: Lef58SpacingEndOfLine
   	srcs: net:cap_flags[7] obstruction:
   	bbox = (228.2000, 71.8200) - (228.3040, 71.8200) on Layer M5

Each capture pin is a 24 x 192 nm M5 rectangle whose top edge lies on the
notch floor. While it routes, the router takes the area outside the die
polygon as an obstruction on every layer. The Short box is the 2 nm
sliver where the pin's top edge touches that area, and the end-of-line
box spans the pin end and its spacing window, with zero height. Neither
names a second shape of the design. The pins on the bottom and left
edges end on the outline in the same way and get no marker, because the
router models only the notch as an obstruction.

The final DEF and GDS hold no shape above the notch floor. Sign-off's
routing check runs the router's checker afresh on the final DEF, and its
DRC runs the kit's deck on the GDS. Neither finds a shape within the pin
ends' spacing window, so there is no end-of-line or short to report.
Both passed in the sign-off of r08 with these pins, and the routing check
passed 5 of 5 items on the layout of r10, whose router report holds the
same 534 markers.

In the assembled design the notch holds the capture block's SRAMs and the
top's wires to the capture pins. The abstract obstructs every other side
of the block (lle_port Interface, section 4.8), so the top must land on
each pin through its end on the notch floor, which is why the pins touch
the outline. The landing wire is of the pin's own net. fakeram_256x64
draws its pins and obstructions on M1 to M4 only, so an SRAM set flush on
the notch floor has no M5 shape near the pin ends. Any other top-level M5
shape in the notch must keep the kit's spacing from the pins, as from any
block pin, and the top's router checks that.

The markers therefore do not mark a real spacing, and the pins were not
moved. Moving them below the notch floor would leave them under the
abstract's obstruction, out of reach of the top. The route stage's
filter is unchanged: it sets apart only markers on the notch floor whose
sources are one net and the obstruction.

This was judged from the router's report of r08 and of the runs r09 and
r10, which give the same 534 markers, from the kit's SRAM view and from
the lle_port Interface. No top-level layout with the capture block
exists, so the landing wires and the capture block's own shapes were not
checked.
