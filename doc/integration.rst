.. ============================================================================
.. integration.rst: notes for chip integration of the hardened block
.. ============================================================================

================================
Alioth-ANC integration notes
================================

1 Revisions and views
=====================

Three revisions of the block are built from this repository. The base and
ECO revisions come from the same frozen netlist; the metal revision is the
ECO revision with one functional change made in its metal and via masks
(section 7):

==========  ==========  =====================================================  ========================
Revision    clk_core    Database and GDS                                       Sign-off configuration
==========  ==========  =====================================================  ========================
base        12.5 ns     ``build/flow/6_final.odb``, ``.def``, ``.gds``          ``signoff/alioth_anc.toml``
ECO         12.0 ns     ``build/eco/6_final.odb``, ``.def``, ``.gds``           ``signoff/alioth_anc_eco.toml``
metal       12.0 ns     ``build/metal/6_final.odb``, ``.def``, ``.gds``         ``signoff/alioth_anc_metal.toml``
==========  ==========  =====================================================  ========================

``make handoff`` (base), ``make handoff-eco`` and ``make handoff-metal``
write the views that chip integration reads into ``build/handoff/base``,
``build/handoff/eco`` and ``build/handoff/metal``:

- ``alioth_anc.gds``, the merged layout, with the kit's cell and SRAM
  layouts;
- ``alioth_anc.lef``, an abstract whose occupied layers are blocked over
  the die (signal layers met1 to met4, supply straps on met5);
- ``alioth_anc.v``, the final netlist;
- ``alioth_anc_CORNER.spef`` for ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95, and for each corner the func mode's timing model
  ``alioth_anc_CORNER.lib`` and the shift mode's
  ``alioth_anc_shift_CORNER.lib``, each written in a session that loads
  that corner alone, so that the fast view holds no slow delay;
- the constraints ``alioth_anc_func.sdc``, ``alioth_anc_shift.sdc`` and
  ``alioth_anc_common.sdc``, which they source. The common file sources the
  sign-off command's SDC helper (``at_mean_arrival``) for its port budgets,
  so a chip-level tool without that helper needs the budgets of section 4
  set against its own clock arrivals;
- ``timing_MODE_CORNER.rpt``, setup and hold at each corner in each mode,
  with the worst paths and the limit violators;
- ``ir_VPWR.rpt`` and ``ir_VGND.rpt``, the static IR drop of each rail with
  the workload's activity, and sign-off's own IR summary where sign-off ran
  on that layout;
- ``power.rpt``, standard-cell and SRAM power of the workload and idle runs
  at tt_025C_1v80, with the runs' windows and the budget by clock tree and
  unit;
- ``check_views.rpt``, the check of the LEF and all six Liberty views
  against the final DEF, and of the test arcs of the shift models
  (``scripts/check_views.py``).

The timing models are written from the SDC without its ``buf_4`` driving
cell, so that the chip's own drivers count once, and with the extracted
wires read back through SPEF. The SRAM macros have typical views only, so
every path through them, and their power, are estimates.

2 Outline, pins and supplies
============================

The die is 2,932.04 x 2,205.92 um with the core at 10.12, 10.88 um,
2,911.80 x 2,184.16 um, fixed since run signoff-5. The pins stand on the edges as
follows, on met3 on the west and east edges and met2 on the north and
south edges:

=========  ==============================================================  =======================================
Edge       Pins                                                            Place
=========  ==============================================================  =======================================
west       ``rx_*``, ``clk_rx``, ``rst_rx_n``                              the middle channel of the west banks
east       ``pgm_*``, ``tx_*``, ``clk_tx``, ``rst_tx_n``                   the middle channel of the east banks
south      ``cfg_*``, ``clk_core``, ``rst_core_n``                         within 250 um of the middle
north      ``scan_*``, ``test_mode``                                       over the logic band
=========  ==============================================================  =======================================

The supplies are VPWR and VGND. The block's supply pins are its met5
straps, which the chip grid feeds at their west and east ends; the static
IR drop was judged with those ends as the sources and 3 mW in each SRAM
macro (``signoff/alioth_anc.sources.toml``): 1.20 mV on VGND and 1.17 mV
on VPWR, 0.066% of 1.8 V, against the specification's 3% (run signoff-17).
The SRAM macros connect through their vccd1 and vssd1 pins inside the
block.

3 Clocks
========

The three clocks are mutually asynchronous. Their latency from the port to
the register clock pins, macro clock pins included, was read on the
signed-off base layout of release 1.4 with sign-off's parasitics (run
signoff-17, clock report). The ECO revision has the same trees. Release
1.3's figures are in its commit, 0b61962.

==========  ==================  ==================  ==================
Clock       ss_100C_1v60 (ns)   tt_025C_1v80 (ns)   ff_n40C_1v95 (ns)
==========  ==================  ==================  ==================
clk_core    2.813 to 3.164      1.531 to 1.762      1.010 to 1.167
clk_rx      1.154 to 1.543      0.622 to 0.843      0.412 to 0.562
clk_tx      1.351 to 1.787      0.735 to 0.970      0.480 to 0.638
==========  ==================  ==================  ==================

The figures count from the port, with the ``buf_4`` of the port model
driving it. A chip that balances its own tree against the block should take
these figures, or the timing models, which carry the clock tree delays.

The clk_core pin drives three root buffers and the free branch's first
delay cell beside it, 0.054 pF with their wire at tt_025C_1v80 (the
wire 0.039, 0.036 and 0.033 pF at ss, tt and ff). The video
clock pins drive one root buffer each (0.019 and 0.032 pF). The
chip's clock driver switches that load, about 14 uW at tt and 80 MHz,
outside the block's power figures; up to release 1.3 the pin drove the
entry's 17 cells directly, 0.124 pF, and the release 1.4 candidate drove
one buffer, 0.010 pF. The figures above assume the port model's ``buf_4``;
a weaker driver lengthens every core latency, since its own stage is about
0.3 ns at ss into this load.

4 Port timing
=============

The port budgets of the specification are the limits of sign-off and are
set in ``constraints/alioth_anc_common.sdc`` against the mean arrival of
each clock at its registers. Inputs are driven by a ``buf_4`` and outputs
load 20 fF. In function mode ``scan_en`` and ``test_mode`` are 0. In shift
mode ``test_mode`` is 1, the three resets are held inactive, and
``scan_en`` is timed on each clock with the shift budget (section 5).

The resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain (specification, section 2).

5 Scan test
===========

5.1 Scan enable tree
--------------------

``scan_en`` enters on the north edge and is distributed by a buffer tree
to the SCE pin of every scan flop and to the OR gate on each SRAM port's
chip select. In shift it is timed from the port to every load, with the
port budget of 0 to 10 ns on each clock. The tree's figures are given in
the following table, from ``make scan-enable-report`` on the final
database of the base revision with sign-off's parasitics (run
signoff-17). Insertion counts from the port pin, and the settling margin
is the shift period less the latest insertion.

==========================  ==================  ==================
Figure                      ss_100C_1v60        ff_n40C_1v95
==========================  ==================  ==================
SCE loads, clk_core         7,364               7,364
SCE loads, clk_rx           302                 302
SCE loads, clk_tx           486                 486
chip select OR gates        18                  18
tree cells, levels          808, 21             808, 21
insertion                   3.612 to 10.648 ns  1.278 to 3.603 ns
worst transition            0.538 ns            0.230 ns
setup slack in shift        17.301 ns           25.096 ns
hold slack in shift         3.623 ns            1.255 ns
settling margin in 40 ns    29.352 ns           36.397 ns
==========================  ==================  ==================

The latest loads are the chip select gates of the SRAM ports, whose
``scan_en`` branch runs to the macro edges; the scan flops settle by
8.339 ns at ss.

5.2 Shift-mode timing models
----------------------------

The shift models carry a setup and a hold arc of ``scan_en`` on each clock
and of each ``scan_in`` bit on its chain's clock (chains 0 to 5 on
clk_core, 6 on clk_rx, 7 on clk_tx). Their required times, against the
clock at the block's pin, are given in the following table. Each is the
largest value of the arc's table over input and clock transitions, so a
positive hold is a time after the edge and a negative hold a time before
it. The figures are those of the base revision's hand-off of release 1.4
(clean checkout of commit 329c29e, run release-5, ``check_views.rpt``).

=====================  ========  ===================  ===================  ===================
Port                   Clock     ss_100C_1v60 (ns)    tt_025C_1v80 (ns)    ff_n40C_1v95 (ns)
                                 setup, hold          setup, hold          setup, hold
=====================  ========  ===================  ===================  ===================
``scan_en``            clk_core  8.912, -0.958        4.739, -0.460        2.967, -0.335
``scan_en``            clk_rx    6.733, -3.264        3.660, -1.699        2.238, -1.143
``scan_en``            clk_tx    6.085, -2.375        3.284, -1.237        1.994, -0.860
``scan_in[5:0]``       clk_core  -0.635, 2.149        -0.287, 1.153        -0.177, 0.731
``scan_in[6]``         clk_rx    1.371, -0.245        0.731, -0.087        0.483, -0.108
``scan_in[7]``         clk_tx    1.850, -0.573        0.973, -0.269        0.647, -0.232
=====================  ========  ===================  ===================  ===================

The ``scan_in[5:0]`` row gives the largest of the six bits. The core
chains' first flops are clocked about 2.9 ns after the pin at ss, so their
inputs must be held up to 2.1 ns after the edge at the pin. The port
budgets of section 4 count from the mean clock arrival at the registers,
so the shift row's earliest change (0 ns) already lies after that time. The models
hold ``test_mode`` and the resets constant, as the shift mode does, so
these ports have no arc in them.

6 Known limits
==============

- SRAM timing and power come from typical-only views. The macros'
  address and mask pins are held to the design-wide 0.75 ns transition
  limit in place of their own 0.04 ns, which no sky130hd cell meets; their
  timing at those pins is extrapolated past the tables' index, and a flat
  chip check against the macros' own Liberty will list those pins.
- ``scan_en`` must be 0 in function mode. The func models give it no arc,
  and the shift models hold the settling that test needs (section 5).
- The SRAM macros keep their contents through a scan shift, since
  ``scan_en`` deselects both ports. A write or read request that is in the
  chains at the last shift edge is performed at the capture edge, so
  patterns that must keep the contents load the csb registers with 1
  (specification, section 15).

7 Spare cells and the metal revision
====================================

The base layout holds 92 groups of spare cells, each of two NAND2, two
NOR2, two inverters, a ``buf_2`` and a ``buf_4``, two MUX2, an XOR2, an
AOI21, an OAI21, a ``dfrtp_2`` and an ``sdfrtp_2``, with a ``conb_1`` whose
low output holds every input of the group (specification, section 18).
Every logic cell of the layout lies within 230 um of a group's centre, so a
fix in metal can reach a spare without more than about 0.5 ns of wire at
ss. The spares' outputs are open. They draw only leakage, a few nanowatts in
all, and take 0.24% of the core's area. A spare scan flop is on no chain
until a metal change joins it to one, with its SCE pin on the nearest
``scan_en`` branch.

The metal revision uses 21 of the spares for ``CTRL`` bit 1,
``UNMATCHED_PASS`` (interface specification, section 4.4). Its masks
differ from the ECO revision's only in signal wiring, as listed in the
following table (``build/metal/masks.rpt``, from ``eco/metal/masks.py``).

=============================================  ===========================================
Masks                                          Metal revision against the ECO revision
=============================================  ===========================================
base layers (diffusion, wells, implants,       unchanged: every cell, tap, decap and fill
poly, contacts to li1)                         cell keeps its master, place and orientation
li1                                            changed at the landing pads of the new
                                               contacts to cell pins
mcon, met1, via, met2, via2, met3, via3, met4  changed: the rewired nets and the neighbours
                                               that the router moved
via4, met5                                     unchanged: the supply straps and their vias
=============================================  ===========================================

A chip that takes the metal revision therefore needs new masks from li1 to
met4 with their cuts, and keeps its base masks, via4 and met5. The
metal revision's pins, outline, supply straps and feed points are those of
the ECO revision.

The metal revision is not signed off (specification, section 19.4): its
changed nets miss the transition limit where they tap weak drivers at a
group's distance, so it is not handed off and ``make metal`` stops at its
transition guard. Its three new registers join the leaf clock nets of
their neighbours and read 2.924, 3.016 and 3.024 ns of latency at ss, within
0.02 ns of ``run_q`` and the lookup result registers (run
signoff-metal-1). A chip team that needs the default today sets a filter
entry for each type to pass.
