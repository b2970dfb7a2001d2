.. ==========================================================================
.. r20_stage_guards.rst
.. Stage checks of the clock tree scripts on damaged inputs
.. ==========================================================================

============================================
r20 Stage checks of the clock tree scripts
============================================

Run r20 made each stage check in flow/lane_clocks.tcl and
flow/clock_gates.tcl fail on a damaged input. It ran at commit 711a0c2
with the changes of section 1, at ``THREADS=4``. ``make place`` built the
placed database, and every damaged run started from a copy of it, or of
the scan database for the place stage, in a build folder of its own, so
the real build stayed good. Each damage was made with odb edits in
OpenROAD on a copy of the database, which then went through the stage's
own make recipe.

1 Changes
=========

Two clock gate checks passed a real fault. The output check
counted the gate's output pins, and every ASAP7 integrated clock gate has
exactly one, so a gate with a disconnected output passed it. The check now
also requires that the output is connected to a net, and its message says
which fault was found. The load check took the pin position from
``getAvgXY``, which ignores the placement status, so it passed an
unplaced register. It now also requires that the load instance is placed.
In flow/lane_clocks.tcl the output of a lane's test-clock mux is likewise
taken only when it is connected to a net.

Three damaged inputs of section 3 were also run through the unchanged
scripts of commit 711a0c2, with the results in the following table.

.. list-table::
   :header-rows: 1

   * - Damage
     - Unchanged scripts
     - Changed scripts
   * - Clock gate output disconnected
     - Tcl error ``invalid command name "NULL"``
     - ``has an unconnected output``
   * - Clock gate load set unplaced
     - stage finished and wrote 4_cts.odb, the register placed again where
       it stood
     - ``no place for ...``
   * - rx_clk1 test-clock mux output disconnected, core_clk mux copied
     - Tcl error ``invalid command name "NULL"``
     - ``no connected output on the test-clock mux of rx_clk1``

2 Undamaged run
===============

``make cts THREADS=4`` on the undamaged placed database passed every
check. A second clock tree run from the same database, with the scripts of
commit 711a0c2 unchanged, wrote a 4_cts.odb identical byte for byte, with
the same 108 ``cts:`` lines and the same reports, so the changes leave the
layout as it was. The log read, in part:

::

   cts: 16 core_clk clock gates, 16 copies
   cts: rx_clk0 tree of 67 buffers replaced by a root and 30 leaves over 899 sinks
   cts: rx_clk1 tree of 136 buffers replaced by a root and 30 leaves over 899 sinks
   cts: 776 delay cells on 260 PIPE inputs (HB1xp67_ASAP7_75t_R 2 HB2xp67_ASAP7_75t_R 46 HB3xp67_ASAP7_75t_R 274 HB4xp67_ASAP7_75t_R 454), hold margin short by -5.0 ps at most, setup slack 364.2 ps
   cts: slow       setup WNS     25.0 ps, TNS        0.0 ps, hold WNS     27.6 ps, TNS        0.0 ps
   cts: fast       setup WNS    287.3 ps, TNS        0.0 ps, hold WNS     10.0 ps, TNS        0.0 ps
   cts: shift_slow setup WNS   4432.1 ps, TNS        0.0 ps, hold WNS     23.8 ps, TNS        0.0 ps
   cts: shift_fast setup WNS   4803.3 ps, TNS        0.0 ps, hold WNS     10.0 ps, TNS        0.0 ps

3 Damaged inputs
================

The damaged runs are given in the following table. The rx_clk1 lane and
the clock gate ``u_flit_rx.u_bank.g_bank[0].g_beat[0].u_gate.u_icg`` stood
for the others. The cts stage read a damaged placed database, and the
place stage a damaged scan database. Every run stopped within 12 s with
the message shown as its last log line, and no stage database was
written.

.. list-table::
   :header-rows: 1

   * - Check
     - Stage
     - Damage
     - Message
     - Result
   * - lane_clocks.tcl 22, lane clock port feeds more than its mux
     - cts
     - An INVx1 was added with its input on the rx_clk1 port net.
     - ``stage check failed: rx_clk1 feeds more than its test-clock mux``
     - failed
   * - lane_clocks.tcl 22
     - place
     - The same inverter was added to the scan database.
     - ``stage check failed: rx_clk1 feeds more than its test-clock mux``
     - failed
   * - lane_clocks.tcl 32, no connected output on the test-clock mux
     - cts
     - The output of the rx_clk1 test-clock mux was disconnected.
     - ``stage check failed: 4 test-clock mux inputs found`` (cts.tcl)
     - another check first
   * - lane_clocks.tcl 32
     - cts
     - The same output was disconnected, and a copy of the core_clk
       test-clock mux was added on the same inputs with an output net of
       its own.
     - ``no connected output on the test-clock mux of rx_clk1``
     - failed
   * - lane_clocks.tcl 84, no capture register behind a PIPE input
     - cts
     - The D pin of the capture register of ``pipe_rx_data1[0]`` was taken
       off the port net.
     - ``no capture register behind pipe_rx_data1[0]``
     - failed
   * - lane_clocks.tcl 84
     - place
     - The same pin was taken off the port net in the scan database.
     - ``no capture register behind pipe_rx_data1[0]``
     - failed
   * - lane_clocks.tcl 151, lane tree load that is no register clock pin
     - cts
     - An INVx1 (``damage_inverter``) was added with its input on the
       rx_clk1 root net, the mux output ``_013736_``.
     - ``stage check failed: damage_inverter on the tree of _013736_ is no register``
     - failed
   * - lane_clocks.tcl 260, no lane clock arrival at a sink
     - cts
     - The A2 pin of the rx_clk1 test-clock mux, the functional enable
       beside the rx_clk1 input, was moved to the tie-low net.
     - ``stage check failed: no rx_clk1 arrival at g_lane_rx\[1\].u_lane_rx.u_aligner.input_data\[0\]$_DFF_P_``
     - failed
   * - clock_gates.tcl 107, no core_clk clock gates
     - cts
     - The CLK pins of all 16 core_clk clock gates were disconnected.
     - ``stage check failed: no core_clk clock gates found``
     - failed
   * - clock_gates.tcl 121, no clock gate cell
     - cts
     - The database was undamaged, and ``CLOCK_GATE_CELL`` was set to
       ICGx9_ASAP7_75t_R, which the library does not contain.
     - ``stage check failed: no cell ICGx9_ASAP7_75t_R``
     - failed
   * - clock_gates.tcl 133, gate output missing or unconnected
     - cts
     - The GCLK pin of the clock gate was disconnected.
     - ``stage check failed: u_flit_rx.u_bank.g_bank\[0\].g_beat\[0\].u_gate.u_icg has an unconnected output``
     - failed
   * - clock_gates.tcl 139, no place for a gate load
     - cts
     - The register ``beat_word[0]`` of the clock gate was set unplaced
       (placement status NONE).
     - ``stage check failed: no place for u_flit_rx.u_bank.g_bank\[0\].g_beat\[0\].beat_word\[0\]$_DFF_P_``
     - failed
   * - clock_gates.tcl 143, gate drives nothing
     - cts
     - An ICGx1 (``damage_spare_icg``) was added beside the clock gate,
       on its clock, enable and test enable, driving a net with no
       loads.
     - ``stage check failed: damage_spare_icg drives nothing``
     - failed

The checks at lines 32 and 84 are Tcl errors rather than stage checks, so
their messages carry no ``stage check failed`` prefix.

4 Not checked
=============

The output count of the clock gate check at line 133 cannot fail in
ASAP7, since every integrated clock gate has one output. Only its
unconnected branch was seen to fail.

The mux output check at line 32 cannot be reached from a damaged placed
database with one fault. A mux without a connected output gives its lane
no clock root, and cts.tcl stops first on its count of test-clock mux
inputs. The check failed only with a second fault that restored the
count, a copy of the core_clk test-clock mux such as the tree builder's
gate cloning once made. The place stage does not use this check.

No stage after the clock tree was run.
