.. ==========================================================================
.. r12_hold_buffers.rst
.. Hold buffers counted by class and cut at their causes
.. ==========================================================================

===================================
r12 Hold buffers counted by cause
===================================

1 Count
=======

``make hold-buffers`` (``flow/report_holdbuffers.tcl``) loads a layout with
its parasitics in all four scenes and follows every cell that the hold
repair added (named hold<N>) to the endpoints it reaches. Each buffer is
counted once, for the endpoint and scene that need the largest share of
the buffers' delay on the worst hold path. The launch domain is that of the
path's startpoint, the capture domain the functional clock of the
endpoint's register. The script also takes the buffers' delay off the path
and sorts the endpoint into three groups: it would fail hold without them
(needed), it would meet hold but not the repair's 10 ps margin (margin), or
it would meet both (spare). A buffer that cannot be classed fails the
count, which the damaged case ``report_holdbuffers_open_output`` shows in
``make reports-fault``.

On r08's final layout, copied from the build of commit 9c1d4ce, the count
classes all 5,088 buffers. 3,809 are needed, 586 serve the margin and 693
are spare. The tree stage placed 3,980 hold buffers and the route stage
1,152, and the route stage's setup repair took some of them out again.

2 Causes and changes
====================

2.1 Estimates of the test-clock wires
-------------------------------------

In shift mode pclk runs from its port on the left edge over some 240 um of
wire to the five test-clock muxes. Placement and global route estimates,
made from the platform's plain wire values, timed that wire 35 to 50 ps
later than extraction did. The tree stage balanced the domains, and both
stages repaired hold, on arrivals that the routed layout did not have. The
following table gives the mean shift-mode arrival of the core registers on
r08's tree database and final layout.

========================================= ============ ============
Parasitics                                Slow (ps)    Fast (ps)
========================================= ============ ============
Placement estimate, plain wire values     370.6        244.3
Global route estimate, plain wire values  357.2        221.9
Placement estimate, extraction rules      322.0        200.0
Global route estimate, extraction rules   316.3        195.1
Extraction of the routed layout           321.4        198.6
========================================= ============ ============

The stages behind the tree now estimate with the extraction rules (commit
fc830b6). The tree itself is still built on the clock wire values of
``CLOCK_WIRE_LAYER``, so the tree is unchanged.

2.2 Test clock balance
----------------------

r08's balance measured 40 registers a domain at the slow corner and added
regular-threshold buffers until the means met. The pclk port, with its
40 fF net, had a slew of 174 ps at the slow corner and 68 ps at the fast
one, and the first cell of each entry scaled by more than two between
corners, against 1.6 for the trees. On r08's extracted layout the pclk
registers arrived 47 ps after the core registers at the slow corner and
18 ps before them at the fast one.

The tree stage now puts a strong buffer at the pclk port. For each domain
it then chooses a mix of low and regular threshold buffers at the entry
from the shift-mode hold paths that cross into and out of the domain, at
both corners, counting only the buffers that their endpoints would not
take in the functional mode anyway. The stage logs each choice:

::

   cts: pclk      9 +  1 balance buffers from  114.8 ps slow,   73.7 ps fast, hold shortfall 1177 to 59 buffers at 1649 crossing endpoints
   cts: rx_clk1   1 +  2 balance buffers from  218.0 ps slow,  147.2 ps fast, hold shortfall 107 to 3 buffers at 1767 crossing endpoints
   cts: 22 test clock balance buffers

The following table gives the mean shift-mode arrivals on the extracted
final layouts.

========== ===================== =====================
Domain     r08 slow / fast (ps)  r12 slow / fast (ps)
========== ===================== =====================
core_clk   321.4 / 198.6         302.3 / 197.9
rx_clk0    302.3 / 175.2         309.1 / 192.4
rx_clk1    295.7 / 175.0         311.5 / 195.5
rx_clk2    307.3 / 185.0         304.0 / 194.9
rx_clk3    338.1 / 200.7         328.2 / 208.2
pclk       368.2 / 181.1         339.5 / 195.8
========== ===================== =====================

2.3 SRAM clocks
---------------

Each SRAM hung on the net ahead of its nearest ungated leaf through a
BUFx4 placed beside the leaf buffer, which drove up to 44 um of wire. The
SRAMs' clocks arrived 35 ps after the core registers at the slow corner
(268.3 ps against 233.5 ps), and the SRAM's hold time is 50 ps. The SRAM
buffer is now a BUFx12f. Where the SRAM still trails its leaf's registers,
the buffer moves one level up the tree if that brings it closer at the
worse corner. On the final layout the SRAMs arrive at 233.2 ps against
234.0 ps for the core registers (slow corner). An earlier SRAM clock
takes time from the paths into the SRAMs, but their worst setup slack at
the slow corner rose from 48.0 ps in r08 to 96.0 ps, because fewer hold
buffers sit on them.

2.4 Classes that stay
---------------------

The PIPE inputs keep the largest class. The specification times them at
the clock pin with a minimum input delay of 0, so each bit needs a data
delay of the lane tree's insertion plus 8 ps uncertainty and the hold
time, about 110 ps at the fast corner. With buffers of 11 to 15 ps that
takes about 7.5 buffers a bit, 1,950 at the tree stage. Delay cells
(HB1xp67 to HB4xp67, 35 ps for the area of a BUFx4 at the fast corner) are
kept out by ``DONT_USE_CELLS`` and were not tried. A shallower lane tree was
not tried either.

The route stage still adds some 1,200 buffers where global-route slack
falls a few ps under the 10 ps margin. 632 of them sit on the capture
stream outputs in shift mode, whose port delays count from the mean
register arrival. On the final layout 605 of those 632 endpoints meet the
margin or more without them. The tree stage does not see these outputs
under the margin: after the balance it reads the shift constraints again,
but its repair still ended at +10.2 ps in shift mode, and a fresh read of
its database times ``cap_data[253]`` at +4.6 ps against a register of
rx_clk3. The cause was not found.

3 Result
========

The layout was rebuilt from synthesis with ``make cts route eco final``
(THREADS=4) at commit 962778f. Synthesis and placement are unchanged. The
following table gives the count by class, as buffers with needed, margin
and spare in brackets.

========================== ======================= =======================
Class                      r08                     r12
========================== ======================= =======================
PIPE inputs                2,677 (2,677/0/0)       2,448 (2,448/0/0)
pclk to core_clk D         642 (340/263/39)        147 (3/35/109)
rx_clk to core_clk D       595 (113/213/269)       61 (47/8/6)
SRAM inputs                670 (469/37/164)        181 (93/65/23)
Input ports to pclk D      174 (139/8/27)          96 (82/9/5)
Output ports               69 (0/0/69)             632 (27/251/354)
Scan inputs                102 (23/40/39)          60 (22/24/14)
Asynchronous resets        38 (35/0/3)             34 (30/4/0)
Same domain D              114 (8/25/81)           22 (7/8/7)
Other                      7 (5/0/2)               2 (0/2/0)
Total                      5,088                   3,683
Tree stage / route stage   3,980 / 1,152           2,475 / 1,208
========================== ======================= =======================

The following table gives the flow's figures on the extracted routed
layout (the ECO stage found nothing to repair) and the own reports.

================================ ================ ================
Figure                           r08              r12
================================ ================ ================
setup WNS, func slow             +33.4 ps         +39.5 ps
setup WNS, func fast             +281.6 ps        +285.9 ps
setup WNS, shift slow / fast     +4379 / +4754 ps +4294 / +4741 ps
hold WNS, func slow / fast       +35.0 / +8.9 ps  +23.4 / +10.4 ps
hold WNS, shift slow / fast      +9.9 / +8.9 ps   +23.4 / +10.4 ps
cells (own Vt report)            73,600           72,195
hold buffers                     5,088            3,683
core utilization                 61.0%            60.5%
core_clk insertion / skew, SS    298.1 / 56.7 ps  275.3 / 39.9 ps
rx insertion, SS                 143.4-186.3 ps   145.5-187.3 ps
Gray pointer delay, SS           213.8-340.5 ps   178.0-212.6 ps
================================ ================ ================

Every own report (clocks, utilization, Vt, Gray, scan) passed. The
sign-off's slack and electrical checks were run on this layout alone
(``--only slack,electrical``) and passed:

::

   PASS  electrical   13 of 13 items passed, 447 s
   PASS  slack        45 of 45 items passed, 450 s
   figures: period_ns=1 setup_slack_ns=0.051191 hold_slack_ns=0.008802

The following table gives that run's worst slack in each scene, against
r08's sign-off.

=========== ================ ================ ================ ================
Scene       r08 setup (ps)   r12 setup (ps)   r08 hold (ps)    r12 hold (ps)
=========== ================ ================ ================ ================
func SS     +39.7            +51.2            not recorded     +24.4
func TT     not recorded     +212.8           not recorded     +15.2
func FF     not recorded     +295.3           +9.4             +9.9
shift SS    +4390            +4331            not recorded     +19.3
shift TT    not recorded     +4603            not recorded     +15.2
shift FF    not recorded     +4754            +3.9             +8.8
=========== ================ ================ ================ ================

4 Not checked
=============

No full sign-off was run, so power, IR drop, equivalence, DRC, LVS, the
views and the proofs are open on this layout. The route stage's overflow
was read only from its log (343 gcell edges at the end of global route,
all with free tracks).

5 With the capture channel
==========================

The layout of run r13 joins these changes with the frozen outline, the
capture channel and a placement density of 0.62 (run record r10). The
count of ``make hold-buffers`` on its final layout is given in the
following table, with the classes of section 3 (the count ran with the
domain search of commit fd3ad0f, which follows the pclk registers behind
their port buffer).

========================== =======================
Class                      r13
========================== =======================
PIPE inputs                2,547 (2,547/0/0)
pclk to core_clk D         129
rx_clk to core_clk D       151
SRAM inputs                182
Input ports to pclk D      110
Output ports               0
Scan inputs                66
Asynchronous resets        55
Other                      37
Total                      3,277 (2,841/168/268)
========================== =======================

The capture registers now sit beside their pins in the channel, so the
capture outputs need no buffer in shift mode. The full sign-off of r13
passed its slack check with +61.4 ps setup (func SS) and +11.4 ps hold
(FF, both modes).
