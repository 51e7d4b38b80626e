.. ============================================================================
.. 2026-12-26-power-1.rst: idle power recovery, thirteen trial layouts
.. ============================================================================

Idle power recovery
===================

Thirteen layouts of release 1.1 in the working checkout, from global
placement or, where the RTL changed, from synthesis, to the final database
at 6 or 8 threads, between commits 1b5b3aa and da451d9. They aimed to bring
idle power down from 22.1% of full-load standard-cell power (run
signoff-8) towards the specification's 15%. Each was judged by the idle
power check (``scripts/idle_power.py``, with its own extraction by the
nominal rules, as no sign-off run had extracted these layouts) and by the
flow's routed clock spread at ss; the last two also by sign-off's slack,
clocks, electrical and crossings checks on a copy of the configuration, and
by an ECO round at 12.0 ns. Trial route-23 is the design of release 1.1
(commit da451d9), which runs signoff-9 and eco-4 signed off.

Cause
-----

Per-instance idle power of the signed-off layout of release 1.0 put
2.77 mW of the 5.11 mW in clock trees and 1.31 mW in 372 registers
clocked every cycle. The video trees reached 700 to 800 um from their pins
to strips 830 um tall at the band's edges (clk_rx 19.6 mm of routed wire
and 52 ``clkbuf_16``, clk_tx 15.9 mm and 68), every leaf was a
``clkbuf_16`` (13.4 uW of internal power at the video rate), the free core
branch crossed the band to reach 41 registers in eight units (7.7 mm, 46
cells), and 22 delay cells that balance the gated branches stood ahead of
their gates, on the free side. The merge shifted 80 look-ahead registers
every cycle (0.35 mW).

Trials
------

Idle and full load are standard-cell power at tt_025C_1v80 over the
``idle`` and ``workload`` runs' windows. Insertion is the core clock's
latest sink at ss on the flow's routed extraction. A dash was not
measured, because the trial was stopped on its insertion delay.

=========  ==============================================================  =====  =====  =====  =====  ====================================
Run        Change                                                          Idle   Full   Share  Ins.   Result
                                                                           (mW)   (mW)          (ns)
=========  ==============================================================  =====  =====  =====  =====  ====================================
signoff-8  release 1.0                                                     5.11   23.17  22.1%  3.314  reference (sign-off parasitics)
route-12   video registers in the middle channels' rows and a strip at     4.60   22.84  20.1%  3.475  video nets spread along 790 um: top-
           the band's edge; free registers at the entry; delay behind the                              level repair 0.82 mW (0.51)
           gates; idle leaves sized down
route-13   video registers alone in a box at the band's edge, unit strips  -      -      -      3.571  stopped
           narrowed
route-14   rx FIFO and merge whole in 200 um strips at the band's edges    4.24   22.41  18.9%  3.494  top-level repair back to 0.48 mW
route-15   100 um strips; unit and configuration guides at 35%             4.03   21.86  18.5%  3.291  entry congested (527 edges over)
route-16   RTL: merge look-ahead as a gated ring, group gates on video-    3.89   21.63  18.0%  3.49   three spans split for length
           rate registers (commit 0151830); leaves to 0.15 ns
route-17   spans split for slew only; leaves to 0.2 ns                     -      -      -      3.580  rx span detoured to 2,374 um and
                                                                                                       padding overshot: stopped
route-18   configuration guide back at 30%; 0.85 of the room per round     3.82   21.65  17.7%  3.266  setup +0.53 ns
           behind a gate
route-19   160 um strips, unit strips at 40%                               3.76   21.28  17.7%  3.175  setup +0.62 ns
route-20   RTL: a wake per parser (commit b5b6184); group gates drive up   -      -      -      3.537  video trees 0.9 ns later: reverted
           to 16 registers within 150 um directly; 100 um strips
route-21   as route-20 with 160 um strips                                  -      -      -      3.597  reverted
route-22   RTL: counters' high bits gated (commit 617d4b6); 160 um         3.66   21.42  17.1%  3.229  clock-pin slew 158.7 ps at tt; ECO
           strips; padding groups of up to 24 registers on clkbuf_8                                    at 12.0 ns -0.278 ns
route-23   hold delay loads moved ahead of their cells; groups over 8      3.71   21.47  17.3%  3.216  sign-off slack, clocks, electrical,
           registers back on clkbuf_16                                                                 crossings pass; ECO +0.121 ns
=========  ==============================================================  =====  =====  =====  =====  ====================================

Findings
--------

- Spread along a channel, the video logic's own nets grew long and took
  repair buffers that switch every cycle (route-12): 0.31 mW more at
  idle, as much as the video trees saved. Whole units in a compact strip at
  the band's edge kept both (route-14).
- The units' strips must keep their heights when the band narrows, or the
  writer's and the SRAM branches' trees reach further (route-13, 3.57 ns).
  The configuration guide beside the clock entry must stay at 30%: at 35%
  the entry's congestion detoured the trunk spans (route-15 to route-17).
- A delay cell behind a gate drives the repeater that drives a whole span,
  and its slow edge slows that repeater too, so the first padding round
  overshot by 0.2 ns (route-17). A child now gets 85% of the room in each
  round.
- The hold repair's delay cells stand on the driver's whole net. On
  route-22, a 1.24 ns cell placed for a scan input sat on
  ``u_builder.done_seq_q[1]``'s functional path to the writer and took the
  ECO round at 12.0 ns to -0.278 ns. Moving back the loads with room
  (430 loads, 406 cells removed) made it +0.121 ns (route-23).
- On route-22 a ``clkbuf_8`` padding group of 17 configuration registers
  reached 158.7 ps of clock-pin slew at tt against 150 ps, so groups over
  eight registers are ``clkbuf_16`` again, which cost 0.06 mW in the clk_tx
  tree (route-23 against route-22).
- A diode did not clear bank 5's csb1, whose net also ran 230 um to a scan
  input (met3 side-area ratio 4,830 against 400). A ``buf_4`` beside the
  macro pin did.

Per tree
--------

The trees that run at idle, on release 1.0 (run signoff-8) and release
1.1 (run signoff-9), both with sign-off's parasitics at ss_100C_1v60
(``scripts/tree_report.tcl``), and their idle power at tt_025C_1v80 from
the idle power check.

=============  ==================================  ==================================
Tree           release 1.0 (signoff-8)             release 1.1 (signoff-9)
=============  ==================================  ==================================
clk_rx         290 sinks, 3.002 ns, 19,583 um,     290 sinks, 2.083 ns, 7,066 um,
               78 cells, 0.49 mW                   65 cells, 0.30 mW
clk_tx         478 sinks, 2.915 ns, 15,868 um,     486 sinks, 2.576 ns, 10,269 um,
               98 cells, 0.86 mW                   110 cells, 0.63 mW
free branch    41 sinks, 3.128 ns, 7,729 um,       41 sinks, 2.925 ns, 2,153 um,
               46 cells, 0.80 mW                   11 cells, 0.26 mW
=============  ==================================  ==================================

clk_tx gained eight sinks and seven gates with the gated register groups
of the merge, each gate with its own small tree, hence more cells on less
wire. What remains of the free part (0.26 mW) is needed at every edge: the
two root buffers that clock the 27 SRAM gates at the entry (0.08 mW), the
free branch's two repeaters (0.07 mW) and its five-cell tree over the 41
enable registers and synchronizers (0.09 mW), and two delay cells that
bring that short branch within the skew limit of the latest (0.01 mW).

Not done
--------

After release 1.1 was built, trial route-24 laid the layout of route-23
again from its clock tree stage with the video trees padded to 0.3 ns short
of their latest sink instead of 0.1 ns, to spare the group buffers and
delay cells that balance them (0.25 mW of clk_tx at idle). The flow's
routed extraction spread clk_tx over 0.647 ns, against the 0.6 ns limit, so
its idle power was not measured and the change was not taken.

The idle power of route-13, route-17, route-20 and route-21 was not
measured. Placing the video port registers beside the pins (candidate b)
was tried only as part of route-12; the port chains took 0.23 mW at idle
in release 1.0 and 0.22 mW in release 1.1 (177 cells against 173). The
trials' figures rest on the layout tool's own extraction, not on
sign-off's; the release figures are in runs signoff-9 and eco-4.
