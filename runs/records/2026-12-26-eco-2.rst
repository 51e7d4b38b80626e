.. ============================================================================
.. 2026-12-26-eco-2.rst: ECO revision at 12.0 ns on the designed trunk
.. ============================================================================

ECO revision at 12.0 ns on the designed trunk
=============================================

The ECO round of ``eco/eco.tcl`` on the base database of run signoff-7 (a
copy taken before the working checkout was rebuilt, commit 2a6f4c2, 6
threads), then the sign-off of ``signoff/alioth_anc_eco.toml`` and the
project's own checks, by the recipe commands of ``make eco`` and
``make eco-signoff`` run in turn.

The round
---------

.. code-block:: text

   eco: 227791 fill and decap cells taken out
   eco: 97493 base cells read, clk_core at 12.0 ns
   eco: 9 macros, 66 clock gates, 195 clock trunk cells and 110 block pins held in place
   [INFO RCX-0910] Routed: setup slack 0.022, total 0.000, hold slack 0.113, pins at or over limits 112.
   [INFO RCX-0911] Round 1 kept: setup slack 0.161, total 0.000, hold slack 0.126, pins at or over limits 112.
   [INFO RCX-0912] Round 2 undone: what it won weighs less than what it lost
   eco: 25 cells added, 0 resized, 0 moved, 0 removed
   eco: PASS, 25 of 1500 changes, no cell moved over 15.0 um

The router's slack is against the round's 0.1 ns setup margin. The round
kept 25 added cells, none resized or moved (largest move 0 um), within the
budget of 1,500.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed: logic, pins, pin_order, outline,
                      clock_tree, placement, 0 changes each
   PASS  drc, lvs, routing, antenna, slack, clocks, electrical, ir, power
   FAIL  record       17 of 20 items passed
           fail power_mw: 43.277, recorded as 85.58 (within 1.71)
           fail setup_slack_ns: 0.31576, recorded as 1.0236 (within 0.24)
           fail wire_length_um: 5.3383e+06, recorded as 5.4805e+06 (within 1.1e+05)
   figures: period_ns=12 setup_slack_ns=0.31576 hold_slack_ns=0.11704
   SIGNOFF FAIL alioth_anc_eco (not signed off): 31 passed; failed: record

As in run signoff-7, every check passed but the record check, which
compared with eco-1's figures. The clean-checkout run eco-3 records them.

Own checks at 12.0 ns: scan flush, reset, clock report (core clock 2.859
to 3.314 ns at ss, the base's tree), utilization pass; idle power 21.7%
(5.18 against 23.85 mW).

==============================  ===========  ===========
Figure                          eco-1        eco-2
==============================  ===========  ===========
cells added, resized, moved     0, 0, 0      25, 0, 0
setup at 12.0 ns, hold          +1.024,      +0.316,
                                +0.063       +0.117
idle / full load                31.6%        21.7%
==============================  ===========  ===========
