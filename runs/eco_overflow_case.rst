.. ==========================================================================
.. eco_overflow_case.rst
.. Lane buffer overflow case on release 1.0 and the fix
.. ==========================================================================

===========================
Lane buffer overflow case
===========================

The bench run ``+test=overflow`` drives one lane early or late beyond the
tolerated skew, or holds one lane down, and checks LANE_OVERFLOWS against a
model of the occupancy budget (lle_port Specification, sections 6.1 to 6.3).
It stands in eco/tests.patch, which is applied with ``patch -p1`` to copies
of tb/, model/ and tests/. The 1.0 bench is left as released. The runs below
were made on the 1.0 RTL (rtl/ at commit 66796e3) and on a copy of it with
the provisional RTL patch of the fix (sha256 b25ba39c...a0d083aa).

1 Case
======

All four lanes take the same bit offset, so that the skew at the pins is the
skew at the lane buffers. Three lanes share one phase and the fourth (the
half lane) lags them by half an rx period, so skews ending in .5 ns are
taken by the half lane and whole ones by the others. SKP ordered sets come
every 160 data words. Each case goes through these steps, one SKP interval
or more each:

1. One lane (late) or the other three (early) are delayed by
   pipe_rx_valid gaps to the tolerated skew, 3.0 ns, or 2.5 ns where the
   phases allow no 3.0 ns.
2. The same lanes are delayed further, to the case's skew, for four
   intervals. The down case holds the lane in reset instead.
3. The other lanes are delayed by the same amount, which brings the skew
   back to the tolerated skew, or the lane leaves reset.
4. The lanes return to their own phases.

Skew is changed by gaps and not by stretching an rx clock. A stretched clock
stops the write side between the pointer it has published and the entry
write one rx edge later, which section 6.1 does not allow, and in a first
version of the case it gave wrong flits at 3 ns on both RTLs.

The bench reads LANE_OVERFLOWS early in every interval and holds the count
against the model. It also requires the following:

- exactly no overflow at the tolerated skew,
- at the first set back within the tolerated skew, four flits captured
  within the interval, STATUS 0x1F, and no overflow or deskew loss in the
  next interval,
- no flit captured in an interval in which the model says the lanes cannot
  deskew,
- a captured flit that matches no flit sent is never flagged good, and
  none arrives outside a disturbance.

The model (lle_ref_pkg, lead_class and overflow_model_*) classes each
lane's lead over the latest lane at every set of marked words. The pointer
of a lane's fifth waiting word leaves five rx periods less the lead before
the latest lane's mark pointer, and the core acts on each at its next edge.
With no crossing delay, as in the RTL and in netlists without delays, the
classes are given in the following table. A fast rx clock adds its backlog
within an interval, 0.1 ns at +600 ppm, to the lead. ``+crossing_delay_ps``
widens every band by the delay.

======== ================= =================================================
Class    Lead              Read side
======== ================= =================================================
NEVER    below 3.95 ns     never overflows
MAY      3.95 to 5.05 ns   may overflow
MUST     5.05 to 6.05 ns   overflows at or before the edge that sees the
                           latest mark
EARLY    from 6.05 ns      overflows before that edge
======== ================= =================================================

A search that fails because a lane is down or one lane is EARLY counts one
overflow for every lane that is up. Early lanes overflow waiting for the
latest mark and the others hold their marks until the next set. A lane that
overflows in the edge that sees the latest mark joins a deskew that then
breaks, so a MUST or MAY set counts between the overflowing lanes and every
lane. A deskewed lane that a delay moves to MUST overflows at once, and one
at MAY may overflow at any time until the next set.

The runs proposed for the ECO's design file are given in the following
table.

===================================================== ======================================================
Plusargs                                              Cases
===================================================== ======================================================
``+test=overflow +ppm=600 +seed=10``                  late 3.5, late 6.0, early 6.5, early 9.5, lane down
``+test=overflow +ppm=-600 +seed=11``                 early 3.5, late 6.0, early 6.5, late 9.0, lane down
``+test=overflow +skew_ps=4500 +ppm=600 +seed=12``    late 4.5, early 4.5
===================================================== ======================================================

``+skew_ps=N`` alone runs a late and an early case at that skew.
``+overflow_case=late``, ``early`` or ``down`` runs one case, and
``+overflow_lane=N`` picks its lane.

2 Release 1.0
=============

Both list runs fail on the 1.0 RTL and the 4.5 ns run passes. The first
errors of the +600 ppm run were:

::

   overflow: first wrong flit of the case at 3237.139 ns: type 1 seq 382, flags 00000100, lanes 0 1 2 differ from the flit sent at 3186.8 ns from beat 0
   ERROR 3288.600 ns: LANE_OVERFLOWS +0 beyond the tolerated skew after set 19, the model allows +3 to +3
   OVERFLOW CASE lane 0 late by 6.00 ns at 600 ppm: LANE_OVERFLOWS +0, model +15 to +19, 80 wrong flits, 5 errors
   BENCH FAIL 244 errors

A case that follows a failing one starts from the state that 1.0 left, so
the counts of 1.0 are taken from runs of one case each. They are given in
the following table, with the first wrong flit of each case (time, flit
type and sequence number, flags).

============= ======== =========== ========= ======================================
Case          ppm      Model       1.0 reads First wrong flit on 1.0
============= ======== =========== ========= ======================================
late 3.5      +600     0           0         none
early 3.5     -600     0           0         none
late 4.5      +600     0 to 19     0         none
early 4.5     -600     0 to 17     0         none
late 5.5      +600     15 to 19    0         1453.145 ns, type 1 seq 162, 00000100
early 5.5     +600     5 to 17     0         1292.193 ns, type 1 seq 142, 00000100
late 6.0      +600     15 to 19    4         1453.416 ns, type 1 seq 162, 00000100
late 6.0      -600     15 to 19    0         1292.950 ns, type 1 seq 142, 00000100
early 6.5     +600     17          10        1454.455 ns, type 1 seq 162, 00000100
late 6.5      -600     19          10        1293.656 ns, type 1 seq 142, 00000100
late 9.0      +600     19          9         1456.546 ns, type 1 seq 163, 00000100
early 9.5     +600     17          12        1456.177 ns, type 1 seq 162, 00000100
lane down     +600     12          4         none
lane down     -600     12          5         none
============= ======== =========== ========= ======================================

From 5.5 ns, 1.0 reads overwritten entries while deskewed and counts
nothing, because it declares an overflow only above six waiting words.
Where it does count, lanes that overflow in the same cycle add one, so a
held lane gives one or two counts a set where the model has three. At
6.5 ns, late and early, 1.0 also deskews on sets that cannot deskew, and
the bench reports flits captured there. At 3.5 ns and 4.5 ns no entry is
overwritten in these runs, because the RTL has no crossing delay, and 1.0
passes. Every wrong flit on 1.0 was flagged uncorrectable and none good.

3 Fix
=====

On the patched RTL both list runs pass, every count equal to the model,
and the nine runs of design.json pass with the 1.0 bench and with the
patched one. The 4.5 ns run fails. Of the runs of one case each, late and
early 4.5 ns fail at both ppm limits, early 5.5 ns in three runs of four
and late 5.5 ns at -600 ppm. In each, the counts during the skew lie within
the model, and the first error comes after the return to the tolerated
skew. The 4.5 ns run at +600 ppm (seed 12) shows it:

::

   overflow: set 12 at 2053.5 ns, leads 4.50 4.50 4.50 0.00 ns, model +12 to +16
   overflow: LANE_OVERFLOWS +15 on the return
   overflow: set 13 at 2215.4 ns, leads 2.50 2.50 2.50 0.00 ns, model +15 to +15
   ERROR 2355.360 ns: capture stream stalled: no deskew at the first set after the return
   ERROR 2359.750 ns: wrong flit type 0 seq 0 (flags 00000100) outside a disturbance

The lane readers show the cause at set 13, whose marks left the pins
2.5 ns apart:

- 2220.250 ns: lane 3, the late lane, still has 4 words waiting ahead of
  its mark.
- 2220.356 ns: lanes 0 to 2 show their marks, and the merge flags a deskew
  loss at 2222.250 ns.
- 2226.250 ns: lane 3's mark reaches its head after the 4 words are
  popped, one a cycle. Lanes 0 to 2 now see 5 waiting words.
- 2227.250 ns: lanes 0 to 2 overflow in the edge in which the merge
  deskews on their holding words. They then empty, and the deskew breaks.

The merge then reads the lanes together, paced by the emptied lanes, and
lane 3 builds the same backlog again. Set 14 repeats the sequence, and the
link stays in this loop at 2.5 ns until the lanes are moved. Section 6.2
requires deskew at a later set once the skew is within the tolerated skew.
Section 6.3 assumes that the latest lane's mark is read directly, which a
lane with words still waiting from a broken deskew does not meet. The
fault lies in the design as specified, not in the bench. The case stays in
as a listed miss until the specification and the fix cover it.

The results on the patched RTL are given in the following table.

====================================================== ============================ =======================
Run                                                    LANE_OVERFLOWS, model        Result
====================================================== ============================ =======================
``+test=overflow +ppm=600 +seed=10``                   0, 19, 17, 17, 12 as model   BENCH PASS
``+test=overflow +ppm=-600 +seed=11``                  0, 19, 17, 19, 12 as model   BENCH PASS
``+test=overflow +skew_ps=4500 +ppm=600 +seed=12``     27 (0 to 19), 16 (0 to 17)   BENCH FAIL 408 errors
``+test=overflow +skew_ps=4500 +ppm=-600 +seed=13``    27 (0 to 19), 16 (0 to 17)   BENCH FAIL 287 errors
nine runs of design.json                                                            BENCH PASS
====================================================== ============================ =======================

The good-flag check did not fire on either RTL. It was seen to fail on
the damaged design of tests/faults/good_flag_header_only.patch, which the
test patch adds and which flags good on a legal header alone. The +600 ppm
list run on it reported, first,
``ERROR 3237.139 ns: flit type 1 seq 382 flagged good (flags 00001101) was
never sent``.

4 Commands and times
====================

Every simulator run was ``$(call SIMULATE_4STATE,FILES,lle_port_tb)``
with the plusargs above and ``+period_ns=1.0``. FILES listed
build/own/cells/cells.v, tests/cases/fakeram_256x64.v, the RTL in the order
of design.json and the patched bench. Each run took 0.6 to 0.9 s. The runs
of one case each used ``+overflow_case``, ``+skew_ps`` and seeds 21 to 50.

The sign-off bench (Verilator) was run with ``signoff run
signoff/lle_port.toml --only bench --out build/signoff-bench`` in a copy of
commit 66796e3 with the patched RTL, the patched bench and the three runs
added to design.json. It gave 19 of 20 items, the 4.5 ns run failing as
above. The twelve runs took 33.8 s together, of which the new ones took
3.1, 2.2 and 1.5 s, and the check took 136 s with the build.

5 Not run
=========

- No run on a netlist. The ECO netlist does not exist yet.
- No run with routed crossing delays. make skew-delayed passes no
  ``+crossing_delay_ps`` to the bench, so its model bands stay at zero
  delay there.
- No make target applies tests/faults/good_flag_header_only.patch yet.
- Whole skews are not reachable with the early cases, because the
  others include the half lane, so early 6 ns runs at 5.5 or 6.5 ns.
- In the MAY band the model allows 0 to 19, so a count at 4.5 ns is
  judged loosely. The NEVER, EARLY and lane-down cases are judged exactly.
- The 1.0 skew runs use SKP intervals of 1024 data words, above the 666 of
  section 2.6. They pass in the RTL and were not run with routed delays
  here.

6 Second revision
=================

The second revision of the RTL patch, which stands in eco/rtl.patch, adds
what the 4.5 ns miss of section 3 showed to be missing. A lane overflows at
DEPTH - 1 waiting words and shows no word in that cycle, and the merge
drops alignment in the cycle in which any lane overflows (lle_port
Specification, sections 6.1 and 6.2). The ECO's design file runs the two
list runs and the 4.5 ns run at +600 ppm with the nine released runs.

On the patched RTL, the sign-off bench of the ECO configuration (run r15)
passed all twelve runs. On the final ECO netlist, with the cell models and
every register starting at X, ``make eco-overflow-netlist`` passed the
three overflow runs with the same counts as the RTL. ``make
eco-overflow-netlist-fault`` ran the +600 ppm list run on the released
final netlist, where it failed as on the 1.0 RTL. The counts are given in
the following table.

============= ======== =========== ===================== =================
Case          ppm      Model       ECO RTL and netlist   1.0 netlist
============= ======== =========== ===================== =================
late 3.5      +600     0           0                     0
late 6.0      +600     15 to 19    19                    0
early 6.5     +600     17          17                    10
early 9.5     +600     17          17                    9
lane down     +600     12          12                    6
early 3.5     -600     0           0                     not run
late 6.0      -600     15 to 19    19                    not run
early 6.5     -600     17          17                    not run
late 9.0      -600     19          19                    not run
lane down     -600     12          12                    not run
late 4.5      +600     0 to 19     3                     not run
early 4.5     +600     0 to 17     17                    not run
============= ======== =========== ===================== =================

No wrong flit reached the capture stream in any ECO run. On the released
netlist the first wrong flit came at 3237.139 ns (type 1, sequence 382,
flags 00000100), the same as on the 1.0 RTL, and the run ended with
``BENCH FAIL 244 errors``.

The 4.5 ns runs at -600 ppm and the runs of one case each of section 3
are not in the design file. After r15, ``+test=overflow +skew_ps=4500``
with seeds 13 (-600 ppm), 14 (+600 ppm) and 15 (-600 ppm) passed on the
patched RTL in the simulator, with LANE_OVERFLOWS +3 and +17, +11 and +5,
and +15 and +0 for the late and early cases, each within the model. None
of the overflow runs was made with routed crossing delays.
