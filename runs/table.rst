.. ==========================================================================
.. table.rst
.. Table of layout and verification runs
.. ==========================================================================

=============
lle_port Runs
=============

Every run of the flow that decided something is listed in the following
table, newest last. Slack figures are at the slow corner with 5% OCV and
3% setup uncertainty. Runs before the clock tree use ideal clocks and
placement parasitics. Area is standard cells and SRAMs. A record of each
run is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - dd102e6 to 91c84ee
     - synthesis
     - -253 (estimate)
     - not read
     - not read
     - n/a
     - n/a
     - 14,380 (72,416 cells)
     - r01_first_synthesis
   * - r02
     - 3c7f7ec
     - detailed placement
     - -1.7
     - -1.7
     - -5.5 (PIPE inputs)
     - n/a
     - n/a
     - 13,739 (64,303 cells)
     - r02_placement
   * - r03
     - 9c807f5
     - GDS and full sign-off
     - +40.5
     - 0
     - +10.7 (FF)
     - 203 edges, free tracks
     - 0 (534 notch pin markers apart)
     - 15,828 (62,420 cells)
     - r03_first_layout
   * - r04
     - 9d99469 to 69c3642
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r04_bench_on_rtl
   * - r05
     - a1c5b83
     - GDS and full sign-off, clean checkout
     - +37.0 (ECO stage)
     - 0
     - +10.9 (ECO stage, fast)
     - log not kept
     - 0 (534 notch pin markers apart)
     - not kept
     - r05_clean_checkout
   * - r06
     - 70735bd
     - GDS and full sign-off, clean checkout, SIGNOFF PASS
     - +55.5
     - 0
     - +7.6 (shift, SS)
     - log not kept
     - 0 (534 notch pin markers apart)
     - 15,746 (75,850 cells)
     - r06_signoff_pass
   * - r07
     - 018da85
     - GDS and full sign-off, clean checkout, SIGNOFF PASS
     - +55.5
     - 0
     - +7.6 (shift, SS)
     - log not kept
     - 0 (534 notch pin markers apart)
     - 15,746 (75,850 cells)
     - r06_signoff_pass
   * - r08 first try
     - f6ca198
     - full sign-off from a clean checkout, stopped after equiv failed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - r08_gated_chains
   * - r08
     - 9c1d4ce
     - GDS and full sign-off, clean checkout, SIGNOFF PASS
     - +39.7
     - 0
     - +3.9 (shift, FF)
     - 334 edges (354 tracks), 398 after repair, free tracks
     - 0 (534 notch pin markers apart)
     - 15,528 (73,600 cells)
     - r08_gated_chains
   * - r09
     - e175a9b
     - route stage
     - +35.3
     - 0
     - +5.0 (shift, FF, route stage)
     - 231 edges (246 tracks), 306 after repair, free tracks
     - 0 (534 notch pin markers apart)
     - not read
     - r09_frozen_outline
   * - r10
     - 285740d
     - GDS, own reports, sign-off slack, electrical and routing only
     - +45.1
     - 0
     - +6.2 (shift, FF)
     - 0, and 0 after repair
     - 0 (534 notch pin markers apart, r11_notch_markers)
     - 15,599 (72,966 cells, utilization report)
     - r10_route_overflow
   * - r12
     - 962778f (record 838516c)
     - GDS, own reports, sign-off slack and electrical only
     - +51.2
     - 0
     - +8.8 (shift, FF)
     - 343 edges, free tracks (floorplan of r08)
     - 0 (534 notch pin markers apart)
     - 15,492 (72,195 cells, utilization report)
     - r12_hold_buffers
   * - r13
     - 52aca45
     - GDS and full sign-off, clean checkout, SIGNOFF FAIL on the record only
     - +61.4
     - 0
     - +11.4 (func and shift, FF)
     - 0, and 0 after repair
     - 0 (534 notch pin markers apart)
     - 15,423 (71,800 cells)
     - r13_signoff_against_record
   * - r14
     - 78e37c6
     - GDS and full sign-off with the release bars, clean checkout, SIGNOFF PASS
     - +61.4
     - 0
     - +11.4 (func and shift, FF)
     - 0, and 0 after repair
     - 0 (534 notch pin markers apart)
     - 15,423 (71,800 cells)
     - r14_release
   * - r15 trial
     - 034d3df (layout of 22f2644)
     - ECO GDS and the ECO sign-off with --record, SIGNOFF FAIL on faults
     - +12.6 (ECO)
     - 0
     - +11.4 (func and shift, FF)
     - 0 after the ECO's incremental route
     - 0 (534 notch pin markers apart)
     - 15,438 (71,932 cells, ECO)
     - r15_eco_trial
   * - r15
     - 05cd0c9
     - 1.0 GDS and the overflow ECO on it, both sign-offs with the release bars, clean checkout, SIGNOFF PASS on both
     - +12.6 (ECO), +61.4 (1.0)
     - 0
     - +11.4 (func and shift, FF)
     - 0, and 0 after the ECO's incremental route
     - 0 (534 notch pin markers apart)
     - 15,438 (71,932 cells, ECO)
     - r15_release_1_1
   * - r16
     - 08a170a to 12fcbb3
     - GDS with 9 overflowed edges let through, partial sign-off, FAIL on port buffers
     - +54.4
     - 0
     - +9.3 (func, FF)
     - 8 edges, routed clean with the limit opened
     - 0 (534 notch pin markers apart)
     - 15,192 (70,357 cells)
     - r16_baseline
   * - r17
     - 35be156
     - GDS, partial sign-off with --record, own reports and checks
     - +58.1
     - 0
     - +2.8 (shift, SS)
     - 0 (6 edges at the old reserves)
     - 0 (534 notch pin markers apart)
     - 14,922 (68,175 cells)
     - r17_integration
   * - r18
     - 6f15702
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF FAIL on frozen pins
     - +58.1
     - 0
     - +2.8 (shift, SS)
     - 0
     - 0 (534 notch pin markers apart)
     - 14,922 (68,175 cells)
     - r18_release_trial
   * - r19
     - 9c64630, own checks from the lane budget at be7568d
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS
     - +56.2
     - 0
     - +5.0 (FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 14,936 (67,930 cells)
     - r19_release_1_2
   * - r20
     - 711a0c2 with the stage check changes
     - clock tree, 13 damaged runs stopped by their stage checks
     - +25.0 (flow, undamaged)
     - 0
     - +10.0 (flow, FF)
     - not routed
     - not routed
     - not read
     - r20_stage_guards
   * - r21
     - 1e767df
     - GDS, hold-buffer count, partial sign-off with --record
     - +58.2
     - 0
     - +6.4 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 14,936 (67,926 cells)
     - r21_scan_link_launch
   * - r22
     - e604b8e
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check
     - +58.2
     - 0
     - +6.4 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 14,936 (67,926 cells)
     - r22_release_1_2
   * - r23
     - 4883c32
     - GDS, own reports, eight sign-off checks
     - +60.6
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,078 (69,172 cells)
     - r23_spare_cells
   * - r24
     - 445a679 with trial balance settings
     - GDS, hold-buffer count
     - not read
     - not read
     - not read
     - 0
     - 0 (534 notch pin markers apart)
     - not read (69,063 cells)
     - r24_test_clock_balance
   * - r25
     - 445a679 with trial balance settings
     - GDS, hold-buffer count
     - not read
     - not read
     - not read
     - 0
     - 0 (534 notch pin markers apart)
     - not read (69,054 cells)
     - r24_test_clock_balance
   * - r26
     - 445a679 with trial balance settings
     - GDS, hold-buffer count
     - not read
     - not read
     - not read
     - 0
     - 0 (534 notch pin markers apart)
     - not read (69,306 cells)
     - r24_test_clock_balance
   * - r27
     - 445a679
     - GDS, hold-buffer count, partial sign-off with --record
     - +66.6
     - 0
     - -1.6 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,076 (69,086 cells)
     - r24_test_clock_balance, r29_record
   * - r28
     - 445a679 with trial removal of hold buffers
     - GDS, hold-buffer count
     - not read
     - not read
     - not read
     - 0
     - 0 (534 notch pin markers apart)
     - not read (69,089 cells)
     - r24_test_clock_balance
   * - r29
     - 585add5
     - GDS, hold-buffer count, partial sign-off with --record
     - +66.6
     - 0
     - +6.3 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,077 (69,096 cells)
     - r29_record
   * - r30
     - 95a798a
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check but the hold class target
     - +66.6
     - 0
     - +6.3 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,077 (69,096 cells)
     - r30_release_1_3
   * - r31
     - c2109fb to 342c45e (lle_port_d8)
     - GDS of the derivative, whole sign-off with the bench not yet built for its top
     - +38.3
     - 0
     - +10.5 (FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,592 (72,396 cells)
     - r31_derivative_layout
   * - r32
     - 789af72 (lle_port_d8)
     - GDS of the derivative with area recovery on global routes
     - +38.6
     - 0
     - +10.3 (FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,585 (72,261 cells)
     - r31_derivative_layout
   * - r33
     - 8ab25fc (lle_port)
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check but the hold class target; layout equal to r30
     - +66.6
     - 0
     - +6.3 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,077 (69,096 cells)
     - r33_release_d8_1_0
   * - r33
     - 8ab25fc (lle_port_d8)
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check but the hold class target; layout equal to r32
     - +41.4
     - 0
     - +7.9 (FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,585 (72,261 cells)
     - r33_release_d8_1_0
   * - r34
     - trial of the derivative's balance (cells counted, setup repair ahead)
     - GDS of the derivative, hold-buffer count
     - +50.2 (flow)
     - 0
     - +10.5 (flow, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 11,209.7 movable (72,222 cells)
     - r34_d8_test_clock_balance
   * - r35
     - as r34 with the balance's backoff (lle_port_d8)
     - GDS of the derivative, hold-buffer count, no class above release 1.1
     - +45.7 (flow)
     - 0
     - +10.5 (flow, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 11,209.4 movable (72,216 cells)
     - r34_d8_test_clock_balance
   * - r36
     - r35's layout (lle_port_d8)
     - partial sign-off with --record
     - +46.6
     - 0
     - +8.7
     - 0
     - 0 (534 notch pin markers apart)
     - 15,575.8 (72,216 cells)
     - r34_d8_test_clock_balance
   * - r37
     - ac4e8a7 (lle_port)
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check but the hold class target; layout equal to r30
     - +66.6
     - 0
     - +6.3 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,077 (69,096 cells)
     - r37_release_d8_1_1
   * - r37
     - ac4e8a7 (lle_port_d8)
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, every own check; layout equal to r35
     - +46.6
     - 0
     - +8.7 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,575.8 (72,216 cells)
     - r37_release_d8_1_1
   * - r38
     - 4727323 to c94f8ff (both levels)
     - bench on RTL at 1.0, 0.90909 and 0.909 ns, seed sweep, ratio probe from 0.8 to 1.05 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r38_bench_period
   * - r39
     - ec5c3b5 (both levels)
     - GDS, whole sign-off with the release bars, clean checkout, SIGNOFF PASS at both levels, every own check but lle_port's class target; layouts equal to r37
     - +66.6 / +46.6
     - 0
     - +6.3 / +8.7 (shift, FF)
     - 0
     - 0 (534 notch pin markers apart)
     - 15,077 / 15,575.8
     - r39_signoff_bench_period
   * - r40
     - 6df96f1 and mended RTL (both levels)
     - bench cases and reset split before and after the six repairs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r40_rtl_repairs
   * - r41
     - mended RTL (both levels)
     - GDS, forms of the word 1 check, synthesis effort, derivative routing
     - +30.4 / +41.3
     - 0
     - +7.9 / +8.7
     - 0 (2 tracks at the notch corner, d8)
     - 0
     - 11,044.9 / 11,409.2
     - r41_mended_layouts
   * - r42
     - 48b5f8a (both levels)
     - GDS, sign-off with the release bars; lle_port FAIL on record alone, stopped at lle_port_d8
     - +41.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 11,044.9 (68,640 cells)
     - r42_signoff_mended
   * - r43
     - faa59fb to 67851ae (both levels)
     - GDS, two forms of the aligner's mend, sign-off figures without the frozen start
     - +68.9 / +32.8
     - 0
     - +7.8 / +2.8
     - within the 2 tracks allowed at the notch corner
     - 0
     - 11,170.4 / 11,548.1
     - r43_aligner_mend
   * - r44
     - 67851ae (both levels)
     - GDS, sign-off with the release bars; lle_port PASS (release 1.4), lle_port_d8 FAIL on its cell area goal alone
     - +68.9 / +32.8
     - 0
     - +7.8 / +2.8 (FF)
     - within the 2 tracks allowed at the notch corner
     - 0
     - 11,170.4 / 11,548.1 (70,059 / 73,918 cells)
     - r44_signoff_aligner
   * - r45
     - 2ddb080 to c49bb48 (both levels)
     - GDS, trial layouts of the flit check and the shift exception; make signoff with the release bars, both FAIL on the record check (exception count not yet recorded), lle_port_d8 also on its cell area goal
     - +73.5 / +43.0
     - 0
     - +8.2 / +8.8 (FF)
     - none
     - 0
     - 11,204.4 / 11,522.6 (70,160 / 72,206 cells)
     - r45_flit_check
   * - r46
     - fa002f7 (lle_port)
     - GDS, make signoff-level with the release bars after the recorded figures were renewed; PASS (release 1.5)
     - +73.5
     - 0
     - +8.2 (FF)
     - none
     - 0
     - 11,204.4 (70,160 cells)
     - r45_flit_check
   * - r47
     - 890d207 (both levels)
     - GDS, sign-off gate-level check alone with the bench's trigger test; PASS at both levels
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - r47_trigger_bench
