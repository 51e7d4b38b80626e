.. ============================================================================
.. 2026-12-26-eco-3.rst: ECO revision from a clean checkout, release 1.0
.. ============================================================================

ECO revision from a clean checkout, release 1.0
===============================================

``make eco-signoff SIGNOFF_FLAGS=--record`` on the same clean checkout of
e67beb2 as run signoff-8 (6 threads for the round, 37 minutes): the ECO
round on the clean base database, the ECO GDS, and the sign-off of
``signoff/alioth_anc_eco.toml`` with the project's own checks at 12.0 ns.

.. code-block:: text

   eco: 9 macros, 66 clock gates, 195 clock trunk cells and 110 block pins held in place
   eco: 25 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 25 of 1500 changes, no cell moved over 15.0 um
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   SIGNOFF PASS alioth_anc_eco: 30 passed; not applicable: lock, levels, faults, record
   figures: period_ns=12 setup_slack_ns=0.31576 hold_slack_ns=0.11704 power_mw=43.277

The round and the sign-off gave the figures of run eco-2 to the last digit.
Own checks at 12.0 ns: scan flush, reset, clock report and utilization
pass; idle power 21.7% fails, as listed.
