.. ============================================================================
.. 2026-12-26-signoff-12.rst: sign-off of release 1.2, base revision
.. ============================================================================

Sign-off of release 1.2, base revision
======================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
754c69c at 8 threads: synthesis, every layout stage, the GDS, the whole
sign-off and the project's own checks. The route stage split 37 clock
leaves and sized up 19 drivers.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed, 1364 s
   SIGNOFF PASS alioth_anc: 29 passed; not applicable: lock, frozen, levels, faults, record
   figures: ... synth_cells=35105 cell_area_um2=5.5381e+05 wire_length_um=4.9308e+06
            power_mw=40.981 period_ns=12.5 setup_slack_ns=0.69629 hold_slack_ns=0.076159

   scan_flush: PASS, 8 chains, 8134 cells
   reset_xcheck: PASS, every control output known in 16 cycles after reset
   clk_core   func/ss_100C_1v60   7364  18  12   2.947  3.420  0.473  0.6/3.5  ok
   clk_rx     func/ss_100C_1v60    302   0   0   1.177  1.597  0.420      0.6  ok
   clk_tx     func/ss_100C_1v60    486   0   0   1.406  1.868  0.461      0.6  ok
   clock_report: PASS
   idle_power: idle / workload standard-cell power 13.8%, limit 15%
   idle_power: PASS
   utilization: floorplan 46.02% within 46% +- 1 point; layout 48.30%
   utilization: PASS

``make signoff`` exited 0: sign-off passed, and so did every check of the
project, idle power included. Lock is not applicable in a clean checkout,
which has no locked limits beside it; the working checkout's ``signoff
lock`` passes.

Figures
-------

The worst setup path is ``u_filter.result_q[7]`` to ``u_parser_y.sum_q[8]``
(+0.696 ns at ss; +0.367 ns in release 1.1 on ``u_rx_fifo.flush_q`` to the
same register). Worst hold is +0.076 ns at ff, on the scan path
``u_writer.cnt_drop_late_q[4]`` to ``u_packer_c.cand_q[92]/SCD``
(+0.103 ns in release 1.1). Register clock-pin slew reaches 129.9 ps at tt
(146 ps), port register skew 0.273 ns (0.244 ns). The static IR drop is
1.20 mV on VGND and 1.17 mV on VPWR (0.067%). The layout holds 54,492
placed cells (``scripts/cell_classes.py``), against 55,436.

=============================================  ==========  ==========
Share                                          Idle (mW)   Full (mW)
=============================================  ==========  ==========
clk_core free part                             0.24        0.24
clk_core SRAM branches                         0.06        0.27
clk_core unit branches                         0.31        6.04
clk_rx and clk_tx trees                        0.65        0.73
merge registers and logic                      0.42        0.53
rx FIFO registers and logic                    0.38        0.50
tx FIFOs                                       0.22        4.29
writer, builder, packers                       0.22        5.67
parsers, configuration, line control, others   0.15        0.75
top-level repair and port buffers              0.26        2.04
all standard cells                             2.91        21.06
=============================================  ==========  ==========

Against release 1.1 the core clock's insertion rose from 3.262 to 3.420 ns
and its skew from 0.469 to 0.473 ns, and hold fell from +0.103 to
+0.076 ns; each stays within its limit. The figures were recorded with
``--record`` and copied to ``runs/signoff.csv``.
