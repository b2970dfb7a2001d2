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

The lanes may arrive up to the tolerated skew apart. SKP ordered sets must
be a whole number of flits apart, at least the shortest interval below,
and at most the longest when the rx clocks run 600 ppm fast (lle_port
Specification, sections 2.6, 6.3 and 10.3). The figures of each level are
given in the following table.

============ ============ =============== ============== ============== ====================
Level        Lane buffer  Tolerated skew  Skew at the    Shortest SKP   Longest SKP interval
                                          pins, any bit  interval       at 600 ppm
                                          offset
============ ============ =============== ============== ============== ====================
lle_port     6 entries    3 ns            2.47 ns        16 data words  512 data words
lle_port_d8  8 entries    5 ns            4.52 ns        16 data words  512 data words
============ ============ =============== ============== ============== ====================

The tolerated skew is the skew of the lanes' words at their lane buffers.
A lane at bit offset o > 0 builds each word from two raw words and writes
it with the second, 64 - o bit times (up to 63/64 ns at o = 1) after the
word's last bit reached its pins, while a lane at offset 0 writes it at
once. The difference of the lanes' rx clock insertion delays (section
4.4) adds to the skew as well. The tolerated skew therefore holds at the
pins only where the latest lane writes its words no later after their
last bit than the earliest lane, for example at equal bit offsets or with
the latest lane at offset 0. For any bit offsets the lanes tolerate the
skew at the pins of the fourth column, from the occupancy budget of each
level's layout in run r45 (lle_port Specification, section 6.3). Beyond
the tolerated skew a lane overflows, is counted in LANE_OVERFLOWS and is
deskewed again once the skew is back within it.

1.4 Capture stream
------------------

Each completed flit leaves as eight beats in eight consecutive cycles. A
flit's first beat leaves at most 20 ns after the raw word that completes
the flit's last word reaches the pins of the latest lane. A beat is valid
when cap_valid is high. cap_first marks beat 0 and cap_last beat 7.
cap_data holds the corrected beat with byte i in bits [8i+7:8i]. The
capture block cannot stall the stream. A flit's verdict reaches the link
protocol one cycle before its first beat leaves, so an ack_seq sent on
pipe_tx may cover a flit whose beats are still leaving. The flags, the same
on all eight beats, are given in the following table.

====== ================ ==================================================
Bit    Name             Meaning
====== ================ ==================================================
0      good             FEC clean or corrected, CRC matches, legal header
1      corrected        an interleave corrected, none uncorrectable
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

The registers are read and written over APB3 with 32-bit data. apb_paddr is
a byte address. The ID register and the staging of script words 0 to 2 are
in the pclk domain and answer with no wait state. Every other register is
in the core domain. An access to it is carried to the core by a request and
acknowledge handshake and takes four wait states when its setup phase
follows the completing edge of another core-domain access, and three
otherwise. An unlisted address, which includes any address with bits [1:0]
not zero, ends with PSLVERR with no wait state, has no effect and reads 0.
A write to a read-only register has no effect and ends without error.

While the core is in reset, and until the pclk side has seen it leave
reset, every core-domain access ends with PSLVERR and has no effect. An
access counts from its setup phase (apb_psel high, apb_penable low). The
pclk side samples core_rst_n and presetn at every rising pclk edge. It
sees a core reset of any length from the first rising edge after
core_rst_n falls, and sees the core leave reset two pclk edges after
core_rst_n rises. The APB slave is cleared from the second rising edge
after presetn falls, and leaves reset two pclk edges after presetn rises.
A transfer whose setup phase falls before that is taken up once the slave
leaves reset, and completes late. Once the slave is out of reset,
apb_pready and apb_pslverr are low except in the last cycle of an access
phase.

The response edge of an access is the rising pclk edge one cycle before
the completing edge at which apb_pready is sampled high. An access in
which a core reset starts before its response edge ends once, with
PSLVERR, and reads 0. Registers then hold their reset values, a script
entry commit in that access is written whole or not at all, and the core
takes no command from the access after its reset. An access that is still
waiting for the core when the pclk side first sees the reset takes that
edge as its response edge. An access in which a core reset starts after
its response edge, in the last pclk cycle of the access, was taken by the
core ahead of the reset and ends without PSLVERR. A read then returns the
value from before the reset, a register write is undone by the reset,
which returns the register to its reset value, and a script entry commit
stays written, since a core reset keeps the SRAM contents. A core reset
that starts at the response edge itself can give either outcome. In each
case no register takes an access while the core is in reset.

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
0x030     FEC_CORRECTED       RO    flits flagged corrected
0x034     FEC_UNCORRECTABLE   RO    flits with an uncorrectable interleave
0x038     RX_NAKS             RO    good flits carrying a Nak
0x03C     TX_NAKS             RO    flits sent carrying a Nak
0x040     RX_DUPLICATES       RO    duplicate flits dropped
0x044     LANE_OVERFLOWS      RO    lane buffer overflows, one for each lane
0x048     ALIGN_LOSSES        RO    deskew and flit alignment losses
0x04C     REPLAY_TIMEOUTS     RO    replay timer expiries, also when the replay is then dropped
0x1000    SCRIPT              RW    script window, section 2.5
========= =================== ===== =============================================

Bits that a register does not list read 0, and writes to them are ignored.

Counters are 32 bits wide, wrap, and are cleared by a core reset and by
CTRL.clear. An event is counted 2 core cycles after it occurs. TX_FLITS and
TX_REPLAYED count a flit 3 cycles after its boundary, and TX_NAKS 12 cycles
after it. LANE_OVERFLOWS adds one for each lane that overflows, so lanes
that overflow in the same cycle add their number. In ALIGN_LOSSES each loss
counts once: a deskew loss (set entries on three lanes, or on one or two
once two flits in a row were bad, a lane overflowing or going down while
the lanes are aligned) or a marked beat inside a flit. A lane going down
while the lanes are not aligned is not counted. After a SKP ordered set
that one lane misses the count adds 1. After a set that two or more lanes
miss, or a restart of the partner's transmitter, the lanes realign at the
next set that arrives whole (Specification, section 6.2), which adds 1
where its first beat falls inside a flit. Payload that forms a SKP ordered
set on one or two lanes adds nothing. A read returns the count of one core cycle. An increment in that
cycle may or may not be included. A clear in the same cycle as an increment
leaves 0.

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

STATUS.armed is set when arm changes from 0 to 1 and is cleared while arm
is 0. When the trigger starts the script, both arm and STATUS.armed are
cleared, so arm is written 1 again to arm the next start. The trigger
starts the script only while it is not running. CTRL.start leaves an arming
as it is. start and stop written together stop the script. start while the
script runs restarts it at SCRIPT_START. Section 3 gives the outcomes of a
trigger that meets a write of stop or arm.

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
15:8     address          script entry now executing, free while the script does not run; plain jumps are not shown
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
resource is given in the following table. Cycles are core_clk cycles: a
CTRL write counts in the cycle in which the core takes it, and trigger_in
in the cycle in which it is sampled high. A trigger start runs the script
from the next cycle and clears CTRL.arm in the cycle after that. The
response edge of an APB access is the rising pclk edge one cycle before
its completing edge (section 2.1).

=========================================== ==============================================
Case                                        Outcome
=========================================== ==============================================
script commit and sequencer fetch           fetch first, commit in the next free cycle
counter read and increment in one cycle     either value
counter clear and increment in one cycle    0
trigger_in while running                    no effect, unless an entry waits for it
trigger_in in the cycle of a CTRL.stop      armed and not running: the trigger uses the
                                            arming, arm and STATUS.armed clear, and the
                                            script does not start
CTRL.start in the cycle of a trigger start  one start, which uses the arming
CTRL.arm written 1 from 0 in the cycle of   trigger_in: no start, the port is armed from
                                            the next cycle
CTRL.arm written 0 in the cycle of          trigger_in: the trigger uses the arming and
                                            starts the script
CTRL.arm written 1 a cycle after trigger_in while arm still reads 1 after the start: no
                                            effect, the start clears arm a cycle later,
                                            and the port is not armed
CTRL.arm written 1 as a start clears it     two cycles after trigger_in: arm stays 1 but
                                            the port is not armed, and trigger_in has no
                                            effect until arm is written 0 and then 1
CTRL.start while running                    restart at SCRIPT_START
received Nak during a replay                replay restarts from the new acknowledged number
received Ack and Nak in one flit            acknowledge first, then replay what is left
received Nak with nothing outstanding       acknowledge only
scripted force Nak and a pending Nak        one flit carries nak, both are served
core-domain access during core reset        PSLVERR, no effect
core reset start before the response edge   of a core-domain access: the access ends
                                            once, with PSLVERR, reads 0, registers at
                                            reset values, a script entry commit written
                                            whole or not at all
core reset start after the response edge    in the last pclk cycle of a core-domain
                                            access: no PSLVERR, a read returns the value
                                            from before the reset, a register write is
                                            undone by the reset, and a script entry
                                            commit stays written
APB access as a core reset ends             in the first pclk cycle after it: PSLVERR
                                            until the pclk side sees the core running,
                                            then normal
presetn during an access                    access abandoned, staged words cleared
presetn at the setup edge                   of a core-domain write: in the functional
                                            mode the core executes exactly that write or
                                            nothing, and can still execute a write whose
                                            setup edge is the first rising pclk edge after
                                            presetn falls (test_mode = 1 in section 4.4)
lane reset during traffic                   lane down, flits in flight lost and replayed
=========================================== ==============================================

4 Integration notes
===================

lle_port is integrated as a hard block. This section gives what a top-level
owner needs to place, route, time and power it. The clock, power and drop
figures come from a named run and are written by ``make handoff-figures``
into a generated file that this section includes, so each of their tables
names its run.

4.1 Views
---------

The views are written from the final layout by ``make views`` into
``build/lle_port/views`` and are listed in the following table.

========================== ============================================== ==========================
File                       Content                                        Corner or mode
========================== ============================================== ==========================
lle_port.gds               layout with the cells merged                   all
lle_port.lef               abstract: outline, pins, obstructions          all
lle_port.v                 final netlist, without taps and fillers        all
lle_port.spef              parasitics of the final routing                one extraction, all
lle_port_func_slow.lib     timing model                                   func, SS 0.63 V 100 C
lle_port_func_typical.lib  timing model                                   func, TT 0.70 V 25 C
lle_port_func_fast.lib     timing model                                   func, FF 0.77 V 0 C
lle_port_shift_slow.lib    timing model                                   shift, SS 0.63 V 100 C
lle_port_shift_fast.lib    timing model                                   shift, FF 0.77 V 0 C
lle_port_func.sdc          constraints as read on the routed layout       func
lle_port_shift.sdc         constraints as read on the routed layout       shift
lle_port_pin_order.csv     order and position of every signal pin         all
========================== ============================================== ==========================

The kit's extraction rules hold one corner, so a single SPEF serves every
corner, and its header says so. ``make check-views`` compares the views
with the final layout. Every timing model is extracted in a session that
loads only the cell views of its own corner, with the port drivers of
section 4.5 left out. The SRAM has one typical view, which serves every
corner (section 4.9).

The functional models time every port against its clock pin with
test_mode and scan_en at 0. The shift models have pclk at all six roots
and time scan_in and scan_out, the data ports and the resets against
pclk. Neither kind has arcs on test_mode or scan_en, which are held by
case analysis, so the change between capture and shift is timed only on
the netlist with the shift constraints. The resets appear as setup and
hold to their clocks, not as recovery and removal. Path exceptions that
end at a port are not carried into a model.

Without the port drivers the timing views see the fastest input edges.
In run r14 the fast shift session read a worst hold slack of +4.9 ps,
against +11.4 ps in sign-off with the BUFx2 drivers of section 4.5, and
in run r08 the arc from scan_in[12] to pclk read 4.7 ps short. The top
must meet the hold arcs of the scan inputs with its own driver and wire.

The constraint files time the block flat, with its netlist and parasitics,
and not the abstract. Port delays that count from the mean clock arrival
are written against one register clock pin inside the block.

4.2 Outline
-----------

The outline is frozen. It is an L of 229.77 x 143.64 um, the die less a
notch that runs from (137.862, 71.82) um to the upper right corner. Its
six corners are given in the following table, counterclockwise from the
origin at the lower left.

====== ============ ============
Corner x (um)       y (um)
====== ============ ============
1      0.000        0.000
2      229.770      0.000
3      229.770      71.820
4      137.862      71.820
5      137.862      143.640
6      0.000        143.640
====== ============ ============

The core is the same L inset by 1.08 um. The notch holds no cell, wire,
pin or obstruction of the block, and is meant for the capture block's
SRAMs. The derivation of the outline is
given in the lle_port Specification, section 8.4.

4.3 Pins
--------

Signal pins sit on three edges of the L, as given in the following table.
Pin shapes touch the outline and reach into the block.

============== ====== ===== ================ ============== =============================
Edge           Pins   Layer Shape (um)       Pitch (um)     Position (um)
============== ====== ===== ================ ============== =============================
bottom, y = 0  525    M5    0.024 x 0.192    0.288          x = 66.204 to 217.116
notch floor    267    M5    0.024 x 0.192    0.336          x = 138.876 to 228.252, top at y = 71.82
left, x = 0    132    M4    0.084 x 0.024    0.384 mostly   y = 0.732 to 142.812
============== ====== ===== ================ ============== =============================

The bottom edge carries the lane groups 0 to 3 from left to right, each in
the SerDes order of section 1.2, with core_clk between lanes 1 and 2
(x = 141.660 um). The notch floor carries cap_data[0] to cap_data[255],
cap_valid, cap_first, cap_last and cap_flags[0] to cap_flags[7] from left
to right. The left edge carries APB, trigger, scan, test_mode and the core
and APB resets in the order chosen by the pin placer.

The order and exact place of every pin are kept in
lle_port_pin_order.csv, which ``make views`` writes from the final DEF.
Its columns are pin, edge, layer, x_um, y_um (the centre of the pin
shape), lane and order (from the left on the bottom edge and the notch
floor, from the bottom on the left edge).
That file, not this section, is the reference for a SerDes or capture
block that abuts the pins.

4.4 Clocks
----------

The block has six clock pins. core_clk, rx_clk0 to rx_clk3 and pclk each
drive one tree, and every clock is asynchronous to every other. The
insertion delay of core_clk and of each rx_clk must not exceed 350 ps, and
the skew of every domain must not exceed 80 ps (lle_port Specification,
section 5.1).

.. include:: handoff_figures.rst
   :start-after: .. clocks-start
   :end-before: .. clocks-end

Each of the five functional roots has a test-clock mux (clock_test_mux)
ahead of its tree, selected by test_mode. With test_mode = 1, pclk drives
all six roots. The muxes are plain selects with no synchronizing switch,
so test_mode must change only while every reset is asserted (core_rst_n,
rx_rst_n0 to rx_rst_n3 and presetn). A short pulse at the change then
alters no state. test_mode and scan_en are static in each mode, both 0
in the functional mode and both 1 in shift mode.

With test_mode = 1 the core runs on pclk and takes a bridge request some
pclk cycles after it rises, possibly after presetn has cleared the
staging. A script word 3 commit that meets presetn can then be written
with words 0 to 2 as 0.

4.5 Port timing
---------------

The SerDes abuts the bottom edge and is timed at the block's clock pins,
not at the registers. The budgets of the PIPE ports at the block's pins
are given in the following table, in ps after the rising edge of the named
clock at its own pin.

=================================== ========= ========================== ==========================
Ports                               Clock     Latest                     Earliest
=================================== ========= ========================== ==========================
pipe_rx_data k, pipe_rx_valid k     rx_clk k  valid 400 ps after edge    held until the edge
pipe_tx_data k                      core_clk  valid 600 ps after edge    changes after the edge
=================================== ========= ========================== ==========================

The top must route each lane's receive data and rx_clk so that, with the
SerDes's own skew, the data at the pins falls within this window. The
transmit budget leaves 400 ps of each 1 ns core cycle to the wires and the
SerDes. The rx clocks are timed at 0.9994 ns, 600 ppm faster than
core_clk.

Every other port counts from the mean clock arrival at the block's
registers (section 4.4), with the outside delays of section 1.1. The port
drivers and loads that the constraints assume are given in the following
table. The timing models leave the drivers out, so every arc starts at
the pin and the top's own drivers set the slew.

========================================= ============================ ==========
Ports                                     Driver                       Load
========================================= ============================ ==========
every data, control and reset input       BUFx2_ASAP7_75t_R (Y)
core_clk, rx_clk0 to rx_clk3, pclk        BUFx4_ASAP7_75t_R (Y)
every output                                                           4 fF
========================================= ============================ ==========

4.6 Resets
----------

Each domain has its own asynchronous active-low reset, released inside the
block through a reset synchronizer in its domain. What each reset does
alone is given in the following table (lle_port Specification,
section 5.2).

================ ==========================================================
Reset            Effect when asserted alone
================ ==========================================================
core_rst_n       The core logic and the read side of every lane are
                 cleared, and through them every lane's write side. Link
                 state, credits and counters restart and the script stops.
                 The transmitter starts again with a SKP ordered set. SRAM
                 contents are kept. pipe_tx_data, cap_valid and
                 trigger_out are 0.
rx_rst_n k       The write and read sides of lane k are cleared. The lane
                 is down until it finds its bit alignment and a SKP
                 ordered set again. Flit alignment drops at once, and the
                 flits in flight are recovered by Nak and replay.
presetn          The APB slave, the pclk side of the bridge and the script
                 staging are cleared (section 2.1), and an access in
                 progress is abandoned. A core register write that the
                 core has taken when they are cleared completes exactly
                 as written, and any other is lost.
================ ==========================================================

Every reset must stay asserted across at least two rising edges of each
clock of the logic that it clears (lle_port Specification, section 5.2).
Core-domain accesses during a core reset end with PSLVERR (section 2.1).

4.7 Supply, power and drop
--------------------------

The block has one supply, VDD, and one ground, VSS. Their pins are the
straps of the block's top mesh, which are given in the following table.
Every strap is 1.6 um wide, and the straps of VDD and VSS alternate with
1.0 um between them.

====== ===== ========== ========== ================ ============================================
Rail   Layer Direction  Count      Centres (um)     Extent (um)
====== ===== ========== ========== ================ ============================================
VDD    M9    vertical   14         x = 7.68 + 16 k  y = 1.07 to 70.82 below the notch, else to 142.57
VSS    M9    vertical   14         x = 5.08 + 16 k  as VDD
VDD    M8    horizontal 9          y = 7.68 + 16 k  x = 1.08 to 228.69, to 136.86 where it meets the notch
VSS    M8    horizontal 9          y = 5.08 + 16 k  as VDD
====== ===== ========== ========== ================ ============================================

The top connects its own grid to these straps. Below M8 the block's grid
(rails on M1 and M2, straps on M5 to M7) is internal.

.. include:: handoff_figures.rst
   :start-after: .. power-start
   :end-before: .. power-end

In a hierarchy the drop of the top's grid to the block's pins adds to the
block's own drop. The limit of 3% per rail is shared between the levels,
so the top must keep its drop to these pins within the part left in the
following table. The block's drop was computed with the supply held at the
M9 straps, so the top connects to them on M9.

.. include:: handoff_figures.rst
   :start-after: .. drop-start
   :end-before: .. drop-end

4.8 Abstract
------------

The abstract describes the L and leaves the rest to the top, as follows:

- M1 to M7 are obstructed over the whole L, apart from the signal pins of
  section 4.3 at its edges.
- M8 and M9 carry the supply straps of section 4.7 as supply pins. The
  space between the straps, 11.8 um in every 16 um on both layers, is open
  for the top's routing.
- The notch is open on every layer, and the capture pins are reached from
  it.

The top therefore crosses the block only on M8 and M9, between the straps.

4.9 Estimates
-------------

The six SRAMs have one typical view, which serves every corner with a
cell derate of 0.90 early and 1.10 late. The following figures rest on
that view and are estimates:

- setup and hold of every path into and out of the SRAMs, at SS and FF,
  in the sign-off and in the timing models,
- the power of the SRAMs, which is their typical view and 4 mW each, and
  with it the total power,
- the static drop, which spreads that power over the grid,
- the last stage of the core_clk tree, whose load includes the SRAM clock
  pins.

The power also leaves out glitches, because its activity comes from a
simulation without cell delays.

4.10 Derivative lle_port_d8
---------------------------

lle_port_d8 is integrated as lle_port is, with the differences given
here. Its ports, pin order on every edge, clocks, modes, port budgets,
resets, registers and abstract follow sections 1 to 4.9. Its lane buffers
hold eight entries, so the lanes may arrive up to 5 ns apart, with SKP
ordered sets at most 512 data words apart at 600 ppm (section 1.3). Its
views are written into ``build/lle_port_d8/views`` under the name
lle_port_d8 (lle_port_d8.gds, lle_port_d8.lef and so on).

Its outline is an L of 231.66 x 144.72 um, with the notch from
(138.996, 72.36) um to the upper right corner (lle_port Specification,
section 10.5). The corners are given in the following table.

====== ============ ============
Corner x (um)       y (um)
====== ============ ============
1      0.000        0.000
2      231.660      0.000
3      231.660      72.360
4      138.996      72.360
5      138.996      144.720
6      0.000        144.720
====== ============ ============

The pins keep lle_port's layers, shapes and order. Their positions are
given in the following table, and lle_port_d8_pin_order.csv holds each
one. The PIPE pins keep the 0.288 um pitch, 0.912 um to the right of
lle_port's, and the left pins sit at lle_port's heights scaled by
144.72 / 143.64 and moved onto the M4 tracks.

============== ====== ===== ================ ==============================
Edge           Pins   Layer Pitch (um)       Position (um)
============== ====== ===== ================ ==============================
bottom, y = 0  525    M5    0.288            x = 67.116 to 218.028, core_clk at 142.572
notch floor    267    M5    0.336            x = 140.028 to 229.404, top at y = 72.36
left, x = 0    132    M4    0.384 mostly     y = 0.732 to 143.868
============== ====== ===== ================ ==============================

The mesh straps keep their width, pitch and offsets (section 4.7). There
are 14 VDD and 15 VSS straps on M9, up to x = 215.68 and 229.08 um, and
9 of each on M8, as in lle_port. The clock, power and drop figures of the
derivative are given in the following tables.

.. include:: handoff_figures_d8.rst
   :start-after: .. clocks-start
   :end-before: .. clocks-end

.. include:: handoff_figures_d8.rst
   :start-after: .. power-start
   :end-before: .. power-end

.. include:: handoff_figures_d8.rst
   :start-after: .. drop-start
   :end-before: .. drop-end

The core_clk insertion of the derivative is 59 ps longer than
lle_port's (run record r37), which a top that balances core_clk against
its own logic must allow for.
