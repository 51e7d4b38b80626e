.. ============================================================================
.. 2026-12-25-signoff-5.rst: base revision signed off
.. ============================================================================

Base revision signed off
========================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout of
commit 5ba47fe at 8 threads. make rebuilt placement, clock trees, routing,
the antenna check, fill and the GDS (synthesis and the floorplan were those
of commit 1f535e4, whose cell files are unchanged), ran the whole sign-off
with ``--record``, and then the project's own checks.

Sign-off
--------

.. code-block:: text

   PASS  lock, rebuilt, design, size, structure, grid, crossings, antenna, placement,
         bench, equiv, coverage, parasitics, electrical, slack, corners, routing, macros,
         constrained, exceptions, clocks, sdc, power, rtl, gatesim, lvs, ir, mutants,
         drc, goals
   N/A   frozen, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: frozen, levels, faults, record

   figures: setup_slack_ns=1.5236 hold_slack_ns=0.063442 period_ns=12.5 synth_cells=35022
            core_area_um2=6.3598e+06 die_area_um2=6.4678e+06 cell_area_um2=5.6807e+05
            wire_length_um=5.4805e+06 power_mw=83.446 timed_endpoints=36214 excepted_endpoints=774

Layout steps of this run: global route with 219 edges over the adjusted
capacity, all with free tracks; detailed routing with no violation; the
repair on extracted wires (the router's count of pins at or over a limit
from 620 to about 105, most of them the SRAM pins that sign-off holds to
the SDC's limits); one round of routed clock padding (48 delay cells; core
clock spread 0.600 ns before it); OpenROAD's antenna check on the routed
stage found no pin over a ratio, so no diode was added.

Own checks
----------

.. code-block:: text

   scan_flush: PASS, 8 chains, 8106 cells
   reset_xcheck: PASS, every control output known in 16 cycles after reset
   clk_core   func/ss_100C_1v60   7356 sinks   4.469   4.865   skew 0.397   INSERTION OVER
   clk_core   func/tt_025C_1v80   7356 sinks   2.454   2.709   skew 0.255   ok
   clk_core   func/ff_n40C_1v95   7356 sinks   1.610   1.785   skew 0.174   ok
   clk_rx and clk_tx: skew at most 0.123 ns at every corner, in both modes
   clock_report: FAIL (insertion delay 4.865 ns over 3.5 ns at ss_100C_1v60)
   utilization: PASS, 46.01% at the floorplan (46% +- 1 point), 48.54% on the final layout
   idle_power: FAIL, idle 8.2835 mW against workload 26.0471 mW of standard-cell power, 31.8%, limit 15%

Both misses stand in ``signoff/pending`` (rows ``clock_report`` and
``idle_power``).
