.. ==========================================================================
.. r13_signoff_against_record.rst
.. Sign-off at the frozen outline, compared with the record
.. ==========================================================================

============================================================
r13 Sign-off at the frozen outline against the record of r08
============================================================

``make signoff RUN=r13`` ran from a clean checkout of commit 52aca45, which
holds the frozen outline, the SRAMs and block pins on their tracks, the
capture channel, the test-clock balance at both corners and a placement
density of 0.62 (run records r09, r10 and r12). It ran without
``--record``, so the record check compared the run with runs/signoff.csv
of r08.

1 Sign-off
==========

Every check passed except the record, which flagged two of its 17
figures:

::

   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.061383, recorded as 0.03966 (within 0.02)
           fail wire_length_um: 6.2267e+05, recorded as 6.0154e+05 (within 1.2e+04)
   SIGNOFF FAIL lle_port (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Both moves are understood. Setup slack rose by 21.7 ps: with 1,800 fewer
hold buffers on the paths into the SRAMs and between the domains, and the
SRAM clocks no longer 35 ps behind their registers, the worst path at the
slow corner is shorter (run record r12). Wire length grew by 3.5%: the
lower placement density spreads the bottom bar, and the traffic round the
notch corner now runs through the capture channel (run record r10). The
die area goal (33,004.2 um2) and every other figure lay within 2% of r08.

The following table compares the main figures of the two sign-offs.

============================= ============== ==============
Figure                        r08            r13
============================= ============== ==============
setup slack, func SS          +39.7 ps       +61.4 ps
hold slack, worst             +3.9 ps (FF)   +11.4 ps (FF)
placed cells                  73,600         71,800
cell area                     11,314.8 um2   11,210.0 um2
wire length                   601,542 um     622,668 um
power at the workload         80.45 mW       80.69 mW
static IR drop, worst rail    1.69%          1.74%
global route overflow         334 edges      0
hold buffers                  5,088          3,277
============================= ============== ==============

2 Own checks
============

The floorplan check passed 63 of 63 items, and every damaged floorplan
failed it. The clock, utilization, Vt and Gray reports passed (core_clk
insertion 286.9 ps and skew 23.5 ps at SS, Gray pointer delays of 221.5
to 267.7 ps and spreads of 5.4 to 12.6 ps at SS). The scan report failed
one item:

::

   FAIL  chain 20: 178 flops in pclk, domains {}, expected pclk

The chain is whole, but the pclk registers now hang behind the new port
buffer, the balance buffers and the tree, more than the 16 cells that the
clock-domain search (domain_of) followed. The hold buffer count
failed for the same reason (269 of 3,277 buffers on APB registers not
classed). The search now follows up to 64 cells (commit fd3ad0f). With
it, the scan report passed 23 of 23 items and the count classed all
3,277 buffers on this layout. The make chain had stopped at the report,
so the rest of ``make signoff`` was run by hand in the same checkout: the
damaged report cases, the own checks on the final netlist (Nak latency,
four-state reset outputs, scan shift, aligner reset, and the skew runs
with the routed crossing delays, all six passing at 3.00 ns of skew),
the views and their check (55 of 55), the formal proofs, the pictures and
the report documents all passed, and every damaged input failed its
check.

3 Record
========

The figures were then written to runs/signoff.csv by a run of the
sign-off of its own on the layout of r13 (``signoff run --record``), and
the release run compares with them.
