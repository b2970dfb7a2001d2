.. ==========================================================================
.. r06_signoff_pass.rst
.. Clean-checkout rebuild and passing sign-off
.. ==========================================================================

=======================================
r06 Clean-checkout rebuild and sign-off
=======================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
70735bd. It rebuilt every stage from synthesis to GDS (about ten
minutes), ran the whole sign-off (30 minutes), the own reports, the own
checks on the final netlist, the hand-off views with their check and the
formal proofs, and exited 0 after 46 minutes. It recorded its figures in
runs/signoff.csv, which run r08 has since renewed.

Three changes since run r05 were in it. The tree, route and ECO stages
lift case analysis on scan_en and test_mode around repair_design, which
removed the slew misses of r05. The lane aligner starts its SKP search
only once three words taken since reset fill its window (three flops a
lane), because a new unit test showed a lock on words from before a lane
reset and a four-state netlist simulation went unknown from the first
flit. The bench now sweeps the Nak verdict over every wait and makes the
lanes that overflowed take the full skew.

The sign-off ended as follows:

::

   PASS  placement    4 of 4 items passed, 68 s
   PASS  electrical   13 of 13 items passed, 517 s
   PASS  slack        45 of 45 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 1393 s
   PASS  clocks       25 of 25 items passed, 1798 s
   SIGNOFF PASS lle_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures are given in the following table, against run r03.

=============================== ================ ================
Figure                          r03              r06
=============================== ================ ================
setup slack, func SS            +40.5 ps         +55.5 ps
setup slack, shift SS           +4.20 ns         +4.34 ns
hold slack, worst               +10.7 ps (FF)    +7.6 ps (shift SS)
synthesized cells               62,414           62,483
placed cells                    77,239           75,850
IR drop, worst rail             1.69%            1.69%
power, workload                 80.4 mW          80.7 mW
mutants caught                  28 of 30         29 of 30
=============================== ================ ================

The own reports and checks on the final layout read as given in the
following table.

=================================== ========================== ==========
Report                              Result                     Limit
=================================== ========================== ==========
core_clk insertion, SS              321.2 ps                   350 ps
rx_clk insertion, SS                156.5 to 187.6 ps          350 ps
core_clk skew, SS                   54.6 ps                    80 ps
rx_clk skew, every corner           3.4 to 6.8 ps              80 ps
pclk skew, every corner             1.2 to 1.4 ps              80 ps
Gray pointer delay, SS              183.2 to 222.6 ps          600 ps
Gray pointer spread, SS             15.3 to 27.1 ps            100 ps
utilization of the L                61.9%                      65%
SLVT share                          3.8% of 75,850 cells       28%
core chains                         596 to 597 flops           10%
Nak fixed part, RTL and netlist     15 on every retry          16
Nak waits seen, nak_replay run      0 to 9                     0 to 9
scan shift, final netlist           21 chains, 0 failures      0
aligner reset cases                 140 passed                 140
hand-off views                      38 checks passed           all
=================================== ========================== ==========

Each own check failed on its damaged input in the same run, and the
damaged-design cases of the layout reports (added to make signoff after
this run) failed as expected when run on the same build. The Nak netlist
runs of this run started from random two-state values. They run in four
states from commit 2ce8a0f on, and passed so in run r07.

After the run, the ECO stage was changed to give its copied database the
current time, because make took the copy as out of date and reran the
stage on every later target, and make signoff gained the damaged-design
cases of the layout reports. ``make signoff`` from a clean checkout of
commit 018da85 (run r07) then passed again in 43 minutes, with the same
sign-off figures (runs/signoff.csv unchanged), the same own reports, the
report cases failing as expected, and the Nak netlist runs in four states.

Not checked here: the SRAM timing rests on their typical-only view, and
IR drop and power on 4 mW per SRAM. The shift mode still costs about
5,700 hold buffers at the tree stage, most of them on scan inputs of
clock-gated registers.
