.. ============================================================================
.. 2026-12-27-spare-1.rst: spare cell groups, trial layouts
.. ============================================================================

Spare cell groups and the metal revision, trial layouts
=======================================================

Release 1.5 adds spare cell groups to the base layout (specification,
section 18) and proves them with a functional change made in metal on the
ECO revision (section 19). These trials found where the groups can stand
without costing the base layout any of release 1.4's figures, and how the
change fits the spares' timing. Each trial ran from release 1.4's design
in a build folder of its own, copied from the release build up to global
placement. Sign-off ran on trials spare-1 and spare-3 with the
configurations' ``flow_dir`` and ``eco_dir`` pointed at the trial folders
(``-D``), so its record check compared them with release 1.4's figures and
failed on the cell area, which the spares change.

Cause
-----

The first placement put 40 groups over the unit, configuration and video
guides and the channels between banks, before the placement stage's
repair. Legalizing them moved design cells, repair then took a different
course, and the base ended with 44,925 design cells against release 1.4's
44,878, over the release's bound. A net of 66 um from an ``a221oi_4`` in
the filter to its load was routed round a group after the route stage's
one slew pass and read 0.854 ns at sign-off against the 0.75 ns limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst remap148042/A1 0.8543 ns (at most 0.75),
           u_filter._08270_/Y 0.8542 ns (at most 0.75)

Placed at the end of the placement stage into free sites, with the design
held, the groups kept the design's cells in place, but the clock tree
builder then found sites beside its sinks taken. The receive tree moved,
13 input paths took a hold delay cell at the route stage instead of 7, and
their cells switch at the video rate at idle: top-level logic drew 0.293
mW at idle against 0.276 mW, the transmit tree 0.394 against 0.385 mW.
The idle share read 14.2% at sign-off's parasitics, over release 1.4's
13.9% by more than the 0.2 points that the release allows.

Fix
---

The groups are placed at the start of the route stage, after the clock
trees, into free sites with the design held. The placement and clock tree
stages then give release 1.4's databases (trial spare-4's ``4_cts.def``
equals release 1.4's byte for byte), and only the route stage's repairs see
the groups. The route stage also repeats its slew check on the new routes,
up to three passes, and gives a driver at its largest size with near loads a
``buf_4`` beside it. The band was extended from the unit guides' south edge
to the core's south edge, and the edge strips and all ten column channels
were added, after trial spare-3 left 213 logic cells, mostly repair
buffers of long nets south of the unit guides, beyond the reach.

Trials
------

The trials are listed in the following table. Idle shares marked (own)
were read by the idle power check with its own extraction, the others
with sign-off's parasitics.

=========  ==========================================  ======  =======  ======  ============  =========================================
Trial      Groups and placement                        Design  Spares   ECO     Idle share    Result
                                                       cells            round
=========  ==========================================  ======  =======  ======  ============  =========================================
spare-1    40 over guides and inner channels, before   44,925  640      74      14.05%        sign-off FAIL electrical (slew 0.854 ns),
           the placement stage's repair                                                       ECO revision PASS; 95.40% within 230 um
spare-2    spare-1 with the repeated slew check        44,926  640      57                    slew pass 1 buffered 2 drivers, pass 2
                                                                                              found none
spare-3    80 over the band from the guides north,     44,727  1,280    8       14.15%,       sign-off passes but the record check;
           edge strips, ten channels; end of the                                ECO 13.81%    13 input hold cells; 99.52% within 230 um
           placement stage, design held
spare-4    92 over the band's full height and the      44,727  1,472    25      13.94% (own)  clock trees equal to release 1.4's; 100%
           rest; start of the route stage, design                                             within 230 um, at most 225 um
           held
=========  ==========================================  ======  =======  ======  ============  =========================================

Sign-off of trial spare-3 read setup +0.848 ns and hold +0.115 ns at
12.5 ns, and +0.452 ns at 12.0 ns on the ECO revision; the clock report read
a core insertion of 3.102 ns at ss and skews of 0.367, 0.402 and 0.427 ns,
within 0.05 ns of release 1.4's. The idle share alone missed.

Metal revision
--------------

The change was first written with the default taken into each lookup
result register's match and class bits. On trial spare-1's ECO revision
the class bits' inputs, which end the lookup tree, missed setup at 12.0 ns
by up to 0.99 ns once a ``mux2_2`` and the detour to a group stood in front
of them (trial metal-1). With the default beyond the registers instead, the
match output's extra gates put the Y parser's checksum path 0.078 ns short.
The form kept takes the default into the match bit's input, whose path has
room, and holds "default taken" in a register of its own beside each
result register, which widens the class at the output (specification,
section 19.1). On trial spare-1 the new paths then kept +0.65 ns at ss.
The plan takes the match input's logic and the default register from one
group, the nearest to the match register: with the cells taken one by one
from the nearest group that had each, the chain of two groups 150 um apart
put the C port's match input 0.74 ns short.

On trial spare-4's ECO revision (trial metal-2) the plan takes 21 spares
from 5 groups, 51 nets are routed again and 119 nets change their wiring,
on li1 to met4 and their cuts, with via4 and met5 unchanged. The flow's
extraction reads the new paths at +0.32 ns or more at ss and hold at +0.33
ns or more at ff; the worst path of the revision is the ECO revision's,
+0.269 ns.

Not checked
-----------

Trial spare-2 and spare-4 had no sign-off of their own: spare-4's base and
ECO revisions are the flow of the release build, whose sign-off judges them.
The idle share of spare-4's ECO revision was not read.
