.. ============================================================================
.. 2026-12-25-eco-1.rst: ECO revision at 12.0 ns, signed off
.. ============================================================================

ECO revision at 12.0 ns, signed off
===================================

``make eco`` ran the ECO round of ``eco/eco.tcl`` on the base revision's
final database of run signoff-5 (commit 3c4a09c for the round, 4 threads),
and ``make eco-signoff SIGNOFF_FLAGS=--record`` then ran the whole
sign-off of ``signoff/alioth_anc_eco.toml`` (commit 270a3c6) and the
project's own checks on the ECO database.

The round
---------

.. code-block:: text

   eco: 227673 fill and decap cells taken out
   eco: 98917 base cells read from build/flow/6_final.odb, clk_core at 12.0 ns
   [INFO RCX-0910] Routed: setup slack 0.815, total 0.000, hold slack 0.082, pins at or over limits 106.
   Rounds 1 to 3 undone: what each won weighed less than what it lost.
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 0 of 1500 changes, no cell moved over 15.0 um

The base layout meets 12.0 ns with margin on the router's extraction, so
the round kept no change. The pins at or over a limit that the router
counts are mostly the SRAM address and mask pins, which sign-off holds to
the SDC's limit instead of the macros' 0.04 ns; sign-off's electrical
check passes. An earlier form of the round, with the decap cells left in,
could not legalize the cells of its first round (DPL-0036 on 71 cells,
rows 86% full of fixed cells); commit 3c4a09c takes them out by name.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed: logic, pins, pin_order, outline, clock_tree,
                      placement, 0 changes each; cells_added 0, cells_resized 0,
                      cells_moved 0, nets_rerouted 0
   PASS  slack        setup_slack_ns=1.0236 at period_ns=12, hold_slack_ns=0.063442
   PASS  goals        period_ns at most 12.0
   PASS  power        workload at +period_ns=12.0, power_mw=85.58
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: levels, faults, record

A first whole run of the configuration (commit 3c4a09c) failed only on
power, whose workload ran clk_core at 12.5 ns, and on frozen, whose
exception for fill matched no change; commit 270a3c6 corrected both, and a
run of those two checks passed before this one.

Own checks
----------

.. code-block:: text

   scan_flush: PASS, 8 chains, 8106 cells
   reset_xcheck: PASS, every control output known in 16 cycles after reset
   clk_core   func/ss_100C_1v60   7356 sinks   4.469   4.865   skew 0.397   INSERTION OVER
   clock_report: FAIL (insertion delay 4.865 ns over 3.5 ns at ss_100C_1v60)
   utilization: PASS
   idle_power: FAIL, idle 8.4778 mW against workload 26.8527 mW of standard-cell power at 12.0 ns, 31.6%, limit 15%

The idle power inside ``make eco-signoff`` ran the bench's core clock at
12.5 ns (32.2%); the script now takes the revision's period, and the figure
above is its run at 12.0 ns on the same database.
