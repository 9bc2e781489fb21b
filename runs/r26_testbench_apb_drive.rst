Testbench: the APB drive and writes cut by presetn
==================================================

Release 1.8's record (r24) found a sampling race in the testbench at depth 12 and kept it
off by leaving HOLD's register index out of the idle bus's noise. This record covers the
mend at its cause and a check of CONTROL and HOLD writes that presetn cuts short. Only
the testbench changed: the RTL, constraints and layouts are those of release 1.8, and no
layout was run for it. Every run below is sign-off's bench check (``signoff run ...
--only bench``) unless named otherwise.

Cause
-----

The testbench drove ``psel``, ``penable``, ``pwrite``, ``paddr`` and ``pwdata`` with
nonblocking assignments from processes woken by the rising ``pclk`` edge, which is the
edge at which the slave samples them. In the resets run presetn cuts a CONTROL write in
its setup phase; the transfer then ends on the edge at which the slave can still take
that phase, and the bench drove the idle bus's noise on that same edge. The simulator let
the slave's held index take the new address bits while its request took the old select
and decode. At depth 12 the noise held index 13 there, so HOLD was written and the output
shut. With the noise in full and the old drive, the depth-12 resets run fails as in r24:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 20 errors, stopping, after: ERROR at 5538.000 ns
   (clk edge 6923): ev_ready held at 0 although the queue has room

Fix
---

The master now sets the bus that it wants in variables of its own at the edge, and one
process copies them to the ports 0.5 ns after every rising ``pclk`` edge. The slave takes
at each edge what was set in the cycle before, whatever order the simulator gives to the
processes that the edge wakes. A delay inside a nonblocking assignment (``x <= #d v``)
was tried in a small case first and not used, because this simulator holds the calling
process for the delay, which moved the end of the workload run by 2.5 ns. The idle bus's
noise is drawn in full again, with the same draws, and ``idle_address`` is gone.

The bench then learned HOLD (offset 034): its map, its expected value (0 after a core
reset) and a check on every read. After a CONTROL or HOLD write that presetn ended, the
written register must read its old value or the written data and nothing else (the
written data where the transfer completed first), and the other register its old value.
The resets run cuts a HOLD write in each of ten cycles as it does CONTROL writes, with no
traffic because this bench does not model the held output, and reads HOLD after each
CONTROL write held across both resets.

Before and after
----------------

Totals printed by the resets run. "Old" is release 1.8's bench (idle noise without
index 13); "mend" is the drive change alone with the full noise (commit 8e4a93d); "new"
adds the cut-write checks and the HOLD writes (commit cb30652). The other nine runs print
the same lines in all three at each depth, the simulator's own lines (those that start with a dash) left out.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 8 10 8 10 12

   * - Bench
     - Events
     - Deltas
     - Drops
     - Misses
     - Discarded
     - Refused
     - By the core
     - Across a reset
   * - old, depth 14
     - 6,433
     - 459
     - 71
     - 86
     - 39
     - 7
     - 215
     - 10
   * - mend, depth 14
     - 6,457
     - 397
     - 83
     - 80
     - 39
     - 7
     - 215
     - 10
   * - new, depth 14
     - 5,978
     - 461
     - 71
     - 75
     - 39
     - 6
     - 268
     - 11
   * - old, depth 12
     - 6,439
     - 438
     - 96
     - 92
     - 39
     - 7
     - 215
     - 10
   * - mend, depth 12
     - 6,459
     - 426
     - 107
     - 106
     - 39
     - 7
     - 215
     - 10
   * - new, depth 12
     - 5,982
     - 439
     - 110
     - 108
     - 38
     - 6
     - 268
     - 11

The mend changes the resets run's totals at depth 14 because a cut CONTROL write now
takes its own address and data where it took the noise before, so pause follows another
course. In the new bench 5 of the 10 CONTROL writes and 5 of the 10 HOLD writes are cut by
presetn at each depth, and all 5 take effect; 4 of the 6 writes held across both resets
are served, as before. A cut write that takes no effect occurs only where the core is in
reset (the writes held across both resets), since the slave raises its request before
its own reset lands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check, both depths
     - Old
     - New
   * - Bench (14 items)
     - 14 of 14 (depth 12 with full noise: 13)
     - 14 of 14, and at 0.714 ns
   * - Lines and branches, all benches
     - 320 of 320, 131 of 131
     - 320 of 320, 131 of 131
   * - Lines and branches, this bench alone
     - 99.1%, 98.5%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants by this bench alone, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - ``make check-assertions`` (160 runs)
     - not run here
     - pass at depth 14 and 12

Bad input
---------

The new bench with the APB inputs driven on the edge again fails the depth-12 resets run
at the new check, right after a cut CONTROL write:

.. code-block:: text

   fail run/test=resets: BENCH FAIL: 20 errors, stopping, after: ERROR at 5593.370 ns
   (clk edge 6992): HOLD reads 00000001

Clean checkouts
---------------

On clean checkouts of cb30652 with an empty home folder:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - CI
     - 62 passed, 0 failed, 26.4 minutes beside the ``make signoff`` below
   * - ``make signoff`` of the 1.25 GHz grade
     - SIGNOFF OPEN: 29 passed; open: drc (release 1.5's M4.S.2 row); ``lock`` does not
       apply in that clone, which stands apart from the lock's folder (``signoff lock``
       passes in the working checkout). The bench's 14 items and gatesim's 20 (the bench on both
       netlists) pass; every own check passes; release 1.5's database (6dec4e0a...) is
       rebuilt. 37.5 minutes.
   * - ``make GRADE=depth12 signoff``
     - SIGNOFF OPEN: 29 passed; open: drc (100 markers, the derivative's row). Bench 14,
       gatesim 20 at depth 12; every own check passes; database f2b62f6c... rebuilt.
   * - ``make GRADE=1g4 signoff``
     - SIGNOFF OPEN: 29 passed; open: drc (236 markers). Bench and gatesim at 0.714 ns
       pass; every own check passes; database 48bd2e02... rebuilt.
   * - ``make GRADE=compact signoff``
     - SIGNOFF OPEN: 29 passed; open: drc (64 markers). Bench and gatesim pass; every own
       check passes; database 0af003a6... rebuilt.

The last three ran side by side after the first two, 43 to 49 minutes each with the
machine loaded beyond its cores for part of the time.

Not done
--------

- The extra testbench (``tests/mbp_cases_tb.sv``), the HOLD testbench
  (``tests/mbp_hold_tb.sv``) and the reset check's bench still drive the APB inputs with
  nonblocking assignments on the ``pclk`` edge. None of them cuts a transfer with
  presetn, so the case at the root of this race does not arise there, but their samples
  still rest on the simulator's order at those edges.
- The event and delta ports are driven the same way on the ``clk`` edge in every bench.
  No run has shown a race there.
- The resets run cuts HOLD writes only with no traffic, since the bench has no model of
  the held output; the HOLD testbench covers HOLD under traffic but cuts no transfer.
