.. ============================================================================
.. 2026-12-28-signoff-19.rst: layouts and sign-off of the repaired RTL
.. ============================================================================

Layouts and sign-off of the repaired RTL
========================================

Two defects of the function were repaired in the RTL: a transmit-side
clear let plans made before it reach the transmit FIFOs, and the queue
writer could write a C descriptor ahead of a Y descriptor whose packet
ended first or in the same cycle. The runs ``reset_tx_send`` and
``end_order`` fail on the RTL before the repairs and pass after them
(``tb/README.rst``, section 7). The base and ECO revisions were laid out
again from each repaired RTL with ``make eco`` and signed off with
``make signoff`` and ``make eco-signoff``, each with ``--record``.

First layout (signoff-19, eco-12)
---------------------------------

The first layout, of commit d37444c, held both repairs as first made.
Both revisions gave SIGNOFF PASS, and the project's checks passed but for
idle power, which is now judged at the supported formats.

============================================  ==================================  ==================================
Figure                                        Base, 12.5 ns (signoff-19)          ECO, 12.0 ns (eco-12)
============================================  ==================================  ==================================
verdict                                       SIGNOFF PASS, 30                    SIGNOFF PASS, 31
setup, hold                                   +0.847 ns, +0.123 ns                +0.371 ns, +0.123 ns
core insertion at ss, skew                    2.829 to 3.196 ns, 0.367 ns         same trees
synthesized, placed cells                     35,504, 47,738                      35,504, 47,783 (45 added)
utilization at floorplan, layout              46.06%, 47.86%                      47.87%
IR drop, clock-pin slew at tt, port skew      0.066%, 131 ps, 0.249 ns            0.067%, 131 ps, 0.249 ns
idle share, worst format (1080i59.94)         17.7% (2.464 of 13.906 mW)          17.3% (2.483 of 14.358 mW)
============================================  ==================================  ==================================

A review of the repairs then found that a clear could still let a stale
plan through when the first line event after it was taken in the wake or
start cycle of a line due before it (design review, section 12, M1), and
that a line skipped then counted its descriptors (M2). The line control
now holds a mark for each line due from events before the clear until
that line's load is started or skipped (commit 51411ea). No run of the
testbench reaches that window at the ports; a unit bench sweeps it
(``tb/run_units.sh``).

Final layout (signoff-20, eco-13)
---------------------------------

The layout of commit bfe95b1, whose design is commit 51411ea, was built
from the stages that the line control's change reran (synthesis onwards)
and signed off with ``--record``. Both revisions pass, and the record in
``runs/signoff.csv`` is theirs.

============================================  ==================================  ==================================
Figure                                        Base, 12.5 ns (signoff-20)          ECO, 12.0 ns (eco-13)
============================================  ==================================  ==================================
verdict                                       SIGNOFF PASS, 30                    SIGNOFF PASS, 31
setup, hold                                   +0.728 ns, +0.123 ns                +0.356 ns, +0.123 ns
core insertion at ss, skew                    2.786 to 3.143 ns, 0.356 ns         same trees
rx and tx skew at ss                          0.412 ns, 0.420 ns                  same trees
synthesized, placed cells                     35,104, 46,820                      35,104, 46,865 (45 added)
utilization at floorplan, layout              46.05%, 47.77%                      47.78%
IR drop, clock-pin slew at tt, port skew      0.066%, 130 ps, 0.267 ns            0.067%, 130 ps, 0.267 ns
idle share, worst format (1080i59.94)         18.2% (2.518 of 13.850 mW)          17.7% (2.538 of 14.296 mW)
============================================  ==================================  ==================================

The synthesized count moved from 35,504 to 35,104 cells for three added
registers and their logic, which is synthesis's own scatter on this
design. Setup at 12.0 ns came out 0.015 ns under eco-12's, with the same
45 cells added by the ECO round. The project's checks pass on both revisions (scan flush of
8,167 chain members, four-state reset, clock report, utilization, scan
enable report, repair classes, spare reach with every logic cell within
226.8 um of a group) but for idle power, which misses 15% at 1080i59.94:

.. code-block:: text

   idle_power: 1080i50       4.0%   17.6249   18.4850  17.6593    2.5784    3.6117   2.6197   14.8%
   idle_power: 1080i59.94    4.0%   13.5847   20.2148  13.8499    2.4713    3.6417   2.5181   18.2%
   idle_power: 720p50        4.0%   19.8155   21.1940  19.8706    2.7129    3.5400   2.7460   13.8%
   idle_power: 720p59.94     4.0%   16.1845   23.3764  16.4722    2.5977    3.5907   2.6374   16.0%
   idle_power: worst format 1080i59.94: idle 2.5181 of 13.8499 mW, limit 15%
   idle_power: FAIL idle power 18.2% of full load

Idle at 1080i59.94 rose from 2.464 mW on signoff-19's layout to 2.518 mW
here, with full load within 0.06 mW, which is the scatter between two
layouts of nearly the same netlist. The ``workload`` run's ratio, printed
and not judged, reads 14.3% in the base revision and 14.0% in the ECO
revision.

Metal revision
--------------

``make metal`` on eco-12's database (run metal-4) planned the change from 24
spare cells in 5 groups and stopped at its transition guard: 10 changed nets
over 0.68 ns at ss, worst ``u_filter._03635_`` 2.271 ns, then ``_1729_``
0.993 ns, ``u_filter.entry_q[972]`` 0.992 ns, ``u_filter._03132_`` 0.882 ns,
``_1649_`` 0.795 ns and ``_1730_`` 0.773 ns. On eco-13's database (run
metal-5) the plan took 24 spare cells from 6 groups and the stage stopped at
the same guard: 6 changed nets over 0.68 ns, worst ``u_config._1148_`` 0.933
ns, ``u_filter._03504_`` 0.819 ns, ``_1644_`` 0.786 ns, ``_1731_`` 0.745 ns,
``u_filter._03695_`` 0.712 ns and ``_1649_`` 0.697 ns, with +0.014 ns of
setup at ss on the stage's own extraction. The cause is that of run
signoff-metal-1 (run record signoff-18): the change taps nets that x1 cells
drive from spare groups far beyond the reach that the transition limit
allows behind them.

The metal revision's function checks ran on the patched RTL of commit
d37444c (``make metal-bench``, run metal-bench-2, ``-j 4``): lock, design,
the bench (17 items) and mutants pass, and the faults check catches 34 of 35
faults (5,595 s on a shared machine). The one left,
``flt_default_reset_one``, is listed in ``signoff/pending``: the class
output that it changes is read only with a lookup's result, which reloads
the register at the same edge. The line control's later fix (commit 51411ea)
touches no file of the metal patches, and the check was not run again on it.

CI
--

``.ci/run`` passed from a fresh clone of 8f62012 with an empty HOME in
24 min 51 s (run ci-1), on a machine that also ran the metal revision's
fault runs and two bench jobs (load average 10 to 12 on 15 cores). The
sign-off part, with coverage, took 1,489 s and is the critical path;
the testbench and the layout part finished within it. A fresh clone of 58c0382 passed in 27 min 6 s (run ci-2), while the
idle power checks of both revisions ran beside it; its sign-off part took
1,624 s (bench 496 s, coverage 939 s, mutants to the end). A fresh
clone of 93d80cd passed in 22 min 18 s on an otherwise idle machine (run
ci-3): coverage ended at 388 s, the bench at 755 s and mutants at 1,336 s,
while the testbench (71 s and the unit bench's 30 s) and the layout part
ended within the first minutes. Sign-off's function checks therefore take
14 jobs in ``make ci`` since commit df585ac, and a fresh clone of df585ac
passed in 16 min 51 s on an otherwise idle machine (run ci-4): bench 394 s,
coverage 400 s, mutants to 1,009 s.

Not run
-------

The hand-off views and ``make check-views`` were not run on these
layouts, and no metal layout was signed off.
