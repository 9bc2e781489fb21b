Hold repair without padding
===========================

Hold repair now brings each end that misses the 5 ps hold margin up to it and leaves the
ends that meet it alone (the router's option sits in ``tools/pnr_hooks.tcl``). The margin
itself stays at 5 ps: on the ECO stage's extracted wires the flow's hold agrees with
sign-off's to about 2 ps, and 5 ps also covers the change from placement estimates to
routes at the earlier stages.

Results
-------

==================================  ==============  ==============  ==============
Figure                              First run       Chains by gate  This run
==================================  ==============  ==============  ==============
Hold buffers (tree, route, ECO)     4,496, 992,     901, 933, 158   434, 184, 1
                                    1,093
Hold buffers in all                 6,581           1,992           619
Cells in the final netlist          31,584          not counted     25,391
Standard cell area after the ECO    5,069.5 um2     4,656.3 um2     4,542.0 um2
Utilization after the ECO           55.3%           not counted     53.4%
Final setup, hold (flow)            +27.9, +7.9 ps  +30.9, +8.6 ps  +28.5, +5.3 ps
==================================  ==============  ==============  ==============

Sign-off's timing groups on this layout (``--only slack,electrical,clocks``) passed:
setup +34.1 ps at SS, hold +3.4 ps at FF, port register skew 7.4 ps against 40 ps and a
clock slew of 32.6 ps against 60 ps. The worst hold path is a functional one::

    hold/func/FF  0.003411 ns, gen_group[0].u_bank_group.read_data[75]/QN to u_rank.row[75]/D

Where the buffers still go
--------------------------

Of the 619, 314 sit before ``u_ingress.event_raw`` and 42 before other ingress registers,
most of them on ``ev_data`` paths. These inputs have a minimum delay of 0 against the
mean clock arrival, the ingress gate's branch runs about 20 ps later than that mean, and
the early and late derates on the capture branch add some 12 ps, so each path needs
about 35 ps more than its input buffer gives. 171 sit before ``u_rank.row``, fed
straight from the bank groups' read registers, whose gated branches reach the westmost
read registers up to 40 ps before the ``row`` registers at FF with derates. Of the rest, 70
are before scan inputs, mostly where a chain changes branch, and 22 before other buffers.

Not done
--------

Balancing the row gate's branch against the read gates' would save most of the 171,
and clocking the ingress branch earlier most of the 314. Neither was tried.
