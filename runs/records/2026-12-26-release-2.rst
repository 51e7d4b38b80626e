.. ============================================================================
.. 2026-12-26-release-2.rst: release bars on both revisions, release 1.1
.. ============================================================================

Release bars on both revisions, release 1.1
===========================================

``signoff run signoff/alioth_anc.toml --release`` and
``signoff run signoff/alioth_anc_eco.toml --release`` on the clean checkout
of da451d9 that runs signoff-9 and eco-4 built and recorded, side by side
at 8 cores each (29 and 30 minutes, beside the hand-off). A release run
runs every check and lets no item stay open.

.. code-block:: text

   PASS  record       20 of 20 items passed
   PASS  drc          3 of 3 items passed, 1738 s
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: lock, frozen, levels, faults
   figures: period_ns=12.5 setup_slack_ns=0.36693 hold_slack_ns=0.10289 power_mw=41.276

   PASS  record       20 of 20 items passed
   PASS  drc          3 of 3 items passed, 1788 s
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: lock, levels, faults

Both revisions pass the release bars, with the figures of signoff-9 and
eco-4 and their record checks comparing equal. The release bars refused
nothing. The idle power row of ``signoff/pending`` is the project's own and
is judged by the project's idle power check, which fails at 17.3% (17.0%
at 12.0 ns); sign-off's release run does not read it.

Hand-off
--------

``make handoff handoff-eco`` on the same checkout (22 minutes) wrote both
revisions' views and reports to ``build/handoff``. Lines from the base
revision's:

.. code-block:: text

   check_views: PASS 31 checks
   timing_func_ss_100C_1v60.rpt: worst slack max 0.203, violations 3 max slew
   timing_func_ff_n40C_1v95.rpt: worst slack min 0.105
   ir_VPWR.rpt: 21.470 mW standard cells, 9 macros at 3.0 mW each, worst drop 2.23 mV (0.124%)
   power.rpt: idle / workload standard-cell power 17.3%, limit 15%

The ECO revision's views passed the same 31 checks of ``check_views``; its
timing report reads a worst setup slack of +0.108 ns at ss and 12.0 ns, and
its power report 17.0% on its own typical SPEF.

The hand-off's timing reports are the layout tool's own reading on its own
extraction, 0.16 ns more pessimistic on setup than sign-off's, and count
the SRAM address pins against the 0.07 ns of the run-time macro views
(three pins at 0.071 to 0.074 ns, against 70 pins in release 1.0); sign-off
holds those pins to the SDC's limit and passes them. The hand-off's IR
report uses the workload's activity on its own grid model, where sign-off's
check reads 1.08 mV (0.060%).

Not checked
-----------

The lock check had nothing to compare in the clean checkout, which stands
apart from the locked limits' folder; the working checkout passes it
(``signoff lock``). The timing models hold the func mode only.
