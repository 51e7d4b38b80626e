.. ============================================================================
.. 2026-12-26-signoff-7.rst: base revision with the designed trunk
.. ============================================================================

Base revision with the designed trunk
=====================================

``make signoff`` in the working checkout, with every stage rebuilt from
commit 2a6f4c2 (8 threads, 39 minutes in all); the constraints read by
sign-off carried the comment of the next commit, which changes no
constraint. It is the layout of trial 9 of run clock-1, rebuilt to the same
figures.

Verdict
-------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1618 s
   PASS  lvs          11 of 11 items passed, 1038 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed: VGND 0.0605 % (1.09 mV), VPWR 0.0589 %
   FAIL  record       17 of 20 items passed
           fail power_mw: 42.863, recorded as 83.446 (within 1.67)
           fail setup_slack_ns: 0.68172, recorded as 1.5236 (within 0.25)
           fail wire_length_um: 5.3381e+06, recorded as 5.4805e+06 (within 1.1e+05)
   SIGNOFF FAIL alioth_anc (not signed off): 30 passed; failed: record

Every check passed but the record check, which compares the figures with
those recorded by run signoff-5 and fails because the layout changed: the
run was made without ``--record``. Run signoff-8 is the same build from a
clean checkout with ``--record``.

Own checks
----------

.. code-block:: text

   scan_flush: PASS, 8 chains, 8106 cells
   reset_xcheck: PASS, every control output known in 16 cycles after reset
   clk_core   func/ss_100C_1v60   7356 sinks  18 macro  12 enable  2.859  3.314  skew 0.455  ok
   clk_core   func/tt_025C_1v80   7356 sinks                       1.542  1.819  skew 0.277  ok
   clk_core   func/ff_n40C_1v95   7356 sinks                       1.000  1.179  skew 0.180  ok
   clk_rx     func/ss_100C_1v60    290 sinks                       2.631  3.002  skew 0.371  ok
   clk_tx     func/ss_100C_1v60    478 sinks                       2.620  2.915  skew 0.295  ok
   clock_report: PASS
   idle_power: idle / workload standard-cell power 22.1%, limit 15%
   idle_power: FAIL idle power 22.1% of full load
   utilization: floorplan 46.01% within 46% +- 1 point
   utilization: layout 48.49%, no limit

Before and after
----------------

==========================================  ===============  ===============
Figure                                      signoff-5        signoff-7
==========================================  ===============  ===============
core clock at ss, earliest to latest        4.469 - 4.865    2.859 - 3.314
core clock skew at ss, tt, ff               0.397, 0.255,    0.455, 0.277,
                                            0.174            0.180
setup, hold (worst corner)                  +1.524, +0.063   +0.682, +0.117
idle / full load, standard cells            31.8%            22.1%
full-load standard cells, tt (mW)           26.05            23.17
sign-off power figure (mW)                  83.45            42.86
placed cells                                57,561           56,137
wire length (m)                             5.48             5.34
==========================================  ===============  ===============

The worst setup path at ss is the filter's lookup result back to a parser
(``u_filter.result_q[19]`` to ``u_parser_c.sum_q[8]``, +0.682 ns), the path
that the earlier reports named as the longest broadcast; its margin fell
from +1.52 ns in signoff-5 with the new clock arrivals, and the cause was
not traced further. The macros' clock pins show 4.80 ns of pulse-width
slack and 10.54 ns of minimum-period slack at ss. Sign-off's power figure
halved, since the macros' clock pins no longer toggle while their ports
are idle.

Not checked
-----------

The record check failed as described; the ``levels``, ``faults`` and
``frozen`` checks had nothing to judge in the base revision.
