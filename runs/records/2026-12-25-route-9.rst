.. ============================================================================
.. 2026-12-25-route-9.rst: routing of the spread placement, repair on extracted wires
.. ============================================================================

Routing of the spread placement and repair on extracted wires
=============================================================

Three layouts of the current netlist in ``build/flow`` at 8 threads, each
judged by sign-off's slack, electrical and clocks checks
(``make signoff-timing``). The flow through GDS took 4 min 42 s at 8
threads. Figures are sign-off's at ss_100C_1v60 unless named otherwise.

=========  =======  ================================================  ========  =========  =============  ==================
Run        Commit   Change                                            Setup     Hold       Slew pins      Clock-pin slew
                                                                      (ns)      (ns)       over 0.75 ns   at tt (ps)
=========  =======  ================================================  ========  =========  =============  ==================
route-9    1630d3c  spread guides, reset and scan enable trees,       +1.188    +0.039     469            passed
                    guides off before the tree, padding
route-10   (trial)  as route-9, with repair on extracted wires after  +1.188    +0.077     22             151.17 on 30 pins
                    detailed routing
route-11   81c4701  as route-10, with trees for the clock gates'      +1.244    +0.083     0              passed
                    test enable
=========  =======  ================================================  ========  =========  =============  ==================

Route-9
-------

Global routing: 409 edges over the adjusted capacity by 446 tracks, all
with free tracks (signoff-2: 11,223 tracks over). Detailed routing ended
with no violation and no antenna fault. The 469 slew pins were on repair
buffers (247 ``rebuffer``, 52 ``load_slew``, 48 ``remap``) and antenna
buffers whose nets the global-route estimates had taken as shorter than
the extracted wires.

Route-10
--------

The route stage repairs limits, setup and hold on wires extracted with the
slow corner's rules and routes the changed nets again, with limits aimed
10% under the SDC's. The router's count of pins at or over a limit fell
from 620 to 115 in its first round, and the next rounds were undone (no
gain). 22 slew pins remained, 6 of them on a chain of ``buf_2`` cells
that carried test mode to the clock gates' SCE pins (up to 1.20 ns). Test
mode is a constant to the repairs, and a trial that set it free for the
repair on extracted wires timed false paths through the reset muxes (setup
-104 ns to the repair) and was dropped. The register clock-pin slew at
tt_025C_1v80 was 151.17 ps on 30 of 8,106 pins, against 150 ps.

Route-11
--------

The net from test mode's inverter pair to the 73 clock gates' SCE pins
(``_2818_``) is built as a tree by ``flow/fanout.tcl`` (52 buffers, 3
levels, leaf groups within 400 um). Slack, electrical and clocks pass; the
clock-pin slew passes with little margin, as in route-9 and not in
route-10, so it moves with the tree.

Open
----

The clock-pin slew at tt_025C_1v80 is within a few ps of 150 ps on some
register pins; a tighter slew aim for the tree costs about one level.
