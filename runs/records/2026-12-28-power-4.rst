.. ============================================================================
.. 2026-12-28-power-4.rst: idle power at the supported formats
.. ============================================================================

Idle power at the supported formats
===================================

Up to this run the idle power check took the ratio of the ``idle`` and
``workload`` runs. Both bring the program video up with lines of 480 words
and 120 active words, and the received lines are 1,100 words long. That is
154,700 lines a second with 348 HANC words a line, of which the workload
fills most with packets. The formats of the block specification, section
3.1, give 28,125 to 45,000 lines a second and 268 to 708 HANC words a
line, so the workload loaded the block far beyond any real format, and the
ratio of 13.9% read on it in release 1.4 did not stand for a real card.

The check now runs ``power_full`` and ``power_idle`` at each of the four
formats and judges the worst one (block specification, section 11.2, for
the load and the method). Runs power-4 and power-5 are its first runs, on
the base and ECO layouts built from the RTL and flow of commit 435a700
(unchanged up to 3116e5c), with the bench of commit 865a193 and the check
of commit 23d8afb. The layouts stood in the build folder of another
checkout, named LAYOUT below, and were read in place.

==========  ==========================  ===========  ==============================  ===========
Run         Layout                      Core period  Database                        Parasitics
==========  ==========================  ===========  ==============================  ===========
power-4     ``build/flow/6_final``      12.5 ns      6_final.odb md5 87033d5f        own extraction,
                                                     6_final.def md5 0123d267        nominal rules
power-5     ``build/eco/6_final``       12.0 ns      6_final.odb md5 a1a2cec0        own extraction,
                                                     6_final.def md5 648ae574        nominal rules
==========  ==========================  ===========  ==============================  ===========

The commands were::

    BUILD_DIR=LAYOUT/build/flow make idle-power FINAL_STAGE=LAYOUT/build/flow/6_final CORE_PERIOD=12.5
    BUILD_DIR=LAYOUT/build/eco make idle-power FINAL_STAGE=LAYOUT/build/eco/6_final \
        SCRIPTS_BUILD=build/scripts_eco CORE_PERIOD=12.0

``BUILD_DIR`` gives the layout's own folder of views, which this working
tree's build folder did not hold. The first attempt of power-4 stopped on
that (``idle_power: FAIL no file .../flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib``)
after its bench build.

1 Results
---------

All eight runs of the formats and the two reference runs passed on both
netlists, every full-load run with 240 packets received, queued and sent
whole, and no error or drop counted. Every window had activity on all
177,827 pins (177,877 in the ECO revision). The check printed these lines
for the base revision.

.. code-block:: text

   idle_power: format       V = 1  full V=0  full V=1     full  idle V=0  idle V=1     idle   ratio
   idle_power: 1080i50       4.0%   17.6785   18.5714  17.7142    2.5317    3.5140   2.5710   14.5%
   idle_power: 1080i59.94    4.0%   13.6275   20.3152  13.8950    2.4364    3.5504   2.4810   17.9%
   idle_power: 720p50        4.0%   19.8736   21.3082  19.9310    2.6584    3.4456   2.6899   13.5%
   idle_power: 720p59.94     4.0%   16.2352   23.5083  16.5261    2.5555    3.5011   2.5933   15.7%
   idle_power: workload run (480-word program lines, not judged) cells 20.7336 mW
   idle_power: idle run (480-word program lines, not judged) cells 2.8902 mW
   idle_power: worst format 1080i59.94: idle 2.4810 of 13.8950 mW, limit 15%
   idle_power: wall time 370 s
   idle_power: FAIL idle power 17.9% of full load

And these for the ECO revision.

.. code-block:: text

   idle_power: 1080i50       4.0%   18.2412   19.1616  18.2780    2.5503    3.5353   2.5897   14.2%
   idle_power: 1080i59.94    4.0%   14.0712   20.9509  14.3464    2.4570    3.5693   2.5015   17.4%
   idle_power: 720p50        4.0%   20.5012   21.9808  20.5604    2.6788    3.4643   2.7102   13.2%
   idle_power: 720p59.94     4.0%   16.7609   24.2407  17.0601    2.5745    3.5209   2.6124   15.3%
   idle_power: workload run (480-word program lines, not judged) cells 21.3669 mW
   idle_power: idle run (480-word program lines, not judged) cells 2.9060 mW
   idle_power: worst format 1080i59.94: idle 2.5015 of 14.3464 mW, limit 15%
   idle_power: wall time 845 s
   idle_power: FAIL idle power 17.4% of full load

The idle share against the previous measure is given in the following
table.

===================================  ===========  ===========
Measure                              Base         ECO
===================================  ===========  ===========
``idle`` over ``workload``           13.9%        13.6%
worst format, 1080i59.94             17.9%        17.4%
720p59.94                            15.7%        15.3%
1080i50                              14.5%        14.2%
720p50                               13.5%        13.2%
===================================  ===========  ===========

The reference ratio equals the sign-off figure of release 1.5's attempt
(13.93% and 13.60% with sign-off's parasitics, runs signoff-18 and
eco-11), so the check's own extraction does not move it.

2 Cause
-------

Idle power hardly depends on the format (2.44 to 2.66 mW on V = 0 lines).
Full load on V = 0 lines is 10.24 mW plus 0.373 mW for each million HANC
words a second on each stream, within 0.02 mW over the four formats, and
the line rate adds nothing measurable. 1080i59.94 carries 9.0 million
words a second against 16.1 to 25.8 million in the others, so its full
load is the lowest and its share the highest. To meet 15% there, idle
must fall by 0.40 mW (base) or 0.35 mW (ECO) at idle alone, or by 0.47 or
0.41 mW in power that full load shares.

The idle budget of 1080i59.94 (base, frame figures) by what the power
follows is given in the following table.

===============================================================  =========  =====
Part                                                             Idle (mW)  Share
===============================================================  =========  =====
clk_rx and clk_tx trees                                          0.59       24%
merge: port, look-ahead ring and output registers, counters      0.52       21%
rx FIFO: capture of both streams, pointers, synchronizers        0.34       14%
top level: video port buffers and slew repair (about 0.20),      0.31       12%
hold cells and the rest
clk_core free part: roots, free branch, pads                     0.24       10%
tx FIFOs: pointer and reset synchronizers                        0.16       6%
clk_core unit and SRAM branches                                  0.16       6%
line control, packers, writer, builder, parsers, configuration,  0.16       6%
filter, reset synchronizers
all standard cells                                               2.48       100%
===============================================================  =========  =====

About 230 registers are clocked on nearly every cycle at idle and take
0.79 mW of their own (merge 66, rx FIFO 71, tx FIFOs 40, the rest
synchronizers of the core units), 3.5 to 5 uW each. Of the registers named
as synchronizers or Gray pointers, 166 take 0.32 mW.

With ``+no_packets`` (bench of commit 9702e85, built in
``build/analysis``), the idle run at 1080i59.94 on the base layout reads
2.290 mW on V = 0 lines and 2.534 mW on V = 1 lines, 2.30 mW for the
frame and 16.6% of full load. The unmatched packets take 0.18 mW of the
frame figure, 0.15 mW on V = 0 lines and 1.0 mW on V = 1 lines, whose
active area they fill. On V = 1 lines without packets the merge still
takes 0.24 mW more than on V = 0 lines (clk_tx 0.06 mW, merge registers
0.15 mW), because it computes the line CRC over the active area of every
V = 1 line that RUN plans with VANC space, whether or not a VANC packet
comes. At a 4% share that is 0.01 mW of the frame.

3 Candidates
------------

No change was made to the RTL or the flow. The contributors that could be
cut are listed in the following table with an estimate of each. The
estimates are read from the per-instance power of power-4 and have not
been tried.

====  ================================================  =========  ==========  ================================================
Item  Contributor                                       Idle now   Estimate    Reason
                                                        (mW)       (mW)
====  ================================================  =========  ==========  ================================================
a     synchronizers and Gray pointers clocked every     0.32       0.10-0.20   a synchronizer need not sample while its
      cycle (rx FIFO, tx FIFOs, merge, enables)                                source has not moved; needs a wake across the
                                                                               crossing
b     video trees                                       0.59       0.05-0.10   balancing buffers and delay cells that remain
                                                                               after release 1.2 (0.92 to 0.64 mW then)
c     top-level video port buffers and slew repair      0.20       0.05-0.10   shorter port nets with the port registers
                                                                               beside the pins, tried once without gain
d     clk_core free part                                0.24       0.03-0.05   the free branch to the enable registers
e     merge CRC on V = 1 lines without VANC packets     0.01       0.01        load only when a VANC packet is planned
f     unmatched packets' headers                        0.18       none        part of the idle that the requirements define
====  ================================================  =========  ==========  ================================================

Items a to e add up to 0.24 to 0.46 mW, against the 0.40 mW (base) that
the limit asks at idle alone. The limit at 1080i59.94 can be met only if
nearly all of them come at their upper estimate, and each touches the RTL
or the clock tree flow. At 720p59.94 the base revision needs 0.11 mW less
idle to meet 15%.

4 Failing input
---------------

The check was run once on a bench that drops a figure. In a copy of
commit 23d8afb's checkout (``build/demo/checkout``, given as
``BENCH_ROOT``), ``power_idle`` printed no ``power_v1_end_ns`` at
720p59.94. The check stopped as soon as that run ended, 11 min 11 s after
its start with the bench build, and failed as follows (the layout's
folder written LAYOUT, as above).

.. code-block:: text

   idle_power: building the bench on LAYOUT/build/flow/6_final.v in Verilator
   idle_power: parasitics extracted with the nominal calibre rules, through build/scripts_demo/idle_power/tt_025C_1v80.spef
   idle_power: FAIL idle_720p59.94 prints no power_v1_start_ns and power_v1_end_ns, see build/scripts_demo/idle_power/idle_720p59.94.log

5 Not checked
-------------

- Sign-off's own parasitics of these layouts, which did not exist. The
  check's extraction gives the reference ratio of sign-off (section 1).
- The 59.94 Hz formats at their own video clock. The testbench runs every
  format at 74.25 MHz, 0.1% fast for them.
- Other seeds, received lines in other phases against the program, and
  windows longer than two lines. Every line of a window carries the same
  fill, so two lines repeat the pattern.
- SRAM power, which the limit leaves out; its figures are estimates on
  typical-only views (0.70 mW at full load and 0.15 mW at idle at
  1080i59.94).
