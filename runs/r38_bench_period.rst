.. ==========================================================================
.. r38_bench_period.rst
.. The bench at any core period
.. ==========================================================================

================================
r38 The bench at any core period
================================

The sign-off hands every bench run the design file's first clock period
as +period_ns, so the bench must hold at the period of any speed grade.
The grade of 1.1 GHz planned next keeps lle_port's RTL and depth of 6 at a
core_clk period of 0.90909 ns. The unchanged RTL and bench (commit 4727323)
were run at 1.0, 0.90909 and 0.909 ns: the sign-off's twelve runs of each
level with the sign-off's own bench binary, and the skew and overflow runs
at +600 and -600 ppm over seeds 1 to 16, each with the sign-off's own
plusargs and the period added, for example +test=skew +ppm=600 +seed=1
+period_ns=0.909. The bench was then changed
(commit 55995f9) and the runs repeated. No run failed for a cause in the
RTL.

The bench must not depend either on the ratio of pclk's fixed 10 ns to the
core period. A probe then ran the sign-off's twelve runs of each level
with seeds 1 to 8 in place of their own, at 1.0, 0.90909, 0.909, 0.95,
1.05 and 0.8 ns, with the project's simulator. It found a fourth cause in
the bench, the trigger sweep of the apb run, which was fixed (commit
0e0dccc). The other failures of the probe are all at 0.8 ns and come from
the lane buffer occupancy budget (section 4).

1 Failures before the change
============================

Three causes gave every failure. The runs that failed are given in the
following table, as failed runs of 16 seeds, with the sign-off's run among
them where it failed.

=================== ================= ================= =================
Runs                1.0 ns            0.90909 ns        0.909 ns
=================== ================= ================= =================
skew, +600 ppm      none              9 (1, 2, 3, 6,    9, as at 0.90909
                                      8, 9, 12, 13, 14)
overflow, +600 ppm  2 (1, 12)         none              2 (2, 14)
overflow, -600 ppm  none              16, seed 11 of    16, seed 11 of
                                      the twelve        the twelve
lle_port_d8, skew,  none              10 (as lle_port   not run
+600 ppm                              and 5, the
                                      twelve's)
lle_port_d8,        2 (1, 12)         2 (2, 14) and     not run
overflow                              16 at -600 ppm
=================== ================= ================= =================

The skew runs at +600 ppm lost flits from about 1.1 us:

::

   ERROR 1078.798 ns: flit seq 115 sent at 924.2 ns is missing from the capture stream (next captured seq 0)
   ERROR 5198.600 ns: register LANE_OVERFLOWS at the tolerated skew (00000044) reads 00000003, expected 00000000

The bench started each lane at its first rx edge after its skew, and lane
3, at lane 0's phase, lagged by whole rx periods: 3 words, 3.000 ns, at
1 ns, but 4 words, 3.634 ns, at 0.909 ns whenever lane 0 started less than
0.27 ns after the stream (lane 0 at 40.246 ns, lane 3 at 43.880 ns in seed
1). Every failing seed had the 4-word lag and every passing one the
3-word lag (2.725 ns). Four words are D - 2 periods, from which a lane may
overflow (specification, section 6.3). A trace of seed 1 with probes on
the lane readers, in a copy of the bench, showed the earliest lane
overflow while aligned once a slip period of the +600 ppm clocks, at 767,
2282, 3796 and 5310 ns.

The whole-word case of the -600 ppm overflow run read two sets in one
step:

::

   ERROR 12068.600 ns: LANE_OVERFLOWS +10 and ALIGN_LOSSES +1 after a set 5 words early, expected +6 and +1
   ERROR 12218.600 ns: LANE_OVERFLOWS +14 and ALIGN_LOSSES +1 after two sets 5 words early, expected +10 and +1

Each step acts 20 words after a set, reads LANE_OVERFLOWS 25 words later
and then ALIGN_LOSSES, and the next step waits for the next set. The two
reads take about 110 ns of pclk, and a SKP interval of 162 words is 162 ns
at 1 ns but 147 ns at 0.909 ns, so the ALIGN_LOSSES read ended after the
next set and the following step counted that set and the one after it.
The counts read were right for the sets that had passed.

The lane-down case at +600 ppm failed at 1.0 ns too, outside the twelve:

::

   ERROR 9138.600 ns: LANE_OVERFLOWS +2 with the lane down after set 55, the model allows +0 to +0

With lane 1 down at the tolerated skew, lanes 0 and 2 held 3 words
waiting, 4 after the drop cycle, and the search then read one word a
cycle. In the same trace, a cycle with two new words from the fast rx
clocks took both to 5 at 9063.25 ns, before the next SKP ordered set drained them, and both
overflowed. The RTL declares the overflow at DEPTH - 1 words as specified
(section 6.1), so the bench's model, which allowed none, was wrong.

The trigger sweep of the apb run failed at 0.95, 1.05 and 0.8 ns:

::

   ERROR 11698.600 ns: trigger sweep step 7: not started, STATUS.armed 0, CTRL.arm 0, expected started, STATUS.armed 0, CTRL.arm 0
   ERROR 10998.600 ns: trigger sweep step 6: started, STATUS.armed 0, CTRL.arm 0, expected started, STATUS.armed 1, CTRL.arm 1

Each step placed trigger_in k core falling edges after apb_psel rose for
the CTRL write. The pclk side raises its request at the setup edge, 5 ns
after psel, and the core can see it first at its next rising edge
(interface, section 2.1). At 1.0 and 0.90909 ns a pclk cycle holds 10 or
11 core periods, so the number of core edges between psel's rise and that
edge is the same at every step. At 0.95, 1.05 and 0.8 ns it changes by one
from step to step, so a step repeated or skipped an outcome, and in the
second run above no step met the cycle in which the start clears CTRL.arm.
At 0.909 ns the phase moves about 1 ps a pclk cycle, and no seed failed.

2 Changes
=========

The bench was changed as follows (commit 55995f9).

Skew runs
   Lane 3 takes lane 0's rx edges moved by the tolerated skew (3 ns, 5 ns
   at depth 8), so that it lags by exactly that time at any period. A lane
   starts at its first edge no more than 0.1 ps ahead of its skew, which
   covers rounding to the time precision. Lanes 1 and 2 keep an rx period
   clear of either end. Each lane's start is printed.

Whole-word case
   The LANE_OVERFLOWS expected is the sum of each step's action (2 when
   the early lanes reach D - 1 words, 2 in the drop cycle) and of 4 or 3
   for every set since, as the overflow watch counts them. The counts stay
   exact, and a step that ends after the next set no longer fails.

Lane-down case
   At a fast rx clock the lanes that lead the lane going down by more than
   D - 4 words may each overflow once before the next set, also after the
   step's read. At -600 and 0 ppm the model is unchanged.

Cycles
   Every limit of a wait, settle time and stimulus window that counts
   cycles is given in core periods (root periods in test mode), and so
   is the skew term of the replay deadline. The run's watchdog grows with
   a core period above 1 ns. Skews, the tolerated skew and reset pulses
   stay in ns. At 1 ns every figure is the same as before.

make bench-sweep (commit 60e1723) runs the skew and overflow runs at both
ppm limits over 16 seeds at the design file's period and at 0.90909 ns
with the project's simulator, THREADS runs at a time, and writes
verdict.log and summary.txt under build/own*/bench_sweep. A run without a
verdict fails it. make bench-sweep-fault runs it on the lane reader without
the overflow fix, cut to 2 seeds, and fails 8 of 16 runs at each level.

Trigger sweep
   Each step samples trigger_in k - 4 core cycles from the first core
   rising edge after the setup edge of the CTRL write (commit 0e0dccc).
   Before the write starts, the bench computes that edge from the last
   rising edge of its own core clock, and counts an edge at the setup edge
   itself as ahead of the request, which it samples before it rises. No
   signal of the port is read. Every step of the probe met CTRL.arm stuck
   at step 5 of 9, with the trigger from 0.913 to 2.010 ns after the
   setup edge.

End of run
   Each log gives the time at which the run ends and its watchdog (commit
   65295b9).

The lane bench takes the design file's period as the bench does (commit
0f68ae0). The lane budget report reads the period of the SDC's core_clk
and now takes the margin from the time between the tolerated skew and
D - 2 core periods (commit 3843c93), which is 1 ns at the SDC's 1 ns.
skew-delayed and nak-latency already passed the design file's period to
the bench, and their delays are in ps.

3 Results
=========

The sign-off's bench check passed at both levels (``signoff run
signoff/lle_port.toml --only lock,design,bench``, 20 of 20 items, and the
same for lle_port_d8). Its binary then ran the twelve runs of each level
at three periods, with the results in the following table.

=========== ============ ============ ============
Level       Period       Before       After
=========== ============ ============ ============
lle_port    1.0 ns       12 of 12     12 of 12
lle_port    0.90909 ns   11 of 12     12 of 12
lle_port    0.909 ns     11 of 12     12 of 12
lle_port_d8 1.0 ns       12 of 12     12 of 12
lle_port_d8 0.90909 ns   10 of 12     12 of 12
lle_port_d8 0.909 ns     not run      12 of 12
=========== ============ ============ ============

The sweep gave the passing runs in the following table, each of 16 seeds
(make bench-sweep, 0.909 ns with SWEEP_PERIODS=0.909).

=========== ============ ======== ======== ============ ============
Level       Period       skew     skew     overflow     overflow
                         +600     -600     +600         -600
=========== ============ ======== ======== ============ ============
lle_port    1.0 ns       16       16       16           16
lle_port    0.90909 ns   16       16       16           16
lle_port    0.909 ns     16       16       16           16
lle_port_d8 1.0 ns       16       16       16           16
lle_port_d8 0.90909 ns   16       16       16           16
lle_port_d8 0.909 ns     16       16       16           16
=========== ============ ======== ======== ============ ============

The sweep of one level, 128 runs, took 21 to 23 s at 8 runs at a time.
With 64 seeds each level passed 512 of 512 runs in 76 to 79 s. Of their
128 lane-down cases at +600 ppm, 13 at depth 6 and 16 at depth 8 read the
two search overflows (+14 against +12), and the others none. The lane
bench's 141 runs give the same logs at 1 ns as before, but for the period
now named in each description. The Nak latency runs on the RTL give the
same lines at 1 ns as before, a fixed part of 15 cycles in each.

One at a time, a run of the twelve took 0.68 to 4.15 s with the sign-off's
binary (20.7 s in all) and 0.68 to 1.44 s with the project's simulator
(12.2 s in all). With the project's simulator, each of the six mutants of
make overflow-mutants still fails the -600 ppm overflow run, and each
fault entry of both levels' sign-off configurations still fails the run
that it names, at 1.0 and at 0.90909 ns.

The probe of the pclk to core_clk ratio, 576 runs a level, gave the
passing runs in the following table, each period of 96 runs, before and
after commit 0e0dccc. The failures are named by run and count.

=========== ========== ======================== ========================
Level       Period     Before                   After
=========== ========== ======================== ========================
lle_port    1.0 ns     96                       96
lle_port    0.90909 ns 96                       96
lle_port    0.909 ns   96                       96
lle_port    0.95 ns    92, apb 4                96
lle_port    1.05 ns    92, apb 4                96
lle_port    0.8 ns     87, apb 2, skew +600 7   89, skew +600 7
lle_port_d8 1.0 ns     96                       96
lle_port_d8 0.90909 ns 96                       96
lle_port_d8 0.909 ns   96                       96
lle_port_d8 0.95 ns    92, apb 4                96
lle_port_d8 1.05 ns    92, apb 4                96
lle_port_d8 0.8 ns     62, apb 2, skew 16,      64, skew 16,
                       overflow 16              overflow 16
=========== ========== ======================== ========================

The apb runs that failed before were seeds 1, 2, 4 and 7 at 0.95 and
1.05 ns and seeds 1 and 4 at 0.8 ns, at both levels. A probe took 72 to
97 s at 8 runs at a time. The longest run took 78% of its watchdog (fec
at 1.0 ns), and the runs of every other test at most 51%, at 0.8 and
1.05 ns as well. The apb and resets runs of lle_port with seeds 1 to 8
at the six periods passed 96 of 96 with the sign-off's binary, CTRL.arm
stuck at step 5 in each.

After the change the sign-off's bench check passed at both levels, 20 of
20 items each, and its binary passed the twelve runs of each level at
1.0 and at 0.90909 ns. make bench-sweep passed 128 of 128 runs at each
level in 20 and 21 s, and make bench-sweep-fault still failed 8 of 16
runs at each level. Two mutants of the RTL, in copies, each failed the
apb run at 1.0 and at 0.95 ns: with the start's clear of CTRL.arm taking
priority over the write, step 5 read arm 0 and no step met the stuck
arm, and with the trigger starting the script in the cycle of a stop,
step 7 started it.

Coverage and mutants of both levels stayed as they were, as given in the
following table. The figures before are those of run r37, and those after
are the sign-off's coverage and mutant checks in a clean clone of commit
ef75abe (``make ci``, which passed in 651 s). The survivor is the lane
writer's pending_write held at 1 in both, which the formal proofs cover.

=========== ================ ============== ==============
Level       Figure           Before (r37)   After (ef75abe)
=========== ================ ============== ==============
lle_port    lines            99.433%        99.433%
lle_port    branches         99.213%        99.213%
lle_port    mutants, all     29 of 30       29 of 30
lle_port    mutants, control 20 of 20       20 of 20
lle_port_d8 lines            99.433%        99.433%
lle_port_d8 branches         99.213%        99.213%
lle_port_d8 mutants, all     29 of 30       29 of 30
lle_port_d8 mutants, control 20 of 20       20 of 20
=========== ================ ============== ==============

make bench-period ran lle_port's twelve runs at 0.90909 ns with the
project's simulator in the same clean clone, 12 of 12 passing in 3 s, and
its fault, the lane reader without the overflow fix, failed 2 of the 3
overflow runs.

4 Not checked
=============

skew-delayed and lane-budget need a routed layout, and none was built, so
their period handling was read and not run. The Nak latency runs on the
netlist were not run, since no netlist was built. The sign-off's faults
check was not run here, and runs in the whole sign-off.

At 0.90909 ns the lane bench fails sweep 65 and the corner, both at 3 ns
of skew near the crossing bounds. The occupancy budget of section 6.3
assumes a 1 ns period: at 0.90909 ns D - 2 periods lie 636.4 ps beyond
3 ns at depth 6 and 454.5 ps beyond 5 ns at depth 8, so the 663 ps bound
on B + c + 2r leaves no SKP interval. The lane budget report checks only
that bound, and N is a figure.

At 0.8 ns the skew runs at +600 ppm of lle_port and the skew and
overflow runs at both ppm limits of lle_port_d8 fail from the occupancy
budget (specification, section 11.3), not from the ratio to pclk:

::

   ERROR 1377.993 ns: flit seq 185 sent at 1274.0 ns is missing from the capture stream (next captured seq 195)
   ERROR 3614.408 ns: model: lanes at 4.80 ns not deskewed after the return

At depth 6, D - 2 periods lie 200 ps beyond the tolerated skew of 3 ns,
less than the 250 ps that the skew run's 520 words take at +600 ppm. At
depth 8 they lie 200 ps short of 5 ns. The RTL and the bench were not
changed for it.

The trigger's place assumes the zero-delay simulation of the RTL and the
netlist, in which a core edge at the setup edge samples the request before
it rises. With cell delays, a core edge shortly after the setup edge would
miss the request too, and steps could again differ at a ratio that is not
whole. No simulation with delays was run. The probe ran the bench with a
display format that differs from the committed one only in a sign flag,
which the sign-off's simulator does not take. The sign-off's runs, the
sweeps and the probe's apb and resets runs with the sign-off's binary ran
the committed bench.
