Power baseline of release 1.2
=============================

Release 1.2 (commit c5456f2, run r14) handed off 63.05 mW, sign-off's power check over the
whole workload run: reset, the fill of every book, the sustained window and the drain. The
specification's peak is the sustained window alone, and the idle power was a vectorless
bound. This run measures both on release 1.2's own routed database (``9_final.odb``
sha256 2e165c61..., the build of run r14), with nothing changed but the power check's
window and workload.

How it was measured
-------------------

The peak is sign-off's power check with the window that the workload run prints,
``from_ns = "window_start_ns"`` and ``to_ns = "window_end_ns"`` under ``[power]``
(commit 15e2167). On this build the window runs from 1,394.8 to 5,394.0 ns of the run's
5,883.4 ns. The idle power is sign-off's power check in a configuration of its own
(``signoff/mbp_slice_idle.toml``, commit 402eb34), whose design file names the project's
extra testbench and its idle run: after reset and 18 events, and once every delta has come out, both
clocks run for 2,500 ``clk`` cycles with ``ev_valid`` low, ``dl_ready`` high, ``psel`` low
and ``scan_en`` low. The bench prints ``idle_start_ns`` and ``idle_end_ns`` around that
stretch, and the configuration counts the power between them (540.4 to 2,540.4 ns). Both
are at TT with extracted parasitics. The drop at 1.25 times is ``make ir``'s own analysis
on the window's instance power.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Whole run
     - Sustained window
     - Idle
   * - Total
     - 63.05
     - 64.82
     - 50.30
   * - Internal
     - 55.69
     - 56.72
     - 47.87
   * - Switching
     - 5.52
     - 6.26
     - 0.57
   * - Leakage
     - 1.85
     - 1.85
     - 1.86
   * - Clock
     - 2.90
     - 3.14
     - 0.88
   * - Sequential
     - 7.31
     - 8.23
     - 0.48
   * - Combinational
     - 3.52
     - 4.05
     - 0.05
   * - Macro (banks)
     - 49.33
     - 49.40
     - 48.88

By group, from sign-off's instance table (``flow/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Window (mW)
     - Idle (mW)
   * - Banks
     - 14
     - 49.40
     - 48.88
   * - Register tree buffers
     - 345
     - 2.76
     - 0.54
   * - Bank clock branch
     - 19
     - 0.33
     - 0.33
   * - Rank registers
     - 2,427
     - 2.96
     - 0.01
   * - Update registers
     - 1,794
     - 2.19
     - 0.01
   * - Bank group registers
     - 936
     - 1.26
     - 0.07
   * - Egress, ingress, window and APB registers
     - 2,408
     - 1.83
     - 0.40
   * - Synthesized logic
     - 14,617
     - 2.75
     - 0.03
   * - Repair, hold and port buffers
     - 2,981
     - 1.30
     - 0.02

The banks take 76% of the window's power and 97% of the idle power. Every bank is clocked
on every edge, and the kit's Liberty charges 1.345 pJ on each edge of its clock pin
whether or not it is enabled: 3.36 mW a bank, 47.1 mW for 14, with 1.8 mW of leakage on
top. The idle figure is therefore almost the banks alone. The largest single consumers
after the banks are the rank and update registers (4,221 flip-flops loaded on every
event) and the register tree.

Drop
----

.. list-table::
   :header-rows: 1

   * - Rail
     - 1.0 x window peak, sign-off
     - 1.0 x, own analysis
     - 1.25 x (81.0 mW), own analysis
   * - VDD
     - 1.350% (9.45 mV)
     - 1.350%
     - 1.687%
   * - VSS
     - 1.812% (12.7 mV)
     - 1.812%
     - 2.264%

The worst VSS point stays at the bank clock leaf buffer of group 0 (28.6, 131.8 um). Over
the whole run, release 1.2's figures were 1.80% and 2.26% on VSS.

Not covered
-----------

The idle run is a run of the project's extra testbench, not of the locked one, which has
no idle stretch. Glitch power is left out, as in every sign-off power check here, since the
activity comes from a run without cell delays.
