Goldsinny-MBP specification
===========================

``mbp_slice`` is the market-by-price delta generator of one publish slice of
the matching-engine chip. It keeps the books of 128 instruments, two sides
each, and turns every order event from the matching core into at most two
book deltas for the feed publisher. It is one flat block in ASAP7, clocked at
1.25 GHz, with ``DEPTH`` banks of ``fakeram_256x64``. What is seen at its ports
and registers is given in the interface specification, and this document
describes how the block is built and sized.

Book storage
------------

Each instrument side is one row of ``DEPTH`` words, one word in each bank, at
row address ``{instrument, side}``. Bank ``i`` holds level ``i`` of all 256
rows, so the level shift of an update only ever moves a word to the bank next
to it. A word is ``{count[11:0], quantity[27:0], price[23:0]}`` and a level
whose count is 0 is empty. Empty levels are written as all-zero words.

The macros power up with random contents and no reset clears them. A 256-bit
row-valid register, cleared by the core reset, stands in front of them, and a
row whose bit is clear reads as empty. The bit is set when an event for its row
is issued, not when the write lands, because forwarding covers an event that
reads the row before the write.

An event writes back only the levels that it may change: the level it matches,
and every level that an insert or a delete shifts where that level or the one
before it holds a word (held levels always sit at the front of the row, and two
empty levels are equal). The first event on a row whose valid bit was clear
writes the whole row, empty levels as zeros, since the banks may hold anything
there. An event reads the banks only when it uses what they hold, that is, for a
valid row that is not forwarded. Bank clocking below gives why.

Pipeline
--------

One event is accepted every two cycles. A free-running phase bit splits the
core clock into an accept phase and the other phase, and ``ev_ready`` is a
register that is 1 only in the accept phase. Counting from the edge that
accepts an event:

.. list-table::
   :header-rows: 1
   :widths: 8 14 22 56

   * - Edge
     - Stage
     - Place
     - Work
   * - 0
     - ingress
     - south strip
     - Raw event registered
   * - 1
     - address
     - bank channels
     - Read address and enables registered beside each bank group. Row-valid
       bit looked up and set. Tags compared with the last two issued events,
       forward selects registered.
   * - 2
     - read
     - banks
     - Macros capture the read address
   * - 3
     - read data
     - bank channels
     - ``64 * DEPTH`` read bits registered beside the pins
   * - 4
     - row
     - datapath
     - Row registered at the rank array, empty if its row-valid bit was clear
   * - 5
     - rank
     - datapath
     - Forward select, ``DEPTH`` price compares, match and rank, and the new
       quantity and count of every level registered
   * - 6
     - update
     - datapath, channels
     - Level shift, update select and window classification. Result row and
       delta descriptors registered. Write address and enables registered
       beside each bank group.
   * - 7
     - write
     - banks, south strip
     - Macros capture the write, with data straight from the result register.
       First delta in the output register.
   * - 8
     - second delta
     - south strip
     -

Reads reach the macros on even edges and writes on odd edges, so the
single-port macros never see both in one cycle. The address register beside
each bank group loads on every edge, read rows on odd edges and write rows on
even edges. The channels hold no write data registers: a write captured at edge
8 would meet the read of the event accepted at edge 6.

Forwarding
~~~~~~~~~~

An event reads its row at edge 2, and the writes of the two events issued
before it land at their own edge 7, which can be after that read. The rank
stage therefore chooses among the row register, the result register (the last
issued event) and a held copy of the result before it. The tags are those of
the last two issued events, each with a valid bit that the core reset clears,
so that no result from before a reset is ever forwarded. The result register
and its held copy load together only when the update stage holds an event, so
after any number of idle slots they still hold exactly what the last two events
wrote.

Update loop
~~~~~~~~~~~

The loop from the result register through the forward select, the compares
and rank, the shift and the quantity update, back to the result register, has
exactly the two cycles between events. Extra stages would only move it. To keep
the second cycle short, the rank stage computes the new quantity and count of
every level at once and the update stage only selects among them.

Delta queue
~~~~~~~~~~~

Each event reserves two places in the delta queue when it is accepted and
gives back those it does not use at edge 7, one edge after it is classified.
Its first
delta leaves the output register at edge 8 and its second at edge 9 when
``dl_ready`` is 1. At full rate, with an event every two cycles and two deltas
each, the reservations held just after an accepting edge ``t`` are those of
the events accepted at ``t``, ``t-2``, ``t-4`` and ``t-6`` (two each) and one
of the event accepted at ``t-8``, which is nine. The next decision, for the
accept at ``t+2``, is registered at edge ``t+1`` from the places in use before
that edge, nine, because a delta that leaves at an edge counts only from the
next decision. With the two new places that makes eleven, the least that
never stops an event, and the queue holds 12, counting the output register.

While HOLD is set (Interface specification, Holding the output) an empty
output register takes no delta, so the queue's own eleven entries are all the
room, and ``ev_ready`` then asks for at most nine places in use before an
accept in place of ten. A delta that is still offered keeps its place in the
output register, and the bound stays at ten while it waits, since the queue
alone then holds the other eleven. The bound is read one edge ahead of the
accept, so HOLD can rise, or the offered delta leave, between the two and let
an event in on the bound of twelve. That is still safe. A delta offered when
HOLD rises is the twelfth place until it is taken, and one taken meanwhile
frees its own place. If the output register is empty, the queue is empty too,
since a queued delta would have moved into it, and every reservation belongs
to an event still in the pipeline. Events are accepted every second edge at most and classified six
edges after acceptance, so at most three of them (six places) are in flight,
and the late accept brings the count to eight. The assertion
``push_finds_room`` fires on any push into a full queue, and the hold tests of
the extra testbench fill the queue under HOLD.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.8 ns (``func``), 10 ns (``shift``)
     - Everything but the APB side of the register crossing
   * - ``pclk``
     - 10 ns in both modes
     - APB slave, ID register, the APB half of the crossing

The clocks are asynchronous. Every flip-flop has a synchronous reset or none.
``rst_n`` and ``presetn`` each pass through a reset synchronizer of their own
clock (three stages on ``clk``, two on ``pclk``) before use.

Register access crosses by a four-phase request and acknowledge handshake,
with the address, write flag and data held stable on the APB side while the
request is raised. The request reaches ``clk`` through three synchronizer
stages and the acknowledge returns through two. The counters and CONTROL live
on ``clk`` and a read returns a snapshot register that is loaded when the core
serves the request. The APB side keeps a synchronized copy of the core's reset
state that itself resets to "in reset", and ``pready`` stays low after
``presetn`` until the copy has refilled.

Each reset is held for at least 80 ns. A core reset must outlast the APB
side's sampling of the acknowledge, so that a read answered just before the
reset is captured before the core can serve the request again: that is two
``pclk`` cycles for the acknowledge synchronizer and one for the capture, 30
ns, plus the core's own three synchronizer stages. An APB reset must last
until the core has seen the request fall and dropped its acknowledge, three
``clk`` stages and one cycle after the two ``pclk`` stages of the reset
synchronizer, about 25 ns. Both fit in 80 ns, eight ``pclk`` cycles, with a
margin for the phase of the two clocks. After power-up ``presetn`` must lead
``rst_n`` by 40 ns, four ``pclk`` cycles: the APB side drops a random held
request at the third ``pclk`` edge after ``presetn`` reaches its synchronizer,
up to 30 ns, which the constraints' bounds of 2 ns on the ``presetn`` wire and
one ``clk`` period on the crossing bring to 32.8 ns at the core's synchronizer
(32.7 ns at 1.4 GHz), while the core first samples the request at the fourth
``clk`` edge after ``rst_n`` reaches its own synchronizer, at least three
periods later (2.4 ns, or 2.14 ns); so the lead must exceed 30.4 ns (30.6 ns),
and the rest of the 40 ns covers a skew between the two reset wires at the
top.

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1, each
domain shifts on its own clock, and no chain mixes domains: chains 0 to 7 are
on ``clk`` and chain 8 on ``pclk``. Clock gates are ASAP7 ICG cells behind a
wrapper, with ``scan_en`` on their test enable. They gate the wide registers
by their stage-valid enables: the ingress, row, rank and result registers, the
read registers beside the banks, the delta queue entries and the counters. Each
bank also has a gate of its own (Bank clocking).
Where a gated group holds flip-flops with a reset, the enable also includes
that domain's reset. The bank wrappers hold the chip enable low while
``scan_en`` is 1.

Bank clocking
-------------

The kit's Liberty charges 1.345 pJ on each edge of a bank's clock pin, whether or not the
bank is enabled, so a bank clocked on every edge draws 3.36 mW at 1.25 GHz. Each bank
wrapper therefore holds a clock gate for its own bank, with ``scan_en`` on the test
enable. An enable register per bank, beside the bank group's address register, opens the
gate on the read edge of an event that uses the banks' words and, on a write edge, for
the levels that the event's write mask names (Book storage). With the clock gated off,
the bank neither reads nor writes, and the group's shared chip enable and write enable
stay as they were. An idle block clocks no bank at all.

At full rate the banks are still busy. In the workload run every event is an insert or a
delete within the first eight levels, so an event reads 13.0 banks and writes 9.8 of the
14 on average (3,286 events, counted in a simulation of the RTL): 22.8 bank clock pulses
an event, where release 1.2 spent 28. An event that writes every bank draws what every
event drew before.

The gate stands in the bank channel at the bank's clock pin, where the leaf buffer of the
bank branch stood, and the flow sizes it together with the group's buffer to keep the
banks 60 to 80 ps ahead of the registers at SS. Its enable is launched on the register
tree and sampled by a gate clocked about 70 ps earlier, so it has most of a cycle for
setup and the advance on top of its hold (``make check-clocks`` reports both at SS and
FF).

Timing budgets
--------------

The event and delta buses abut the fabric and get 320 ps of input delay and
360 ps of output delay. With 25 ps of setup uncertainty and 5% derates on
cells and nets, an input path has about 440 ps inside the block, which is why
the raw event is registered before any lookup. Every output on the delta bus
and ``ev_ready`` comes straight from a register.

The input delays count from the mean register arrival, with a minimum of 0 ps. At the
mean the event register needed about 22 ps of delay on every ``ev_data`` bit for hold at
FF (the 10 ps hold uncertainty, the register's hold time, and the 5% derates on both
clock paths), three hold buffers a bit in release 1.2. The flow therefore hangs the event
register's clock gate higher in the register tree and sizes it to clock the register
28 ps ahead of the mean at SS, inside the 40 ps port register skew limit and with its
setup budget still over 300 ps. Its hold buffers fall from 338 to about 100, but the
middle event register, which takes most of the event word straight from it on the same
edge, now needs some of them instead. APB ports have 4 ns each way
at 10 ns with 300 ps of setup uncertainty.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF. The memory
macros have only a typical Liberty view, so they carry a 10% derate. The
block is flat, one level with no hardened partition inside, so its own timing
is also the flat timing across the hierarchy.

Size and depth
--------------

The first synthesis of the full block at SS, with every register kept under
its RTL name, gave these counts:

.. list-table::
   :header-rows: 1

   * - ``DEPTH``
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
   * - 12
     - 20,192
     - 6,825
     - 11,553 (8,427 of banks)
     - 5.7%
   * - 14
     - 22,322
     - 7,565
     - 13,312 (9,831 of banks)
     - 6.8%

The plan's 47,000 instances assumed a larger datapath than the RTL needs, and
no logic is added to reach a size. Both counts are far below the plan, so the
largest depth that the requirements accept comes nearest, and ``DEPTH`` is 14.
Throughput does not depend on the depth, since every event reads its whole row,
and writes the levels that it changes, in parallel. With the depth chosen, the planned size became twice
the 22,308 cells of the first synthesis at ``DEPTH`` 14, since synthesis settings
alone move the count by half, and the specification's cell limit is 45,000.
That leaves room for the clock tree, scan and repair, which took the routed
design of run r05 to 25,377 cells.

The twelve-level derivative (release 1.8) is the first layout at ``DEPTH`` 12. Its first
synthesis, of release 1.5's RTL with the clock gates and the HOLD register, gave 20,232
cells, 6,838 registers and 11,578 um2 (8,427 um2 of banks) at 7.0% SLVT, against the
table's 20,192 cells at depth 12. The same synthesis at depth 14 gives 22,525 cells, 7,580
registers and 13,318 um2 at 6.0% SLVT.

Floorplan
---------

The data flows north from the pins and back. The event and delta buses enter
on the long south edge, then comes a strip with the ingress register, the delta
queue and the output register over their pins, then the datapath band with the
rank array and the update network, and the banks along the north edge. The
APB and scan pins sit on the north edge east of the banks, over the corner
where the placer puts the register block, and ``clk`` and ``rst_n`` at the
centre of that edge.

The outline is derived from the synthesized netlist. Standard cells, with
every flip-flop counted as its scan twin, and the banks are placed over the
core at 52%. The die is a rectangle of 1.6:1 and the core is inset by 2.16 um,
eight M4 track pitches, on every side so that banks flush with the core's top
edge have their pins on track. At ``DEPTH`` 14 the cells take 4,232 um2 and
the banks 9,831 um2, which gives a die of 214.272 x 133.920 um and a core of
209.952 x 129.600 um at 51.7%.

The banks stand in two rows. Each pair of columns faces a channel of 12 um: a
mirrored (``MY``) column with its pins to the east, the channel, and an
unrotated (``R0``) column with its pins to the west. The channel holds the
address, enable and read registers of its four banks and opens south into the
datapath band. Levels snake through the columns (south, north, north, south
and so on), so that neighbouring levels always sit in neighbouring banks and
the level shift only ever reaches the next bank. At ``DEPTH`` 14 there are
seven columns and four channels, the last holding one pair of banks. Banks are
never rotated by 90 degrees, because their pins are on M4. The floorplan stage
finds banks and ports by query, and takes each bank's level from the numbers in
its instance path, so a change of ``DEPTH`` moves everything without edits.

The bank block is packed against the west edge, which leaves the east quarter of the core
to the register block and little else. We tried spreading the seven columns over the
whole core width, with channels of 23 um, so that the logic under the banks would meet
the whole span of south pins (run r07, Runs). The placer instead pulled each level's logic
into the wider channels beside its own bank, the south corners stayed almost empty, and
the wire length, congestion and hold buffers all grew while the routed slack fell by
9 ps. Each level's logic belongs next to its bank, and the event price goes to every
level, so a short bank block serves the datapath better than a wide one, and the packed
floorplan is kept.

The south edge carries 292 pins in the fabric's order, spread evenly on M5
tracks: ``ev_valid``, ``ev_ready``, ``dl_valid``, ``dl_ready``, then
``ev_data`` and ``dl_data`` byte by byte, bit 0 of each byte to the west, and
the last four delta bytes at the east end. Rows are cut a halo of 2.16 um away
from the banks and every row segment gets a tap, including the short rows
beside the banks. Signals route on M1 to M7, and M8 and M9 carry only power.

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

The grid was sized once, before placement, against an estimate of the peak: 42 mW in the
banks (the specification's 3 mW each) and 34 mW of logic spread over the cells by area,
76 mW in all, or 95 mW at 1.25 times. We aimed at 2.5% at most there, and the placed
design of run r03 read 2.05% on VSS at 1.25 times. The grid is kept as sized.

``make ir`` now analyses the routed design with the same power as sign-off. It takes the
power of each instance from sign-off's power check on the peak workload (the testbench's
workload run, at TT) and solves each rail on its own, with ideal supplies at the feed
points of its bumps, at 1.0 and 1.25 times that power. The supply is 0.70 V, that of the
typical corner. Sheet resistances are 1.268, 0.832, 0.654, 0.487, 0.463, 0.380 and 0.401
ohm a square on M1 to M7. The technology has none for M8 and M9, so they take M7's 0.401
ohm, as in sign-off's drop check. Cuts are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2
ohm (V6, V7) and 6.3 ohm (V8). The drop is taken at the supply pin of every instance.
The limit is the specification's 3% at 1.25 times the peak power and, since static drop
scales with the load, 2.4% at the peak itself.

The check fails when a rail passes its limit, when a bump has no feed point under its
pad, when the power report and the layout do not hold the same instances, and when an
input or the solver's output cannot be read.

Results
~~~~~~~

Routed design of release 1.3, ``make ir`` on sign-off's power of the workload's sustained
window. The bank power comes from the kit's Liberty without a power view behind it, so
these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of 0.70 V
     - Limit
     - At (x, y) in um
   * - VDD
     - 1.0 x peak, 57.4 mW
     - 8.24 mV
     - 1.18%
     - 2.40%
     - (74.3, 110.4)
   * - VSS
     - 1.0 x peak, 57.4 mW
     - 11.48 mV
     - 1.64%
     - 2.40%
     - (113.2, 131.8)
   * - VDD
     - 1.25 x peak, 71.8 mW
     - 10.29 mV
     - 1.47%
     - 3.00%
     - (74.3, 110.4)
   * - VSS
     - 1.25 x peak, 71.8 mW
     - 14.35 mV
     - 2.05%
     - 3.00%
     - (113.2, 131.8)

The banks take 41.9 mW of the 57.4 mW, down from 49.4 mW when every bank was clocked on
every edge (release 1.2 read 64.8 mW on the same window, 1.81% and 2.26% on VSS). The
worst VSS point is now the bank branch's trunk buffer at the north edge, beside the clock
port, which still switches on every edge. The grid stays as it was sized, since a stream
of events that write every bank draws release 1.2's power. VSS keeps 0.95 points of margin
at 1.25 times.

Spare cells
-----------

The block carries spare cells so that a fault found after the base layers are made can be
mended in the metal and via layers alone. They come in modules, and a stage of their own
places the modules after global placement and before the clock tree, so that the tree,
every repair and routing see them as fixed cells.

.. list-table:: One spare module
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx2``
     - 2
     - Polarity, and the hold loop of a load-enable register (below)
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - A new term of two signals
   * - ``AOI22x1``, ``OAI21x1``
     - 1 each
     - A changed condition of three or four signals in one stage
   * - ``XOR2x1``
     - 1
     - A compare or a changed polarity under control
   * - ``AO22x1``
     - 1
     - A 2:1 select with one inverter (the library has no mux), or an AND2 with one pair
       on the tie-high cell
   * - ``BUFx4``
     - 1
     - A new net longer than a spare gate can drive
   * - ``SDFHx1``
     - 2
     - A new register of the core's own kind. With ``SE`` as the load enable, ``SI`` as the
       new value and ``D`` fed from its own ``QN`` through a spare inverter it holds its
       value between loads
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - The low tie of every input of the module; a constant 1 for a change that needs one

Every cell is LVT, the flavour of the core's flip-flops. A spare joins a path that was
closed without it, so it should be as fast as the cells around it, and the leakage of 546
small cells is negligible beside the block's. No spare is SLVT.

Every input of a module but the flip-flops' clock pins is tied to the module's
``TIELOx1`` and never to a rail, so that a metal edit frees an input by cutting its branch of
the tie net. No output drives anything. The stage marks every spare and every tie net
do-not-touch and holds the spares in place, so that no later repair, resize or buffer
removal touches them, and ``make check-spares`` proves on the final layout that they are
all still there. A metal-only change must clear the do-not-touch mark of the spares it
takes and of their tie net first, since the database refuses to rewire such a cell. The
constraint check at the end of a stage passes over the tied inputs of an unused spare
flip-flop, which are no endpoints, and reports a spare as any other register once a change
has taken it.

The spare flip-flops hang on the register tree, on ``pclk`` in the APB and reset modules
and on ``clk`` elsewhere, and the tree builder balances them with the other registers. Most
of the core's registers sit behind clock gates, so a free-running leaf of ``clk`` can lie
35 um from a module, and a new register joined to it by metal would arrive late and skew
that leaf. On the tree the 84 flip-flops draw 0.12 mW at the peak in sign-off's power
check, against 0.2 uW with their clocks tied low, and their share of the leaf wires comes
on top. The other spares draw 0.4 uW in all. Their data inputs stay tied, so the
flip-flops never change state. The spare flip-flops join no scan
chain, since that would drive their outputs and cost a chain edit to free them. A
flip-flop added by a metal change is therefore outside scan unless the change also
threads it into the chain of its neighbour.

Where the modules go
~~~~~~~~~~~~~~~~~~~~

The rule is distance. Every core flip-flop lies within 20 um, measured Manhattan between
cell centres, of a module centre, and every spare within 4 um of its module's centre, so
any spare of the nearest module is at most 24 um away. A change puts a spare into a path
with a new wire on each side of it. At SS a ``NAND2x1`` drives its own pin load in 16.7 ps
and a 24 um wire (4.2 fF at 0.173 fF/um) in 37.5 ps, so one spare gate with 24 um of wire
each way costs about 45 ps. Repair leaves every path at least 40 ps of setup slack at SS,
and most paths far more, so such a gate fits on all but the few closest paths. At 30 um
the same gate would cost about 55 ps.

The stage places modules in three steps:

1. Along the port registers: one module for each 20 um stretch of the ingress port
   registers (``u_ingress.event_raw``) and of the egress output register
   (``u_egress.output_word``), 1 um above their three rows, and one for each 20 um stretch
   of the APB and reset registers (``u_regs``, ``u_reg_cdc`` and the reset synchronizers).
2. Over the logic by its density: the rest of 40 modules by a k-means over the placed
   cells' area in 3 um bins, the modules of step 1 held in place, so that dense logic gets
   more modules.
3. By reach: a module at the unreached flip-flops nearest the farthest one, until every
   core flip-flop is within 19.5 um, half a micron short of the rule, since later
   legalization still moves cells.

A centre stays 1 um clear of the banks' halos, which hold no rows. The cells of a module
are set in two rows about its centre and legalized with the rest. On the layout of
release 1.4 that gives 42 modules (7 ingress, 7 egress, 3 APB and reset, 23 by density and
2 by reach), 546 cells or 2.4% of the 22,492 logic cells, and the farthest flip-flop lies
19.3 um from its module. Spares do not count toward the planned size: the outline was
fixed from the synthesized netlist.

The stage writes its plan (module, kind, centre, instance, cell) beside its database. The
hand-off's spare map (``mbp_slice_spares.csv``) gives each spare's instance, cell, place
and orientation in the final layout, and ``make check-spares`` holds the layout to the
plan: every planned spare present, of its cell and within its module, and no spare that the
plan does not name, every input on the tie-low cell of its own module, every spare clock
pin on the free-running tree of its module's clock, no output on a net, and every core
flip-flop within reach. The map's last column says whether each spare is still free.

Likely changes
~~~~~~~~~~~~~~

Three kinds of change are the most likely for this block. ``make spare-paths`` finds the
nearest free spare for each pin that a change joins and, for a gate, puts it into the path
in an estimate on placement wires. The slack is the flow's extraction at SS, now and with
the spare in the path, and the target fails if a change finds no spare within 24 um or
loses its slack.

A new CONTROL bit that stops intake, as ``pause`` does, crosses like the two bits there
are. A spare flip-flop of an APB module holds it on ``pclk`` beside ``held_data``, and two
spare flip-flops of a ``u_regs`` module take it on ``clk`` as ``serve_data`` and CONTROL do.
Each loads through its scan mux, with its own ``QN`` fed back through a spare inverter, and
the CONTROL bit's reset takes a NOR2 and an OAI21 of the same module on its ``SE`` and
``SI``. An AO22 of an ingress module ANDs the bit into the next value of ``ev_ready``, so
that no event is accepted while it is set and none is lost. The crossing of the new held
bit has to join the register crossing's entries of the sign-off configuration.

A changed condition of a counter's increment joins the strobe's leg of the counter's clock
gate enable, ahead of the OR with the clear and the reset, so that the counter still clears
and resets. The flow's netlist merges the two in one NAND2, and the script finds the leg
by its fan-in.

A changed decode term of the APB side joins the error response, ``pslverr``, on ``pclk``.

.. list-table:: ``make spare-paths`` on the layout of release 1.4
   :header-rows: 1

   * - Change
     - Joined pin
     - Spare
     - Distance
     - Slack now
     - With the spare
   * - CONTROL bit
     - ``u_reg_cdc.held_data[1]``, D
     - flip-flop
     - 10.2 um
     - 5,195.3 ps
     - new register
   * - CONTROL bit
     - ``u_reg_cdc.serve_data[1]``, D
     - flip-flop
     - 8.8 um
     - 493.9 ps
     - new register
   * - CONTROL bit
     - ``u_regs.control_clear``, D
     - flip-flop
     - 10.2 um
     - 405.2 ps
     - new register
   * - CONTROL bit
     - ``u_ingress.ev_ready``, D
     - AO22
     - 12.3 um
     - 230.8 ps
     - 207.2 ps
   * - Counter increment
     - Strobe leg of the drop counter's gate enable
     - AO22
     - 9.6 um
     - 360.3 ps
     - 346.0 ps
   * - APB decode
     - ``u_reg_cdc.pslverr``, D
     - AO22
     - 10.4 um
     - 5,121.1 ps
     - 5,068.3 ps

For a flip-flop the slack is that of the register beside which the new one stands, whose
path it repeats. The new term's own path into the AO22 comes from a register that software
loads and is one gate long, so the estimate ties it high. This is a plan on paper. The
metal-only stage that makes such a change, and the sign-off check that holds the base
layers frozen, come with the change itself.

HOLD in metal (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds the HOLD register (Interface specification, Registers and Holding the
output) to release 1.4's routed layout in the metal and via layers alone. The flow
rebuilds release 1.4 from its own commit (497470c), holds that database to its recorded
checksum, and runs a ``metal_eco`` stage on it in place of a new layout. The stage reads
the change script, takes the nearest free spare that can do each of its gates, frees the
spare's inputs from the tie-low net, moves the named pins, and routes only the nets whose
pins changed, with their guides held to M2 to M5. It then fails on any violation the
router leaves. No cell is added, removed, moved or resized, and fill stays as placed.

The patch was written from the new netlist. For each register whose next state the
change alters, the nets of release 1.4's netlist that carry the old terms were traced,
and the new terms were joined to them. A spare can stand in for a simpler gate: an AOI22
serves as a NAND2 or a NOR2, an OAI21 as a NAND2 (one input low) or a NOR2 (its ``B`` on
the module's tie-high cell), and an AO22 as an AND2 or an OR2.

.. list-table:: The change, gate by gate, on the layout of release 1.5
   :header-rows: 1
   :widths: 22 10 18 50

   * - Net
     - Function
     - Spare
     - Joins
   * - ``eco_hold_n``
     - register
     - ``spare_41_flop_9``
     - HOLD (its ``QN``), on the register tree of ``clk``; scan chain 0 between
       ``serve_index[2]`` and ``serve_index[0]``, ``SE`` on ``scan_en``
   * - ``eco_index_upper``, ``eco_index_lower``
     - NOR2
     - ``spare_38_nor_3``, ``spare_38_aoi_4``
     - ``serve_index`` bits 3 and 2, and 1 low with 0 high
   * - ``eco_index_13_n``
     - NAND2
     - ``spare_38_nand_2``
     - Index 13 (complement)
   * - ``eco_serve_write_n``, ``eco_hold_write``, ``eco_hold_write_n``
     - NAND2, NOR2, INV
     - ``spare_38_oai_5``, ``spare_39_nor_3``, ``spare_39_inv_0``
     - A write serve of index 13
   * - ``eco_hold_next_n``, ``eco_hold_d``
     - AO22, NOR2
     - ``spare_38_ao_7``, ``spare_41_nor_3``
     - HOLD's next state: the written bit or the held one, cleared by the core reset
   * - ``eco_read_bit0``
     - OAI21
     - ``spare_41_oai_5``
     - Bit 0 of the read snapshot: the old select or index 13 with hold
   * - ``eco_address_low``, ``eco_address_low_n``, ``eco_address_high_n``, ``eco_address_13``
     - NOR2, NAND2, NAND2, NOR2
     - ``spare_41_aoi_4``, ``spare_41_nand_2``, ``spare_39_nand_2``, ``spare_39_aoi_4``
     - Offset 0x034 on ``paddr[11:2]``
   * - ``eco_mapped``, ``eco_unmapped``
     - INV, NOR2
     - ``spare_41_inv_0``, ``spare_39_oai_5``
     - The APB side's unmapped term, cleared at 0x034 (its three loads)
   * - ``eco_core_access``, ``eco_core_access_n``
     - INV, NOR2
     - ``spare_38_inv_0``, ``spare_34_nor_3``
     - The refusal of a core access, cleared at 0x034 (its two loads)
   * - ``eco_hold_far_n``, ``eco_hold``
     - BUF, INV
     - ``spare_41_buf_8``, ``spare_12_inv_0``
     - Hold's complement to the south edge, about 170 um, and hold itself there
   * - ``eco_empty_or_hold``, ``eco_filled_or_hold``
     - NAND2, NAND2
     - ``spare_13_nand_2``, ``spare_05_nand_2``
     - The queue-empty pins of the pop and the enqueue
   * - ``eco_output_load``
     - AND2
     - ``spare_11_ao_7``
     - The output register's load enable (both halves)
   * - ``eco_output_free``, ``eco_output_kept_or_open``, ``eco_valid_next``
     - INV, NAND2, AND2
     - ``spare_12_inv_1``, ``spare_12_nand_2``, ``spare_12_ao_7``
     - ``dl_valid``'s next state
   * - ``eco_output_shut_n``, ``eco_credits_low``
     - OR2, AND2
     - ``spare_18_ao_7``, ``spare_05_ao_7``
     - The event port's bound of ten, nine while hold keeps the output register empty

The change takes 30 spares: 27 gates, one flip-flop and the tie-high cells of
``spare_18`` and ``spare_39``. It moves 107 pins and touches 66 nets, 30 of them new.
The map of taken spares is written beside the stage's database, ``make check-spares``
holds each of them to the plan and to a net and every other spare to its tie-low net, and
the hand-off's spare map marks them as no longer free.

It differs from the plan on paper above in five ways. HOLD needs one new register, not
three: its bit and index already cross in ``held_data[0]`` and ``held_index`` and arrive as
``serve_data[0]`` and ``serve_index``, so no ``pclk`` register and no new crossing entry are
needed. The register loads through its ``D`` pin, by an AO22 select and a NOR2 with the
core reset, and not through its scan mux, since it joins scan chain 0 by metal and keeps
``SE`` and ``SI`` for the chain. The event port's change clears one term of the credit bound
rather than the whole of ``ev_ready``, since HOLD lowers the bound and does not stop
intake. The decode change joins every register that the two decode nets reach
(``pslverr``, ``pready``, ``prdata``, ``request`` and the held fields), not ``pslverr``
alone. Last, the delta queue needed gates that the plan did not foresee. They take hold
on the queue-empty pins of the pop and the enqueue and not on the pins that carry
``dl_ready``'s path to the fill count. A first version put an inverter and a NAND2 on that
path, and the flow's worst setup slack fell from 56.7 to 17.8 ps.

The paths that the change made were timed by ``make eco-paths`` on sign-off's extraction,
the worst setup at SS and the worst hold at FF through each net of the change. Grouped by
what they reach, beside ``make spare-paths``'s estimate of release 1.4 where it made one:

.. list-table:: Slack of the change's paths on the layout of release 1.5 (ps)
   :header-rows: 1

   * - Paths
     - Estimate, setup
     - Setup at SS
     - Hold at FF
   * - HOLD's next state (``spare_41_flop_9``, ``D``)
     - 493.9 (a new register beside ``serve_data[1]``)
     - 403.7
     - 49.5
   * - Read bit 0 (``u_regs.read_data[0]``)
     - none
     - 275.0
     - 47.1
   * - APB decode (``pslverr``, ``prdata``, ``request``, held fields)
     - 5,068.3 (``pslverr``)
     - 4,861.0
     - 68.3
   * - Event port (``ev_ready``)
     - 207.2
     - 166.9
     - 119.5
   * - Pop and enqueue (``fill``, pointers)
     - none
     - 196.9
     - 95.4
   * - Output register's load enable (``output_word``)
     - none
     - 205.1
     - 140.9
   * - ``dl_valid``'s next state
     - none
     - 114.9
     - 69.5
   * - Scan link (``serve_index[0]``, ``SI``)
     - none
     - not a setup path in ``func``
     - 18.2

Every one is well clear of the block's worst paths (setup +65.5 ps at SS, hold +5.7 ps at
FF, sign-off). The event port's path lies 40 ps under the estimate, since hold's
complement crosses the die on a 170 um wire before the last two gates, where the estimate
joined a term from the next module.

Spares farther than the plan's 24 um were taken where the near modules' cells of a kind
were used up: ``eco_core_access_n`` lies 39.6 um from its anchor, on a path of the 10 ns
``pclk``. After the change, every core flip-flop is still within 20 um of a module centre
(19.3 um at most), and the free spares of each kind reach every core flip-flop within:

.. list-table:: Reach of the free spares after the change (``make check-spares``)
   :header-rows: 1

   * - Cell
     - Modules with one free
     - Farthest flip-flop
   * - ``INVx2``
     - 41
     - 20.5 um
   * - ``NAND2x1``
     - 36
     - 54.8 um
   * - ``NOR2x1``
     - 38
     - 75.0 um
   * - ``AOI22x1``, ``OAI21x1``
     - 39
     - 54.8 um
   * - ``XOR2x1``, ``SDFHx1``, ``TIELOx1``
     - 42
     - 19.3 um
   * - ``AO22x1``
     - 37
     - 29.0 um
   * - ``BUFx4``
     - 41
     - 22.8 um
   * - ``TIEHIx1``
     - 40
     - 21.7 um

The NAND2 and NOR2 kinds are thin in the north-east corner, where the APB side and the
registers took eleven of them; a later change there would have to reach further. On the
1.25 GHz grade's final layout, 260 core flip-flops in that corner (x over 155 um, y over
105 um) lie more than 20 um from a free NOR2, at 49 to 75 um: the event and word counters
(``u_regs.g_counter``, 160 flip-flops), the APB read data (``u_regs.read_data``,
``u_reg_cdc.prdata``), the register crossing's handshake and held words, the APB reset
synchronizer and ``pready`` and ``pslverr``. Their NAND2, AOI22 and OAI21 are 54 to 56 um
away. Within 20 um of all of them lie free inverters (16.6 um at most), XOR2s (18.9 um),
tie-high cells (19.1 um) and spare flip-flops (16.2 um), and an AO22 within 21.8 um. A
later change in those cones can therefore still take a new register, a polarity, a compare
and an AND2, OR2 or 2:1 select there (an AO22 with the tie-high on one leg of each pair is
an OR2, and with an inverter a NOR2), but a NAND2, a NOR2 in one cell or a three-input
term comes from 50 um or more away, on a longer wire; most of those cones are on ``pclk``
paths of 10 ns. The 1.4 GHz grade places its own modules
afresh (The 1.4 GHz grade, below), so none of its spares is taken.

Sign-off's count of added cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's ``frozen`` reports ``cells_added 2`` on this change, while its ``base_layers``
item finds no cell added, moved or changed. The two are the tie-high cells
``spare_18_tie_high`` and ``spare_39_tie_high``. The count compares the cells of the
start and final netlists, and it leaves out a cell with no connected pin: in release 1.4
both tie-high cells had no net (``TIEHIx1_ASAP7_75t_L spare_18_tie_high ();``), and the
change joined their outputs (``.H(spare_18_high)``). Every other cell is in both
netlists, the instance lists with their places are the same, and no cell was added. A
small case shows the count on its own: release 1.4's final DEF with one new net on the
output of one unused tie-high cell (``spare_00_tie_high``) and nothing else changed gives
``cells_added 1``, with 13 of 13 frozen items passing and no cell moved, resized or
removed, and the same DEF with one comment line added gives ``cells_added 0`` (Runs,
release 1.6).

Masks
^^^^^

The change alters M1 to M6 and V1 to V5, eleven masks, and sign-off's ``[frozen]`` holds
V0, V6 to V9, M7 to M9 and Pad to release 1.4's final DEF, beside the base layers, the
pins, the pin order and the outline. The new nets are guided to M2 to M5, and the router
keeps them there. M1 and V1 change at every joined pin, since a pin is reached on M1
through V1. M6 and V5 change because three nets that the change joins ran partly on M6
in release 1.4 and are routed again below it: the queue-empty flag and its complement,
whose pins the pop and enqueue gates take, and ``dl_valid``'s branch to the queue, which
the event port's OR2 joins. Holding M6 as well would have meant taking hold on the other
pins of the pop and enqueue, on ``dl_ready``'s path (17.8 ps, above). The router is given the block's whole range, M2 to
M7, since with M5 as its top it routes again every net that has wire above it (3,461
nets in a trial).

RTL freeze
----------

The RTL was frozen at commit cf1b106, with ``DEPTH`` 14. Release 1.3 changes it after the
freeze, for power: release 1.2's sign-off power report put 49.3 of its 63.1 mW in the
banks, every one of them clocked on every edge and written on every event (Bank
clocking). The change adds the per-bank clock gates, the write masks and the skipped
reads, and no other unit changes. The whole sign-off of its
layout (run r05) found no fault that needs an RTL change: its two open items
were the counting of the banks' power, since mended in the limits, and the spacing
of wires at the banks' pins, which the banks' own LEF sets. From here on an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI.

Release 1.5 changes the RTL for a new requirement, not for a fault: the HOLD register,
which the feed publisher sets to stop one slice's deltas while the link behind it
restarts, with the book kept whole. It is a register of its own and not a CONTROL bit,
since software may write ones to CONTROL's other bits (Interface specification, Holding
the output). Its units are the register block (the register and its read), the APB side
(offset 0x034), the egress (the output register closed under hold) and the event port
(eleven places while hold keeps the output register empty). The change is made in metal
on release 1.4's layout (Spare cells, HOLD in metal), so the outline and every base layer
stay as frozen.

Release 1.8 changes where the depth comes from, for the twelve-level derivative: the
top's ``DEPTH`` defaults to the define ``MBP_DEPTH``, 14 unless the design file sets it.
At depth 14 every netlist is the one recorded, so no released layout changes.

The outline is fixed with the freeze. The frozen netlist has 22,322 cells,
whose area with every flip-flop counted as its scan twin is 4,232 um2, and the
14 banks take 9,831 um2. At 52% that needs 27,045 um2 of core. With the core
inset by 2.16 um on every side and a die of 1.6:1, the height is rounded to a
whole number of eight-row groups (2.16 um each), which gives:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 214.272
     - 133.920
     - 28,695
   * - Core
     - 209.952
     - 129.600
     - 27,210

The starting utilization is then 51.7%.

The 1.4 GHz grade
-----------------

A second speed grade of the same slice runs the core clock at 1.4 GHz (0.714 ns) for a
faster feed side, with 224.1 Gb/s of egress at one 160-bit delta a cycle. It is a new
layout of release 1.5's RTL, HOLD included, and drops into the same place in the chip as
the 1.25 GHz grade. Both grades build from one commit: ``make`` builds the 1.25 GHz grade
in ``build/flow``, and ``make GRADE=1g4`` the 1.4 GHz grade in ``build/flow_1g4``, with its
own constraints, flow settings, sign-off configuration (``mbp_slice_1g4``) and views
under ``views/1g4``.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - 1.4 GHz grade
   * - Core clock at SS, 0.63 V, 100 C, with 5% OCV
     - 0.8 ns
     - 0.714 ns
   * - Event inputs, input delay (40% of the period)
     - 320 ps
     - 286 ps
   * - Delta outputs and ``ev_ready``, output delay (45%)
     - 360 ps
     - 321 ps
   * - Idle scan ports in ``func``
     - 320 ps
     - 286 ps
   * - Bound on ``rst_n`` and on the register crossing, one core period
     - 800 ps
     - 714 ps
   * - Egress at full rate
     - 200 Gb/s
     - 224.1 Gb/s
   * - Liberty views
     - timed at 0.8 ns (``views``)
     - timed at 0.714 ns (``views/1g4``)
   * - Layout
     - release 1.4's, with HOLD in metal
     - laid out afresh
   * - Event register's advance, flow bound on its mean
     - 15 to 36 ps
     - 15 to 31 ps
   * - Hold margin of the flow's repair
     - 7 ps
     - 10 ps

The fabric that abuts the block runs at the same grade, so the event and delta budgets
keep their share of the period. APB, ``pclk``, scan shift at 100 MHz, the uncertainties
(25 ps setup, 10 ps hold, 300 ps on ``pclk`` setup), the derates, the port drivers and
loads are those of the 1.25 GHz grade. So are the outline (214.272 x 133.920 um), the
pins and their order, the bump map, the power grid and its feed points, the floorplan
with the banks' places, the Vt rules, the spare-cell rule and full scan. Sign-off's
``frozen`` holds the pins, the pin order and the outline to the 1.25 GHz grade's final
DEF, and ``make GRADE=1g4 check-grade-match`` holds the LEF to release 1.5's in size and
pins, the bump map to the 1.25 GHz grade's line for line, and the supply wires of the
final DEF to that grade's wire by wire.

Closing the grade
~~~~~~~~~~~~~~~~~

The first run placed the grade with the 1.25 GHz grade's floorplan and settings at
0.714 ns, with scan flops, clock gates, OCV and uncertainty in. At placement, with ideal
clocks, one endpoint of the update loop failed setup by 0.8 ps (``u_rank.level_changing``
to ``u_window.first_count``) and every other class had 88 ps or more. The same settings,
carried on through the clock tree and routing, met setup at SS by 72.6 ps on sign-off's
extraction, with hold at FF +5.8 ps. No class failed setup, so the grade needs no SLVT
push, no change of floorplan and no RTL change. The closure then went to hold: the flow's
hold margin rose from 7 to 10 ps, since a top that times the block flat reads hold 4 to
6 ps worse inside it, and hold at FF rose to +8.7 ps for 402 more cells, with setup at
+72.9 ps. The run record gives the path classes of each run (Runs, release 1.6).

.. list-table:: Worst slack by path class on the released layout, sign-off's extraction (ps)
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Update loop: forward select, rank, quantity select, result register
     - +72.9
     - +30.8
     - +10.6
   * - Bank read to the read and row registers
     - +402.3
     - +25.7
     - +10.5
   * - Write data and addresses at the bank pins
     - +163.2
     - +79.4
     - +23.8
   * - Ingress credits, tags and forward selects
     - +241.8
     - +37.9
     - +11.0
   * - From the event register
     - +200.3
     - +42.1
     - +8.7
   * - Delta queue and output register
     - +122.9
     - +55.7
     - +24.0
   * - Fabric ports
     - +95.7
     - +34.7
     - +7.9
   * - Resets
     - +164.3
     - +53.2
     - +20.8
   * - Scan shift hops, timed in ``func`` too
     - +157.3
     - +26.6
     - +8.5

The classes are those of ``make path-classes`` on sign-off's extraction, the worst path to
each endpoint. Hold at FF is the only figure within 10 ps of zero: the fabric ports
(25 endpoints under 10 ps), the scan hops (20) and the paths from the event register (2).
The event register is clocked ahead of the rest, so its hold slack goes to the middle
event register, which takes most of the word on the next edge. Sign-off's own worst setup
and hold are +72.9 ps and +8.7 ps; its port paths read about 1 ps apart from the script's.

Port register skew
~~~~~~~~~~~~~~~~~~

Sign-off holds the spread of the port registers' clock arrivals to 5% of the period, so
the limit falls from 40 ps to 35.7 ps at this grade, while the event register's 28 ps
advance (Timing budgets) does not shrink with the period. The grade keeps the advance,
which the event inputs' hold at FF needs, and narrows the flow's bound on the mean
advance at SS to 31 ps, since the earliest register of the word arrives up to 3 ps
before the mean. A layout whose mean ends near the bound therefore still stays under the
limit, and the flow stops on one outside it. On the released layout the event register
is clocked 25.2 ps ahead of the mean at SS, and sign-off reads a port register skew of
26.1 ps against 35.7 ps.

In every configuration the flow also judges the port registers one by one, as sign-off
does. After the clock tree, routing, ECO and final stages it takes every register whose
data pins an input reaches, or that drives an output, with the clock ports, the resets and
``scan_en`` left out, and holds the earliest and the latest of them at SS and FF within the
limit, less 1 ps, of the mean arrival of all registers on their clock. On the released
layout it reads 26.4 ps at SS on its own extraction, where sign-off reads 26.1 ps.

Power
~~~~~

On the workload's sustained window the grade draws 65.47 mW at TT against 58.03 mW
at 1.25 GHz, since the banks and the clock switch 12% more often. Its leakage at TT is
1.88 mW against 1.86 mW, nearly all of it in the banks, although 12.8% of its cells are
SLVT against 8.4%. The idle power is 3.59 mW, under the 10 mW limit. The grid and
bumps are the 1.25 GHz grade's, and the static drop on the worst rail (VSS, at the bank
clock trunk on the north edge) is 1.96% at the grade's peak against 2.4%, and 2.45% at
1.25 times it against 3%. The 1.25 times point covers a stream that writes every bank at
this clock (about 73 mW, from release 1.2's 64.8 mW at 0.8 ns).

The compact derivative
----------------------

The chip's floorplan also takes a derivative slice in at most 80% of the grades' die
area. It is the same block at 1.25 GHz: release 1.5's RTL, HOLD included, the same
netlist (synthesis gives the same file), clocks, constraints, port budgets, pin edges and
pin order, and the same testbench. The grades' pictures show about a quarter of their die,
east of the banks and north of the egress, with no cells, and the derivative gives most of
it back. It is a new layout in an outline of its own, with its own pin positions, bump
map, floorplan and views. ``make GRADE=compact`` builds it in ``build/flow_compact`` with
the settings of ``flow/compact.tcl``, read after ``flow/settings.tcl``, and its sign-off
configuration is ``mbp_slice_compact`` with views under ``views/compact``.

.. list-table:: What differs from the 1.25 GHz grade
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - Compact derivative
   * - Die
     - 214.272 x 133.920 um, 28,695.3 um2
     - 191.376 x 119.610 um, 22,890.5 um2 (79.8%)
   * - Core, 2.16 um inset
     - 209.952 x 129.600 um, 480 rows
     - 187.056 x 115.290 um, 427 rows
   * - Starting utilization
     - 51.8%
     - 65.2%
   * - South pins (292, same order)
     - 0.672 um pitch
     - 0.624 um pitch
   * - North APB and scan pins (102, same order)
     - 0.480 um pitch
     - 0.240 um pitch
   * - Bumps
     - 12, three rows
     - 8, two rows
   * - Bank channels
     - 12 um
     - 13.8 um (13.95 um on the bank grid)
   * - Bank clock trunk
     - under the clock pin, legalized beside it
     - in the channel nearest the clock pin (x = 73.4 um)
   * - Banks' clock advance at SS
     - 70 ps
     - 75 ps
   * - Placement density, tree builder's slew aim
     - 0.60, the libraries' own
     - 0.70, 50 ps
   * - LEF, Liberty, SPEF, GDS, scan order, spare map
     - ``views``
     - ``views/compact``

The function, registers, clocks, resets, modes, port budgets, uncertainties, derates,
port drivers and loads, Vt rules, spare-cell rule, full scan with nine chains, the
banks' arrangement in two rows of seven columns, and the straps of the power grid are
those of the 1.25 GHz grade. Sign-off's ``frozen`` holds the ports and the pin order to
that grade's final DEF, so the fabric sees the same order at a new pitch.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 427 rows of 0.27 um and the 2.16 um margin high, 1.6 times that wide on the
site grid: 191.376 x 119.610 um, 79.8% of the grades' die. In the grades the core top sits
on a multiple of eight rows, where the M4 tracks and rows meet, so that banks flush with
it have their pins on track. No multiple of eight rows gives 79% to 80% at 1.6:1 (424
rows give 22,582 um2 and 432 give 23,410 um2), so the north banks stand on the M4 grid
42 nm below the core top, inside their own halo. ``make GRADE=compact check-outline``
holds the ratio, reports the areas and the starting utilization of 65.2% (4,239 um2 of
cells with scan flip-flops and 9,831 um2 of banks on 21,566 um2 of core).

The pins keep the grades' rule. The 292 fabric pins spread evenly over the south edge on
M5 tracks, now at 0.624 um. The 102 APB and scan pins fill the north edge between the bank
block's east end and the die's north-east corner, at 0.240 um (five M5 tracks), and
``clk`` and ``rst_n`` stay at the centre of the north edge. With 14 um channels the APB
pitch fell to four tracks (0.192 um), so the channels are 13.8 um.

Bumps and the north band
~~~~~~~~~~~~~~~~~~~~~~~~

The bump rule is the grades': a 50 um grid whose first site is 25 um in from the
south-west corner on both axes, columns alternating VDD and VSS from the west. At
119.6 um of height only the rows at y = 25 and 75 um fall on the die, so the derivative
has eight bumps against the grades' twelve, four a rail, and the north-most 45 um of the
die lies beyond the last row. The pads of that row end at y = 85 um, and the core runs on
to 117.45 um: most of the north row of banks, the block's largest load, lies in this band.

Each instance draws from the nearest bump of each rail to first order (``make
bump-currents``). At the peak on the workload's window, 58.03 mW or 82.9 mA a rail:

.. list-table:: Bump currents at the peak, nearest-bump split (mA)
   :header-rows: 1

   * - Column x (um)
     - Rail
     - South row, y = 25 um
     - North row, y = 75 um
   * - 25
     - VDD
     - 6.4
     - 23.6
   * - 75
     - VSS
     - 12.2
     - 45.4
   * - 125
     - VDD
     - 10.4
     - 42.6
   * - 175
     - VSS
     - 4.6
     - 20.7

The same split gives the 1.25 GHz grade 23.8 mA on its busiest bump, so the north row's
two middle bumps carry nearly twice the grades' worst. The grid's own solver shares each
load between several bumps by resistance, which this split does not model.

Power grid
~~~~~~~~~~

The grid was sized once for this outline, before the first routed run, with the 1.25
times margin:

- Each rail carries 104 mA at 1.25 times the 58.33 mW that the derivative may draw, 26 mA
  a bump on average, against 17 mA a bump in the grades. VDD is fed at 91 via arrays and
  VSS at 105, about 1.1 and 1.0 mA an array.
- M8 and M9 straps are already the densest that the deck allows, 2 um at a 3 um pitch
  (Straps), so the outline changes only how many there are.
- The north band: at 1.25 times the peak the north row of banks draws about 40 mA a rail,
  31 mA of it north of the pads. It rises on the two bundles of its rail, 28 um of M9 at
  0.401 ohm a square: 0.46 ohm over 32 um, and a load spread along a strap fed from one
  end drops I R / 2, 7.1 mV or 1.0% of 0.70 V. The rail's vias, mesh and rails beside a
  column of its own add 3 to 4 mV, as in the grades, and the M8 spread the rest.
- ``make grid-estimate`` solved the grid on the clock tree stage's layout before any
  routed run, with each instance's power taken by name from the 1.25 GHz grade's sign-off
  report and scaled to 58.33 mW: 1.83% on VDD and 1.53% on VSS at 1.25 times. On the 1.25
  GHz grade's own placed layout the same method read 1.31% on VSS against 1.64% measured
  after routing, since it lacked the bank clock trunk, so we allowed a quarter more.

So the grades' straps were kept: M9 bundles of seven straps under the bump columns, M8
tracks split by rail as in the grades, and the M5 to M7 mesh. M9 straps between the
bundles, alternating rail, would carry the north band's current on 60 um of M9 a rail
instead of 28 um (3.3 mV in place of 7.1 mV); on the placed layout they lowered the
estimate from 1.61% to 1.38%, but they take the M9 that the top may route over the block
between the straps, and were left out. ``make GRADE=compact ir`` on the released layout
reads 1.86% on VDD and 1.84% on VSS at the peak, and 2.32% and 2.30% at 1.25 times it,
under the 2.4% and 3% limits (sign-off: 1.86%). The worst points are leaf buffers of the
register tree in the north band. The estimate priced each tree buffer at its cell's mean
power in the 1.25 GHz grade, whose tree has more, smaller clusters, so on the released
layout's own clock tree stage it read 1.72% at 1.25 times. The drop maps at 1.25 times are ``doc/ir_vdd_1.25_compact.png`` and
``doc/ir_vss_1.25_compact.png``.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is the grades': the event and delta bytes enter and leave on the south
edge, the ingress and egress logic and the port registers over their pins lie in the
south strip, the rank, update and window logic in the band under the banks, and the APB
logic and resets in the north-east corner under their pins. Run r07 showed that a bank
block spread over the whole width pulls each level's logic into the wider channels and
costs wire and slack (Floorplan), so the banks stay packed against the west edge in two
rows of seven columns, each pair of columns facing a channel, with the same 2.16 um halos.

A channel takes the 139 signal pins of each of its four banks, 556 wires at its mouth,
and the banks' read registers and hold buffers. M3, M5 and M7 give about 46 vertical
tracks a micron there, after the router's 25% reserve and the supply straps, so the wires
need 12.1 um. The baseline kept the grades' 12 um channels, which route with help from M5
and M7 over the banks, and its tightest place was in the west channel where its north and
south banks meet (101% of what detailed routing can fill). The channels are 13.8 um, and
the east strip keeps 27 um for the APB logic and the north pins.

The clock pin stands at the centre of the north edge, over a bank, where the bank clock
trunk would be legalized up to 19 um away. The trunk therefore stands in the channel
nearest the pin, and the banks run 75 ps ahead of the registers (inside 60 to 80 ps),
which eases the hold of their write pins.

Closing the derivative
~~~~~~~~~~~~~~~~~~~~~~

The baseline placed the grades' floorplan in the new outline, with scan flip-flops, clock
gates, OCV and uncertainty in, and stopped at global route (``make groute``): no class
failed setup (the update loop had +56.0 ps at SS on global-route estimates), hold at FF
failed before its repair only at the ports and the bank write pins, as in the grades, and
7 tracks overflowed. The floorplan, the grid calculation and the closure plan were then
reviewed once by reading, before any detailed route (design review, C1 to C17).

The first routed layout met every limit but one of the project's own: the peak on the
window was 58.63 mW against 58.33 mW. Its register tree took 519 buffers and 3.70 mW
against 412 and 3.35 mW in the 1.25 GHz grade, and its repair buffers 0.2 mW more, since
placement spread the logic up the channels for 4% more wire than the grade. Three changes
were measured on complete layouts with sign-off's power check: a placement density of
0.70 (58.52 mW), power recovery by the router's repair (58.54 mW), and both the density
and a tree builder's slew aim of 50 ps at the register clock pins, where the tree read
25 ps against sign-off's 60 ps limit (58.03 mW, 460 tree buffers, 302,139 um of wire).
The last is kept; power recovery added nothing on top of it. At that density the global
route ends with 35 single tracks over the router's reserve and no edge short of tracks,
and detailed routing is clean; a density of 0.60 with the same tree left one such track
but drew 58.34 mW.

.. list-table:: Worst slack by path class on the released layout, sign-off's extraction (ps)
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Update loop: forward select, rank, quantity select, result register
     - +68.9
     - +31.5
     - +7.5
   * - Bank read to the read and row registers
     - +495.6
     - +26.0
     - +6.3
   * - Write data and addresses at the bank pins
     - +295.7
     - +84.6
     - +27.2
   * - Registers beside the banks
     - +113.9
     - +122.4
     - +53.6
   * - Ingress credits, tags and forward selects
     - +290.7
     - +32.1
     - +7.2
   * - From the event register
     - +187.5
     - +50.6
     - +4.6
   * - Delta queue and output register
     - +113.5
     - +46.0
     - +17.5
   * - APB registers and event counters
     - +65.8
     - +35.2
     - +7.9
   * - Fabric ports
     - +108.2
     - +23.4
     - +12.5
   * - Resets
     - +210.6
     - +50.2
     - +18.1
   * - Scan shift hops, timed in ``func`` too
     - +152.6
     - +15.9
     - +6.3

Sign-off's own worst setup and hold are +65.8 ps and +4.6 ps. Hold at FF is the only figure within 10 ps of zero: the scan hops (149 endpoints under 10 ps), the bank reads into the row registers (116), the ingress unit (12), the update loop (6), the APB side (5) and the paths from the event register (5), whose middle event register takes the word on the same edge from a register clocked ahead. The flow's own
extraction reads hold at FF up to 4.4 ps better than sign-off's at three of the 117
endpoints that ``make GRADE=compact hold-compare`` joins (Runs, release 1.7). This kit
has one set of extraction rules for both corners, and the flow reads its one SPEF for
every corner, which gives the same slack as reading it for each corner, so the gap is
between the two extractors and not between corners. The ECO stage is unchanged; the
flow's 7 ps hold margin covers it.

.. list-table:: What the smaller die gave back, release 1.5 against the derivative
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade (release 1.5)
     - Compact derivative
   * - Die area
     - 28,695.3 um2
     - 22,890.5 um2 (79.8%)
   * - Core area
     - 27,209.8 um2
     - 21,565.7 um2
   * - Starting utilization, banks included
     - 51.8%
     - 65.2%
   * - Utilization of the final layout, fill aside
     - 53.4%
     - 67.4%
   * - Placed cells, cell area
     - 26,437, 4,689.6 um2
     - 26,779, 4,698.1 um2
   * - Wire length
     - 303,270 um
     - 302,139 um
   * - Clock insertion at SS, skew, slew
     - 241 ps, 38.1 ps, 29.7 ps
     - 247 ps, 45.2 ps, 32.5 ps
   * - Setup at SS, hold at FF
     - +65.5 ps, +5.9 ps
     - +65.8 ps, +4.6 ps
   * - Peak on the workload window, leakage, idle
     - 58.03 mW, 1.86 mW, 3.47 mW
     - 58.03 mW, 1.85 mW, 3.36 mW
   * - SLVT share of the final netlist
     - 8.4%
     - 5.9%
   * - Bumps, worst drop at 1.0 and 1.25 times the peak
     - 12, 1.55% and 1.94% (VSS)
     - 8, 1.86% and 2.32% (VDD)

The derivative costs no power: its smaller die puts the same cells closer together, and
its register tree runs at a slew nearer sign-off's limit. What it gives up is room. The
core is 67% full after routing, the north pins are half as far apart, and the drop, on a
third fewer bumps, is 0.3 to 0.4 points higher than the grades'.

The twelve-level derivative
---------------------------

A product that publishes eight levels needs less held depth than fourteen, and takes a
slice that holds twelve levels a side. The derivative is release 1.5's RTL with ``DEPTH``
12: one define, ``MBP_DEPTH``, 14 unless the design file sets it, gives the top its depth,
and the derivative's design file (``signoff/mbp_slice_depth12.json``) sets it to 12 for the
RTL and the testbench. Nothing else in the RTL changes. The block then has twelve banks in
three bank groups of four, and its ID register reads ``0x4D42500C``. Everything else is
release 1.5's: ports, registers, HOLD, clocks, constraints, port budgets, pin edges, pin
order and the testbench. ``make GRADE=depth12`` lays it out in ``build/flow_depth12``
with the settings of ``flow/depth12.tcl``; its sign-off configuration is
``mbp_slice_depth12`` and its views are in ``views/depth12``.

.. list-table:: What differs from the 1.25 GHz grade
   :header-rows: 1

   * - Item
     - 1.25 GHz grade
     - Twelve-level derivative
   * - Depth, banks, ID register
     - 14, 14, ``0x4D42500E``
     - 12, 12, ``0x4D42500C``
   * - Die
     - 214.272 x 133.920 um, 28,695.3 um2
     - 178.848 x 111.780 um, 19,991.6 um2 (69.7%)
   * - Core, 2.16 um inset
     - 209.952 x 129.600 um, 480 rows
     - 174.528 x 107.460 um, 398 rows
   * - Starting utilization
     - 51.8%
     - 65.3%
   * - South pins (292, same order)
     - 0.672 um pitch
     - 0.576 um pitch
   * - North APB and scan pins (102, same order)
     - 0.480 um pitch
     - 0.240 to 0.720 um apart, off the M5 strap tracks
   * - Bumps
     - 12, three rows
     - 8, two rows
   * - Banks
     - two rows of seven, 12 um channels
     - two rows of six, 13.8 um channels (13.95 um on the bank grid)
   * - Bank clock trunk, banks' advance at SS
     - under the clock pin, 70 ps
     - in the channel nearest the clock pin, 75 ps
   * - Placement density, tree builder's slew aim
     - 0.60, the libraries' own
     - 0.70, 50 ps
   * - LEF, Liberty, SPEF, GDS, scan order, spare map
     - ``views``
     - ``views/depth12``
   * - Peak power on the workload's window
     - 58.03 mW
     - 49.71 mW

The function apart from the depth, the registers, clocks, resets, modes, port budgets,
uncertainties, derates, port drivers and loads, Vt rules, spare-cell rule, full scan with
nine chains and the straps of the power grid are those of the 1.25 GHz grade. Sign-off's
``frozen`` holds the ports and the pin order to that grade's final DEF.

Outline and pins
~~~~~~~~~~~~~~~~

Twelve banks and their logic at the compact derivative's starting utilization of about
65% need a die of about 69.6% of the grades'. The die is 398 rows of 0.27 um and the
2.16 um margin high, 1.6 times that wide on the site grid: 178.848 x 111.780 um, 69.7%.
No multiple of eight rows falls between 68% and 70% at 1.6:1 (392 rows give 67.7% and 400
give 70.3%), so, as in the compact derivative, the north banks stand on the M4 grid just
below the core top. 396 rows (69.0%) started at 66.0%. ``make GRADE=depth12
check-outline`` holds the ratio and reports a starting utilization of 65.3% (3,821 um2 of
cells with scan flip-flops and 8,427 um2 of banks on 18,755 um2 of core).

The 292 fabric pins spread over the south edge on M5 tracks at one pitch, 0.576 um, which
the abutting fabric follows (``check-floorplan``'s ``south_pitch``). ``clk`` and
``rst_n`` stay at the centre of the north edge, and the 102 APB and scan pins fill the
north edge between the bank block's east end and the corner. In the compact derivative
eight north pins stood on M5 tracks beside a supply strap (design review, C3), so the
power grid stage now moves the north pins off every M5 track whose wire would come closer
to a strap reaching the core's north edge than the 72 nm that M5's spacing table asks
beside a 120 nm strap, keeping each row's order and span and at least five tracks between
pins: 2 of the 2 centre pins and 44 of the 102 APB and scan pins moved, which leaves the
APB pins 0.240 to 0.720 um apart (mostly 0.288 and 0.240 um). The south row is left at
its pitch, because the fabric abuts it, and 23 of its pins stand on such tracks, as 24
to 27 do in the released layouts; they route cleanly.

Bumps
~~~~~

The bump rule is the grades': a 50 um grid whose first site is 25 um in from the
south-west corner, columns alternating VDD and VSS from the west. Only the rows at y = 25
and 75 um fall on a die 111.78 um high, so the derivative has eight bumps, four a rail,
and the pads of the north row end 24.6 um short of the core top. Each instance draws from
the nearest bump of each rail to first order (``make GRADE=depth12 bump-currents``). At
the peak on the workload's window, 49.71 mW or 71.0 mA a rail:

.. list-table:: Bump currents at the peak, nearest-bump split (mA)
   :header-rows: 1

   * - Column x (um)
     - Rail
     - South row, y = 25 um
     - North row, y = 75 um
   * - 25
     - VDD
     - 17.1
     - 13.0
   * - 75
     - VSS
     - 32.2
     - 25.1
   * - 125
     - VDD
     - 23.1
     - 17.8
   * - 175
     - VSS
     - 8.1
     - 5.7

The busiest bump is the south VSS bump under channel 2, where the logic band and the bank
clock trunk meet. The 1.25 GHz grade's busiest carries 23.8 mA by the same split and the
compact derivative's 45.4 mA.

Power grid
~~~~~~~~~~

The grid was sized once for this outline, before the first reviewed detailed route, with
the 1.25 times margin:

- Each rail carries 92.9 mA at 1.25 times the derivative's 52.0 mW target, 23.2 mA a bump
  on average, against 26.0 mA in the compact derivative and 17.3 mA in the grades. VDD is
  fed at 77 via arrays and VSS at 98, 1.21 and 0.95 mA an array.
- M8 and M9 are already the densest that the deck allows (Straps). The grades' M9
  bundles under the bump columns, their M8 split by rail and the M5 to M7 mesh were kept.
- The north band: at 1.25 times the target the north row of banks draws about 32.7 mA a
  rail, 19 mA of it north of the pads. It rises on the two bundles of its rail, 28 um of
  M9 at 0.401 ohm a square, 0.35 ohm over 24.6 um, and a load spread along a strap fed from
  one end drops I R / 2, 3.3 mV or 0.5% of 0.70 V. The rest of the drop is lateral: the
  worst point lies in channel 2, under the VSS column at x = 75 um and 40 to 60 um from
  both VDD columns, where the M8 split of the west stretch gives VDD 32% of the tracks.
- ``make GRADE=depth12 grid-estimate`` solved the grid on the clock tree stage's layout,
  with each instance's power taken by name from the 1.25 GHz grade's sign-off report and
  scaled to 52.0 mW. It read 2.24% on VDD at 1.25 times on the first baseline and 1.69% on
  both rails on the reviewed floorplan, whose register tree stood lower in channel 2: the
  estimate moves by a third with the placement. On the compact derivative the same method
  on the released layout's clock tree stage read 1.72% against 2.32% measured, a factor of
  1.35, which puts the reviewed floorplan at 2.28% at 1.25 times.
- On one placement with only the grid changed, the west stretch's VSS share of 68% (the
  rule for a uniform load), 55% and 50% read 1.69%/1.69%, 1.50%/1.80% and 1.48%/1.86% on
  VDD/VSS at 1.25 times. The rule balances the rails best and was kept.

``make GRADE=depth12 ir`` on the released layout reads 1.69% on VDD and 1.16% on VSS at
the peak, and 2.11% and 1.45% at 1.25 times it, under the 2.4% and 3% limits (sign-off:
1.69%). The worst VDD point is in the top row of channel 2, beside the bank clock gates,
and the estimate was low by a factor of 1.30 after scaling to the measured power. The
grid generator leaves out 19 M5 to M6 via sites on VSS under the south banks and 36 on VDD
at the north banks' bottom edge, where an M6 strap overlaps an M5 strap's end by less than
a via (design review, D9); the analysis includes them. The drop maps at 1.25 times are
``doc/ir_vdd_1.25_depth12.png`` and ``doc/ir_vss_1.25_depth12.png``.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data flow is the grades': the event and delta bytes enter and leave on the south
edge, the port registers lie over their pins, the rank, update and window logic in the
band under the banks and up the channels, and the APB logic and resets in the north-east
corner under their pins. The twelve banks stand against the west edge in two rows of six
columns. Mirrored columns (0, 2 and 4) face east and the others west, so each of the three
channels is faced by four banks, two in each row, and the levels snake through
neighbouring banks (column x = 2.160, 32.832, 49.680, 80.352, 97.200 and 127.872 um; the
block ends at 144.592 um). A channel takes the 139 signal pins of each of its four banks,
556 wires at its mouth, which need 12.1 um at about 46 vertical tracks a micron, as in the
compact derivative, so the channels are 13.8 um. The halos are 2.16 um and the rows of
banks are 0.96 um apart.

The band under the banks is 22.5 um high (30.3 um in the compact derivative), and the east
strip 30 um wide. Placement fills the band with the update loop's logic and puts the
egress queue and most of the ingress logic in the east strip's south half, over the east
end of their pins; their port registers stay over the pins. The clock pin stands at the
centre of the north edge, over a bank, so the bank clock trunk stands in channel 2, the
nearest, at x = 73.4 um, and the banks run 75 ps ahead of the registers.

Closing the derivative
~~~~~~~~~~~~~~~~~~~~~~

The baseline (run r24a) stopped at global route (``make groute``): no class failed setup
before repair (the update loop had +64.8 ps), hold at FF failed before repair only at the
ports and the bank write pins, and 6 tracks overflowed the router's 25% reserve, none
short. Its figures turned out to be on ideal clocks. The floorplan, the grid calculation
and the closure plan were reviewed once by reading (design review, D1 to D11). The fixes
were: the probe now times on propagated clocks and also runs the route stage's repair and
incremental global route; the pin rule moved to the north edge with the table's spacing;
the drop estimate's calibration was taken like for like; and the hold margin and power
were measured on the first reviewed layout before anything else was changed. On
propagated clocks the reviewed probe (run r24b) starts the update loop at +26.3 ps before
repair and +55.6 ps after it, every class at +7.0 ps or more in hold at FF, with 567 hold
buffers and 1 track over the reserve.

Four floorplan variants left 2 to 5 tracks over the reserve on the first probe (a row gap
of 1.92 um, 14.7 um channels, a density of 0.65, and both the first two), none 0: the
tracks lie in gcells that straddle a bank's pin strip where the rows of banks meet, and
move between such strips and the channels' centres. The criterion is the detailed route's:
0 violations.

The first reviewed layout (run r24c) met every limit and every target of the project's own
at once, so no closure attempt followed. The route stage's repair closed setup and hold
on the global routes, and the scripted ECO stage, on the routed layout's own extraction,
retuned the bank clock branches and mended the last 90 hold endpoints under the margin
with 39 buffers and 55 resized cells. Its peak on the window is 49.71 mW, under the 52.0 mW
target, and sign-off's hold at FF is +6.0 ps, where the flow's own extraction read 7.1 ps
(``make GRADE=depth12 hold-compare``: 3 of 122 endpoints differ by more than 2 ps, the
largest by 3.4 ps), so the 7 ps repair margin was kept.

.. list-table:: Worst slack by path class on the released layout, sign-off's extraction (ps)
   :header-rows: 1

   * - Class
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - Update loop: forward select, rank, quantity select, result register
     - +71.4
     - +31.2
     - +9.4
   * - Bank read to the read and row registers
     - +496.2
     - +24.9
     - +7.0
   * - Write data and addresses at the bank pins
     - +324.2
     - +79.9
     - +27.1
   * - Registers beside the banks
     - +121.4
     - +123.6
     - +54.4
   * - Ingress credits, tags and forward selects
     - +261.8
     - +29.6
     - +6.8
   * - From the event register
     - +197.9
     - +44.6
     - +7.8
   * - Egress queue and output register
     - +113.5
     - +54.2
     - +21.2
   * - APB registers and event counters
     - +60.7
     - +36.6
     - +9.1
   * - Fabric ports
     - +99.8
     - +22.5
     - +6.5
   * - Resets
     - +180.9
     - +53.9
     - +21.4
   * - Scan shift hops, timed in ``func`` too
     - +190.6
     - +25.1
     - +6.8

Sign-off's own worst setup and hold are +60.7 ps and +6.0 ps. Hold at FF is the only
figure within 10 ps of zero: the fabric ports (39 endpoints under 10 ps), the scan hops
(132), the ingress unit (16), the bank reads (83), the paths from the event register (3),
the APB side (5) and the update loop (5).

.. list-table:: What twelve banks gave back
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade (release 1.5)
     - Compact derivative (release 1.7)
     - Twelve-level derivative
   * - Die area
     - 28,695.3 um2
     - 22,890.5 um2 (79.8%)
     - 19,991.6 um2 (69.7%)
   * - Core area
     - 27,209.8 um2
     - 21,565.7 um2
     - 18,754.8 um2
   * - Starting utilization, banks included
     - 51.8%
     - 65.2%
     - 65.3%
   * - Utilization of the final layout, fill aside
     - 53.4%
     - 67.4%
     - 68.4%
   * - Logic cells, placed cells, cell area
     - 22,453, 26,437, 4,689.6 um2
     - 22,453, 26,779, 4,698.1 um2
     - 20,162, 24,638, 4,301.1 um2
   * - Wire length
     - 303,270 um
     - 302,139 um
     - 270,764 um
   * - Clock insertion at SS, skew, slew
     - 241 ps, 38.1 ps, 29.7 ps
     - 247 ps, 45.2 ps, 32.5 ps
     - 254 ps, 37.5 ps, 29.4 ps
   * - Setup at SS, hold at FF
     - +65.5 ps, +5.9 ps
     - +65.8 ps, +4.6 ps
     - +60.7 ps, +6.0 ps
   * - Peak on the workload window, leakage, idle
     - 58.03 mW, 1.86 mW, 3.47 mW
     - 58.03 mW, 1.85 mW, 3.36 mW
     - 49.71 mW, 1.59 mW, 3.13 mW
   * - SLVT share of the final netlist
     - 8.4%
     - 5.9%
     - 5.1%
   * - Bumps, worst drop at 1.0 and 1.25 times the peak
     - 12, 1.55% and 1.94% (VSS)
     - 8, 1.86% and 2.32% (VDD)
     - 8, 1.69% and 2.11% (VDD)

.. list-table:: Power by group on the workload window at TT (mW)
   :header-rows: 1

   * - Group
     - 1.25 GHz grade (release 1.5)
     - Compact derivative
     - Twelve-level derivative
   * - Banks
     - 41.85
     - 41.83
     - 35.03
   * - Register clock tree
     - 3.73
     - 3.58
     - 3.43
   * - Registers
     - 8.31
     - 8.36
     - 7.43
   * - Logic
     - 4.14
     - 4.27
     - 3.82
   * - Total (leakage in each group)
     - 58.03
     - 58.03
     - 49.71

The power is sign-off's on the workload run's sustained window at depth 12, 1,201.2 to
5,200.4 ns: it opens once the 32 books hold 11 levels each and closes before the drain,
with a delta on every one of its 5,000 cycles (Runs, r24).

Two fewer banks take 6.8 mW off the banks' 41.85 mW, more than the 2/14 (6.0 mW) that the
target assumed. The registers, tree and logic give back 1.5 mW more against the grade
(14.68 mW against 16.18 mW), from 742 fewer registers and 10% less wire, so the peak lands
2.3 mW under the target.

Sign-off state
--------------

The twelve-level derivative of release 1.8 (The twelve-level derivative, above) ends its
whole sign-off in SIGNOFF OPEN on the M4.S.2 row of its own configuration, with every
other check and every own check passing (Runs, release 1.8).

The compact derivative of release 1.7 (The compact derivative, above) ends its whole
sign-off in SIGNOFF OPEN on the M4.S.2 row of its own configuration, with every other
check and every own check passing (Runs, release 1.7).

The 1.4 GHz grade of release 1.6 (The 1.4 GHz grade, above) ends its whole sign-off in
SIGNOFF OPEN the same way, on the M4.S.2 row of its own configuration (236 markers), with
every other check and every own check passing (Runs, release 1.6).

The design in this specification is release 1.5 (commit 183b8fe, Runs r19): release
1.3's design with the spare cells of release 1.4 and the HOLD register of release 1.5,
made in metal on release 1.4's layout. Its whole sign-off ends in SIGNOFF OPEN, not
SIGNOFF PASS, as that of release 1.3 (Runs r17) did:
every check passes but ``drc``, whose one failing rule, M4.S.2, counts the 24 nm gap that
the bank's own LEF draws between every fourth signal pin and the end of the bank's M4
supply strip. That row of the pending list starts with 'tool:', and the project's marker
check (``make drc-pins``), which stands in for it, passes. The release run fails on the
same row, so the block is not signed off. The peak power on the workload's sustained
window was 57.4 mW in release 1.3, 11.4% under release 1.2's 64.8 mW, short of the 15%
that release asked, and that target stays open in the pending list with its reason;
release 1.5 draws 58.0 mW.

Releases 1.0 to 1.2 (commits 3c12cdc, a16e3d1 and c5456f2, Runs r11, r13 and r14) built
one earlier routed database, with every bank clocked on every edge, and ended in the same
verdicts. Releases 1.1 and 1.2 changed only the hand-off: in release 1.2 its SPEF is
sign-off's own extraction, and the Liberty models' setup, hold and clock-to-output tables
are measured on the block's own timer with it.
