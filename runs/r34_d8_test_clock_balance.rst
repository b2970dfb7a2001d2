.. ==========================================================================
.. r34_d8_test_clock_balance.rst
.. The derivative's test clock balance held to the hold buffer classes
.. ==========================================================================

=========================================================
r34 and r35 The derivative's test clock balance
=========================================================

lle_port_d8 release 1.0 (run r33) left two classes of hold buffers above
release 1.1's reference table, both into lane 2 in shift mode at the fast
corner: input port to rx_clk2 SI with 1 buffer against none, and input
port to rx_clk2 asynchronous reset with 4 against 3. Runs r34 and r35
changed the test clock balance of the derivative alone, by settings of its
level file, and each rebuilt its layout from synthesis to GDS at 8 threads
(``make LEVEL=lle_port_d8 THREADS=8 final hold-buffers``), in about 5
minutes. The layout of release 1.0 was first rebuilt the same way from a
clean clone of commit 2793071: its placed cells (72,261), hold buffers
(1,046) and classes were those of r33.

1 Cause
=======

The tree stage's log of release 1.0 gives the balance of lane 2:

::

   cts: rx_clk2   2 +  1 balance buffers from  199.7 ps slow,  138.5 ps fast, 60 to 3 of 1722 crossing endpoints short
   cts: rx_clk2  0 to 0 endpoints over the class budgets, short by class: port>rx_clk2 async reset 2, rx_clk2>core_clk D 1
   cts: rx_clk2   2 +  0 balance buffers from  288.7 ps slow,  188.0 ps fast, 8 to 3 of 1707 crossing endpoints short

The balance moved lane 2 from 138.5 to 207.2 ps at the fast corner in
shift mode, so that fewer lane-to-core paths fell short, and read the
asynchronous reset class as within its budget: 2 endpoints against 85% of
3. The reference table counts cells, and the repair gave rx_rst_n2 two
delay cells on the port's net (HB3xp67 and HB2xp67, 47 ps at the fast
corner) and one more at each write-side synchronizer register, 4 in the
class. The removal path of rx_rst_n2 reads, on the final wires, the
capture clock at 219.7 ps against the port delays' reference of 178.6 ps,
8 ps of uncertainty and 24.5 ps of removal time. The SI endpoint, the
head of lane 2's chain from scan_in[18], lay outside the guard when the
balance read it, and the setup repair that followed the balance resized
10,416 cells (6,283 of them to another threshold), after which the hold
repair of the tree stage gave it an HB1xp67.

2 Changes
=========

r34
   A class counts the repair's delay cells in place of its endpoints: an
   endpoint's need over a step of 2.5 delays of the regular balance
   buffer (an HB2xp67 of about 19 ps at the fast corner in shift mode),
   rounded up, and the endpoints of one input port once, at their largest
   need, since the cells on the port's net serve them all
   (HOLD_BALANCE_STEP). The tree stage's setup repair runs ahead of the
   balance, so that the balance reads the slack that the hold repair sees
   (BALANCE_AFTER_SETUP_REPAIR). The repair's work does not depend on the
   balance, whose buffers sit on the test-clock inputs of the muxes.

r35
   As r34, and a domain whose buffers, as placed, leave a class over its
   budget takes its last buffer back while that brings the classes over
   their budgets down (BALANCE_BACKOFF). A round of the balance can only
   add delay, and in r34 the two buffers of lane 3's second round delayed
   more than its estimate, so that its third round read one class over
   its budget that it could not mend.

lle_port's level file keeps the balance of release 1.3 (step 0, setup
repair after the balance, no backoff), and its layout is unchanged.

3 Results
=========

The balance printed for lane 2 in r34 and for lane 3 in r35:

::

   cts: rx_clk2   1 +  0 balance buffers from  199.7 ps slow,  138.6 ps fast, 57 to 7 of 1733 crossing endpoints short
   cts: rx_clk3  one balance buffer taken back, 1 to 0 over the class budgets: port>rx_clk3 async reset 2, rx_clk3>core_clk D 6

The figures of each run are given in the following table, from the flow's
logs and the hold-buffer report.

=================================== ============== ============== ==============
Figure                              r33            r34            r35
=================================== ============== ============== ==============
Classes above release 1.1           port,rx_clk2,  port,rx_clk3,  none
                                    SI 1 (0);      SI 1 (0)
                                    port,rx_clk2,
                                    async reset
                                    4 (3)
Hold buffers                        1,046          1,059          1,059
Balance buffers                     34             30             29
Shift arrival, rx_clk2 fast         207.2 ps       157.5 ps       157.5 ps
Shift arrival, rx_clk3 fast         211.4 ps       211.4 ps       200.0 ps
rx_clk2 to core_clk D buffers       2 (78)         14 (78)        14 (78)
Setup after routing, SS             +38.6 ps       +50.2 ps       +45.7 ps
Hold after the post-route stage, FF +10.3 ps       +10.5 ps       +10.5 ps
Movable cell area                   11,218.6 um2   11,209.7 um2   11,209.4 um2
Placed cells                        72,261         72,222         72,216
=================================== ============== ============== ==============

In r35 every class is within release 1.1's count, and the hold-buffer
report passes all four items. Lane 2 now reaches its registers 36 ps
earlier in shift mode at the fast corner, and the lane-to-core class that
the later arrival had spared takes 14 buffers, within its 78 in the
reference. The asynchronous reset class of lane 0 stands at its count, 4
against 4. The setup figures differ with the new placement of repair
cells; no path was traced for them.

4 Recorded sign-off figures (r36)
=================================

The layout of r35 was read by ``signoff run signoff/lle_port_d8.toml
--only placement,routing,power,slack,size --record`` to renew the
derivative's rows of runs/signoff.csv ahead of the release run, in 6.6
minutes. Every check that ran passed:

::

   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  slack        45 of 45 items passed, 232 s
   PASS  routing      5 of 5 items passed, 365 s
   PASS  power        8 of 8 items passed, 392 s
   figures: synth_cells=63934 die_area_um2=33526 core_area_um2=32718 cell_area_um2=11363 wire_length_um=6.2076e+05 power_mw=78.768 period_ns=1 setup_slack_ns=0.04658 hold_slack_ns=0.008653

Against r33 the cell area fell from 11,371.9 to 11,362.7 um2, the power
rose from 78.763 to 78.768 mW, setup at SS rose from +41.4 to +46.6 ps
and hold from +7.9 to +8.7 ps.

lle_port was built from synthesis to GDS at 8 threads from clean clones
of commit 2793071 and of the commit with the level settings: the two
final DEFs compare equal.

5 Not checked
=============

No sign-off ran on r34.
