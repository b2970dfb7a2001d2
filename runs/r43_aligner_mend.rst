.. ==========================================================================
.. r43_aligner_mend.rst
.. Lane aligner mend, tests and layouts
.. ==========================================================================

=============================================
r43 Lane aligner mend, its tests and layouts
=============================================

Two faults of the lane aligner, shared by both levels, were mended in one
change of the RTL, each with tests of the project's own bench that fail on
the RTL of commit 4bcede4 and pass on the mended RTL (commit faa59fb and
the bench of commit 93170f6). The layouts of both levels were then built
again and judged at the ECO stage, and the area of the first form of the
mend was cut by a second.

1 The faults
============

A locked lane counted a SKP ordered set that it did not take as two data
words, and took a match only within one word of the flit boundary that
its count expected. One set lost to a bit error or to a slip inside it
therefore moved the expected boundary by two words, the next three sets
were refused, and the lane realigned only at the fourth, losing four
intervals of flits. A locked lane also took any whole match in that
window, so a good payload flit whose scrambled words on one lane formed
the pattern at a flit boundary was lost with the flits after it. The
word 1 check tested only the whole bytes inside bits [63:31].

2 The mend
==========

The aligner searches one word ahead, so that word 1 of a match is
extracted at the match's offset and checked in full before the set is
taken: 0 in all of bits [63:31], and in bits [30:8] the scrambler state
that the lane expects for its next data word. The scrambler state moved
from the writer into the aligner, which tracks it by word. While the merge
is deskewed, a locked lane takes only a match at its expected boundary
that carries that state (one word later or earlier when the match starts
in the word before or after, for a slip across a word edge). The merge's
alignment reaches each lane through a synchronizer, and while it is lost
every lane takes every match, so a set that one lane misses splits the
marks and every lane takes the next set. The merge ends its alignment
after 1,023 sets without a mark, so that a restart of the partner's
transmitter, whose sets no deskewed lane takes, cannot hold the lanes
out of step (lle_port Specification, sections 6.1 and 6.2).

3 Tests
=======

The new runs of ``make bench-cases`` and their outcome on the RTL of
commit 4bcede4 and on the mended RTL, seeds 1 to 3, are given in the
following table.

==================== ===================================== ======================= ===========
Test                 What it sends                         4bcede4                 Mended
==================== ===================================== ======================= ===========
skp_bit_error        one inverted bit in one lane's set    28 of 68 realign at the 68 of 68
                     (word 0, code byte, word 1 [30:8]     next set, others at the
                     and [63:31]), every lane              fourth
skp_slip             1 to 63 bits dropped or repeated at   44 of 88                88 of 88
                     each raw word of a set and at a data
                     word, 22 across the word edge each way
skp_payload_boundary 321 good flits with the whole pattern 0 of 321 captured       321 of 321
                     in beats 0 and 1 (or 7 and 0) of one
                     lane, lanes 1 to 3 or all four
skp_payload_near     739 good flits whose word 1 carries   609 to 633 of 739       739 of 739
                     the lane's state with one bit of
                     [63:31] set at the boundary, or lies
                     away from it
skp_restart          the partner's transmitter restarts    fails: late or no loss  passes
                     without a lane reset here             counted
==================== ===================================== ======================= ===========

Typical lines on the RTL of commit 4bcede4:

::

  ERROR 1088.600 ns: skp_bit_error: lane 0, word 0 bit 0 of set 7: first good flit after
    set 11 (+4, 1 allowed), 32 flits lost, 0 captured damaged, ALIGN_LOSSES +1, LANE_OVERFLOWS +12
  ERROR 638.600 ns: skp_payload_boundary: pattern flit 0, whole set, beats 0 to 2, shift 16,
    lanes 0001, state none of the lane's: not captured, ALIGN_LOSSES +1
  ERROR 638.600 ns: skp_payload_near: pattern flit 0, whole set, beats 0 and 1, shift 0,
    lanes 0010, the lane's state, word 1 bit 31 set: not captured, ALIGN_LOSSES +1

and on the mended RTL a spoiled set costs one interval:

::

  skp_bit_error: lane 2, word 1 bit 61 (clear bits) of set 667: first good flit after set 668
    (+1, 1 allowed), 8 flits lost, 0 captured damaged, ALIGN_LOSSES +1, LANE_OVERFLOWS +3

``make bench-cases-fault`` plants each mechanism's removal and sees its
test fail: skp_state_unchecked (skp_payload_boundary), skp_deskew_ignored
(skp_bit_error), skp_state_word_edge (skp_slip), skp_word1_unchecked and
skp_boundary_unchecked (skp_payload_near), skp_overdue_removed
(skp_restart) and skp_any_word (skp_payload). The probe skp_payload_state
(``make bench-cases-misses``, outside CI) sends payload that holds the
whole pattern at the boundary and carries the lane's own state in word 1.
Such payload cannot be told from a SKP ordered set on that lane, and all
18 of its flits are lost on both RTLs. It is a listed miss.

The aligner reset bench, the lane bench, the formal proofs of the lane
writer and reader, the seed sweep and the reset split bench pass on the
mended RTL. The lane bench's pipe latency is one rx edge shorter and the
aligner reset bench no longer checks the data of SKP word 0, which now
leaves at the offset held before the match and is never written.

4 Layouts
=========

The first form of the mend extracted word 1 at the match's offset beside
history words 0 to 3 and kept the scrambler states of two words. Its
lle_port layout came to 11,341.0 um2 of cells and 71,439 placed cells,
over the cell area goal (11,225) and the placed-cell limit (70,300), and
lle_port_d8's floorplan stopped at a starting utilization of 54.2%
against 53 +- 1%. The second form sends each aligned word from history
words 1 and 2, one rx edge earlier, which drops history word 3 and one
state register (87 registers a lane). The layouts of the second form,
at the ECO stage (flow figures, not the sign-off's), are given in the
following table.

=========== ============== ============= ============ ============ ==============
Level       Synthesized    Placed cells  Cell area    Setup, SS    Start
            cells                        (um2)        (ps)         utilization
=========== ============== ============= ============ ============ ==============
lle_port    61,705         70,059        11,170.4     +61.3        53.3%
lle_port_d8 64,820         73,918        11,548.1     +24.9        53.5%
=========== ============== ============= ============ ============ ==============

lle_port meets its cell area goal and placed-cell limit. lle_port_d8
misses its cell area goal (11,375.8 um2) and its placed-cell limit
(73,596), both derived from release 1.3's lle_port, which the mend's
logic and the earlier repairs have since outgrown. The lane receive
units synthesize to 19,045 cells at lle_port, 692 more than at commit
48b5f8a.

Two flow settings changed with the new netlists. The spare stage put a
scan-chained flit_tx register, which placement had left inside the pin
channel left of the script SRAM pair, 20.9 um from any group, because the
channel's soft blockage kept groups out. A register inside a channel now
gets its own group in that channel. lle_port's global route left the
gcell at the notch's inner corner one track over (capacity 25, usage 26),
as lle_port_d8's did in run r41, and takes the same allowance of two
tracks, which detailed routing clears with no violation.

5 Sign-off of the layouts
=========================

The sign-off ran on both layouts of the second form, without the release
bars, in a checkout that had no start database for the frozen check. The
verdicts were:

::

  SIGNOFF FAIL lle_port (not signed off): 29 passed; failed: frozen, record;
    not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL lle_port_d8 (not signed off): 28 passed; failed: record; open: goals;
    not applicable: frozen, antenna, rebuilt, levels

The frozen check had no start database to compare with, and the record
check failed because runs/signoff.csv held the figures of runs r41 and
r42 (setup, wire length, exceptions and excepted endpoints). The figures
were renewed from these runs: lle_port 11,170.4 um2 of cells, 78.247 mW,
setup +68.9 ps, hold +7.8 ps, 629,411 um of wire; lle_port_d8 11,548.1
um2, 79.383 mW, setup +32.8 ps, hold +2.8 ps, 641,916 um. The two new
exceptions are the bound and the hold exclusion of the merge's alignment
into each lane's synchronizer, whose crossing is listed in both
configurations. The hold-buffer report gives lle_port four classes above
release 1.1 (core_clk,core_clk,SI 61 against 43, input port,rx_clk2,SI 2
and input port,rx_clk3,SI 1 against 0, pclk,pclk,D 2 against 0) and
lle_port_d8 three (core_clk,pclk,D 15 against 7, pclk,pclk,D 1 against
0, core_clk,core_clk,SI 47 against 43), with 73,918 placed cells against
its limit of 73,596.
