.. ============================================================================
.. 2026-12-27-signoff-16.rst: clean-checkout sign-off of trial idle-4's flow
.. ============================================================================

Sign-off of the new clock entry, both revisions
===============================================

A clean checkout of commit 8b00d53, which holds the flow files of trial
idle-4 (run power-3) with the ECO round at 0.25 ns, ran ``make signoff
SIGNOFF_FLAGS=--record``, then ``make eco`` and ``make eco-signoff
SIGNOFF_FLAGS=--record`` (runs signoff-16 and eco-9). Its final DEF equals
trial idle-4's (md5 542297fe).

1 Results
---------

.. code-block:: text

   SIGNOFF PASS alioth_anc: 30 passed; not applicable: frozen, levels, faults, record
   figures: ... setup_slack_ns=0.6201 hold_slack_ns=0.083482 ...
   eco: 54 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 54 of 1500 changes, no cell moved over 15.0 um
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: levels, faults, record
   figures: ... period_ns=12 setup_slack_ns=0.39342 hold_slack_ns=0.083482 ...
   idle_power: idle / workload standard-cell power 13.9%, limit 15%      (base, 2.871 of 20.598 mW)
   idle_power: idle / workload standard-cell power 13.6%, limit 15%      (ECO, 2.886 of 21.226 mW)

Every project check passed on both revisions (scan flush with all nine
macros unchanged, four-state reset, clock report, utilization, repair
classes, ``scan_en`` report).

2 Against release 1.3
---------------------

The following table compares the runs with release 1.3's bars.

================================  =====================  =====================  ==========
Figure                            Release 1.3            signoff-16, eco-9      Result
================================  =====================  =====================  ==========
core clock insertion at ss        3.317 ns               3.170 ns               better
core, rx, tx skew at ss           0.428, 0.440, 0.472    0.357, 0.388, 0.434    better
worst hold, base and ECO          +0.086, +0.086 ns      +0.083, +0.083 ns      worse
idle share, base and ECO          14.0%, 13.7%           13.9%, 13.6%           better
placed cells, base                45,370                 44,728                 better
setup, base and ECO               +0.526, +0.083 ns      +0.620, +0.393 ns      better
================================  =====================  =====================  ==========

The worst hold is the same path in both revisions, at ff in both modes:
``pgm_c[3]`` through its input buffer (a ``clkbuf_1``) to
``u_merge.port_q[13]``, 0.0835 ns. Its input delay counts from the clock
at a ring register of the merge unit (0.551 ns at ff), and the capture
register's clock arrives at 0.550 ns, so the path is the input buffer alone
against the register's hold time and the 0.05 ns uncertainty. The flow's
own extraction read the path at +0.107 ns after its last repair's margin
of 0.08 ns, and sign-off's parasitics in the flow's timer +0.100 ns; only
two other endpoints, the same unit's ``port_q[9]`` and ``port_q[17]``,
were under 0.14 ns at ff on the flow's extraction.

3 Fix
-----

The last repair's hold margin was raised from 0.08 to 0.13 ns (commit
3eb04b2). The flow then reads the path at +0.159 ns and no endpoint under
0.14 ns at ff; the release runs are signoff-17 and eco-10.
