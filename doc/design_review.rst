.. ==========================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. ==========================================================================

=========================
lle_port Design Review
=========================

1 Findings
==========

The plan was worked through with concrete cases: traffic at full rate,
limits of skew and clock offset, mode and reset changes, and the timing and
area budgets. Each finding that could be shown with a failing case is
listed in the following table with its severity, the fix taken into the
specification and the test or run that covers it. Rows R1 to R10 come from
the first review of the plan, and rows R11 to R14 from a second one. Rows
R15 to R18 come from the review of the lane buffer overflow change of
release 1.1, worked on its specification and first patch and again on the
revised patch. Rows DR-11 to DR-15 come from the review of the
specification, the interface document and the floorplan stage for the
eight-entry derivative lle_port_d8. Row DR-11 applies to both levels. Row
R13's SKP interval of 1024 data words is replaced by the 520 of row R15,
and that by the 515 of row DR-11.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Back-to-back flits at full rate with an 8-beat receive buffer. Beat k
       of the next flit lands on beat k of the last one eight cycles later,
       before the error location of the last one is known, so every
       corrected flit leaves damaged.
     - high
     - Two banks alternate by flit, so a bank is refilled only by the flit
       after next, which arrives after the bank has been read out.
     - bench run fec, correctable symbols in beats 0 and 7 of back-to-back
       flits
   * - R2
     - Credit returns inserted after the replay store. A corrupted flit that
       returned credits is replayed with none, so every injected error
       drains the partner's pool until the receive direction stops.
     - high
     - Credit returns are written into the flit by the packer, ahead of the
       store. A replay makes again only ack_seq, nak, CRC and FEC.
     - message model credit invariant; bench run injection with the
       partner's credit ledger
   * - R3
     - Scripted CRC bit flip applied after FEC generation. One wrong CRC bit
       is one wrong symbol, which the partner's FEC corrects, so no Nak and
       no replay follow.
     - high
     - The flip is applied between the CRC and FEC stages, so the FEC
       covers the corrupted CRC.
     - bench run nak_replay, scripted corruption answered by a Nak and a
       clean replay
   * - R4
     - Depth 8, 5 ns of skew, rx clocks 600 ppm fast, 0.6 ns Gray bus. The
       latest lane's mark is read about 3.6 ns after it is written, but the
       earliest lane's entry is overwritten after 3.0 ns.
     - high
     - The write pointer is published one rx cycle ahead of the entry
       write, with the entry path bounded, and overflow is detected on the
       core side (specification section 6.3).
     - bench run skew at +600 and -600 ppm for at least 4 us
   * - R5
     - Throughput counted only over cycles that carry flit data reads 8.0
       for any design, even with an idle cycle after every flit.
     - medium
     - Every core cycle of the window counts, less only SKP cycles, over the
       sequenced flits. The rx clocks run at the core period in that run.
     - a sign-off fault that plants one idle cycle per flit
   * - R6
     - SKP ordered sets inserted inside lane_tx. A SKP at the first replayed
       flit delays it past the Nak bound, the fixed part differs between
       retries, and the displaced beats are lost.
     - high
     - SKP is a scheduler slot, issued only at flit boundaries, so SKP time
       falls in the boundary wait.
     - bench run nak_replay with a Nak meeting a due SKP; Nak latency report
   * - R7
     - Upper-left block at 86% before scan and repair, the strip under the
       replay store at 108%, and pin channels about 7 um wide.
     - medium
     - Only the scheduler, packer and store interface stay under the store.
       The later transmit stages move to the bottom bar. Channels get soft
       blockages.
     - region utilization table in the floorplan run record; floorplan
       check in CI
   * - R8
     - CRC correction term, zero test and header decode in one stage come
       to about 19 levels, 1.14 ns at RVT.
     - medium
     - The correction term is registered ahead of the zero test, and the
       verdict register sits by the scheduler, which keeps the loop within
       its budget.
     - SS timing report of the correction and verdict paths at placement;
       Nak latency report
   * - R9
     - Scan ports as full false paths in func leave scan_in unbounded, and
       N chains need N ports.
     - medium
     - In func, scan ports are bounded with a maximum delay and no hold
       check, with a written reason. scan_in and scan_out are 21 bits wide.
     - early sign-off on the placed design with chains stitched
   * - R10
     - The cells limit of 100,000 lets a netlist of 150,000 cells pass
       against an estimate of 50,000.
     - medium
     - No change. The limit is a ceiling against runaway synthesis. The
       estimate is pursued with LANE_BUFFER_DEPTH and reported from every
       synthesis.
     - cell count of every synthesis in the run table
   * - R11
     - A PIPE word can start at any of 64 bit offsets. With lane 2 locked
       13 bits off, no SKP is found and the port never comes up. After a
       lane reset the descrambler has no source for its phase.
     - high
     - A 64-position bit aligner per lane locks on the SKP ordered set, and
       SKP word 1 carries the LFSR state that reseeds the descrambler.
     - bench run align over all offsets and lane resets
   * - R12
     - With rx clocks slow, a gap falls inside a flit that has a correctable
       error in beat 0. A fixed 11-stage delay line lets beat 0 leave
       before its error location is known.
     - high
     - The banks hold a flit until its verdict, and gaps add no beats.
     - bench run fec with a gap at each beat position
   * - R13
     - Depth 8, 5 ns skew, 600 ppm fast and a SKP interval of 740 words or
       more. The 0.4 entry of margin is used up in 667 cycles and the early
       lane's words are overwritten.
     - high
     - A holding word per lane on the core side, bypassed for the latest
       lane, adds one entry of margin. The supported SKP interval is stated
       as 1024 data words.
     - bench run skew with the longest interval at maximum skew
   * - R14
     - A write overlapping a short core reset is performed by the core and
       still answered with PSLVERR, and a retry writes twice. presetn alone
       was undefined.
     - medium
     - The core reset is caught in pclk by a synchronizer whose first
       stage clears asynchronously, the core ignores requests until it
       sees the request low, and presetn clears staging (specification
       section 5.2).
     - bench runs resets and apb
   * - R15
     - +600 ppm, 3.0 ns skew, 666-word SKP intervals, the latest lane's
       pointer bus at 0.6 ns and the earliest lane's at 0, and the core
       clock 80 ps later at the earliest lane's synchronizers. The earliest
       lane sees 5 words waiting about 1 ns before its oldest entry would
       be overwritten and counts a false overflow.
     - medium
     - The occupancy budget counts the core skew between first stages, and
       the supported SKP interval is 520 data words (specification
       sections 2.6 and 6.3).
     - unit bench corner run at 520 words, and its twin at 544 words, which
       must overflow (make lane-bench, make lane-bench-fault)
   * - R16
     - A lane overflows while the lanes are aligned and skips 5 words. At
       the next SKP ordered set its mark is 5 sets early, it overflows again
       in the edge that sees the other lanes' marks while still showing its
       marked holding word, and the merge aligns on it. The loop repeats at
       every SKP ordered set and every flit fails its CRC.
     - high
     - The read side shows no word, holding word included, in the overflow
       cycle, and an overflow while aligned ends the alignment in that
       cycle with a deskew loss (specification sections 6.1 and 6.2).
     - bench runs overflow, which return the skew to 3 ns after each case,
       and the unit bench's transient runs from 1.5, 2.5 and 3.0 ns
   * - R17
     - +600 ppm, 512-word intervals, 3.0 ns skew, the earliest lane's
       pointer registers clocked 80 ps before its entry registers and its
       synchronizers 80 ps after the latest lane's. The earliest lane
       counts a false overflow at word 455 of an interval, and at 512 words
       the first stage's capture window takes the 13 ps that were left.
     - medium
     - The budget also counts twice the rx skew between pointer and entry
       registers and a 25 ps capture window. The layout is held to
       B + c + 2r <= 0.663 ns, which a report checks on the final layout
       (specification section 6.3).
     - lane budget report on the final layout (make lane-budget) and its
       six damaged cases (make lane-budget-fault)
   * - R18
     - A lane reset while aligned at 3.0 ns skew. In the cycle in which the
       merge drops alignment it reads no lane, so the earliest lane, one
       word short of the threshold, overflows with no entry overwritten and
       is counted.
     - low
     - None. The count is stated as behaviour in specification section 6.2,
       since discarding heads in that cycle would add the overflow signals
       to the read enables.
     - none beyond the bench's overflow counts, whose model allows the
       extra count
   * - DR-11
     - +600 ppm at depth 8, 5 ns of skew and B + c + 2r = 663 ps. Section
       6.3 found the margin with an rx period of exactly 1 ns, but the
       early lane publishes its pointer of D - 1 words waiting D - 1 fast
       rx cycles after that of its marked word, 4.2 ps sooner (3.0 ps at
       depth 6). The margin is 0.308 ns and N is 513 words, 0.6 ps over the
       transmitter's 512 where 5 ps was claimed, and at depths 10 and 12 N
       falls to 511 and 509, although D - 3 ns was claimed at every
       accepted depth.
     - medium
     - The term 0.0006 (D - 1) ns joins the margin. N is 515 words at depth
       6 and 513 at depth 8, and D - 3 ns is claimed only at the depths
       that the 663 ps bound covers, 6 to 8 (specification sections 2.6,
       6.3 and 10.3).
     - lane budget report of each level with the corrected N (make
       lane-budget) and its damaged cases (make lane-budget-fault)
   * - DR-12
     - A new pointer code is expected at eight entries, where a count
       modulo 16 would do, and an edit of the common RTL to make one could
       change lle_port or split the Gray buses and their report between
       the levels.
     - low
     - None. The pointer is a 5-bit Gray count modulo 32 at both depths,
       with the entry index modulo DEPTH, and the derivative changes the
       parameter alone (specification section 10.2).
     - equivalence of lle_port's synthesis with release 1.3's RTL after
       each change of the common RTL up to the six repairs of run record
       r40, which change the function by design, and the derivative's
       Gray-bus report
   * - DR-13
     - A wider bottom edge changes the PIPE pin pitch. Once cells and SRAMs
       pass 13,780 um2, about 9,567 um2 of cells beside the SRAMs'
       4,213.4 um2, the rule of section 8.4 gives W = 232.47 um, where the
       largest track multiple that fits is 0.336 um. The 525 pins then span
       176.06 um, lane 3's region ends 0.65 um past the core, lane 0's
       enters the script pair's pin-channel blockage, and every PIPE pin
       moves against the abutting SerDes. The derivative's synthesis lies
       19.1 um2 above that point as the floorplan counts it (specification
       section 10.5).
     - low
     - The derivative keeps 0.288 um and release 1.3's order, and the
       floorplan stage stops when the pins do not fit, when a lane region
       leaves the core and when one meets a pin-channel blockage
       (specification sections 8.4 and 10.5).
     - the derivative's floorplan check, and a die 2.7 um wider at
       0.336 um, on which the floorplan stage must stop (make
       floorplan-fault)
   * - DR-14
     - A core reset starts in the last pclk cycle of a core-domain access.
       The response is registered, so the access ends OKAY after the reset
       has begun. A read returns the value from before the reset and a
       write is undone by it, where the interface document gave PSLVERR
       for every access that overlaps the start of a core reset.
     - medium
     - The interface document states where the window for PSLVERR ends.
       The RTL is held.
     - bench checks in the resets run that start a core reset in the last
       pclk cycle of a core read and of a core write, and one cycle
       earlier
   * - DR-15
     - No outcome is given for trigger_in sampled in the cycle of a
       CTRL.stop pulse, for CTRL.arm written 1 after a trigger start while
       it still reads 1, or for CTRL.arm written 1 in the cycle in which the
       start clears it.
     - low
     - A row for each case in the interface document's table of outcomes.
     - checks of the three cases in the apb run (test=apb,seed=9)

2 Derivative review
===================

Section 10 of the specification was worked through with concrete cases
against the requirements, together with the sections it builds on (6.1
to 6.3, 8.4 and 8.6), the lane RTL, the floorplan script and the
derivative's first floorplan, placement and layout (run r31). The
occupancy budget at depth 8 (N = 513 words, 0.6 ps over 512), the
thresholds of 7 and 6 words, the pointer width, the outline, pins, SRAM
channels, lane regions, tiles, size table and power estimate were
recomputed and held. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - The bench instantiated lle_port at a fixed depth of 6 and a
       tolerated skew of 3 ns, so it did not build against the
       derivative's top, and would have checked 3 ns and the depth-6
       thresholds there. The lane bench and the lane proofs fixed the
       depth at 6 as well.
     - high
     - The bench, the lane bench and the proofs take the top and the depth
       from the level's design file. Section 10.8 of the specification
       lists the derivative's runs.
     - the sign-off bench, gate simulation, coverage and mutants of
       lle_port_d8, and the own checks with LEVEL=lle_port_d8
   * - DR-17
     - The lane budget report fixed the depth at 6, expected 390 entry
       registers a lane and gave N without the (D - 1) x 0.6 ps term, so
       it failed the derivative's 520 entry registers and printed at
       least 520 words where section 6.3 gives 515 (depth 6) and 513
       (depth 8).
     - medium
     - The report takes the level's depth and its entry count, and
       subtracts the term.
     - make lane-budget at both levels, and its damaged cases
   * - DR-18
     - The cell area goal of section 10.7 is release 1.3's figure plus
       the derived cost, with no allowance for layout variance. The
       derivative's first layout (run r31) has 11,379.1 um2 of cells,
       3.3 um2 above the goal of 11,375.8 um2.
     - medium
     - No change to the goal, which follows the rule of the derivative's
       specification. The layout is worked until it meets the goal, or
       the miss stands open with its best figure.
     - the sign-off goals check of lle_port_d8
   * - DR-19
     - The interface document gave the receive lanes up to 3 ns of skew
       and SKP ordered sets at most 520 data words apart. 520 words
       contradicts sections 2.6 and 6.3 (515), and the derivative's 5 ns
       and 513 words were not given at all.
     - medium
     - The interface gives 515 words for lle_port and 5 ns and 513 words
       for lle_port_d8.
     - the skew and overflow runs of both levels
   * - DR-20
     - Section 6.3 takes the skew s at the buffer writes, so the
       difference of the lanes' rx insertion delays adds to the skew at
       the pins. With 3.6 ps between lanes at the slow corner (run r31),
       5.000 ns at the pins leaves 304.2 ps of margin at the bound and
       N = 507 words.
     - low
     - The lane budget report adds the spread of the lanes' rx insertion
       delays to B + c + 2r. The layouts lie far under the bound, so no
       layout changes.
     - make lane-budget at both levels
   * - DR-21
     - Section 10.6 left the derivative's spare group count open.
     - low
     - Filled from run r31: 80 groups, four added for the margin.
     - the spare report of the derivative
   * - DR-22
     - The time to spare at the overflow threshold in the table of
       section 10.3 left out the capture window w that the table's
       introduction names, giving 0.238 ns for 0.213 ns.
     - low
     - Corrected to 0.213 ns. The threshold argument holds.
     - none needed
   * - DR-23
     - The hold-buffer report holds the derivative's classes to release
       1.1's reference table, and three classes stand above it in run
       r31 (input port to rx_clk2 SI 1 against 0, input port to core_clk
       SI 16 against 15, input port to rx_clk2 asynchronous reset 4
       against 3). Section 10 named no reference.
     - low
     - Section 10.7 names release 1.1's table as the derivative's
       reference. A class that stays above it is listed in
       signoff/pending with its figure. The derivative's test-clock
       balance (section 10.1) brought every class within the table in
       run r35 (run record r34).
     - make hold-buffers LEVEL=lle_port_d8

3 Speed grade review
====================

Section 8 of the plan for the speed grade lle_port_1100 was worked
through against the requirements and release 1.3's specification, bench
and run records, at the budgets' limits and at the mode changes. The
unchanged RTL and bench were also run at a core period of 0.909 ns. Rows
DR-24 to DR-28 list those findings. Section 11 of the specification was
then worked through again with the requirements and the plan alone, and
every derived figure recomputed. The periods, the occupancy margin and its
327.7 ps bound, the 0.122 ns to spare at the overflow threshold, the
entry path's 0.749 ns, the pipe_tx arithmetic, the Gray-bus share and the
power and area goals held. Rows DR-29 to DR-40 list what did not, with
the reason where no change followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A first plan kept D - 3 core cycles (2.727 ns) of tolerated skew
       and a lane budget of about 602 ps. A top level with 2.9 ns of
       skew, legal for lle_port, then overflows the early lane after 195
       of every 512 words, and at 3.0 ns after 12, so the speed grade
       would not replace lle_port.
     - high
     - 3 ns and 515 words are kept. At 909 ps the margin before
       B + c + 2r + d is 4 x 0.909 - 3.0 - w - 0.0027 = 0.609 ns, and
       515 words need 0.281 ns of it, so B + c + 2r + d is held to about
       327 ps (release 1.3 239.8 ps, the derivative 303.8 ps).
     - the lane budget report of lle_port_1100 at its period, and the
       skew runs at 3 ns with routed crossing delays at 909 ps
   * - DR-25
     - The sign-off hands every bench run the design file's first period,
       so the speed grade's bench runs at 0.909 ns. There the overflow run
       at -600 ppm (seed 11) read LANE_OVERFLOWS +10 against +6, and skew
       runs at +600 ppm failed with seeds 1, 2, 3, 8, 9, 12, 13 and 14,
       all of which pass at 1.0 ns. The bench started a lane at the first
       rx edge after its skew, so 3.0 ns became up to four words
       (3.63 ns), and the whole-word case read its counters on the fixed
       10 ns pclk.
     - high
     - The bench places the latest lane by phase at exactly the tolerated
       skew, and no case depends on the ratio of pclk to core_clk. Every
       run passes at 1.0 and 0.90909 ns over a sweep of seeds, with each
       failure's cause traced (run record r38).
     - make bench-sweep at both periods, and the sign-off bench of every
       level
   * - DR-26
     - pipe_tx must be valid 481.7 ps after the core_clk pin edge. At
       350 ps of insertion with the 5% derate (367.5 ps), an SS flop
       driving 4.5 fF takes 119 ps, which leaves -4.7 ps. Release 1.3's
       271.5 ps leaves +78 ps, and the derivative's 330.4 ps +13 ps.
     - medium
     - core_clk insertion at the pipe_tx registers is held to 330 ps on
       the speed grade, with the clock root's test-clock mux beside its
       pin.
     - the clock report of lle_port_1100, and the sign-off's port budget
       on pipe_tx
   * - DR-27
     - The plan kept release 1.3's test-clock balance with the target of
       no hold class above release 1.1's table, which run r30 misses
       (pclk, pclk, D 2 against 0) after four versions of that balance.
     - low
     - The speed grade takes the derivative's balance (run record r34),
       which met the target.
     - the hold-buffer report of lle_port_1100
   * - DR-28
     - The overflow threshold's time to spare left out the capture window
       w, and 908.5 ps is 550 ppm fast of 909.09 ps, not 600.
     - low
     - The time to spare is 3 x 0.90855 - 2 x 0.90909 - B - c - r - w,
       0.122 ns at the bounds, and the rx period is 0.908545 ns in the
       limits.
     - the specification's derivation, and the sign-off's check of the
       SDC against the limits
   * - DR-29
     - The 330 ps cap at the pipe_tx registers assumes a register that
       drives its pin (119 ps). Release 1.3's registers are scan flops
       with an inverter to the pin, at least 192.4 ps, so at 330 ps the
       path has -57.1 ps. The tables carried 330 ps alone.
     - medium
     - Section 11.6 holds the insertion to (481.8 - t_out) / 1.05,
       275.6 ps with release 1.3's stage, and the tables give both
       figures.
     - the clock report of lle_port_1100 and the sign-off's port budget
       on pipe_tx at 0.90909 ns
   * - DR-30
     - The capture stream (500 ps) and trigger (550 ps) leave 381.8 ps
       and 331.8 ps inside the block, less than pipe_tx, and no
       insertion was derived for them.
     - none
     - No fault. Both count from the mean clock arrival at their
       registers (Interface, section 4.5), so insertion does not enter
       their budgets. Section 11.6 says so.
     - the sign-off's output and input budgets of lle_port_1100
   * - DR-31
     - Section 11.1 called the speed grade a replacement with no change
       at the top level, but the SerDes then runs at 70.4 GT/s a lane
       and the capture block takes 140.8 GB/s from four ports.
     - medium
     - Section 11.1 replaces the claim with the floorplan and pin plan
       and states the top level's clock, line rate and capture rate.
     - none needed
   * - DR-32
     - The synchronizers' settling times left out the 5% derate that the
       text applies, 4.7 to 5.4 ps too high (sync_cell in core_clk
       858.3 ps for 853.6 ps).
     - low
     - The table is derated: 853.6 and 765.4 ps, 830.5 and 742.3 ps,
       829.9 and 741.8 ps.
     - none needed
   * - DR-33
     - No settling time was given for a pointer synchronized into an rx
       clock.
     - none
     - No fault. The pointers cross from rx to core_clk only, so the rx
       domains hold reset synchronizers alone. Section 11.5 says so.
     - none needed
   * - DR-34
     - sync_cell was estimated with a plain flop, where the scan rule
       would make it a scan flop.
     - none
     - No fault. Synchronizer stages are not scanned (section 5.3).
     - the sign-off's crossing check
   * - DR-35
     - The goals table gave the Nak bound of 16 cycles as the fixed
       part, which is 15.
     - low
     - The row names the bound.
     - the Nak latency report of lle_port_1100
   * - DR-36
     - Section 11.7 gave the derivative's Gray-bus headroom with
       lle_port's c + 2r + d (23.4 ps), section 11.3 with its own
       (23.9 ps).
     - low
     - Both use the derivative's own 18.5 ps, 23.9 ps.
     - none needed
   * - DR-37
     - Section 11.3 said that the crossings' bounds no longer carry the
       budget, but at 1 ns they left only 220 words as well.
     - low
     - Reworded: at 1 ns they left 220 words, at 0.90909 ns none.
     - none needed
   * - DR-38
     - The target table gave 350 ps of insertion on every clock, which
       puts a cap on pclk that neither the requirements nor the plan
       give.
     - low
     - The row names core_clk and each rx_clk.
     - none needed
   * - DR-39
     - The plan gives the fast rx period as 908.55 ps, which is 595 ppm
       fast of 909.09 ps.
     - low
     - The specification and the limits take 0.908545 ns (600 ppm).
     - the sign-off's check of the SDC against the limits
   * - DR-40
     - The plan has lane 3's Gray bus run the length of the L, but every
       bus stays in its lane region, and lane 3's is the fastest (150.9
       to 168.7 ps, run r37). Lane 2's hold cells set B.
     - low
     - Section 11.7 names lane 2's hold cells as what sets B and keeps
       the pointer registers placed with those cells in place.
     - the Gray-bus and lane budget reports of lle_port_1100
