Runs
====

Every run below is ``make gds DEPTH=14`` from the state named, at 6 threads, and the
figures are the flow's own final report on extracted parasitics (SS for setup, SS and FF
for hold) unless a sign-off run is named. Overflow is that of global routing, which fails
on any overflow it cannot clear. DRC is the router's count after the ECO round. Area is
the standard cell area without fill, taps and banks.

.. list-table::
   :header-rows: 1
   :widths: 12 18 7 8 6 8 8 5 9 9 10

   * - Run
     - From
     - Stage
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Hold cells
     - Record
   * - r01
     - commit 0d33fff
     - GDS
     - +27.9
     - 0
     - +7.9
     - 0
     - 0
     - 5,069.5
     - 6,581
     - ``r01_depth14_baseline.rst``
   * - r02
     - r01, chains by clock gate, bank trunk
     - GDS
     - +30.9
     - 0
     - +8.6
     - 0
     - 0
     - 4,656.3
     - 1,992
     - ``r02_chains_by_clock_gate.rst``
   * - r03
     - r02, hold repair without padding
     - GDS
     - +28.5
     - 0
     - +5.3
     - 0
     - 0
     - 4,542.0
     - 619
     - ``r03_hold_missed_only.rst``
   * - r03, sign-off
     - the r03 layout
     - timing groups
     - +34.1
     - 0
     - +3.4
     -
     -
     - 4,542.0
     - 619
     - ``r03_hold_missed_only.rst``
   * - r04
     - r03, bad inputs
     - as each case stops
     -
     -
     -
     -
     -
     -
     -
     - ``r04_bad_inputs.rst``
   * - r05
     - r03 with the GDS merge mended
     - whole sign-off
     - +34.1
     - 0
     - +3.4
     - 0
     - 0 (deck: 204)
     - 4,542.0
     - 619
     - ``r05_signoff.rst``

   * - r06
     - commit 2502012, repair at placement, one hold repair
     - GDS
     - +39.0
     - 0
     - +5.1
     - 0
     - 0
     - 4,561.6
     - 578
     - ``r06_placement_repair.rst``
   * - r07
     - commit dae8309, bank columns spread (not kept)
     - GDS
     - +31.2
     - 0
     - +5.1
     - 5 tracks
     - not counted
     - not counted
     - 602
     - ``r07_bank_columns_spread.rst``
   * - r08
     - clean checkout of 62d625d, the r06 layout
     - whole sign-off
     - +44.0
     - 0
     - +4.1
     - 0
     - 0 (deck: 204)
     - 4,563.7
     - 578
     - ``r08_closure_signoff.rst``
   * - r09
     - the r08 layout, drc with seeds 1 to 7
     - drc
     -
     -
     -
     -
     - deck: 174 to 226
     -
     -
     - ``r09_drc_windows.rst``
   * - r10
     - clean checkout of d393db3, the r06 layout
     - whole sign-off
     - +44.0
     - 0
     - +4.1
     - 0
     - 0 (deck: 204)
     - 4,563.7
     - 578
     - ``r10_closure_clean_checkout.rst``
   * - r11
     - clean checkout of 3c12cdc (release 1.0), the r06 layout
     - whole sign-off, release
     - +44.0
     - 0
     - +4.1
     - 0
     - 0 (deck: 204)
     - 4,563.7
     - 578
     - ``r11_release_1_0.rst``
   * - r12
     - the r11 layout, the flow's deck on the whole die, routing layers
     - DRC
     -
     -
     -
     -
     - no rule beyond the sampled windows'
     -
     -
     - ``r12_drc_whole_die.rst``
   * - r13
     - clean checkout of a16e3d1 (release 1.1), the r06 layout
     - whole sign-off, release
     - +44.0
     - 0
     - +4.1
     - 0
     - 0 (deck: 204)
     - 4,563.7
     - 578
     - ``r13_release_1_1.rst``
   * - r14
     - clean checkout of c5456f2 (release 1.2), the r06 layout
     - whole sign-off, release
     - +44.0
     - 0
     - +4.1
     - 0
     - 0 (deck: 204)
     - 4,563.7
     - 578
     - ``r14_release_1_2.rst``
   * - r15
     - release 1.2's database (c5456f2), power on the window and at idle
     - power
     - +44.0
     - 0
     - +4.1
     - 0
     - 0
     - 4,563.7
     - 578
     - ``r15_power_baseline.rst``
   * - r16
     - bank gates, masks and skipped reads (e11470e to e0f8300), the event register ahead of the tree (bbb023c to e9fd5db)
     - GDS, power
     - +55.8
     - 0
     - +7.1
     - 1 track
     - 0
     - 4,600.3
     - 465
     - ``r16_power_recovery.rst``
   * - r17
     - clean checkout of f5975fb (release 1.3)
     - whole sign-off, release
     - +63.5
     - 0
     - +6.2
     - 1 track
     - 0 (deck: 220)
     - 4,600.3
     - 465
     - ``r17_release_1_3.rst``
   * - r18
     - clean checkout of 497470c (release 1.4): spare cells, constraints read again after routing, tighter tree
     - whole sign-off
     - +65.5
     - 0
     - +6.0
     - 1 track
     - 0 (deck: 204)
     - 4,689.6
     - 509
     - ``r18_release_1_4.rst``
   * - r19
     - clean checkout of 183b8fe (release 1.5): HOLD as a metal-only change of release 1.4's layout
     - whole sign-off, release
     - +65.5
     - 0
     - +5.9
     - none (incremental)
     - 0 (deck: 204)
     - 4,689.6
     - 509
     - ``r19_release_1_5.rst``
   * - r20a
     - 1.4 GHz grade, 183b8fe's RTL with the 1.25 GHz grade's settings at 0.714 ns
     - GDS, timing groups
     - +72.6
     - 0
     - +5.8
     - none
     - 0 (deck: 236)
     - 4,825.0
     - 753
     - ``r20_release_1_6.rst``
   * - r20b
     - r20a, event register bound 31 ps, hold margin 10 ps
     - GDS, timing groups
     - +72.9
     - 0
     - +8.7
     - none
     - 0
     - 4,854.6
     - 1,155
     - ``r20_release_1_6.rst``
   * - r20
     - the r20b layout, with drop maps, hand-off and views
     - whole sign-off, record
     - +72.9
     - 0
     - +8.7
     - none
     - 0 (deck: 236)
     - 4,854.6
     - 1,155
     - ``r20_release_1_6.rst``
   * - r21
     - clean checkout of 7faf73c (release 1.6), both grades
     - whole sign-off, release
     - +72.9
     - 0
     - +8.7
     - none
     - 0 (deck: 236)
     - 4,854.6
     - 1,155
     - ``r20_release_1_6.rst``
   * - r22a
     - compact derivative, the 1.25 GHz grade's settings in 191.376 x 119.610 um
     - global route
     - +56.0
     - 0
     - -8.3
     - 7
     - -
     - -
     - -
     - ``r22_release_1_7.rst``
   * - r22b
     - r22a, 14 um channels, M9 straps between the bundles
     - global route
     - +34.3
     - 0
     - -9.3
     - 1
     - -
     - -
     - -
     - ``r22_release_1_7.rst``
   * - r22c
     - r22a, 13.8 um channels, trunk in a channel, banks 75 ps ahead
     - global route
     - +37.4
     - 0
     - -11.6
     - 0
     - -
     - -
     - -
     - ``r22_release_1_7.rst``
   * - r22d
     - the r22c layout, routed
     - GDS, whole sign-off
     - +60.1
     - 0
     - +6.2
     - 0
     - 0 (deck: 64)
     - 4,729.2
     - 612
     - ``r22_release_1_7.rst``
   * - r22
     - r22d, density 0.70, tree slew aim 50 ps, with drop maps, hand-off and views
     - GDS, whole sign-off
     - +65.8
     - 0
     - +4.6
     - 35 over the reserve
     - 0 (deck: 64)
     - 4,698.1
     - 622
     - ``r22_release_1_7.rst``
   * - r23
     - clean checkout of a1fc98a (release 1.7), the three layouts
     - whole sign-off, release
     - +65.8
     - 0
     - +4.6
     - 35 over the reserve
     - 0 (deck: 64)
     - 4,698.1
     - 622
     - ``r22_release_1_7.rst``

   * - r24a
     - twelve-level derivative, baseline (``make GRADE=depth12 groute``), ideal clocks
     - global route
     - +64.8
     - 0
     - -9.0
     - 6 over the reserve
     - not run
     - 
     - 
     - ``r24_release_1_8.rst``
   * - r24b
     - twelve-level derivative, reviewed floorplan and probe, propagated clocks
     - global route and the route stage's repair
     - +55.6
     - 0
     - +7.0
     - 1 over the reserve
     - not run
     - 
     - 
     - ``r24_release_1_8.rst``
   * - r24c
     - twelve-level derivative, first reviewed layout, with drop maps, hand-off and views
     - GDS, whole sign-off
     - +60.7
     - 0
     - +6.0
     - 0 violations
     - 0 (deck: 100)
     - 4,301.1
     - 668
     - ``r24_release_1_8.rst``
   * - r25
     - clean checkout of 152ad10 (release 1.8), the four layouts
     - whole sign-off, release
     - +60.7
     - 0
     - +6.0
     - 0 violations
     - 0 (deck: 100)
     - 4,301.1
     - 668
     - ``r24_release_1_8.rst``
   * - r26
     - commits 8e4a93d and cb30652, the testbench's APB drive and writes cut by presetn
     - testbench, coverage and mutants at depths 14 and 12
     -
     -
     -
     -
     -
     -
     -
     - ``r26_testbench_apb_drive.rst``

Runs r20a to r21 are of the 1.4 GHz grade (``make GRADE=1g4``), whose figures are
sign-off's timing groups on its own extraction at 0.714 ns. Runs r22a to r22 are of the
compact derivative (``make GRADE=compact``): r22a to r22c stop at global route, where the
slack is the worst class of ``make groute`` before the route stage's repair and the hold
is at FF before its hold repair; r22d, r22 and r23 give sign-off's timing groups. Runs
r24a to r24c are of the twelve-level derivative (``make GRADE=depth12``): r24a's probe
timed on ideal clocks, as every probe before it did (design review, D1), and gives the
hold at FF before repair; r24b gives the slack after the route stage's repair on
propagated clocks; r24c and r25 give sign-off's timing groups. Every run but r07 placed the same floorplan: a die of 214.272 x 133.920 um (1.6:1), a core of
209.952 x 129.600 um and 51.7% starting utilization, from 22,322 synthesized cells of
which 1,526 are SLVT (6.8%). The final netlist of r03 holds 25,391 cells, 1,713 of them
SLVT (6.7%).
