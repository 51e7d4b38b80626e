.. ============================================================================
.. 2026-12-26-scan-1.rst: trial layouts of the SRAM test mode change
.. ============================================================================

Trial layouts of the SRAM test mode change
==========================================

Thirteen trial layouts (route-39 to route-51) took release 1.3's flow to the
SRAM wrappers of release 1.4, the shift-mode timing of ``scan_en`` and the
per-corner hold cell move of run eco-margin-1, and then back to release
1.3's clock figures. Each ran from the stage that its change touched, at 6
or 8 threads, in the main checkout or in a worktree with a copy of the
build folder. Each was read by sign-off's slack, electrical and clocks
checks (``make signoff-timing``), by the clock report on sign-off's
parasitics and, where named, by a trial ECO round and the idle power check.

1 Trials
--------

The trials are listed in the following table. Clock figures are sign-off's
parasitics at ss_100C_1v60: the core clock's latest sink and skew, and the
skews of clk_rx and clk_tx. Release 1.3 read 3.317, 0.428, 0.440 and
0.472 ns (run signoff-13).

=========  ===============================================  =============  ==============================  ===========================================
Trial      Change                                           Setup, hold    Core latest, skews (ns)         Result
                                                            (ns)
=========  ===============================================  =============  ==============================  ===========================================
route-39   wrappers: scan_en deselects the macros, write    +0.747,        not read                        size recovery added buffers, which the
           port sampled flag                                +0.108                                         stage did not expect; stopped, then mended
route-40   port gates open through the core reset net       +0.778,        3.332, 0.459, 0.450, 0.460      ECO round 15 cells, +0.278 ns at 12.0 ns
                                                            +0.103
route-41   scan_en free in shift and in the layout          -              -                               stopped at the hold cell move (scan_en's
                                                                                                           cells have no late arrival); rerun: the
                                                                                                           size recovery took back its whole pass
route-42   ends under 0.65 ns sized up before recovery      -              -                               recovery still taken back; change dropped
route-43   hold cell move judged per corner                 +0.189,        3.337, 0.472, 0.386, 0.453      the reset net reached the gates at the
           (eco-margin-1)                                   +0.075                                         entry too late; hold at a port register
route-44   reset flag register; last repair's hold margin   +0.791,        3.415, 0.480, 0.419, 0.455      ECO round 0 cells; the clock pins' own
           0.08 ns; each SRAM clock pin on a leaf of its    +0.120                                         leaves lengthened the last spans
           own; group buffers from 0.25 ns
route-45   SRAM clock pins back on their registers' leaves  +0.764,        3.397, 0.475, 0.473, 0.465      first stopped with open nets after the
                                                            +0.069                                         padding (mended)
route-46   clkbuf_16 beside the clk_core pin                +0.794,        3.211, 0.448, 0.419, 0.463      one pin at 0.80 ns of slew
                                                            +0.105
route-47   core window 0.15 ns aim, half cells, groups      +0.962,        3.204, 0.358, 0.418, 0.461      recovery taken back; slew 0.94 ns on a
           from 0.15 ns; buffer beside a slow driver        +0.110                                         1.8 mm read bit behind the new buffer
route-48   recovery run again without its finishing step    not read       not read                        6,332 cells sized down; slow drivers still
                                                                                                           buffered beside the driver
route-49   far loads of a slow driver behind a buffer       +0.846,        3.206, 0.359, 0.418, 0.461      every check read passes; ECO round 26
           halfway                                          +0.115                                         cells, +0.346 ns at 12.0 ns; idle
                                                                                                           share 14.2%
route-50   recovery ends counted from 0.60 ns               not read       not read                        recovery taken back as before; dropped
route-51   route-49 without the pin buffer, SRAM leaves of  +0.955,        3.359, 0.414, 0.420, not read   insertion over release 1.3's; two pins
           at most 8 loads                                  +0.131                                         over the slew limit; not taken
=========  ===============================================  =============  ==============================  ===========================================

Route-49 is the candidate of release 1.4; a clean checkout of it gave the
same route stage, line for line (run signoff-15).

2 Causes
--------

The wrappers and ``scan_en`` changed the layout less than their side
effects did. The reset net, which the first version of the reset term took
into the port gates, reaches the gates at the clock entry through the
reset tree and left 0.19 ns of setup at 12.5 ns (route-43), so a flag
register beside the macro, on the sampled flags' path, stands in for it.
Freeing ``scan_en`` in the layout gave its hold cells no late arrival,
which stopped the hold cell move (route-41), and the per-corner move of
run eco-margin-1 removed the cause of the ECO revision's thin margin.

The core clock's latest sink is bank 7's write branch, 3.3 mm long. Its
insertion and the core skew moved by up to 0.1 ns between trials that did
not touch the tree, since sign-off reads the long SRAM spans up to 0.06 ns
later than the flow's extraction. Two changes gave margin against release
1.3's figures: a ``clkbuf_16`` beside the clk_core pin, so that the port
model's ``buf_4`` no longer drives 17 loads with 0.56 ns of transition
(latest sink 3.397 to 3.211 ns), and a core window aimed 0.15 ns short in
half cells with group buffers from 0.15 ns of room (skew 0.448 to
0.358 ns). A leaf of its own for each SRAM clock pin was tried and taken
out: it lengthened the last spans (route-44).

The size recovery is all or nothing: it took back 7,430 resized cells for
one end 0.004 ns under its margin (route-47). It now runs once more
without its finishing step. A slow driver with no larger size, a capture
register's read bit 1.8 mm long, read 0.80 ns; a buffer beside the driver
made it 0.94 ns, and a buffer halfway to the far loads cleared it.

3 Shift constraints on release 1.3's layout
-------------------------------------------

Before the first trial, the shift mode's new constraints were read on
release 1.3's routed layout by sign-off's timing checks (runs shift-1 to
shift-3, on a copy of the configuration). Run shift-2 failed twice: the
constrained check wanted a bound on the paths from ``scan_en`` launched on
one video clock and captured on the other, and the exceptions check found
that a false path through the ``scan_en`` port matched no path, since the
timer finds none through a start port. Bounding clk_rx against clk_tx like
the other crossings, with no hold check, made run shift-3 pass the slack,
electrical, clocks, crossings, sdc, constrained and exceptions checks;
``scan_en`` kept +18.818 ns of setup and +3.449 ns of hold at ss over
8,134 loads, with no chip select gate yet.

4 Not checked
-------------

The trials were read by sign-off's slack, electrical and clocks checks
alone; routing, DRC, LVS, antennas, IR, equivalence and the bench ran only
in the release runs. Route-41, route-42 and route-48 were not read by
sign-off. The idle power check ran on route-49 alone (section 1 of run
signoff-15 gives the release figure).
