.. ==========================================================================
.. r45_flit_check.rst
.. Lanes' flit check, shift exception and sign-off
.. ==========================================================================

=====================================================
r45 Lanes' flit check, shift exception and sign-off
=====================================================

Two faults of the receive path, shared by both levels, were mended in one
change of the RTL (commit edc159b), each with tests of the project's own
bench that fail on the RTL of commit 0861cbd and pass on the mended one.
A third fault, payload that holds a whole SKP ordered set with a lane's
own scrambler state, is not mended. Trial layouts then showed the Gray
pointer buses of lle_port_d8 slowed by shift-mode hold cells, which a new
shift-mode exception removes (commit 34152c2). ``make signoff RUN=r45
SIGNOFF_ARGS=--release THREADS=8`` then ran from a clean checkout of
commit c49bb48.

1 The faults
============

While the merge was deskewed, a locked lane took a SKP ordered set only
in step with its own count and scrambler state. A set that every lane
missed, by a bit error or a slip in it on every lane, brought no mark, so
the marks never split. Every lane counted the set's two words as data and
refused every later set, and the merge kept its alignment until its
counter saw 1,023 sets without a mark, about 1 us of bad flits. A restart
of the partner's transmitter without a lane reset here did the same,
since the new sets fall elsewhere in every lane's count and carry the
seeds.

2 The mend
==========

In both cases every flit turns bad. The merge registers the last verdict
of flit receive and sends the lanes, through the synchronizer that carried
its alignment, a level that is high only while it is aligned and the last
flit was good. While the level is low every lane takes every match, as
while the merge searches, so the lanes take the next set together. The
level leaves with the alignment's own next state, so that a set that one
lane misses keeps its round trip. The 1,023-set counter is gone, because
no legal case reaches it now (lle_port Specification, sections 6.1 and
6.2).

3 Tests
=======

The new and changed runs of ``make bench-cases`` and their outcome on the
RTL of commit 0861cbd and on the mended RTL, seeds 1 to 3, are given in the
following table.

================= ========================================= ================== ==========
Test              What it sends                             0861cbd            Mended
================= ========================================= ================== ==========
skp_all_bit_error one inverted bit of the same set on all     0 of 26 each seed  26 of 26
                  four lanes (word 0, code byte, word 1
                  [63:40]), sets 4 to 9 flits apart
skp_all_slip      1 to 63 bits dropped or repeated on all     0 of 22 each seed  22 of 22
                  four lanes where word 1 ends, 4 to 9
                  flits apart, and back at a data word
skp_restart       partner restart, 20 to 220 filler words,    0 of 20 each seed  20 of 20
                  sets 16 and 128 words apart, good flits
                  within four sets
================= ========================================= ================== ==========

Typical lines on the RTL of commit 0861cbd:

::

  skp_all_bit_error: every lane, word 0 bit 0 of set 7, interval 64 words: first good flit
    after set 22 (+15, 1 allowed), 120 flits lost, ... ALIGN_LOSSES +1
  skp_restart: restart with 20 words of 0 ahead of set 12, interval 16 words: no flit
    captured good up to set 50, ... ALIGN_LOSSES +0

and on the mended RTL:

::

  skp_restart: restart with 200 words of 0 ahead of set 56, interval 16 words: first good
    flit after set 56 (+0, 3 allowed), 0 flits lost, 25 captured damaged, ALIGN_LOSSES +0

Of the 60 restarts of seeds 1 to 3, 56 realigned at the restart's own
set and 4 at the next one, 54 with one deskew loss and 6 with none. With
the interval of skp_all_bit_error and skp_all_slip set to 2, 3 and 4 flits
in a copy of the bench (seeds 1 and 2), the lanes realigned at the next
set at 3 and 4 flits in every step, and at 2 flits mostly one set later:
the first bad flit's verdict reaches the lanes after the next set has
passed them. The Specification states this limit.

The payload sweeps of skp_payload_boundary and skp_payload_near now send
one uncorrectable flit first and wait for good flits again, so that a
flag that stays set after a bad flit is caught. ``make bench-cases-fault``
plants each new mechanism's removal: skp_flit_check_ignored (the lanes'
level without the flit check) fails skp_all_bit_error, and
skp_flit_bad_held (a bad flit never cleared) fails skp_payload_boundary.
The patch of the 1,023-set rule is gone with the rule. The lane bench, the
overflow mutants, whose merge edits now apply to the alignment's single
next-state expression, the formal proofs, the seed sweep and the reset
split bench pass on the mended RTL.

4 The fault left open
=====================

A good flit whose payload forms, on one lane, a whole SKP ordered set with
that lane's own scrambler state at the flit boundary is still taken as a
set by that lane and lost with the flits up to the next set. The probe
skp_payload_state (``make bench-cases-misses``, outside CI) now sends such
flits on each lane alone at every shift, 212 flits, and loses every one on
both RTLs. On one lane the payload is a set bit for bit, and only the
other three lanes tell it from one, but each lane decides at once whether
to drop the two words, where its next word starts and which scrambler
state descrambles it, several rx cycles before the lane buffers line the
lanes up. A mend must keep both outcomes open until the merge has seen all
four lanes: the descrambler and the scrambler state would move behind the
lane buffers into the core domain, a set would travel through the buffer
as one entry holding its state, and a lane that finds a set at another
bit offset would need a second 128-to-64-bit realignment in the core
domain. From the kit's cell areas that costs about 150 to 200 um2 at each
level (an estimate, not synthesized), against the 20.6 um2 that lle_port
has left under its cell area goal. It was not attempted in this change.

The flit check widens this window: from a bad flit to the next good one
every lane takes every match, so payload that holds the whole pattern on
one lane in that window is taken too.

5 Trial layouts and the shift exception
=======================================

Layouts of the mended RTL at commit 2ddb080 (flow figures, ``make final
THREADS=8``) gave lle_port_d8 a lane budget of 276.7 ps and 4.40 ns of
skew at the pins for any bit offset, below the 4.42 ns of the layout
before run r44. Its slowest Gray bit, lane 1 bit 2, carried two hold
cells in front of its first synchronizer stage:

::

  NOTE  B   255.4 ps  slow  lane 1 bit 2, from g_lane_rx[1].u_lane_rx.u_writer.write_gray[2]
  write_gray[2] QN -> INVx1 -> hold10659 HB3xp67 -> hold10660 HB2xp67 -> u_stage0 D

The hold check is shift mode's, where pclk drives every root and the test
clock balance had left lane 1's root ahead of the core's. The first stages
are in no chain and every scan flop takes SI, so nothing that they
capture during shift is kept. The shift constraints now remove these
hold checks, and ``make sync-shift`` shows on the netlist that every data
synchronizer's first stage reaches, through its second stage and
combinational cells, only D pins of scan flops; its damaged netlist, with
a second stage driving a scan input, fails. The trial layouts are given
in the following table.

================================ =============== ============== ============ ========
Layout                           Level           Cell area      Placed cells Lane
                                                 (um2)                       budget
================================ =============== ============== ============ ========
no exception (2ddb080)           lle_port        11,205.5       70,179       224.6 ps
no exception (2ddb080)           lle_port_d8     11,524.8       72,231       276.7 ps
every data synchronizer          lle_port        11,238.4       70,411       219.0 ps
every data synchronizer          lle_port_d8     11,521.9       72,198       156.0 ps
Gray pointer stages (c49bb48)    lle_port        11,204.4       70,160       209.6 ps
Gray pointer stages (c49bb48)    lle_port_d8     11,522.6       72,206       155.4 ps
================================ =============== ============== ============ ========

The exception on every data synchronizer moved lle_port's test clock
balance, whose tree then took a setup repair of 44 buffers at the tree
stage, and placed 232 cells more, over the placed-cell limit of 70,300
and the cell area goal of 11,225 um2. The exception was narrowed to the
Gray pointer stages, whose delay the lane budget counts. The check still
covers every data synchronizer.

6 Sign-off
==========

``make signoff RUN=r45 SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit c49bb48 gave:

::

  SIGNOFF FAIL lle_port (not signed off): 30 passed; failed: record
    fail excepted_endpoints: 1666, recorded as 1664 (within 0.02)
    fail exceptions: 25, recorded as 24 (within 0.02)
  SIGNOFF FAIL lle_port_d8 (not signed off): 28 passed; failed: goals, record
    fail cell_area_um2: 11523 (at most 11376) [open: ...]

The record check failed at both levels only on the new exception, whose
count ``runs/signoff.csv`` did not hold yet, and lle_port_d8's goals on its
listed cell area. Every own report, check and view of both levels ran to
its end and passed, each damaged input failing, but for the hold-buffer
classes listed open; ``make sync-shift`` read 30 first stages and 11,482
scan-flop D pins at lle_port. The recorded figures were renewed from r45
(commit fa002f7), and run r46, ``make signoff-level LEVEL=lle_port
RUN=r46 SIGNOFF_ARGS=--release THREADS=8`` from a clean checkout of
commit fa002f7, rebuilt the same layout and gave ``SIGNOFF PASS lle_port:
31 passed``, so commit fa002f7 is release 1.5 of lle_port. A first start
of r45 was killed by the machine running out of memory while a CI run went
beside it, and was run again alone.

The main figures against run r44 are given in the following table.

=================================== ============== ============== ============== ==============
Figure                              lle_port r44   lle_port r45   lle_port_d8    lle_port_d8
                                                                  r44            r45
=================================== ============== ============== ============== ==============
Synthesized cells                   61,705         61,818         64,820         63,698
Placed cells                        70,059         70,160         73,918         72,206
Cell area                           11,170.4 um2   11,204.4 um2   11,548.1 um2   11,522.6 um2
Power, TT                           78.247 mW      77.785 mW      79.383 mW      79.414 mW
Setup slack, func SS                +68.9 ps       +73.5 ps       +32.8 ps       +43.0 ps
Hold slack, worst                   +7.8 ps        +8.2 ps        +2.8 ps        +8.8 ps
Hold buffers                        1,037          1,010          1,112          1,052
Lane budget B + c + 2r + d          160.1 ps       209.6 ps       342.0 ps       155.4 ps
Skew at the pins, any bit offset    2.51 ns        2.47 ns        4.33 ns        4.52 ns
Wire length                         629,411 um     617,002 um     641,916 um     643,335 um
=================================== ============== ============== ============== ==============

lle_port's slowest Gray bit, lane 0 bit 4 at 178.7 ps, carries no hold
cell; its flop's output also drives a scan input 23 um away. Its lane
budget rose by 49.5 ps and its skew at the pins fell by 0.04 ns, and the
item stays open at both levels. lle_port_d8's placed cells are within
their limit again and leave ``signoff/pending``.

``make skew-delayed-offset`` now also holds the figure to depth - 3 ns:
it prints OPEN while ``signoff/pending`` lists the miss and fails without
the row (run by hand on the layouts of r46 and r45):

::

  OPEN  any_bit_offset: 2.46 ns against depth - 3 = 3 ns, listed in signoff/pending
  OPEN  any_bit_offset: 4.51 ns against depth - 3 = 5 ns, listed in signoff/pending
  FAIL  any_bit_offset: 2.46 ns against depth - 3 = 3 ns   (row removed)

It reads the SKP interval of 520 words that its runs use, so its figures
lie 0.01 ns below those of 512 words that the documents state.

7 Not checked
=============

The every-lane cases at 2 and 3 flits ran only in a copy of the bench,
with seeds 1 and 2. No gate-level run with annotated delays was made. The
area estimate of section 4 rests on the kit's cell areas, not on a
synthesized design.
