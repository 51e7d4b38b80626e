.. ============================================================================
.. 2026-12-25-signoff-3.rst: whole sign-off of the spread, repaired layout
.. ============================================================================

Whole sign-off of the spread, repaired layout
=============================================

``make signoff`` ran in the working checkout at commit 81c4701, with the
shortened pending list of commit d700207, on the layout of run route-11
rebuilt by make at 8 threads. Sign-off ran every check without
``--record``, then the project's own checks. The verdict was SIGNOFF
FAIL with 29 checks passed; drc and record failed, and frozen, levels and
faults did not apply.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        42 of 42 items passed      setup +1.2435 ns, hold +0.0833 ns
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   FAIL  drc          3 of 5 items passed, 1540 s
         rule/ct.1_b: 6 of 'maximum length of mcon : 0.17um' at (1404.03, 1260.63) and 5 more
         rule/npc.2: 15 of 'min. npc spacing ... 0.27um' at (1448.00, 983.02) and 14 more
   FAIL  record       excepted_endpoints 778 (774), setup_slack_ns 1.2435 (0.28841), wire_length_um 5.4475e+06 (5.7942e+06)

The record check compares with the figures of signoff-2 in
``runs/signoff.csv``; this run did not renew them.

Own checks
----------

- ``scan_flush``: PASS, eight chains, 8,106 cells.
- ``reset_xcheck``: PASS, every control output known 16 cycles after reset.
- ``utilization``: PASS.
- ``clock_report``: FAIL. At ss_100C_1v60 the core clock's sinks arrive
  from 4.156 ns (``u_bank[1].u_ram/clk0``) to 4.811 ns
  (``u_writer.record_addr_q[90]``): skew 0.655 ns against 0.6 ns and
  insertion 4.811 ns against 3.5 ns. clk_rx 0.090 ns and clk_tx 0.096 ns of
  skew; every domain passes at tt_025C_1v80 and ff_n40C_1v95.
- ``idle_power``: 30.5% of full-load standard-cell power (7.74 mW against
  25.34 mW), limit 15%; from a separate run of the same script on the same
  database (``build/scripts_try``), since the run inside ``make signoff`` was
  stopped when the next layout began.

Diagnosis
---------

The six ct.1_b markers lie in pairs at the SET_B pin of three ``sdfstp_1``
cells (``u_line_ctrl.next_load_q[1]``, ``u_line_ctrl.load_seq_q[0]``,
``u_bank[1].write_csb_q``). The cell LEF gives the pin's first li1 shape no
contact, while the cell's layout has one at 6.64 to 6.81 um; the router set
a contact 0.13 um beside it, and the two merged into one of 0.30 um. Each
of the 15 npc.2 markers lies at an ``and2_0`` cell beside a decap,
``o21ai_0`` or ``buf_1``.

The core clock skew grew from 0.22 ns, padded on placement estimates, to
0.655 ns on the routed wires.

The idle power at idle is mostly clock trees: 3.14 mW in the free core
clock tree, 0.82 mW in the clk_tx tree and 0.63 mW in the clk_rx tree, by
instance power with the idle run's activity (the unit registers on the
video clocks, the merge's 0.67 mW and the rx FIFO's 0.56 mW, come on top).

Fixes
-----

Commit 5f184b1 (cells): a run-time copy of the cell LEF gives the SET_B
shape its contact, and ``and2_0`` is kept out of synthesis and repair.
Commit 1f535e4 (route): the router's clock tree repair evens out the
routed trees on extracted wires; in a scratch run on this layout it took
the core clock's skew at ss from 0.657 to 0.457 ns, with setup +1.15 ns and
hold +0.054 ns at ff_n40C_1v95 on the router's extraction.
