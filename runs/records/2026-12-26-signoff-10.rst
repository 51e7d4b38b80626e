.. ============================================================================
.. 2026-12-26-signoff-10.rst: first clean-checkout sign-off of release 1.2
.. ============================================================================

First sign-off of release 1.2
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
d2d4806 (the design of release 1.2 with floorplan way a, the gated video
trees without group buffers and the rx FIFO's write side dropping deleted
packets' bodies), at 8 threads. ``make eco`` ran on its routed base beside
it. The ECO sign-off failed the crossings check on the parsers' new
crossing, which the ECO configuration did not yet list (mended in commit
b2d9480); its rerun was stopped once the base had failed (below).

Result
------

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst u_writer._06186_/C1 0.7695 ns (at most 0.75)
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 150.66 ps (at most 150), u_filter.entry_q[907]$_DFFE_PP0P_/CLK; 24 of 8134 pins over
    SIGNOFF FAIL alioth_anc (not signed off): 27 passed; failed: clocks, electrical

Every other check passed: setup +0.693 ns (``u_filter.result_q[7]`` to
``u_parser_y.sum_q[8]``), hold +0.067 ns, routing, antennas, LVS, DRC, IR
0.066%, crossings, bench, mutants (survivor 108 only), equivalence and
gate-level simulation. The project's checks passed: scan flush (8 chains,
8,134 cells), four-state reset, clock report (core clock 2.950 to
3.409 ns at ss, skew 0.459, 0.420 and 0.461 ns in the core, rx and tx
domains), utilization (46.02% / 48.28%) and idle power:

=================================  =========  ==========
Share                              Idle (mW)  Full (mW)
=================================  =========  ==========
clk_core free part                 0.240      0.240
clk_core SRAM branches             0.059      0.272
clk_core unit branches             0.306      5.917
clk_rx tree                        0.237      0.266
clk_tx tree                        0.415      0.461
merge registers                    0.365      0.426
rx FIFO registers                  0.352      0.448
top-level logic                    0.263      2.044
all standard cells                 2.911      20.938
idle share of full load            13.9%
=================================  =========  ==========

Cause and fix
-------------

- The failing transition is the net of ``u_writer._06185_`` (``nand2_2``,
  0.09 pF with an antenna diode), which the flow's own extraction read at
  0.734 ns. The last repair ran two rounds and ended short of its limits;
  given four, it undid rounds 3 and 4 as a whole, because each also took
  other pins past their limits. The route stage now sizes up every driver
  whose loads see more than 0.68 ns at ss after the last repair (19 drivers
  on the next build), and aims transition 20% under the limit.
- The clock-pin slew failed on ``clkbuf_16`` leaves over the filter table,
  which the flow's extraction read at 0.19 to 0.22 ns at ss; the leaf check
  of release 1.2 could only size up ``clkbuf_4`` and ``clkbuf_8``. A
  ``clkbuf_16`` leaf over 0.2 ns now hands half its sinks to a second
  ``clkbuf_16`` on its own input net (37 leaves on the next build).

The figures written by ``--record`` in the clean checkout were not copied
into ``runs/signoff.csv``, since the run did not pass.
