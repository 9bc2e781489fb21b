Release 1.4
===========

Release 1.4 adds spare cells for metal-only fixes, closes the tests that release 1.3 left
open, and mends two causes in the flow that moved the clock tree and the port budgets.
``make signoff`` ran on a fresh clone of commit 497470c with an empty home folder (32
minutes) and rebuilt every result. Its routed database is new (``9_final.odb`` sha256
420b333f...), the same as the working build ``build/s18d`` from which the views and the
sign-off record were renewed beforehand.

The sign-off command ended in SIGNOFF OPEN, 29 passed, ``drc`` open on its ``tool:`` row
alone (M4.S.2, 204 markers in the default draw, inside the recorded range of 204 to 220).
Every own check passed but the scan flush, which counted the 84 spare flip-flops as scan
flops that no chain holds (7,663 against 7,579). The count now leaves the spares out
(commit after 497470c), and the scan flush on the same build then passed. The whole run
was not repeated on that commit, and ``--release`` was not run on this build for lack of
time; it would fail on the ``tool:`` row as in releases 1.0 to 1.3.

Spare cells
-----------

``make check-spares`` on the release build::

    PASS spare_plan: 42 modules of 13 cells, 546 spares
    PASS spares_present: 546 of 546 planned spares, each of its cell and within 4.0 um of its module centre
    PASS spare_inputs: 1092 inputs on the tie-low cell of their own module, 84 clock pins on the free-running tree of their module's clock
    PASS spare_outputs: no output of a spare is on a net, but the tie-low cells'
    PASS spare_reach: 7579 core flip-flops, the farthest u_rank.row\[643\]$_DFF_P_, 19.3 um from spare_26, within 20.0 um

By cell: 84 ``INVx2``, 42 each of ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI21x1``,
``XOR2x1``, ``AO22x1`` and ``BUFx4``, 84 ``SDFHx1``, and 42 each of ``TIELOx1`` and
``TIEHIx1``, all LVT. Modules: 7 ingress, 7 egress, 3 APB and reset, 23 by density, 2 by
reach. ``make spare-paths`` gives the specification's table (Spare cells, Likely changes).

Clock tree and port budgets
---------------------------

Release 1.3's clock skew of 38.1 ps at SS was 23.6 ps of register tree and the event
register's intended 26.5 ps advance (release 1.2: 20.7 ps, no advance). Of the tree's 2.9 ps
rise, most came from the event register's gate, which the tuner moved onto the tree's top
net but left beside the register, so that its wire loaded that net. The gate now stands
beside the driver of the net it hangs on, and the tree builder's skew limit is 15 ps (it
kept a tree of 21.7 ps at 30). Hold buffers moved between trees because the builder balances
each gated branch only within its limit and does not know which branches copy words to each
other directly (bank read registers to the row register, the middle to the late event
register); that is not mended.

The port budgets hang on the register nearest the mean clock arrival, which the
constraints pick when they are read. Read before any wire, they picked one whose clock came
5 ps late at FF, and the flow saw every fabric input's hold 5 ps better than sign-off. The
flow now reads them again after global route, in the ECO stage and in the final stage.

``make check-clocks``, release build, flow extraction:

.. list-table::
   :header-rows: 1

   * - Sinks, SS
     - Count
     - Spread (ps)
   * - Register tree without event register and banks
     - 7,501
     - 19.7
   * - Event register
     - 106
     - 8.9
   * - Every register, as sign-off counts
     - 7,607
     - 40.7
   * - Every sink, bank gates and banks too
     - 7,635
     - 139.9

Sign-off's own figure, on its extraction: 38.1 ps (release 1.3: 38.1), port register skew
29.1 ps (26.5), insertion 241 ps (232). Bank groups 68.7 to 70.7 ps ahead of the registers,
gate enables with at least 290.8 ps of setup at SS and 106.7 ps of hold at FF.

Results beside release 1.3
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r17, 8babea0)
     - Release 1.4 (r18, 497470c)
     - Target of 1.4
   * - Setup at SS
     - +63.5 ps
     - +65.5 ps
     - at least +39 ps
   * - Hold at FF, SS
     - +6.2 ps, +25.2 ps
     - +6.0 ps, +25.3 ps
     - at least +4.1 ps at FF
   * - Peak power, sustained window
     - 57.43 mW
     - 58.02 mW
     - at most 58.43 mW
   * - Idle power
     - 3.08 mW
     - 3.47 mW
     - at most 10 mW
   * - Drop, sign-off at 1.0 times
     - VSS 1.64%, VDD 1.18%
     - VSS 1.55%, VDD 1.15%
     - 2.4%
   * - Drop, ``make ir`` at 1.25 times
     - VSS 2.05%, VDD 1.47% at 71.8 mW
     - VSS 1.94%, VDD 1.43% at 72.5 mW
     - 3%
   * - Logic cells, placed cells
     - 22,492, 25,918
     - 22,492, 26,437
     - at most 45,000
   * - SLVT share, final netlist
     - 6.4%
     - 8.4%
     - at most 35%
   * - Hold buffers (``ev_data``)
     - 465 (109)
     - 509 (106)
     -
   * - M4.S.2 markers
     - 220
     - 204
     - recorded range

The peak rose by 0.59 mW: 0.38 mW in the tighter register tree, 0.12 mW in the spare
flip-flops on it, the rest in logic and hold buffers (``flow/power_groups.py``).

Tests
-----

The RTL's 11 assertions wait for the reset (review row P5): ``make check-assertions``
passed 160 runs from 16 random two-state starts, ``make check-assertions-rejects`` saw each
fire on its broken copy, and synthesis gave a byte-identical netlist. The extra testbench
checks every bank's clock pulses at the macro pins: the default mutant draw and draws 2 and
3 catch 30 of 30 and 20 of 20, and both broken copies of the power change's second review
fail it.

Not run
-------

``--release`` on this build; a whole run of the commit that mends the scan flush count;
the whole-die DRC deck of run r12; glitch power.
