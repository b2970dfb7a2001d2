.. ==========================================================================
.. r42_signoff_mended.rst
.. Sign-off of the mended RTL, stopped at the derivative
.. ==========================================================================

=====================================================
r42 Sign-off of the mended RTL, stopped at lle_port_d8
=====================================================

``make signoff RUN=r42 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
clone of commit 48b5f8a. It rebuilt lle_port from synthesis to GDS, built
release 1.2's placed database for the frozen check, ran the whole
sign-off with the release bars and every own report, check and view with
its damaged inputs, and wrote the documents. It then rebuilt lle_port_d8
and was stopped during that level's sign-off, which had reached its goals
check. The lle_port layout equals the high-effort layout of run r41
(setup +30.4 ps after the ECO stage, 68,640 placed cells).

lle_port's verdict:

::

   figures: ... synth_cells=60892 ... cell_area_um2=11045 wire_length_um=5.8272e+05 power_mw=77.295 ... setup_slack_ns=0.041801 hold_slack_ns=0.007921 timed_endpoints=55794 ... excepted_endpoints=1636
   SIGNOFF FAIL lle_port (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The record check failed on the wire length alone: runs/signoff.csv held
613,114 um, read from the medium-effort layout of run r41, against
582,722 um here. The file now holds r42's figure. Every own check of
lle_port passed, the hold-buffer classes excepted, which are listed. The
lane budget sum is 252.1 ps, N = 1,199.8 words, and the skew runs at the
pins with lane 3 at bit offset 1 passed at 2.42 ns.

The layout picture (runs/layout.png) and the clock tree pictures of
lle_port are those that r42 drew.

lle_port_d8's sign-off reached its goals check, which failed on the cell
area as listed (11,409 um2, at most 11,376). The rest of its sign-off,
its own checks, its documents and its pictures did not run, so
runs/layout_d8.png still shows release 1.1's layout, and its figures in the
README are those of its layout in run r41. No new release is named at
either level; a whole run of ``make signoff`` from the present commit is
still to be made.
