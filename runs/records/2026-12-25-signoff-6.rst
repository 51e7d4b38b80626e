.. ============================================================================
.. 2026-12-25-signoff-6.rst: make signoff from a clean checkout
.. ============================================================================

make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit 789f213 with an empty build
folder, at 8 threads, beside the ECO revision's sign-off. It rebuilt the
views, synthesis, floorplan, placement, clock trees, routing with the
antenna check, fill and the GDS (about 7 minutes), ran the whole sign-off
and then the project's own checks, in 39 min 27 s.

.. code-block:: text

   SIGNOFF PASS alioth_anc: 30 passed; not applicable: lock, frozen, levels, faults
   figures: setup_slack_ns=1.5236 hold_slack_ns=0.063442 cell_area_um2=5.6807e+05
            wire_length_um=5.4805e+06
   scan_flush: PASS; reset_xcheck: PASS; utilization: PASS
   clock_report: FAIL (insertion delay 4.865 ns over 3.5 ns at ss_100C_1v60)
   idle_power: FAIL, 31.8% of full load

Every figure equals run signoff-5's, so the flow repeats exactly at a fixed
thread count. The lock check was not applicable there, because the clone
stood where no locked limits lie beside it; in the working checkout it
passes.
