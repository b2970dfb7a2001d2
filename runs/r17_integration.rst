.. ==========================================================================
.. r17_integration.rst
.. Lane trees, delay cells and gates at their loads in one layout
.. ==========================================================================

==============================
r17 Integration of release 1.2
==============================

Run r17 is the first layout with every change of release 1.2, built with
``make final THREADS=8`` at commit 35be156. It decided the global route
reserves and gave the figures that runs/signoff.csv records for the
release run. Its first pass, at commit ae5a608 with the route reserves of
r16, stopped at global route.

1 Causes and changes
====================

1.1 PIPE-input hold
-------------------

The PIPE inputs are timed at the lane clock pin with a minimum input
delay of 0, so each capture register needs about its lane's insertion
delay in its data path. In r16 the lanes' trees were three to five levels
deep, their buffers strung along the region borders, because tree and
repair cells joined no region group and legalization pushed them out, and
the hold repair met the need with chains of about ten BUFx2 cells.

Each lane's tree is now a BUFx16f root buffer amid the lane's registers,
under the test-clock mux, driving one BUFx6f leaf buffer for each of 30
clusters of about 30 sinks, both in the SLVT flavour. Tree and repair
cells whose loads all lie in one lane join the lane's region before each
legalization. The 65 capture registers of each lane are fixed above their
pins in the bottom rows during global placement, and the mux at the clock
pin. The tree's floor is then about 64 ps of mean arrival at FF (mux,
root, leaf and wires), which leaves about 95 ps of need. Delay cells
(HB1xp67 to HB4xp67) go in front of each capture register, as many HB4
as the need at both corners asks, each sized down while the chain still
covers it and up again where the timed chain falls short. Two HB4 in a
chain give about 83 ps at FF, so each input takes three cells. The hold
repair of the tree, route and ECO stages may use the same cells, and it
repairs only the ends that miss its margin. At its default it also padded
ends that met the margin, which put an HB1 on every PIPE input in a first
full run and took the class to 1,103.

1.2 Clock gates
---------------

The 16 core_clk clock gates are found by their cells' clock-gate
function. Each gate's registers are split where the medians of two groups
lie more than 60 um apart, and each group gets a copy of the gate, with
the same enable, test enable and clock, at its median. The flit receive
beats split into the upper block (about 120 registers) and the bottom bar
(about 135). The gates are legalized and held firm, since the tree
builder moved free gates back to the notch floor, and each is an x4 gate:
behind the x1 gate the tree builder put a buffer ahead of each group's
leaves. The gated branches hold little of the clock power, since the
workload enables each beat's clock about 6% of the time. In a run with
the gates alone the core_clk tree above the leaves took 0.07 mW more to
feed the copies, and the total fell by 0.02 mW.

1.3 pclk balance
----------------

A tree trial without pclk's own test-clock balance took 1,354 more hold
buffers at 141 core_clk register inputs, on shift-mode paths from the
pclk registers at the fast corner, and 281 at 34 outputs, whose
shift-mode delays count from the mean arrival over every register: 3,755
hold buffers in all against 2,504 with it. The balance stays.

1.4 Global route
----------------

The first pass left six horizontal gcell edges one track over, three at
x = 109 um beside the notch floor and three at x = 22 um, y = 91 um, left
of the channel that placement now holds to 45% density. With a fifth of
the tracks in reserve on M2 and M3 and a tenth from M4 up, in place of a
quarter and 15%, both global routes ended with no overflow and detailed
routing with no violation apart from the 534 notch pin markers:

::

   [INFO GRT-9011] Tightest area (51.3, 140.2) (53.6, 142.5) um: 111% of what detailed routing can fill; 0.7% of the die is above 100%.
   route: 0 overflowed gcells in route_congestion.rpt
   route: 1 port buffers after repair on scan_en
   route: 0 overflowed gcells in route_congestion_repair.rpt
   route: 0 routing violations, 0 antenna violations

2 Figures
=========

``signoff run signoff/lle_port.toml --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained --record``
wrote runs/signoff.csv from this layout. The own reports passed, with the
hold-buffer count as below, and ``make own-checks`` passed. The figures
are compared with r15 and r16 in the following table.

=============================== ============== ============== ==============
Figure                          r15 (1.1)      r16 (baseline) r17
=============================== ============== ============== ==============
Placed cells                    71,932         70,357         68,175
Hold buffers                    3,274          3,515          1,014
Hold buffers, PIPE inputs       2,547          2,658          776
Cell area                       11,225 um2     10,979 um2     10,709 um2
Setup slack, func SS            +12.6 ps       +54.4 ps       +58.1 ps
Hold slack, func FF             +11.4 ps       +9.3 ps        +4.7 ps
Hold slack, shift, worst        +11.4 ps (FF)  +10.4 ps (FF)  +2.8 ps (SS)
Power                           80.749 mW      80.541 mW      77.669 mW
Clock network power             7.001 mW       6.967 mW       5.068 mW
Insertion, core_clk SS          287.0 ps       295.1 ps       279.5 ps
Skew, core_clk SS               23.5 ps        41.3 ps        29.2 ps
Insertion, rx_clk SS            145.3-185.3 ps 149.7-184.7 ps 116.5-117.7 ps
Insertion, rx_clk FF            87.2-109.4 ps  90.0-109.2 ps  72.7-73.6 ps
Skew, rx_clk SS                 5.1-8.2 ps     5.5-6.4 ps     5.2-7.9 ps
Gated branch wire, core_clk     not read       15,089.6 um    13,544.3 um
Gated branch reach, core_clk    not read       136.4 um       74.4 um
=============================== ============== ============== ==============

The lane trees account for most of the fall in clock power: 30 leaf
buffers a lane under one root, against 59 to 89 buffers in three to five
levels. Hold slack is thinner than in r15 and r16, at +2.8 ps in shift
mode at SS and +4.7 ps at FF, because the repair no longer pads ends that
already meet its 10 ps margin on the flow's estimates.

The hold buffers of r17 by class, with r15 beside them, are given in the
following table. Three classes stay above r15, listed in signoff/pending:
20 buffers between pclk registers, 16 of which serve only the repair's
10 ps margin at the slow corner, and three more on scan paths.

================================= ======= ======
Class                             r15     r17
================================= ======= ======
input port, rx_clk0-3, D          2,547   776
core_clk, core_clk, SRAM input    182     78
core_clk, core_clk, SI            43      45
pclk, core_clk, D                 129     25
input port, pclk, D               110     18
pclk, pclk, D                     0       20
core_clk, core_clk, D             28      6
rx_clk0-3, core_clk, D            148     25
every other class                 87      21
================================= ======= ======

3 Not checked
=============

The run checked no function, equivalence, crossings or decks: those come
with the release run. The stage checks of the lane tree step stop the
flow on a missing mux or register, and no damaged input was run through
them.
