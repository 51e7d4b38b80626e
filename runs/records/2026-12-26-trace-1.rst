.. ============================================================================
.. 2026-12-26-trace-1.rst: worst setup path, setup repair, rx FIFO fill
.. ============================================================================

Worst setup path, setup repair and rx FIFO fill
===============================================

Analysis only, with no change to the design. The layout is that of run
signoff-8 (clean checkout of release commit e67beb2, final database and
DEF), timed at ss_100C_1v60 in the func mode with sign-off's SPEF of that
layout, the cell and SRAM Liberty and cut resistances of
``flow/cells.tcl``, the functional SDC and propagated clocks, as
``scripts/clock_report.tcl`` reads them. The earlier layout is that of run
signoff-6 (clean checkout of 789f213, kept with its sign-off folder), whose
every figure equals run signoff-5's: 57,561 placed cells, 14,719 of them
setup repair, setup +1.5236 ns. Timing read in this way agrees with
sign-off's own reports: +0.680 ns against +0.6817 ns on signoff-8 and
+1.52 ns against +1.5236 ns on signoff-6.

1 Worst setup path
------------------

The path ``u_filter.result_q[19]`` to ``u_parser_c.sum_q[8]`` did not fall
from +1.52 ns. In run signoff-5 it had +3.537 ns, and the worst path of that
layout was ``u_builder.done_seq_q[1]`` to ``u_writer.record_addr_q[38]``
(+1.5236 ns in sign-off's ``setup.rpt``). The record of run signoff-7
states the fall wrongly. The path lost 2.86 ns, which the following table
splits. Clock arrivals are as timed, with the 5% late derate on the launch
and the 5% early derate on the capture.

========================================  ===============  ===============
Item (ns, ss_100C_1v60)                   signoff-5, -6    signoff-8
========================================  ===============  ===============
launch clock at result_q[19]/CLK (late)   4.637            3.067
capture clock at sum_q[8]/CLK (early)     4.266            2.685
clock reconvergence credit                0.148            0.000
clock cost (launch - capture - credit)    0.223            0.382
launch clock to Q                         0.857            0.633
hold repair cell                          0                1.102
slew and load repair cells                0                0.781
setup repair cells (rebuilt logic)        4.352            1.170
synthesized logic                         2.776            6.971
library setup time                        0.442            0.469
slack                                     +3.537           +0.680
wire on the path (um)                     889              550
launch to capture flop, Manhattan (um)    130              134
========================================  ===============  ===============

The clock is not the cause. On signoff-8 the launch flop hangs on the
filter's unit branch: the clk_core pin's driver (0.376 ns), a balancing
delay cell ``clkpad211314`` (``clkdlybuf4s50_1``, 1.049 ns) at the head of
the branch, the root gate ``u_filter.u_cg`` (0.336 ns), the trunk
repeater ``clktrunk201223`` with its span (0.526 ns), the tap
``clktrunk201222`` (0.470 ns) and the leaf ``clkbuf_leaf_0_clktrunk199068``
(0.305 ns), 3.067 ns in all. The capture flop hangs on the parser's
branch: the pin (0.340 ns), the root gate ``u_parser_c.u_cg`` (0.432 ns),
``clktrunk201213`` with its span (0.502 ns), the tap ``clktrunk201212``
(0.396 ns), the body group gate ``u_parser_c.u_cg_body`` (0.378 ns) and two
levels of the tree builder (0.351 and 0.282 ns), 2.685 ns in all. Both end
inside the domain's spread at ss (2.859 to 3.314 ns late), and without the
derates they differ by about 0.1 ns. The rest of the 0.382 ns is the 5%
derate on two branches that share nothing beyond the pin, where the tree of
signoff-5 shared six buffer levels (0.148 ns of credit). This is the designed
trunk's accepted skew, and rebalancing would recover at most 0.1 ns.

Distance and fanout are not the cause either. The flops stand 134 um apart
and the path has 550 um of wire. The result bit drives three loads after
its slew buffer (206 um), and the gates after it drive six and nine.

The path is long in logic, and a hold delay sits on it. The bit is
``lk_match`` of the C stream, and with the parser's state it forms the
keep decision, which selects between ``sum_start`` and ``sum_q + hold_q``.
Synthesis put the select ahead of the adder, so keep enters its carry
chain and ripples through five full-adder carries (3.95 ns) to
``sum_q[8]``.
Ahead of all of it, on the result bit's own net, stands the hold delay
cell ``hold207910`` (``dlygate4sd3_1``, 1.102 ns at ss) with the slew
buffer ``load_slew177931`` (``bufbuf_8``, 0.522 ns). The delay serves
one load alone, the scan hop to ``u_filter.entry_q[823]/SCD``, which holds
+0.673 ns at ff_n40C_1v95 and +2.08 ns at ss with the delay in place (the
delay itself takes 0.354 ns at ff). Hold repair placed it at the clock
tree stage (it is in ``4_cts.def``), before the routed balancing put the
1.049 ns delay cell at the head of the filter's branch (it is first in
``5_route.def``). The later launch leaves the delay without a purpose, but
it stays on the shared net and costs every functional load of the bit.

A fix, not made here: give that hop its hold delay on the SCD branch
alone, or resize ``hold207910`` to a plain buffer in an ECO round, since a
round may resize but not remove a cell. About 0.8 to 1.1 ns would return at
ss, with hold on the scan hop to be checked again at ff. Hold repair after
the routed balancing would avoid such delays in a new base layout.

2 Setup repair by net
---------------------

``scripts/repair_classes.py`` reads the final DEF with the cell and macro
LEFs. It takes the setup repair cells as ``scripts/cell_classes.py``
defines them (``rebuffer``, ``split``, ``remap``, ``clone``). Every
buffer and inverter that a layout stage added passes its net through, so
the nets joined by such cells form one group, the net of the synthesized
netlist that they serve. Rebuilt logic (``remap``) stands in the groups
like synthesized logic. A group's drivers and loads are the pins of other
cells and the block's ports, scan data pins aside, because they are loads
in shift alone. A cell takes the class of its group, by the first rule of
the following list that holds.

- scan enable: the group holds the ``scan_en`` port.
- other ports: the group holds another port.
- bank and descriptor wrappers: a driver or load is in ``u_bank[i]`` or
  ``u_desc`` (port and capture registers, wrapper logic) or is a macro pin.
- filter: a driver is in ``u_filter``, directly or through the top level's
  numbered cells (up to eight levels back). The group is the lookup result
  if it reaches a parser or the queue writer (forward through numbered
  cells), the table readback if it reaches another unit, and within the
  unit otherwise.
- band logic: any other group.
- scan chain only: the group's only loads are scan data pins.

The script fails on a missing file, a DEF cut off before the end of its
components, pins or nets, a pin without a direction in the LEFs, a master
without a size, a layout without setup repair cells, or a setup repair cell
on no net. The signoff-8 layout gives the following table.

.. code-block:: text

   repair_classes: class                               cells   area um2  groups  sinks (median)  span um (median)
   repair_classes: ports: scan enable                    536     3618.5       1            8106              5079
   repair_classes: ports: other                          144      808.3      53               1              1016
   repair_classes: bank and descriptor wrappers         3382    18061.1     634               2              1044
   repair_classes: filter: lookup result                  53      361.6      22              21               335
   repair_classes: filter: table readback               3356    20359.5    1042               4              1092
   repair_classes: filter: within the unit               671     3811.2     354               2                97
   repair_classes: band logic                           5511    33230.6    2783               3                98
   repair_classes: scan chain only                        16      123.9       9               0                 0
   repair_classes: setup repair cells                  13669    80374.6

The classes of the two layouts compare as follows.

==================================  ================  ================
Class (cells, area um2)             signoff-6         signoff-8
==================================  ================  ================
ports: scan enable                  485, 3,580        536, 3,619
ports: other                        136, 657          144, 808
bank and descriptor wrappers        3,265, 16,930     3,382, 18,061
filter: lookup result               47, 322           53, 362
filter: table readback              3,336, 19,210     3,356, 20,360
filter: within the unit             817, 4,641        671, 3,811
band logic                          6,610, 39,357     5,511, 33,231
scan chain only                     23, 123           16, 124
setup repair                        14,719, 84,818    13,669, 80,375
==================================  ================  ================

The classes need repair for these reasons.

- Bank and descriptor wrappers: the queue writer's bank address and data
  registers each drive the port registers of all eight banks, 4.4 to
  4.9 mm of span, and each such bit takes 20 to 36 repair cells. The class
  is set by distance.
- Filter table readback: each entry bit of the table runs from the
  filter's region to the configuration unit's register read mux at the
  south middle, 1.09 mm at the median. Distance again.
- Scan enable: the layout leaves ``scan_en`` free so that shift paths get
  hold repair, and the functional SDC gives it 25% of the period as input
  delay, so setup repair buffers its net of 8,106 scan cells over 5 mm.
  Sign-off holds ``scan_en`` at 0 in func and times it at 40 ns in shift,
  so these 536 cells answer no sign-off path at 12.5 ns.
- Band logic and the filter within its unit: short local nets (median
  98 um and 3 loads), sized and buffered along deep logic.
- Filter lookup result: fanout (21 loads at the median over 335 um), a
  small class of 53 cells.
- Other ports: the port budgets of nets that run about 1.0 mm (median)
  between a pin on the outline's edge and its registers.

Neither layout stage repairs for 12.0 ns. Setup repair runs at the base
period of 12.5 ns, without margin at detailed placement and with 0.1 ns at
the clock tree stage (0.05 ns after routing). Of the 13,669 cells, 9,740
were added at detailed placement, with ideal clocks, and 3,929 at the clock
tree stage. The placement pass met 158 failing endpoints (worst -1.019 ns)
and inserted 9,732 buffers while removing 3,195, and its log says that it
sizes paths that met as well. The statement in section 12.1 of the
specification that the setup repair serves the 12.0 ns revision's margin
is not borne out by the flow scripts.

The script failed on three bad inputs made in the build folder.

.. code-block:: text

   repair_classes: FAIL build/trace12/bad/cut.def: cut off, no END of NETS
   repair_classes: FAIL no file build/trace12/bad/none.def
   repair_classes: FAIL pins without a direction in the views: sky130_fd_sc_hd__spare_2 A, sky130_fd_sc_hd__spare_2 Y

The first is the final DEF cut after 60 MB, the third the final DEF with
one repair inverter given a master that no LEF holds.

3 Fill of the rx FIFO (mutant survivor 108)
-------------------------------------------

The read side has no back-pressure. ``pop`` is ``cg_en_q``, not empty and
no ``read_clear``, and the parsers take every word, so the read side
stops only while ``read_clear`` or the core reset holds. The occupancy
that the write side sees is ``write_bin_q`` less the read pointer through
its two-stage synchronizer in clk_rx. An entry written at an rx edge is
seen free again after this round trip:

- the write pointer is sampled by the first core edge after the write
  (within one core period), then passes the second synchronizer stage and
  the late register (two more edges);
- ``empty`` falls, and the pop follows at the next edge if the gate is
  open, or one edge later if ``cg_en_q`` must rise first (the first word
  after a gap);
- the read pointer is sampled by the first rx edge after the pop, and seen
  at the next.

At 12.5 ns the first word of a burst is popped at most 5 x 12.5 = 62.5 ns
after its write, before the fifth rx edge (67.34 ns), so its slot is seen
free at the sixth. Six words can then be in the FIFO as seen by the write
side, and five in steady streaming (pop within 50 ns). At 12.0 ns the
bound is 60 ns and the count the same. ``full`` needs eight, which the
latency alone gives only with a core period above 16.2 ns, and the rate
alone with any core period above the rx period (13.468 ns) on a long
packet. A synchronizer's settling adds only its setup window to the
sampling phase, far inside the 4.84 ns left at 12.5 ns. Neither reset
stalls the read side against a running write side. The rx reset clears the
write side itself. The core reset reaches the write side's clear
(``write_clear``) through a two-stage synchronizer at the same rx edge as
the cleared read pointer, and ``write_clear`` masks ``full`` in the write
enable and the lost-word flag.

A scratch bench, not kept in the repository, ran ``anc_rx_fifo`` of commit
e67beb2 alone in the simulator with the kit's cell models. It drove an EAV and then
back-to-back DC = 255 packets on both streams, one word per clk_rx cycle,
and sampled the occupancy seen by the write side between rx edges. Every
word written was read, except those that a core reset flushed. The runs
gave the following results.

==============================================  =====  =============  ===========  ============
Runs (rx at 13.468 ns)                          Runs   Max occupancy  full cycles  Words lost
==============================================  =====  =============  ===========  ============
core 12.5 ns, 13 start phases, 10,360 words     13     6              0            0
core 12.0 ns, 13 start phases, 10,360 words     13     6              0            0
core 12.5 ns, core reset of 30, 60 and 200 ns   18     6              0            0
at six points in the traffic
core 13.0, 13.4 and 13.45 ns, 1,036 words       12     6              0            0
core 13.468 and 13.5 ns, 1,036 words            8      7              0            0
core 14.0 to 17.0 ns, four packets              24     8              4 a run      4 a run
==============================================  =====  =============  ===========  ============

``full`` cannot be reached with the specification's clocks, a core clock
of 80 or 83.3 MHz against 74.25 MHz on clk_rx, whatever the phase and
whichever reset is pulsed. It is reached only with a core clock slower
than clk_rx (a period above 13.468 ns) and a long packet, outside the
specification.
No test within the specification can kill survivor 108, so it is an
equivalent mutant under the specified clocks. The design is left as it is.

Not checked
-----------

- The port paths of the timing session were left out. Its SDC was read
  before the clocks were propagated, so the port budgets lacked their mean
  arrival reference (``cfg_in_ready`` read -1.75 ns). Sign-off times them
  on this layout and passes.
- Hold on the scan hop without ``hold207910`` was estimated from the
  delay's own figure, not timed.
- Setup repair was classed on signoff-8 and signoff-6 only, not on the ECO
  layout (25 added cells).
- The rx FIFO bench ran the RTL in zero-delay simulation. Metastable
  settling was covered by the latency bound above, not simulated. Whether
  the locked testbench would detect the mutant at a core period above the
  rx period was not tried.
