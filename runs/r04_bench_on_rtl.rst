.. ==========================================================================
.. r04_bench_on_rtl.rst
.. First bench runs on the full RTL
.. ==========================================================================

===============================
r04 First bench runs on the RTL
===============================

The first runs of the nine bench runs on the complete RTL (commit 9d99469)
all ended in BENCH FAIL. They were built with the kit's own cell models.
The first mismatches are given in the following table.

====================== ======================================================
Run                    First mismatch
====================== ======================================================
every run              two SKP ordered sets back to back after core reset
injection              CTRL.arm reads 1 after the trigger started the script
resets, apb            no PSLVERR on a write in the first pclk cycle after
                       core reset, and the write took effect
skew, -600 ppm         lane 3 word of beat 4 of flit 427 read as 4751a5dd,
                       sent 4609a1c4, again every 1.67 us
====================== ======================================================

In the sign-off build, whose cell models are behavioural, the SKP, PSLVERR
and skew mismatches did not appear. A trace of the skew run showed the
cause: the simulator turns the kit's sequential primitives into blocking
updates, so a two-stage synchronizer acted as one stage, and the core took
a lane buffer entry 0.4 ps before the rx edge that wrote it. With
behavioural flop models the same sources pass. The RTL was left as it was
for these three.

Two faults were real. CTRL.arm did not clear on the trigger start, and an
APB transfer whose setup phase fell in the pclk reset hung. Both were
fixed in commits f9716c6 and 01ca128. The sign-off build also showed a
fault of the reference model: a loop-local initializer ran only once, so
the PRBS31 known-answer check read 0 (fixed in eb22b5e).

After the fixes and the change to LANE_BUFFER_DEPTH = 6, all nine runs
pass in the sign-off build in 19.4 s (commit 69c3642). The first mutant
run left four survivors. Three are caught by the extended align, fec and
resets runs. Two survive the latest draw and are listed in the README.
