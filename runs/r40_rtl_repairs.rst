.. ==========================================================================
.. r40_rtl_repairs.rst
.. Tests of the six RTL repairs, before and after
.. ==========================================================================

==================================================
r40 Tests of the six RTL repairs, before and after
==================================================

Six faults of the RTL, shared by both levels, were mended in one change,
each with a test of the project's own that fails on the RTL of release
1.3 of lle_port and release 1.1 of lle_port_d8 (commit 6df96f1) and passes
on the mended RTL. The tests for faults 3 to 6 are new runs of the bench
(``make bench-cases``), which the sign-off's twelve runs do not include.
The tests for faults 1 and 2, and for the same pattern in the script
memory's write port, are a bench of their own (``make reset-split``),
because a simulation without cell delays cannot split the flops of one
decision at a reset's asserting edge: it runs two copies of lle_port, one
with the reset just before a pclk or core_clk edge and one just after,
and gives the second copy's flops the first copy's values in every subset
of the bits that differ.

1 The faults
============

The faults and their mends are given in the following table.

=== =================================== =================================================
No. Fault                               Mend
=== =================================== =================================================
1   A core reset at the setup or a      The core-reset indication in pclk and presetn
    wait edge of a core-domain access   are taken through a synchronizer whose output
    split the APB slave's state,        changes only on a pclk edge, the response is
    request and response: the access    registered once and RESPOND clears request
    hung or was answered twice
2   presetn at a write's setup edge     The bridge's command, staging and read words
    split request from the command      have no reset, and presetn reaches the slave
    words: the core executed a          at a pclk edge
    corrupted command (SCRIPT_START
    0x00C became CTRL 0x004)
1,2 A core reset at the entry commit    The script memory's port controls have no
    split the script memory's port:     reset, so a write is taken whole or not at all
    an entry was half written or
    written at another address
3   A Nak one cycle after the boundary  A new flit counts as outstanding from the cycle
    that built the only outstanding     after its boundary
    flit started no replay
4   The store-full test ignored an      The store-full test takes A as updated by the
    acknowledgement of the boundary     verdict of the boundary cycle
    cycle
5   Two or three plain jumps behind a   Each fetch is issued as the one before it
    one-flit entry lost a flit time     returns, 2 cycles a plain jump in place of 3
6   Payload that scrambles to a SKP     A locked lane takes a SKP ordered set only
    ordered set was taken as one, and   within 63 bits of the flit boundary that its
    the flit and those after it were    word count expects, and only where the whole
    lost                                bytes of word 1's clear bits [63:31] are zero
=== =================================== =================================================

2 Before the mends
==================

On commit 6df96f1 every new test failed at both levels. ``make
bench-cases`` failed 12 of 12 runs (four tests, seeds 1 to 3):

::

   nak_boundary: Nak verdict in B + 1 with nothing outstanding before flit seq 19 at B: an idle flit at B + 8, not the replay of seq 19
   store_full_ack: verdict acknowledging all 32 outstanding flits in B + 0: an idle flit at B + 0, not the scripted payload flit
   jump_chain: 2 jumps behind entry 0 started by CTRL.start, entry 0 at B = 8 counts after the start's setup edge: an idle flit at B + 8, entry 12 at B + 16
   skp_payload: pattern flit 0, beats 2 and 3, shift 0, lanes 1111: not captured, ALIGN_LOSSES +2, 5 errors from it on

One jump passed at every phase of the start, two jumps failed at 2 of the
8 phases and three at 5 of 8. skp_payload failed at all 85 positions it
then sent. ``make reset-split`` failed 772 of 2,918 mixes, while all 44
runs of one copy alone passed:

::

   FAIL core-reset-read edge 0 ... mixed state=3 request=1 pready=0 pslverr=0 ...: no pready within 12 pclk edges of the setup edge
   FAIL presetn-write edge 0 seed 5 subset 42: ... the core took address 0004, write 1, data 00000002 ... instead of address 000c, data 0000000a; the script was started
   FAIL core-reset-commit edge 4 wide from EARLY subset 0: ... memory_address=0/a5/0 ...: entry 00 holds 00000000...

The reset split bench names the mended RTL's flops, so it compiles only
against the mended RTL now. Its failing inputs are two patches that put
faults 1 and 2 back (``make reset-split-fault``).

3 After the mends
=================

On the mended RTL both benches pass at both levels, and each patch that
puts one fault back fails the test of that fault:

::

   BENCH CASES PASS lle_port: 12 of 12 runs passed (nak_boundary store_full_ack jump_chain skp_payload, seeds 1 2 3)
   RESET SPLIT PASS: 72 mixes and 44 runs of one copy alone passed
   RESET SPLIT FAIL: 426 of 728 mixes failed ... (reset_split_core_active_raw)
   RESET SPLIT FAIL: 150 of 2296 mixes failed ... (reset_split_command_reset)
   BENCH CASES FAIL ... replay_nak_after_boundary: 3 of 3 runs of nak_boundary failed
   BENCH CASES FAIL ... store_full_registered_ack: 3 of 3 runs of store_full_ack failed
   BENCH CASES FAIL ... jump_fetch_after_offer: 3 of 3 runs of jump_chain failed
   BENCH CASES FAIL ... skp_any_word: 3 of 3 runs of skp_payload failed
   BENCH CASES FAIL ... skp_word1_unchecked: 3 of 3 runs of skp_payload failed
   BENCH CASES FAIL ... skp_boundary_unchecked: 3 of 3 runs of skp_payload failed

skp_payload now sends 161 patterns: the SKP word 0 and code byte at the
lane's offset and shifted by 1 to 56 bits in beats 0 to 7, and 76 whole
SKP ordered sets, word 1's clear bits included, with word 0 in beats 1 to
5. The present RTL receives all 161 as data. Without the word 1 check 5
are lost (beats 0 and 1), without the boundary rule the 76 whole sets,
and with the old rule all 161.

The sign-off's twelve runs, the seed sweep, the runs at 0.90909 ns, the
lane bench and the aligner reset bench pass at both levels on the mended
RTL. The aligner reset bench and the lane bench twin now space their SKP
ordered sets a whole number of flits apart (16 and 24 words, and 544 in
place of 540), since a locked lane takes no SKP ordered set elsewhere.

4 Not covered
=============

- A whole SKP ordered set with word 0 in beat 7 or beat 0, within 63 bits
  of the boundary, is taken as one by design (lle_port Specification,
  section 6.1), and no test sends it.
- A whole set cannot fit inside a flit with word 0 in beat 6, so the late
  edge of the boundary window (beat count 7 with the hit at a higher
  offset) is not tested with a whole set. A change of that term would
  pass skp_payload.
- On the mended RTL the only pclk flops that read an asynchronously
  asserting reset are the two synchronizers' first stages, so the bridge
  mixes of the reset split bench repeat one copy alone, and only the
  memory-port mixes still mix decision flops.
