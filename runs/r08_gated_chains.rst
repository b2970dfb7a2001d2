.. ==========================================================================
.. r08_gated_chains.rst
.. Scan chains by clock gate and ungated SRAM clocks
.. ==========================================================================

==================================================
r08 Scan chains by clock gate, ungated SRAM clocks
==================================================

In the layout of run r06 the flow placed 7,110 hold buffers. A count on
that layout traced 3,100 of them to scan inputs, and 3,061 of those sat on
the 4,098 scan links (of 12,551) that joined two registers behind
different clock gates of the flit banks, or a gated register and an
ungated one. Such a link meets the skew between two branches of the tree
in shift mode. The scan stage now chains the registers behind each clock
gate together, one group after the other by height, with the serpentine
order inside each group. Only 14 links cross a group boundary.

The first clean-checkout sign-off with that change (commit f6ca198) was
stopped after its equivalence check failed:

::

   FAIL  equiv        5 of 6 items passed, 650 s
           fail macros: 1 of 450 macro inputs differ from the synthesised netlist: u_flit_tx.u_replay_store.u_bank3.u_ram/clk

The tree stage hangs each SRAM clock on the net ahead of the nearest
register leaf of its domain. With the new placement that leaf was a
branch behind a flit bank clock gate, so replay bank 3 would have been
clocked only while that gate was on. The stage now takes only leaves
whose path to the root passes no clock gate, and bank 3 moved to a
core_clk leaf 43.6 um away. The flow's own equivalence check compares the
placed netlist, before the tree, and could not see this.

``make signoff SIGNOFF_ARGS=--record`` then ran from a clean checkout of
commit 9c1d4ce and exited 0 after 46 minutes:

::

   PASS  equiv        6 of 6 items passed, 299 s
   PASS  slack        45 of 45 items passed, 459 s
   PASS  clocks       25 of 25 items passed, 1659 s
   SIGNOFF PASS lle_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own reports and checks, the views and the proofs passed in the same
run, and every damaged input failed its check. runs/signoff.csv holds its
figures. The following table compares it with run r06.

================================ ================ ================
Figure                           r06              r08
================================ ================ ================
hold buffers                     7,110            5,088
placed cells                     75,850           73,600
cell area                        11,533 um2       11,315 um2
routed utilization of the L      61.9%            61.0%
power, workload                  80.7 mW          80.4 mW
setup slack, func SS             +55.5 ps         +39.7 ps
hold slack, worst                +7.6 ps (shift   +3.9 ps (shift
                                 SS)              FF)
core_clk insertion, SS           321.2 ps         298.1 ps
core_clk skew, SS                54.6 ps          56.7 ps
Gray pointer delay, SS           183.2-222.6 ps   213.8-340.5 ps
Gray pointer spread, SS          15.3-27.1 ps     9.9-32.5 ps
================================ ================ ================

The change removed about 2,000 buffers and 218 um2 of cells, and every
target is still met. It cost margin, as the table shows: 16 ps of setup
slack and 3.7 ps of hold slack. The hold buffers left are mostly on D
pins, where shift mode times paths between registers of different
domains that pclk then clocks together. They were not examined further.
The hold buffer counts were taken by a tracing script outside the
repository, r08's on a rebuild of the same commit whose final DEF and
netlist are identical to the clean run's.
