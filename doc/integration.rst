Integration notes
=================

``mbp_slice`` is delivered as a hard block for one publish slice of the chip.
Sixteen copies are placed, each fed by its own matching core on the south side
and draining into the feed publisher next to it. These notes cover what the
chip's top level must provide and what it receives.

Views
-----

``make handoff`` writes the views below into the flow's build folder, from
the routed database of the same run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``mbp_slice.gds``
     - Standard cells as instances of the kit's library, banks as
       ``fakeram_256x64`` instances without layout of their own
   * - Abstract
     - ``mbp_slice.lef``
     - Pins, obstructions on M1 to M7, VDD and VSS pins on the M9 straps
   * - Timing
     - ``mbp_slice_SS.lib``, ``_TT``, ``_FF``
     - One model a corner, each written in a session with only that corner
       loaded, from constraints without a driving cell on the ports
   * - Netlist
     - ``mbp_slice.v``
     - Final netlist with scan stitched, without fill and taps
   * - Parasitics
     - ``mbp_slice.spef``
     - Extracted from the routed database
   * - Constraints
     - ``mbp_slice_func.sdc``, ``mbp_slice_shift.sdc``
     - As read by the sign-off timing, in ps and fF
   * - Pin order
     - ``mbp_slice_pins.csv``
     - Edge, layer and position of every pin
   * - Bump map
     - ``bumps.csv`` beside the power grid's database
     - Bump name, rail, centre and pad size in um, from the die size

Pins
----

The event and delta buses take the whole south edge in the fabric's order:
``ev_valid``, ``ev_ready``, ``dl_valid``, ``dl_ready``, then ``ev_data`` and
``dl_data`` byte by byte, bit 0 of each byte to the west, and the last four
delta bytes at the east end. They are on M5. The fabric abuts this edge, so
its own pins must follow the same order at the same pitch. ``clk`` and
``rst_n`` sit at the centre of the north edge, and the APB and scan pins on
the north edge east of the banks.

Timing at the boundary
----------------------

The block is timed with 320 ps of input delay on the event bus and
``dl_ready`` and 360 ps of output delay on the delta bus and ``ev_ready``,
against the mean clock arrival at the block's registers. Every output of the
delta bus comes straight from a register. The fabric must therefore deliver
its inputs within 320 ps of its own clock edge and capture the outputs with
the remaining 440 ps, with both sides clocked from the same tree. APB ports get
4 ns each way at 10 ns. ``rst_n`` and ``presetn`` are asynchronous and may
arrive at any time, with the ordering that the interface specification asks
for after power-up.

Power
-----

VDD and VSS come straight from the package bumps above the block, through M9
straps under each bump column. The bump map follows the chip's rule (50 um
pitch, first bump 25 um from the southwest die corner, columns alternating
from VDD), so the block must be placed on that bump grid, with its southwest
corner on a bump site minus 25 um in both axes. The block's grid takes the
whole static drop budget of 3% at 1.25 times the peak power from the bump
down. A drop in the package or in the bump itself adds to it and must be
budgeted by the chip.

Clocks and resets
-----------------

``clk`` feeds a tree inside the block with about 230 ps of insertion delay at
SS. The banks are clocked 60 to 80 ps ahead of the registers on a branch of
their own. ``pclk`` is asynchronous to ``clk``, and ``clk`` must run at least
five times as fast as ``pclk`` for the register crossing. Both clocks must run
while either reset is low, and each reset must be held for at least 80 ns.

Scan
----

Nine chains: chains 0 to 7 on ``clk`` and chain 8 on ``pclk``, shifted at 100
MHz with ``scan_en`` at 1. The chains invert on cells with only an inverted
output, so the pattern at ``scan_out`` is the pattern at ``scan_in`` inverted
when the chain's length is odd. The memories are disabled while ``scan_en`` is
1. After shifting, both resets must be applied before functional use.
