Placement-stage timing and a single hold repair
===============================================

Run r05 read -75.5 ps of setup slack after placement at ideal clocks, while the routed
design signed off at +34.1 ps, so ideas could not be judged at placement. The worst
placed path was one update-stage path::

    u_rank.level_removing[2] -> ... _35553_/Y (OR2x4) -> _35584_/Y (OA332x1_ASAP7_75t_R)
      13.1 fF, slew 210.7 ps, 173.8 ps -> _35585_/Y (OA331x1) -> u_update.result[511]/D
      slack -75.5 ps (VIOLATED)

The OA332x1 sat at (74.0, 86.9) um among its bank-side inputs and its only load, the
OA331x1, at (90.9, 31.9) um in the datapath band, some 72 um of wire away. Synthesis had
sized the gate for a short net. The placement stage ran only ``repair_design``, which
sizes for slew, capacitance and fanout, and the 210 ps slew lay within those limits, so
the gate kept its size until the tree stage's ``repair_timing``.

Fix
---

The placement stage now runs ``repair_timing -setup`` at ideal clocks after
``repair_design`` (commit dae8309).

Hold repair ran at the tree stage on placement estimates and again at the route stage on
global-route wires. The ev_data inputs then came out at +20 to +22 ps of hold slack
against the 5 ps margin, with one buffer more than routing needed. Hold is now repaired
once, after global routing (commit 2502012).

Results
-------

Flow figures at SS (setup) and FF (hold), ``make gds``, 6 threads.

==================================  ===============  ===============  ===============
Figure                              r05 layout       placement        and one hold
                                                     repair           repair
==================================  ===============  ===============  ===============
Placed setup slack, ideal clocks    -75.5 ps         +24.4 ps         +24.4 ps
Setup slack after the tree          +23 ps           +21.2 ps         +21.2 ps
Final setup slack (flow)            +28.5 ps         +40.3 ps         +39.0 ps
Final hold slack (flow)             +5.3 ps          +5.1 ps          +5.1 ps
Hold buffers                        619              633              578
Standard cell area                  4,542.0 um2      not counted      4,561.6 um2
Global route overflow               0                0                0
Detailed route wire length          289,267 um       296,202 um       295,841 um
==================================  ===============  ===============  ===============

The placed slack now lies 14.6 ps under the flow's final figure, within the 40 ps that
judging at placement allows.

What sets hold
--------------

Sign-off's worst hold paths at FF on the r05 layout::

    0.0034 ns  gen_group[0].u_bank_group.read_data[75] -> u_rank.row[75]/D
    0.0043 ns  u_rank.row[52] -> u_rank.row[101]/SI
    0.0047 ns  u_update.result[519] -> u_update.result[521]/SI
    0.0070 ns  pwdata[0] -> u_reg_cdc.held_data[0]/D

The first is a register pair behind two clock gates. The read gate's branch reaches the
launching register at 124.6 ps and the row gate's branch the capturing one at 152.8 ps,
with 10 ps of uncertainty and a 6.4 ps hold time against a data path of one inverter. The
flow repairs such ends to its 5 ps margin, and sign-off reads them about 2 ps lower.

Most hold buffers sit on the fabric inputs. Of the 578, 320 are before
``u_ingress.event_raw`` (three for most ``ev_data`` bits), 128 before ``u_rank.row``, 69
before bank write data and 56 before ``u_window.delta_sequence``. An ``ev_data`` bit has
a minimum input delay of 0 against the mean clock arrival (123.4 ps at FF, with the early
derate), and its port register is clocked at 148.7 ps with the late derate, since the
ingress registers lie at the late end of the tree's 16.7 ps spread and the 5% derates
apart on a 140 ps clock path. With 10 ps of uncertainty and a 6 ps hold time the path
needs about 41 ps, of which the input buffer gives 12.

Not done
--------

Clocking the ingress registers at the tree's mean would save about one buffer per
``ev_data`` bit, and balancing the row gate's branch against the read gates' most of the
128 before ``u_rank.row``. Both need a hand-built branch like the banks', and neither was
tried. The hold slack of this layout at sign-off is in run r08.
