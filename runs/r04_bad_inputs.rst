Bad inputs for the flow's own checks
====================================

CI runs the flow through placement and must stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply. Each stage now
ends with ``flow/verify.tcl``, after any hand edit that make names in
``POST_<STAGE>_TCL``, and make fails a step whose log shows an SDC line that failed or a
query that matched nothing. Every check was run once on a small bad input from
``tests/faults`` or ``tests/cases``, each in a build folder of its own, and CI repeats the
flow's and the scripts' cases on every landing (``checks/ci.sh``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Bad input
     - Command
     - What stopped it
   * - ``sdc_missing_port.sdc``, a delay on ``ev_dat[0]``
     - ``make floorplan SDC_FUNC=...``
     - ``[SDC-002] ... get_ports: nothing is named ev_dat[0]``, then
       ``synth: a constraint fails or names what the design lacks``. With the synthesis
       check not yet in place, the floorplan stage stopped on
       ``[WARNING STA-0366] port 'ev_dat[0]' not found``.
   * - ``sdc_unconstrained_output.sdc``, the delay of ``dl_data[0]`` taken off
     - ``make place SDC_FUNC=...``
     - ``Verify: the constraints leave faults ... There is 1 output port missing
       set_output_delay``, and the report lists ``dl_data[0]`` as an unconstrained
       endpoint too
   * - ``macro_outside.tcl``, bank 0 moved 20.3 um west
     - ``make floorplan POST_FLOORPLAN_TCL=...``
     - ``macro ... at (-18.144 46.800) lies outside the core``
   * - ``macro_off_grid.tcl``, bank 0 moved 5 nm east
     - same
     - ``macro ... at (2.165 46.800) is off the 0.432 by 0.048 um macro grid``
   * - ``macro_overlap.tcl``, bank 1 moved onto bank 0
     - same
     - ``macros ...gen_bank[1]... and ...gen_bank[0]... overlap``
   * - ``macro_rotated.tcl``, bank 0 turned to R90
     - same
     - ``macro ... is turned to R90``, with outside and off grid as well
   * - ``supply_open.tcl``, the VDD pin of one cell taken off its net
     - ``make place POST_PLACE_TCL=...``
     - ``Verify: supply pin _23331_/VDD is not connected``
   * - ``bank_clock_late.tcl``, the bank group buffers hung on a leaf net of the tree
     - ``make cts POST_CTS_TCL=...`` on a copy of the placed build
     - ``bank groups 0 1 2 3 are clocked outside 60 to 80 ps ahead of the registers``
   * - the same edit on the final DEF
     - ``make check-clocks CHECK_EDIT=...``
     - ``FAIL bank_advance/SS/0: -99.4 ps ahead of the registers``, and the same for
       the other three groups
   * - ``outline_square.tcl``, the die made square
     - ``make check-outline CHECK_EDIT=...``
     - ``FAIL outline_aspect: die 133.920 x 133.920 um, 1.0000:1 against 1.6:1``
   * - ``slvt_heavy.v``, two SLVT cells in four
     - ``tclsh checks/slvt.tcl tests/cases/slvt_heavy.v``
     - ``FAIL ... 4 cells, 2 SLVT (50.0%, at most 35%)``

Notes
-----

The first unconstrained output we tried, ``dl_data[159]``, passed: the bit is reserved and
tied low, and the router leaves constant outputs out of its endpoint check. The case now
takes ``dl_data[0]``.

With the manufacturing grid of 1 nm and 1,000 database units a micron, every database
coordinate lies on that grid, so the case that can fail is the macro grid of 0.432 by
0.048 um on which the banks' M4 pins meet the tracks. The check looks at both.

After the clock tree the port delays name a reference pin, and the router then lists the
55 inputs that drive nothing (reserved ``ev_data`` bits, ``paddr[1:0]``, ``penable`` and
``pwdata[31:2]``) as unconstrained endpoints. No path ends there, so the final check
leaves them out and says so in ``final_constraints.rpt``. Sign-off's structure check
lists the same ports under ``[[allow]]`` with the specification's reasons.
