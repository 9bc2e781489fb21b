Release 1.2
===========

Release 1.2 is commit c5456f2. ``make signoff`` ran on a fresh clone of it with an empty
home folder and rebuilt every result from the committed files: the flow from synthesis to
the merged GDS, sign-off's power check and the own drop analysis beside sign-off's
extraction, the hand-off, then the sign-off command with the Liberty check beside it and
the other own checks after it (28 minutes in all). ``signoff run
signoff/mbp_slice.toml --release -j 8`` then ran on the same build. The routed database is
that of releases 1.0 and 1.1 (runs r11 and r13) and of runs r06, r08 and r10, and every
sign-off figure equals run r13's.

Release 1.2 changes the hand-off only. Run r13 found, after release 1.1, that the models,
measured on the final stage's own extraction, read up to 8.9 ps apart on sign-off's own
extraction of the same layout. ``make handoff`` now takes sign-off's extraction from its
parasitics check (``signoff run --only parasitics`` into a folder of its own), ships it
as the hand-off's SPEF, and measures every setup, hold and clock-to-output table of the
models on it (Tools of the flow, section Tool settings, gives how).

Hand-off
--------

``build/flow/handoff`` of that build, with its manifest::

    commit: c5456f2d145a2b5ca8062f382b0a5adccfc7fb61
    database: 2e165c6132ab295a8deec8d299fb1590d565cf9702e852bfd8db0aeded2e5350  .../build/flow/9_final.odb
    corners: SS TT FF
    note: mbp_slice.spef is sign-off's own extraction of the layout (its parasitics check),
    the same at SS, TT and FF, with its date line emptied; the final stage's own extraction
    is not shipped.

It holds 20 files with their sha256. The three Liberty models of this build are equal,
byte for byte, to the committed ``views/`` and to those of the working build, and its SPEF
to the working build's; sign-off's ``rebuilt`` proves all six small views (6 of 6). Each
model holds 1,152 measured tables: 528 setup and hold tables and 624 clock-to-output
tables, measured in nine OpenROAD sessions side by side (about 9 minutes).

Sign-off, ``make signoff``
--------------------------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  ir           2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN mbp_slice (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, faults

Own checks: SLVT share, outline, clock tree at SS and FF, four-state reset check, scan
flush of the nine chains, static drop, the marker check and the Liberty check all passed,
with the figures of run r13, and ``make signoff`` ended::

    DRC-PINS PASS: all 224 distinct M4.S.2 markers lie at a bank pin facing its own supply strip
    check-views: the views in views agree with the block
    signoff: the command and every own check passed

Liberty check, ``make check-views``
-----------------------------------

Every setup and hold table of the 133 timed inputs (528 tables a corner) at the four
corners of the table, and every late and early clock-to-output table of the 156 timed
outputs (624 tables a corner) at the first and the last clock transition by two loads,
against OpenROAD's timer on sign-off's extraction with no input delay and no clock
uncertainty, the clock-to-output arcs times the constraints' derate. The tolerance is
2 ps. Largest differences, model less block:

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
     - 2,496
     - 0.01 ps
     - pass
   * - TT
     - 2,112
     - 0.01 ps
     - 2,496
     - 0.01 ps
     - pass
   * - FF
     - 2,112
     - 0.01 ps
     - 2,496
     - 0.01 ps
     - pass

A few rows of the check's table (model, block, difference in ps)::

    setup/SS/ev_valid/rise@0,0                   181.80     181.80     0.00
    setup/SS/psel/rise@0,0                       381.58     381.58     0.00
    setup/SS/rst_n/rise@0,0                       76.18      76.18    -0.00
    setup/SS/presetn/rise@0,0                   8049.47    8049.47    -0.00
    hold/SS/psel/rise@0,0                        -91.59     -91.59    -0.00
    late/SS/dl_valid/rise@0,0.00fF               371.96     371.96     0.00
    early/SS/dl_valid/rise@0,0.00fF              317.12     317.12    -0.00
    setup/TT/ev_valid/rise@0,0                   113.26     113.26    -0.00
    setup/FF/ev_valid/rise@0,0                    78.99      78.99    -0.00

Against release 1.1's models on the same extraction, ``ev_valid`` rise setup at zero slew
grows from 179.57 to 181.80 ps at SS, ``psel`` shrinks from 386.58 to 381.58 ps, and
``dl_valid``'s late rise clock to output from 377.43 to 371.96 ps: the differences that run
r13 found after that release.

The stage and the check use the same timer on the same extraction, in different ways:
the stage times every input or output edge of a point in one search, with a path group
for each, and the check times one input or output edge at a time. The agreement shows
that the tables hold what the block's timing gives at those points, not that another
timer agrees.

``make check-views-rejects`` ran with the check on sign-off's extraction, on the models of
the working build (equal to the committed views), and rejected all four bad inputs, each
at what was changed::

    check-views-rejects: changed_arc, ev_data[0] setup rise at zero slew from -44.93 to -34.93 ps
    FAIL setup/SS/ev_data[0]/rise@0,0: model -34.93 ps, block -44.93 ps
    check-views-rejects: changed_last, dl_ready/fall@299.081,319.797 hold from 71.76 to 81.76 ps, the table's last entry alone
    FAIL hold/SS/dl_ready/fall@299.081,319.797: model 81.76 ps, block 71.76 ps
    check-views-rejects: changed_output, prdata[0] late fall clock to output at zero slew 10.0 ps higher, ...
    FAIL late/SS/prdata[0]/fall@0,0.00fF: model 194.65 ps, block 184.15 ps
    check-views-rejects: moved_pin, dl_ready moved from x = 11.376 to 11.424 um
    FAIL lef_pin/dl_ready: LEF INPUT SIGNAL M5 11.424 0.000 11.448 0.600, DEF INPUT SIGNAL M5 11.376 0.000 11.400 0.600
    check-views-rejects: the check rejected all four bad inputs

Release run
-----------

``signoff run signoff/mbp_slice.toml --release -j 8`` on the same build (10 minutes)::

    PASS  rebuilt      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' ...
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL mbp_slice (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

The release bars allow no open row, so the ``tool:`` row of ``drc`` fails there; every
other check passed with the same figures as the sign-off run.

Open at release
---------------

- ``drc``, rule M4.S.2 at the banks' own pins: the pending row, whose reason starts with
  ``tool:``, holds that the deck counts the bank LEF's own 24 nm pin-to-strip gap. It was
  tried again in this run with the same result. Its own check stands in and passes.
- The models' output transition tables and the clock pins' insertion-delay, pulse-width
  and period arcs are the router's writer's and are not compared with the block.

The hand-off goes to the top from this routed database, and the block is not signed off.
