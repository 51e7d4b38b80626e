.. ============================================================================
.. 2026-12-26-signoff-9.rst: base revision from a clean checkout, release 1.1
.. ============================================================================

Base revision from a clean checkout, release 1.1
================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of the release
commit da451d9 (8 threads, 42 minutes), every stage rebuilt from committed
files. The final DEF has md5 4e62096d1768023e38d7b8a78ac492c7.

.. code-block:: text

   antenna_check: 5_route 2 nets, 2 pins over a ratio
   antenna_fix: 0 diodes and 2 macro pin buffers added
   antenna_check: 5_route 0 nets, 0 pins over a ratio
   route: 430 loads moved ahead of hold delay cells, 406 cells left without loads removed
   SIGNOFF PASS alioth_anc: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: synth_cells=35264 die_area_um2=6.4678e+06 cell_area_um2=5.5752e+05
            wire_length_um=5.0335e+06 power_mw=41.276 period_ns=12.5
            setup_slack_ns=0.36693 hold_slack_ns=0.10289
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed, 1673 s

The lock check had nothing to compare in the clean checkout, which stands
apart from the locked limits' folder. The record check wrote the figures
(``runs/signoff.csv``) rather than compared them. The mutants check passed
with survivor 108 noted (design review F3). The worst register clock-pin
slew at tt is 146.3 ps against 150 ps, at ``u_filter.result_q[19]``; port
skew 0.244 ns; IR drop 1.08 mV on VGND (0.060%).

The project's own checks: scan flush (8 chains, 8,114 cells), four-state
reset, clock report and utilization pass; idle power fails at 17.3%
against 15%, the one row of ``signoff/pending``, so ``make signoff`` exits
with an error.

.. code-block:: text

   clk_core   func/ss_100C_1v60   7356  18  12   2.793   3.262   0.469  0.6/3.5  ok
   clk_rx     func/ss_100C_1v60    290   0   0   1.704   2.083   0.379      0.6  ok
   clk_tx     func/ss_100C_1v60    486   0   0   2.179   2.576   0.397      0.6  ok
   utilization: floorplan 46.04% within 46% +- 1 point
   utilization: layout 48.37%, no limit
   idle_power: idle / workload standard-cell power 17.3%, limit 15%
   idle_power: FAIL idle power 17.3% of full load

The following table compares the layout with that of release 1.0.

===================================  ================  ================
Figure                               signoff-8         signoff-9
===================================  ================  ================
setup, hold (ns)                     +0.682, +0.117    +0.367, +0.103
core clock at ss (ns)                2.859 - 3.314     2.793 - 3.262
idle, full load (mW)                 5.11, 23.17       3.69, 21.30
idle share                           22.1%             17.3%
cells synthesized, placed            34,908, 56,137    35,264, 55,436
setup repair cells                   13,669            15,129
slew, load and wire repair cells     6,384             4,904
hold repair cells                    1,156             959
clock trunk, trees, balancing        663 + 118         193 + 432 + 90
video port chains (cells, idle mW)   173, 0.23         177, 0.22
===================================  ================  ================

Setup repair grew by 1,460 cells (``scripts/repair_classes.py``): band
logic from 5,511 to 6,631 and bank wrappers from 3,382 to 3,601, as the
units' strips fill 40% of the band instead of 30%; the other ports' share
rose from 144 to 169 cells, since the video ports still cross 800 um to
the band's edges. Slew repair fell by 1,480 and hold repair by 197 cells.
