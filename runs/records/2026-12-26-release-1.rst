.. ============================================================================
.. 2026-12-26-release-1.rst: release bars on both revisions, release 1.0
.. ============================================================================

Release bars on both revisions, release 1.0
===========================================

``signoff run signoff/alioth_anc.toml --release`` and
``signoff run signoff/alioth_anc_eco.toml --release`` on the clean checkout
of e67beb2 that runs signoff-8 and eco-3 built and recorded, side by side
at 8 cores each (28 minutes each). A release run runs every check and lets
no item stay open.

.. code-block:: text

   PASS  record       20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1676 s
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: lock, frozen, levels, faults
   figures: period_ns=12.5 setup_slack_ns=0.68172 hold_slack_ns=0.11704 power_mw=42.863

   PASS  drc          3 of 3 items passed, 1663 s
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: lock, levels, faults
   figures: period_ns=12 setup_slack_ns=0.31576 hold_slack_ns=0.11704 power_mw=43.277

Both revisions pass the release bars, with the figures of signoff-8 and
eco-3 and their record checks comparing equal. The release bars refused
nothing. The idle power row of ``signoff/pending`` is the project's own and
is judged by the project's idle power check, which fails at 22.1% (21.7%
at 12.0 ns); sign-off's release run does not read it.

Hand-off
--------

``make handoff handoff-eco`` on the same checkout wrote both revisions'
views and reports to ``build/handoff``. Lines from the base revision's:

.. code-block:: text

   check_views: PASS 31 checks
   timing_func_ss_100C_1v60.rpt: worst slack max 0.511, violations 70 max slew
   timing_func_ff_n40C_1v95.rpt: worst slack min 0.094
   ir_VPWR.rpt: 23.310 mW standard cells, 9 macros at 3.0 mW each
   power.rpt: idle / workload standard-cell power 21.9%, limit 15%

The ECO revision's views passed the same 31 checks of ``check_views``,
and its power report reads 21.5% at 12.0 ns on its own typical SPEF.

The hand-off's timing reports are the layout tool's own reading on its own
extraction, 0.17 ns more pessimistic on setup than sign-off's, and count
the SRAM address and mask pins against the 0.07 ns of the run-time macro
views (70 pins at 0.075 ns); sign-off holds those pins to the SDC's limit
and passes them. Its power figure uses the hand-off's own typical SPEF.

Not checked
-----------

The lock check had nothing to compare in the clean checkout, which stands
apart from the locked limits' folder; the working-checkout runs passed it.
