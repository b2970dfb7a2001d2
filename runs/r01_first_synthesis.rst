.. ==========================================================================
.. r01_first_synthesis.rst
.. First synthesis of the full-size design
.. ==========================================================================

=====================================
r01 First synthesis of the full RTL
=====================================

The first synthesis of the complete RTL at LANE_BUFFER_DEPTH = 8 gave
72,416 cells, 13,897 of them registers, and 14,380 um2 including the six
SRAMs (4,128 um2). The synthesis estimate of the layout missed 1 ns by
253 ps. The estimate in the specification was 50,000 cells.

The largest single item was flit receive, at 30,722 cells in a synthesis
of the unit alone. Its two flit banks hold 4,096 flops, each with a load
multiplexer that the kit's QN-only flops turn into two extra cells per
bit. One clock gate per bank beat (16 in all) replaces those multiplexers.
The unit counts of each unit synthesized alone, before that change, are
given in the following table.

============== ============ =========== ===============================
Unit           Cells        Registers   Planned cells
============== ============ =========== ===============================
lane_rx (each) 5,092        1,112       2,200
rx_merge       799          260         1,500
flit_rx        30,722       5,385       16,500
link_ctrl      546          81          1,500
script_seq     478          129         2,500
flit_tx        11,073       2,458       14,000
lane_tx (each) 633          87          600
apb_regs       3,169        767         4,000
============== ============ =========== ===============================

With the banks clock-gated the block synthesized to 64,303 cells and
13,739 um2 (9,611 um2 of standard cells), with 1.4% SLVT and 3.1% LVT
cells. The bank alone fell from 14,561 to 6,549 cells in a unit
synthesis. A lane buffer entry adds about 240 cells per lane, so the
depth cannot bring the block near 50,000 cells. The nearest depth within
the accepted range is 6, about 2,000 cells fewer than depth 8.

What was not done: the lane buffer entries are not clock-gated, which
would save an estimated 1,000 cells per lane (not measured).
