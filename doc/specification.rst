.. ==========================================================================
.. specification.rst
.. lle_port specification, floorplan and clocking
.. ==========================================================================

==========================
lle_port Specification
==========================

1 Design
========

lle_port is one x4 link-layer exerciser port for 256-byte flits in the
manner of Compute Express Link, implemented on ASAP7 as one flat level.
The core runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The port
receives flits from a link partner over four PIPE lanes, corrects and
checks them and passes them to a trace-capture block as a 256-bit stream
with flags. It transmits flits whose content, errors and link management
are driven by a script loaded over APB, keeps every transmitted flit in a
replay store and answers the partner's Naks.

A flit is 256 bytes, carried as eight 256-bit beats. Each beat is striped
over four lanes of 64 bits. One flit every 8 core cycles in each direction
is 32 GB/s.

The cited documents are:

- Compute Express Link Specification, Revision 3.0, section "256B Flit
  Mode" (flit layout, link-layer retry, credit return).
- PCI Express Base Specification, Revision 6.0, sections "Flit Mode",
  "Data Scrambling" and "SKP Ordered Set" (FEC interleave, lane seeds,
  LFSR carried in the SKP ordered set).
- PHY Interface for the PCI Express, SATA, USB, DisplayPort and
  USB4 Architectures (PIPE), Revision 6.x, section "SerDes Architecture"
  (64-bit lane words, no alignment in the PHY).
- ECMA-182, Data Interchange on 12,7 mm 48-Track Magnetic Tape Cartridges,
  Annex B (the 64-bit CRC polynomial).
- ITU-T Recommendation O.150, section 5.8 (the PRBS31 polynomial).
- Glitch-free clock multiplexers (reference note), section "DFx".
- Clock constraints for clock muxes with asynchronous clocks (reference
  note), section "Physically exclusive clocks".

The port follows these documents where this specification says so, and
otherwise defines its own exact formats below, so that a testbench can be
written from this document alone.

2 Flit format
=============

2.1 Byte and bit order
----------------------

Byte b of a flit (0 to 255) travels in beat b / 32, on lane (b mod 32) / 8,
in bits [8n+7:8n] of that lane's 64-bit word, where n = b mod 8. In a
256-bit beat, byte (32 k + i) of flit beat k occupies bits [8i+7:8i], and
lane l carries beat bits [64l+63:64l]. Bit 0 of a lane word is the first
bit on the wire.

2.2 Layout
----------

The flit layout is given in the following table.

======== ========== =====================================================
Bytes    Field      Content
======== ========== =====================================================
0 to 1   header     H[15:0], H[7:0] in byte 0
2 to 225 slots      14 slots of 16 bytes, slot s in bytes 2 + 16 s onward
226-241  link slot  L[127:0], L[7:0] in byte 226
242-249  CRC        C[63:0], byte 242 holds C[63:56], byte 249 C[7:0]
250-255  FEC        two check bytes for each of three interleaves
======== ========== =====================================================

The header fields are given in the following table.

========= ============ ==================================================
Bits      Field        Values
========= ============ ==================================================
H[1:0]    type         0 idle, 1 payload, 2 ALMP, 3 reserved
H[5:2]    slot format  number of payload slots that carry data, 0 to 14
H[15:6]   sequence     flit sequence number, 0 for idle flits
========= ============ ==================================================

Payload and ALMP flits are sequenced. They take consecutive sequence
numbers modulo 1024 and are held in the replay store. Idle flits are not
sequenced, not stored and never replayed. A receiver treats type 3 and a
slot format above 14 as a bad flit.

The link slot fields are given in the following table. All other link-slot
bits are 0.

========== ============= ================================================
Bits       Field         Meaning
========== ============= ================================================
L[9:0]     ack_seq       last sequence number received in order
L[10]      nak           replay is requested from ack_seq + 1
L[19:12]   credits       payload credits returned by this flit
========== ============= ================================================

Slots 0 to f - 1 of a payload flit with slot format f hold payload bytes,
and slots f to 13 are 0. An ALMP flit has slot format 0, byte 2 holds the
ALMP code and all other slot bytes are 0. An idle flit has slot format 0
and all slot bytes 0.

2.3 Payload
-----------

Payload bytes come from one PRBS31 sequence per transmitter, with the
polynomial x^31 + x^28 + 1 of ITU-T O.150 but not inverted. The generator
state s[30:0] is all ones after a core reset. Each step computes
b = s[30] xor s[27], outputs b and shifts it in as s = {s[29:0], b}.
Output bit number m (from 0) is the m-th step's b, and payload byte n is
{bit 8n+7, ..., bit 8n}. The k-th sequenced flit built since reset (k from
0, counting payload and ALMP flits, not replays) draws bytes 256 k to
256 k + 255. Flit byte b of a payload slot takes sequence byte 256 k + b.
Other bytes do not draw on the sequence but still consume their position.

2.4 CRC
-------

The CRC is CRC-64 with the polynomial of ECMA-182, Annex B,
0x42F0E1EBA9EA3693, initial value 0, no reflection and no final inversion.
It covers bytes 0 to 241 in order, most significant bit of each byte
first. The check value of the ASCII string "123456789" is
0x6C40DF5F0B497347.

2.5 FEC
-------

The FEC is a three-way interleaved code over GF(2^8), in the manner of the
Flit Mode FEC of the PCI Express Base Specification. The field uses the
primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02.
Byte b belongs to interleave i = b mod 3 at position j = b / 3. The
check bytes of each interleave are its last two positions, as follows.

=========== ================ ============== ==============
Interleave  Positions        Check byte p   Check byte q
=========== ================ ============== ==============
0           0 to 85          252 (j = 84)   255 (j = 85)
1           0 to 84          250 (j = 83)   253 (j = 84)
2           0 to 84          251 (j = 83)   254 (j = 84)
=========== ================ ============== ==============

An interleave with received bytes r_j is a codeword when both syndromes are
zero: S0 = sum of r_j, and S1 = sum of r_j alpha^j. The encoder computes
A = sum and B = weighted sum over the data positions, and sets
c_p = (B + A alpha^q) / (alpha^p + alpha^q) and c_q = A + c_p.

The receiver corrects at most one byte per interleave. With S0 = 0 and
S1 = 0 the interleave is clean. With S0 not zero and S1 = S0 alpha^j for
exactly one valid position j, byte j is corrected by adding S0. Any other
case is uncorrectable, and the flit is bad.

2.6 Scrambler and SKP ordered set
---------------------------------

Each lane scrambles its data words with its own 23-bit LFSR of polynomial
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, as in the section "Data
Scrambling" of the PCI Express Base Specification. Each step takes
k = s[22], outputs k and sets s = {s[21:0], 0} xor (k ? 0x210125 : 0). Bit
i of a scrambled word is the data bit xor the output of step i (bit 0
first). Every data word advances the LFSR by 64 steps. The lane seeds after
a core reset are 0x1DBFBC, 0x0607BB, 0x1EC760 and 0x18C0DB for lanes 0 to
3.

A SKP ordered set is two unscrambled words on every lane at once, and does
not advance the LFSR. Word 0 is 0xAAAAAAAAAAAAAAAA. Word 1 holds 0xE1 in
bits [7:0], the transmitter's LFSR state for the next data word in bits
[30:8], and 0 in bits [63:31]. A receiver loads its descrambler from word
1, so a lane regains the scrambler phase at every SKP ordered set.

A SKP ordered set is sent only between flits. The first data word after it
on every lane is beat 0 of a flit. The transmitter sends one SKP ordered
set before its first flit after a core reset, and then one after every 64
flit times (512 data words). SKP ordered sets must be a whole number of
flits apart, and at least 2 flits (16 data words). The receiver supports
intervals of up to 515 data words at the tolerated skew (section 6.3), so
at most 64 flits.

3 Link protocol
===============

3.1 Receiver
------------

The receiver keeps the expected sequence number E (0 after a core reset)
and a Nak state. A flit is good when every interleave is clean or
corrected, its CRC matches after correction and its type and slot format
are legal. Each good or bad flit is handled once, in order, as follows.

================================ =========================================
Received flit                    Action
================================ =========================================
bad                              if not in Nak state: send a Nak, enter Nak state
good, sequenced, seq = E         accept: E = E + 1, leave Nak state; a payload flit with slot format 1 or more owes one credit to the partner
good, sequenced, seq in E-512 to E-1   duplicate: drop
good, sequenced, other seq       if not in Nak state: send a Nak, enter Nak state; drop
good, idle                       no sequence action
================================ =========================================

The link slot of every good flit, accepted or not, is passed to the
transmitter (section 3.2). Its credits count only when the flit is
accepted, so a replayed flit returns its credits exactly once.

Every transmitted flit carries ack_seq = E - 1 (modulo 1024). ack_seq and
nak are inserted 9 cycles after the flit's boundary, so they take every
verdict up to 8 cycles after it. A Nak goes in the first flit whose boundary
is at most 8 cycles before its verdict, and in no other. If that flit is
lost the partner's replay timer recovers the link.

3.2 Transmitter
---------------

The transmitter keeps the next sequence number N, the last acknowledged
number A (1023 after a core reset, so nothing is outstanding) and the
replay pointer. The outstanding flits are A + 1 to N - 1, a new flit
counting from the cycle after the boundary that sends it. A new sequenced
flit may be built while fewer than 32 are outstanding, which the 32-flit
replay store holds by sequence number modulo 32.

For each good received flit with ack_seq = a: when a lies in A to N - 1
(modulo 1024), A = a; otherwise the acknowledgement is stale and is
ignored. When its nak bit is set and flits are outstanding, a replay of
A + 1 to N - 1 starts at the next transmit flit boundary. A Nak during a
replay restarts the replay from the new A + 1. A replay starts from
A + 1 as it stands in the boundary cycle, after any verdict of that cycle,
and is dropped when nothing is outstanding then. It sends every flit up to
N - 1, including flits acknowledged while it runs, which the partner drops
as duplicates. During a replay no new flit is built.

A replay also starts when the replay timer expires. The timer counts the
cycles in which flits are outstanding and A does not advance, and is
cleared otherwise. It counts from the second cycle after the boundary of a
flit that makes one outstanding, or from the cycle after an advance of A,
expires in the 1024th cycle and then counts again.

A replayed flit is sent exactly as stored, which includes its slots,
sequence number and credit returns. Only ack_seq, nak, the CRC and the FEC
are made again, and a scripted CRC corruption is not repeated.

3.3 Credits
-----------

Each side grants the other 64 payload credits at reset. A payload flit with
slot format 1 or more consumes one credit, and is built only when one is
held. A payload flit with slot format 0 and every ALMP or idle flit consume
none. The receiver owes one credit for each accepted payload flit with slot
format 1 or more, and returns owed credits in the credits field of the next
sequenced flit it builds, up to 255 at once. The credits field takes the
count owed in the boundary cycle, and the credits of a verdict, owed or
returned, count at boundaries from the next cycle. When credits are owed
and no scripted flit is ready, the transmitter builds a payload flit with
slot format 0 to carry them. Held, in-flight and returned credits therefore
always add up to the pool of 64.

3.4 Transmit schedule
---------------------

At each transmit flit boundary the scheduler picks, in this order: a SKP
ordered set when one is due, the next flit of a replay, a scripted flit
(section 4), a credit-only flit, and otherwise an idle flit. A SKP ordered
set takes 2 cycles, a flit 8. No stage of the transmit pipeline stalls, so
a new boundary comes every 8 cycles, or 2 after a SKP ordered set.

3.5 Protocol models
-------------------

The message and scheduler rules above are checked in Murphi by make model,
outside CI. Section 9 lists what the models hold, what they leave out and
the cases that they found.

4 Script sequencer
==================

The script memory holds 256 entries of 128 bits. The sequencer runs from
SCRIPT_START when CTRL.start is written, or when trigger_in is sampled high
while the port is armed and the script does not run (lle_port Interface,
section 2.3). It fetches entries ahead into one prefetch register,
following each plain jump as it is read, and hands the scheduler one flit
action at a time. An entry is defined in the following table. Bits
[127:43] are reserved and must be 0.

========== ============== =================================================
Bits       Field          Meaning
========== ============== =================================================
[1:0]      op             0 payload flit, 1 ALMP flit, 2 idle flit, 3 jump
[5:2]      slot format    for op 0, 0 to 14
[13:6]     ALMP code      for op 1
[14]       corrupt        flip CRC bit C[index] of the first transmission
[20:15]    index          CRC bit to flip, 0 to 63
[21]       force replay   after this flit, replay A + 1 to N - 1
[22]       force Nak      this flit carries nak = 1
[23]       withhold       this flit returns no credits; they stay owed
[31:24]    repeat         the entry issues repeat + 1 flits
[39:32]    target         for op 3, the next entry
[40]       stop           for op 3, stop the script instead of jumping
[41]       trigger out    trigger_out is high for 8 cycles as the entry starts
[42]       wait trigger   the entry waits until trigger_in is sampled high
========== ============== =================================================

The entry's actions apply to each of its flits. Ops 0 to 2 continue at the
next entry, and entry 255 continues at entry 0. The first entry of a
started script is offered 5 cycles after the start takes effect, an entry
that waits for the trigger 1 cycle after the trigger's cycle, and each
plain jump takes 2 cycles. A jump takes one fetch and no flit time, as long
as it resolves before the next flit boundary. Otherwise the scheduler
sends an idle flit there. Up to three plain jumps in a row resolve behind a
one-flit entry, however that entry was reached and at every phase of the
flit boundary, and a fourth can cost a flit time. A jump with its trigger
bits set takes effect in order, once the scheduler has taken the last flit
of the entry before it, so at most one plain jump may follow it if no flit
time is to be lost. The repeat count is ignored for op 3, and the trigger
bits apply to jumps and stops too. A scripted payload flit with slot
format 1 or more waits for a credit, and a scripted payload or ALMP flit
waits for room in the replay store. While it waits the scheduler sends
credit-only or idle flits. The scheduler sends idle and credit-only flits
whenever no script runs.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed in the following table. Every clock is asynchronous to
every other.

========== ========= ========= ============================== =========== ======
Clock      Port      Period    Clocks                         Insertion   Skew
========== ========= ========= ============================== =========== ======
core_clk   core_clk  1.000 ns  transmit, flit logic, SRAMs,   350 ps max  80 ps
                               lane read sides, APB core side
rx_clk k   rx_clk k  0.9994 ns write side of lane k           350 ps max  80 ps
pclk       pclk      10.0 ns   APB slave, bridge pclk side    none given  80 ps
========== ========= ========= ============================== =========== ======

The four rx clocks are recovered from one partner transmitter, so they
share one frequency, within 600 ppm of core_clk, with independent phases.
Lane-to-lane skew is therefore constant between SKP ordered sets.

Crossings use two-flop synchronizers behind one wrapper (sync_cell), Gray
pointers for the lane buffers and a four-phase request and acknowledge
handshake for the APB bridge.

5.2 Resets
----------

Each domain has its own asynchronous active-low reset, released through a
reset synchronizer in its domain. Logic uses the synchronized reset
synchronously, because the kit's scan flops have no asynchronous reset. In
core_clk and the rx clocks the synchronizer (reset_sync) asserts its output
at once. In pclk, presetn and the core reset each pass a synchronizer
whose output changes only on a rising pclk edge (reset_sync_clocked), so
every flop of the APB slave sees the same sampled reset. A core reset can
reach some core flops one edge before others, and presetn clears the APB
slave while the core may still be taking a request. The bridge's command and
read words and the script memory's port controls therefore have no reset,
so an entry write is taken whole or not at all and a command is executed
exactly as written. What a reset of each domain alone does is given in the
following table.

================ ==========================================================
Reset            Effect
================ ==========================================================
core_rst_n       Clears all core logic, the lane read sides and, through
                 them, all four lane write sides. Link state, credits and
                 counters restart, the transmitter sends a SKP ordered set
                 first, and the script stops. SRAM contents are kept.
                 Outputs: pipe_tx_data 0, cap_valid 0, trigger_out 0.
rx_rst_n k       Clears lane k's write side and read side. Lane k is down
                 and empty until it finds the bit alignment and a SKP
                 ordered set again. The merge drops alignment at once, so
                 flits in flight are lost and the link protocol recovers
                 them by Nak and replay.
presetn          Clears the APB slave, the pclk side of the bridge and the
                 script entry staging from the second rising pclk edge
                 after presetn falls. An access in progress is abandoned.
                 A core register write that the core has taken by then
                 completes in the core exactly as written, and any other
                 is lost.
================ ==========================================================

Every reset must stay asserted across at least two rising edges of each
clock of the logic that it clears: core_rst_n and rx_rst_n k across two
edges of core_clk and of every rx_clk that they reach, presetn across two
edges of pclk. An overflow in the cycle in which a reset clears the read
side is not counted. A lane reset across a single edge can release the read
side while its pointer synchronizers still hold the pointer from before
the reset, so that it reads an entry that was not written since (a case
shown by the formal proof of the lane reader, make formal-open).

A core reset of any length is seen on the pclk side from the first rising
pclk edge after core_rst_n falls. After every core reset the core ignores
the request line until it has seen it low, and the pclk side drops the
request of every access that it ends for the reset. A core-domain access
in which a core reset starts before its response edge therefore ends once,
with PSLVERR, registers keep their reset values, and a script entry commit
in it is written whole or not at all. The exception is a reset that starts
in the access's last pclk cycle, after the response edge. The core took
that access ahead of the reset, so it ends without PSLVERR, a read returns
the value from before the reset, and a register that it wrote is then
reset (lle_port Interface, section 2.1). A core-domain access that starts
while the core is in reset, or its indication is still held, ends with
PSLVERR and no effect. No port accepts a transfer while the logic behind
it is in reset.

5.3 Modes
---------

There are two modes. In func, test_mode = 0 and scan_en = 0. In shift,
test_mode = 1 and scan_en = 1, and pclk at 10 ns reaches all six clock
roots. Each of the five functional roots has a test-clock mux
(clock_test_mux, a kit mux cell behind a wrapper) ahead of its tree, with
test_mode as its static select. As the reference note on glitch-free clock
multiplexers advises for DFx, the test clock bypasses the functional clock
directly, with no synchronizing switch. test_mode may change only while
every domain reset is asserted, so a short pulse at the change cannot
alter state. Each mode is timed with case analysis on the select, which is
the physically exclusive case of the reference note on constraints for
clock muxes.

Scan chains stay within one domain: 16 core chains balanced within 10%,
one chain for each lane's rx domain and one for pclk. Reset synchronizers,
synchronizer stages and test-clock mux cells are not scanned. SRAM chip
enables are held off while scan_en is high.

6 Receive path
==============

6.1 Lane receive
----------------

Each lane_rx works on raw 64-bit words from its PIPE lane, taken only when
pipe_rx_valid is high. A bit aligner searches every one of the 64 bit
offsets for the SKP ordered set, SKP word 0 followed by a word with 0xE1 in
bits [7:0] and 0 in bits [63:31]. The search starts once three words taken
since the lane reset fill its window, so the power-up state or words from
before a lane reset never cause a lock. The aligner locks at the first
match after a lane reset and takes its bit offset. A lane is up once it has
locked. Lane reset is the only way down.

The lane writes raw words to its lane buffer, and its core side
(lane_frame) frames them at the lane's offset: each lane word is taken
from the raw word read and the one before it, and so ends in the raw word
read. The descrambler, which a set's word 1 loads, follows the framing.

Payload can form the whole pattern on one lane, at any offset and with any
bits in word 1, and only a SKP ordered set comes on every lane at once. A
lane therefore cannot tell a set from payload alone, and every match is a
candidate that the merge judges with the other lanes (section 6.2). The
aligner writes each candidate in a form from which the core side can drop
it as a set or restore it as payload, as given in the following table.

==================== ===================================================================
Match                Lane buffer
==================== ===================================================================
at the lane's offset the raw word in which the match starts, with its bits from the
                     match's start on replaced by the bits after the match's end, then
                     one set entry with word 1 bits [30:8] and the offset in word 1's
                     slot, and nothing in the next slot
at another offset    every raw word as data, the one that lies wholly inside the match
                     tagged, and word 1 bits [30:8] and the match's offset in the
                     lane's set register
==================== ===================================================================

Every SKP ordered set of normal operation lies at the lane's offset and
takes two entries for its three raw words, so a set frees one entry of the
buffer (section 6.3). A set entry found to be payload gives its words 0 and
1 over two reads. The set register holds for LANE_BUFFER_DEPTH + 8 words,
by when the core side has read it with its tagged word, and a second match
away from the offset in that time is left as data.

A slip of up to 63 bits in either direction, at a data word or in a set,
leaves the next set that arrives whole away from the lane's offset. Where
the merge takes it, the core side frames the lane at the set's offset from
the first word after it, so the lane realigns at that set and loses nothing
after it. The aligner takes the new offset from the core side, through six
synchronizers, LANE_BUFFER_DEPTH + 8 words after the tagged word, when the
core side has judged it and the synchronized bits agree, and its later
sets are exact again.

The lane buffer is an elastic and deskew buffer of LANE_BUFFER_DEPTH
entries, each 64 bits of raw word or set entry and a two-bit tag (data,
set entry, or tagged word of a match away from the offset). The depth is 6, the nearest to the
size estimate within the accepted 6 to 12 (run record r01), so the
tolerated lane-to-lane skew is 3 ns. The derivative lle_port_d8 takes a
depth of 8 (section 10). The
write side publishes its Gray-coded write pointer one rx cycle ahead of the
entry write, and the entry's path to the core side is bounded so that the
entry is stable before the core can see the pointer (section 8.3). The
core side synchronizes the pointer in two stages and keeps one holding
word, filled as soon as a word is visible. The lane presents the holding
word, or the buffer's head directly when the holding word is empty, so
that the latest lane is read with no extra cycle. Occupancy is computed on
the core side from the synchronized pointer. A lane overflows when its
read side sees DEPTH - 1 or more words waiting in the buffer, which is 5
at the depth of 6. In that cycle the read side shows no word, not even
its holding word, and it then empties, holding word included, and the
overflow is counted. The threshold lies below the depth because the
synchronized pointer lags the writer by up to two words, and section 6.3
shows that every overwrite of an unread entry is preceded by an overflow.

6.2 Merge, deskew and flit alignment
------------------------------------

While not aligned, rx_merge discards every lane head that is not a set
entry and holds set entries. Once all four heads are set entries the set is
taken and the lanes are deskewed. The merge then reads all four lanes
together in every cycle in which all four hold a word, and inserts a gap
otherwise.

While aligned, the merge judges each place at which one or more lanes show
a set entry, as given in the following table.

================== ==========================================================
Set entries        Outcome
================== ==========================================================
on all four lanes  a SKP ordered set, taken when it is in step or the last
                   flit was bad
on three lanes     a set that the fourth lane missed or holds one word later,
                   when in step or the last flit was bad: a deskew loss
on one or two      payload, which those lanes restore, or a deskew loss
                   once the last two flits were bad
================== ==========================================================

A set is in step when it comes a whole number of flits after the last one
and each lane's set entry carries the scrambler state that the lane holds
for its next data word. Payload can form the pattern on every lane at
once, so while the flits are good a set out of step is payload as well.
From a flit that flit receive found bad (section 6.4) to the next good one
the merge takes any set on all four lanes. This lets the lanes realign at
the next set that arrives whole after a set that every lane missed, which
leaves every lane two words out of step, after a restart of the partner's
transmitter without a lane reset here, and after a slip. A tagged word's
state is that of its set register. The first bad flit's verdict comes from
the merge's own domain within a flit of the missed set, so this holds at
every interval from 2 flits. The flits of one interval are lost. A set that
two or three lanes miss leaves one or two set entries, which are restored,
and the lanes realign in the same way at the next set. A slip that loses a
word brings the slipped lane's set one word early, so once two flits in a
row are bad, set entries on one or two lanes end the alignment and the
search holds them for the others.

A deskew loss is counted, the lanes without a set entry are popped, the
set entries are held, and the search starts again. A lane that holds the
set one word later takes it in the next cycle, and a lane that missed it
holds up the others until they overflow. A lane going down while the
lanes are aligned is a deskew loss too. A lane whose set entry waits
longer than its buffer can hold, because another lane is down or locked
one SKP ordered set later, overflows. The overflow is counted, the lane's
read side empties, and deskew is found again at a later SKP ordered set
once the lanes' skew is within the tolerated skew again. A lane that
overflows while the lanes are aligned ends the alignment in that cycle.
The merge takes no set, counts a deskew loss and starts the search, so no
beat with a gap in one lane's words reaches flit receive.

Payload that forms the pattern at the same place on three lanes, or on all
four in step, is taken as a set, and the flits up to the next set are
lost. From a bad flit to the next good one, so is payload that forms it on
all four lanes at one place, and after two bad flits in a row, payload that
forms it on one or two lanes ends the alignment.

In the cycle in which the merge drops alignment it reads no lane, so an
early lane one word short of the threshold (DEPTH - 2 words waiting) can
overflow then with no entry overwritten. That overflow is counted, one for
each such lane, and the count is intended. An overflow is the read side's
declaration at DEPTH - 1 words waiting, after which the lane's read side
empties, holding word included. The lane's words are discarded and
alignment is lost as after an overwrite, and the read side, which sees
only the synchronized pointer, cannot tell the two cases apart. Section
6.3 shows in the same way that a lane can overflow with its entries
intact. LANE_OVERFLOWS therefore counts the lanes that discarded their
words, and these include every lane whose unread entry was overwritten.

The first beat after a set is marked. flit_rx counts beats from each
marked beat, which is beat 0. A marked beat
anywhere else restarts the count and drops the partial flit. Gaps may fall
anywhere inside a flit.

6.3 Lane buffer occupancy budget
--------------------------------

The budget assumes depth D, skew s between the earliest and latest lane,
rx period 1 ns, core clock phase up to 1 ns and a pointer bus delay B of
at most 0.6 ns. The skew s is taken between the writes of the lanes'
set entries into their buffers, so it holds the skew at the PIPE inputs
plus the difference of the lanes' rx clock insertion delays and of the
delays with which their bit offsets write their words (below). The latest
lane's set entry is written at time t. Its pointer left one cycle
earlier, reaches the second synchronizer stage by t + 1 + B and is read
directly into the merge at t + 2 + B. The earliest lane wrote its set
entry at t - s and holds it in its holding word, so its next entry was
written at t - s + 1 and is overwritten at t - s + 1 + D. The entry
survives when s < D - 1 - B.

The overflow threshold follows from the pointer's lag. The core side
decides at a core edge T from a pointer that its first synchronizer stage
captured at T - 2 ns. The entry at the head of the read side is
overwritten by the D-th word written after it. The pointer that shows
D - 1 words waiting belongs to the word two places earlier, so it is
published at least three rx cycles (2.998 ns at 600 ppm) before the
overwrite. Every edge at which an overwritten entry could be sampled
therefore sees D - 1 words and declares the overflow instead. The time to
spare is 0.998 ns less B, the rx clock skew r between the lane's pointer
and entry registers, the core clock skew c between the lanes' first
synchronizer stages and the first stage's capture window w (below), which
is 0.213 ns at 80 ps for each skew and 25 ps for w.

The same pointer can be seen at T when the overwrite follows up to 1 ns
later, so a lane can overflow with its entries intact. With an rx period of
exactly 1 ns this happens when s >= D - 2 - B - c - 2r - w, where r counts
twice because it can publish the early lane's pointer early and the late
lane's pointer late, and w is the first stage's capture window (25 ps at
the slow corner). The early lane publishes the pointer that shows D - 1
words waiting D - 1 rx cycles after the pointer of its set entry. When
the rx clocks run 600 ppm fast, each of these cycles is 0.6 ps short, so
that pointer comes (D - 1) x 0.6 ps sooner, 3.0 ps at depth 6. At the
tolerated skew of D - 3 ns the margin is therefore

   m = 1 - B - c - 2r - w - 0.0006 (D - 1)  ns.

The fast writers also outrun the core by 0.0006 words per word between
SKP ordered sets. A SKP ordered set at the lane's offset writes two
entries in its three slots, and the free slot drains up to one word, more
than the 0.3 words that 512 data words add. A set that a lane meets at
another offset, after a slip, frees no slot, and the merge spends a cycle
on the raw word after its tagged word, which only completes the first word
after the set. The lane's offset has moved by the next set, which drains
again. An
interval of N data words takes 0.0006 N ns of m, so the longest interval
at the tolerated skew is N = m / 0.0006 words. At the bounds of the
crossings (B = 0.6 ns, c = r = 80 ps) m is 0.132 ns at depth 6 and allows
only 220 words. The layout is therefore held to B + c + 2r <= 0.663 ns,
which gives m = 0.309 ns and the 515 data words of section 2.6, and covers
the transmitter's own 512 with 1.8 ps to spare. The lane budget report
checks this sum on the final layout, with B from the slowest pointer bit
at the slow corner and c and r from the propagated clocks at both corners,
and gives N with the term of the level's depth. Because the tolerated
skew is given at the pins, for lanes of equal bit offset, the report adds
to the sum the spread d of the
lanes' mean rx clock arrivals at their entries, which turns skew at the
pins into skew at the buffers. When the rx clocks run
slow, the buffers run dry and the merge inserts gaps instead.

A lane at bit offset o > 0 writes each word with the raw word that
completes it, 64 - o bit times after the word's last bit reached its
pins, up to 63/64 ns at o = 1, and a lane at offset 0 writes it at once.
With the latest lane at offset 1 and the earliest at 0, the skew at the
pins that the budget tolerates with N data words between SKP ordered sets
is therefore D - 3 + m - 0.0006 N - 63/64 ns. With the sums of the
layouts in run r45, 209.6 ps at depth 6 and 155.4 ps at depth 8, and the
transmitter's 512 words, that is 2.47 ns for lle_port and 4.52 ns for
lle_port_d8, short of the tolerated skew of D - 3 ns, which holds at the
pins only where the latest lane's write delay is no longer than the
earliest lane's. The skew runs with routed crossing delays check the
figure on each final layout, with lane 3 at offset 1, the other lanes at
0 and lane 3's data that far behind at the pins (make
skew-delayed-offset).

The bound serves a limited range of depths, because the term grows with
D. For 512 words a depth D needs B + c + 2r below 668.4 - 0.6 D ps. The
663 ps bound meets that at depths 6 to 8, leaves nothing to spare at 9,
and misses it at 10 and 12, where N falls to 511 and 509 words. The
skew of D - 3 ns is therefore tolerated at depths 6 to 8 (section 10.3
gives depth 8), and a deeper buffer needs a lower bound.

Release 1.0 declared the overflow only above D words and took intervals up
to 1024, but between a skew of about D - 1 - B and the point at which it
saw D + 1 words it read overwritten entries into the merge without
counting them.

6.4 Flit receive
----------------

flit_rx writes each flit's beats into one of two banks, alternating by
flit, while it accumulates the FEC syndromes and the raw CRC. When beat 7
arrives it locates errors, forms the CRC correction term, tests the
corrected CRC and decodes the header and link slot. The flit then leaves
its bank for the capture stream, corrected, with its flags. The next flit
but one reaches the same bank only after this one has left, even with no
gaps, and a flit leaves once complete, even when no further beat arrives.

Each interleave is corrected on its own, so a flit with one uncorrectable
interleave still leaves with its other interleaves corrected, and is
flagged uncorrectable and not corrected. The corrected flag and
FEC_CORRECTED therefore take a flit only when it has a corrected
interleave and no uncorrectable one.

The CRC is checked without recomputing it over the corrected bytes. The CRC
is linear, so each corrected byte contributes a fixed term that depends
only on its position and error value. The three terms are formed in one
cycle and registered ahead of the zero test.

6.5 Capture stream
------------------

Every flit that completes on an aligned link, good or bad, leaves on the
capture stream as eight beats on cap_data, one per cycle, with cap_valid
high, cap_first on beat 0 and cap_last on beat 7. The flags are the same
on all eight beats and are listed in the interface document.

7 Transmit path
===============

The scheduler picks the next flit or SKP ordered set at each boundary
(section 3.4). The packer builds a new sequenced flit beat by beat with its
header, payload slots and credit returns, and writes each beat into the
replay store, four 256 x 64 SRAMs side by side, at address
8 (seq mod 32) + beat. A replayed flit is read back from the same
addresses. The store is single-port, and each scheduler cycle is a write,
a read, an idle beat or a SKP slot, so reads and writes never meet. The replay request and
replay_from reach the scheduler in the verdict cycle without a register.
The packer writes each new beat into the store in the cycle in which the
scheduler chooses it, and the read register takes the packer's registered
copy of that beat, so a replay that starts at the next boundary never meets
a write.

After the store, every flit passes the same stages: ack_seq and nak
insertion, CRC generation (2 cycles), the scripted CRC bit flip, FEC
generation (2 cycles) and striping. The flip lies between CRC and FEC, so
the partner's FEC encodes the corrupted CRC and cannot correct it. Each
lane_tx scrambles its words, fills the scheduler's SKP slots with the SKP
ordered set, and registers the word at the pins.

7.1 Nak latency budget
----------------------

Edge T is the core clock edge at which the Nak flit's last word leaves
deskew, that is, is read out of the lane buffers into the merge register.
The fixed part of the loop runs from edge T to the edge that loads the
first replayed word into the pipe_tx output register, both counted, less
the wait W for the transmit flit boundary. With the verdict registered at
edge T + 5, the first replayed word is loaded at edge T + 14 + W. The
steps are given in the following table.

================================================================== =======
Step                                                               Edges
================================================================== =======
merge register (edge T), beat alignment, syndromes and raw CRC     3
error location                                                     1
CRC correction term                                                1
zero test, header decode and verdict, registered by the scheduler  1
wait for the next transmit flit boundary                           excluded
replay store address and read register                             2
ack_seq and nak, CRC (2), FEC (2)                                  5
striping register and lane output register                         2
total, excluding the wait                                          15
================================================================== =======

The requirement is 16 cycles. The fixed part is the same on every retry,
because every flit takes the same path and SKP ordered sets fall in the
wait. No stage may be added to this loop without removing another.

8 Implementation
================

8.1 Units
---------

The units, their domains and the cells estimated for each are given in
the following table.

============ ============== ================================================================= ======
Unit         Domain         Function                                                          Cells
============ ============== ================================================================= ======
lane_rx (x4) rx_clk k, core bit aligner, descrambler, SKP removal, lane buffer, Gray pointers 8,800
rx_merge     core           deskew, lane up and down, beats                                   1,500
flit_rx      core           flit alignment, banks, FEC, CRC, decode, capture stream           16,500
link_ctrl    core           sequence state, Ack/Nak, replay pointers and timer, credits       1,500
script_seq   core           script memory, fetch, flit actions, trigger                       2,500
flit_tx      core           scheduler, packer, PRBS, replay store, CRC, FEC, striping         14,000
lane_tx (x4) core           scrambler, SKP ordered set, output                                2,400
apb_regs     pclk, core     APB slave, bridge, registers, counters, script staging            4,000
============ ============== ================================================================= ======

The units add up to 51,200 cells, rounded to an estimate of 50,000. That
estimate is missed. The first synthesis at the smallest accepted lane
buffer depth of 6 gave 62,420 cells (run records r01 and r03), and this
synthesis replaces the estimate as the expected size. The design is
neither padded nor cut to meet a size, and the limit of 100,000 cells
stands.

.. include:: unit_sizes.rst

The estimate was off in two units. lane_rx is about twice its estimate,
because each lane keeps 954 registers: six buffer entries of 65 bits
(390), the aligner's input, history and aligned words (320) and the
holding and pending words (129). Its aligner also compares the words at all 64 bit
offsets. flit_rx is half as large again as estimated, because its two flit
banks hold 4,096 flops. The other units come in at or under their
estimate, and script_seq and flit_tx are far under it because their
memories are SRAMs.

8.2 Memories
------------

The six SRAMs are the kit's fakeram_256x64 (16.72 x 42.0 um, pins on the
left edge in M4, typical Liberty only) behind the wrapper sram_256x64. The
replay store uses four side by side as 256 x 256 (32 flits of 8 beats),
and the script memory two as 256 x 128. Timing figures that rest on the
SRAMs' typical-only view are estimates.

8.3 Timing exceptions
---------------------

Every crossing is bounded with a maximum delay that ignores clock latency,
and its hold check is removed. The bound is 0.6 ns on each Gray pointer
bus and on each lane buffer's entry path to the core side, and one period
of the destination clock elsewhere. The bit-to-bit spread of each Gray
pointer bus must stay within 100 ps, which a script measures on the routed
parasitics.

In shift mode pclk reaches every root, and the hold checks into the first
stages of the Gray pointer synchronizers are removed as well. These stages
are in no chain and every scan flop takes SI, so nothing that they capture
during shift reaches a chain, a clock gate, a macro or a port, which an own
check (make sync-shift) shows on the netlist for every data synchronizer.
Without the exception the hold repair put shift-mode delay cells on the
Gray pointer buses wherever the test clock balance left an rx root ahead
of the core root, up to 255 ps on a bus of lle_port_d8 (run record r45).

8.4 Floorplan
-------------

The die is a rectangle W = 1.6 H less a notch 0.4 W wide and 0.5 H tall at
the upper right, where the capture block's trace SRAMs sit. The core is the
same L inset by a margin m = 1.08 um (four rows) on every side.
Utilization is the area of standard cells, taps and SRAMs over the L-shaped
core, 53% at the start. The core area is therefore the synthesized area
over 0.53, and H solves

   (1.6 H - 2 m) (H - 2 m) - 0.4 x 1.6 H x 0.5 H = core area.

H is rounded up to two rows (0.54 um) and W to five sites (0.27 um), so
the notch corner falls on row and site edges. The synthesis of run r08
gave 9,326.1 um2 of cells and 4,213.4 um2 of SRAMs, a core of 25,546 um2
and H = 143.47 um. The die is 229.77 x 143.64 um with the notch from
(137.862, 71.82) um to the upper right corner, and the L-shaped core is
25,601.4 um2, 52.9% used at the start. This outline is frozen, and the
floorplan takes it as fixed figures. The floorplan stage stops if the
starting utilization leaves 53% by more than one point.

The six SRAMs are placed in back-to-back pairs, so each pair shows a pin
edge on both sides, with a pin channel of at least 10 um for the hold
buffers of about 64 pins an SRAM and a 1 um halo. A pair is 33.44 um wide
and the core of the upper-left block 135.70 um, so three pairs along its
top would leave (135.70 - 3 x 33.44) / 4 = 8.85 um channels. The two
replay pairs therefore stay along the top edge, nearest the
notch, with 22.896 um channels, and the script pair sits at the left end of
the bottom bar, top-aligned with it. Soft blockages cover 10 um of each
pin channel. The scheduler, packer and store interface sit under the replay
store. The placer is not fenced there, and in run r14 it also spread part
of flit_rx into the upper block, above the bottom bar. Each pair is moved down from its edge by less than one track
(36 nm for the script pair), so that every SRAM signal pin lies on an M4
track and the block pins keep their tracks.

The PIPE lanes 0 to 3 leave on the bottom edge, left to right, with
core_clk between lanes 1 and 2. The 525 bottom pins are centred on the
174.1 um of edge to the right of the script pair and its channel, at a
pitch of exactly 0.288 um. Release 1.0 chose that pitch as the largest
multiple of the 0.048 um track step that fitted there, since 0.384 um did
not, and the pins have kept it since because the SerDes abuts them. Every
level keeps this pitch and release 1.3's order, even where a wider edge
would take a larger multiple (design review row DR-13). The floorplan
stage stops when the pins do not fit the edge at this pitch, when a lane
region would leave the core and when a lane region meets the soft blockage
of a pin channel. The 267 pins of the capture stream start on an M5 track about 1 um right
of the notch wall, at the largest multiple of the track step at which 267
pitches fit the notch floor less 2 um, 0.336 um. APB, trigger, scan,
test_mode and the core and APB resets are on the left edge, where the pin
placer sets them mostly 0.384 um apart. Signals use M1 to M7.

Above each lane's pins sit its lane_rx and lane_tx in an exclusive
placement region of their own, so every Gray bus stays inside one region.
A region spans its lane's pins, with 1 um past the outer pins and the
boundary between two lanes at the midpoint of their facing pins, and is as
tall as 60% utilization needs. In run r08 the regions are 37.9 to 38.6 um
wide and 36.2 to 36.7 um tall. The centre of the bottom bar holds
rx_merge, flit_rx and link_ctrl. The sequence, CRC, FEC and striping stages
sit in the bottom bar between the centre and the lanes.

Every route between the upper block and the part of the bottom bar right
of the notch passes below the notch corner, where about 1,700 nets cross
70 um of height. An exclusive region 15.1 um tall runs under the notch
floor from 12 um left of the corner to the right core edge and holds only
the 267 capture registers and their pin drivers, so it serves as a routing
channel for that traffic. A soft keep-out of 2.2 um covers the upper
block's corner at the notch. Global routing keeps 15% of M4 to M7 and 25%
of M2 and M3 in reserve, and placement aims its routing estimate at 90% of
capacity (run record r10).

8.5 Power
---------

Standard-cell rails are on M1 and M2, straps on M5 and M6 at a 5.4 um
pitch cross the SRAMs' M4 supply pins, and sparse M7 straps at 21.6 um join
them to a mesh on M8 and M9, which carries the block's supply pins. The
mesh straps are 1.6 um wide at a 16 um pitch on both layers.
Static drop is at most 3% per rail at the typical corner, with 4 mW for
each SRAM.

8.6 Spare cells
---------------

From release 1.3 the block carries groups of spare cells, so that a late
fix can be made in metal alone. Release 1.1's overflow fix was
synthesized anew and took 442 new cells and new base layers. Each group
holds gates of the common kinds, one flip-flop and two tie cells of its
own, and is fixed on legal sites among the registers of the units it
serves. Every input of a group is tied through its own tie cells and
every output is open, so the spares take no part in the function, the
clock trees or the scan chains.

The cells of one group are given in the following table. The kit has no
mux cell, so an AOI22 with one of the group's inverters on the select
serves as an inverting mux. A two-input gate can also be taken from an
AOI21 or OAI21 by tying one input.

==================== ============================ ===== =========
Kind                 Cell                         Count Width, um
==================== ============================ ===== =========
inverter             INVx2_ASAP7_75t_R            2     0.216
buffer               BUFx2_ASAP7_75t_R            1     0.270
NAND2                NAND2x1_ASAP7_75t_R          3     0.324
NOR2                 NOR2x1_ASAP7_75t_R           2     0.324
AOI21                AOI21x1_ASAP7_75t_R          1     0.432
OAI21                OAI21x1_ASAP7_75t_R          1     0.432
XOR2                 XOR2x2_ASAP7_75t_R           2     0.594
mux (AOI22)          AOI22x1_ASAP7_75t_R          1     0.540
flip-flop with reset DFFASRHQNx1_ASAP7_75t_R      1     1.404
tie high, tie low    TIEHIx1, TIELOx1_ASAP7_75t_L 1, 1  0.162
==================== ============================ ===== =========

A group is 16 cells, 6.642 um of row and 1.79 um2. Every register of the
block is rising-edge, and DFFASRHQNx1 is the kit's only flip-flop with a
reset, so one flop serves each clock (core_clk, each rx_clk and pclk). It
takes a synchronous reset through a spare gate, as the scan flops do, or
its own asynchronous reset, as the synchronizers do. The gates and the
flop are of the regular threshold, which most cells of the block use
(57,461 of 67,926 in run r22), and the ties are the design's own
low-threshold ones. Drives are x1 or x2, so that a spare can drive the
wire of its own reach.

The fixes that set the kinds are given in the following table, each
counted as a hand-mapped metal change. The counts are estimates, since
no such change has been made. The first three rows are release 1.1's
fix, which a metal change would have done with about 48 gates and 3
flops. The last two rows are the open items of sections 6.2 and 6.4.

=============================================== ========== === ===== ==== ======= ==== ====
Change                                          Unit       INV NAND2 NOR2 AOI/OAI XOR2 Flop
=============================================== ========== === ===== ==== ======= ==== ====
threshold DEPTH - 1 and read_valid gated        each lane  1   1     1    1       0    0
overflowing lanes end the alignment             rx_merge   1   1     3    0       0    0
sum of the four overflow pulses, registered     apb_regs   1   4     4    0       4    3
counter incremented by the sum                  apb_regs   2   6     1    2       3    0
early lane's overflow not counted at the drop   rx_merge   2   0     0    4       0    0
corrected only when none is uncorrectable       flit_rx    2   0     2    0       0    0
=============================================== ========== === ===== ==== ======= ==== ====

The reach of a group is 20 um, measured along x and y together from the
centre of a register to the centre of the group's box. The endpoints of
the cones that these fixes touch had at least 80.5 ps of setup slack at
SS in run r22 (the lane reader's read index), and 104.7 ps at the
overflow counter. Less the repair's setup margin of 10 ps and about
40 ps for two spare gates in series, about 30 ps is left for the detour.
A spare at a distance d from the point of change adds d of wire to the
net into it and d to the net out of it. At the platform's 0.173 fF and
32 ohm per um of signal wire and 3.2 ps/fF for an x2 driver at SS, that
is 24 ps at 20 um and 31 ps at 25 um (estimate).

The number of groups follows from the reach. The four lane regions, the
capture region and the rest of the core are each cut into tiles no wider
and no taller than the reach, so every point of a tile lies within the
reach of its centre. The tiles are 19.0 x 17.7 um in the core, 18.9 to
19.3 x 18.0 to 18.4 um in the lane regions and 17.3 x 15.1 um in the
capture region. A tile gets a group where the legalized global placement
puts a register of any unit, at the free sites nearest the tile's centre,
and inside a region only as a member of that region's group. Legalization
and the later repairs still move registers a little, so a register left
farther than 19 um from every group (the reach less a margin of 1 um)
gets a group at the free sites nearest to it. The layout of run r30 gives
81 groups, 59 in the core, 4 in each lane region and 6 in the capture
region, of 1,296 cells and 145.3 um2, with no group added for the margin.
That is 1.9% of the 67,926 placed cells of run r22, set by the reach and
not by a share chosen in advance. The number follows the placement, and
the spare stage gives it for each layout.

The content follows from the largest fix at one place. A register has
two groups within the reach at the median and one at the least. The
counter change of release 1.1 needs 14 gates at the counter, which two
groups carry with every NAND2 and OAI21 of both. The sum of the overflow
pulses can sit anywhere between the lanes and the counter, at a place
where three groups give its three flops. Every other change fits in one
group.

The groups are placed by a stage of their own between global placement
and the repair stage. Global placement, with the lane capture registers
fixed at their pins, ends with a legalization, the spare stage fixes the
groups, and the repair stage's legalization moves only the cells under
them. The registers are then found where the final layout has them, to
within legalization. Two trials that fixed the groups after the scan
stage, ahead of global placement, were rejected. The scan stage's quick
placement put registers where the final placement did not, and one flit_tx
register ended 20.0 um from its nearest group. In the other trial global
routing overflowed on one or two gcell edges below the notch corner, where
the logic drawn round the fixed groups filled a 35 x 40 um box to 58.0%
of its area after the clock tree, against 56.1% in run r22's final
layout.

Gates and ties, and the tie nets, are kept from repair with dont_touch.
The flops are left free, because a dont_touch flop stops the tree
builder. No repair sizes or removes them, since their clock and data are
constant and their output is open. Each flop's clock, data and reset are
tied low and its set high, so it is held in reset with a defined state.
The flow's timing checks drop a spare flop's clock pin from the
unclocked register pins only while a tie cell drives it. Every spare is
named spare_<group>_<kind>, with an index where the group holds more
than one of the kind, and the group is named by its domain and number
(for example spare_lane2_03_nand2_1).

The spare report fails where a group lacks a cell or holds another, where
a spare is not fixed, where a spare input is not driven by its own
group's tie, where a spare output meets any other pin, where a spare pin
shares a net with a scan pin or port or is reached by a clock, and where
any register of a unit lies farther than the reach from the centre of
every complete group. It gives the groups, their positions and cells, the
spares' area and their leakage at the typical corner from the layout
tool's power report.

9 Protocol model results
========================

The link rules of section 3 and the transmit pipeline of section 7 are
checked by two Murphi models in model/, which make model builds and runs
with Rumur (Debian package rumur, version 2025.02.02). Each verifier is
compiled with cc -O2 -mcx16 -pthread and runs on 4 threads with a limit of
300 s. A run fails on a violated property, on a cover that is never
reached, on a crash and on the time limit.

Both models use a replay store of 4 flits and sequence numbers modulo 8.
The store is indexed by the sequence number modulo its size, so its size
must be a power of two, and 4 is the smallest at which a Nak can restart a
replay of a full store at a flit strictly inside it. Modulo 8 is the
smallest space in which the duplicate window (E - 4 to E - 1) and the
ahead window (E + 1 to E + 3) do not alias, and a full store then
straddles the wrap at every second fill. These are the real store of 32
and the modulus of 1024 scaled down with the same window rule (half the
space is the duplicate window). Each flit also carries its ordinal in the
payload stream modulo 16, which stands for its PRBS31 bytes (section 2.3)
and shows any flit taken for another.

9.1 Message model
-----------------

link_messages.m holds the port's transmitter and the partner's receiver.
The transmitter keeps N, A, the store, the replay pointer and request, and
the credits it owes. The receiver keeps E, its Nak state, a pending Nak
and the credits it holds. The forward channel holds 2 flits and the
reverse channel 1, and any flit in either can be lost (as in a lane reset)
or arrive bad. Every reverse flit carries ack_seq = E - 1, and a pending
Nak goes out in exactly one of them. The transmitter replays on a good
Nak, on its replay timer and after a scripted flit with force replay, and
a Nak during a replay restarts it from the new A + 1. The replay timer may
expire at any time while flits are outstanding, which covers every timer
length. The partner can force nak = 1 in any flit, and a new flit can
withhold its credits. A flit whose kind or sequence number the receiver's
state does not provide for is an error.

Credits come from one pool of 1 credit. When the partner spends it, the
port owes it, the packer puts it into the next sequenced flit before the
store, and the partner holds it again when it accepts that flit. A replay
sends the stored field, so the credit comes back exactly once.

The properties are given in the following table.

=============== ==========================================================
Property        Check
=============== ==========================================================
ownership       every accepted flit is the next ordinal of the payload
                stream, so no flit is delivered twice or skipped
data            every outstanding flit is stored with the ordinal of its
                first transmission, and is sent and accepted with it
order           a flit dropped as a duplicate was accepted before, and a
                flit taken as ahead is ahead
credits         held by the partner + owed by the port + carried in flits
                not yet accepted = pool, the invariant of design review
                row R2
store           at most 4 outstanding, E within A + 1 to N, the replay
                pointer within A + 1 to N - 1
deadlock        from every reachable state a state can be reached with
                nothing outstanding, no replay, no Nak state and the whole
                pool with the partner (the channel lets some flit through)
=============== ==========================================================

The model leaves out the partner's own sequenced flits and replay, and so
the ack and nak in the port's flits, the credit pool that the partner
grants the port (the same rule with the roles swapped), slot formats, SKP
ordered sets and resets.

9.2 Scheduler model
-------------------

tx_scheduler.m fires one rule per core cycle. It holds N, A, the replay
request and pointer, the SKP due counter, the held and owed credit counts,
the store as 4 entries of 8 beats, its write port, and the 9 stages from
the boundary cycle to the pins (store, read register, ack insertion, CRC
in two stages, FEC in two stages, striping, lane output). In any cycle a
verdict can acknowledge any flit whose last beat has been issued, carry a
Nak, return a credit or make one owed, or the replay timer can expire. At
a boundary the script can offer a payload flit, an ALMP flit, an ALMP flit
with force replay, or nothing. No stage stalls, and the only bypass is the
packer's beat, which takes the place of the store's read data at the read
register. A SKP ordered set is due after every 2 flit times instead of 64.

The properties are given in the following table.

================= ========================================================
Property          Check
================= ========================================================
single port       no cycle both reads and writes the store
replay content    every replayed beat equals the beat stored at the
                  flit's first transmission, and a replay starts at A + 1
                  and stays within A + 1 to N - 1
no overwrite      no write replaces a beat of an outstanding flit, and no
                  new flit starts during a replay
Nak latency       the first replayed beat is issued at the first boundary
                  after the Nak verdict, or after the SKP ordered set sent
                  there, and reaches the pins 9 cycles later, and the wait
                  is at most 9 cycles
deadlock          from every reachable state the store can drain
================= ========================================================

With the 6 cycles up to the verdict register (section 7.1), the fixed part
of the Nak latency is therefore 15 cycles on every retry. The model leaves
out payload and CRC values, the path from a bad verdict to nak insertion,
the lanes and the credit values in the link slot.

9.3 Runs
--------

The last run of make model gave the following results.

============= ============== ============= ============== ======== =========
Model         Store, modulus Other sizes   States         Time     Result
============= ============== ============= ============== ======== =========
link_messages 4 flits, 8     channels 2    2,512,160      67 s     no error
                             and 1, pool 1
tx_scheduler  4 flits, 8     8 beats, SKP  1,042,119      131 s    no error
                             every 2 flits
============= ============== ============= ============== ======== =========

Earlier runs with the same state counts took up to 10 s less. Every cover
was reached, among them a Nak during a replay of a full store across the
wrap, a replay right after a new flit, a SKP ordered set in the wait, and
waits of 0 and of 9 cycles. The message model with a pool of 2 credits
explored 14,676,436 states without error in about 205 s, but its deadlock
check did not finish within 300 s, so make model keeps a pool of 1.

9.4 Decisions
-------------

The following rules were fixed while writing the models, because this
specification did not state them.

1. A replay request that finds nothing outstanding at the boundary is
   dropped, because an ack that arrived after the Nak can cover every
   flit. The boundary then makes its other choices.
2. In the model a replay skips flits acknowledged while it runs. The RTL
   does not skip them: it sends every flit up to N - 1, and the partner
   drops those already received as duplicates. The model does not check
   that variant.
3. The boundary uses A as updated by a verdict in the same cycle, both for
   replay_from = A + 1 and for the store-full test.
4. The replay request reaches the scheduler in the verdict cycle, without
   a register (case 2 below).
5. The packer writes each new beat into the store in the cycle in which
   the scheduler sends it down, and the same beat reaches the read register
   through the packer register (case 1 below).
6. A forced replay is requested in the cycle that sends the last beat of
   its flit, so it starts at the next boundary and includes that flit.
7. A scripted Nak clears a pending Nak, because it is the one flit that
   carries it, and does not change the Nak state.
8. The wait is counted from the verdict cycle to the next boundary, plus
   2 cycles when a SKP ordered set is sent there.
9. On an in-order link without reset, an ack_seq outside A to N - 1 never
   occurs, so the message model treats one as an error. The RTL still
   ignores it, as section 3.2 requires.

9.5 Cases found
---------------

The models as run by make model found no counterexample to the rules of
sections 3 and 7. The cases in the following table were found by runs of
copies with one rule changed, to settle the open decisions and to show
that the checks fail when a rule is broken. Each becomes a testbench test.

==== ===================== ============================== ===================================
Case Change in the copy    Counterexample                 Testbench test
==== ===================== ============================== ===================================
1    store written one     ALMP flit 0 after the first    After reset, script one ALMP flit.
     cycle late            SKP, Nak verdict during its    The partner sends nak = 1 with
     (registered packer    beat 1, replay of flit 0 at    ack_seq = 1023, timed so that its
     output)               the next boundary: the read    verdict falls in each of the 8
                           of beat 0 meets the write of   beats of flit 0 in turn. The
                           beat 7 (58 states)             replay must follow flit 0 directly
                                                          and equal it in every byte but the
                                                          link slot's ack and nak, CRC and
                                                          FEC.
2    replay request        Nak verdict in the boundary    Sweep the Nak verdict over every
     registered before     cycle after a SKP ordered set: cycle of a flit and of a SKP
     the scheduler         an idle flit is started and    ordered set. The Nak-latency
                           the replay comes 8 cycles late report must show 15 cycles plus a
                           (3,714 states)                 wait of 0 to 9 on every retry.
3    store full at 5       4 flits outstanding, a fifth   Withhold acks until 32 flits are
     outstanding           is built and overwrites        outstanding. The 33rd scripted
                           entry A + 1 (851 states)       flit must wait, and a Nak then
                                                          replays exactly the 32 stored.
4    credits inserted      a credit-carrying flit with    Design review row R2: corrupt a
     after the store       force replay is replayed with  credit-carrying flit every 50
                           0 credits and the pool loses   flits while the partner keeps a
                           one (66 states)                credit ledger.
5    replay from A + 2     one flit outstanding, a forced Script one flit with force
                           replay reads an entry never    replay. The replay must resend
                           written (16 states)            exactly that flit.
==== ===================== ============================== ===================================

The message model also reaches a receiver in Nak state with nothing
outstanding, after a bad idle flit. A lost sequenced flit after that draws
no Nak and is recovered only by the partner's replay timer. This follows
section 3.1, and a testbench test covers it: the partner sends a corrupted
idle flit and then skips one sequence number. The port must send exactly
one Nak, for the idle flit, and accept the partner's timer replay.

10 Derivative lle_port_d8
=========================

10.1 Level
----------

lle_port_d8 is lle_port with LANE_BUFFER_DEPTH = 8, built from the same
RTL and flow scripts as a level of its own. Its top module, macro,
hand-off views and build folder carry its name. Its clocks, modes, ports,
port budgets, throughput (8.0 core cycles per flit each way), sign-off
corners and limits are those of lle_port, except the outline (section
10.5), the placed-cell limit and the goals of section 10.7. The parameter
alone changes the design: each lane buffer gains two entries of 65 bits
and its read multiplexer two inputs. The derivative keeps every layout
feature of
release 1.3: lane regions with clock trees of their own, PIPE capture
registers above their pins with delay cells sized to their hold need,
clock gates at their loads, the test-clock balance, the capture region
under the notch floor and spare groups by the rule of section 8.6.

The level is built with LEVEL=lle_port_d8 on the make command line. Its
design file sets the top module and the depth, and its level file holds
the outline, the pin figures and the placed-cell limit, and the two ways
in which its layout is built differently from release 1.3's: setup slack
given back for area on global routes (run record r31), and a test-clock
balance that counts the hold repair's delay cells against the hold
reference, reads the slack after the tree stage's setup repair and takes
back buffers that leave a class over its budget (run record r34).

10.2 Lane buffer
----------------

The lane buffer works as section 6.1 describes, with eight entries. The
write pointer stays a 5-bit Gray count modulo 32 with its two-stage
synchronizers, and the entry index is kept beside it modulo DEPTH, as at
depth 6. The read side takes the words waiting as the synchronized write
count less its read count, modulo 32. Before an overflow it has seen at
most D - 2 = 6 words, and between two core edges the synchronized count
gains at most three, two written within one core cycle by an rx clock
600 ppm fast and one that the earlier sample missed while its bit
changed. The difference is therefore at most 9 and never wraps, and an
overflow sets the read count to the write count. The binary-reflected Gray
code changes one bit at every step, the wrap included, only with a
power-of-two modulus, and 32 serves both depths. The index is kept apart
because 6 does not divide 32. At depth 8 it wraps from 7 to 0 together
with the count's low three bits. With 5 bits at both depths the Gray
buses, their bounds and the Gray-bus report are the same at both levels.

The pointer is published one rx cycle ahead of its entry, and its
latency does not depend on the depth. The read side sees a word at most
2 ns plus B after its entry is written (section 6.3). A tree of
two-input selections is three levels deep for eight entries as for six,
so the read path of the lane reader needs no further level.

10.3 Occupancy budget
---------------------

The rules of sections 6.1 to 6.3 give the figures that verification of
the derivative needs, in the following table. A figure at the crossing
bounds takes B = 0.6 ns and c = r = 80 ps, and every margin takes
w = 25 ps.

================================== =================================== ==========
Figure                             Rule                                Depth 8
================================== =================================== ==========
tolerated lane-to-lane skew s      D - 3                               5 ns
entry survives while               s < D - 1 - B                       6.4 ns
overflow threshold, words waiting  D - 1                               7
drop-cycle overflow, words waiting D - 2                               6
time to spare at the threshold     0.998 - B - c - r - w               0.213 ns
early pointer lead at 600 ppm      (D - 1) x 0.6 ps                    4.2 ps
margin at the crossing bounds      m of section 6.3                    0.1308 ns
bound on B + c + 2r                section 6.3                         663 ps
margin at that bound               m of section 6.3                    0.3078 ns
longest SKP interval N             m / 0.0006 at that bound            513 words
================================== =================================== ==========

At the crossing bounds the margin allows only 218 words, so the
derivative is held to the same 663 ps as lle_port. The margin at that
bound covers the transmitter's interval of 512 data words with 0.6 ps to
spare, and N is the longest interval between SKP ordered sets that the
derivative supports at 5 ns of skew. The fast rx clocks also bring the
overwrite of section 6.3's first condition (D + 2) x 0.6 = 6.0 ps closer,
against the 1.4 ns left between 5 ns and 6.4 ns.

10.4 Size
---------

The synthesis of run r31 gave 63,940 cells, 13,913 registers and
13,713.5 um2, against 60,644 cells, 13,393 registers and 13,242.1 um2 for
lle_port from the same RTL, whose netlist is that of release 1.3 (runs
r22 and r30). Both areas hold the six SRAMs at their Liberty area of
4,127.8 um2. The standard cells of each unit of lle_port (run r30) and
lle_port_d8 (run r31) are compared in the following table, split by the
rule of section 8.1, with each cell's Liberty area for the difference in
area.

====================== ========= ========= ======== ======== ====== ========
Unit                   Registers Registers Cells    Cells    Cells  Area, um2
                       r30       r31       r30      r31      added  added
====================== ========= ========= ======== ======== ====== ========
lane_rx (x4)           3,940     4,460     18,653   20,396   1,743  263.4
rx_merge               260       260       1,041    1,037    -4     -0.9
flit_rx                5,384     5,384     23,910   24,851   941    125.2
link_ctrl              81        81        429      440      11     0.5
script_seq             129       129       461      473      12     0.1
flit_tx                2,458     2,458     10,241   10,882   641    85.5
lane_tx (x4)           348       348       2,384    2,353    -31    -2.3
apb_regs               771       771       3,330    3,294    -36    -1.4
clock muxes and resets 22        22        39       39       0      0.0
between units          0         0         150      169      19     1.4
total                  13,393    13,913    60,638   63,934   3,296  471.4
====================== ========= ========= ======== ======== ====== ========

lane_rx takes 1,743 cells and 263.4 um2 of the difference: the 520 entry
flops (151.5 um2) and 1,223 gates of write enables and read multiplexers.
flit_rx and flit_tx, whose RTL is the same at both depths, came out 1,582
cells and 210.6 um2 larger. Synthesis fits the logic to its own estimate
of the layout's timing, and its latest path moved into flit_rx, from the
error location to the CRC check remainder, at -91.9 ps against -67.5 ps at
depth 6. The whole difference is counted for the derivative in section
10.7, since its layout is built from this netlist.

10.5 Floorplan
--------------

The outline follows the rule of section 8.4 from the synthesized area of
run r31. The core is 13,713.5 / 0.53 = 25,874.6 um2, and H = 144.38 um
solves (1.6 H - 2.16) (H - 2.16) - 0.32 H^2 = 25,874.6, which rounds up to
144.72 um (536 rows). W = 1.6 x 144.72 = 231.552 um rounds up to five
sites, 231.66 um, and the notch runs from (0.6 W, 0.5 H) = (138.996,
72.36) um to the upper right corner. The L-shaped core is 26,012.4 um2.
The floorplan counts the SRAMs at their outline of 4,213.4 um2, 85.6 um2
more than synthesis, and starts at 9,585.7 um2 of standard cells and
53.0% utilization. Counted that way from the start, the rule would give
H = 145.26 um and W = 232.47 um, the width of design review row DR-13,
and W taken from the unrounded H, as run r08 took lle_port's, would be
231.12 um. The outline of 231.66 x 144.72 um is kept, since it starts
within the floorplan stage's point of 53%.

The floorplan of run r31 is compared with lle_port's of run r30 in the
following table.

======================== ============================ ============================
Figure                   lle_port (r30)               lle_port_d8 (r31)
======================== ============================ ============================
die                      229.77 x 143.64 um           231.66 x 144.72 um
notch from               (137.862, 71.82) um          (138.996, 72.36) um
core L                   25,601.4 um2                 26,012.4 um2
standard cells           9,114.3 um2                  9,585.7 um2
start utilization        52.1%                        53.0%
replay pairs             (24.084, 100.560) and        (24.462, 101.616) and
                         (80.460, 100.560) um         (81.216, 101.616) um
script pair              (11.124, 28.704) um          (11.124, 29.280) um
SRAM channel             22.896 um                    23.274 um
lane regions             37.9 to 38.6 x               37.9 to 38.6 x
                         35.9 to 36.7 um              39.2 to 40.0 um
cells in a lane region   5,341 to 5,368               5,777 to 5,819
capture region           103.9 x 15.1 um, 534 cells   104.7 x 15.1 um, 534 cells
======================== ============================ ============================

The SRAM pairs are placed by the rule of section 8.4. Three pairs along
the top would leave (136.836 - 3 x 33.44) / 4 = 9.13 um channels, under
the 10 um minimum, so the replay pairs share the top with 23.274 um
channels and the script pair sits at the left end of the bottom bar,
top-aligned with it. The replay pairs are moved 0.024 um down onto the M4
pin tracks, and the script pair needs no move.

The pins are given in the following table. Their layers and shapes are
those of lle_port in the lle_port Interface, section 4.3.

================ ===== ========= =====================================================
Edge             Pins  Pitch, um Position
================ ===== ========= =====================================================
bottom, y = 0    525   0.288     x = 67.116 to 218.028 um, core_clk at x = 142.572 um
notch floor      267   0.336     x = 140.028 to 229.404 um, top at y = 72.36 um
left, x = 0      132   0.384 min y = 0.732 to 143.868 um
================ ===== ========= =====================================================

The PIPE pins keep release 1.3's pitch and order with core_clk between
lanes 1 and 2 (section 8.4). Centred on the 176.016 um of edge right of
the script pair's channel, from 54.564 to 230.58 um, they sit 0.912 um
right of lle_port's. A pitch of 0.336 um would need 176.064 um, so even
the former rule would give 0.288 um at this width. The capture pitch
follows from the rule of section 8.4: the notch floor is 92.664 um wide,
90.664 um less 1 um at each end, and 90.664 / 267 = 0.3396 um, whose
largest track multiple is 0.336 um. The left pins take lle_port's release
1.1 shapes with their heights scaled by 144.72 / 143.64 = 1.00752 and
snapped to the M4 tracks (0.048 um from y = 0.012 um). They rise by 0 to
1.056 um, keep their order and stay at least 0.384 um apart.

The lane regions follow section 8.4. They span 66.096 to 219.024 um, with
the boundaries at 104.706, 142.560 and 180.468 um, so lane 0 starts
11.53 um right of the script pair's pin channel and lane 3 ends 11.56 um
inside the core. They are 3.0 to 3.5 um taller than lle_port's, because
each holds the 130 added entry flops and their gates at 60% utilization
of the scan cells, about 907 um2 against 830 um2.

10.6 Spare cells
----------------

The spare groups follow the rule of section 8.6 with its reach of 20 um,
its margin of 1 um and the group of 16 cells. The domains cut into tiles
as follows: the core into 12 x 8 tiles of 19.1 x 17.8 um, each lane
region into 2 x 2 tiles of 18.9 to 19.3 x 19.6 to 20.0 um, and the capture
region into 6 tiles of 17.4 x 15.1 um. A tile's corners lie (w + h) / 2
from its centre, 18.5 um in the core and 16.3 um in the capture region,
but 19.4 to 19.5 um in the taller lane regions, against 18.6 to 18.7 um
in lle_port's. Registers at the corners of a lane tile can therefore lie
beyond the 19 um that the spare stage holds, and draw a group of their
own. The number of groups follows the placement and is given by the
spare report of the derivative's layout.

The derivative's layout of run r31 gives 80 groups, 54 in the core, 5 in
each lane region and 6 in the capture region, of 1,280 cells and
143.5 um2. Four of them, one in each lane region, were added for the
margin. The final spare report of r31 finds every register within 19.4 um
of a complete group, so legalization and repair after the spare stage
took up to 0.4 um of the 1 um margin.

10.7 Cost against lle_port's goals
----------------------------------

The derivative's sign-off goals are those of lle_port, except where the
cost of the added entries does not fit one. The goal is then release
1.3's figure of run r30 plus that cost.

The cell area of the added entries after scan insertion is the
synthesized difference of 471.4 um2, plus 37.9 um2 for the scan twins of
the 520 flops. Section 10.4 splits the difference by unit. Only 263.4
um2 of it lies in lane_rx, and the rest follows from the parameter through
synthesis of the whole netlist. They are DFFHQNx1 of the regular and low threshold (512
and 8), whose 0.2916 um2 becomes the 0.3645 um2 of SDFHx1, 0.0729 um2
each. Each lane
tree also gains five leaf buffers, since release 1.3 has 30 leaves over
899 sinks (run r30) and the derivative 1,029 sinks at about 30 a leaf.
The 20 BUFx6f buffers of 0.1458 um2 add 2.9 um2. The cost is 512.2 um2,
and 10,863.6 + 512.2 = 11,375.8 um2 is above lle_port's goal of
11,225 um2, so the derivative's goal is 11,375.8 um2. No hold buffer is
expected for the entries. Their data and scan inputs come from registers
of the same lane tree, classes with no hold buffer in run r30, and their
path to the core has no hold check (section 8.3).

Power is estimated at TT from the Liberty views and the workload figures
of run r30. Each added flop is clocked in every rx cycle, since its enable
is a multiplexer ahead of it. SDFHx1 takes 1.21 fJ a clock cycle with its
data held, counting the tables of both supply pins, and a load, one in
eight words with half the bits changing, adds about 0.1 fJ a cycle. The
520 flops therefore take about 0.68 mW, close to r30's sequential power
of 16.416 mW over 13,393 registers, 1.23 uW each. Their clock pins (0.48 fF) and
about 2 um of leaf wire each (0.35 fF) take 0.21 mW at 0.7 V and 1 GHz,
and the 20 leaf buffers about 0.11 mW with their inputs and trunk wire,
so the clock network gains about 0.32 mW. The 2,776 added gates take
about 0.77 mW at r30's average of 0.28 uW for each placed cell that is
neither a register nor a spare (15.018 mW over 54,407 cells). That
overstates the entry and multiplexer logic, whose inputs change on one
word in eight. Leakage of the 3,296 cells is about 0.04 mW at r30's
average. Power therefore rises by about 1.8 mW to about 79.5 mW, under
80.749 mW, and the clock network to about 5.55 mW, under 7.00 mW, so
both goals stand.

The hold-buffer report holds the derivative to lle_port's targets on
the same reference table of release 1.1 (run r15): at most 850 hold
buffers on the PIPE inputs, and no other class above its count there.
The added entries bring no class of their own, so the table serves both
levels.

The derivative's goals are given in the following table.

======================== ============== ============== ==================================
Goal                     lle_port       lle_port_d8    Derivation
======================== ============== ============== ==================================
cell area                11,225 um2     11,375.8 um2   10,863.6 (r30) + 512.2
power, TT                80.749 mW      80.749 mW      77.643 (r30) + about 1.8 fits
clock network power, TT  7.00 mW        7.00 mW        5.235 (r30) + about 0.32 fits
setup slack, func SS     +12.6 ps       +12.6 ps       unchanged
placed cells             70,300         73,596         70,300 + 3,296 synthesized cells
======================== ============== ============== ==================================

10.8 Verification
-----------------

The derivative runs every check of lle_port, each at depth 8. The bench
and the lane checks take the top and the depth from the derivative's
design file, and no parameter is overridden. The depth-dependent figures
of the runs are given in the following table, each derived from the rules
of section 6.3 at D = 8.

=================================== ================================ ===============================
Run                                 Rule                             lle_port_d8 (lle_port)
=================================== ================================ ===============================
bench skew runs, +600 and -600 ppm  lanes spread to D - 3            5 ns (3 ns)
bench overflow runs, lane skews     D - 2.5, D, D + 0.5, D + 3.5     5.5, 8.0, 8.5, 11.5 ns
                                    (D + 3 at -600 ppm)              (3.5, 6.0, 6.5, 9.5 ns)
bench overflow, whole-word leads    two lanes D - 2 and D - 1 words  6 and 7 words (4 and 5)
                                    early, at -600 ppm
bench overflow run at a fixed skew  D - 1.5                          6.5 ns (4.5 ns)
lane bench sweeps                   within D - 3                     5 ns (3 ns)
lane bench transients               D - 4.5, D - 3.5 and D - 3 ns    3.5, 4.5, 5.0 ns (1.5, 2.5,
                                    start, each ending beyond D - 2  3.0 ns)
lane bench corner and its twin      at and beyond the bench's N      520 and 544 words (same)
lane reader proof, shown distance   D + 3 words                      11 (9)
=================================== ================================ ===============================

The drop-cycle case of section 6.2 is reached at depth 8 in the -600 ppm
overflow run, with two lanes 6 words early. The four-state reset check,
the scan shift through the derivative's 21 chains, the aligner reset check,
the Nak-latency runs on RTL and netlist, the six hand-written overflow
mutants and the skew runs with routed crossing delays all run on the
derivative's RTL or placed netlist. The sign-off's faults include the
derivative built at a depth of 6, which must fail its +600 ppm skew run,
so the bench is seen to test the depth. Coverage and mutants are the
derivative's own sign-off checks.

11 Speed grade lle_port_1100
============================

11.1 Level
----------

lle_port_1100 is the lle_port function at a 1.1 GHz core clock, built
from the same RTL and flow scripts as a level of its own. It takes the
place of lle_port release 1.3 in the top level's floorplan and pin plan.
The top level then runs the SerDes PCLK at 1.1 GHz, which is 70.4 GT/s a
lane over the 64-bit PIPE interface, and its trace-capture block takes
35.2 GB/s from each port, 140.8 GB/s from four. The RTL is
lle_port's at LANE_BUFFER_DEPTH = 6, and the outline of 229.77 x
143.64 um, the pins, their order and the 0.288 um PIPE pitch are those of
lle_port, held as lle_port's are by the frozen check against the placed
database of release 1.2. Only the layout is new. The top module, level,
macro and hand-off views are named lle_port_1100, and the limits stand in
signoff/lle_port_1100.limits.toml. Clocks, modes, port names and prefixes
are those of lle_port. The level is built with LEVEL=lle_port_1100 on the
make command line.

Targets given in core cycles keep their counts. One flit every 8 core
cycles in each direction is 35.2 GB/s at 1.1 GHz, and the Nak bound stays
16 core cycles (14.5 ns) plus the wait for the next transmit flit
boundary, against a fixed part of 15 cycles (section 7.1). Targets given
in time keep their values, as listed in the following table.

=================================== ==================================
Target                              Value
=================================== ==================================
tolerated lane-to-lane skew         3 ns, SKP ordered sets at most
                                    515 data words apart
PIPE input and output delay         400 ps at the clock pin
capture stream output delay         500 ps
trigger input and output delay      550 ps
APB input and output delay          4.5 ns
insertion delay, core_clk, rx_clk   350 ps (330 ps or less at the
                                    pipe_tx registers, section 11.6)
skew per domain                     80 ps
Gray pointer bus delay              600 ps
Gray pointer bit-to-bit spread      100 ps
=================================== ==================================

11.2 Clocks
-----------

The clocks are given in the following table. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps, at the SS corner with 5% OCV as
for lle_port.

============== ============ ================= ================
Clock          Period       Setup uncertainty Hold uncertainty
============== ============ ================= ================
core_clk       0.90909 ns   27.27 ps          8 ps
rx_clk0 to 3   0.908545 ns  27.26 ps          8 ps
pclk           10.0 ns      300 ps            8 ps
============== ============ ================= ================

The rx clocks run at 1.1 GHz within 600 ppm of core_clk and are timed at
their fast limit, 0.90909 x (1 - 600e-6) = 0.908545 ns. The limits carry
this figure to six digits, because a rounding to 908.5 ps would be
650 ppm fast of 909.09 ps. Both setup uncertainties round to 27.3 ps.
pclk stays at 100 MHz, and so do the APB and scan shift, in which pclk
drives all six clock roots (section 5.3).

Against lle_port the core cycle is 90.91 ps shorter and its setup
uncertainty 2.73 ps smaller, so every path within core_clk loses 88.2 ps,
and so does the share of each core_clk port budget that lies inside the
block. The rx cycle at its fast limit loses 88.1 ps in the same way. The
crossings bounded by one period of the receiving clock (section 8.3) take
the new periods, and the bounds of the Gray pointer buses and lane
entries stay at 600 ps.

11.3 Occupancy budget
---------------------

Section 6.3 derives the budget with an rx period and a core phase of
1 ns. With a period T for both and the skew s taken at the pins, the
margin of the early lane is

   m = (D - 2) T - s - B - c - 2r - d - w - 0.0006 (D - 1) T,

which at T = 1 ns and s = D - 3 ns is the margin of section 6.3 with the
spread d that the lane budget report adds. The speed grade keeps s = 3 ns
at D = 6, so at T = 0.90909 ns and w = 25 ps

   m = 3.63636 - 3.0 - 0.025 - 0.00273 - (B + c + 2r + d)
     = 0.60864 - (B + c + 2r + d) ns.

An interval of N data words between SKP ordered sets takes 0.0006 N T of
the margin. The 515 words of section 2.6 take 0.0006 x 515 x
0.90909 = 0.28091 ns, so

   B + c + 2r + d <= 0.60864 - 0.28091 = 0.32773 ns.

The layout is held to B + c + 2r + d <= 327.7 ps, about half of
lle_port's 663 ps. At that bound the margin covers the transmitter's 512
words with 1.7 ps to spare. The lane budget report takes the margin in
this form at the level's period, with N = m / (0.0006 T).

At 1 ns the crossings' own bounds already left only 220 words (section
6.3). At 0.90909 ns they leave none. At B = 0.6 ns, c = r = 80 ps and
d = 0, m is -0.231 ns, so a lane at the tolerated skew would overflow
with its entries intact even right after a SKP ordered set, and the
layout bound alone keeps the lanes within the tolerated skew.

The lane budget reports of the released layouts are compared with the
bound in the following table. The derivative's sum is that of its own
layout at depth 8, and shows what its Gray buses would leave at this
bound.

======================== ============ ============== ================
Layout                   Run          B + c + 2r + d Left to 327.7 ps
======================== ============ ============== ================
lle_port release 1.3     r37 (r30's)  239.8 ps       87.9 ps
lle_port_d8 release 1.1  r37          303.8 ps       23.9 ps
======================== ============ ============== ================

A tolerated skew of D - 3 core cycles, 2.727 ns, would allow a sum of
600.5 ps, near lle_port's 663 ps, but would not make a drop-in
replacement. A top level with 2.9 ns of skew, which lle_port tolerates,
would leave a layout at that bound 0.108 ns of margin, which lasts only
198 data words of each 512 (design review row DR-24). The 3 ns and the
515 words therefore stay, and the layout pays for them.

11.4 Overflow threshold
-----------------------

The threshold of D - 1 words waiting (section 6.3) holds because the
pointer that shows D - 1 words is published three rx cycles before the
overwrite, while the core decides from a pointer that its first stage
captured two core cycles earlier. With the rx clocks 600 ppm fast the
time to spare is

   3 x 0.908545 - 2 x 0.90909 - B - c - r - w = 0.90745 - B - c - r - w ns.

At the crossing bounds (B = 0.6 ns, c = r = 80 ps, w = 25 ps) it is
0.122 ns, against 0.213 ns at 1 ns, because three rx cycles shrink by
272.6 ps and two core cycles by only 181.8 ps. It stays positive, so
every core edge that could sample an overwritten entry still sees D - 1
words and declares the overflow, even with every crossing at its bound.
On lle_port's layout (B = 220.8 ps, c = 7.9 ps and r = 4.3 ps in the lane
budget report of run r37) it is 0.649 ns.

The rules of section 6.3 give the following figures at both clocks.

================================== ================================ ========== ==============
Figure                             Rule                             lle_port   lle_port_1100
================================== ================================ ========== ==============
tolerated lane-to-lane skew s      3 ns                             3 ns       3 ns
entry survives while               s < (D - 1) T - B                4.4 ns     3.945 ns
overflow threshold, words waiting  D - 1                            5          5
time to spare at the threshold     3 T_fast - 2 T - B - c - r - w,  0.213 ns   0.122 ns
                                   at the crossing bounds
bound on B + c + 2r + d            section 11.3                     663 ps     327.7 ps
================================== ================================ ========== ==============

11.5 Synchronizers
------------------

The synchronizers are two flops of the receiving clock: sync_cell for the
Gray pointers, the lane-up level and the APB handshake, and reset_sync
for the resets (section 5). Their stages stay out of the scan chains
(section 5.3). The only level synchronized into an rx clock is the
merge's level for the lanes' step check (section 6.1), which each lane
takes through a sync_cell of its rx clock. A first stage that goes
metastable has until
the second stage's setup time to settle. That time is the period less the
setup uncertainty, the first stage's clock-to-output delay late-derated
by 5%, and the second stage's setup time. Neither section 5 nor the runs
give it, so it is estimated here from the kit's SS Liberty, with 40 ps of
clock slew at both stages, 1.5 fF on the first stage's output and no skew
between the stages. The estimates are given in the following table.

==================== =========== =============== ======= ======== =============
Synchronizer         Flops       Clock to output Setup   lle_port lle_port_1100
==================== =========== =============== ======= ======== =============
sync_cell, core_clk  DFFHQNx1    94.6 ps         17.1 ps 853.6 ps 765.4 ps
sync_cell, rx_clk k  DFFHQNx1    94.6 ps         17.1 ps 853.0 ps 764.9 ps
reset_sync, core_clk DFFASRHQNx1 107.8 ps        26.3 ps 830.5 ps 742.3 ps
reset_sync, rx_clk k DFFASRHQNx1 107.8 ps        26.3 ps 829.9 ps 741.8 ps
==================== =========== =============== ======= ======== =============

The rx figures take the rx clocks 600 ppm fast. The shorter cycle takes
88.2 ps of settling time from every core_clk synchronizer and 88.1 ps
from every rx one, about a tenth of it. The APB acknowledge synchronizer
in pclk keeps its 10 ns. A synchronizer's mean time between failures
grows as exp(t / tau) with the settling time t, so it falls by the factor
exp(88.2 ps / tau). The kit gives no resolution time constant tau, so no
figure is stated. A hold cell that the repair places between the two
stages takes its delay off the settling time too.

11.6 PIPE transmit budget
-------------------------

pipe_tx_data must be valid 400 ps before the next core_clk edge at the
pin (lle_port Interface, section 4.5). Less the setup uncertainty, the
data must leave the block within 909.09 - 400 - 27.27 = 481.8 ps of the
core_clk edge at the pin, against 570.0 ps at 1 GHz. That time holds the
core_clk insertion L at the pipe_tx register and the register's
clock-to-pin delay t_out, both late-derated by 5%:

   1.05 L + t_out <= 481.8 ps.

A register that drives its pin directly takes t_out = 119 ps (DFFHQNx1 at
40 ps of clock slew into 4.5 fF of pin load and wire, derated, an
estimate from the kit's SS Liberty). Then L <= (481.8 - 119) /
1.05 = 345.5 ps, and at lle_port's cap of 350 ps the path would have
-4.7 ps. The speed grade therefore holds the core_clk insertion at the
pipe_tx registers to 330 ps. That leaves 16.3 ps with such a register,
and admits an output stage of up to 481.8 - 1.05 x 330 = 135.3 ps. The
core_clk test-clock mux is placed beside the core_clk pin, because the
derivative's, left 106 um from its pin, cost it 58 ps of insertion (run
record r31).

Release 1.3's output stage is slower than that estimate. Its pipe_tx
registers are scan flops (SDFHx1), and 255 of the 256 bits reach their
pins through an inverter (run r37's netlist, whose layout is r30's).
lle_port's sign-off in run r37 gives the worst pipe_tx path +92.5 ps at
1 ns, an arrival of 570.0 - 92.5 = 477.5 ps, so the same layout would
have +4.3 ps at 0.90909 ns. With at most 271.5 ps of insertion (r30),
that output stage takes at least 477.5 - 1.05 x 271.5 = 192.4 ps, and
with it the insertion at these registers could be at most
(481.8 - 192.4) / 1.05 = 275.6 ps. The derivative's path (+46.6 ps in
r37) would miss by 41.6 ps. The 330 ps cap therefore stands only with an
output stage of at most 135.3 ps. With a slower stage the insertion at
the pipe_tx registers is held to (481.8 - t_out) / 1.05, which is
275.6 ps with release 1.3's stage. The clock report checks the insertion
against the figure of the layout's output stage, and the sign-off's port
budget on pipe_tx at 0.90909 ns decides.

The capture stream and the trigger count their output and input delays
from the mean arrival of core_clk at their registers (lle_port Interface,
section 4.5), so their budgets hold no insertion. Their 500 ps and 550 ps
leave 381.8 ps and 331.8 ps inside the block at 0.90909 ns, for the
register's clock-to-output delay and the wire.

11.7 Gray pointer buses
-----------------------

Each Gray pointer bus keeps the bounds of the requirements, 600 ps of
data-path delay and 100 ps of bit-to-bit spread, which the Gray-bus
report checks. Section 11.3 holds B + c + 2r + d to 327.7 ps together, so
the slowest bit B must stay well inside 600 ps. The lane budget report of
run r37 on lle_port's layout gives c = 7.9 ps, r = 4.3 ps (lane 1) and
d = 2.5 ps, 19.0 ps in all, which leaves B up to 327.7 - 19.0 =
308.7 ps. Release 1.3's slowest bit, lane 2 bit 2 at 220.8 ps (r30), is
87.9 ps inside that, and the derivative's, lane 2 bit 2 at 285.3 ps
(r37), would be 23.9 ps inside the share that its own c + 2r + d of
18.5 ps leaves.

In both layouts B is set by hold cells rather than by length. Every Gray
bus stays inside its lane's region (section 8.4), and lane 3's is the
fastest at 150.9 to 168.7 ps (r37). The hold cells serve shift mode at
the fast corner, where the test-clock balance brings the lanes to their
registers before core_clk, and one takes 66 to 106 ps at SS (run record
r30). The derivative's balance, which the speed grade takes (section
11.8), put one on every bit of lane 2's pointer (276 to 285 ps in r37).
The lane writers' Gray registers and the core side's first synchronizer
stages are therefore placed to keep the budget with the hold repair's
cells in place.

The bound of 600 ps on each lane entry's path to the core side (section
8.3) still holds. An entry is written one rx cycle after its pointer is
published and is read no sooner than two core cycles after the first
stage captures that pointer. With the rx clocks 600 ppm slow and
c = r = 80 ps its path may therefore take

   2 x 0.90909 - 0.909636 - c - r = 0.749 ns,

against 0.839 ns at 1 ns.

11.8 Power, area and hold
-------------------------

The SRAMs draw power in proportion to their clock, so the static IR-drop
analysis takes 4.4 mW for each SRAM in place of 4 mW, within the same 3%
per rail. Power on the workload at TT is held below 1.1 x
80.749 = 88.82 mW and the clock network below 1.1 x 7.00 = 7.70 mW,
lle_port's goals scaled by the clock. Release 1.3 scaled the same way,
its dynamic power by 1.1 and its leakage unchanged, gives about 85.3 mW
in all and 5.76 mW in the clock network (estimate from run r30's
77.643 mW with 0.823 mW of leakage, and its 5.235 mW). Its static drop of
1.71% (r30, estimate) would reach about 1.88% if the drop followed the
power. The cell area is held below lle_port's goal of 11,225 um2, which
leaves 361.4 um2 over r30's 10,863.6 um2 for the cells that closure adds,
and SLVT cells to at most 28% of all cells (4.5% in r30).

The layout keeps every feature of release 1.3 that section 10.1 lists,
and takes the derivative's test-clock balance. That balance counts a
class in the hold repair's delay cells, reads the slack after the tree
stage's setup repair and takes back buffers that leave a class over its
budget (run record r34). Release 1.3's own balance leaves one class above
release 1.1's table (pclk to pclk D, 2 against 0, r30), and the
derivative's met the table in r37. The hold-buffer targets are those of
release 1.3: at most 850 hold buffers on the PIPE inputs, no class above
release 1.1's table (run r15) and at most 70,300 placed cells.

11.9 Timing closure
-------------------

Release 1.3 closed at +66.6 ps of setup at SS on 1 ns (run r30), with its
worst path in flit receive from the second FEC locator's location
register through the correction into a CRC check remainder bit. The
shorter period takes 90.9 ps and the smaller uncertainty gives 2.7 ps
back, so the same layout would stand at 66.6 - 90.9 + 2.7 = -21.6 ps,
with its pipe_tx paths at +4.3 ps (section 11.6). The layout closes the
difference first, in this order:

1. the test-clock mux at each clock root placed beside its clock pin,
   found by query,
2. the critical cones of flit receive (FEC location, correction, CRC
   check remainder) and of flit transmit kept together and placed with
   timing,
3. the lane writers' Gray registers and the first synchronizer stages
   placed to keep the lane budget (section 11.3),
4. SLVT cells on the paths that need them,
5. sizing.

An RTL change follows only where the reports show a class of paths that
the layout cannot close. It stands behind a define that only the speed
grade's design file sets and keeps every cycle count of section 11.1.
lle_port's synthesis is still proved equal to release 1.3's RTL, and the
derivative's to its release 1.1.

11.10 Goals and limits
----------------------

The speed grade's goals and limits are compared with lle_port's in the
following table.

=============================== =============== ================ ====================================
Goal or limit                   lle_port        lle_port_1100    Derivation
=============================== =============== ================ ====================================
core_clk period                 1.000 ns        0.90909 ns       1.1 GHz
rx clock period, 600 ppm fast   0.9994 ns       0.908545 ns      0.90909 x (1 - 600e-6)
setup uncertainty               30 ps           27.3 ps          3% of each period
lane budget B + c + 2r + d      663 ps          327.7 ps         515 words at 3 ns (section 11.3)
core_clk insertion, pipe_tx     350 ps          330 ps, 275.6 ps section 11.6, the second with
                                                with 1.3's stage release 1.3's output stage
Gray pointer bus delay, spread  600 ps, 100 ps  600 ps, 100 ps   requirements
Nak to replay bound, no wait    16 cycles       16 cycles        in cycles
throughput, cycles per flit     8.0             8.0              in cycles, 35.2 GB/s
SRAM power for IR drop          4 mW            4.4 mW           1.1 x 4 mW
static IR drop per rail         3%              3%               unchanged
power, TT                       80.749 mW       88.82 mW         1.1 x 80.749
clock network power, TT         7.00 mW         7.70 mW          1.1 x 7.00
cell area                       11,225 um2      11,225 um2       lle_port's goal
SLVT share                      28% of cells    28% of cells     unchanged
hold buffers, PIPE inputs       850             850              release 1.3
hold buffers, other classes     run r15's table run r15's table  release 1.3
placed cells                    70,300          70,300           release 1.3
outline, pins, pin order        release 1.2     release 1.2      frozen check, as lle_port
=============================== =============== ================ ====================================
