Release 1.7: the compact derivative
===================================

Release 1.7 adds a compact derivative of ``mbp_slice``: release 1.5's RTL, constraints and
testbench at 1.25 GHz, laid out afresh in a die of 191.376 x 119.610 um, 79.8% of the
grades' 28,695.3 um2 (specification, The compact derivative). It builds with ``make
GRADE=compact`` in ``build/flow_compact`` and signs off with the configuration
``mbp_slice_compact``. Every run below is at 6 threads from synthesis, whose netlist is
the 1.25 GHz grade's, byte for byte. Path classes are those of ``make path-classes`` (the
worst path to each endpoint); "at global route" means ``make groute``, which global-routes
the clock tree stage's database and stops, before the route stage's own repair.

Baseline, r22a
--------------

The 1.25 GHz grade's floorplan and settings in the new outline, with scan flip-flops,
clock gates, OCV and uncertainty in: ``make GRADE=compact
FLOW_GRADE_TCL=flow/compact_baseline.tcl groute``. It stopped at global route. Two rows of
seven banks against the north-west corner, 12 um channels, the grades' grid, banks 70 ps
ahead; 292 south pins at 0.624 um and 102 north pins at 0.288 um.

.. list-table:: Baseline, worst slack (ps) and failing endpoints by class
   :header-rows: 1

   * - Class
     - Placed setup, SS
     - Placed hold, FF
     - Global route, setup SS
     - Global route, hold FF
   * - Update loop (rank, update, window)
     - +73.0
     - +21.7
     - +56.0
     - +21.7
   * - Bank read to read and row registers
     - +488.1
     - +21.2
     - +496.3
     - +21.3
   * - Write data and addresses at the bank pins
     - +399.8
     - -7.8, 121 failing
     - +400.2
     - -8.3, 162 failing
   * - Registers beside the banks
     - +114.5
     - +31.1
     - +69.3
     - +31.7
   * - Ingress credits, tags, forward selects
     - +197.4
     - +21.9
     - +207.6
     - +21.7
   * - From the event register
     - +240.4
     - +23.1
     - +219.6
     - +24.2
   * - Delta queue and egress
     - +84.5
     - +26.8
     - +56.5
     - +28.1
   * - APB registers and event counters
     - +109.6
     - +14.1
     - +106.2
     - +13.6
   * - Fabric ports
     - +102.6
     - -0.0, 1 failing
     - +112.3
     - -0.1, 25 failing
   * - Resets
     - +220.5
     - +23.7
     - +255.8
     - +23.3
   * - Scan shift hops
     - +148.2
     - +7.5
     - +140.4
     - +5.7

Global route overflowed by 7 tracks on 7 edges (M2 4, M6 3; no edge short of tracks):
four in the south band at x = 50 to 90 um, y = 7 to 21 um, and three on M6 at the west pin
edge of column 5's south bank (122.5 to 124.3 um, y = 36.5 um). Its tightest place was
(25.1, 75.2) um, 101% of what detailed routing can fill, in the west channel where its
north and south banks meet. The layout picture put the ingress unit in the south-west
corner and the egress along the south-east. The drop of the grid on the placed layout,
with power mapped by instance from the 1.25 GHz grade and scaled to 58.33 mW, was 1.61%
on VDD and 1.59% on VSS at 1.25 times.

Closure plan and review
-----------------------

The plan took each class and place at its cause: the channels sized from the banks' pin
count (556 wires at a channel's mouth, 12.1 um at 46 vertical tracks a micron), the grid
checked against the north band beyond the last bump row, hold at the ports and the bank
write pins left to the route stage's repair, as in the grades, and the update loop's
setup left to the route stage's 40 ps repair. A first version (run r22b: 14 um channels
and M9 straps between the bump bundles) global-routed with 1 track of overflow, the loop
at +34.3 ps, and 1.33%/1.35% on the placed drop estimate. The plan, the grid calculation
and both runs were then reviewed once by reading, before any detailed route (design
review, C1 to C17). Its one blocker was the drop estimate's calibration (C1). What
changed from the review:

- The estimate now runs on the clock tree stage's layout (``make grid-estimate``). On the
  1.25 GHz grade's own placed layout the method read 1.14% on VDD and 1.31% on VSS at the
  peak, against 1.18% and 1.64% routed, short by the bank clock trunk's hot spot.
- M9 straps between the bundles were dropped (C9): they take the M9 that the top may route
  over the block, for 0.25 points of estimated drop.
- Channels of 13.8 um (C2), so the north pins keep five tracks (0.240 um, C3).
- The bank clock trunk in the channel nearest ``clk`` (C4), and banks 75 ps ahead (C11).
- A region for the ingress unit (C6) acted as a fence in the router: the rest of the logic
  stayed out of the western half, the unit piled up at the region's edge, and global route
  overflowed by 1,001 tracks (M2 303, M4 310, M6 388), with the loop at +55.8 ps. Dropped.
- The flow's port register skew check (C7) and the hold comparison (C11) were added.

Run r22c, with these, global-routed with no overflow, its tightest place 100% in a
channel, every setup class at +37.4 ps or more (the loop, ingress to window), and hold at
FF failing before repair only at the ports (30 endpoints, -0.1 ps) and the bank write pins
(189, -11.6 ps). The estimate on its clock tree stage read 1.83% on VDD and 1.53% on VSS
at 1.25 times, with a quarter in hand for what the estimate misses, under 3%. The grid
was kept as the grades'.

First routed layout, r22d
-------------------------

Run r22c carried on through the route, ECO and final stages (database 806c4eb4... after
the clock tree; 0 router violations, 315,421 um of wire). Sign-off in a folder of its own
passed every check but ``drc`` (M4.S.2, 64 markers), ``rebuilt`` (no views yet) and
``record`` (no rows yet): setup +60.1 ps at SS, hold +6.2 ps at FF, port register skew
26.2 ps, clock skew 34.9 ps, slew 25.0 ps, drop 1.48% (``make ir``: VDD 1.48% and 1.86%,
VSS 1.37% and 1.71% at 1.0 and 1.25 times). ``make hold-compare``: no endpoint of 119
differed by more than 2 ps (largest 1.63 ps).

The peak on the window was 58.63 mW against the project's 58.33 mW.

.. list-table:: Power by group on the window, TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.5 (1.25 GHz grade)
     - r22d
     - r22 (released)
   * - Banks
     - 41.85
     - 41.84
     - 41.83
   * - Register tree buffers
     - 3.35 (412 cells)
     - 3.70 (519)
     - 3.24 (467)
   * - Repair buffers
     - 1.14 (2,084)
     - 1.33 (2,642)
     - 1.18 (2,393)
   * - Synthesized logic
     - 2.82
     - 2.89
     - 2.89
   * - Registers, hold and port buffers, spares, gates, bank clock
     - 8.87
     - 8.87
     - 8.89
   * - Total
     - 58.03
     - 58.63
     - 58.03

The register tree and the repair buffers took 0.55 mW more than in the grade: placement
at the grades' density of 0.60 spread the logic up the channels, for 4% more wire than the
grade in a smaller die, and the tree builder, aiming at the libraries' own slew, clocked
those registers with more, smaller clusters (25 ps of slew at TT against sign-off's
60 ps).

Power attempts
--------------

Each attempt is a complete layout with sign-off's power check on the window, in a folder
of its own (``signoff run ... --only power``); the settings are those of r22d but for the
change named.

.. list-table::
   :header-rows: 1

   * - Change
     - Window (mW)
     - Setup (flow, ps)
     - Global route overflow
     - Wire (um)
   * - none (r22d)
     - 58.63
     - +55.4
     - 0
     - 315,421
   * - placement density 0.70
     - 58.52
     - +65.3
     - 21
     - 304,562
   * - power recovery after the route stage's setup repair
     - 58.54
     - +40.4
     - 0
     - 315,615
   * - density 0.70 and the tree's slew aim at 50 ps (kept)
     - 58.03
     - +61.0
     - 35
     - 302,139
   * - the same with power recovery
     - 58.07
     - +61.1
     - not read
     - 302,389
   * - the same with routability-driven placement
     - 58.04
     - +57.7
     - 29
     - 299,700
   * - density 0.65, slew aim 50 ps
     - 58.14
     - +60.2
     - 11
     - 308,874
   * - density 0.60, slew aim 50 ps
     - 58.34
     - +55.9
     - 1
     - 313,276

Overflow is the route stage's global route, in tracks over the router's 25% reserve; no
attempt had an edge short of tracks, and every one detailed-routed with no violation. The
slew aim took the tree from 513 to 460 buffers. The kept layout therefore goes to
detailed routing with 35 single tracks over the reserve (0.1% of the die above 100%): the
density that routes with none draws more than the target allows. Power recovery and
routability-driven placement added nothing on top and were not kept.

Release layout, r22
-------------------

Database 0af003a6... (``make GRADE=compact gds`` from the release commit's files). The
whole sign-off, in a folder of its own on this build before the views were committed,
passed every check but ``drc`` (M4.S.2 alone, 64 markers in the 48 windows of the default
draw), ``rebuilt`` and ``record``; the release run r23 below repeats it from a clean
checkout with the views in place. The project's own checks on the same build: check-slvt,
check-outline, check-floorplan (25 of 25), check-clocks, check-spares and its four
rejects, idle-power, scan-flush, drc-pins (106 distinct markers, every one at a bank pin
facing its own strip) and its reject, check-views and path-classes all pass.

.. list-table:: Figures beside release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5, 1.25 GHz grade (r19)
     - Release 1.7, compact (r22)
   * - Die, core
     - 214.272 x 133.920 um, 27,209.8 um2 of core
     - 191.376 x 119.610 um, 21,565.7 um2 of core
   * - Starting utilization, final utilization fill aside
     - 51.8%, 53.4%
     - 65.2%, 67.4%
   * - Setup at SS, hold at FF and SS
     - +65.5 ps, +5.9 ps, +25.7 ps
     - +65.8 ps, +4.6 ps, +19.4 ps
   * - Scan shift setup
     - +549 ps
     - +442.6 ps
   * - Egress, latency
     - 200.00 Gb/s, 7 cycles
     - 200.00 Gb/s, 7 cycles
   * - Logic cells, placed cells, cell area
     - 22,453, 26,437, 4,689.6 um2
     - 22,453, 26,779, 4,698.1 um2
   * - SLVT share of the final netlist
     - 8.4%
     - 5.9%
   * - Clock insertion at SS, skew, slew
     - 241 ps, 38.1 ps, 29.7 ps
     - 247 ps, 45.2 ps, 32.5 ps
   * - Port register skew
     - 29.1 ps of 40
     - 31.2 ps of 40
   * - Banks' advance at SS
     - 68.7 to 70.7 ps
     - 71.1 to 74.9 ps
   * - Peak on the window, leakage, idle (TT)
     - 58.03 mW, 1.86 mW, 3.47 mW
     - 58.03 mW, 1.85 mW, 3.36 mW
   * - Wire length
     - 303,270 um
     - 302,139 um
   * - Static drop at 1.0 and 1.25 times the peak, worst rail
     - 1.55% and 1.94% (VSS)
     - 1.86% and 2.32% (VDD); VSS 1.84% and 2.30%
   * - Bumps, busiest bump at the peak (nearest-bump split)
     - 12, 23.8 mA
     - 8, 45.4 mA
   * - M4.S.2 markers
     - 204 (62 windows)
     - 64 (48 windows)
   * - Spare modules, cells, worst reach
     - 42, 546, 19.3 um (30 taken)
     - 43, 559, 19.4 um (none taken)

The grid calculation against the measured drop: the hand calculation put the north band
at 7.1 mV, 1.0%, in the M9 bundles at 1.25 times 58.33 mW, plus 3 to 4 mV beside a column;
``make grid-estimate`` read 1.83% (VDD) on r22c's clock tree stage and 1.72% on the
released layout's; ``make ir`` measures 2.32% on the released layout at 1.25 times its
58.03 mW. The worst points are leaf buffers of the register tree in the north band
(``clkbuf_4_0__f_clk`` at (69.2, 84.5) um on VDD, ``clkbuf_leaf_7_clk`` at
(125.1, 86.9) um on VSS). The estimate prices a tree buffer at its cell's mean power in the
1.25 GHz grade, and the released tree has fewer, larger clusters than the grade's, so it
read low by about a quarter, as it did on the grade's own placed layout without the bank
clock trunk. The margin left to the 3% limit is 0.68 points.

Sign-off's FF hold against the flow's: ``make GRADE=compact hold-compare`` joins the 100
worst endpoints of each extraction, 117 endpoints. Three differ by more than 2 ps, up to
4.4 ps at ``u_ingress.middle_sequence[5]`` (flow 9.0 ps, sign-off's extraction 4.6 ps), and
the mean difference is -0.55 ps; on r22d none differed by more than 2 ps (largest
1.63 ps). In this kit one set of extraction rules serves both corners (sign-off's own
note, and its SS and FF SPEF are the same file), and a session of the flow's timer that
reads the final SPEF once gives the same slack at FF as one that reads it for each corner
(checked on the 1.4 GHz grade's final layout, two endpoints and the worst path, to the
picosecond's thousandth). Timing each corner on its own extraction therefore changes
nothing, and the gap lies between the router's extractor and sign-off's. The ECO stage is
unchanged, and the flow's 7 ps hold margin covers the gap: sign-off's hold is +4.6 ps.

Release runs, r23
-----------------

All on clean clones of the release commit with an empty home folder, at 6 threads.

- ``make GRADE=compact signoff`` on a clean clone of 84cbf03 rebuilt database
  0af003a6... and failed sign-off on ``record`` alone, since ``runs/signoff.csv`` had no
  row for the new configuration; every own check passed (34 minutes). ``--record`` on that
  build (SIGNOFF OPEN, 29 passed) wrote the configuration's 17 rows, committed in a1fc98a.
- ``make GRADE=compact signoff`` on a clean clone of a1fc98a, the release commit:
  SIGNOFF OPEN, 30 passed (the record among them), drc open on its own M4.S.2 row alone
  (64 markers); every own check passed in the same run (check-slvt, check-outline,
  check-clocks, check-spares, idle-power 3.36 mW, xcheck, check-assertions, scan-flush,
  drc-pins, check-floorplan, check-views), 35 minutes; the same database 0af003a6....
- ``--release`` on the same build: SIGNOFF FAIL, 30 passed, failed ``drc`` alone, since a release allows no
  open row.
- ``--record`` on the same build: SIGNOFF OPEN, 29 passed; the 17 figures it wrote equal the committed rows
  (no change to ``runs/signoff.csv``).
- The 1.25 GHz grade's ``make signoff`` on a clean clone of 84cbf03, which differs from
  the release commit only in the derivative's rows of ``runs/signoff.csv``: SIGNOFF OPEN,
  30 passed, drc open on its row (204 markers), every own check passed, release 1.5's
  database (6dec4e0a...) rebuilt, 41 minutes.
- The 1.4 GHz grade's ``make GRADE=1g4 signoff`` on a clean clone of a1fc98a: SIGNOFF OPEN,
  30 passed, drc open on its row (236 markers), every own check passed, release 1.6's
  database (48bd2e02...) rebuilt, 39 minutes.
- CI (``.ci/run``) on a clean clone of a1fc98a, beside the derivative's ``make signoff``:
  50 passed, 0 failed, in 21.3 minutes (19.9 minutes on 84cbf03).

What was not run
----------------

- ``make GRADE=compact check-views-rejects`` (4 of 4 rejected), ``check-spares-rejects``
  (4 of 4), ``drc-pins-rejects`` and ``hold-compare`` ran on the working build, whose
  database is the release's, and not in ``make signoff``, which does not include them.
- No drop run on a stream that writes every bank; the 1.25 times point stands in, as in
  the grades.
- No whole-die DRC deck; sign-off's sampled windows (48 of 240) only.
- Glitch power is left out, as in sign-off's power check.
- The ingress unit's placement is left to the placer: the one guide the router offers
  fenced the rest of the logic out.
- No bump current rating was available to compare the nearest-bump split with.
