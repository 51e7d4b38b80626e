.. ============================================================================
.. 2026-12-26-clock-1.rst: designed core clock trunk, nine layouts
.. ============================================================================

Designed core clock trunk
=========================

Nine layouts from synthesis to GDS in the working checkout, at 8 threads,
between commits 30816ba and 2a6f4c2, to bring the core clock's insertion
delay under 3.5 ns at ss_100C_1v60. Each was judged by the clock report on
the routed layout; the last three also by sign-off's timing, electrical and
clock checks (``make signoff-timing``). The layout of trial 9 is the one
that run signoff-7 signed off.

Cause
-----

Up to signoff-5 the tree builder built the whole core clock from the pin.
It put 12 to 17 cells on the path to the far SRAM wrappers and every gated
branch behind the same levels (4.47 to 4.87 ns at ss). Gating the SRAM
clocks at the entry (section 11 of the specification) puts 27 more gates
there, each with a branch of up to 3.3 mm of its own, so the trunk was
designed instead (``flow/trunk.tcl``).

Trials
------

Figures are the core clock's earliest and latest sinks at ss on extracted
wires. Trials 1 to 6 were read with the clock report's own extraction,
trials 7 to 9 with sign-off's parasitics.

=====  ==========================================================  ===============  ================================
Trial  Change                                                      core clock (ns)  result
=====  ==========================================================  ===============  ================================
1      trunk, all gates behind roots, 1.15 mm spans, padding on    3.28 - 3.70      writer branch latest unpadded
       estimates to 0.8 ns of the latest and routed in 3 rounds                     (3.48); padding overshoots
2      units' gates in a row 250 um north of the pin               3.34 - 4.10      port and root slower; reverted
3      units' gates and free branch on the pin's net               3.19 - 3.63      units 0.3 ns earlier
4      no padding on placement estimates                           3.14 - 3.54      estimates misrank trunks
5      1.5 mm spans (three on the far write branches)              3.80 latest      a stage more; reverted to 1.7 mm
6      free branch with two levels of leaf buffers                 3.60 - 4.12      tap slew 1.15 ns; reverted
7      free branch's tree by the tree builder                      3.09 - 3.50      2 trunk pins over 0.75 ns slew
8      cut resistances in every extraction, long spans split       3.03 - 3.45      1 trunk pin at 0.94 ns slew
9      trunk rule of twice the spacing only                        2.86 - 3.31      timing, clocks, electrical pass
=====  ==========================================================  ===============  ================================

Three findings decided the design:

- Placement estimates gave a trunk span of 1.7 mm up to 0.8 ns more than
  extraction did, and the builder's trees less. Padding on estimates raised
  every branch about 0.35 ns above the routed latest (trial 3), so the
  branches are balanced on routed wires only.
- The technology LEF gives no cut resistance. With cuts as shorts the flow
  read long spans up to 0.3 ns of slew better than sign-off, which sets
  sky130A's cut resistances. Every extraction now sets them.
- A rule of twice the width and spacing on the trunk crowded the band: one
  1.25 mm span routed 2.28 mm, 0.40 pF, and reached 0.94 ns of transition
  at ss against the 0.75 ns limit. Twice the spacing alone routed it
  directly.

Stage delays of trial 9 at ss, with sign-off's parasitics:

.. code-block:: text

   u_writer.used_q[59]/CLK            3.314   (latest sink)
     clkbuf_leaf_15_clktrunk199048/A  2.778   tree builder's leaf
     clkbuf_2_1__f_clktrunk199048/A   2.072   tree builder's level
     clktrunk201202/A                 1.422   tap
     clktrunk201203/A                 0.856   repeater beside the gate
     u_writer.u_cg.u_cell/CLK         0.380   entry gate on the pin's net
   u_bank[3].write_addr_q[8]/CLK      3.180
     clktrunk201318/A                 2.741   leaf
     clktrunk201324/A                 1.895   second span
     clktrunk201325/A                 1.255   repeater beside the gate
     u_bank[3].u_cg_write.u_cell/CLK  0.898
     clkroot201200/A                  0.380   root buffer

Sign-off's checks on trial 9:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed
   figures: period_ns=12.5 setup_slack_ns=0.68172 hold_slack_ns=0.11704
   clk_core   func/ss_100C_1v60   7356 sinks  2.859  3.314  skew 0.455  ok
   clk_core   func/tt_025C_1v80   7356 sinks  1.542  1.819  skew 0.277  ok
   clk_core   func/ff_n40C_1v95   7356 sinks  1.000  1.179  skew 0.180  ok

Not checked
-----------

The trials ran no DRC, LVS, antenna, IR or power checks; run signoff-7 did.
Trials 1 to 6 were judged with the clock report's extraction before the cut
resistances were set, which read the trunk up to 0.1 ns faster than
sign-off's parasitics, so their figures compare with each other and not
with trials 7 to 9.
