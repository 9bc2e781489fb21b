DRC of the routing over the whole die
=====================================

Sign-off's drc check runs the kit's KLayout deck on 62 of the die's 308 windows, and
seven more seeds (run r09) reached 140. To see the rest of the die, the flow's own
ASAP7 deck (the file that the flow's ``drc`` target runs) ran on the whole merged GDS of
release 1.0 (commit 3c12cdc, ``build/flow/final.gds``), outside the project and not as a
sign-off check::

    klayout -zz -rd in_gds=final.gds -rd report_file=PART.lyrdb -r PART.lydrc

The whole deck did not finish: after 60 minutes it was still on one front-end statement
(``GATE.ACTIVE.S.4``, spacing of active to gate inside the cells) at 16 GB, and was
stopped. The routing rules were then run as parts, each a run-time copy of the deck with
its header and layer definitions and one group of sections, side by side (B to E
together, F and G after them):

=========  ======================================  ======  =================================
Part       Sections                                Time    Markers by rule
=========  ======================================  ======  =================================
F          M2, M3                                  9 min   none
G          V1, V2 (without V1.M1.EN.1)             --      not finished: stopped after 37 min
                                                           on V1.M2.AUX.2
B          V3, M4                                  3 min   M4.S.3 52, M4.S.4 26, M4.S.5 2,548
C          M5, V4, V5                              2 min   M5.S.5 622, V4.M5.AUX.2 2,
                                                           V5.M6.AUX.2 3
D          M6, M7                                  1 min   none
E          V6, M8, V7, M9, V8, V9                  3 min   V6.M7.AUX.2 21, V7.M8.AUX.2 175
=========  ======================================  ======  =================================

Every rule that fires on the whole die also fired in sign-off's sampled windows of the
same layout (run r11: M4.S.3 421, M4.S.4 16, M4.S.5 1,822, M5.S.5 392, V4.M5.AUX.2
8,903, V5.M6.AUX.2 8,188, V6.M7.AUX.2 5,175, V7.M8.AUX.2 37,730 in 62 windows), where
sign-off counts them as rules that stock blocks break too. So the windows that no seed
drew hold no rule class on M2 to M9 and V3 to V9 beyond those that the sampled windows
hold.

What this run does not show
---------------------------

- M4.S.2 does not fire on the whole die. In the merged GDS the ``fakeram_256x64`` cell
  carries its M4 only on datatypes 2 and 251 (pins and blockage), not on the drawing
  datatype that the deck reads, so the deck sees none of the banks' M4 and cannot find
  the pin-to-strip gaps that sign-off's windows report. The run checks the project's own
  wires and vias against each other over the whole die, not against the banks' shapes.
- The front end (wells, fins, gates, active, cuts, LISD, LIG, V0) and M1 were not
  checked on the whole die: they lie inside the library cells, which the router does not
  change (it draws no M1 wire), and the deck did not finish them in an hour.
- V1 and V2 were not checked on the whole die: part G was stopped after 37 minutes on
  its fourth statement, V1.M2.AUX.2, and wrote no report. V1.M1.EN.1 had been left out
  of it, since the first try of V1 stood over 25 minutes on that rule.
- The counts are not sign-off's: it judges only whether a rule that stock blocks do not
  break fires, with its own list of those rules, and this run makes no such judgement.
