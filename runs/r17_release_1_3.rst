Release 1.3
===========

Release 1.3 is commit 8babea0. ``make signoff`` ran on a fresh clone of it with an empty
home folder and rebuilt every result from the committed files: the flow from synthesis to
the merged GDS, sign-off's power check and the own drop analysis beside sign-off's
extraction, the hand-off, then the sign-off command with the Liberty check beside it and
the other own checks after it, the idle power among them (34 minutes in all).
``signoff run signoff/mbp_slice.toml --release -j 8`` then ran on the same build.

Release 1.3 changes the RTL after its freeze, for power (runs r15 and r16): a clock gate
for each bank, write masks, and reads skipped where the event's words are forwarded or
the row is not valid. The flow clocks the event register ahead of the register tree and
repairs with 40 ps of setup and 7 ps of hold in hand. Its routed database is new
(``9_final.odb`` sha256 993045ef...).

A first clean run, of commit f5975fb, built the same database and failed only the
``record`` check, on the power and the setup slack that the change moved. Sign-off's
record was renewed from that build (commit 427acde), and this run is of the commit after
it.

Hand-off
--------

``build/flow/handoff`` of that build, with its manifest::

    commit: 8babea0c9845f9c0288eaaee7ed4475b1fbb76d9
    database: 993045efa9237e40022b3f51600faddaaf620177595be2c0b97e614e1559612f  .../build/flow/9_final.odb
    corners: SS TT FF

It holds 20 files with their sha256. The committed ``views/`` (commit b7c63a6) equal the
rebuilt ones, which sign-off's ``rebuilt`` proves (6 of 6).

Sign-off, ``make signoff``
--------------------------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
            note: activity is counted from 1394.8 to 5394 ns of the run's 5883.37
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 220 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: ... power_mw=57.43 period_ns=0.8 setup_slack_ns=0.063481 hold_slack_ns=0.006217 ...
    SIGNOFF OPEN mbp_slice (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, faults

Own checks, as ``make signoff`` printed them::

    PASS build/flow/final.v: 25932 cells, 1667 SLVT (6.4%, at most 35%); R 13156, L 11095, SL 1667, macro 14
    outline check: 3 passed, 0 failed
    PASS bank_advance/SS/0: 69.0 ps ahead of the registers, window 60 to 80 ps
    PASS bank_gated/...gen_bank\[0\].u_bank.u_clock_gate.u_cell: clock gate fed by bank_clock_group_0
    PASS power_limit: 3.075 mW, at most 10 mW (3.075 mW on the run test=idle, mode func, corner TT)
    XCHECK PASS: 5439 samples of the control outputs, 88 events, 0 s, log in build/checks/xcheck/xcheck.log
    scan flush: 7579 scan flops in build/flow/final.v, chains 942 942 942 942 942 942 942 935 50
    DRC-PINS PASS: all 244 distinct M4.S.2 markers lie at a bank pin facing its own supply strip
    check-views: the views in views agree with the block
    signoff: the command and every own check passed

The clock tree check ran at SS and FF: the bank groups 68.9 to 71.3 ps ahead of the
registers at SS, each bank on its own gate, the gates' enables with at least 309 ps of
setup slack at SS and 107 ps of hold slack at FF. The Liberty check agreed within 0.01 ps
at SS and FF and 0.26 ps at TT, on 2,112 setup and hold and 2,496 clock-to-output points a
corner.

Release run, ``--release`` on the same build (11 minutes)::

    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL mbp_slice (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

A release allows no open row, so the ``tool:`` row of M4.S.2 fails it, as in releases 1.0
to 1.2.

Power
-----

Sign-off's power check on the workload's sustained window (1,394.8 to 5,394.0 ns) and the
idle run's stretch (540.4 to 2,540.4 ns), at TT, by group (``flow/power_groups.py`` on
its instance tables), against release 1.2's database (run r15):

.. list-table::
   :header-rows: 1

   * - Group
     - Window, 1.2 (mW)
     - Window, 1.3 (mW)
     - Idle, 1.2 (mW)
     - Idle, 1.3 (mW)
   * - Banks
     - 49.40
     - 41.85
     - 48.88
     - 1.80
   * - Register tree buffers
     - 2.76
     - 2.97
     - 0.54
     - 0.61
   * - Bank clock branch and gates
     - 0.33
     - 0.31
     - 0.33
     - 0.09
   * - Register clock gates
     - 0.05
     - 0.05
     - 0.02
     - 0.01
   * - Synthesized logic
     - 2.75
     - 2.79
     - 0.03
     - 0.02
   * - Repair buffers
     - 1.10
     - 1.11
     - 0.02
     - 0.03
   * - Hold buffers
     - 0.12
     - 0.09
     - 0.00
     - 0.00
   * - Port buffers
     - 0.08
     - 0.08
     - 0.00
     - 0.00
   * - Rank
     - 2.96
     - 2.92
     - 0.01
     - 0.01
   * - Update
     - 2.19
     - 2.18
     - 0.01
     - 0.01
   * - Bank groups
     - 1.26
     - 1.27
     - 0.07
     - 0.09
   * - Egress
     - 0.75
     - 0.72
     - 0.20
     - 0.20
   * - Ingress
     - 0.70
     - 0.70
     - 0.11
     - 0.11
   * - Window
     - 0.22
     - 0.22
     - 0.00
     - 0.00
   * - Registers
     - 0.14
     - 0.14
     - 0.05
     - 0.05
   * - Register crossing
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - Resets
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 64.82
     - 57.43
     - 50.30
     - 3.08

The peak falls by 11.4%, under the 15% that the release asked, and the row stays open in
the pending list (run r16 gives the three attempts). An event that writes every bank still
draws release 1.2's figure, which the grid was sized for.

Hold buffers, ``make hold-buffers``: 465 in all, 109 of them on ``ev_data`` (release 1.2:
578 and 338). Drop, ``make ir`` at 1.25 times the window's 57.4 mW: 2.05% on VSS and 1.47%
on VDD (release 1.2: 2.26% and 1.69% at 1.25 times its 64.8 mW).

Mutants
-------

The default draw catches 30 of 30 and 20 of 20 with the locked testbench alone, which is
what binds at a release. The extra testbench (``tests/mbp_cases_tb.sv``) counts for the
check outside a release. On other draws of commit e0f8300's RTL:

.. list-table::
   :header-rows: 1

   * - Draw
     - Locked bench alone
     - With the extra bench
   * - default
     - 30 of 30
     - 30 of 30
   * - seed 1
     - 30 of 30
     - 30 of 30
   * - seed 2
     - 29 of 30
     - 29 of 30
   * - seed 3
     - 28 of 30
     - 29 of 30

The extra bench catches seed 3's mutant of a bit of level 10's new quantity, since it
brings deep levels into the window. The survivors of seeds 2 and 3 turn a term of the
fresh-row test (``!use_last`` and ``!use_read``) stuck at 1, so a forwarded row is also
written whole. That only writes words that the banks already hold, so no output can show
it, and the mutant check cannot prove it harmless with the banks cut out. They are listed,
not answered by a test.

Not covered
-----------

Sign-off's ``drc`` ran on 62 of the 308 windows of the new layout; the flow's whole-die
deck of run r12 was not run again. The peak power target is missed and open. Glitch power
is left out of both power figures.
