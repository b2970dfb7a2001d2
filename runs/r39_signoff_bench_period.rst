.. ==========================================================================
.. r39_signoff_bench_period.rst
.. Sign-off of both levels with the bench at any core period
.. ==========================================================================

=============================================================
r39 Sign-off of both levels with the bench at any core period
=============================================================

Run r39 is ``make signoff RUN=r39 SIGNOFF_ARGS=--release THREADS=8`` from a
clean checkout of commit ec5c3b5, which holds the bench of run record r38,
the derivative's locked limits with its outline as a goal, and section 11
of the specification. It rebuilt both levels from synthesis to GDS, ran
the whole sign-off of each with the release bars, and then every own
report, check and view with its damaged inputs, the bench's seed sweep at
both levels and lle_port's bench runs at 0.90909 ns. It ended with status
0 in 61.2 minutes.

1 Results
=========

Both levels gave SIGNOFF PASS. The lines of the sign-off read:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 141 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 184 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS lle_port_d8: 30 passed; not applicable: frozen, antenna, rebuilt, levels

lle_port's frozen check against release 1.2's placed database passed
(4 of 4 items). The derivative's outline, now a goal of its locked limits,
passed among its goals (231.66 x 144.72 um). The final DEF of each level
compares equal to that of run r37, and every figure of both sign-off
reports equals r37's but for the bench's simulation time, so the
generated reports of r39 differ from r37's only in the run and commit
they name. Coverage stays at 99.433% of lines and 99.213% of branches, and
mutants at 29 of 30 (control 20 of 20), at both levels.

The own checks that take the level's period from its design file give
r37's results at 1.0 ns, as the following lines show for lle_port:

::

   NAK LATENCY PASS build/own/nak_netlist: fixed part 15 cycles in every run (workload nak_replay injection)
   SKEW DELAYED PASS build/own/skew_delayed: 0 of 6 runs failed (bit0_latest bit0_earliest entries_late at 600:5 -600:6 ppm:seed)
   PASS  lane budget: B + c + 2r + d = 239.8 ps, limit 663 ps, N = 1220.3 words, at least 515
   LANE BENCH PASS: 141 of 141 runs passed in 9 s
   BENCH SWEEP PASS lle_port: 128 of 128 runs passed in 18 s, 8 runs at a time
   BENCH PERIOD PASS lle_port: 12 of 12 runs passed at 0.90909 ns in 2 s

The derivative's sweep passed 128 of 128 runs, and each damaged input of
the sweep and of the runs at 0.90909 ns failed its check.

2 Open
======

lle_port's hold-buffer class target stays open as in release 1.3:

::

   FAIL  other_classes: 1 classes above the reference: pclk,pclk,D 2 (reference 0)

Every other own check of both levels passed.
