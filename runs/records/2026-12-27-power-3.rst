.. ============================================================================
.. 2026-12-27-power-3.rst: idle power of the core clock's entry, trial layouts
.. ============================================================================

Idle power of the core clock's entry
====================================

Release 1.4 was first attempted with a ``clkbuf_16`` beside the clk_core
pin, which took the core clock's latest sink from 3.337 to 3.397 ns down to
3.206 ns but raised the idle share from 14.0% to 14.2% (runs scan-1 and
signoff-15). These trials look for the idle power that the block spends
on the core clock's entry and on the branches that run at idle, on the
same RTL and netlist (commit bd1e22b), from the placement stage to the
final database.

Each trial ran in a worktree with its flow files and a build folder of its
own, copied from the candidate's build up to global placement. Its idle
share was read by the idle power check (``scripts/idle_power.py``) with
the parasitics that the check extracts itself, since no sign-off ran on
the trials; those figures compare with each other and with release 1.3's
and the candidate's layouts rebuilt on this machine and read the same way,
not with the sign-off figures of the releases. Clock spreads are the
flow's routed extraction at ss (``route.log``).

Cause
-----

On the candidate, read per instance at idle, the free part of the core
clock drew 0.295 mW against 0.241 mW in release 1.3, with the same
extraction. The pin buffer drew 0.048 mW: its output net carried the
fourteen units' gates, two ``clkbuf_16`` roots and the free branch, 17
loads on 274 um of wire, which the chip's driver switched in release 1.3.
The free branch, 41 registers that run at idle, drew 0.165 mW: two
``clkbuf_16`` repeaters (0.055 mW) to a tap at the registers' centroid,
three ``clkbuf_16`` leaves (0.097 mW), and delay cells of about 1.5 ns at
its head (0.015 mW), which the balancing adds because the branch is that
much earlier than the gated branches. The repeaters thus bought delay that
the padding then gave back. The two ``clkbuf_16`` roots of the SRAM gates
drew 0.040 mW each, 0.015 mW of it their own internal power. The rest of
the difference was the size recovery, which was taken back in its first
pass on the candidate and kept 6,332 cells against 7,152 in release 1.3
(input buffers 0.033 against 0.021 mW).

Trials
------

The idle power check read release 1.3 (commit 0b61962) at 2.924 of
20.835 mW, 14.03%, and the candidate at 2.960 of 20.835 mW, 14.21%, with
its own extraction.

=======  =============================================================  =====  ======  ======  ==================================================
Trial    Change against the candidate                                   Idle   Full    Share   Result
                                                                        (mW)   (mW)
=======  =============================================================  =====  ======  ======  ==================================================
idle-1   free branch: a ``clkbuf_4`` beside the roots and eight         2.928  20.781  14.09%  free part 0.293 mW (0.295): eight ``clkbuf_8``
         ``clkbuf_8`` leaves of its own (at most 10 registers within                           draw as much as three ``clkbuf_16``; clk_rx spread
         200 um); video and free leaves tried at ``clkbuf_8`` on                               0.451 ns (flow), over release 1.3's 0.440 ns at
         routed wires                                                                          sign-off; no leaf met 0.19 ns at ``clkbuf_8``
idle-2   idle-1, and no pin buffer: the pin drives a ``clkbuf_16``      2.912  20.769  14.02%  free part 0.263 mW; core clock's latest sink 3.071
         root for the units' gates, ``clkbuf_8`` roots for the SRAM                            ns (flow, candidate 3.161); clk_rx spread 0.441 ns
         gates and the free branch
idle-3   idle-2, free leaves sized by estimated load (seven, one of                            not read; clk_rx and clk_tx spread 0.379 and 0.428
         them ``clkbuf_16``); video windows aimed 0.25 and 0.28 ns                             ns; the size recovery's sizing step ended at 0.641
                                                                                               ns against 0.65 ns and the pass was taken back
                                                                                               twice: no cell recovered
idle-4   idle-2's entry; free branch one ``clkbuf_4`` beside the roots  2.893  20.764  13.93%  free part 0.242 mW; core clock 2.799 to 3.123 ns,
         with the tree builder's leaves; idle-3's windows; recovery                            clk_rx 0.378, clk_tx 0.426 ns (flow); recovery
         run again at higher margins until kept                                                kept at 0.65 ns (0.654 ns left, 7,163 cells); ECO
                                                                                               round at 0.25 ns: 54 cells, +0.260 ns at 12.0 ns
idle-5   idle-4, recovery from 0.70 ns, no trial of the leaves at                              not read; recovery kept at 0.80 ns without its
         ``clkbuf_8``                                                                          finishing step (6,931 cells, 189 buffers); +0.343
                                                                                               ns at 12.0 ns, the ECO round changed nothing and
                                                                                               sign-off's frozen check stopped on the unchanged
                                                                                               database: not taken
=======  =============================================================  =====  ======  ======  ==================================================

The entry of idle-2 takes the pin buffer's stage off the SRAM branches
only: the units' gates sit behind a root of their own, as they sat behind
the pin buffer, so the units' branches keep their delay, and the SRAM
branches end no later than the units'. Their roots were then made
``clkbuf_8``. The free branch of idle-1, eight leaves of its own, saved
nothing, because the registers lie in small groups across the band; the
free branch of idle-4 keeps the tree builder's three leaves and loses the
two repeaters, 0.024 mW. Routed leaves of the video trees and the free
branch were tried at ``clkbuf_8`` in idle-1 and idle-4 at 0.19 ns of slew
at ss; none passed, and the step was left out of idle-5.

Idle-1 and idle-2 spread clk_rx over 0.451 and 0.441 ns where the
candidate had 0.416 ns, against release 1.3's 0.440 ns, so idle-3 aims the
video clocks 0.25 and 0.28 ns short of their latest sinks. The padding's
cells differ from their table delay with their load and the last round is
not measured again, so the window is no bound; the skew is read at
sign-off. The idle cost of the narrower windows was not read on its own.
The recovery of idle-3 found nothing to keep, so idle-4 runs a pass that is
taken back again without its finishing step and then at a margin 0.05 ns
higher.

Idle-4 kept its pass at 0.65 ns with 0.654 ns left, about 0.15 ns at
12.0 ns, and its ECO round, with a setup margin of 0.25 ns for the ECO
revision's 0.2 ns goal, added 54 cells. Idle-5 started the recovery at
0.70 ns instead; the passes at 0.70 and 0.75 ns were taken back, the base
kept +0.343 ns at 12.0 ns, and the ECO round found nothing to repair, so
its database was the base's own file byte for byte, and sign-off of the
ECO revision stopped in the frozen check (``frozen.start is the final
layout itself``). Release 1.4 takes idle-4's flow files with the ECO round
at 0.25 ns.

The flow files of idle-4, run once at 6 threads and once at 8, wrote the
same database (6_final.def md5 542297fe).

Result
------

A clean checkout of idle-4's flow is run signoff-16 (with eco-9), whose
hold of +0.083 ns missed release 1.3's +0.086 ns. Release 1.4 adds a delay
cell to the input paths under 0.13 ns of hold and tries the recovery at
0.65 and 0.70 ns only; its sign-off runs are signoff-17 and eco-10.
