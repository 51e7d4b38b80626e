.. ============================================================================
.. 2026-12-27-signoff-17.rst: release 1.4, clean-checkout sign-off and release runs
.. ============================================================================

Release 1.4
===========

A clean checkout of commit 329c29e ran ``make signoff
SIGNOFF_FLAGS=--record`` (run signoff-17), ``make eco`` and ``make
eco-signoff SIGNOFF_FLAGS=--record`` (run eco-10), then ``signoff run
... --release`` on both configurations, ``make handoff handoff-eco`` and
``make check-views`` (run release-5). Its final DEF equals the one that the
same flow wrote in the working checkout (md5 dbedb5a5).

The first pair of sign-off runs on this checkout stopped in the routing
check of both revisions: its OpenROAD tiles were killed for memory
(``openroad exited with -9``), while a stale sign-off run of an earlier
checkout still held 5 GB and the two idle power checks ran beside it. That
run was stopped and both sign-off runs were started again alone; the
figures below are those of the second pair.

1 Results
---------

.. code-block:: text

   route: 7 input paths under 0.13 ns of hold given a delay cell
   route: 7164 cells sized down on paths with room, 0 added and 0 removed by the recovery (kept at 0.65 ns)
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... setup_slack_ns=0.64687 hold_slack_ns=0.12861 ...
   eco: 41 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 41 of 1500 changes, no cell moved over 15.0 um
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: levels, faults, record
   figures: ... period_ns=12 setup_slack_ns=0.39697 hold_slack_ns=0.12861 ...
   idle_power: idle / workload standard-cell power 13.9%, limit 15%      (base, 2.874 of 20.606 mW)
   idle_power: idle / workload standard-cell power 13.6%, limit 15%      (ECO, 2.889 of 21.234 mW)
   repair_classes: ... 1515 setup repair, 6141 slew, load and wire repair, 454 hold repair
   check_views: PASS 67 checks                                           (each revision)

Every project check passed on both revisions: the scan flush (all nine
macros unchanged through a full shift with random data), the four-state
reset, the clock report, utilization (46.03% at the floorplan, 47.49% on
the final layout), repair classes and the ``scan_en`` report (settled
10.65 ns after the port at ss, 29.35 ns inside the shift period).

The worst setup path is ``cfg_in_data[7]`` to ``u_config.adf_step_q[1]``
at +0.647 ns at ss (+0.397 ns at 12.0 ns). The worst hold is
``pgm_c[1]`` to ``u_merge.port_q[11]`` at +0.129 ns at ff, one of the
seven input paths that took a delay cell. The core clock reaches 2.813 to
3.164 ns at ss, latest at the filter table; clk_rx and clk_tx spread 0.389
and 0.436 ns. Register clock-pin slew reaches 135.9 ps at tt, port
register skew 0.264 ns, and the static IR drop 0.066%.

2 Against release 1.3
---------------------

The following table gives the figures that a release may not lose.

================================  =====================  =====================  ==========
Figure                            Release 1.3            Release 1.4            Result
================================  =====================  =====================  ==========
core clock insertion at ss        3.317 ns               3.164 ns               better
core, rx, tx skew at ss           0.428, 0.440, 0.472    0.351, 0.389, 0.436    better
worst hold, base and ECO          +0.086, +0.086 ns      +0.129, +0.129 ns      better
idle share, base and ECO          14.0%, 13.7%           13.9%, 13.6%           better
placed cells, base                45,370                 44,878                 better
setup at 12.0 ns, ECO             +0.083 ns              +0.397 ns              goal 0.2
hold repair cells, base           837                    454                    better
================================  =====================  =====================  ==========

The idle share is 2.874 of 20.606 mW against release 1.3's 2.90 of
20.66 mW (13.95% against 14.04%): at the same full load, about 0.02 mW of
idle power, which is the size of the scatter between layouts.

3 Release bars
--------------

``signoff run ... --release`` on both configurations, on the same checkout
with the record that signoff-17 and eco-10 wrote:

.. code-block:: text

   SIGNOFF PASS alioth_anc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alioth_anc_eco: 32 passed; not applicable: levels, faults
   note: control: 95.0% by the design's own bench alone, which is what binds at a release
   note: survivor 109 (control): rtl/anc_rx_fifo.sv:322: ... in the logic of u_rx_fifo.full

At ``--release`` only the design's twelve bench runs count for mutants, so
the rx FIFO's ``full`` term survives there (95% of the control draw, above
its limit); ``make signoff`` runs ``fifo_full`` as an extra bench run and
caught every mutant of both draws. ``make handoff handoff-eco`` and ``make
check-views`` passed, 67 checks on each revision, the shift models
included.

4 Fresh clone of the record commit
----------------------------------

A fresh clone of commit 09f86f7, which holds the record, ran ``make
signoff`` and ``make eco`` ``make eco-signoff`` with the record compared
(run verify-2). Its final DEFs equal those of signoff-17 and eco-10 (md5
dbedb5a5 and 8acf0a8c).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alioth_anc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS alioth_anc_eco: 32 passed; not applicable: levels, faults

Both make targets exited 0: every project check passed on both revisions,
with the idle share at 13.9% and 13.6% as in signoff-17 and eco-10.
``.ci/run`` passed from a fresh clone of the same commit with an empty HOME
in 19 min 34 s, beside this run.
