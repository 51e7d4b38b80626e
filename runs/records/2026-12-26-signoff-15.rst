.. ============================================================================
.. 2026-12-26-signoff-15.rst: sign-off of the release 1.4 candidate
.. ============================================================================

Sign-off of the release 1.4 candidate
=====================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
a85ed24 at 8 threads, beside the locked limits: synthesis, every layout
stage, the GDS, the whole sign-off and the project's own checks, in
41 min 42 s, then ``make eco`` and ``make eco-signoff
SIGNOFF_FLAGS=--record`` on the same checkout (run eco-8, section 3). The
candidate holds the SRAM wrappers' test mode change, the shift-mode timing
of ``scan_en``, the per-corner hold cell move of run eco-margin-1 and the
clock changes of run scan-1.

1 Base revision
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  crossings    8 of 8 items passed, 741 s
   PASS  electrical   19 of 19 items passed, 858 s
   PASS  slack        42 of 42 items passed, 859 s
   PASS  bench        17 of 17 items passed, 955 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  clocks       22 of 22 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1743 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: frozen, levels, faults, record
   figures: synth_cells=35080 registers=8152 placed_cells=45015 cell_area_um2=505813.9
            setup_slack_ns=0.845866 hold_slack_ns=0.115407 mutants_percent=100.0
            control_mutants_percent=100.0 clock_skew_ns=0.439 port_skew_ns=0.278

   scan_flush: macro u_bank[0].u_ram PASS, 512 words unchanged, csb high at every edge
   scan_flush: macro u_desc.u_ram PASS, 256 words unchanged, csb high at every edge
   scan_flush: PASS, 8 chains, 8152 cells, 9 macros
   reset_xcheck: PASS, every control output known in 16 cycles after reset
   clk_core   func/ss_100C_1v60   7382  18  12   2.847  3.206  0.359  0.6/3.5  ok
   clk_rx     func/ss_100C_1v60    302   0   0   1.127  1.545  0.418      0.6  ok
   clk_tx     func/ss_100C_1v60    486   0   0   1.325  1.786  0.461      0.6  ok
   clock_report: PASS
   idle_power: idle / workload standard-cell power 14.2%, limit 15%
   idle_power: PASS
   utilization: floorplan 46.03% within 46% +- 1 point; layout 47.55%
   repair_classes: 1365 setup repair, 6143 slew, load and wire repair, 599 hold repair
   scan_enable_report: ss_100C_1v60 settled 11.426 ns after the port, 28.574 ns inside the 40.0 ns shift period
   scan_enable_report: ff_n40C_1v95 settled 3.861 ns after the port, 36.139 ns inside the 40.0 ns shift period

``make signoff`` exited 0: sign-off passed, and so did every check of the
project. The route stage's log equals that of trial route-49 line for line
(run scan-1). The mutant check ran the fifo_full run as an extra bench
run and caught every mutant of both draws, the full term's survivor of
release 1.3 included.

2 Figures
---------

The worst setup path is ``u_packer_y.remain_vanc_q`` to the plan counter
at +0.846 ns at ss (release 1.3: +0.526 ns on the filter's lookup path,
which now keeps +0.97 ns). Worst hold is +0.115 ns at ff, on
``u_rx_fifo.port_c_q[2]`` to an entry register. In shift, ``scan_en``
keeps +16.52 ns of setup at ss to the chip select gates and +19.28 ns to
the scan flops, and +1.15 ns of hold at ff. Register clock-pin slew reaches
132.6 ps at tt, port register skew 0.278 ns. The static IR drop is
1.196 mV (0.066%). The layout holds 45,015 placed cells, 8,107 of them
repair cells taking 1.66 mW at full load and 0.17 mW at idle.

The idle budget is given in the following table.

=============================================  ==========  ==========
Share                                          Idle (mW)   Full (mW)
=============================================  ==========  ==========
clk_core free part                             0.29        0.29
clk_core SRAM branches                         0.06        0.35
clk_core unit branches                         0.29        5.72
clk_rx and clk_tx trees                        0.61        0.69
merge registers and logic                      0.44        0.54
rx FIFO registers and logic                    0.38        0.50
tx FIFOs                                       0.22        4.31
writer, builder, packers                       0.22        5.75
parsers, configuration, line control, others   0.14        0.68
top-level repair and port buffers              0.29        1.84
all standard cells                             2.94        20.67
=============================================  ==========  ==========

The free part of the core clock rose from 0.24 to 0.29 mW, 0.047 mW of it
in the ``clkbuf_16`` beside the clk_core pin: it drives the entry's 17
loads (0.13 pF), which the chip's own clock driver drove in release 1.3,
outside the block's figures. That buffer alone takes the idle share from
about 14.0% to 14.2%.

3 ECO revision (run eco-8)
--------------------------

``make eco`` on the same checkout added 26 cells and moved and resized
none, within the budget of 1,500 and 15 um. ``make eco-signoff
SIGNOFF_FLAGS=--record`` then passed:

.. code-block:: text

   eco: 26 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 26 of 1500 changes, no cell moved over 15.0 um
   PASS  frozen       6 of 6 items passed, 360 s
   PASS  equiv        6 of 6 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 1116 s
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: levels, faults, record
   figures: setup_slack_ns=0.345864 hold_slack_ns=0.115407 placed_cells=45041
   scan_flush: PASS, 8 chains, 8152 cells, 9 macros
   idle_power: idle / workload standard-cell power 13.9%, limit 15%
   repair_classes: 1365 setup repair, 6164 slew, load and wire repair, 604 hold repair

Setup at 12.0 ns is +0.346 ns (release 1.3: +0.083 ns), above the goal of
+0.2 ns; the filter-to-checksum path of release 1.3 no longer carries a
hold cell. The figures of both runs were recorded with ``--record`` and
copied to ``runs/signoff.csv``.

4 Verdict
---------

Every target of the specification is met in both revisions. Against
release 1.3, insertion (3.317 to 3.206 ns), the three skews (0.428, 0.440,
0.472 to 0.359, 0.418, 0.461 ns), hold (+0.086 to +0.115 ns) and the
placed cells (45,370 to 45,015) are better, and the idle share is worse
(14.0% to 14.2% base, 13.7% to 13.9% ECO), so release 1.4 was not made.
The hand-off views of both revisions were written on this checkout, and
``make check-views`` passed 67 checks on each, the shift models included.
``signoff run ... --release`` was not run on this checkout.

5 Fresh clone (run verify-1)
----------------------------

A fresh clone of commit e1739b7, which holds this record, ran ``make
gds``, ``make eco``, then ``make signoff`` and ``make eco-signoff`` side
by side from an empty build folder, and ``signoff run ... --release`` on
both configurations.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alioth_anc: 31 passed; not applicable: frozen, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alioth_anc_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS alioth_anc: 31 passed; not applicable: frozen, levels, faults     (--release)
   SIGNOFF PASS alioth_anc_eco: 32 passed; not applicable: levels, faults         (--release)
   mutants control: 95 % (at least 70), 19 of 20 caught; survivor 109 (control):
       rtl/anc_rx_fifo.sv:322 'write_bin_q[2:0] == read_bin_sync[2:0]' stuck at 0

Every project check passed on both revisions, with the same figures, and
the final DEFs of both revisions equal those of the first checkout byte
for byte. At ``--release`` the mutant check counts only the design's
twelve bench runs, so the rx FIFO's ``full`` term survives there (design
review F3); the bar of 70% is met with 95%.
