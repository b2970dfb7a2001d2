.. ==========================================================================
.. r47_trigger_bench.rst
.. Trigger output of jump and stop entries in the bench
.. ==========================================================================

========================================================
r47 Trigger output of jump and stop entries in the bench
========================================================

A copy of the script sequencer whose jump and stop entries never pulse
trigger_out passed every test before commit 890d207. The lle_port
Specification, section 4, has the trigger bits apply to jumps and stops
too, and the lle_port Interface, section 1.5, has trigger_out rise when
such an entry takes effect. The bench's script model counted pulses for
flit entries only, and no script set the trigger bit on a jump or a stop.
Commit 890d207 changes the bench alone; the RTL and the layouts of
release 1.5 are unchanged.

1 The test
==========

The script model counts one pulse for a jump or stop entry with its
trigger bit, and requires a pulse that rises no earlier than the take of
the last flit ahead of the entry. The take is that flit's first cycle at
the pins less the 9 cycles of the transmit path (lle_port Specification,
section 7.1). The closing jump of the injection run and the stop of the
apb run's counter script carry the bit; both runs are in the design
file, so the sign-off's bench, gate-level and mutant checks run them.
The fault is kept as ``tests/faults/trigger_jump_stop_and.patch`` and
``make bench-cases-fault`` requires injection to fail on it.

2 Runs
======

With the simulator, one thread a run, on commit 890d207's bench:

================================================ ======================
Runs                                             Verdict
================================================ ======================
unchanged RTL, injection seeds 1 to 5, apb       all pass, both levels
seeds 1, 2, 4, 5 and 9
unchanged RTL, the design file's 12 runs         all pass, both levels
fault copy, injection seeds 1 to 5               all fail, both levels
fault copy, apb seeds 1, 2, 4, 5 and 9           all fail, both levels
================================================ ======================

On the fault copy injection fails with "no trigger_out pulse for jump or
stop entry 14" and "trigger_out pulsed 3 times, expected 6", apb with "no
trigger_out pulse for jump or stop entry 3" and "trigger_out pulsed 1
times, expected 2". On the unchanged RTL every such pulse rose 2 cycles
after the take. A copy that pulses when the jump is fetched ahead, not
when it takes effect, failed injection through the order check alone; it
is not kept in the project.

CI from a clean clone of 890d207 with an empty HOME passed in 1,202 s.
Its sign-off excerpts, the same at both levels::

   PASS  mutants      2 of 2 items passed
   all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Run r47 rebuilt both layouts from 890d207 with ``make final`` and ran the
sign-off's gate-level check alone on them (``signoff run --only gatesim``
with its own output folder, 8 threads)::

   lle_port     PASS  gatesim      24 of 24 items passed, 677 s
   lle_port_d8  PASS  gatesim      24 of 24 items passed, 710 s

Every run passes on the synthesized and the final netlist from three
random starts and from all ones. No other check of the sign-off ran in
r47, and no release is named from it.

3 Left open
===========

The order check bounds the pulse from below only: the specification
gives no exact cycle for a jump taking effect. A jump that the model
follows as it fetches, at a script's start or straight after an idle
entry, is counted but not order-checked. The pulse monitor fails any
pulse that is not 8 cycles long, and the count does not apply the
extension of Interface section 1.5, so a script with two trigger entries
within 8 cycles would fail on correct RTL; the nearest two in the current
scripts lie 152 cycles apart. Another entry's pulse that rises after the
take could meet the order check in place of the jump's; no current
script places one there.
