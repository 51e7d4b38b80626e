.. ============================================================================
.. 2026-12-26-power-2.rst: idle power recovery of release 1.2, trial layouts
.. ============================================================================

Idle power recovery of release 1.2
==================================

Seven layouts of floorplan way a (specification, section 12.2), from
global placement or, where the netlist changed, from synthesis, to the
final database at 8 threads, between commits 356cafd and d2d4806, in
worktrees of the repository with the flow files of each trial. Each was
read by sign-off's slack, electrical, clocks and crossings checks on a copy
of the configuration that points at the trial's files, and by the idle
power check (``scripts/idle_power.py``) with the parasitics that those
sign-off checks extracted, so that the figures compare with the release
runs. The clock spread is the project's clock report at ss on the same
parasitics, or the flow's routed extraction where marked.

Cause
-----

The first layout of way a (route-25) gave 16.1% against 17.3% in release
1.1: the video port chains and the first spans of the video trees were
gone, but the video trees themselves took as much as before (0.30 and 0.59
mW). Per instance, ten group buffers took 0.18 mW of clk_tx and three
took 0.03 mW of clk_rx, with 35 delay cells beside them. The tree builder
had hung the video clocks' gates on the same leaves as the ungated
registers, whose arrivals were 1.0 ns (clk_rx) and 1.3 ns (clk_tx) ahead of
the gated branches; registers that share a leaf with a later gate can only
be delayed behind a group buffer, which switches every video cycle. Route-25
also put the core clock's latest sink at 3.463 ns at ss: the receive strip
was 30 um wide and 780 um tall, its parsers' branches set the padding's aim,
and every other branch was padded up to it.

Trials
------

=========  ==========================================================  =====  =====  =====  ===================================================
Run        Change                                                      Idle   Full   Share  Result
                                                                       (mW)   (mW)
=========  ==========================================================  =====  =====  =====  ===================================================
signoff-9  release 1.1                                                 3.69   21.30  17.3%  reference
route-25   way a; RTL of commit 6482569 (deleted packets' body words   3.42   21.27  16.1%  slack +0.908 ns, checks pass; core clock 3.463 ns
           stop at the rx FIFO's codes)                                                     at ss
route-26   unit strips at least 60 um wide; video trees aimed 0.35 ns  3.44   21.15  16.2%  core clock back to 3.29 ns (flow); clk_tx spread
           short of their latest                                                            0.619 ns (flow); rst_rx_n fails the port buffer rule
route-27   as route-26, padding rounded to half the smallest cell      3.45   21.17  16.3%  spreads 0.43 ns; more small delay cells, no saving;
                                                                                            rst_rx_n as above
route-28   port nets held from global placement; chains end on gated   3.43   21.25  16.1%  test_mode's buffer could not be repaired: 15 pins
           registers                                                                        over the slew limit, clock-pin slew 155 ps: not taken
route-29   port nets free again, loads on input pins' nets buffered    3.46   21.17  16.3%  slack +0.841 ns, checks pass
           after routing; chains end on gated registers
route-30   video gates lifted off leaves with registers                3.16   20.90  15.1%  no group buffer left in the video trees; one net at
                                                                                            0.835 ns of slew at sign-off
route-31   last repair after the hold-cell moves                       3.16   20.90  15.1%  same net at 0.835 ns; clock-pin slew 150.04 ps at tt
=========  ==========================================================  =====  =====  =====  ===================================================

Route-30 took the video trees from 0.32 to 0.24 mW (clk_rx) and from 0.60
to 0.40 mW (clk_tx) at idle, with no group buffer and 25 small delay cells
at the leaves' heads; the unpadded spread fell from 1.0 and 1.3 ns to 0.7 ns,
and the video insertion from 1.77 and 2.14 ns to 1.60 and 1.79 ns at ss.
The design of release 1.2 adds to route-31 the rx FIFO's write side
dropping a deleted packet's body words (commit da45fa2), split clock
leaves and sized-up drivers (commits 1e15203 and 754c69c): 13.9% in its
first clean build (run signoff-10) and 13.8% in the signed-off one (run
signoff-12).

Findings
--------

- Holding every port's net against the repairs (route-28) also held the
  port buffers' output nets in effect: the test enable's input buffer,
  which drives every clock gate's SCE, could not be repaired. Buffering
  the loads left on an input pin's net after routing serves instead.
- The video window alone saved nothing: with the gates on the leaves, the
  padding still needed group buffers (route-26, route-27). Lifting the
  gates made the window work.
- The net that failed the slew limit in route-30 and route-31 was a repair
  buffer's output that the router took over 0.18 pF; the flow's extraction
  did not report it, and its last repair left it.

Per tree
--------

The trees and port chains that run at idle, on release 1.1 (run
signoff-9) and release 1.2 (run signoff-12), with sign-off's parasitics:
sinks, insertion, wire and cells at ss_100C_1v60 from
``scripts/tree_report.tcl``, idle power at tt_025C_1v80 from the idle
power check. The port chains are the buffers and delay cells from each
video port's pin to its first register, and their wire; they were counted
with a scratch script over the per-instance power that the idle power
check's activity and sign-off's parasitics give, which is not committed.

==================  ==================================  ==================================
Tree or share       release 1.1 (signoff-9)             release 1.2 (signoff-12)
==================  ==================================  ==================================
clk_rx              290 sinks, 2.083 ns, 7,066 um,      302 sinks, 1.597 ns, 7,576 um,
                    65 cells, 0.30 mW                   68 cells, 0.24 mW
clk_tx              486 sinks, 2.576 ns, 10,269 um,     486 sinks, 1.868 ns, 8,737 um,
                    110 cells, 0.63 mW                  92 cells, 0.41 mW
free branch         41 sinks, 2.925 ns, 2,153 um,       41 sinks, 3.105 ns, 2,024 um,
                    11 cells, 0.26 mW                   11 cells, 0.24 mW
video port chains   177 cells, 53.7 mm, 0.215 mW        94 cells, 8.7 mm, 0.033 mW
top-level repair    0.50 mW                             0.26 mW
and port buffers
==================  ==================================  ==================================

clk_rx gained twelve sinks with the write side's deleted-packet counters
and their synchronizers. clk_tx lost its ten group buffers; its 92 cells
are 17 gates, 58 leaf and level buffers, 9 ``clkdlybuf4s15_1`` and 8
``clkbuf_1`` delay cells. The free branch's insertion rose with the core
clock's latest sink (3.420 ns against 3.262 ns), to which it is padded.

Not done
--------

Way b was not routed (run floorplan-1). Scan hop ordering by the clock's
arrivals was not tried: the hold delay cells on scan-only hops take
0.016 mW at idle in 337 cells (signoff-9), and those on nets with
functional loads 0.020 mW, less than the layouts' own scatter.
