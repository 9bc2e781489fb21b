Power grid
----------

The supply enters from the package bump array above the block. The grid
spreads it sideways on wide M8 straps, carries it down through a mesh on M5 to
M7 and reaches the cells on their M1 and M2 rails. The banks take it from M5
straps over their M4 supply pins. Signals never use M8 or M9.

Bumps
~~~~~

Bump sites lie on a 50 um grid whose first site is 25 um in from the southwest
die corner on both axes. Columns alternate VDD and VSS from the west, starting
with VDD. A bump belongs to the block when its centre lies inside the die. The
bump is a package feature over the chip, so its 20 um pad may overhang the die
edge, and the block's M9 straps under the part of the pad that lies on the die
are still fed from it. The feed points of a bump are the M8 to M9 via arrays of
its rail under that part of the pad.

At ``DEPTH`` = 14 the die is 214.272 x 133.92 um and the core is inset by
2.16 um on every side. That gives four columns of three bumps each, at
y = 25, 75 and 125 um. The pads of the north row reach 1.08 um past the die
edge.

.. list-table::
   :header-rows: 1

   * - Column x (um)
     - Rail
     - Feed points per bump (south, middle, north)
   * - 25
     - VDD
     - 14, 14, 7
   * - 75
     - VSS
     - 35, 35, 28
   * - 125
     - VDD
     - 35, 35, 28
   * - 175
     - VSS
     - 14, 14, 7

Each rail is fed at 133 points. The power grid stage writes the bump map
(``bumps.csv``) and the feed points (``power_sources.toml``) beside its
database, and ``make power-sources`` turns the feed points into sign-off's
``power.sources``.

Straps
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - on the cell rails of every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - over the core, the two rails 0.072 apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - over the core, the two rails 0.096 apart
   * - M7
     - vertical
     - 0.544
     - 10.8
     - over the core, the two rails 0.96 apart
   * - M8
     - horizontal
     - 2.0
     - 3.0 (one rail a track)
     - 43 tracks over the core, split by rail as below
   * - M9
     - vertical
     - 2.0
     - 3.0 (one rail a bundle)
     - a bundle of seven straps, 20 um wide, under each bump column
   * - M5 over banks
     - vertical
     - 0.12
     - 2.7
     - over the M4 supply pins of each bank

M8 and M9 are drawn at 2 um, the widest that the technology allows. The DRC
deck asks for 1 um between wires with an edge longer than 1 um, so narrower
straps at a smaller spacing are not legal on these layers, and 2 um at 3 um
pitch (67% of the layer) is the densest metal they can hold. The M9 bundle
covers the pad, so every M8 track of the bump's rail under the pad meets seven
via arrays. M9 only carries current along a column, so it is not drawn between
the columns. The sideways spreading is left to M8.

The M5 to M7 mesh covers about 6%, 12% and 19% of M5, M6 and M7, and the
rest is left for signals. A 5.4 um pitch on M5 keeps the run along an M2 rail
to the nearest via stack within 2.7 um. M7 straps are 0.544 um wide, the
widest in the layer's width table, at twice that pitch. Each of them meets
every M8 track of its rail and carries the current of a 10.8 um band down to
M6. Vias above M6 use
cut pitches of 0.08 um (V6, V7) and 0.114 um (V8), because the DRC deck needs
more space between cuts than the grid generator leaves by default. Beside a column of its own a
rail loses 3 to 4 mV on average in the vias, mesh and rails at 1.25 times the
peak power.

M8 split
~~~~~~~~

The bump columns leave each rail without a column at one end of the die. West
of the first VSS column (x = 75 um) all VSS current comes from that column,
up to 72.8 um away, while VDD has its column at x = 25 um and is at most 50 um
from a column of its own. East of the last VDD column (x = 125 um) all VDD
current comes from that column, up to 87.1 um away, while VSS is at most 50 um
from a column. The M8 tracks are therefore split into three stretches. In the
middle stretch they alternate between VDD and VSS. In an outer stretch the rail
without a column gets the larger share of the tracks.

The drop of a uniform load fed from one end grows with the square of the
distance and falls with the share of tracks. We make the two rails of an outer
stretch equal, which gives the share of the rail without a column as
``L1^2 / (L1^2 + L2^2)``, where ``L1`` and ``L2`` are the longest distances of
the two rails to a column of their own. The minority rail keeps part of the
tracks that it holds in the middle stretch, spread evenly, so that these run on
under the other rail's column. Where a track changes rail at a column, the
column's rail runs across the whole bundle and the other rail stops 1 um short
of it.

.. list-table::
   :header-rows: 1

   * - Stretch
     - x (um)
     - Share by the rule
     - VDD tracks
     - VSS tracks
   * - west
     - 2.16 to 75
     - 68% VSS
     - 13
     - 30
   * - middle
     - 75 to 125
     - alternating
     - 22
     - 21
   * - east
     - 125 to 212.11
     - 75% VDD
     - 33
     - 10

The stretch boundaries lie at the bundle edges of the two columns. The split
is computed from the die in the power grid stage, so a change of ``DEPTH``
moves it without edits.

Drop analysis
~~~~~~~~~~~~~

``make ir`` analyses the placed design. Each rail is solved on its own, with
ideal supplies at the feed points of its bumps. The supply is 0.70 V, that of
the typical corner. The loads are the following.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at peak
     - Model
   * - Banks
     - 14 x 3 mW = 42 mW
     - the specification's estimate of a bank accessed every cycle, drawn at
       each macro
   * - Logic
     - 34 mW
     - the planned peak of the standard cells, shared among the placed cells
       by their area
   * - Total
     - 76 mW (95 mW at 1.25 times)
     -

Sheet resistances are 1.268, 0.832, 0.654, 0.487, 0.463, 0.380 and 0.401 ohm a
square on M1 to M7. The technology has none for M8 and M9, so they take M7's
0.401 ohm, as in sign-off's drop check. Cuts are 17.2 ohm (V1 to V3), 11.8 ohm
(V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8). The drop is taken at the supply
pin of every instance. The limit is the specification's 3% at 1.25 times the peak power
and, since static drop scales with the load, 2.4% at the peak itself.

The grid was sized once for 1.25 times the peak and is kept from here on. We
aimed at 2.5% at most there, half a point under the limit, because sign-off's
own drop check follows at the workload's power, with the simulated power of
the final netlist in place of these estimates.

Results
~~~~~~~

Placed design at ``DEPTH`` = 14, from ``make ir DEPTH=14 FLOW_BUILD=build/pdn14``.
The bank power is an estimate without a power view, so these figures are
estimates too.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of 0.70 V
     - Limit
     - At (x, y) in um
   * - VDD
     - 1.0 x peak, 76 mW
     - 8.09 mV
     - 1.16%
     - 2.40%
     - (74.8, 26.7)
   * - VSS
     - 1.0 x peak, 76 mW
     - 11.49 mV
     - 1.64%
     - 2.40%
     - (130.2, 5.4)
   * - VDD
     - 1.25 x peak, 95 mW
     - 10.11 mV
     - 1.44%
     - 3.00%
     - (74.8, 26.7)
   * - VSS
     - 1.25 x peak, 95 mW
     - 14.36 mV
     - 2.05%
     - 3.00%
     - (130.2, 5.4)

VSS is the worse rail, at 2.05%, 0.95 points under the limit. The worst point
of each rail lies in the south strip half-way between two columns of its own,
under a column of the other rail. There the drop comes almost entirely from
the logic. With the logic at 150 mW (``IR_LOGIC_MW=150`` on the same
command) the VSS drop at the same point is 49.65 mV at 1.0 times the peak, which gives 0.33 mV for each mW of logic and 0.3 mV from
the banks. At the workload's power the logic may therefore draw about 50 mW,
1.45 times the estimate, before the VSS drop reaches 2.4%.

The check fails when a rail passes its limit, when a bump of the map has no
feed point under its pad, and when the bump map, the placed DEF or the
solver's output cannot be read.
