.. ==========================================================================
.. interface.rst
.. lle_port ports, pin order and registers
.. ==========================================================================

===========================
lle_port Interface
===========================

1 Ports
=======

1.1 Port list
-------------

The ports are grouped by interface and edge in the following table. Times
are in functional mode. In shift mode every port is timed to pclk with 4.5 ns
of outside delay.

=============================== ===== ========== ============= ==============================
Port                            Dir   Clock      Edge          Outside delay
=============================== ===== ========== ============= ==============================
pipe_tx_data0..3[63:0]          out   core_clk   bottom        400 ps at the clock pin
pipe_rx_data0..3[63:0]          in    rx_clk k   bottom        400 ps at the clock pin
pipe_rx_valid0..3               in    rx_clk k   bottom        400 ps at the clock pin
rx_clk0..3                      in               bottom        clock, 0.9994 ns
rx_rst_n0..3                    in               bottom        asynchronous, active low
core_clk                        in               bottom        clock, 1.000 ns
cap_data[255:0]                 out   core_clk   notch         500 ps
cap_valid, cap_first, cap_last  out   core_clk   notch         500 ps
cap_flags[7:0]                  out   core_clk   notch         500 ps
trigger_in                      in    core_clk   left          550 ps
trigger_out                     out   core_clk   left          550 ps
pclk                            in               left          clock, 10.0 ns
presetn                         in               left          asynchronous, active low
core_rst_n                      in               left          asynchronous, active low
apb_psel, apb_penable           in    pclk       left          4.5 ns
apb_pwrite, apb_paddr[13:0]     in    pclk       left          4.5 ns
apb_pwdata[31:0]                in    pclk       left          4.5 ns
apb_prdata[31:0]                out   pclk       left          4.5 ns
apb_pready, apb_pslverr         out   pclk       left          4.5 ns
test_mode, scan_en              in    static     left          case analysis in each mode
scan_in[20:0]                   in    pclk       left          4.5 ns in shift
scan_out[20:0]                  out   pclk       left          4.5 ns in shift
=============================== ===== ========== ============= ==============================

Every input is driven by BUFx2_ASAP7_75t_R, and every clock by
BUFx4_ASAP7_75t_R. Every output drives 4 fF. In functional mode scan_in and
scan_out carry no data. They are bounded as asynchronous ports.

1.2 Lane pin order
------------------

The bottom edge carries four lane groups, lanes 0 to 3 from left to right,
with core_clk between lanes 1 and 2. Within each group the pins follow the
SerDes pin order, from left to right, as given in the following table.

======== ======================== ========================
Order    Pins                     Note
======== ======================== ========================
1        pipe_rx_data k[0..63]    bit 0 leftmost
2        pipe_rx_valid k
3        rx_clk k
4        rx_rst_n k
5        pipe_tx_data k[0..63]    bit 0 leftmost
======== ======================== ========================

1.3 PIPE lanes
--------------

pipe_rx_data k is taken on each rising edge of rx_clk k while
pipe_rx_valid k is high. Words with pipe_rx_valid low are ignored. The
receive words need not be aligned, because each lane finds its own bit
offset. pipe_tx_data k changes on rising edges of core_clk and carries a
word in every cycle once the first SKP ordered set has been sent. It is 0
from a core reset until then.

1.4 Capture stream
------------------

Each completed flit leaves as eight beats in eight consecutive cycles. A
beat is valid when cap_valid is high. cap_first marks beat 0 and cap_last
beat 7. cap_data holds the corrected beat with byte i in bits [8i+7:8i].
The capture block cannot stall the stream. A flit's verdict reaches the
link protocol one cycle before its first beat leaves, so an ack_seq sent on
pipe_tx may cover a flit whose beats are still leaving. The flags, the same on all eight
beats, are given in the following table.

====== ================ ==================================================
Bit    Name             Meaning
====== ================ ==================================================
0      good             FEC clean or corrected, CRC matches, legal header
1      corrected        at least one interleave corrected
2      uncorrectable    at least one interleave uncorrectable
3      accepted         good, sequenced and in order
4      duplicate        good, sequenced, already received
5      sequence error   good, sequenced, ahead of the expected number
6      nak              good, and its link slot requests a replay
7      reserved         0
====== ================ ==================================================

1.5 Trigger
-----------

trigger_in is sampled on core_clk. It starts an armed script and releases
an entry that waits for the trigger. A trigger while the script runs and no
entry waits has no effect. trigger_out is high for 8 core cycles when an
entry with its trigger bit starts, 2 core cycles after the scheduler takes
the entry's first flit, or when a jump or stop entry takes effect. A second
such entry within the 8 cycles extends the pulse.

2 Registers
===========

2.1 Access
----------

The registers are read and written over APB3 with 32-bit data. apb_paddr is a
byte address. The ID register and the staging of script words 0 to 2 are in
the pclk domain and answer with no wait state. Every other register is in
the core domain. An access to it is carried to the core by a request and
acknowledge handshake and takes three wait states. An unlisted address,
which includes any address with bits [1:0] not zero, ends with PSLVERR, has
no effect and reads 0. A write to a read-only register has no effect and
ends without error.

While the core is in reset, and until the pclk side has seen it leave
reset, every core-domain access ends with PSLVERR and has no effect. An
access counts from its setup phase (apb_psel high, apb_penable low), and
the pclk side sees the core leave reset two pclk edges after core_rst_n
rises. An access that overlaps the start of a core reset also ends with
PSLVERR. In the same way the APB slave leaves reset two pclk edges after
presetn rises. A transfer whose setup phase falls before that is taken up
once the slave leaves reset, and completes late.
Registers then hold their reset values, and a script entry commit in that
access may or may not have been written.

2.2 Register map
----------------

The register map is given in the following table.

========= =================== ===== =============================================
Address   Name                Type  Content
========= =================== ===== =============================================
0x000     ID                  RO    0x4C4C4501
0x004     CTRL                RW    control, section 2.3
0x008     STATUS              RO    status, section 2.4
0x00C     SCRIPT_START        RW    [7:0] first script entry, reset 0
0x010     CREDITS             RO    [7:0] credits held, [15:8] credits owed
0x014     SEQUENCE            RO    [9:0] next transmit number, [25:16] expected receive number
0x020     TX_FLITS            RO    sequenced flits sent, new and replayed
0x024     TX_REPLAYED         RO    flits sent by replay
0x028     RX_ACCEPTED         RO    flits accepted in order
0x02C     RX_BAD              RO    flits failing FEC, CRC or header checks
0x030     FEC_CORRECTED       RO    flits with a corrected interleave
0x034     FEC_UNCORRECTABLE   RO    flits with an uncorrectable interleave
0x038     RX_NAKS             RO    good flits carrying a Nak
0x03C     TX_NAKS             RO    flits sent carrying a Nak
0x040     RX_DUPLICATES       RO    duplicate flits dropped
0x044     LANE_OVERFLOWS      RO    cycles in which any lane buffer overflows
0x048     ALIGN_LOSSES        RO    deskew losses, lanes going down, flit alignment losses
0x04C     REPLAY_TIMEOUTS     RO    replays started by the replay timer
0x1000    SCRIPT              RW    script window, section 2.5
========= =================== ===== =============================================

Counters are 32 bits wide, wrap, and are cleared by a core reset and by
CTRL.clear. An event is counted 2 core cycles after it occurs. A read
returns the count of one core cycle. An increment in
that cycle may or may not be included. A clear in the same cycle as an
increment leaves 0.

2.3 CTRL
--------

The CTRL fields are given in the following table. Reset value 0.

====== ======= ===== ====================================================
Bits   Name    Type  Meaning
====== ======= ===== ====================================================
0      arm     RW    start the script when trigger_in is sampled high
1      start   W1    start the script at SCRIPT_START now; reads 0
2      stop    W1    stop the script after the current flit; reads 0
3      clear   W1    clear all counters; reads 0
====== ======= ===== ====================================================

STATUS.armed is set when arm changes from 0 to 1. When the trigger starts
the script, both arm and STATUS.armed are cleared, so arm is written 1 again
to arm the next start. The trigger starts the
script only while it is not running. start and stop written together stop
the script. start while the script runs restarts it at SCRIPT_START.

2.4 STATUS
----------

The STATUS fields are given in the following table.

======== ================ =================================================
Bits     Name             Meaning
======== ================ =================================================
0        aligned          all lanes up and deskewed
4:1      lane_up          lane k up in bit k + 1
5        running          the script runs
6        replay           a replay is in progress
7        armed            waiting for trigger_in
15:8     address          script entry now executing
======== ================ =================================================

2.5 Script window
-----------------

Script entry e, word w (bits [32w+31:32w]) is at 0x1000 + 16 e + 4 w.
Writes of words 0 to 2 are staged in the pclk domain and complete without
error even while the core is in reset. A write of word 3 commits the staged
words and word 3 as one entry, in a cycle in which the sequencer does not
fetch. Staged words stay until they are overwritten or
presetn is asserted, so an entry that differs only in word 3 needs one
write. A read of any word returns the word of the entry as stored, not the
staging. Reserved bits are stored and read back as written, and the
sequencer ignores them.

An entry may be written while the script runs. The sequencer executes the
copy it fetched, and fetches after the commit see the new entry. The entry
format is given in the specification, section 4.

3 Outcomes where requests meet
==============================

The outcome of each case in which two requests meet on one address or
resource is given in the following table.

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
script commit and sequencer fetch           fetch first, commit in the next free cycle
counter read and increment in one cycle     either value
counter clear and increment in one cycle    0
trigger_in while running                    no effect, unless an entry waits for it
CTRL.start while running                    restart at SCRIPT_START
received Nak during a replay                replay restarts from the new acknowledged number
received Ack and Nak in one flit            acknowledge first, then replay what is left
received Nak with nothing outstanding       acknowledge only
scripted force Nak and a pending Nak        one flit carries nak, both are served
APB access during core reset                PSLVERR, no effect
APB access overlapping a core reset start   PSLVERR, registers at reset values
APB access in the first pclk cycle after    PSLVERR until the pclk side sees the core
core reset ends                             running, then normal
presetn during an access                    access abandoned, staged words cleared
lane reset during traffic                   lane down, flits in flight lost and replayed
=========================================== ==============================================

4 Integration notes
===================

4.1 Views
---------

lle_port is handed to chip integration as a hard block. Its views are
written from the final layout by ``make views`` and are listed in the
following table.

==================== ============================================ ============================
File                 Content                                      Corner or mode
==================== ============================================ ============================
lle_port.gds         layout with the cells merged                 all
lle_port.lef         abstract: size, pins, obstructions           all
lle_port.v           final netlist, without taps and fillers      all
lle_port.spef        parasitics of the final routing              all, one extraction
lle_port_slow.lib    timing model                                 SS 0.63 V 100 C, func
lle_port_typical.lib timing model                                 TT 0.70 V 25 C, func
lle_port_fast.lib    timing model                                 FF 0.77 V 0 C, func
lle_port_func.sdc    constraints as resolved after the tree       func
lle_port_shift.sdc   constraints as resolved after the tree       shift
==================== ============================================ ============================

``make check-views`` compares the views with the final layout: the
abstract's size, pins and pin shapes with the DEF and the netlist, each
timing model's ports and arcs, the order of the corners, and the clocks of
each constraint file.

4.2 Outline and abstract
------------------------

The abstract is 229.77 x 143.64 um, the bounding box of the L-shaped die.
The notch (x from 137.862 to 229.77 um, y from 71.82 to 143.64 um) holds
no cell, wire or obstruction of the block, so the capture block's SRAMs
can be placed there and routed to the capture pins, which end on M5 at the
notch floor (y = 71.82 um). Every other part of the outline is obstructed
on every layer. The supply pins are the straps on M8 and M9 of the
lle_port Specification, section 8.5.

4.3 Timing models
-----------------

Each timing model is extracted from the routed netlist and its parasitics
in a session that loads only the cell views of its own corner. The SRAM
has one typical view, which serves all three corners. The models cover
the functional mode (test_mode = 0, scan_en = 0), so these two ports have
no arcs. Shift timing at the top uses the netlist, the parasitics and the
shift constraints.

Every registered output has a rising-edge arc from its clock, and every
registered input has setup and hold arcs to its clock. The resets,
scan_in and scan_out also carry arcs, which come from their bounds as
asynchronous ports. Path exceptions that end at a port are not carried
into a model, so scan_out has plain clock-to-output arcs in place of its
bound of one period.

The clock pins (core_clk, rx_clk0 to rx_clk3, pclk) are marked as clocks
and carry the minimum and maximum tree delay to the registers. The port
drivers of section 1.1 are left out while a model is extracted, so every
arc starts at the block's pin and the top's own drivers set the slew.

4.4 Constraints
---------------

The constraint files are the block's own constraints of each mode, written
after they were read on the routed layout with propagated clocks. Port
delays that count from the mean clock arrival are written against one
register clock pin inside the block, so these files time the block flat,
with its netlist and parasitics, and not the abstract. They keep the
drivers and loads of section 1.1.
