Integration notes
=================

``mbp_slice`` is delivered as a hard block for one publish slice of the chip. Sixteen
copies are placed, each fed by its own matching core on the south side and draining into
the feed publisher next to it. These notes give what the chip's top level must provide
and what it receives. Figures are from the routed layout of releases 1.0, 1.1 and 1.2
(Runs, r11, r13 and r14), which is that of run r08, except in the sections on views, scan
and spare cells, which follow release 1.5 (Runs, r19). Software sees release 1.5's HOLD
register at offset 0x034 (Interface specification, Registers).

Views
-----

``make handoff`` writes every view into one folder from the routed database of one run,
with ``manifest.txt`` naming the commit, the database and the checksum of each file. The
small text views are also committed under ``views/``, and every sign-off run proves them
equal to the ones it has just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``mbp_slice.gds``
     - Standard cells as instances of the kit's library, banks as ``fakeram_256x64``
       instances without layout of their own
   * - Abstract
     - ``mbp_slice.lef``
     - Size, 396 signal pins as in the layout, VDD and VSS on the M9 straps,
       obstructions over the whole block on M1 to M8
   * - Timing
     - ``mbp_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``func`` mode, one corner a session, from the routed design and its parasitics,
       with ``clk`` and ``pclk`` as clock pins and no driving cell on the ports
   * - Netlist
     - ``mbp_slice.v``
     - Final netlist with scan stitched, without fill and taps
   * - Parasitics
     - ``mbp_slice.spef``
     - Sign-off's own extraction of the layout, one file for SS, TT and FF, since the
       kit has one set of extraction rules and sign-off's extraction is the same at each
   * - Constraints
     - ``mbp_slice_func.sdc``, ``mbp_slice_shift.sdc``
     - As the timer reads them after the clock tree, in ps and fF
   * - Pin order
     - ``mbp_slice_pins.csv``
     - Edge, index from the west or south, direction, layer and place of every pin
   * - Bump map
     - ``mbp_slice_bumps.csv``
     - Every bump with its rail and centre, and the M9 straps under its pad
   * - Spare map
     - ``mbp_slice_spares.csv``
     - Instance, cell, lower-left corner in um, orientation, module and whether it is
       still free, for every spare cell
   * - Scan chains
     - ``mbp_slice_scan.csv``
     - Every scan chain's flip-flops in shift order from ``scan_in``, traced in the layout
   * - Drop maps
     - ``ir/``
     - VDD and VSS at 1.0 and 1.25 times the peak power, as pictures and as the
       voltage of every node, with ``ir_summary.csv``

Each Liberty model starts from the router's model writer, and its setup, hold and
clock-to-output tables are measured again on the block's own timer (OpenROAD, on
sign-off's own extraction of the layout, which ``mbp_slice.spef`` is) at every point of
each table, with no input delay and no clock uncertainty, which the top applies itself,
and with the clock-to-output arcs less the block's 5% derate, which the top applies as it
does to any cell. The output transition tables and the clock pins' insertion-delay,
pulse-width and period arcs are the writer's. ``make check-views`` holds every setup and
hold table of all 133 timed inputs to the block at the four corners of the table (the
first and the last clock transition by the first and the last input transition, 2,112
points a corner), and every clock-to-output table of all 156 timed outputs at the first
and the last clock transition by two loads (2,496 points a corner), on the same
extraction, with a tolerance of 2 ps. Its largest differences, model against block
(Runs, r14):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup and hold, 2,112 points
     - Clock to output, 2,496 points
   * - SS
     - 0.01 ps
     - 0.01 ps
   * - TT
     - 0.01 ps
     - 0.01 ps
   * - FF
     - 0.01 ps
     - 0.01 ps

The stage and the check time the block with the same timer on the same extraction, in
different ways (one path search for all inputs or outputs against one search each), so
the table shows that the models hold what the block's own timing gives at those points;
it says nothing about a difference between that timer and the top's.

Release 1.1 measured its tables on the final stage's own extraction, which holds 9% more
wire capacitance than sign-off's; on sign-off's extraction the block
read those models up to 8.9 ps apart at SS (Runs, r13, after the release). Release 1.0 took
its setup and hold tables from the writer, which left out ``ev_valid``'s worst rising
path (10.5 ps too small at SS) and read ``psel``, ``paddr`` and ``dl_ready`` up to 13.1 ps
pessimistic. The top needs no margin of its own for either with release 1.2.

The two resets are bounded inside the block by a maximum delay from the port that ignores
clock latency (800 ps for ``rst_n``, 2 ns for ``presetn``), and the models carry that bound
as each reset's setup against its clock: at SS, 76.2 ps for ``rst_n`` and 8,049.5 ps for
``presetn`` at its 10 ns period, which asks ``presetn`` to arrive within about 1.95 ns of
the ``pclk`` edge. A Liberty setup counts the clock's arrival at the block's pin, which
the bound does not, so the top should keep its own bound on both reset wires as well.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
   * - South
     - ``ev_valid``, ``ev_ready``, ``dl_valid``, ``dl_ready``, then ``ev_data`` and
       ``dl_data`` byte by byte from the west, bit 0 of each byte to the west, the last
       four delta bytes at the east end (292 pins)
     - M5, 0.672 um
   * - North
     - ``clk`` and ``rst_n`` at the centre, then APB and scan pins east of the banks
       (104 pins)
     - M5, 0.480 um (APB and scan)

The fabric abuts the south edge, so its own pins must follow the same order at the same
pitch. ``mbp_slice_pins.csv`` gives the place of each pin.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers. The fabric
must deliver its inputs within 320 ps of that arrival and may take 360 ps of the period
after the outputs leave their registers. Every delta output comes straight from a
register. The APB ports get 4 ns each way at 10 ns. The top must balance its own clock
to the block's mean arrival, which the timing models carry.

.. list-table:: Clock arrival at the registers, with the 5% late derate (ps)
   :header-rows: 1

   * - Corner
     - ``clk``, mean of all registers
     - ``clk``, ingress registers
     - ``clk``, delta output registers
     - ``pclk``, mean
   * - SS
     - 228.3
     - 243.9 to 251.4
     - 236.9 to 245.0
     - 55.2
   * - TT
     - 167.2
     - 177.5 to 185.2
     - 172.9 to 179.3
     - 40.7
   * - FF
     - 133.3
     - 140.8 to 148.7
     - 136.9 to 142.5
     - 32.5

The banks are clocked 47 to 52 ps ahead of the registers at FF on a branch of their
own. ``pclk`` is asynchronous to ``clk``, and ``clk`` must run at least five times as
fast as ``pclk`` for the register crossing.

Hold inside the block is thin: +4.1 ps at FF, on register pairs behind two clock gates.
The block's own sign-off reads it alone, with its clock ideal at the port; a top that
clocks the port with a slower edge or times the block flat with its neighbours must
check hold inside the block again, since the models carry only the boundary.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low, and each reaches only the
synchronizer of its own clock. Both clocks must run while either reset is low. Each
reset must be held low for at least 80 ns and eight ``pclk`` cycles. After power-up,
``presetn`` must be low for at least 40 ns (four ``pclk`` cycles) before ``rst_n`` rises.
The interface specification gives what each reset does alone, and the wait states of an
APB access around a reset.

A register access that meets the start of a core reset waits until the fifth ``pclk`` edge
after ``rst_n`` rises, so the APB bus can wait as long as the core reset lasts. A bus
timeout, or a reset sequence that leaves the slice's registers alone while its core is held
in reset, must allow for that.

Scan
----

Nine chains are shifted at 100 MHz with ``scan_en`` at 1, chains 0 to 7 on ``clk`` and
chain 8 on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0
     - ``clk``
     - 943
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 6
     - ``clk``
     - 942 each
     - ``scan_in[1..6]``, ``scan_out[1..6]``
   * - 7
     - ``clk``
     - 935
     - ``scan_in[7]``, ``scan_out[7]``
   * - 8
     - ``pclk``
     - 50
     - ``scan_in[8]``, ``scan_out[8]``

In ``shift`` mode the scan ports have 4 ns each way and ``scan_en`` is held at 1 by
case analysis, so the tester must settle ``scan_en`` at least one shift period before
the first shift edge and hold it through the last. The chains invert on cells with only
an inverted output, so a chain of odd length gives the pattern at ``scan_out``
inverted. The banks are disabled while ``scan_en`` is 1. After shifting, both resets must
be applied before functional use. Release 1.5 threads the HOLD register into chain 0,
between ``u_reg_cdc.serve_index[2]`` and ``serve_index[0]``, so chain 0 grew by one and its
output now comes inverted; ``mbp_slice_scan.csv`` gives every chain's order.

Power
-----

VDD and VSS come straight from the package bumps above the block, through M9 straps under
each bump column. The bump map follows the chip's rule: 50 um pitch, the first bump 25 um
from the south-west die corner on both axes, columns alternating from VDD, 20 um pads. The
block must be placed with its south-west corner on a bump site minus 25 um in both axes,
so that its straps lie under the bumps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Peak power, the workload's sustained window at TT
     - 57.4 mW (41.9 mW in the banks)
   * - Peak power where every event writes every bank, an estimate
     - about 65 mW, as release 1.2 drew on the same window; the grid is sized for it
   * - Idle power, both clocks running and no events, at TT
     - 3.1 mW (1.8 mW of it the banks' leakage)
   * - Static drop at 1.25 times the peak, VDD and VSS
     - 1.47% and 2.05%
   * - Block's share of the 3% drop budget
     - the whole 3%, from the bump down

The peak is sign-off's power check over the testbench's sustained window, and the idle
figure the same check over 2,500 cycles of a run that holds both clocks running and sends
no event and no APB access. A bank is clocked only when it reads or writes, so the block's
current follows its event rate: a burst of inserts or deletes at level 0, which write all
14 banks, draws what release 1.2 drew on every event.

A drop in the package or in the bumps adds to the block's and must be taken from the
chip's own budget. The block's measured 2.05% leaves 0.95 points of it.

Keep-outs and routing over the block
------------------------------------

The block uses M1 to M7 for signals and M8 and M9 for its supply straps, and the LEF
blocks M1 to M8 over the whole block. The top may route over the block on M9 only
between the straps, and may not place cells inside the outline.

Spare cells
-----------

The block holds 42 modules of spare cells, 546 cells in all (specification, Spare cells):
in each, two LVT inverters, a NAND2, a NOR2, an AOI22, an OAI21, an XOR2, an AO22, a
BUFx4 and two scan flip-flops of the core's kind, with every input tied to the module's
own tie-low cell and a tie-high cell left free. The spare flip-flops hang on the
register tree of their module's clock and are in no scan chain. Every core flip-flop lies
within 20 um of a module centre, and every spare within 4 um of it.

Release 1.5 took 30 of them for the HOLD register (specification, Spare cells, HOLD in
metal): 27 gates, one flip-flop and two tie-high cells, in nine modules, most of them in
the north-east corner by the APB side and along the south edge by the delta queue.
``mbp_slice_spares.csv`` places each spare and marks these as no longer free. A later
metal-only change must take only free spares, keep every other cell and the base layers
where they are, and free a spare input by cutting its branch of the tie net. In the
north-east corner, by the APB side, the spare map's free cells within 20 um of the
registers are inverters, XOR2s, AO22s (21.8 um at most), buffers, tie-high cells and
flip-flops; the nearest free NAND2, NOR2, AOI22 and OAI21 lie 50 to 75 um from the counters,
the APB read data and the register crossing, so a change in those cones builds an OR2,
an AND2 or a NOR2 from an AO22 with the tie-high cell and an inverter, or takes a gate from
farther away (specification, Spare cells, HOLD in metal). The 1.4 GHz grade's spare map
is its own, with every spare free. The LEF and
the pin order did not change with release 1.5, and the Liberty models changed only where
sign-off's extraction of the new wires moved them.

The 1.4 GHz grade
-----------------

A second grade of the block runs ``clk`` at 1.4 GHz (0.714 ns) and drops into the same
place as the 1.25 GHz grade: its outline, pins, pin order, LEF size and pins, bump map and
power grid are the same, and so are the resets, scan, the APB side and the spare-cell
rule. It is a layout of its own from the same RTL, so its netlist, GDS, SPEF and spare
map differ from the other grade's, and its views are in ``views/1g4`` and its hand-off in
``build/flow_1g4/handoff``. What the top must do differently:

.. list-table:: Boundary of the two grades
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - 1.4 GHz grade
   * - ``clk`` period
     - 0.8 ns
     - 0.714 ns
   * - Event inputs, after the mean register arrival
     - within 320 ps
     - within 286 ps
   * - Delta outputs and ``ev_ready``, time left to the fabric
     - 360 ps
     - 321 ps
   * - Bound on the ``rst_n`` wire inside the block
     - 800 ps
     - 714 ps
   * - Mean ``clk`` arrival at the registers, SS, TT, FF
     - 241.0, 176.6, 140.8 ps (release 1.5)
     - 243.2, 178.4, 142.6 ps
   * - Hold inside the block at FF
     - +5.9 ps (release 1.5)
     - +8.7 ps
   * - Liberty views
     - ``views/mbp_slice_SS.lib`` and so on, timed at 0.8 ns
     - ``views/1g4/mbp_slice_SS.lib`` and so on, timed at 0.714 ns

Each grade's Liberty models carry its own budgets, bounds and arrivals, and must not be
mixed: a top at 1.4 GHz timed with the 1.25 GHz models would see 86 ps more period and
the other layout's arrivals. ``make GRADE=1g4 handoff`` writes the grade's views one
corner a session, as for the other grade. The APB budgets, ``pclk`` and the register
crossing are unchanged; ``clk`` must still run at least five times as fast as ``pclk``.
The grade's peak on the workload is 65.5 mW at TT against 58.0 mW, on the same grid and
bumps (specification, The 1.4 GHz grade).

The compact derivative
----------------------

The derivative is the 1.25 GHz grade's block in 80% of its area, for a slice that must
fit a smaller place in the chip (specification, The compact derivative). Its function,
registers, clocks, resets, scan, APB side, port budgets and pin order are those of the
1.25 GHz grade, so the fabric, the APB bus and the tester see the same block. Its
outline, pin positions, bump map, LEF, Liberty models, GDS, netlist, SPEF and spare map
are its own, in ``views/compact`` and ``build/flow_compact/handoff``.

.. list-table:: What the top sees differently
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - Compact derivative
   * - Outline
     - 214.272 x 133.920 um
     - 191.376 x 119.610 um
   * - South pins, 292 in the same order
     - M5, 0.672 um pitch, first pin (``ev_valid``) at x = 9.372 um
     - M5, 0.624 um pitch, first pin at x = 4.908 um
   * - North APB and scan pins, 102 in the same order
     - M5, 0.480 um pitch
     - M5, 0.240 um pitch, from x = 164.124 um to 188.364 um
   * - ``clk``, ``rst_n``
     - at the north centre
     - at the north centre, x = 95.676 um
   * - Bumps inside the die
     - 12: columns at x = 25, 75, 125, 175 um, rows at y = 25, 75, 125 um
     - 8: the same columns, rows at y = 25 and 75 um
   * - Supply straps and M9 over the block
     - M9 bundles under the bump columns; the top may route on M9 between them
     - the same
   * - Mean ``clk`` arrival at the registers, SS
     - 241.0 ps
     - 247.0 ps
   * - Hold inside the block at FF
     - +5.9 ps
     - +4.6 ps
   * - Peak power on the workload window, idle
     - 58.03 mW, 3.47 mW
     - 58.03 mW, 3.36 mW

The fabric that abuts the derivative must place its own pins at the new pitch, in the
same order; ``views/compact/mbp_slice_pins.csv`` gives every pin's place. The package
must put its bumps on the same 50 um grid: the die takes eight of them, four a rail, and
its north-most 45 um lies beyond the last row. With the same peak current on a third
fewer bumps, the north row's middle bumps carry up to 45 mA at the peak by a
nearest-bump split, against 24 mA in the grades (specification, Bumps and the north
band), and the package's rating per bump must allow for it. The block's own drop is
1.86% at the peak on its worst rail and 2.32% at 1.25 times, which leaves 0.68 points of
the 3% budget to the package and bumps, against 0.95 in the grades.

Use the derivative's own Liberty models and LEF, never the grades': its clock arrivals,
port register placement and pin positions differ even though the budgets are the same.
``make GRADE=compact handoff`` writes them one corner a session, as for the grades.

The twelve-level derivative
---------------------------

The derivative holds twelve levels a side where the grades hold fourteen, for a product
that publishes eight levels (specification, The twelve-level derivative). It is release
1.5's RTL with ``DEPTH`` 12, so it has twelve banks, and its ID register reads
``0x4D42500C`` where the grades' read ``0x4D42500E``. Its ports, registers, HOLD register,
clocks, resets, scan, APB side, port budgets, pin edges and pin order are those of the
1.25 GHz grade, so the fabric, the APB bus, the tester and the software see the same
block. Its outline, pin positions, bump map, grid, LEF, Liberty models, GDS, netlist, SPEF
and spare map are its own, in ``views/depth12`` and ``build/flow_depth12/handoff``.

.. list-table:: What the top sees differently
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - Twelve-level derivative
   * - Levels a side, banks, ID register
     - 14, 14, ``0x4D42500E``
     - 12, 12, ``0x4D42500C``
   * - Outline
     - 214.272 x 133.920 um
     - 178.848 x 111.780 um
   * - South pins, 292 in the same order
     - M5, 0.672 um pitch, first pin (``ev_valid``) at x = 9.372 um
     - M5, 0.576 um pitch, first pin at x = 5.628 um
   * - North APB and scan pins, 102 in the same order
     - M5, 0.480 um pitch
     - M5, 0.240 to 0.720 um apart, none on an M5 track beside a strap, from x = 146.652 um
       to 175.836 um
   * - ``clk``, ``rst_n``
     - at the north centre
     - at the north centre, x = 89.820 and 90.060 um
   * - Bumps inside the die
     - 12: columns at x = 25, 75, 125, 175 um, rows at y = 25, 75, 125 um
     - 8: the same columns, rows at y = 25 and 75 um
   * - Supply straps and M9 over the block
     - M9 bundles under the bump columns; the top may route on M9 between them
     - the same
   * - Mean ``clk`` arrival at the registers, SS
     - 241.0 ps
     - 253.6 ps
   * - Hold inside the block at FF
     - +5.9 ps
     - +6.0 ps
   * - Peak power on the workload window, idle
     - 58.03 mW, 3.47 mW
     - 49.71 mW, 3.13 mW

The fabric that abuts the derivative must place its own pins at the new pitch, in the
same order; ``views/depth12/mbp_slice_pins.csv`` gives every pin's place. The north APB and
scan pins are no longer evenly spaced: they keep off the M5 tracks beside the block's
supply straps, at least five tracks apart. The package must put its bumps on the same 50 um
grid: the die takes eight of them, four a rail. The block's own drop is 1.69% at the peak
on its worst rail and 2.11% at 1.25 times, which leaves 0.89 points of the 3% budget to
the package and bumps. Use the derivative's own Liberty models and LEF, never the
grades': the depth changes no port or budget, but the clock arrivals, port register
placement and pin positions are its own. Software that reads the ID register sees the
depth in its low byte.

Bump currents of every layout
-----------------------------

Each instance draws from the nearest bump of each rail to first order (``make
bump-currents`` on each layout's peak on the workload's window). The grid's own solver
shares each load between several bumps by resistance, which this split does not model.
No bump current rating is known to the block: the package's rating per bump must be
checked against the busiest bump of the layout that the chip takes.

.. list-table:: Busiest bump at the peak, nearest-bump split
   :header-rows: 1

   * - Layout
     - Peak on the window
     - Bumps
     - Busiest bump
     - Current
   * - 1.25 GHz grade (release 1.5)
     - 58.03 mW
     - 12
     - VSS at x = 75, y = 75 um
     - 23.8 mA
   * - 1.4 GHz grade (release 1.6)
     - 65.47 mW
     - 12
     - VSS at x = 75, y = 75 um
     - 26.8 mA
   * - Compact derivative (release 1.7)
     - 58.03 mW
     - 8
     - VSS at x = 75, y = 75 um
     - 45.4 mA
   * - Twelve-level derivative (release 1.8)
     - 49.71 mW
     - 8
     - VSS at x = 75, y = 25 um
     - 32.2 mA
