.. ============================================================================
.. 2026-12-26-floorplan-1.rst: ways a and b to the clock tree stage
.. ============================================================================

Floorplan ways a and b
======================

Both floorplans of section 12.2 of the specification were laid out from
one netlist to the clock tree stage at 4 threads, side by side, and then
globally routed with the route stage's layer settings and read before any
repair on the routes. The flow was that of commit 356cafd, selected by
``FLOORPLAN_WAY``; the netlist (34,989 cells, 8,114 registers) is
byte-identical to the synthesis of commit 6482569, whose RTL was in the
working tree at the time. The design review of the change (design review,
section 7) was written before these layouts.

Results
-------

===============================================  ==================  ==================
Figure                                           Way a               Way b
===============================================  ==================  ==================
bank columns from the west and east core edges   230 um              70 um
video strips, west and east (um)                 190 x 129, 190 x    161 x 131, 307 x
                                                 212                 131
unit strips                                      1,006 um at 40%     1,326 um at 30%
global placement overflow                        0.0972              0.0978
clock tree stage setup / hold at ss (ns)         +0.935 / +0.342     +0.927 / +0.406
core clock at the tree stage, placement est.     1.676-4.457 ns      1.653-4.452 ns
clk_rx / clk_tx at the tree stage, placement     0.72-1.75 /         0.78-1.79 /
est.                                             0.88-2.21 ns        0.88-2.19 ns
longest SRAM write / read branch                 3,162 / 2,436 um    3,303 / 2,578 um
trunk repeaters                                  193                 183
clk_rx / clk_tx tree cells                       60 / 84             56 / 82
global route wire                                6,286,632 um        6,814,144 um
global route track use                           22.26%              26.64%
edges over capacity (max H / V)                  91 (2 / 1)          87 (2 / 2)
setup at ss on global routes, before repair      -0.251 ns           -0.188 ns
setup total negative slack there                 -1.30 ns            -1.06 ns
===============================================  ==================  ==================

The worst paths on the global routes lie in the band in both ways
(``u_parser_y.sdid_q[6]`` to ``u_filter.result_q[3]`` in way a,
``u_packer_y.remain_hanc_q[0]`` to ``u_packer_y.remain_vanc_q[7]`` in way
b), and the route stage repairs both to positive slack. The pictures of
the tree stage show the video groups compact at the core edges in both;
in way b the middle channels also fill along their whole length with the
write port registers and the channel logic.

Choice
------

Way a was routed (section 12.4): 8% less wire, four points less track
use, SRAM branches 140 um shorter, and the capture channels and margins
of release 1.1, which way b would take down to 14 and 9 um of rows
(review findings E1 to E3). Way b was not routed, so its idle power,
routed timing and clocks were not measured.
