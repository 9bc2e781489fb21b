Release 1.0
===========

Release 1.0 is commit 3c12cdc. ``make signoff`` ran on a fresh clone of it with an empty
home folder and rebuilt every result from the committed files: the flow from synthesis to
the merged GDS, sign-off's power check and the own drop analysis, the hand-off, then the
sign-off command with the Liberty check beside it and the other own checks after it (32
minutes in all). ``signoff run signoff/mbp_slice.toml --release`` then ran on the same
build. The layout is that of runs r06, r08 and r10 (the same ``final.def``), and every
sign-off figure equals run r10's.

Hand-off
--------

``build/flow/handoff`` of that build, with its manifest::

    commit: 3c12cdc57942ffe0e4d873662105a50f030f5b2a
    database: 2e165c6132ab295a8deec8d299fb1590d565cf9702e852bfd8db0aeded2e5350  .../build/flow/9_final.odb
    corners: SS TT FF

It holds the merged GDS, the final netlist, the LEF abstract, Liberty models at SS, TT
and FF, the SPEF, the SDC of both modes, the pin order, the bump map and the drop maps
at 1.0 and 1.25 times the workload's power, 21 files with their sha256. The LEF, the
three Liberty models, the pin order and the bump map equal the committed ``views/``,
which sign-off's ``rebuilt`` proves (6 of 6).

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

Own checks: SLVT share, outline, clock tree at SS and FF, four-state reset check, scan
flush, static drop (VSS 2.26%, VDD 1.66% at 1.25 times the workload's power) and the
marker check passed::

    DRC-PINS PASS: all 224 distinct M4.S.2 markers lie at a bank pin facing its own supply strip

``make check-views`` failed at SS, TT and FF, a listed miss whose cause run r10 gives:
every clock-to-output arc agrees within 0.8 ps, and the inputs differ as before::

    setup/SS/ev_valid/rise     169.28   179.57   -10.29
    setup/SS/psel/rise         398.79   386.58   +12.21
    hold/SS/psel/fall          -72.76   -78.77    +6.01

``make signoff`` therefore ends with ``signoff: failed: check-views``.

Release run
-----------

``signoff run signoff/mbp_slice.toml --release`` on the same build (12 minutes, logs in
``build/signoff/mbp_slice``)::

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
  ``tool:``, holds that the deck counts the bank LEF's own 24 nm pin-to-strip gap. Its
  own check stands in and passes. The deck checked 62 of the die's 308 windows here, and
  run r09's seeds 140; the rest of the die is not checked.
- The Liberty models' differences at ``ev_valid``, ``psel``, ``paddr`` and ``dl_ready``
  (``make check-views``); the integration notes give the top the margin on ``ev_valid``.

The hand-off goes to the top from this routed database, and the block is not signed off.
