.. ==========================================================================
.. r18_release_trial.rst
.. First release run of 1.2, failed on the frozen pins
.. ==========================================================================

============================
r18 First release run of 1.2
============================

``make signoff RUN=r18 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit 6f15702. It rebuilt the layout of r17 exactly (every
stage log gave the same figures) and built release 1.1's placed database
in a worktree of commit 05cd0c9 for the frozen check.

1 Sign-off
==========

Every check passed but the frozen check, which read:

::

   FAIL  frozen       2 of 4 items passed, 465 s
           fail pins: 107 changes: apb_paddr[10] (was M4 0.0 79.056 0.084 79.08, is M4 0.0 77.904 0.084 77.928), ...
           fail pin_order: 97 changes: apb_paddr[0] (was left edge after apb_penable, is left edge after apb_paddr[9]), ...

The ports and the outline were unchanged. Every changed pin lies on the
left edge, where the floorplan had let the pin placer put the APB,
trigger, scan, test and reset pins where the netlist pulls them. The 1.2
netlist pulls them elsewhere than 1.1's, so the placer moved them. The
pins of the bottom edge and the notch floor are placed by rule and kept
their places. No check before this run compared a 1.2 layout with 1.1's
pins: the frozen start and the pin comparison had been tried only on the
layouts of r15.

2 Fix
=====

The floorplan now places each of the 132 left-edge pins at its release
1.1 shape from a table (``flow/left_pins_release_1_1.csv``), which
``flow/release_pins.py`` writes from the placed DEF that ``make
release-start`` builds (``make left-pins``). A floorplan of the new flow
matched every signal pin of 1.1's placed DEF, layer and shape. The new
pins change the placement, so the recorded figures were renewed on the
new layout before the next release run (run record r19).

3 Not checked
=============

The run was left to go on after the sign-off to show the own checks on
this layout, but its layout was replaced, so they are not counted for the
release.
