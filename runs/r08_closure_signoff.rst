Closure: whole sign-off from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit 62d625d with an empty home folder. It
rebuilt the flow from synthesis (the layout is byte for byte that of run r06), ran the
power check and the own drop analysis, wrote the hand-off, then ran the sign-off command
(``-j 8``, 15 minutes) with the Liberty check beside it and the other own checks after it.

Verdict
-------

::

    PASS  rebuilt      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
    FAIL  record       17 of 19 items passed
            fail power_mw: 63.053, recorded as 105.09 (within 2.1)
            fail wire_length_um: 2.9584e+05, recorded as 2.8927e+05 (within 5.79e+03)
    SIGNOFF FAIL mbp_slice (not signed off): 28 passed; failed: record; open: drc

Twenty-eight checks passed. ``record`` failed only because the run's power and wire
length had moved from run r05's: the revised limits no longer add 3 mW to each bank, and
the placement repair of run r06 changed the routing. ``signoff run signoff/mbp_slice.toml
--only power,routing --record`` on the same build renewed those two figures in
``runs/signoff.csv``. ``drc`` stays open on M4.S.2 alone, the row of ``signoff/pending``
that names the banks' LEF geometry as the command's fault (run r09 and the pending row
give the geometry), and ``make drc-pins`` passed on this run's markers::

    DRC-PINS PASS: all 224 distinct M4.S.2 markers lie at a bank pin facing its own supply strip

``ir`` passes with the pending row removed: VDD 1.33% and VSS 1.80% against 2.4%.

Own checks
----------

SLVT share, outline, clock tree at SS and FF, four-state reset check, scan flush, static
drop and the marker check passed. ``make check-views`` failed, and stays in as a listed
miss: at each corner the Liberty model differs from the block's own timing by more than
its 2 ps tolerance at a few ports (78 of 84 sampled arcs at SS agree within 0.4 ps)::

    FAIL setup/SS/ev_valid/rise: model 100.98 ps, block 110.17 ps
    FAIL setup/SS/psel/rise: model 401.19 ps, block 388.81 ps
    FAIL arcs/SS: 84 arcs compared, largest difference 12.21 ps
    FAIL arcs/TT: 84 arcs compared, largest difference 6.45 ps
    FAIL arcs/FF: 84 arcs compared, largest difference 4.54 ps

The ``ev_valid`` setup arc is too small by 9.2 ps at SS, since the model writer misses
the worst path through the ingress credit adder to ``u_ingress.credits_used[3]``, which is
also the block's worst setup path. At ``psel`` and ``paddr`` the model is pessimistic,
because the router's timer and OpenROAD disagree on AO332x1's conditional arcs. At SS the
``prdata`` clock-to-output arcs are also 8 to 10 ps short. OpenROAD's own model writer was
tried and gives 88 ps for the same ``ev_valid`` arc.

Results
-------

==============================  =============================  ============================
Figure                          r05                            r08
==============================  =============================  ============================
Setup slack, SS                 +34.1 ps                       +44.0 ps
Hold slack, FF (SS)             +3.4 ps (+21.0 ps)             +4.1 ps (+18.8 ps)
Clock latency, skew             232.4 ps, 21.6 ps              229.0 ps, 20.7 ps
Port register skew              7.4 ps                         9.7 ps (at most 40 ps)
Clock slew at registers         32.6 ps                        32.3 ps (at most 60 ps)
Placed cells, cell area         25,377, 4,542.0 um2            25,555, 4,563.7 um2
Router violations               0                              0
Wire length                     289,267 um                     295,844 um
Power, workload at TT           105.1 mW (banks counted twice) 63.1 mW, 49.3 mW in banks
Static drop, VDD and VSS        2.07%, 2.72%                   1.33%, 1.80% (at most 2.4%)
Mutants, all and control        30 of 30, 18 of 20             30 of 30, 20 of 20
Egress, first delta latency     200 Gb/s, 7 cycles             200 Gb/s, 7 cycles
Die area                        28,695 um2                     28,695 um2 (goal 28,690 to
                                                               28,700)
==============================  =============================  ============================

Not run
-------

The deck checked 62 of the die's 308 windows in this run. Run r09 repeated it with seven
other seeds, which together checked 140 windows. The rest of the die is not checked.
