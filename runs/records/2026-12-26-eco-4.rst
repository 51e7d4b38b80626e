.. ============================================================================
.. 2026-12-26-eco-4.rst: ECO revision from a clean checkout, release 1.1
.. ============================================================================

ECO revision from a clean checkout, release 1.1
===============================================

``make eco eco-signoff SIGNOFF_FLAGS=--record`` on the clean checkout of
run signoff-9 (commit da451d9, 8 threads, 34 minutes). The round ran once
on the routed base database at 12.0 ns. The final DEF has md5
b8246482d50d0107e6b05640541c2008.

.. code-block:: text

   eco: 9 macros, 75 clock gates, 193 clock trunk cells and 110 block pins held in place
   eco: 151 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 151 of 1500 changes, no cell moved over 15.0 um
   [INFO RCX-0910] Routed: setup slack -0.281, total -1.123, hold slack 0.067, pins at or over limits 7.
   [INFO RCX-0911] Round 2 kept: setup slack 0.121, total 0.000, hold slack 0.123, pins at or over limits 7.
   SIGNOFF PASS alioth_anc_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: period_ns=12 setup_slack_ns=0.28545 hold_slack_ns=0.10892
            cell_area_um2=5.5832e+05 power_mw=41.659
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1449 s

The frozen table (logic, pins, pin order, outline, clock tree, placement)
showed no change. The round needed 151 cells where release 1.0's needed 25,
since the base revision's setup slack at 12.5 ns is 0.32 ns smaller; on
trial route-22, before the hold delay cells were moved, the same round
ended at -0.278 ns (run record power-1).

The project's own checks on the ECO database: scan flush, four-state
reset, clock report (core clock 2.793 to 3.261 ns at ss, skew 0.468 ns)
and utilization (48.38%) pass; idle power fails at 17.0% (3.73 of
21.94 mW) against 15%, the row of ``signoff/pending``.
