.. ==========================================================================
.. r21_scan_link_launch.rst
.. Regular-threshold launch registers on short scan links
.. ==========================================================================

================================================
r21 Regular-threshold launch on short scan links
================================================

The release run r19 left one class of hold buffers
above release 1.1: two buffers on rx_clk1 to rx_clk1 scan paths inside
lane 1's writer, where release 1.1 had none. Both sat on bare scan links,
a register's QN straight into the next register's SI, from
``entry[2][64]`` to ``entry[1][16]`` and from ``entry[4][64]`` to
``entry[3][64]``. The launch registers were low-threshold SDFHx1 cells,
about 29 ps from clock to QN at the fast corner, and the links met hold
by about 5 and 8 ps without the buffers, under the repair's 10 ps margin.
The repair after global routing inserted them. A link without a gate
offers sizing nothing to slow, so the repair's only move was a buffer.

1 Change
========

Commit 1e767df runs a step ahead of each hold repair (after the clock
tree and after global routing). It takes every scan input whose worst
hold slack over the scenes is below the margin and whose path holds no
cell other than the two registers, and gives the launch register its
regular-threshold cell, about 7 ps slower from clock to QN at the fast
corner. The swap is kept only where the link then meets the margin, the
register's own paths keep the setup margin, and its own inputs keep the
hold margin (or the slack they had, if less). Otherwise the register
goes back to its cell. The step printed:

::

   hold: 6 of 6 scan links short of the margin met it with a regular-threshold launch   (clock tree)
   hold: 1 of 1 scan links short of the margin met it with a regular-threshold launch   (global route)

The clock tree stage's repair then inserted 400 hold buffers, against 406
in r19. The repair after global routing found 9 ends under the margin
and inserted 14 buffers, against 6 ends and 11 buffers in r19.

2 Results
=========

``make hold-buffers THREADS=8`` ran on the final layout of commit
1e767df, rebuilt from synthesis in a build of its own. It read:

::

   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   PASS  other_classes: no class above the reference
   PASS  placed_cells: 67926 placed cells, limit 70300
   PASS  classified: 1196 of 1196 hold buffers classed, 0 not

On the same layout, ``signoff run signoff/lle_port.toml --only
placement,routing,power,slack,size --record`` passed its five checks and
wrote runs/signoff.csv anew. The figures are compared with r19 in the
following table.

=============================== ============ ============
Figure                          r19          r21
=============================== ============ ============
Placed cells                    67,930       67,926
Hold buffers                    1,199        1,196
rx_clk1, rx_clk1, SI            2            0
Classes above release 1.1       1            none
Cell area                       10,722.9 um2 10,722.5 um2
Power, TT                       77.641 mW    77.615 mW
Clock network power, TT         5.239 mW     5.240 mW
Setup slack, func SS            +56.2 ps     +58.2 ps
Hold slack, worst               +5.0 ps      +6.4 ps (shift, FF)
Hold slack, func FF             not read     +8.3 ps
Wire length                     609,590 um   609,505 um
=============================== ============ ============

The class target of release 1.2 is met, so its row left signoff/pending.

3 Not checked
=============

This run checked no function, equivalence, crossings, clocks or decks,
and no own report other than the hold-buffer count. Those come with the
release run.
