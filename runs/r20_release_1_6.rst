Release 1.6: the 1.4 GHz grade
==============================

Release 1.6 adds a 1.4 GHz grade of ``mbp_slice``: release 1.5's RTL laid out afresh at
0.714 ns in the 1.25 GHz grade's outline, with its pins, pin order, bump map and grid
(specification, The 1.4 GHz grade). The grade builds with ``make GRADE=1g4`` in
``build/flow_1g4`` and signs off with the configuration ``mbp_slice_1g4``. Every run
below is at 6 threads; the path classes are those of ``make GRADE=1g4 path-classes``,
the worst path to each endpoint, on placement estimates or on sign-off's extraction.

Baseline, r20a
--------------

The baseline places the grade with the 1.25 GHz grade's floorplan and settings at
0.714 ns, with scan flops, clock gates, OCV and uncertainty in: ``make GRADE=1g4
FLOW_GRADE_TCL= FLOW_BUILD=build/flow_1g4_base gds``, which leaves out the grade's own
settings. The same make carried it through the clock tree and routing, since the whole
flow takes under two minutes; a rebuild from the committed files gave the same database
(sha256 0e91c92a...).

.. list-table:: Baseline, worst slack (ps) and failing endpoints by class
   :header-rows: 1

   * - Class
     - Placed setup, SS
     - Placed hold, FF
     - Routed setup, SS
     - Routed hold, FF
   * - Update loop (rank, update, window)
     - -0.8, 1 failing
     - +22.1
     - +72.6
     - +6.9
   * - Bank read to read and row registers
     - +402.8
     - +21.3
     - +404.2
     - +8.4
   * - Write data and addresses at the bank pins
     - +280.7
     - -9.0, 164 failing
     - +161.3
     - +24.4
   * - Registers beside the banks
     - +104.9
     - +31.2
     - +103.1
     - +45.3
   * - Ingress credits, tags, forward selects
     - +389.7
     - +21.2
     - +246.7
     - +8.1
   * - From the event register
     - +206.8
     - +28.5
     - +200.4
     - +5.9
   * - Delta queue and egress
     - +92.6
     - +33.8
     - +119.3
     - +24.1
   * - Fabric ports
     - +98.8
     - 0.0
     - +92.3
     - +6.3
   * - Resets
     - +122.0
     - +21.3
     - +157.0
     - +20.8
   * - APB
     - +88.6
     - +13.1
     - +73.3
     - +9.9
   * - Scan shift hops, timed in ``func`` too
     - +99.1
     - +12.0
     - +159.0
     - +5.6

The one placed setup miss is a window classification path, ``u_rank.level_changing[3]``
to ``u_window.first_count[11]``, with ideal clocks. The placed hold misses at the bank
pins are there because placement has no clock tree: the banks' 70 ps clock advance clears
them, and placement's own repair had already put 95 hold buffers there. Sign-off's timing
groups on the routed baseline (run ``--only timing``) read setup +72.6 ps at SS and hold
+5.8 ps at FF, every class positive, port register skew 25.9 ps against 35.7 ps, clock
skew 34.9 ps. Its first whole sign-off run passed every check but ``drc`` (M4.S.2, 236
markers) and ``record`` (no row yet for the grade), and drew 65.41 mW on the workload
window.

No class fails setup, so the closure plan keeps the floorplan, the pins, the grid, the
Vt rules and the repair's 40 ps setup margin. It was reviewed once by reading before the
first routed run of its changes (design review, G1 to G14). Two of the findings changed
the layout's settings, and the rest changed the checks, the configuration and the
documents.

Closure, r20b
-------------

.. list-table:: Closure attempts
   :header-rows: 1

   * - Attempt
     - Cause read
     - Change
     - Gain
   * - Event register bound
     - The flow's bound on the event register's mean advance, 36 ps, lies above the
       grade's port register skew limit of 35.7 ps (review G2)
     - ``ingress_clock_window {15 31}``
     - No change of the layout (same database); a layout near the bound now stops in the
       flow, not in sign-off
   * - Hold margin
     - Hold at FF +5.8 ps, under the flow's 7 ps margin, 289 endpoints under 10 ps; a flat
       top reads hold 4 to 6 ps worse (review G3)
     - ``hold_margin 10``
     - Hold at FF +8.7 ps (+2.9), 402 cells more (28,478), setup +72.9 ps (+0.3)

Sign-off's extraction of r20b, worst slack by class (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Under 10 ps at FF
   * - Update loop
     - +72.9
     - +30.8
     - +10.6
     - 0
   * - Bank read
     - +402.3
     - +25.7
     - +10.5
     - 0
   * - Bank pins
     - +163.2
     - +79.4
     - +23.8
     - 0
   * - Registers beside the banks
     - +103.8
     - +109.6
     - +45.2
     - 0
   * - Ingress
     - +241.8
     - +37.9
     - +11.0
     - 0
   * - From the event register
     - +200.3
     - +42.1
     - +8.7
     - 2
   * - Egress
     - +122.9
     - +55.7
     - +24.0
     - 0
   * - Fabric ports
     - +95.7
     - +34.7
     - +7.9
     - 25
   * - Resets
     - +164.3
     - +53.2
     - +20.8
     - 0
   * - APB
     - +73.1
     - +43.9
     - +12.4
     - 0
   * - Scan shift hops
     - +157.3
     - +26.6
     - +8.5
     - 20

From sign-off's timing groups on r20b::

    figures: period_ns=0.714 setup_slack_ns=0.072928 hold_slack_ns=0.008703
    port_skew/func/SS/clk: 0.0261 ns (at most 0.0357)
    clock_skew_ns=0.036292 clock_slew_ps=26.013

The record run r20 below is on this layout (``9_final.odb`` sha256 48bd2e02...).

Record run, r20
---------------

On the working build of r20b, after ``make GRADE=1g4 ir``, the hand-off and the views:
``signoff run signoff/mbp_slice_1g4.toml -D build=build/flow_1g4 -D ref=build/flow
--record``, which wrote the grade's rows of ``runs/signoff.csv``. It ended in SIGNOFF
OPEN, 29 passed, ``drc`` open on its ``tool:`` row alone (M4.S.2, 236 markers, every one
at a bank pin facing its own strip by ``make GRADE=1g4 drc-pins``), in 12.5 minutes. On
the same build every own check of ``make GRADE=1g4 signoff`` passed: slvt (12.8%),
outline, clocks, spares (45 modules, 18.9 um), idle power (3.59 mW), reset X check,
assertions at 0.714 ns, scan flush (7,580 flip-flops), DRC markers, views (0.41 ps at SS)
and grade match (LEF, 84 bump rows, 61,548 supply statements). The rejects of the spares and views
checks, run on the same build, rejected all 4 and all 4 of their bad inputs
(``make GRADE=1g4 check-spares-rejects``, ``check-views-rejects``).

Release run, r21
----------------

``make GRADE=1g4 signoff`` ran on a fresh clone of the release commit 7faf73c with an
empty home folder and rebuilt every result: the 1.25 GHz grade's final layout for the
comparison (release 1.4 from its commit, then the metal-only stage, ``9_final.odb``
sha256 6dec4e0a..., as release 1.5), the grade's layout (sha256 48bd2e02..., the same as
r20's), its drop maps, sign-off's extraction and the hand-off. It took 40 minutes. The
sign-off command ended in SIGNOFF OPEN, 30 passed, the record among them (19 of 19),
``drc`` open on its ``tool:`` row alone (M4.S.2, 236 markers), and every own check
passed in the same run::

    SIGNOFF OPEN mbp_slice_1g4 (not signed off): 30 passed; open: drc; not applicable: antenna, levels, faults
    PASS build/flow_1g4/final.v: 28478 cells, 3657 SLVT (12.8%, at most 35%); R 12339, SL 3657, L 12468, macro 14
    PASS power_limit: 3.587 mW, at most 10 mW (3.587 mW on the run +test=idle +period_ns=0.714, mode func, corner TT)
    SCAN FLUSH PASS: 9 chains, 7580 scan flops, 1 s, log in build/checks_1g4/scan_flush/scan_flush.log
    DRC-PINS PASS: all 252 distinct M4.S.2 markers lie at a bank pin facing its own supply strip
    PASS grade_grid: build/flow_1g4/final.def against build/flow/final.def: 61548 supply statements equal, 61546 with wires
    check-views: the views in views/1g4 agree with the block
    signoff: the command and every own check passed

``--release`` then ran on the same build with the same empty home folder and ended in
SIGNOFF FAIL, 30 passed, failed ``drc`` alone, since a release allows no open row
(13.6 minutes).

``make signoff`` of the 1.25 GHz grade ran on another fresh clone of 7faf73c with an
empty home folder: it rebuilt release 1.5's database (sha256 6dec4e0a...), and the
sign-off command ended in SIGNOFF OPEN, 30 passed, ``drc`` open on its row alone, as in
r19, and every own check passed in the same run (40.6 minutes).

CI (``.ci/run``) on a fresh clone of 7faf73c with an empty home folder, run beside the
grade's ``make signoff``: 39 passed, 0 failed, in 18.7 minutes.

Figures beside release 1.5
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, 1.25 GHz (r19)
     - Release 1.6, 1.4 GHz (r20)
   * - Period, setup slack at SS
     - 0.8 ns, +65.5 ps
     - 0.714 ns, +72.9 ps
   * - Hold at FF, at SS
     - +5.9 ps, +25.7 ps
     - +8.7 ps, +25.7 ps
   * - Scan shift setup
     - +549 ps
     - +506 ps
   * - Egress, latency
     - 200.00 Gb/s, 7 cycles
     - 224.09 Gb/s, 7 cycles
   * - Logic cells, final netlist
     - 22,453, 26,437 placed
     - 22,737, 28,478
   * - SLVT share of the final netlist
     - 8.4%
     - 12.8%
   * - Clock insertion at SS, skew, slew
     - 241 ps, 38.1 ps, 29.7 ps
     - 243 ps, 36.3 ps, 26.0 ps
   * - Port register skew
     - 29.1 ps of 40
     - 26.1 ps of 35.7
   * - Peak power on the workload window, TT
     - 58.03 mW (banks 41.85)
     - 65.47 mW (banks 46.74)
   * - Leakage at TT
     - 1.86 mW
     - 1.88 mW
   * - Idle power at TT
     - 3.47 mW
     - 3.59 mW
   * - Static drop, VSS, at 1.0 and 1.25 times the peak
     - 1.55%, 1.94%
     - 1.96%, 2.45%
   * - Wire length
     - 303,270 um
     - 307,684 um
   * - M4.S.2 markers
     - 204
     - 236
   * - Spare modules, cells, worst reach
     - 42, 546, 19.3 um (30 taken)
     - 45, 585, 18.9 um (none taken)

Sign-off's count of added cells
-------------------------------

Release 1.5's ``frozen`` counted ``cells_added 2`` with no cell added. Its start and
final netlists (``frozen/start.v``, ``frozen/final.v`` of run r19) hold the same 87,917
instances, and their instance lists with places (``start.txt``, ``final.txt``) are the
same. The two cells that have a connected pin in the final netlist and none in the start
are the tie-high cells that the change took::

    start.v: TIEHIx1_ASAP7_75t_L spare_18_tie_high ();
    final.v: TIEHIx1_ASAP7_75t_L spare_18_tie_high (.H(spare_18_high));
    start.v: TIEHIx1_ASAP7_75t_L spare_39_tie_high ();
    final.v: TIEHIx1_ASAP7_75t_L spare_39_tie_high (.H(spare_39_high));

``make frozen-count-cases`` runs sign-off's ``frozen`` on two small cases of release
1.4's final DEF, each in a build folder of its own::

    frozen-count-cases: tie_connected (spare_00_tie_high H on the new net frozen_case_tie): cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0
    frozen-count-cases: comment (one comment line): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

Both pass 13 of 13 items. The count takes a cell that gains its first connection for an
added one.

What was not run
----------------

- No closure attempt on setup: no class failed it, so SLVT, sizing, the placement of the
  loop's units and the register tree's useful skew were left as they are.
- The flow's ECO and final stages still read one SPEF for both corners (review G3), and
  the flow-only budget on the free ``scan_en`` keeps 200 ps (G10).
- The drop was not analysed on a stream that writes every bank; the 1.25 times point
  stands for it (G8).
- No whole-die DRC deck was run on the grade's layout, and glitch power is left out, as
  in the 1.25 GHz grade.
- CI runs the grade's testbench at 0.714 ns, its flow to GDS and the checks of its layout,
  but not its coverage and mutants, its early sign-off or its views; the whole sign-off
  run has them.
