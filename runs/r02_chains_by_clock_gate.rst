Scan chains by clock gate, and a trunk for the banks
====================================================

Two changes followed from the first run at ``DEPTH`` 14.

The scan stage now groups the flops on ``clk`` by the clock gate that drives them (29
runs, one of them the ungated flops), orders each run by location, and joins the runs
end to nearest end before it cuts the sequence into the eight chains. A chain then
changes branch of the tree only where one run ends, some 35 times in all.

The bank branch now starts at a buffer of its own on the ``clk`` port net beside the
pin, ``bank_clock_trunk``, so the register tree keeps its own root. The trunk alone
brings the banks about 40 ps ahead of the target, so each group's buffer is then sized,
from ``BUFx12f`` down to ``BUFx2``, to land its banks nearest to 70 ps ahead of the mean
register arrival. The sizing runs again after repair at the tree stage, after global
routing and after extraction in the ECO stage, and the stage fails if a group lies
outside 60 to 80 ps at SS (``flow/verify.tcl``).

Results
-------

Timing the tree stage before repair again, at FF, left 123 ends below zero: 106
``ev_data`` bits, 10 ``row`` registers and seven scan inputs (four of them across a
change of branch).

==================================  ==============  ==============
Figure                              First run       This run
==================================  ==============  ==============
Ends below 0 ps before repair (FF)  1,480           123
Hold buffers at the tree stage      4,496           901
Hold buffers at the route stage     992             933
Hold buffers in the ECO             1,093           158
Hold buffers in all                 6,581           1,992
Standard cell area after the ECO    5,069.5 um2     4,656.3 um2
Final setup, hold (flow)            +27.9, +7.9 ps  +30.9, +8.6 ps
Bank groups ahead at the end (SS)   not checked     66.6 to 76.0 ps
==================================  ==============  ==============

The route stage still added 933 buffers, though its report showed only two ends below
zero::

    [INFO RSZ-0046] Found 108 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.339 |  -0.438 | u_ingress.event_raw[33]/D
      final |     468 |     932 |            0 |    +0.6% |   7.551 |   0.000 | u_egress.gen_entry[10].word[83]/SI

The router pads every end that meets the hold margin narrowly, against coupling and
variation. Sign-off times neither coupling nor more variation than the 5% derates and
10 ps of hold uncertainty that the constraints already hold, so that padding buys
nothing we measure. The next record takes it out.
