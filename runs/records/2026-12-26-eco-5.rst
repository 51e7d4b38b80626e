.. ============================================================================
.. 2026-12-26-eco-5.rst: ECO revision of release 1.2
.. ============================================================================

ECO revision of release 1.2
===========================

``make eco`` and ``make eco-signoff SIGNOFF_FLAGS=--record`` on the clean
checkout of run signoff-12 (commit 754c69c; its sign-off configuration for
the ECO revision lists the parsers' new crossing since commit b2d9480),
at 8 threads.

.. code-block:: text

   eco: before ss_100C_1v60   setup   1.291 ns   hold  -0.046 ns (placement estimates)
   eco: 8 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 8 of 1500 changes, no cell moved over 15.0 um
   PASS  frozen       6 of 6 items passed
   SIGNOFF PASS alioth_anc_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: ... power_mw=41.36 period_ns=12 setup_slack_ns=0.37417 hold_slack_ns=0.076159
   idle_power: idle / workload standard-cell power 13.5%, limit 15%
   idle_power: PASS

The round added 8 hold cells and moved or resized nothing; the frozen
table is unchanged. Setup at 12.0 ns is +0.374 ns (+0.285 ns in release
1.1), on the same path as the base revision. Idle is 2.93 of 21.70 mW,
13.5%. Scan flush, four-state reset, clock report and utilization pass on
the ECO database. The first ECO sign-off of this release, beside run
signoff-10, failed the crossings check because the ECO configuration did
not yet list the parsers' new crossing; it was stopped, and the
configuration was mended (commit b2d9480).
