Goldsinny-MBP interface
=======================

``mbp_slice`` keeps the market-by-price books of one publish slice and turns
every order event from the matching core into at most two book deltas for the
feed publisher. This document gives what is seen at the ports and in the
registers, completely enough to verify the block from it. The parameter
``DEPTH`` (14 in this implementation, legal range 10 to 14) is the number of
price levels held for each instrument side. The published window is always
eight levels.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 12 58

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ev_valid``
     - in
     - 1
     - ``clk``
     - Event valid
   * - ``ev_ready``
     - out
     - 1
     - ``clk``
     - Event ready, registered
   * - ``ev_data``
     - in
     - 128
     - ``clk``
     - Event word
   * - ``dl_valid``
     - out
     - 1
     - ``clk``
     - Delta valid, registered
   * - ``dl_ready``
     - in
     - 1
     - ``clk``
     - Delta ready
   * - ``dl_data``
     - out
     - 160
     - ``clk``
     - Delta word, registered
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

``scan_en`` must be 0 whenever events, deltas or register accesses are
expected to work.

Events
------

An event is transferred at a rising edge of ``clk`` at which ``ev_valid`` and
``ev_ready`` are both 1. ``ev_ready`` is a register output and never depends on
``ev_valid`` in the same cycle, so the source may raise, hold or drop
``ev_valid`` and change ``ev_data`` at any time. ``ev_ready`` is 1 in at most
one of any two consecutive cycles, so at most one event is accepted every two
cycles. It is 1 every other cycle when all of these hold: the core is out of
reset, ``CONTROL.pause`` is 0, and the delta queue has room for two more deltas
beyond those already promised to accepted events (see Back-pressure). These
conditions are taken as they stand before the edge that loads ``ev_ready``, so
a delta that leaves at that edge, or a place given back at it, counts only
from the next decision.

.. list-table:: Event word ``ev_data``
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - opcode
     - 0 add, 1 reduce, 2 remove, 3 level load
   * - 2
     - side
     - 0 bid (higher price is better), 1 ask (lower price is better)
   * - 9:3
     - instrument
     - 0 to 127
   * - 33:10
     - price
     - Price tick, unsigned
   * - 61:34
     - quantity
     - Quantity of the change, or the new level quantity for a level load
   * - 73:62
     - count
     - New order count, level load only, ignored otherwise
   * - 105:74
     - sequence
     - Copied into every delta of the event
   * - 127:106
     - reserved
     - Ignored

The book of one instrument side holds up to ``DEPTH`` levels, best price at
position 0. Each level has a price, a quantity (28 bits) and an order count
(12 bits). Held levels are always at the front, sorted strictly best first,
and never share a price. ``QMAX`` is 268,435,455 and ``CMAX`` is 4,095.

For an event with price ``P``, a held level matches when its price equals
``P``. The rank ``r`` is the number of held levels strictly better than
``P``, and ``n`` is the number of held levels before the event.

.. list-table:: Operations
   :header-rows: 1
   :widths: 14 40 46

   * - Opcode
     - ``P`` held at position ``m``
     - ``P`` not held
   * - add
     - Change at ``m``: quantity plus ``Q``, saturating at ``QMAX``; count
       plus one, saturating at ``CMAX``
     - Insert ``(P, Q, 1)`` at ``r``; a miss if ``Q`` is 0
   * - reduce
     - Quantity minus ``Q``, stopping at 0; delete at ``m`` if it reaches 0,
       else change at ``m`` with the count unchanged
     - Miss
   * - remove
     - As reduce, and the count minus one, never below one; delete at ``m``
       if the quantity reaches 0
     - Miss
   * - level load
     - Delete at ``m`` if ``Q`` or ``C`` is 0, else change at ``m`` to
       ``(P, Q, C)``
     - Insert ``(P, Q, C)`` at ``r``; a miss if ``Q`` or ``C`` is 0

A quantity at ``QMAX``, however it got there, counts as saturated and stays at
``QMAX``: add, reduce and remove leave it there (remove still lowers the
count), and only a level load at that price replaces it or deletes the level.
The matching core must send that level load once the true quantity falls below
``QMAX``. A change is applied even when the new values equal the old ones.

Counts are not tracked above ``CMAX``. After a remove at a price whose true
count is still ``CMAX`` or more, the matching core must send a level load at
that price before any other event of that side.

An insert at ``r`` moves the levels from ``r`` onwards one position down. When
``n`` is ``DEPTH`` the level at position ``DEPTH-1`` is pushed off the end and
counted as a drop. An insert whose rank ``r`` equals ``DEPTH`` (a full book
and a price worse than all of it) changes nothing and is counted as a drop. A
delete at ``m`` moves the levels after ``m`` one position up and leaves the
last held position empty.

A level dropped from the block is not remembered. To keep the held levels
equal to the best ``DEPTH`` prices of the full book, the matching core must
follow this rule: after an event that deletes a level of a side while its own
full book of that side still holds ``DEPTH`` prices or more, it sends a level
load for its ``DEPTH``-th best price of that side before any other event of
that side. The load refills the last position with the true quantity and
count. Adds at new prices insert normally.

Deltas
------

The position ``p`` of an update is ``m`` for a change or delete and ``r`` for
an insert. Only updates with ``p`` below 8 are published.

.. list-table:: Deltas of one event
   :header-rows: 1
   :widths: 12 44 44

   * - Update
     - First delta
     - Second delta
   * - change
     - change at ``p`` with the new quantity and count, last
     - none
   * - insert
     - if level 7 was held (``n`` at least 8): delete at 7 of the old level
       7, edge; else insert at ``p``, last
     - if level 7 was held: insert at ``p``, last
   * - delete
     - delete at ``p``; last unless a second delta follows
     - if level 8 was held (``n`` at least 9): insert at 7 of the old level
       8, edge, last

An event that is a miss or a drop, or whose ``p`` is 8 or more, gives no delta.
A delete delta carries the deleted level's price with quantity and count 0.
The publisher's view of a side therefore never holds more than eight levels.

.. list-table:: Delta word ``dl_data``
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - action
     - 0 insert, 1 change, 2 delete
   * - 2
     - side
     - From the event
   * - 9:3
     - instrument
     - From the event
   * - 12:10
     - level
     - Position in the published window, 0 to 7
   * - 36:13
     - price
     - Price of the level
   * - 64:37
     - quantity
     - New quantity, 0 for a delete
   * - 76:65
     - count
     - New order count, 0 for a delete
   * - 108:77
     - sequence
     - From the event
   * - 109
     - last
     - 1 on the last delta of its event
   * - 110
     - edge
     - 1 on a demotion delete at 7 or a promotion insert at 7
   * - 159:111
     - reserved
     - 0

A delta is transferred at a rising edge of ``clk`` at which ``dl_valid`` and
``dl_ready`` are both 1. Once ``dl_valid`` is 1, it and ``dl_data`` hold until
the transfer. Deltas leave in the order of their events, and the two deltas of
one event in the order of the table, at most one a cycle. When ``dl_data`` is
not valid its value is undefined.

Example: the bid side of instrument 5 holds ten levels, prices 110 down to 101.
An add of 40 lots at price 108 (held at position 2) gives one delta: change,
level 2, price 108, the new quantity and count, last. A following add of 30
lots at price 112 ranks 0. Level 7 (price 103) was held, so the block sends a
delete at level 7 of price 103 with the edge flag, then an insert at level 0
of price 112 with quantity 30, count 1 and the last flag. The book now holds
eleven levels.

Timing and back-pressure
------------------------

Counting the edge that accepts an event as edge 0, its first delta is in the
output register at edge 7, so ``dl_valid`` is 1 from edge 7 on, and its second
delta follows at edge 8, provided that no earlier delta is still waiting. The
latency from acceptance to the first delta is therefore 7 cycles with
``dl_ready`` held at 1, within the limit of 9.

The delta queue holds 12 deltas, counting the output register. Each accepted
event reserves two places when it is accepted and gives back those it does not
use at the seventh edge after its acceptance, one after it is classified. With
``dl_ready`` held at 1 the reservation never holds back an event, so at one
event every two cycles with two deltas each the block sends one delta every
cycle, which is 160 bits at 1.25 GHz or 200 Gb/s. When ``dl_ready`` is held at
0, ``ev_ready`` falls once the reservations reach the queue's size, and no
delta is ever lost.

Holding the output
------------------

HOLD lets the feed publisher stop one slice's deltas while the link behind it
restarts, and the book stays whole: events are still accepted while the queue
has room, and every delta of them leaves later, in order, with none lost,
repeated or reordered.

- HOLD is loaded at the rising edge of ``clk`` at which its write takes effect
  (see Registers). That edge may still start a delta; no later edge does while
  hold is 1. The write takes effect at least 35 ns before its transfer ends
  (three wait states, and the core's edge at most 4.8 ns after the start), so
  hold has acted by the transfer's end: no delta starts at any ``clk`` edge
  after the ``pclk`` edge that completes the write, zero edges after it.
- A delta that is offered when hold is set (``dl_valid`` 1) stays offered with
  its ``dl_data`` until it is transferred, as the valid and ready rule asks.
  ``dl_valid`` is then 0 until hold returns to 0. DELTAS counts that transfer,
  and STALLS counts the cycles in which it waits with ``dl_ready`` 0, as ever.
- Deltas of events already accepted, and of events accepted while hold is 1,
  wait in the delta queue. The output register takes none while hold is 1, so
  the places are the queue's eleven, and ``ev_ready`` is 1 only while two of
  those eleven are neither filled nor reserved. A delta offered when hold was
  set keeps the output register's place until it is taken, as it would with
  ``dl_ready`` at 0. When hold is set with the queue full (eleven deltas
  queued or reserved and one offered), the offered delta stays until it is
  taken, the eleven wait, and ``ev_ready`` stays 0. No delta is dropped for
  want of room.
- When hold returns to 0, the first waiting delta enters the output register
  at the first edge at which that register is free, which is the edge after
  HOLD is loaded with 0 unless a delta offered since before the hold is still
  waiting for ``dl_ready``. The rest follow one a cycle while ``dl_ready`` is
  1, which is the full rate.
- pause and hold are independent: pause holds ``ev_ready`` at 0 at the event
  port, hold stops deltas at the delta port, and either may be set with or
  without the other.
- A core reset sets HOLD to 0 and, as always, empties the pipeline and the
  delta queue; the book is lost with them, as with any core reset. A HOLD
  write that the APB side refuses during a core reset answers ``pslverr`` 1
  like any other access that needs the core.
- HOLD is a register of its own and not a bit of CONTROL, since software may
  write ones to CONTROL's other bits (they read 0), and a new CONTROL bit
  would change what such software does.

Events on one book
------------------

Events take effect in the order of acceptance, and each event sees the result
of every event accepted before it, also for back-to-back events on the same
instrument side and after any number of idle cycles. Books of different rows
never affect each other.

Registers
---------

The registers are reached over APB3 on ``pclk``. ``paddr[1:0]`` is ignored. A
transfer has a setup phase (``psel`` 1, ``penable`` 0) and an access phase
(``psel`` and ``penable`` 1) that ends at the first rising edge of ``pclk``
with ``pready`` 1. ``prdata`` and ``pslverr`` give the response in that
cycle.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 12 8 70

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - [31:8] 0x4D4250, [7:0] ``DEPTH``
   * - 0x004
     - CONTROL
     - RW
     - [0] pause: ``ev_ready`` is held at 0 while set. [1] clear: the five
       counters are held at 0 while set. Other bits read 0. Reset value 0.
   * - 0x008
     - STATUS
     - RO
     - [0] an accepted event is not yet classified. [1] the delta queue holds
       a delta. Other bits 0.
   * - 0x010
     - EVENTS
     - RO
     - Events accepted
   * - 0x014
     - DELTAS
     - RO
     - Deltas transferred at ``dl_*``
   * - 0x018
     - DROPS
     - RO
     - Levels pushed off the end, and inserts at rank ``DEPTH``
   * - 0x01C
     - MISSES
     - RO
     - Events counted as misses
   * - 0x020
     - STALLS
     - RO
     - ``clk`` cycles with ``dl_valid`` 1 and ``dl_ready`` 0
   * - 0x034
     - HOLD
     - RW
     - [0] hold: no new delta starts on ``dl_*`` while set (see Holding the
       output). Other bits read 0. Reset value 0.

The counters are 32 bits wide, wrap at 2^32, and are cleared by the core reset.
Each counter counts at the edge after its event: EVENTS at the edge after the
accept, DELTAS and STALLS at the edge after the transfer or the stalled cycle,
and DROPS and MISSES at the seventh edge after the event's acceptance, one
after it is classified. The APB side answers a read of ID, a write to a
read-only register and any access to an offset not in the map by itself. Every
other access (a read of CONTROL, STATUS, HOLD or a counter, or a write of
CONTROL or HOLD) needs the core. The APB side passes it to the core on ``clk``
by a request and acknowledge through two-flop synchronizers, or refuses it when
it sees the core in reset as the transfer starts.

A transfer starts at the rising edge of ``pclk`` that ends its setup phase,
unless the APB side is not ready at that edge. It then starts at the first
edge at which it is ready, and each edge of delay adds one wait state (a cycle
of the access phase with ``pready`` 0) to the figures below. The figures hold
at the functional clocks (``clk`` 1.25 GHz, ``pclk`` 100 MHz) and do not depend
on traffic, back-pressure, the CONTROL bits or HOLD.

.. list-table:: Wait states and response, counted from the start
   :header-rows: 1
   :widths: 52 12 10 26

   * - Transfer
     - Wait states
     - ``pslverr``
     - ``prdata``
   * - Read of ID
     - 0
     - 0
     - ID value, also while the core is in reset
   * - Write to a read-only register
     - 0
     - 0
     - 0
   * - Any access to an offset not in the map
     - 0
     - 1
     - 0
   * - Access that needs the core, refused
     - 0
     - 1
     - 0
   * - Read of CONTROL, STATUS, HOLD or a counter, passed to the core
     - 3
     - 0
     - The register's value
   * - Write of CONTROL or HOLD, passed to the core
     - 3
     - 0
     - 0

.. list-table:: Edges at which the APB side is not ready
   :header-rows: 1
   :widths: 40 60

   * - After
     - First edge that can start a transfer
   * - The completion of a transfer passed to the core
     - The second rising edge after the completing one, so a setup phase
       that follows it without an idle cycle costs one more wait state
   * - The rise of ``presetn``
     - The fifth rising edge after ``presetn`` rises, the sixth when it rises
       within a flip-flop's setup window of an edge. A setup phase in the
       first cycle after the reset thus costs three more wait states.

A read passed to the core returns the register's value at one rising edge of
``clk`` 3.2 to 4.8 ns after the edge that starts the transfer, and a write of
CONTROL or HOLD takes effect at such an edge. CONTROL then reads back the two
bits last written, and HOLD the one bit, with the other bits 0, or 0 after a
core reset. A write of CONTROL leaves HOLD as it is, and one of HOLD leaves
CONTROL. Relative to
events and deltas on the same edges the order is free: a counter read in the
cycle of an event may or may not include it, and a pause written while
``ev_ready`` is 1 may or may not stop that event.

The APB side sees the core in reset from the fifth rising edge of ``pclk``
after ``rst_n`` falls, at the latest, until at least the second edge after it
rises, and sees it running from the fifth edge after it rises. A transfer
that is passed to the core just as a core reset begins, or during which
``rst_n`` falls, waits for the core and is served by it after the reset ends.
It completes by the fifth rising edge of ``pclk`` after ``rst_n`` rises (the
sixth when a synchronizer resolves late), or at its usual edge if the core
answered before the reset. A read then returns a value from before the reset
or from after it. Register writes are idempotent, so a write that meets a
core reset may take effect once more but never acts wrongly, and CONTROL or
HOLD then reads either the written value or 0.

A CONTROL or HOLD write whose transfer is ended by ``presetn`` takes effect with its
own data or not at all. If it was waiting for a core reset to end, it takes
effect when ``rst_n`` rises at least 5 ns before the third rising ``pclk``
edge after ``presetn`` falls, and has no effect when ``rst_n`` rises after that
edge.

``pready`` is 1 only in an access phase, for the one cycle that completes
the transfer. ``prdata`` and ``pslverr`` change only together with the rise of
``pready``, and hold the response of the last completed transfer until the
next one completes.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and each is passed
through a synchronizer of its own clock (three flip-flops on ``clk``, two on
``pclk``). Both clocks must run during a reset. Either clock may stop at other
times while no register transfer is under way. Each reset must be held low for
at least 80 ns and eight ``pclk`` cycles, which covers the synchronizers and
the full round trip of the register handshake (two ``pclk`` synchronizer stages
and three ``clk`` stages each way, plus the response).

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_n``
     - Every book reads as empty afterwards, whatever the memories hold.
       Events in flight and deltas in the queue are discarded, and the counters
       and CONTROL return to 0. ``ev_ready`` and ``dl_valid`` are 0 from the
       fourth rising ``clk`` edge after ``rst_n`` falls until the fourth edge
       after it rises, at which ``ev_ready`` can rise again (the fifth when the
       synchronizer resolves late). Deltas sent before they fall are those
       expected from the events so far, in order. Register accesses that need
       the core are answered with ``pslverr`` while the APB side sees the core
       in reset.
   * - ``presetn``
     - The APB side returns to idle. ``pready``, ``prdata`` and
       ``pslverr`` are 0 from the third rising ``pclk`` edge after
       ``presetn`` falls. After ``presetn`` rises the APB side first takes a
       fresh look at the core's state, and starts no transfer before the
       fifth rising edge (see Registers). An access may begin its setup
       phase in the first cycle after the reset ends and waits in its access
       phase until then. Books, counters, CONTROL and HOLD are not touched.
   * - both
     - Each acts as above. They may be released in either order.

An event accepted after ``rst_n`` has fallen but before ``ev_ready`` drops is
discarded, and so are deltas not transferred by the time ``dl_valid`` drops.

After power-up and after scan shift, ``presetn`` must have been low for at
least 40 ns (four ``pclk`` cycles) before ``rst_n`` rises. Until its own reset
lands, the APB side can hold a random request, which the core would otherwise
serve as soon as it leaves reset. The register crossing also assumes that
``clk`` runs at least five times as fast as ``pclk``, as it does in functional
operation.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and each clock shifts its own chains at
100 MHz: chains 0 to 7 on ``clk`` and chain 8 on ``pclk``. The memories are
disabled while ``scan_en`` is 1. After scan, both resets must be applied before
functional use.
