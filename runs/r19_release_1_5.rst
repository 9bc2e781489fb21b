Release 1.5
===========

Release 1.5 adds the HOLD register as a metal-only change of release 1.4's routed layout.
``make signoff`` ran on a fresh clone of commit 183b8fe with an empty home folder and
rebuilt every result: release 1.4's layout from its own commit, held to its recorded
database (``9_final.odb`` sha256 420b333f...), the synthesized new RTL, the metal-only
ECO stage, the final views, the drop maps and the hand-off. The patched database
(``9_final.odb`` sha256 6dec4e0a...) is the same as that of the working build
``build/s21``, on which the views, the picture and the sign-off record were renewed
beforehand.

The sign-off command ended in SIGNOFF OPEN, 29 passed, ``drc`` open on its ``tool:`` row
alone (M4.S.2, 204 markers in the default draw, inside the recorded range of 204 to
220). Every own check passed in the same run (slvt, outline, clocks, spares, idle power, reset X check, assertions, scan flush, DRC markers, views), and it took 34 minutes. ``--release`` then ran on the same build with the same empty home folder and ended in SIGNOFF FAIL, 30 passed, failed ``drc`` alone, since a release allows no open row.

The patch
---------

The stage took 30 spares (27 gates, ``spare_41_flop_9`` for HOLD and the tie-high cells
of ``spare_18`` and ``spare_39``), rewired 107 pins and touched 66 nets, 30 of them new.
The gate map is in the specification (Spare cells, HOLD in metal). From the stage's log::

    ECO: eco_hold_n FLOP on spare_41_flop_9
    ECO: eco_core_access_n NOR2   on spare_34_nor_3     NOR2x1_ASAP7_75t_L (39.6 um from the anchor)
    ECO: eco_hold_far_n BUF    on spare_41_buf_8     BUFx4_ASAP7_75t_L (0.4 um from the anchor)
    ECO: eco_empty_or_hold NAND2  on spare_13_nand_2    NAND2x1_ASAP7_75t_L (9.2 um from the anchor)
    ECO: 30 spares taken, 107 pins rewired, 66 nets touched
    Scan: chain 0, 943 flops, from gen_group\[0\].u_bank_group.clock_enable\[1\]$_DFF_P_ to u_egress.gen_entry\[8\].word\[60\]$_DFF_P_

Sign-off's ``frozen`` against release 1.4's final DEF: 13 of 13 items (``base_layers``,
``pins``, ``pin_order``, ``outline`` with 0 changes, and 0 changes on each held mask V0,
V6, M7, V7, M8, V8, M9, V9, Pad). Its figures: cells_added 2, cells_removed 0,
cells_resized 0, cells_moved 0, nets_rerouted 66. The two cells that it counts as added
are not named in its report; ``base_layers`` finds no cell added, moved or changed, and
the instance lists of the start and final netlists are the same. The masks that the
change alters are M1 to M6 and V1 to V5: the new nets lie on M2 to M5, and the router
took the queue-empty flag, its complement and ``dl_valid``'s branch off M6 when it routed
them again. ``equiv`` and ``rtl`` pass, and ``make equiv`` (the equivalence checker on
the patched netlist against the new RTL) found no difference.

Two earlier versions of the patch were run on the working build and not kept:

.. list-table::
   :header-rows: 1

   * - Version
     - Flow's worst setup (ps)
     - Masks changed
   * - An AO22 that ORs hold into ``dl_valid`` and not ``dl_ready``, on the pop and enqueue pins, router free on M2 to M7
     - 29.4
     - M1 to M7
   * - Guides and router top at M5
     - not routed: the router routed again 3,461 nets with wire above M5, and 3,552 violations were left
     - 
   * - An inverter and a NAND2 on the ``dl_ready`` side, nets held to M2 to M5
     - 17.8
     - M1 to M5
   * - Hold on the queue-empty pins (kept)
     - 56.7, as release 1.4
     - M1 to M6

Paths of the change
-------------------

``make eco-paths`` on the working build, sign-off's extraction, worst through each net of
the change; the specification's table groups them. The least:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Endpoint
   * - ``eco_valid_next``
     - 114.9
     - 69.5
     - ``u_egress.dl_valid``
   * - ``eco_credits_low``, ``eco_output_shut_n``
     - 166.9
     - 119.5
     - ``u_ingress.ev_ready``
   * - ``eco_empty_or_hold``
     - 196.9
     - 139.5
     - ``u_egress.fill``
   * - ``eco_hold_n``
     - 166.9
     - 18.2
     - setup ``ev_ready``, hold ``u_reg_cdc.serve_index[0]``, ``SI``
   * - ``eco_read_bit0``
     - 275.0
     - 47.1
     - ``u_regs.read_data[0]``

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r18)
     - Release 1.5 (r19)
     - Target
   * - Setup at SS
     - +65.5 ps
     - +65.5 ps
     - at least +39 ps
   * - Hold at FF, at SS
     - +6.0 ps, +25.3 ps
     - +5.9 ps, +25.7 ps
     - at least +4.1 ps at FF
   * - Peak power, sustained window
     - 58.02 mW
     - 58.03 mW
     - at most 58.32 mW
   * - Idle power at TT
     - 3.47 mW
     - 3.47 mW
     - at most 10 mW
   * - Drop, sign-off at 1.0 times
     - VSS 1.55%, VDD 1.15%
     - VSS 1.55%, VDD 1.15%
     - 2.4%
   * - Drop, ``make ir`` at 1.25 times
     - VSS 1.94%, VDD 1.43% at 72.5 mW
     - VSS 1.94%, VDD 1.43% at 72.5 mW
     - 3%
   * - Logic cells, placed cells
     - 22,492, 26,437
     - 22,453, 26,437
     - at most 45,000
   * - Scan flip-flops, chain 0
     - 7,579, 942
     - 7,580, 943
     - full scan
   * - Wire
     - 302,306 um
     - 303,270 um
     -
   * - M4.S.2 markers
     - 204
     - 204
     - recorded range

The logic cell count falls because sign-off counts the synthesized new RTL's cells; the
layout's cells are release 1.4's.

Tests
-----

The HOLD testbench (``tests/mbp_hold_tb.sv``, tests ``hold`` and ``hold_room``, three seeds
each) passes in the simulator and in sign-off's Verilator runs; ``make
check-hold-rejects`` sees it fail on each of four broken copies: hold ignored (caught by
the ready-flow test, a delta started 7 ns after HOLD was loaded), an offered delta dropped
(the back-pressure test), a delta lost at release (delta mismatch), the offset unmapped
(the register test: ``pslverr`` 1 with no wait states). ``hold_room`` failed on the first
RTL rule, which counted an offered delta against the queue's eleven places (design
review, B1); the RTL now keeps its place. Mutants: 30 of 30 and 20 of 20; the one drawn in
the changed lines was caught by the locked bench. ``make check-spares-rejects`` rejects
five bad inputs, the fifth a taken spare cut off its net.

Continuous integration
----------------------

CI on a clean clone of the record commit (490ec01, which adds documents alone to
183b8fe) with an empty home folder failed four steps, ``check-floorplan``,
``check-outline`` and their bad-input steps: in the metal-only flow ``make place`` copied
release 1.4's placed database but neither its DEF nor the synthesized new RTL that those
checks read, which the whole ``make signoff`` had built through the ECO stage's
prerequisites. Two Makefile commits after the release mend that (8392588 and the one
after it); they change no rule that builds the layout, and the database stays
6dec4e0a.... CI on a clean clone of e70f4b3 with an empty home folder then passed: 28 passed, 0 failed, in 12 minutes.

Not run
-------

The whole-die DRC deck of run r12; glitch power; a comparison of each untouched net's
wires with release 1.4's (sign-off counts the nets routed again); mutants drawn in the
changed lines alone.
