.. ==========================================================================
.. r29_record.rst
.. Recorded sign-off figures of the spare-cell layout
.. ==========================================================================

===================================================
r29 Recorded sign-off figures of the spare-cell layout
===================================================

The layout of run r27 (commit 445a679) was read by ``signoff run
signoff/lle_port.toml --only placement,routing,power,slack,size --record``
to renew runs/signoff.csv ahead of the release run. Four checks passed
and slack failed on one end:

::

   FAIL  slack        44 of 45 items passed, 231 s
         fail hold/shift/FF: -0.001599 ns (at least 0), scan_in[3] to u_flit_rx.u_crc.remainder[44]$_DFFE_PP_/SI; 1 of 27171 endpoints miss, by 0.001599 ns in all

The flow read the same layout at +5.3 ps in shift mode at the fast corner
after detailed routing. The route stage repairs hold to its 10 ps margin
on global-route estimates, and the stage after routing repaired only ends
below zero, so an end that the detailed routes left within the margin
stayed there. The scan input runs from the left edge to the head of a
core chain in flit receive.

1 Fix
=====

The stage after routing now counts an end within the hold margin as a
miss and repairs the routed database, as the earlier stages do. On the
r27 layout it read and repaired:

::

   eco: before: shift_fast setup WNS   4718.9 ps, TNS        0.0 ps, hold WNS      5.3 ps, TNS        0.0 ps
   eco: 0 routing markers, 534 between notch floor pins and the outline
   eco: after: shift_fast setup WNS   4718.9 ps, TNS        0.0 ps, hold WNS     10.4 ps, TNS        0.0 ps

It added 10 hold buffers (1,067 in all), each in a class within release
1.1's count, and the classes stayed as in r27 (pclk,pclk,D 2 against
none). The same partial sign-off then passed its five checks and wrote
runs/signoff.csv:

::

   PASS  slack        45 of 45 items passed, 219 s
   figures: synth_cells=60638 die_area_um2=33004 core_area_um2=32202 cell_area_um2=10864 wire_length_um=6.0978e+05 power_mw=77.643 period_ns=1 setup_slack_ns=0.066579 hold_slack_ns=0.006335

2 Results
=========

The figures are compared with release 1.2 (r22) in the following table.

=============================== ============ ============
Figure                          r22          r29
=============================== ============ ============
Placed cells                    67,926       69,096
Spare cells                     none         1,296
Hold buffers                    1,196        1,067
Cell area                       10,722.5 um2 10,863.6 um2
Power, TT                       77.615 mW    77.643 mW
Clock network power, TT         5.240 mW     5.235 mW
Leakage power, TT               0.820 mW     0.823 mW
Setup slack, func SS            +58.2 ps     +66.6 ps
Hold slack, worst               +6.4 ps      +6.3 ps (shift, FF)
Hold slack, func FF             +8.3 ps      +9.9 ps
Wire length                     609,505 um   609,784 um
=============================== ============ ============

3 Not checked
=============

This run checked no function, equivalence, crossings, clocks or decks.
Those come with the release run.
