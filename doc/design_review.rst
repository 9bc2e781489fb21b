Design review
=============

The plan was reviewed before design work began, from the requirements and the
plan alone, by reviewers who had no part in writing it. Each row below is a
case that failed on the plan as first written, with its severity, the fix that
the design now carries, and the test or run that shows it. A second reading of
the plan added the rows S1 to S3. Test names are the testbench runs
(``+test=NAME``) and the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Events on rows 20 and 10, an idle slot, then row 10 again. Forward
       selects that point at issue slots take the stale result of row 20 and
       write it into row 10.
     - blocker
     - Tags belong to the last two issued events. The result register and its
       held copy load together only when the update stage holds an event.
     - ``directed`` (gaps of 0 to 3 slots), ``random`` (30% to 70% valid duty over four rows)
   * - R2
     - A stage between read and write moves the write to edge 9, so a fourth
       event on the same row reads before the first one's write and misses it.
     - major
     - No stage between the read and the write. Spare stages go before the
       read or after the result register.
     - ``directed`` (A, B, C, D), RTL assertion on reads of a row with a
       pending write
   * - R3
     - With only a read address register, the write of row 10 lands at the
       address of a later read. With write registers the write meets a read.
     - major
     - The address register beside each bank group loads on every edge, read
       rows on odd and write rows on even edges. Write data come straight from
       the result register.
     - RTL assertions on the bank group's address and enables, ``random`` (four rows at
       full rate with read-back)
   * - R4
     - A zero-count load or a zero-quantity add at a new price inserts an empty
       level between held ones, and the row is no longer sorted.
     - minor
     - Such an update changes nothing and is counted as a miss.
     - ``directed`` (rows of three, eight and 14 levels)
   * - R5
     - A counter behind a clock gate enabled only by its increment never sees
       its synchronous reset.
     - major
     - Every clock gate in front of flops with a reset also enables on that
       domain's reset.
     - ``resets`` (every counter in the first access after a reset), the
       four-state reset simulation (``make xcheck``)
   * - R6
     - The APB side decided ``pslverr`` from a late copy of the core's reset,
       so a short core reset could answer an error while the write took place.
     - major
     - The copy resets to "in reset" and ``pready`` waits for it to refill.
       ``pslverr`` is decided before the request is raised, and a raised
       request always waits for its acknowledge. Writes are idempotent and each
       reset lasts at least 80 ns.
     - ``reset_sweep``, ``resets``
   * - R7
     - 4,100 adds saturate the count at 4,095, and 4,095 removes then delete a
       level that still holds five orders.
     - major
     - A remove never takes the count below one while quantity remains.
     - ``directed``
   * - R8
     - The bump rule leaves 83 to 97 um of the die's east end without a VDD
       bump, and thin M8 straps gave 1.9% to 2.7% of drop before vias.
     - major
     - ``DEPTH`` and the die are settled before the grid. M8 straps at their
       largest width are split unevenly by rail near the ends.
     - ``make ir`` and sign-off's ``ir`` on the routed design with the workload's
       power (run r08: 2.26% on VSS at 1.25 times)
   * - R9
     - Forward selects registered straight from the port left about 400 ps of
       logic after the 320 ps input delay.
     - major
     - The raw event is registered first. Lookups, tags and selects are
       registered one edge later.
     - Placed timing at SS from ``ev_data``
   * - R10
     - 0.12 um2 a cell understated the logic area, and with it the outline.
     - minor
     - The outline is derived from the synthesized netlist with scan flops
       counted.
     - Synthesis area report, the floorplan check in CI
   * - S1
     - After a drop and a delete the last position is empty. An add of the
       dropped price refills it with the add's quantity, not the level's true
       quantity, and a later promotion publishes the wrong figure.
     - major
     - The matching core sends a level load for its ``DEPTH``-th price after
       any delete that leaves it ``DEPTH`` or more prices. Adds insert
       normally.
     - ``directed`` (drop 88, delete 100, load 88, delete 99 to 96), and the
       stimulus source in every random run
   * - S2
     - A quantity saturated at its maximum reaches zero on the remove of one
       order, deleting a level that still has live orders.
     - major
     - A saturated quantity stays at its maximum until a level load at its
       price replaces or deletes it. The matching core sends that load.
     - ``directed``
   * - S3
     - The result of the last event before a core reset is still in the result
       register, and the first event on the same row after the reset forwards
       it, so old levels come back.
     - major
     - Each forwarding tag has a valid bit, cleared by the core reset and set
       on issue.
     - ``resets`` (last two rows before the reset used first after it)

The power change of release 1.3 (per-bank clock gates, write masks and skipped reads) was
reviewed twice by reading, independently of its author, for faults across the change.
Its rows are P1 to P6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock tree stage still took every bank's clock pin off its net and hung it on
       a leaf buffer of the bank branch, so the new gates drove nothing and every bank
       was clocked on every edge. No function check could see it, since an ungated bank
       rewrites its own word.
     - blocker
     - The bank branch feeds each bank's gate, which stands where the leaf buffer stood.
     - ``make check-clocks`` fails where a bank is not driven by a gate on its group's
       buffer (seen failing on ``tests/faults/bank_gate_bypassed.tcl``); sign-off's power
       check (banks 41.9 mW on the window, 1.8 mW idle)
   * - P2
     - The first event on a row after a core reset that changes nothing (a reduce at a
       price that is not held) writes no bank without the fresh-row term, and the row's
       old levels come back at the next add. The locked testbench passes without the term.
     - major
     - A row whose valid bit was clear is written whole (``row_fresh``).
     - The extra testbench's ``cases`` runs (first events after a core reset on rows
       that hold old content)
   * - P3
     - The write masks and the skipped reads rely on facts that nothing asserted: empty
       levels are all-zero words behind every held level, every read that the event uses
       clocks every bank, and the banks' read test is the forward select's.
     - minor
     - RTL assertions on all three.
     - Every testbench run
   * - P4
     - The mask's term for the level after a shifted one never changes the mask, since
       held levels sit at the front of the row.
     - remark
     - The term is dropped.
     - Shadow checks of the reading (below), now the extra testbench's bank checks
   * - P5
     - The bank wrappers' assertions, and one each in the egress and ingress, fire in the
       first 2 ns of a run from a random two-state start, before the synchronized reset
       acts.
     - remark
     - Every assertion waits for the first clock edge on which its module sees the core
       reset asserted, by a flag that only simulation builds (``reset_applied``). The bank
       wrapper has no reset, so its checks moved to the bank group, whose registers they
       check, and the rank takes the reset for its assertions alone. The synthesized
       netlist is unchanged.
     - ``make check-assertions`` (the ten runs of the locked testbench from 16 random
       starts, and no assertion may fire), ``make check-assertions-rejects`` (a copy of
       the RTL with one line broken for each of the 11 assertions, which must fire it)
   * - P6
     - At full rate the saving is small: every event reads all 14 banks, and the
       workload's inserts and deletes within the window write about ten.
     - remark
     - Reads are skipped where the event's words are forwarded or the row is not valid.
       The rest is in the workload (specification, Bank clocking).
     - Sign-off's power check on the window

The second review ran a copy of the RTL with shadow checks in Verilator over 124 runs of
the locked testbench (the ten runs, 104 more seeds and the ten at ``DEPTH`` 10, from
random starts): no bank left unclocked on a write edge would have changed, every read
that an event used was clocked, stale read data replaced by random words never reached an
output, and every empty level was an all-zero word. Two broken copies (the bank enable
taken from the registered read test, and the mask's term moved to the next level) failed
9 of the 10 runs. The copy and its checks were not part of the project. Since release 1.4
the extra testbench checks every bank's clock pulses at the macro pins against the
specification's write set (``tests/mbp_bank_watch.sv``): a bank clocked on every read
that an event uses, every changed word written, a fresh row written whole, and no bank
clocked outside the event's reads and write set. Both broken copies fail it at their first
wrong access (a bank not written whose level changes, a bank not clocked for a read), and
it catches the mutants of the fresh-row test that had survived draws 2 and 3.

The spare cell plan of release 1.4 was reviewed once by reading, independently of its
author, with a few cases run on copies of a built layout. Its rows are E1 to E12.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare map is named under the views that sign-off proves rebuilt, but no
       committed copy exists, so the next whole run fails the ``rebuilt`` check.
     - blocker
     - The views are renewed from the release build, the spare map with them.
     - Sign-off's ``rebuilt`` check in the release run
   * - E2
     - The counter change put the spare AND at the counter gate's enable, after the OR with
       the clear and the reset, so a counter with the new term low would neither clear nor
       reset.
     - major
     - The change joins the strobe's leg of the enable, which ``make spare-paths`` finds by
       its fan-in (the input free of the clear and the reset).
     - ``make spare-paths`` names the leg and its slack
   * - E3
     - The CONTROL bit change forced ``dl_valid`` low at its register, which drains the
       delta queue into nothing; the new bit had no reset and no core-side copy of the held
       bit.
     - major
     - The bit stops intake at ``ev_ready``, as ``pause`` does, so no event is lost; it
       crosses through a held bit and a served bit like the others, and its reset takes a
       NOR2 and an OAI21 (specification, Likely changes).
     - ``make spare-paths`` reports every joined pin; the change itself is not simulated,
       since it is paper until the metal-only stage
   * - E4
     - Most core registers sit behind clock gates, so a spare flip-flop with its clock tied
       low had a free-running leaf of ``clk`` up to 35 um away, and ``spare_40`` was 53 um
       from any ``pclk`` net.
     - major
     - The spare flip-flops hang on the register tree of their module's clock (0.12 mW at
       the peak).
     - ``make check-spares`` holds every spare clock pin to the free-running tree of its
       clock, seen failing on a spare clock moved behind a gate
   * - E5
     - The stage-end constraint check passed over every spare by name, so a spare taken by
       a change with its clock left off would be hidden, and the CI case ran before any
       spare existed.
     - major
     - Only an unused spare, every input but its clock on its tie-low net, is passed over,
       and the check also runs after the spare stage.
     - CI step ``flow_rejects_spare_taken_unclocked``: a spare taken without a clock fails
       the spare stage
   * - E6
     - The spare check passed a spare output on a floating net and a spare input on the
       tie-high cell, and crashed on an input on a tie cell outside the spares.
     - minor
     - Any spare output on a net fails, and every input must be on its own module's tie-low
       cell.
     - The three cases run once by hand, each failing at its item; the output case is among
       ``make check-spares-rejects``
   * - E7
     - Nothing tied the plan to the layout: a failed stage left a new plan beside an old
       database, and a plan without a module still passed.
     - minor
     - The plan is written under a temporary name and moved with the stage's database, and
       the check fails on a spare that the plan does not name.
     - A plan without ``spare_01`` run once by hand fails at ``spares_present``
   * - E8
     - ``make spare-paths`` printed figures without a bar, gave two flip-flop rows the same
       spare, and left the new term's own path untimed.
     - minor
     - The target fails when a change finds no spare within 24 um or loses its slack, and
       each spare is taken once. The new term's path stays an estimate (a software-loaded
       register, one gate long).
     - ``make spare-paths`` in the release run
   * - E9
     - The hand-off map could not tell a used spare from a free one.
     - minor
     - The map's last column says whether each spare is still free, from the layout.
     - ``views/mbp_slice_spares.csv``
   * - E10
     - The stage planned the reach with no margin (19.3 of 20 um), so legalization could
       push the final check over.
     - remark
     - The stage plans to 19.5 um.
     - ``make check-spares`` in the release run
   * - E11
     - A metal-only change cannot rewire a do-not-touch spare.
     - remark
     - The specification says that the change clears the mark of the spares it takes and of
       their tie net.
     - The metal-only stage of the next change
   * - E12
     - The check's log and the stage's log had the same name, so the check overwrote the
       stage's.
     - remark
     - The check writes ``check_spares.log``.
     - ``make check-spares``

The HOLD change of release 1.5 and its patch plan (the RTL change, the change script and
the metal-only stage, against release 1.4's routed netlist) were reviewed once by reading,
independently of their author, before the first run of the stage. The review traced the
named nets in the netlist, replayed the patched next states as truth tables and ran a
cycle model of the credits and the queue. While it ran, the change script's logic was
applied once to the base database in a scratch session without routing, and sign-off's
``equiv`` and ``rtl`` passed on that netlist. Its rows are H1 to H11. B1 is a failure of the
HOLD testbench, which was written from the interface text by another author.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The script names ``u_reg_cdc.serve_index[0]$_DFFE_PP_`` without the escapes that
       the DEF shows, so the lookup would fail after the flip-flop was taken.
     - blocker
     - None needed: the database holds the name unescaped (the DEF writer escapes it), and
       the stage fails on any name that it cannot find.
     - The stage's chain trace (chain 0 of 943 flip-flops), ``make scan-flush``
   * - H2
     - The taken tie-high cell is written to the map with an empty module, so
       ``check-spares`` fails on every run.
     - major
     - The stage records the module.
     - ``make check-spares`` (``spare_map``, 30 spares)
   * - H3
     - The scan flush leaves out every spare flip-flop, but the HOLD register is now in a
       chain: 7,580 flip-flops in the chains against 7,579 counted.
     - major
     - The flush counts the spare flip-flops that the map takes.
     - ``make scan-flush`` (7,580 flip-flops)
   * - H4
     - In the metal-only flow ``make equiv`` compared release 1.4's placed netlist with
       the new RTL.
     - major
     - It compares the patched final netlist.
     - ``make equiv`` (equivalent), sign-off's ``equiv`` and ``rtl``
   * - H5
     - The patch puts a gate and about 60 um of wire on ``dl_ready``'s path to the output
       register's load enable and the fill count.
     - major
     - The pop, enqueue and load-enable gates take hold on their slow inputs (queue
       empty, a push or a queued delta). An inverter and a NAND2 on the ``dl_ready`` side
       were measured first: the flow's worst setup slack fell to 17.8 ps.
     - Flow worst setup 56.7 ps, as before; ``make eco-paths``
   * - H6
     - The routing step destroys many nets' wires, may move others, and nothing judges
       the result; the layers are set after the session starts.
     - major
     - The stage fails on any router violation and sets the layers first. Sign-off's
       ``[frozen]`` holds the masks that the change must not touch and counts the nets
       routed again. The flow does not compare each untouched net's wires with the base.
     - ``frozen`` (13 of 13, 65 nets routed again)
   * - H7
     - With hold set and a delta offered, the bound of nine counts the offered delta, so
       ``ev_ready`` falls one place earlier than the interface text says, and the text's
       edge of resumption is wrong while that delta waits.
     - minor
     - The RTL counts eleven places only while hold keeps the output register empty, as
       the text says, and the text gives the edge of resumption. The delta queue section
       argues why a hold that rises between the ready decision and the accept cannot
       overflow the queue. No new assertion: ``push_finds_room`` fires on any overflow.
     - ``+test=hold_room`` (three seeds), ``make check-assertions``
   * - H8
     - The stage clears do-not-touch and restores it only on the tie-low nets; an
       inverter (``_24834_``) is left driving a net with no load.
     - minor
     - Every spare, tie net and net of the change is marked again at the end of the stage.
       The inverter stays, since removing a cell would change the base layers.
     - ``structure``, ``frozen``
   * - H9
     - The new scan links and the new register's input need hold time at FF, and only
       spare buffers could add delay.
     - minor
     - None needed.
     - ``slack`` (hold +5.7 ps at FF, both modes), ``make eco-paths``
   * - H10
     - The north-east modules run out of NAND2, NOR2, AOI22 and OAI21 cells, and one gate
       lands 39.6 um from its loads.
     - minor
     - Accepted: that gate is on a ``pclk`` path. The reach of the free spares is reported.
     - ``make check-spares``
   * - H11
     - The hand-off's scan view is not committed, so ``rebuilt`` fails.
     - minor
     - The view is committed with the release's views.
     - ``rebuilt``
   * - B1
     - ``+test=hold_room``: with hold set, a delta offered and nine queued, ``ev_ready``
       stays 0 although two of the queue's eleven places are free (every seed, at 596.8,
       1,712.8 and 2,788.0 ns).
     - minor
     - As H7: the RTL keeps the twelfth place while the offered delta waits.
     - ``+test=hold_room``, ``make check-hold``

The closure plan of the 1.4 GHz grade, with the baseline run's placed, routed and signed-off
results, was reviewed once by reading, independently of its author, before the first
routed run of the plan's changes; the baseline itself had been carried to routing in
the same run as its placement. Its rows are G1 to G14.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's constraints might not follow its limits: periods, the port budgets in
       ``func`` and ``shift``, the uncertainties, and the one-period bounds on ``rst_n``
       and the crossing.
     - remark
     - None needed: they match (0.714 ns, 286 and 321 ps in both modes, 25 and 10 ps, 714
       ps).
     - ``sdc``, ``constrained``
   * - G2
     - The flow's bound on the event register's advance (15 to 36 ps) lies above the
       grade's 35.7 ps port register skew limit, and it judges the mean of the word at SS
       while sign-off judges the earliest register at every corner, so a layout at the
       bound passes the flow and fails ``clocks``.
     - major
     - The grade bounds the mean at 31 ps, 3 ps more than the word's spread under the
       limit. Since release 1.7 the flow also judges the earliest and latest port register
       at SS and FF (C7).
     - ``clocks`` (``port_skew/func/SS/clk`` 25.9 ps, at most 35.7)
   * - G3
     - Hold at FF (+5.8 ps in the baseline) lies under the flow's own 7 ps margin, with 289
       endpoints under 10 ps, and a top that times the block flat reads hold 4 to 6 ps
       worse.
     - major
     - The grade's hold margin is 10 ps: +8.7 ps at FF for 402 more cells, setup unchanged.
       The ECO and final stages read one SPEF for both corners, which in this kit gives the
       same slack as one for each (C11).
     - ``slack`` (hold +8.7 ps at FF), Runs, release 1.6
   * - G4
     - The banks' 70 ps clock advance might not fit the shorter period.
     - remark
     - None needed: at the bank pins setup is +163 ps at SS and hold +24 ps at FF, which
       binds.
     - ``make path-classes`` (``bank_write``)
   * - G5
     - The event register's advance moves hold slack from the event ports into the paths
       from that register.
     - remark
     - Accepted: the ports need it at FF, and those paths keep +8.7 ps.
     - ``make path-classes`` (``event_launch``)
   * - G6
     - The path classes put scan shift hops and scan ports into the functional classes,
       hide the bank pins among the registers beside them, skip paths without a finite
       slack silently, and read port paths about 1 ps apart from sign-off.
     - minor
     - Classes of their own for scan hops, bank pins and the event register's paths, a
       count of paths without a finite slack, and sign-off's own slack quoted beside the
       classes. The target is a report and fails only when it cannot run.
     - ``make path-classes``
   * - G7
     - The grade's idle power and leakage had not been measured.
     - blocker
     - Measured on the released layout and held to 10 mW at TT.
     - ``make GRADE=1g4 idle-power``
   * - G8
     - The drop was analysed only on the workload, whose VSS drop at the bank clock trunk
       rose 19% for 14% more power; a stream that writes every bank draws more.
     - minor
     - None needed: the 1.25 times point (about 82 mW) covers such a stream (about 73 mW at
       this clock) within 3%.
     - ``make ir``, ``ir``
   * - G9
     - Under ``GRADE=1g4`` the assertion and HOLD benches still ran at 0.8 ns.
     - minor
     - The grade's design file and configuration give them 0.714 ns.
     - ``make GRADE=1g4 check-assertions``, ``check-hold``
   * - G10
     - The flow's budget on the free ``scan_en`` (200 ps) was not scaled, so repair works
       on enable paths that sign-off times only at 10 ns.
     - remark
     - Accepted as in the 1.25 GHz grade: no sign-off item fails and setup keeps +72.9 ps.
     - ``slack``
   * - G11
     - The plan said the tree stage's hold repair cleared the placed hold misses at the
       bank pins; the banks' clock advance cleared them, and placement's repair had already
       added 95 hold buffers there under ideal clocks.
     - remark
     - Plan text corrected. The buffers stay: setup at the bank pins keeps +163 ps.
     - Runs, release 1.6
   * - G12
     - The integration notes give only the 1.25 GHz grade's boundary.
     - minor
     - A section on the 1.4 GHz grade: budgets, bounds, arrivals, hold and views.
     - Integration notes, The 1.4 GHz grade
   * - G13
     - Setup margin, ECO stage and views might carry 0.8 ns assumptions.
     - remark
     - None needed: the repair margin of 40 ps is 5.6% of the period, the ECO stage applies
       no change of the other grade, and each Liberty view is written one corner a session.
     - ``rebuilt``, ``make check-views``
   * - G14
     - The baseline's figures came from a build whose stages were rerun after a settings
       change, beside views made before it.
     - blocker
     - The release's figures come from one ``make GRADE=1g4 signoff`` on a fresh clone.
     - Runs, release 1.6

The compact derivative's floorplan, grid calculation and closure plan, with the baseline's
placed and global-route results, were reviewed once by reading, independently of their
author, before any detailed route of the derivative. Its rows are C1 to C17.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The drop estimate ran on the placed layout, without the clock tree, and was never
       checked against a measured drop: in the 1.25 GHz grade both worst points are
       clock cells.
     - blocker
     - On the 1.25 GHz grade's placed layout the method read 1.31% on VSS against 1.64%
       routed, so the estimate now runs on the clock tree stage's layout (``make
       grid-estimate``: 1.83% at 1.25 times) and a quarter was allowed on top. The released
       layout reads 2.32% at 1.25 times, more than the estimate of its own tree (1.72%),
       since the final tree's larger clusters were priced at their cells' mean power.
     - ``make ir``, ``ir``
   * - C2
     - The case for 14 um channels is weak: the junction spot only moved channel, and the
       east strip's width went to it.
     - minor
     - 13.8 um channels (13.95 um on the bank grid), 1.9 um over the 12.1 um that the wires
       need, which keeps the north pins at five tracks.
     - ``make check-floorplan``, ``make groute``
   * - C3
     - The north pins fell to 0.192 um, the four-track minimum, and eight of them stand on
       tracks that touch an M5 strap's edge.
     - major
     - 0.240 um pitch. The pins are not moved off the strap tracks; detailed routing
       connects every one of them with no violation.
     - ``routing``, ``drc``
   * - C4
     - ``clk`` stands over a bank, so the bank clock trunk was legalized 19.3 um away, in
       the north band beyond the last bumps.
     - minor
     - The trunk stands in the channel nearest the pin (x = 73.4 um).
     - ``make check-clocks``, ``clocks``
   * - C5
     - The north banks stand 42 nm below the core top.
     - remark
     - None needed: rows and taps are whole, the bank pins are on M4 tracks, and nothing is
       drawn in the gap.
     - ``make check-floorplan``, ``drc``
   * - C6
     - The placer may put the ingress unit in either south corner, and the update loop
       lost 22 ps of setup at global route when it went east.
     - major
     - A region that held the unit to the band's western half made the router's region a
       fence: the rest of the logic stayed out, the unit piled up at its edge and the
       global route overflowed by 1,001 tracks, so it was dropped. The released layout's
       loop meets setup by 68.9 ps at SS on sign-off's extraction.
     - ``slack``, ``make path-classes``
   * - C7
     - Port register skew is judged only as the event register's mean advance.
     - major
     - The flow judges the earliest and latest port register at SS and FF in every
       configuration, 1 ps inside sign-off's limit.
     - ``clocks`` (port skew 31.2 ps of 40), ``tests/faults/port_register_late.tcl``
   * - C8
     - The halos and the east strip's room.
     - remark
     - None needed.
     - ``make check-floorplan``
   * - C9
     - M9 straps between the bundles take the M9 that the top may route over the block,
       and buy little.
     - major
     - Left out: the grid keeps the grades' straps.
     - ``grid``, ``ir``
   * - C10
     - Bump current is given only as an average, and the feed points are uneven.
     - minor
     - Each bump's current at the peak, by a nearest-bump split, is in the specification
       and the integration notes. No bump rating is given to the block.
     - ``make bump-currents``
   * - C11
     - Hold buffers at the bank pins land in the crowded channels; the ECO and final
       stages read one extraction for both corners.
     - major
     - Banks 75 ps ahead. The flow's and sign-off's extractions were compared endpoint by
       endpoint: three of 117 differ by more than 2 ps at FF, up to 4.4 ps, and the gap is
       between the two extractors, since this kit has one set of rules for both corners.
     - ``make hold-compare``, ``slack`` (+4.6 ps at FF)
   * - C12
     - The plan had no item for peak power, idle power or SLVT.
     - major
     - Measured on the first routed layout: the peak missed 58.33 mW by 0.30 mW and was
       closed by the placement density and the tree's slew aim (58.03 mW).
     - ``power``, ``make idle-power``, ``make check-slvt``
   * - C13
     - No pending row for the derivative's M4.S.2 markers at the bank pins.
     - major
     - The row is in the pending list, with the count of the first whole sign-off runs.
     - ``drc``, ``make drc-pins``
   * - C14
     - Antenna rules are not checked.
     - remark
     - None possible: the kit has no antenna rules, as in the grades.
     - ``antenna`` (N/A)
   * - C15
     - The placed netlist is not the synthesized one, so equivalence and spares must be
       judged on the routed layout.
     - remark
     - They are.
     - ``equiv``, ``rtl``, ``make check-spares``
   * - C16
     - Small errors in the plan's figures (432 rows give 23,410 um2; the crowded-places
       report was empty).
     - remark
     - Corrected in the specification and the run record.
     - Runs, release 1.7
   * - C17
     - The new pin pitches and the bump map change what the fabric and the package see.
     - major
     - The integration notes give the new positions, pitches and bump currents. No
       agreement with the chip's integrator is recorded.
     - Integration notes, The compact derivative

The twelve-level derivative's floorplan, grid calculation and closure plan, with the
baseline's placed and global-route results (run r24a), were reviewed once by reading,
independently of their author. Its rows are D1 to D11. One detailed route of the
derivative had already run by then, by mistake (D11).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The global-route probe read the constraints of a stage before the clock tree, so it
       timed on ideal clocks: the bank clock tuning saw no latency, its repair added 859
       hold buffers, and its tables, its residual overflow and the comparison of four
       floorplan variants did not describe what the route stage starts from (setup +18.0 ps
       and hold -26.5 ps there).
     - blocker
     - The probe reads the constraints with the tree built. Its new baseline (r24b) starts
       at +26.3 ps on the update loop before repair and +55.6 ps after it, with hold at FF
       at +7.0 ps or more in every class after repair.
     - ``make GRADE=depth12 groute``, r24b
   * - D2
     - The drop estimate showed no margin. Its calibration came from the compact
       derivative's first layout; the like-for-like factor, the released layout's own clock
       tree stage against its measured drop, is 1.35, which puts 2.24% at 3.02% against 3%.
     - blocker
     - The estimate was run again on the reviewed floorplan: 1.69% on both rails at 1.25
       times, 2.28% with the factor of 1.35. The first baseline's 2.24% came from a
       placement whose register tree stood at the top of channel 2; the spread between
       placements is recorded in the specification. The grid was kept, and the measured
       drop decides.
     - ``make GRADE=depth12 grid-estimate``, ``make GRADE=depth12 ir``, r24c
   * - D3
     - The worst point lies in channel 2, under the VSS column and 40 to 60 um from both
       VDD columns, where the M8 split of the west stretch gives VDD 32% of the tracks. The
       north band adds only about 3 mV of it.
     - major
     - On one placement, with only the grid changed, the west stretch's VSS share of 68%
       (the rule), 55% and 50% gave 1.69%/1.69%, 1.50%/1.80% and 1.48%/1.86% on VDD/VSS at
       1.25 times: the rule balances the rails best, and was kept. The trunk stays in
       channel 2, nearest the clock pin.
     - Runs, r24b
   * - D4
     - Hold at FF was thinner than the plan said: +6.8 ps on the flow's own extraction in
       the unplanned route, and sign-off's extraction read up to 4.4 ps less in the compact
       derivative. The class from the event register, the compact derivative's worst, was
       not named.
     - major
     - ``make GRADE=depth12 hold-compare`` and sign-off's hold at FF were measured on the
       first reviewed layout before the margin was settled.
     - ``make GRADE=depth12 hold-compare``, sign-off r24c
   * - D5
     - The pin re-placement moved south pins too, giving 40 of the 291 south gaps other
       widths, while the fabric abuts the south edge at one pitch, and it let ten north
       gaps fall to four tracks.
     - major
     - Only the north rows move, at five tracks or more apart; the south row keeps one
       pitch, which a new item holds in every layout. 23 south pins stand on strap tracks,
       as 24 to 27 do in the released layouts, and route cleanly.
     - ``make check-floorplan`` (``south_pitch``, ``pins_clear_of_straps``)
   * - D6
     - The strap clearance used M5's 24 nm minimum spacing, while the layer's table asks
       72 nm beside a strap of 120 nm; 32 pins stood 24 to 56 nm from a strap, and the
       check repeated the flow's rule, so it could not see it.
     - minor
     - Both the grid stage and the check take the spacing from the table for the strap's
       width. A second bad input puts ``pclk`` 48 nm from a strap, and the check fails it.
     - CI ``depth12_floorplan_rejects_pin_near_strap``
   * - D7
     - The residual tracks over the router's reserve lie in gcells that straddle a bank's
       pin strip where the two rows of banks meet; the probe's count is not the acceptance
       criterion.
     - minor
     - Accepted: the criterion is 0 violations after detailed routing and a clean ``drc``
       apart from M4.S.2. The reviewed probe left 1 track over the reserve, no edge short.
     - ``routing``, ``drc``, r24c
   * - D8
     - The power evidence was circular, since the estimate is scaled to 52.0 mW; unscaled
       it left about 2.3 mW before the route's hold buffers and Vt changes.
     - minor
     - Sign-off's power check on the workload window decides, on the first reviewed
       layout.
     - ``power``, r24c
   * - D9
     - The grid generator leaves out 19 M5 to M6 via sites on VSS at the ends of the core
       M5 straps under the south banks and 36 on VDD at the north banks' bottom edge, where
       an M6 strap overlaps an M5 strap's end by less than a via.
     - minor
     - Not changed: every strap keeps its other crossings, and the drop analysis includes
       the missing sites. Any other row gap moves them, and none removes them.
     - ``make GRADE=depth12 ir``, ``grid``
   * - D10
     - Several of the plan's figures differed from the logs: the bank columns' x, the bank
       block's east end, the north pitch and the hold buffer count.
     - minor
     - The specification gives the logs' figures: columns at x = 2.160, 32.832, 49.680,
       80.352, 97.200 and 127.872 um, the block ending at 144.592 um, and the north pins
       0.240 to 0.720 um apart under the reviewed pin rule.
     - Specification, The twelve-level derivative
   * - D11
     - The build folder held a routed layout made before the review, which the plan did not
       mention: a ``make -p`` meant to print one variable also made the default target.
     - minor
     - Its logs were kept aside. Its figures appear only where the review quoted them (D1,
       D4, D7), no setting was chosen from it, and the derivative was laid out again after
       the review's fixes.
     - Runs, r24

Every row is closed by its test or run. The whole sign-off runs r08, r10, r11, r13 and
r14 (the last three on the builds of releases 1.0, 1.1 and 1.2) pass every check but
``drc``, whose one failing rule, M4.S.2, lies in the banks' own LEF geometry and stands as
the sign-off command's fault in the pending list (Runs, r08 to r14). The 1.4 GHz grade's
whole sign-off (Runs, release 1.6), the compact derivative's (Runs, release 1.7) and the
twelve-level derivative's (Runs, release 1.8) end the same way on their own
configurations' rows. The block is therefore not signed off.
