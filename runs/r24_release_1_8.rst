Release 1.8: the twelve-level derivative
========================================

Release 1.8 adds a twelve-level derivative of ``mbp_slice``: release 1.5's RTL at
``DEPTH`` 12, with twelve banks, laid out afresh at 1.25 GHz in a die of 178.848 x 111.780
um, 69.7% of the grades' 28,695.3 um2 (specification, The twelve-level derivative). It
builds with ``make GRADE=depth12`` in ``build/flow_depth12`` and signs off with the
configuration ``mbp_slice_depth12``. Every run below is at 6 threads. Path classes are
those of ``make path-classes``; "at global route" means ``make groute``.

Depth from one define
---------------------

The top's ``DEPTH`` now defaults to the define ``MBP_DEPTH``, 14 unless set; the
testbench, the bank write cases and the HOLD bench take their depth from the same define,
and make reads it from the design file for synthesis, the equivalence reference and the
project's own simulations. The derivative's design file sets it to 12 for the RTL and the
bench (``defines``).

At depth 14 synthesis gives the recorded netlists byte for byte: the 1.25 GHz grade's and
the compact derivative's ``1_synth.v`` (sha256 014d7940...) and the 1.4 GHz grade's
(8ae16271...). With the define and the first version of the pin rule in (off in the
released layouts), the working builds of the three layouts rebuilt their recorded final
databases: 6dec4e0a..., 48bd2e02... and 0af003a6.... The release runs rebuild them again
from clean checkouts with every change of the release in.

The ten testbench runs at depth 14 were run by sign-off's bench check before any change
(commit aea535b, in a work tree of its own) and after each change of the testbench. Each
run's log was compared line by line with the simulator's own lines left out, those that
start with ``- `` (the file and line of ``$finish``, which moved with the new lines at the
top of the file, and the wall time): all ten print the same lines after the define and
after the noise change below.

The first run at depth 12 (sign-off's bench check) failed one run of ten:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 20 errors, stopping, after: ERROR at 5538.000 ns
   (clk edge 6923): ev_ready held at 0 although the queue has room

A trace of the run showed why. A CONTROL write cut short by an APB reset in its setup
phase ends on the pclk edge at which the slave can still take that phase. There the bench
drives the idle bus's noise with nonblocking assignments, and the simulator let the slave's
held index take the new address bits (index 13, HOLD) while its request took the old
select and decode, so HOLD was written, ``output_shut`` rose and ``ev_ready`` stayed low.
The RTL takes both from the same edge; the mixed sample is the simulator's ordering. This
is not an assumption of fourteen levels: at depth 12 the event stream differs, so the cut
write met a noise address that depth 14 never drew. Since the bench must pass at depth 12,
its idle noise now never holds HOLD's index in address bits 5:2 (index 12 where it drew
13), with the same draws from the noise generator. Keeping the whole address still on a cut
write was tried first and changed the printed counts of the depth-14 resets run, so it was
not kept. The ten runs at depth 14 print the same lines as before, and the ten at depth 12
pass.

The registers run checks the ID register against the bench's depth. A copy of the RTL
whose ID register reported 14 at depth 12 failed it, as it should:

.. code-block:: text

   fail run/test=registers: BENCH FAIL: 20 errors, stopping, after: ERROR at 163.370 ns
   (clk edge 204): ID reads 4d42500e

Sign-off's testbench, coverage and mutant checks at depth 12 pass (bench 14 of 14 items,
coverage 3 of 3, mutants 2 of 2).

The power window lies in the sustained part of the workload run at depth 12. The run
fills each of its 32 books to 11 levels (``DEPTH`` - 1) first; the window opens at 1,193.6
ns, its first delta leaves at 1,201.2 ns and its last at 5,200.4 ns, after 2,500 steady
events, and the drain follows to the run's end at 5,683.4 ns. The bench prints
``egress_gbps`` only when the window's deltas equal its cycles, here 5,000 deltas on 5,000
cycles (200.00 Gb/s), so the output runs at full rate over the whole window. Sign-off's
power check counts activity from 1,201.2 to 5,200.4 ns of the run.

Baseline, r24a
--------------

The floorplan of ``flow/depth12.tcl``: 398 rows, two rows of six banks against the west
edge facing three 13.8 um channels, the bank clock trunk in channel 2 and the banks 75 ps
ahead, density 0.70 and a 50 ps slew aim for the register tree, the grades' grid, and all
pins moved off the M5 strap tracks at the layer's minimum spacing. ``make GRADE=depth12
groute`` stopped at global route. The picture is ``runs/r24a_baseline.png``.

.. list-table:: Baseline at global route before repair, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, FF
   * - Update loop
     - +64.8
     - +21.7
   * - Bank reads
     - +491.2
     - +21.4
   * - Bank write pins
     - +407.8
     - -9.0, 210 failing
   * - Registers beside the banks
     - +93.3
     - +32.3
   * - Ingress
     - +393.8
     - +21.4
   * - From the event register
     - +197.4
     - +24.3
   * - Egress
     - +117.6
     - +35.0
   * - APB
     - +74.2
     - +12.1
   * - Fabric ports
     - +124.3
     - -0.1, 28 failing
   * - Scan hops
     - +171.1
     - +4.5

Overflow was 6 tracks over the router's 25% reserve (M4 1, M6 5), none short of tracks;
the tightest place, 105% of what detailed routing can fill, lay in channel 2 near where the
rows of banks meet. Four variants, each laid out afresh to the probe, left 2 tracks (row gap
1.92 um), 4 (14.7 um channels), 2 (density 0.65) and 5 (both the first two) after the
route stage's repair, none 0; the baseline was kept. The review found that the probe timed
on ideal clocks (D1), so these figures and those of the compact derivative's r22a to r22c
describe an ideal tree.

``make GRADE=depth12 grid-estimate`` read 1.79% and 1.13% on VDD and VSS at the 52.0 mW
target and 2.24% and 1.41% at 1.25 times.

Closure plan
------------

The plan that went to the review, by class and by region, from the baseline:

- Setup: no class within 60 ps of zero before repair; the route stage's repair keeps its
  40 ps margin. No change.
- Hold at FF: the fabric ports and the bank write pins fail before repair, as in every
  layout; hold repair with the 7 ps margin, the banks kept 75 ps ahead.
- Port register skew: the flow holds each port register 1 ps inside sign-off's 40 ps.
- Congestion: the tracks over the reserve lie in channel 2 and in the bank pin strips where
  the rows of banks meet; the four variants above changed their place, not their count, so
  the baseline is routed and the detailed route must end with 0 violations.
- Power: the compact derivative's density of 0.70 and tree slew aim of 50 ps are in from
  the start; the register tree's clustering and the repair buffers come next if the target
  is missed.
- Drop: measured on the routed layout at 1.0 and 1.25 times; M9 between the bundles in the
  north band would be the fix if 3% were passed.

Review and an unplanned route
-----------------------------

The floorplan, grid calculation and closure plan were reviewed once by reading (design
review, D1 to D11). Before the review ended, a ``make -p`` meant to print one variable of
the Makefile also made its default target and routed the derivative in the build folder.
Its logs were kept aside; the review quoted its route stage (D1, D4, D7), and nothing was
chosen from it. The fixes of the review:

- The probe reads the constraints with the tree built and also runs the route stage's
  repair and incremental global route (D1).
- Only the north pins leave the strap tracks, at the spacing of M5's table beside the
  strap (72 nm), five tracks apart; the south row keeps one pitch (D5, D6). The pin shapes
  are moved in the database, since the pin placer shifted five pins by a track where
  another pin still stood, one of them onto a strap track, which the check caught.
- The drop estimate is calibrated like for like (D2), the M8 split was measured on one
  placement (D3), and hold and power were measured on the first reviewed layout (D4, D8).

Reviewed probe and the grid, r24b
---------------------------------

On propagated clocks, with the reviewed pin rule:

.. list-table:: Reviewed probe at global route, worst slack (ps) and failing endpoints
   :header-rows: 1

   * - Class
     - Setup SS, before repair
     - Hold FF, before repair
     - Setup SS, after repair
     - Hold FF, after repair
   * - Update loop
     - +26.3
     - +10.2
     - +55.6
     - +10.2
   * - Bank reads
     - +506.5
     - -1.2, 3 failing
     - +506.5
     - +7.2
   * - Ingress
     - +209.2
     - -2.3, 1 failing
     - +206.5
     - +7.4
   * - From the event register
     - +173.4
     - -20.5, 63 failing
     - +170.4
     - +8.4
   * - Egress
     - +78.3
     - +22.2
     - +68.4
     - +22.2
   * - APB
     - +71.7
     - +4.4
     - +53.3
     - +8.2
   * - Fabric ports
     - +88.7
     - -4.7, 106 failing
     - +77.3
     - +7.0
   * - Scan hops
     - +88.9
     - -15.6, 15 failing
     - +72.9
     - +7.1

The repair placed 567 hold buffers and left 1 track over the reserve, none short.

.. list-table:: Drop estimate at 1.25 times 52.0 mW, VDD / VSS
   :header-rows: 1

   * - Layout and grid
     - Estimate
   * - First baseline (r24a), the grades' rule for M8 (68% VSS in the west stretch)
     - 2.24% / 1.41%
   * - Reviewed floorplan, the rule
     - 1.69% / 1.69%
   * - The same placement, 55% VSS in the west stretch
     - 1.50% / 1.80%
   * - The same placement, 50% VSS in the west stretch
     - 1.48% / 1.86%

The rule was kept. With the compact derivative's like-for-like factor of 1.35 the reviewed
floorplan was expected at 2.28% at 1.25 times.

First reviewed layout, r24c
---------------------------

``make GRADE=depth12 gds``, then ``make GRADE=depth12 signoff`` on the working build
(database f2b62f6c...). The route stage's repair and the ECO stage (39 hold buffers and
55 resized cells on the routed layout's extraction) closed it; detailed routing ended with
0 violations. Sign-off:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 506 s
           fail rule/M4.S.2: 100 of 'Min. horizontal spacing between M4 : 40nm' at
           (127.92, 64.24) in mbp_slice, ... and 97 more; stock blocks have none
   SIGNOFF FAIL mbp_slice_depth12 (not signed off): 28 passed; failed: drc, rebuilt,
   record; not applicable: antenna, levels, faults

``rebuilt`` and ``record`` failed for want of the committed views and the configuration's
rows, which followed: with the views committed, ``--record`` on the same build ended in
SIGNOFF OPEN (29 passed, open: drc) and wrote the 17 rows of ``runs/signoff.csv``; ``drc`` is the grades' M4.S.2 row for this configuration, now
pending (``make GRADE=depth12 drc-pins``: all 112 distinct markers at bank pins). Every
own check passed but ``check-views``, which had no committed views yet and passed once
they were in (0.01 ps at SS and FF, 0.20 ps at TT).

.. list-table:: The derivative beside release 1.5 and release 1.7
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade (r19)
     - Compact derivative (r22)
     - Twelve-level derivative (r24c)
   * - Setup at SS, hold at FF, hold at SS
     - +65.5, +5.9, +25.7 ps
     - +65.8, +4.6, +19.4 ps
     - +60.7, +6.0, +21.9 ps
   * - Port register skew, clock skew, slew
     - 29.1, 38.1, 29.7 ps
     - 31.2, 45.2, 32.5 ps
     - 23.9, 37.5, 29.4 ps
   * - Banks' advance at SS
     - 68.7 to 70.7 ps
     - 71.1 to 74.9 ps
     - 74.7 to 76.0 ps
   * - Peak on the window, banks, leakage, idle (TT)
     - 58.03, 41.85, 1.86, 3.47 mW
     - 58.03, 41.83, 1.85, 3.36 mW
     - 49.71, 35.03, 1.59, 3.13 mW
   * - Logic cells, placed cells, SLVT
     - 22,453, 26,437, 8.4%
     - 22,453, 26,779, 5.9%
     - 20,162, 24,638, 5.1%
   * - Wire length
     - 303,270 um
     - 302,139 um
     - 270,764 um
   * - Drop at 1.0 and 1.25 times the peak, worst rail
     - 1.55% and 1.94% (VSS)
     - 1.86% and 2.32% (VDD)
     - 1.69% and 2.11% (VDD)
   * - Bumps, busiest bump at the peak
     - 12, 23.8 mA
     - 8, 45.4 mA
     - 8, 32.2 mA
   * - M4.S.2 markers
     - 204 (62 windows)
     - 64 (48 windows)
     - 100 (44 windows)
   * - Spare modules, cells, worst reach
     - 42, 546, 19.3 um (30 taken)
     - 43, 559, 19.4 um (none taken)
     - 43, 559, 16.1 um (none taken)

``make GRADE=depth12 check-spares`` passes (43 modules of 559 cells, the farthest core
flip-flop 16.1 um from a module) and ``check-spares-rejects`` rejects all 4 bad inputs.
``make GRADE=depth12 hold-compare`` joined the 122 worst hold endpoints at FF: 3 differ by
more than 2 ps, the largest by 3.4 ps (``u_ingress.middle_sequence[9]``); sign-off's worst
is +6.0 ps at ``u_ingress.event_raw[14]``, so the 7 ps repair margin was kept. ``make
GRADE=depth12 ir`` read 1.69% and 1.16% on VDD and VSS at 49.71 mW and 2.11% and 1.45% at
62.13 mW; the estimate, scaled to the measured power, was low by a factor of 1.30. Every
target was met on this layout, so no closure attempt followed.

Release runs, r25
-----------------

Each on a clean clone with an empty home folder, at 6 threads for the flow and 8 jobs for
sign-off. The release commit is 152ad10.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``make GRADE=depth12 signoff``
     - 152ad10
     - SIGNOFF OPEN: 30 passed (``rebuilt`` 8 of 8 and ``record`` 19 of 19 among them);
       open: drc (the derivative's M4.S.2 row, 100 markers); every own check passes in the
       same run (27 minutes). Database f2b62f6c..., the working build's; the hand-off's
       manifest names the commit.
   * - ``--release`` on the same build
     - 152ad10
     - SIGNOFF FAIL: 30 passed; failed: drc, since a release allows no open row. Coverage
       and mutants pass on the design's own bench alone.
   * - ``--record`` on the same build
     - 152ad10
     - SIGNOFF OPEN: 29 passed; the 17 figures written equal the committed rows (no change
       to ``runs/signoff.csv``).
   * - CI (``.ci/run``)
     - 152ad10
     - 62 passed, 0 failed, 20.5 minutes, beside the derivative's ``make signoff``.
   * - ``make signoff`` of the 1.25 GHz grade
     - 6d3784e
     - SIGNOFF OPEN: 30 passed; open: drc (204 markers); every own check passes (32
       minutes). Database 6dec4e0a..., release 1.5's.
   * - ``make GRADE=1g4 signoff``
     - 152ad10
     - SIGNOFF OPEN: 30 passed; open: drc (the grade's M4.S.2 row, 236 markers); every own
       check passes (28 minutes). Database 48bd2e02..., release 1.6's.
   * - ``make GRADE=compact signoff``
     - 152ad10
     - SIGNOFF OPEN: 30 passed; open: drc (the derivative's M4.S.2 row, 64 markers); every
       own check passes (27 minutes). Database 0af003a6..., release 1.7's.
   * - ``make signoff`` of the 1.25 GHz grade
     - 152ad10
     - SIGNOFF OPEN: 30 passed; open: drc (204 markers); every own check passes (28
       minutes). Database 6dec4e0a..., release 1.5's.

The three released layouts thus rebuilt their recorded databases at the release commit
itself. The 1.25 GHz grade also ran earlier on 6d3784e, which carries every change of the
release to the flow, the checks, the RTL and the testbench; 152ad10 adds the derivative's views, pending row, recorded figures and
documents (``git diff --stat 6d3784e 152ad10`` lists only ``views/depth12``,
``signoff/pending``, ``runs/``, ``doc/`` and ``README.md``).

Not run
-------

- No drop run on a stream that writes every bank; the drop is the workload's.
- No whole-die DRC deck; sign-off's deck ran on its 44 default windows.
- ``make GRADE=depth12 hold-compare-rejects`` was not run on this layout; its case ran on
  the compact derivative in release 1.7. ``make GRADE=depth12 check-views-rejects`` ran on
  the working build and rejected all four bad inputs.
- Glitch power is left out, as in every layout.
