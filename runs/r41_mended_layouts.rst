.. ==========================================================================
.. r41_mended_layouts.rst
.. Layouts of the mended RTL at both levels
.. ==========================================================================

============================================
r41 Layouts of the mended RTL at both levels
============================================

The mended RTL (run record r40) was laid out at both levels with the flow
of release 1.3 and release 1.1 of the derivative, at 8 threads, to judge
the forms of the lane aligner's word 1 check, the synthesis effort and
the routing of the derivative. The figures are from the flow's own
reports and the hold-buffer report. The layouts that decided are those of
the last two rows of each level, which run r42 rebuilds.

1 Forms of the word 1 check
===========================

Without a check of word 1's clear bits the flit-boundary rule still takes
SKP-looking payload in beats 0 and 1 of a lane. The check was written in
four forms. The synthesized cells of lle_port at medium effort are given
in the following table, against 60,638 for release 1.3.

=========================================== =========== ==================
Form                                        Synthesized Placed
=========================================== =========== ==================
no check                                    60,677      route stopped
bits [63:31] at every offset, from words    63,319      71,615
bits [63:48] at every offset, from words    62,921      not laid out
byte flags, at every offset                 62,588      not laid out
byte flags, at the hit's offset             62,313      70,907
=========================================== =========== ==================

The unit sizes show where the cells go. Against the form without a check,
byte flags at every offset took 444 cells in the lane receive units, 830
in flit receive and 640 in flit transmit, whose RTL is the same. Synthesis
meets the clock by its estimate with 1 to 11 ps to spare in every form and
rebuilds its closest paths, the CRC and FEC of flit receive and flit
transmit, each time. The form kept tests, at the hit's offset alone, the
bytes that lie wholly inside bits [63:31], from a zero flag registered
with each byte of the window.

2 Synthesis effort
==================

At high effort synthesis also builds at medium and keeps the better. For
lle_port the kept build has 60,898 cells (13,454.6 um2 by its estimate,
against 13,460.1 at medium), for lle_port_d8 it is the medium build, equal
file for file. The layouts are given in the following table.

============= ======= =========== ======= ============ ========== ========
Level         Effort  Synthesized Placed  Cell area    Setup, SS  Classes
                                                       (ps)       above
============= ======= =========== ======= ============ ========== ========
lle_port      medium  62,313      70,907  11,060.6 um2 +47.6      4
lle_port      high    60,898      68,640  11,044.9 um2 +30.4      3
lle_port_d8   either  64,074      72,978  11,409.2 um2 +41.3      1
============= ======= =========== ======= ============ ========== ========

The setup figures are the flow's after the ECO stage. The high-effort
build of lle_port meets the placed-cell limit of 70,300 and is kept.

3 Routing of the derivative
===========================

Global routing of lle_port_d8 left one gcell over capacity, at the inner
corner of the notch, which the gcell straddles:

::

   violation type: Vertical congestion
   comment: capacity:24 usage:26 congestion:2
   bbox = (138.5100, 71.8200) - (139.0800, 72.3900) on Layer -

The first layout of lle_port without the word 1 check stopped the same
way, one gcell below and left of the corner at 30 of 30 tracks. With two
tracks let through, detailed routing of the derivative left no violation
and the route stage's checks passed (0 routing markers, 0 antenna
violations), so the derivative's level takes that limit.

4 Area recovery on the routed wires
===================================

The derivative's cell area of 11,409.2 um2 stands 33.4 um2 above its goal
of 11,375.8 um2. The route stage's area recovery found nothing to give
back: its global routes left 23 ps of setup slack, and the recovery was
taken back. A trial gave 50% of the paths with slack back for area in the
ECO stage, on the routed wires, where 41 ps were left. It resized 7,115
cells, mostly in threshold, for 7 um2, left 9.3 ps of setup, under the
goal of 12.6 ps, and 24 slew and capacitance violations. It was not kept.

5 Not covered
=============

- The derivative's cell area goal is missed by about 33 um2 and stands in
  signoff/pending with run r42's figure.
- The hold-buffer classes above release 1.1 were not worked on: the
  layouts keep each level's test clock balance as it was.
