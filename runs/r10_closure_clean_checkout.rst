Closure: whole sign-off after the record renewal, and the Liberty check
========================================================================

``make signoff`` ran on a fresh clone of commit d393db3 with an empty home folder, the
first whole run after run r08 renewed the recorded power and wire length. It rebuilt the
flow from synthesis, ran the power check and the own drop analysis, wrote the hand-off,
then ran the sign-off command with the Liberty check beside it and the other own checks
after it: 35 minutes in all. The layout is that of runs r06 and r08 (the same
``final.def``, sha256 547839340ef0...).

Verdict
-------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' ...
            [open: tool: the deck counts the fakeram_256x64 LEF's own geometry. ...]
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF OPEN mbp_slice (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, levels, faults

Twenty-nine checks passed. The only open check is ``drc``, on the one row of the pending
list, whose reason starts with ``tool:``: rule M4.S.2 at the banks' own pins (run r09 and
the pending row give the geometry). The command was run again on this layout for that
row and found the same 204 markers. Its own check stands in and passed::

    DRC-PINS PASS: all 224 distinct M4.S.2 markers lie at a bank pin facing its own supply strip

Own checks
----------

SLVT share (5.7% of the final netlist), outline, clock tree at SS and FF (bank advance
68.3 to 73.0 ps at SS), four-state reset check, scan flush (9 chains, 7,565 flops),
static drop (VSS 2.26%, VDD 1.66% at 1.25 times the workload's power) and the marker
check passed. ``make check-views`` failed at SS, TT and FF and stays in as a listed miss.

Liberty check
-------------

Reading the failures showed one fault of the check itself. The model gives each table
its own load points (the late rising table of ``prdata[0]`` at SS starts 2.24, 5.76 fF,
the late falling one 2.24, 2.88 fF), and the check read every table at the index of the
late rising one, so the falling and early arcs of ``prdata`` were compared at another
load than the block was timed at and seemed 8 to 10 ps short. Commit ed73826 reads each
table at the same total load between its own points; every clock-to-output arc then
agrees within 0.8 ps at all three corners, and a third bad input (a late
clock-to-output table moved 10 ps) is rejected.

The differences that remain are in the models themselves, at inputs (model against the
block, in ps, zero slew, against OpenROAD's timer on the final parasitics)::

    setup/SS/ev_valid/rise     169.28   179.57   -10.29
    setup/SS/psel/rise         398.79   386.58   +12.21
    setup/SS/paddr[2]/rise     549.63   541.41    +8.22
    hold/SS/psel/fall          -72.76   -78.77    +6.01
    hold/SS/dl_ready/fall       89.25    86.68    +2.57
    setup/TT/ev_valid/rise     103.47   109.92    -6.45
    setup/FF/ev_valid/rise      70.74    75.28    -4.54

To find the cause, the same check ran with the router's own timer in place of OpenROAD's
(SS and FF). There only ``ev_valid``'s rise setup still differs, by 10.4 ps at SS and
4.6 ps at FF; ``psel``, ``paddr`` and ``dl_ready`` agree within 2 ps.

- ``ev_valid``: both timers read the worst rising path at 179.6 ps at SS. It runs through
  the ingress credit adder, a full adder's carry into its sum (FAx1 CI to CON to SN,
  arcs that depend on the other inputs' states), to ``u_ingress.credits_used[3]``. The
  model writer leaves that path out, so the model is optimistic by up to 10.3 ps.
- ``psel``, ``paddr``, ``dl_ready``: the two timers differ on AO332x1's state-dependent
  arcs, 84.07 ps in the router's timer against 72.23 ps in OpenROAD's on the worst
  ``psel`` path at SS. The model follows the router's timer and is pessimistic by up to
  12.2 ps.

OpenROAD's own model writer was tried on the same layout as a stand-in and serves less:
it writes no early clock-to-output arcs (156 arcs missing at each corner, so a top would
time hold with the late delays), lists VDD and VSS as signal inputs, and gives
``ev_valid`` one scalar rise setup of 154.2 ps at SS, 25 ps below the block's. The router's
models stay the hand-off, and the integration notes tell the top to add 11 ps (SS), 7 ps
(TT) and 5 ps (FF) to ``ev_valid``'s setup.

The record of run r08 quoted other figures for these arcs (``ev_valid`` 100.98 against
110.17 ps, ``psel`` 401.19 against 388.81 ps at SS); they do not match the logs of the
same layout as rebuilt in this run and in r08's build, and this record replaces them.

Release bars
------------

``signoff run signoff/mbp_slice.toml --release`` on the same build, as a trial of the
release run: 29 checks passed, and ``drc`` fails, since the release bars allow no open
row::

    FAIL  drc          3 of 4 items passed
    SIGNOFF FAIL mbp_slice (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, levels, faults

Results
-------

Every figure equals run r08's: setup +44.0 ps at SS, hold +4.1 ps at FF (+18.8 ps at
SS), shift setup +623 ps, port register skew 9.7 ps, clock latency 229.0 ps with 20.7 ps
skew and 32.3 ps slew, 25,555 placed cells of 4,563.7 um2, 295,844 um of wire, no router
violation, 63.1 mW on the workload (49.3 mW in the banks), drop 1.33% (VDD) and 1.80%
(VSS), mutants 30 of 30 and 20 of 20, 200 Gb/s and 7 cycles, die 28,695 um2.

Not run
-------

The deck checked the same 62 of the die's 308 windows as run r08; run r09's seeds cover
140 windows, and the other 168 are not checked.
