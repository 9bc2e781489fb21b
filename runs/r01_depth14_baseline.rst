DEPTH 14, first routed run
==========================

The flow as it stood for ``DEPTH`` 12 was run at ``DEPTH`` 14 to GDS
(``make gds DEPTH=14``, commit 0d33fff). It routed clean and met timing in its own
final report, but hold repair had added 6,581 buffers, a fifth of the 31,584 cells, and
three of the four bank groups were clocked less than 60 ps ahead of the registers.

Figures
-------

======================================  ===========================
Figure                                  Value
======================================  ===========================
Synthesis                               22,322 cells, 1,526 SLVT (6.8%)
Die, core                               214.272 x 133.920 um, 209.952 x 129.600 um
Starting utilization                    51.7%
Placed setup, hold (ideal clocks)       -7.1 ps (TNS -17.5 ps), -8.0 ps
Final setup, hold (flow, extracted)     +27.9 ps, +7.9 ps
Hold buffers (tree, route, ECO)         4,496 + 992 + 1,093 = 6,581
Cells in the final netlist              31,584
Standard cell area after the ECO        5,069.5 um2
Router violations after the ECO         0
Bank groups ahead of the registers      51.0, 51.5, 66.3 and 53.8 ps
======================================  ===========================

Hold before repair
------------------

We timed the design after the clock tree and before any repair, at FF, and sorted the
1,480 ends below zero slack. 1,303 of them are scan inputs fed by a flop behind another
clock gate, 106 are ``ev_data`` bits, 69 are ``row`` registers fed by the bank groups'
read registers, and three are other scan inputs. A typical scan path::

    -29.3 ps  u_rank.level_word[529]/QN -> gen_group[2].u_bank_group.read_data[41]/SI
              launched through u_rank.u_rank_gate, captured through the group 2 read gate
              clock skew -51.8 ps, of which only 4.9 ps comes back as reconvergence credit

The scan stage had stitched each chain as one serpentine over all flops on ``clk``, so
neighbours in a chain sat on branches of different clock gates. The tree balances these
branches to about 20 ps, and the 5% derates on some 150 ps of branch that the two flops
do not share add as much again, where a shift path has nothing but the wire between
``QN`` and ``SI``.

The bank branch had been hung on the root net of the register tree. Its four long wires
loaded that net to 72 fF and slowed every register, and even the root left the banks
at 169 to 185 ps against a target of 166 ps.

Hold repair also reported, at the route and ECO stages, that it padded ends that met the
margin::

    [INFO RSZ-9495] 2003 endpoints meet hold too narrowly for coupling and variation.
    They are padded for up to 0.6 % of the area

Those two stages found 15 and 0 ends below the 5 ps margin and still added 992 and 1,093
buffers. The fixes are in the next two records.
