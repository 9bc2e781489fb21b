Power recovery for release 1.3
==============================

Run r15 put 49.4 of the 64.82 mW of the sustained window, and 48.9 of the 50.3 mW of
idle, in the banks. This run takes each item of the recovery at its cause, one layout at
a time. The flow runs from synthesis to the routed, merged GDS in about a minute on this
machine, so every idea was judged on a complete layout with sign-off's own power check on
the window (``signoff run --only power`` into a folder of its own), not on a placement.
Each layout was built from the working tree named, at 6 threads.

Banks
-----

Every bank was clocked on every edge, and the kit's Liberty charges each edge of its clock
pin. Commit e11470e gives each bank a clock gate of its own, opened on the read edge of
every event and on a write edge for the levels that the event may change. The flow's
bank branch then feeds the gates where it fed the leaf buffers (committed in bbb023c), and
the bank clock tuner sizes gate and group buffer together, since the gate is slower than
the leaf buffer it replaces: with the buffer alone the groups ended 57 to 82 ps ahead.

A count of the bank clock pulses in a simulation of the RTL's workload run showed why the
gain was small. Every event of the workload inserts or deletes within the first eight
levels, so the write masks still named 7 to 14 banks an event, 10.6 on average, and every
event read all 14. Commit 8a038e3 skips the read where the event's words are forwarded or
the row is not valid (7% of the events), and writes a shifted level only where it or its
neighbour holds a word. Commit e0f8300 drops the mask's term for the next level, which
never changes the mask, and adds assertions on what the masks rely on.

.. list-table::
   :header-rows: 1

   * - Layout
     - Window (mW)
     - Banks (mW)
     - Bank pulses an event
   * - Release 1.2 (r15)
     - 64.82
     - 49.40
     - 28
   * - e11470e with the bank branch on the gates
     - 59.16
     - 43.50
     - 24.6
   * - 8a038e3
     - 57.68
     - 41.88
     - 22.8
   * - Release 1.3 layout (e9fd5db)
     - 57.43
     - 41.85
     - 22.8

Idle, the banks draw their leakage alone (1.8 mW) and the block 3.08 mW, from 50.3 mW.

Event register
--------------

Release 1.2 spent 338 of its 578 hold buffers on ``ev_data``, three a bit. The event
register sat at the mean register arrival, where the input delays are referred, and
needed about 22 ps for hold at FF: the 10 ps hold uncertainty, its hold time and the 5%
derates on both clock paths. Its clock gate now hangs higher in the register tree, sized
with the first buffer below it, so that the register is clocked 28 ps ahead of the mean at
SS (bbb023c, then ff9e8c8). The first tuning ran once, after the tree. Repair then moved
the mean by up to 20 ps and sign-off's port register skew check failed at 58.7 ps. On the
clock port's own net the gate's wire also slowed the whole tree by about 20 ps, because
that net's driver is the neighbour's buffer. The tuning now runs after the tree, after
the tree's repair, at route and at ECO, never on the port's net, and the stage checks
fail outside 15 to 36 ps.

``make hold-buffers``, by the port that starts each chain or the register it feeds:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3 layout
   * - ``ev_data`` ports
     - 338
     - 109
   * - Scan ports
     - 4
     - 1
   * - Into the middle event register
     - 0
     - 76
   * - Into the banks
     - 67
     - 68
   * - Into the row register
     - 61
     - 99
   * - Into the window's sequence register
     - 60
     - 1
   * - Other registers
     - 48
     - 111
   * - Total
     - 578
     - 465

The middle event register takes most of the event word straight from the event
register on the same edge, so the hold that ``ev_data`` no longer needs shows up there.
The total still falls by 113. The other groups move with each clock tree by up to a
hundred buffers, from skew between the gated branches.

Setup and hold margins
----------------------

With the first gated layout, setup at SS fell to +15.2 ps in the flow's own report, on
the counters' incrementers, which synthesis had built as chains of OR gates, and on the
forward select. Repair worked only on failing paths. It now works on every path under
40 ps (setup margin 40 ps), the margin that the release keeps, and sign-off reads
+63.5 ps. With the old 5 ps hold margin, sign-off read +3.7 ps at FF on a scan link
(``u_egress.output_word[30]`` to ``u_ingress.middle_sequence[0]/SI``). Sign-off's
extraction reads about 9% less wire capacitance than the flow's own, so hold repair now
keeps 7 ps in hand (e9fd5db), and sign-off reads +6.2 ps at FF.

Registers outside clock gates
-----------------------------

At idle the registers draw 0.50 mW, most of it in three groups that are clocked without
need: the delta output register (``u_egress.output_word``, 111 flip-flops with a load
enable and no gate, 0.17 mW), the bank groups' address registers, which load on every edge
(0.09 mW), and the event register, whose gate opens whenever ``ev_ready`` is set, every
other cycle (0.08 mW). At the peak all three load on nearly every cycle they are clocked,
so gating them would save nothing there, and at idle about 0.3 mW of the 3.08 mW. They
were left as they are, and are listed here.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Idea, on the 8a038e3 layout
     - Window (mW)
     - Why not kept
   * - Power recovery on global-route wires (``repair_timing -recover_power 100``)
     - 57.58
     - 0.10 mW for 11 ps of setup slack
   * - Clock tree of BUFx4 and BUFx8 only, no BUFx12f below the root
     - 57.46
     - 0.22 mW, a tree 29 ps longer, 610 hold buffers, and the banks' advance out of
       its window until the gate sizes were widened
   * - The kit's hold buffer cells (HB2xp67, HB3xp67) allowed
     - not measured
     - 493 hold buffers against 415, and setup repair took 276 HB2xp67 elsewhere

The peak on the window is 57.43 mW, 11.4% under release 1.2's, against a release target
of 15%. Three attempts measured here, the bank gates and masks, the skipped reads and
tighter masks, and the cell and clock tree changes, leave it at that. The banks' 41.85 mW
follows from the workload: 13.0 reads and 9.8 writes an event, each a full clock pulse of
2.69 pJ. The other 15.6 mW are spread over the rank and update registers (5.1 mW, loaded
once an event), the register tree (2.9 mW) and logic, with no single cause left. The
target stays open in the pending list.

Not covered
-----------

The bank pulse counts come from a copy of the RTL with counters, run in Verilator on the
locked testbench's workload run over the whole run, not from the layout; sign-off's bank
power gives the same 22.8 pulses an event on the window. The experiments' layouts were
built from working trees, and only the kept changes are in the commits named.
