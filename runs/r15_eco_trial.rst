.. ==========================================================================
.. r15_eco_trial.rst
.. First whole sign-off of the ECO layout, before r15
.. ==========================================================================

===========================
ECO trial sign-off
===========================

Before the release run r15, the ECO was built on a 1.0 database rebuilt
from commit 22f2644 (``make final``, ``make eco-final``, ``make
eco-equiv``), and the whole ECO sign-off ran once on it with ``--record``
at commit 034d3df. The ECO layout was the one that r15 later rebuilt: every
figure below equals r15's. The run ended in SIGNOFF FAIL. Its findings
decided the goals and the fault entry of the ECO configuration, the
recorded figures and the counter stream of the bench.

1 Result
========

The sign-off read, in part:

::

   PASS  frozen       6 of 6 items passed, 545 s
   PASS  equiv        6 of 6 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 1380 s
           note: survivor 16 (all): .../eco/src/rtl/lane_writer.sv:109: g_lane_rx[1].u_lane_rx.u_writer.pending_write stuck at 1
           note: survivor 20 (all): .../eco/src/rtl/apb_counter.sv:21: bit 10 of 'value + 32'(increment)' stuck at 0, in the logic of u_apb_regs.u_apb_core_regs.g_counter[5].u_counter.value
   FAIL  faults       1 of 2 items passed, 182 s
           fail good_flag_header_only: no item of bench:run/test=overflow,ppm=600,seed=10 went from pass to fail (fail run/test=workload,seed=1: BENCH FAIL 2061 errors ...)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lle_port_eco (not signed off): 28 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels, record

The lock check did not apply because the trial ran in a checkout without
the locked copies beside it. The frozen check gave cells_added 442,
cells_removed 310, cells_resized 0, cells_moved 0 and nets_rerouted 1,158,
with setup +12.6 ps and power 80.749 mW.

2 Causes and fixes
==================

The good-flag fault was caught, but by the workload run and not by the
overflow run that the configuration named. On the patched RTL no unsent
flit reaches the capture stream in the overflow runs, so their good-flag
check has nothing to fire on. The fault now names the workload run.

The carry mutant of FEC_UNCORRECTABLE survived because no run took that
counter past 1023. The design file allows at most twelve runs, so the apb
run gained a stream of uncorrectable flits (``+counters``) that takes
RX_BAD and FEC_UNCORRECTABLE past 2048 and checks every counter against
the model. In r15 the mutant was caught and only the ``pending_write``
survivor remained.

The goals of the ECO configuration were derived from the patch and the
frozen figures of this run: cells_added at most 450, cells_removed at most
310, cells_resized and cells_moved 0, nets_rerouted at most 1,618. The
figures that ``--record`` wrote to runs/signoff.csv are the ones that the
record check of r15 compared against.

3 Not run
=========

The own reports, checks and views of the ECO ran in the same checkout
(``make eco-own``) and passed up to the report documents, which refused
the trial's run name. The document faults were then seen to fail on
missing 1.0 inputs rather than on the damage, which was fixed before r15.
