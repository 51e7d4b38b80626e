.. ============================================================================
.. 2026-12-27-signoff-18.rst: release 1.5 attempt, clean checkout of 20c6839
.. ============================================================================

Release 1.5 attempt: clean-checkout sign-off of three revisions
===============================================================

A clean checkout of commit 20c6839 (``/work`` clone, empty build folder)
was built to GDS in the base, ECO and metal revisions and signed off. The
first attempt passed ``--release --record`` together, which the sign-off
command refuses (``CI and releases compare figures with the record; write
it in a run of your own``), so each configuration was run again with
``--record`` on the same build, and the project's own checks were run
after each sign-off by their make targets. A fresh clone of 079bd1a, which
holds the new record, was built again and compared it (run verify-3).

Base and ECO revisions
----------------------

Both revisions pass, and meet every release bar against release 1.4, as the
following table shows.

============================================  ==================================  ==================================
Figure                                        Base, 12.5 ns (signoff-18)          ECO, 12.0 ns (eco-11)
============================================  ==================================  ==================================
verdict                                       SIGNOFF PASS, 30                    SIGNOFF PASS, 31
setup, hold                                   +0.739 ns, +0.133 ns                +0.434 ns, +0.133 ns
core insertion at ss, core/rx/tx skew         3.109 ns; 0.352, 0.386, 0.444 ns    same trees
idle share (sign-off's parasitics)            13.93% (2.866 of 20.567 mW)         13.60% (2.881 of 21.194 mW)
placed cells                                  46,199 (44,727 + 1,472 spares)      46,224 (25 added by the round)
clock-pin slew at tt, port skew, IR           131 ps, 0.263 ns, 0.066%            131 ps, 0.263 ns, 0.067%
project's checks                              all pass                            all pass
============================================  ==================================  ==================================

The spare components of the ECO revision's DEF equal the base's, so the
round left every spare as it was. Every logic cell lies within 225 um of a
spare group (``make spare-reach``: 46.9% within 100 um, 98.2% within 200
um, 99th percentile 207 um).

Run verify-3, a fresh clone of 079bd1a built from an empty folder, gave
SIGNOFF PASS alioth_anc, 31, and SIGNOFF PASS alioth_anc_eco, 32, each with
the record compared, and the project's own checks of the base revision
passed (idle 13.9%).

Metal revision
--------------

The metal revision of the same checkout is not signed off (run
signoff-metal-1). Timing, the frozen table, the bench, gate-level
simulation, mutants, crossings, routing, antennas, LVS, IR and power pass.
These checks fail:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
           fail slew/func/ss_100C_1v60: 38 pins over; worst spare_band_21_nor2_a/A 2.979 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_filter._08024_/Y 83.56 fF (at most 40.29)
   FAIL  clocks       20 of 22 items passed
           fail slew/func/tt_025C_1v80: 215.16 ps (at most 150), spare_band_21_sdff_a/CLK; 22 of 8155 pins over
   FAIL  equiv        5 of 6 items passed
           fail registers: 3 of 8173 registers' next states differ from the synthesised netlist:
           u_filter.result_q[14], u_filter.result_q[15], u_filter.result_q[4]
   FAIL  rtl          5 of 6 items passed

   FAIL  faults       34 of 35 items passed
           fail flt_default_reset_one: no item of bench went from pass to fail
   SIGNOFF FAIL alioth_anc_metal (not signed off): 27 passed; failed: equiv, rtl, clocks, electrical, faults, record

The record check has no row for the metal revision yet, since the run did
not record. Setup reads +0.434 ns and hold +0.133 ns at 12.0 ns, the ECO
revision's own worst paths. The scan flush (8,155 chain members, the three
new registers among them), the four-state reset and the clock report
pass. The surviving fault resets a default register to 1: the class output
that it changes is read only with a lookup's result, and the lookup loads
the register at the same edge, so no run at the ports can see it.

The transition misses are on the nets that the change taps at a group's
distance: the lookup registers' next-state nets, driven by ``a31oi_1``
cells, the valid and reset nets, and the default registers' outputs. The
clock-pin misses are on the lookup registers' leaf clock net, which was
taken up and routed again whole to reach the new register 284 um away: its
pins read about 0.33 ns of transition at ss against 0.11 ns at the
configuration unit's leaf. The equivalence miss is the plan's: it moved
the class bits' hold-loop pins, which lie more than four levels from the
registers' inputs, onto the widened outputs.

The new registers' clock pins read the following latencies at ss with
sign-off's parasitics, within 0.02 ns of their neighbours and inside the
core clock's spread of 2.757 to 3.109 ns.

=========================  ==========  ==========================================
Register                   Latency     Neighbour
=========================  ==========  ==========================================
``spare_config_2_sdff_a``  2.924 ns    ``u_config.run_q``, 2.924 ns
``spare_band_17_sdff_a``   3.016 ns    ``u_filter.result_q[9]``, 3.004 ns
``spare_band_21_sdff_a``   3.024 ns    ``u_filter.result_q[19]``, 3.007 ns
=========================  ==========  ==========================================

Fix and what remains
--------------------

The plan now searches the registers' own logic ten levels deep, which keeps
the hold-loop pins, and takes both ports' groups before the class muxes,
repeats the 1.3 mm CTRL net with a second ``buf_4`` and gives each default
register a ``buf_4`` for its far loads; the stage fails on any changed net
over 0.68 ns of transition. On trial spare-4's ECO revision that guard
still fails (trial metal-3), with the two next-state nets at 1.86 and
1.70 ns, so ``make metal`` stops. The spare pattern's reach rests on a
delay budget behind an x2 driver and does not hold the transition limit
behind the design's x1 cells (design review K1). Release 1.5 is not made,
and release 1.4 stays current.

Not run
-------

The hand-off of the three revisions and ``make check-views`` were not run
on this build, since the release was not made. The metal revision's run
was not repeated with the plan's fixes, whose stage stops at its guard.
