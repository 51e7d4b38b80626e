.. ============================================================================
.. 2026-12-26-signoff-8.rst: base revision from a clean checkout, release 1.0
.. ============================================================================

Base revision from a clean checkout, release 1.0
================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of the release
commit e67beb2 (8 threads, 41 minutes), every stage rebuilt from committed
files. The final DEF is byte-identical to that of run signoff-7 (md5
e7c1bd9dbcc8cd859018b11411caa835).

.. code-block:: text

   SIGNOFF PASS alioth_anc: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: synth_cells=34908 die_area_um2=6.4678e+06 cell_area_um2=5.6499e+05
            wire_length_um=5.3381e+06 power_mw=42.863 period_ns=12.5
            setup_slack_ns=0.68172 hold_slack_ns=0.11704
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1646 s

The lock check had nothing to compare in the clean checkout, which stands
apart from the locked limits' folder; the working-checkout run signoff-7
passed it. The record check wrote the figures (``runs/signoff.csv``) rather
than compared them.

The project's own checks gave the figures of signoff-7: scan flush, reset,
clock report (core clock 2.859 to 3.314 ns at ss, skew 0.455 ns) and
utilization pass; idle power fails at 22.1% against 15%, the one row of
``signoff/pending``, so ``make signoff`` exits with an error.
