Whole sign-off at DEPTH 14
==========================

The layout of r03 went through the whole sign-off (``signoff run signoff/mbp_slice.toml
-D build=build/flow14 -j 8 --record``, 20 minutes). The verdict is SIGNOFF OPEN: 26 checks
passed, and the two that failed, ir and drc, stand in ``signoff/pending``.

Before that run
---------------

The timing groups had passed on this layout already (r03). A run of the logic and layout
groups failed structure on 49 constant outputs and 55 unread inputs. They are the reserved
bits of ``dl_data`` and ``ev_data``, ``paddr[1:0]``, ``pwdata[31:2]`` and ``penable``,
which the interface specification leaves unused, and the configuration now lists them
under ``[[allow]]`` with those reasons.

The first whole run also failed lvs and drc on the GDS itself::

    fail gds/cells: 91716 cells differ between the GDS and the database:
    FILLER_101_1006 (DECAPx2_ASAP7_75t_R) is not at its place in the GDS ...

The GDS merge had read the DEF with the technology LEF and the bank's LEF alone. Without a
cell's size the reader mirrors a cell of a flipped row (FS) about its origin, so every
such cell lay one row too low, over its neighbours, and the front-end rules failed by the
ten thousand. The merge now reads every cell LEF, and lvs passes.

Results
-------

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, SS                 +34.1 ps
Hold slack, FF (SS)             +3.4 ps (+21.0 ps)
Clock latency, skew             232.4 ps, 21.6 ps
Port register skew              7.4 ps (at most 40 ps)
Clock slew at registers         32.6 ps (at most 60 ps)
Placed cells, cell area         25,377, 4,542.0 um2
Utilization                     53.2%
Router violations               0
Wire length                     289,267 um
Power, workload at TT           105.1 mW, 91.3 mW of it in the banks
Static drop                     VDD 2.07%, VSS 2.72% (at most 2.4%)
Egress, first delta latency     200 Gb/s, 7 cycles
==============================  ==========================================

Open items
----------

``ir`` fails on VSS with 2.72% at the northwest bank, west of the first VSS bump column.
The workload's power holds each bank twice: the kit's Liberty gives the bank's clock pin
1.345 pJ an edge, 3.5 mW at 1.25 GHz, and the specification's ``macro_mw`` of 3 mW is
added to that. Without the Liberty part the power would be some 63 mW, and the drop scales
with it. The grid and the bump map belong to the power grid stage.

``drc`` fails M4.S.2 at 204 places in the 62 windows that the deck checked. Each is a
router wire ending on a bank signal pin that the bank's own LEF puts 24 nm from one of
its M4 supply strips, on every fourth pin, where the deck asks for 40 nm. The router
lands on the whole pin and stops at its inner edge, and a via from M5 would reach further
in, so the flow cannot keep that spacing while the pins and strips stand as the LEF draws
them. The router's own end-of-line rule and sign-off's routing check pass there. The
north and south rows of banks keep their 0.96 um gap, and the router's checker finds no
spacing fault between their supply strips there.

Not run
-------

The deck checked 62 of the die's 308 windows, so the count of M4.S.2 markers over the
whole die is not known.

Rebuilt from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit b04840e, with an empty home folder, rebuilt
the flow from synthesis and ran the project's own checks (SLVT share, outline, clock
tree, four-state reset check, scan flush, static drop) and the sign-off command. All own
checks passed, and the verdict was the same, within the record's tolerance::

    OPEN  ir           1 of 2 items passed, 1233 s
    OPEN  drc          3 of 4 items passed, 1614 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN mbp_slice (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults
