.. ==========================================================================
.. r23_spare_cells.rst
.. First layout with spare cell groups
.. ==========================================================================

======================================
r23 First layout with spare cell groups
======================================

Run r23 is the first layout of the release 1.2 function with spare cell
groups for metal-only changes (lle_port Specification, section 8.6), at
commit 4883c32, from synthesis to GDS at 8 threads. Global placement and
its legalization became a stage of their own, the spare stage fixed one
group on each tile of at most the 20 um reach that holds a register, and
the place stage repaired and legalized around the groups. The spare stage
printed:

::

   spares: 81 groups, 81 on tiles and 0 added, 1296 cells, 145.3 um2
   spares: groups by domain capture 6 core 59 lane0 4 lane1 4 lane2 4 lane3 4
   spares: lane_rx0     985 registers, farthest  18.1 um from a group, ...
   spares: flit_rx     5384 registers, farthest  18.1 um from a group, ...
   spares: script_seq   129 registers, farthest  14.8 um from a group, ...

Two trials that fixed the groups after the scan stage, ahead of global
placement, were set aside before this run. In the first a flit_tx register
ended 20.0 um from its nearest group, and in the second global routing
overflowed below the notch corner (specification, section 8.6).

1 Results
=========

The layout routed with no overflow, no routing violation and no antenna
violation. The spare report passed 21 of 21 items, with the farthest
register of every unit 14.8 to 18.4 um from a complete group, and each of
its three damaged inputs failed it. The clock, scan, utilization, Gray and
threshold reports passed, as did the floorplan check (63 items) with its 8
damaged floorplans, the scan shift through 21 chains, and the equivalence
of the placed netlist with the RTL, which compares outputs with registers
free, so the spare flops play no part in it.

``signoff run signoff/lle_port.toml --only
structure,equiv,rtl,crossings,constrained,clocks,slack,placement`` passed
its eight checks. No check took a spare as an unmatched, unclocked or
badly driven register, so the configuration has no entry for them. The
items that could have named them read:

::

   constrained clock/func: 0 register clock pins have no clock   (shift likewise)
   constrained registers: 0 registers are clocked in no mode
   equiv registers: 13393 of 13393 registers' next states proved equal
   structure: 0 unlisted constant outputs, 0 unlisted undriven nets and pins

The 13,393 registers are those of the synthesized netlist. The 81 spare
flops are not among them, nor among the clock sinks.

The hold-buffer report failed one target:

::

   PASS  pipe_inputs: 776 hold buffers on the PIPE inputs, limit 850, 2547 in the reference
   FAIL  other_classes: 2 classes above the reference: pclk,pclk,D 1 (reference 0); pclk,core_clk,D 138 (reference 129)
   PASS  placed_cells: 69172 placed cells with 1296 spares, limit 70300

The figures are compared with the release 1.2 layout (r22) in the
following table.

============================= ============ ============
Figure                        r22          r23
============================= ============ ============
Placed cells                  67,926       69,172
Placed cells without spares   67,926       67,876
Spare cells, area             none         1,296, 145.3 um2
Hold buffers                  1,196        1,170
pclk, core_clk, D             123          138
Cell area                     10,722.5 um2 10,864.4 um2
Setup slack, func SS          +58.2 ps     +60.6 ps
Hold slack, worst             +6.4 ps      +6.2 ps (shift, FF)
============================= ============ ============

2 Diagnosis
===========

The pclk to core_clk class holds the shift-mode paths from the APB
bridge's pclk registers into the core registers of the bridge. At the
fast corner in shift mode the core registers of the bridge arrived at
178.3 to 186.2 ps and the bridge's pclk registers at 168.9 to 171.4 ps,
against 172.6 to 176.8 and 162.3 to 164.1 ps in r22. The latest were the
``command_staging`` registers at the left edge above the script SRAM
pair, where group core_21 was placed because its tile's centre lies in
the SRAM pair and its pin channel. That group may have moved their leaf
buffers, which was not shown. The test clock balance chose the same pclk
delay as in r22 and estimated 198 crossing buffers left, against 155.

The balance chooses each domain's shift-mode delay for the least total of
estimated crossing buffers, while the target holds every class to its
count in release 1.1. Its estimate counted each endpoint's need in delays
of the balance buffer, about 8 ps at the fast corner, where the repair
mends most crossing endpoints with one delay cell of up to 39 ps. So the
APB inputs into pclk registers, with needs of several such delays, held
the pclk delay down, while the repair later gave them 47 buffers, under
their 110 in the reference. Run record r24 follows this.

3 Not checked
=============

Power was not measured by the sign-off on this layout. The layout tool at
TT with default activity read 90.274 mW against 89.547 mW on r22's final
layout. The function, decks and views were not run.
