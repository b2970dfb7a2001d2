.. ==========================================================================
.. r16_baseline.rst
.. Merged 1.1 sources through the unchanged flow
.. ==========================================================================

==========================
r16 Baseline of release 1.2
==========================

Commit 08a170a holds release 1.1's function as plain sources: the RTL
with the overflow fix, its bench and reference model and the lane bench.
``make final`` ran on it with the flow of release 1.0 unchanged, at eight
threads. It is the baseline that every run of release 1.2 is compared
with, next to release 1.1 (run r15).

1 Global route
==============

The first global route left 8 gcell edges over capacity, all horizontal,
and the stage stopped there:

::

   [INFO GRT-9011] Tightest area (111.7, 74.1) (114.0, 76.4) um: 103% of what detailed routing can fill
   route: 8 overflowed gcells in route_congestion.rpt

The edges lie in a column at x = 43 to 50 um, y = 73 to 96 um, in the
channel between the script SRAM pair and the replay SRAM pair on the left.
Their nets are those of the flit transmit CRC and FEC cones, which the
placer packs into that channel. Commit fdba7cc lets a measurement run pass
a stated number of edges to detailed routing (ROUTE_OVERFLOW_LIMIT, 0 by
default), and the run went on with a limit of 9. The repair's incremental
route left 7 edges, and detailed routing ended with no violation apart
from the 534 notch pin markers of run record r11.

2 Faults of the layout
======================

The layout is not fit for release, for two faults that the flow let pass.

The tree builder copied the core_clk test-clock mux nine times
(``clone_1_u_core_clk_mux_u_mux`` to ``clone_9``) to share its load. The
tree stage had taken the mux's pclk input off its net for the build, as
the tree builder ignores case analysis, and the copies never got it back.
Their registers have no clock in shift mode. The partial sign-off below
ran no check that looks for unclocked registers. The tree builder also put
a buffer between the core_clk port and the mux, so that the own scripts
found no domain for any core_clk register, and ``make hold-buffers`` failed
on 1,313 buffers. Commit 2ebe918 passes such buffers when the roots are
found, and commit 12fcbb3 keeps the tree builder from copying gates.

Sign-off's electrical check failed on two scan inputs. ``scan_in[5]`` and
``scan_in[6]`` reach their chain heads with no cell between, and sign-off
counts a register's pin as logic. In release 1.1 every scan input had
repair buffers by chance. The route stage now gives a buffer to every
switching port that still meets logic after the repairs.

3 Figures
=========

``signoff run signoff/lle_port.toml --only placement,size,electrical,slack,routing,power,ir,clocks``
read, in part:

::

   FAIL  electrical   12 of 13 items passed, 773 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6]
   PASS  slack        45 of 45 items passed, 778 s
   PASS  routing      5 of 5 items passed, 1160 s
   PASS  power        8 of 8 items passed, 1259 s
   PASS  clocks       25 of 25 items passed, 2099 s
   figures: synth_cells=60638 ... cell_area_um2=10979 wire_length_um=6.2205e+05 power_mw=80.541 period_ns=1 setup_slack_ns=0.054355 hold_slack_ns=0.009332

The baseline is compared with release 1.1 in the following table. Power is
at TT on the workload run.

=============================== ============== ==============
Figure                          r15 (1.1)      r16 (baseline)
=============================== ============== ==============
Placed cells                    71,932         70,357
Hold buffers                    3,274          3,515
Hold buffers, PIPE inputs       2,547          2,658
Cell area                       11,225 um2     10,979 um2
Wire length                     625,304 um     622,052 um
Setup slack, func SS            +12.6 ps       +54.4 ps
Setup slack, shift SS           +4.27 ns       +4.46 ns
Hold slack, func FF             +11.4 ps       +9.3 ps
Hold slack, shift FF            +11.4 ps       +10.4 ps
Power                           80.749 mW      80.541 mW
Clock network power             7.001 mW       6.967 mW
Sequential power                16.235 mW      16.447 mW
Combinational power             16.529 mW      16.157 mW
SRAM power                      40.985 mW      40.969 mW
Leakage power                   0.810 mW       0.822 mW
Insertion, core_clk SS          287.0 ps       295.1 ps
Skew, core_clk SS               23.5 ps        41.3 ps
Insertion, rx_clk SS            145.3-185.3 ps 149.7-184.7 ps
Skew, rx_clk SS                 5.1-8.2 ps     5.5-6.4 ps
Test clock balance buffers      22             7
Utilization, routed             60.7%          59.7%
SLVT share                      2.9%           4.2%
=============================== ============== ==============

The hold buffers of the baseline are given by class in the following
table, summed over scenes and need, with r15 beside them
(``runs/hold_classes_r15.csv``).

================================= ======= ======
Class                             r15     r16
================================= ======= ======
input port, rx_clk0-3, D          2,547   2,658
core_clk, core_clk, SRAM input    182     284
core_clk, core_clk, SI            43      189
core_clk, core_clk, D             28      140
pclk, core_clk, D                 129     70
input port, pclk, D               110     101
rx_clk2, core_clk, D              78      0
rx_clk1, core_clk, D              32      0
pclk, pclk port, output port      0       30
rx_clk0, core_clk, D              21      0
input port, core_clk, async reset 20      0
rx_clk3, core_clk, D              17      0
input port, pclk, async reset     17      11
input port, core_clk, SI          15      5
core_clk, pclk, D                 7       9
input port, rx_clk1, async reset  7       2
input port, pclk, SI              6       2
input port, rx_clk0, async reset  4       2
input port, rx_clk3, async reset  4       4
input port, core_clk, D           2       3
input port, rx_clk2, async reset  3       3
rx_clk0, rx_clk0, SI              2       0
rx_clk2, rx_clk2, SI              0       1
pclk, pclk, D                     0       1
================================= ======= ======

The 16 core_clk clock gates are those of the flit receive bank's beats.
They stood in one row at the notch floor, and the own clock report
(``make reports``, the gated branch table added for release 1.2 and run
on this layout afterwards) gives each branch's routed wire from the gate
to its sinks and the reach from the gate to its farthest sink, in the
following table. The 16 branches hold 4,096 sinks behind 205 buffers on
15,089.6 um of wire, and reach up to 136.4 um.

====================================================== ======= ======= ======== ========
Gate                                                   Sinks   Buffers Wire um  Reach um
====================================================== ======= ======= ======== ========
u_flit_rx.u_bank.g_bank[0].g_beat[0].u_gate.u_icg      256     15      1043.4   127.4
u_flit_rx.u_bank.g_bank[0].g_beat[1].u_gate.u_icg      256     14      854.1    109.8
u_flit_rx.u_bank.g_bank[0].g_beat[2].u_gate.u_icg      256     11      898.7    116.3
u_flit_rx.u_bank.g_bank[0].g_beat[3].u_gate.u_icg      256     14      920.4    116.2
u_flit_rx.u_bank.g_bank[0].g_beat[4].u_gate.u_icg      256     14      975.4    122.0
u_flit_rx.u_bank.g_bank[0].g_beat[5].u_gate.u_icg      256     14      926.2    129.5
u_flit_rx.u_bank.g_bank[0].g_beat[6].u_gate.u_icg      256     14      1004.6   119.0
u_flit_rx.u_bank.g_bank[0].g_beat[7].u_gate.u_icg      256     12      1006.4   123.3
u_flit_rx.u_bank.g_bank[1].g_beat[0].u_gate.u_icg      256     11      880.6    111.5
u_flit_rx.u_bank.g_bank[1].g_beat[1].u_gate.u_icg      256     13      855.4    110.6
u_flit_rx.u_bank.g_bank[1].g_beat[2].u_gate.u_icg      256     10      889.8    110.7
u_flit_rx.u_bank.g_bank[1].g_beat[3].u_gate.u_icg      256     14      890.6    116.2
u_flit_rx.u_bank.g_bank[1].g_beat[4].u_gate.u_icg      256     12      1019.4   136.4
u_flit_rx.u_bank.g_bank[1].g_beat[5].u_gate.u_icg      256     12      956.5    124.6
u_flit_rx.u_bank.g_bank[1].g_beat[6].u_gate.u_icg      256     13      987.6    125.4
u_flit_rx.u_bank.g_bank[1].g_beat[7].u_gate.u_icg      256     12      980.4    122.7
====================================================== ======= ======= ======== ========

4 Not checked
=============

The partial sign-off left out the function checks, equivalence, the
crossings, the decks and the own checks. The shift-mode figures of this
layout are not sound, since nine copies of the core_clk mux carry no pclk.
