Release 1.1
===========

Release 1.1 is commit a16e3d1. ``make signoff`` ran on a fresh clone of it with an empty
home folder and rebuilt every result from the committed files: the flow from synthesis to
the merged GDS, sign-off's power check and the own drop analysis, the hand-off, then the
sign-off command with the Liberty check beside it and the other own checks after it
(21 minutes in all). ``signoff run signoff/mbp_slice.toml --release`` then ran on
the same build. The routed database is that of release 1.0 (run r11) and of runs r06, r08
and r10, and every sign-off figure equals run r11's.

Release 1.1 changes the Liberty models of the hand-off only. ``make handoff`` keeps the
router's model writer for the clock-to-output arcs and measures every setup and hold
table again on OpenROAD's timer with the final parasitics, at every point of each table
(Tools of the flow, section Tool settings, gives what the writer leaves out).

Hand-off
--------

``build/flow/handoff`` of that build, with its manifest::

    commit: a16e3d11b145b342a401b84612d7dda24ff0918b
    database: 2e165c6132ab295a8deec8d299fb1590d565cf9702e852bfd8db0aeded2e5350  .../build/flow/9_final.odb
    corners: SS TT FF
    note: each model's setup and hold tables are measured again on the block's timer with the
    final parasitics, at every point of each table, with no input delay and no clock
    uncertainty (flow/model_constraints.tcl).

It holds 20 files with their sha256. The three Liberty models of this build are equal,
byte for byte, to the committed ``views/`` and to those of two earlier runs of ``make
handoff`` on the same database, so the stage repeats exactly; sign-off's ``rebuilt``
proves all six small views (6 of 6).

Sign-off, ``make signoff``
--------------------------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' ...
            [open: tool: the deck counts the fakeram_256x64 LEF's own geometry. ...]
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN mbp_slice (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, faults

Own checks: SLVT share (5.7% of the final netlist), outline, clock tree at SS and FF
(banks 68.3 to 73.0 ps ahead of the registers at SS), four-state reset check, scan flush
of the nine chains, static drop (VSS 2.26%, VDD 1.66% at 1.25 times the workload's
power), the marker check and the Liberty check all passed, and ``make signoff`` ended::

    DRC-PINS PASS: all 224 distinct M4.S.2 markers lie at a bank pin facing its own supply strip
    check-views: the views in views agree with the block
    signoff: the command and every own check passed

CI on a fresh clone of the same commit with an empty home folder (``.ci/run``): 19
passed, 0 failed, in 345 s.

Liberty check, ``make check-views``
-----------------------------------

Every setup and hold table of the 133 timed inputs (528 tables a corner) at the four
corners of the table, the first and the last related pin transition at the clock port by
the first and the last constrained pin transition at the input, against OpenROAD's timer
on the final parasitics with no input delay and no clock uncertainty; and 56
clock-to-output points of seven outputs, at zero slew and two loads of each table. The
tolerance is 2 ps. Largest differences, model less block:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup and hold points
     - Largest difference
     - Clock to output points
     - Largest difference
     - Verdict
   * - SS
     - 2,112
     - 0.01 ps
     - 56
     - 0.74 ps (``dl_valid`` late fall)
     - pass
   * - TT
     - 2,112
     - 0.01 ps
     - 56
     - 0.62 ps (``ev_ready`` late rise)
     - pass
   * - FF
     - 2,112
     - 0.01 ps
     - 56
     - 0.46 ps (``ev_ready`` late fall)
     - pass

A few rows of the check's table, at zero slew (model, block, difference in ps)::

    setup/SS/ev_valid/rise@0,0                   179.57     179.57     0.00
    setup/SS/psel/rise@0,0                       386.58     386.58    -0.00
    setup/SS/rst_n/rise@0,0                       77.20      77.20     0.00
    setup/SS/presetn/rise@0,0                   8049.58    8049.58    -0.00
    hold/SS/psel/rise@0,0                        -92.53     -92.53     0.00
    setup/TT/ev_valid/rise@0,0                   109.92     109.92     0.00
    setup/FF/ev_valid/rise@0,0                    75.28      75.28    -0.00

The stage and the check use the same timer on the same parasitics, in different ways:
the stage times every input of a point in one search, with a path group for each input
edge, and the check times one input edge at a time. The agreement shows that the tables
hold what the block's timing gives at those points, not that another timer agrees.

The models of release 1.0, checked the same way on the same database, fail at SS, TT and
FF at 363 points. The measured tables against the writer's, over every point of every
table (model of 1.1 less model of 1.0, in ps; the resets apart):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, largest increase
     - Setup, largest decrease
     - Hold, largest increase
     - Hold, largest decrease
   * - SS
     - +10.46 (``ev_valid`` rise)
     - -13.09 (``paddr[5]`` fall)
     - +0.17 (``ev_valid`` rise)
     - -6.05 (``psel`` fall)
   * - TT
     - +6.56 (``ev_valid`` rise)
     - -8.55 (``paddr[5]`` fall)
     - +0.16 (``scan_in[6]`` fall)
     - -3.73 (``psel`` fall)
   * - FF
     - +4.60 (``ev_valid`` rise)
     - -6.18 (``paddr[5]`` fall)
     - +0.14 (``scan_in[6]`` fall)
     - -1.56 (``dl_ready`` fall)

The resets' setup tables now hold their maximum-delay bounds, which the writer ignored:
``rst_n`` rise setup at zero slew is 77.2 ps at SS (the writer's -96.0), 50.0 at TT and
37.6 at FF; ``presetn`` 8,049.6 ps at SS (the writer's 8.5).

``make check-views-rejects`` ran on the same models before this run (the models of
``build/flow/handoff`` in the working build, equal to the committed views) and rejected
all four bad inputs, each at what was changed::

    check-views-rejects: changed_arc, ev_data[0] setup rise at zero slew from -41.96 to -31.96 ps
    FAIL setup/SS/ev_data[0]/rise@0,0: model -31.96 ps, block -41.96 ps
    check-views-rejects: changed_last, dl_ready/fall@299.081,319.797 hold from 72.89 to 82.89 ps, the table's last entry alone
    FAIL hold/SS/dl_ready/fall@299.081,319.797: model 82.89 ps, block 72.89 ps
    check-views-rejects: changed_output, prdata[0] late fall clock to output at zero slew 10.0 ps higher, ...
    FAIL late/SS/prdata[0]/fall@0.00fF: model 196.54 ps, block 185.86 ps
    check-views-rejects: moved_pin, dl_ready moved from x = 11.376 to 11.424 um
    FAIL lef_pin/dl_ready: LEF INPUT SIGNAL M5 11.424 0.000 11.448 0.600, DEF INPUT SIGNAL M5 11.376 0.000 11.400 0.600
    check-views-rejects: the check rejected all four bad inputs

The last-index case fails at its one changed point and at no other.

Release run
-----------

``signoff run signoff/mbp_slice.toml --release -j 8`` on the same build (10 minutes, logs
in ``build/signoff/mbp_slice``)::

    PASS  rebuilt      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' ...
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL mbp_slice (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

The release bars allow no open row, so the ``tool:`` row of ``drc`` fails there; every
other check passed with the same figures as the sign-off run (setup +44.0 ps, hold
+4.1 ps, 63.05 mW).

After the release
-----------------

Two probes ran on the same build and the same committed views after the release run.

The Liberty check was extended (commit b86c06a) to every clock-to-output table of
the 156 timed outputs, at the first and the last clock transition of each table, set at
the clock port, by two loads: 2,496 clock-to-output points a corner besides the 2,112
setup and hold points. ``make check-views`` passed on the views of release 1.1:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup and hold, largest difference
     - Clock to output, 2,496 points, largest difference
   * - SS
     - 0.01 ps
     - 0.89 ps (``scan_out[2]`` late fall at 299.081 ps and 14.72 fF)
   * - TT
     - 0.01 ps
     - 0.62 ps (``ev_ready`` late rise at zero slew and load)
   * - FF
     - 0.01 ps
     - 0.56 ps (``scan_out[6]`` late rise at zero slew and load)

``make check-views-rejects`` with the extended check rejected all four bad inputs again,
each at what was changed. ``make signoff`` on a fresh clone of commit e1089cc, which holds
the extended check, with an empty home folder (19 minutes): SIGNOFF OPEN, 29 passed, open
drc on its ``tool:`` row alone (204 M4.S.2 markers), rebuilt 6 of 6, its models equal to
the committed views, and every own check passed, ``check-views`` with the figures above.

The release's check was also pointed at sign-off's own extraction of the same layout (the
``parasitics`` SPEF of each corner from this run's sign-off folder) in place of the final
stage's ``final.spef``. It fails at every corner (model less block, in ps; clock to output
at the release check's 56 points):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late clock to output
     - Early clock to output
     - Points over 2 ps
   * - SS
     - -3.83 to +8.92
     - -7.94 to +6.57
     - +1.71 to +5.50
     - +1.15 to +4.48
     - 1,727
   * - TT
     - -4.71 to +5.28
     - -5.11 to +5.46
     - +0.80 to +3.66
     - +0.57 to +2.92
     - 1,009
   * - FF
     - -5.14 to +3.85
     - -3.45 to +5.12
     - +0.42 to +2.10
     - +0.23 to +1.80
     - 635

The hold extremes lie at ``scan_in[4]`` and ``dl_ready``, the setup ones at ``ev_valid``
fall (model smaller) and ``scan_in`` (model larger). ``final.spef`` is the router's own
extraction; sign-off extracts the layout again with OpenROAD and its own via resistances,
and over the 26,915 nets that both name it gives 8.3% less wire capacitance (47.4 against
51.7 pF). The models and the hand-off's SPEF follow the router's extraction, while
sign-off's timing figures come from its own, so against sign-off's reading the models are
optimistic by up to 7.9 ps on hold and 5.1 ps on setup at some inputs, their early
clock-to-output up to 4.5 ps late, which is optimistic for hold at the top, and their
late clock-to-output up to 5.5 ps late, which is pessimistic for setup. This is a
weakness of release 1.1, and release 1.2 (run r14) measures the models on sign-off's
extraction and ships it.

Release 1.0 stays buildable
---------------------------

A fresh clone checked out at tag ``release-1.0`` (commit 3c12cdc) ran ``make gds`` with an
empty home folder and gave the same database (``9_final.odb`` sha256 2e165c61...,
``final.def`` 54783934...).

Open at release
---------------

- ``drc``, rule M4.S.2 at the banks' own pins: the pending row, whose reason starts with
  ``tool:``, holds that the deck counts the bank LEF's own 24 nm pin-to-strip gap. It was
  tried again in this run with the same result. Its own check stands in and passes. The
  deck checked 62 of the die's 308 windows here, and run r09's seeds 140; the rest of the
  die is not checked.

The hand-off goes to the top from this routed database, and the block is not signed off.
