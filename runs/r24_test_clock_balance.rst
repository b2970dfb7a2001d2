.. ==========================================================================
.. r24_test_clock_balance.rst
.. Test clock balance held to the hold buffer classes
.. ==========================================================================

==================================================
r24 to r28 Test clock balance and hold buffer classes
==================================================

On the first layout with spare cells (run r23) two classes of hold
buffers stood above release 1.1: pclk to core_clk D with 138 against 129,
and pclk to pclk D with 1 against none. Runs r24 to r28 tried to bring
every class back within release 1.1 on the same placement. Each rebuilt
the layout from the clock tree stage to GDS at 8 threads and ran
``make hold-buffers``. Placement and the spare groups were those of r23
throughout.

1 Changes
=========

In shift mode pclk clocks every domain through the test-clock muxes, and
the tree stage delays each domain's entry with buffers. Until r23 it chose
the delays for the least total need of the crossing endpoints, counted in
delays of the balance buffer (about 8 ps at the fast corner). The repair
then mends most crossing endpoints with one delay cell of up to 39 ps, so
the APB inputs into pclk registers, each with a need of several balance
buffer delays, held the pclk delay down, while the repair gave them 47
buffers, under their 110 in release 1.1.

r24
   An endpoint short of the margin counts once, and the endpoints short
   are kept by launch domain, capture domain and endpoint kind. A mix
   that leaves a class above 85% of its release 1.1 count loses to any
   that keeps every class within it. The PIPE inputs are held to their
   own limit of 850, a quarter for each lane.

r25
   As r24, and a class with no buffers in release 1.1 also counts the
   endpoints within a guard of 10 ps above the margin, since the repair
   after global routing pads ends that the tree stage's estimate left
   just above it.

r26
   As r25 with a guard of 25 ps.

r27
   As r25, and the electrical repair of the tree stage runs ahead of the
   balance instead of after it. It buffers long input nets, such as a
   scan input's from the left edge to a lane, and shortens their delay at
   the fast corner, which r25's balance had not seen.

r28
   As r27, and the stage after routing takes out each hold buffer with no
   other hold buffer ahead of or behind it whose every end keeps the
   margin without its delay, in every scene on the routed wires, before
   its hold repair.

The balance printed in r27, for pclk and for lane 3:

::

   cts: pclk     11 +  0 balance buffers from   98.9 ps slow,   59.9 ps fast, 177 to 35 of 1668 crossing endpoints short
   cts: rx_clk3   0 +  2 balance buffers from  202.0 ps slow,  141.4 ps fast, 71 to 2 of 1666 crossing endpoints short
   cts: pclk     shift arrival  348.0 ps slow,  198.6 ps fast
   cts: core_clk shift arrival  295.3 ps slow,  192.4 ps fast

2 Results
=========

The classes above release 1.1 and the hold buffers of each run are given
in the following table. r23 is the starting point.

===== ============ ===========================================================
Run   Hold buffers Classes above release 1.1 (reference)
===== ============ ===========================================================
r23   1,170        pclk,core_clk,D 138 (129); pclk,pclk,D 1 (0)
r24   1,043        input port,rx_clk1,SI 1 (0); the same for rx_clk2 and rx_clk3
r25   1,041        input port,rx_clk2,SI 2 (0)
r26   1,117        core_clk,pclk,D 12 (7); pclk,pclk,D 18 (0); rx_clk3,core_clk,D 18 (17)
r27   1,057        pclk,pclk,D 2 (0)
r28   1,060        pclk,pclk,D 4 (0)
===== ============ ===========================================================

The balance moved pclk about 17 ps later at the fast corner in r24 to r27
(198.6 ps against 181.8 in r23), and pclk to core_clk D fell to 1 to 3
buffers. The lanes went later too in r24 and r25 (up to 215 ps), and their
scan inputs from the left edge then needed a buffer each at the chain
heads. The guard of r25 kept three of the four lanes clear. In r26 the
guard took in 93 core_clk outputs, a class with no row in the reference,
which pulled pclk later again (208.3 ps) and the lanes earlier, and three
other classes grew. In r27 the scan inputs are buffered before the balance
reads them and no lane class is left. Its two pclk to pclk buffers sit on
the D pins of ``u_apb_regs.u_apb_slave.command_wdata[0]`` and ``[2]``, and
the report finds that neither end needs them on the final wires (need
"spare", at the slow corner). The repair put them in for the APB input
paths into the same pins, a class 41 buffers under its reference. In r28
seven buffers were taken out, the repair that followed put in ten, and the
class rose to 4. That step was dropped.

The layout of r27 is kept (commit 445a679). Its other figures are in run
record r29. The class target stays open in signoff/pending with r27's
figure.

3 Not checked
=============

Only the hold-buffer report ran on r24 to r28. No sign-off ran on them,
and the flow's own route-stage hold at the fast corner in shift mode was
read only for r27 (+5.3 ps before the sign-off's extraction).
