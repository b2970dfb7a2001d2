.. ==========================================================================
.. r44_signoff_aligner.rst
.. Sign-off of both levels with the mended aligner
.. ==========================================================================

===================================================
r44 Sign-off of both levels with the mended aligner
===================================================

``make signoff RUN=r44 SIGNOFF_ARGS=--release THREADS=8`` ran from a clean
checkout of commit 67851ae and rebuilt both levels from synthesis to GDS,
then ran the sign-off with the release bars and every own report, check
and view of each level. The verdicts were:

::

  SIGNOFF PASS lle_port: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL lle_port_d8 (not signed off): 29 passed; failed: goals;
    not applicable: frozen, antenna, rebuilt, levels

lle_port_d8's goals check failed on its cell area alone, 11,548.1 um2
against 11,375.8 um2, an item of signoff/pending that the release bars do
not accept. The record check passed at both levels, with the figures that
run r43 renewed. Every own check of lle_port passed, each damaged input
failing, with one item open: four hold-buffer classes above release 1.1.
Every own check of lle_port_d8 passed in the same way, with two items
open: three hold-buffer classes above release 1.1 and 73,918 placed cells
against its limit of 73,596. The fixed part of the Nak-to-replay loop is
15 core cycles at both levels, on the RTL and on the final netlist.

The main figures are given in the following table.

=================================== ============== ===============
Figure                              lle_port       lle_port_d8
=================================== ============== ===============
Synthesized cells                   61,705         64,820
Placed cells                        70,059         73,918
Cell area                           11,170.4 um2   11,548.1 um2
Power, TT                           78.247 mW      79.383 mW
Setup slack, func SS                +68.9 ps       +32.8 ps
Hold slack, worst                   +7.8 ps        +2.8 ps
Lane budget B + c + 2r + d          160.1 ps       342.0 ps
Skew at the pins, any bit offset    2.51 ns        4.33 ns
Wire length                         629,411 um     641,916 um
=================================== ============== ===============

lle_port's sign-off passed with the release bars, so commit 67851ae is
release 1.4 of lle_port. The generated documents, the Gray-bus and
Nak-latency reports, the unit sizes and the pictures of both levels were
taken from this run.
