.. ============================================================================
.. 2026-12-26-eco-margin-1.rst: hold delay cells judged per corner
.. ============================================================================

Hold delay cells judged per corner
==================================

The ECO revision of release 1.3 kept +0.083 ns of setup at 12.0 ns (run
eco-6, +0.374 ns in release 1.2). This run traced its worst path and
changed the route stage's hold cell step. The trial reran the route and
final stages from the clock tree stage database of release 1.3's clean
build (runs signoff-13 and eco-6), in a worktree of commit 43dccb3 with
that change, at 4 threads. ``make eco`` then ran on that base, and both
revisions were read by sign-off's checks listed in section 4.

1 Cause
-------

The worst path runs from ``u_filter.result_q[7]`` to
``u_parser_y.sum_q[8]`` through ``hold139984``, a ``clkdlybuf4s50_1`` on
the filter's lookup result. Each corner was read in a session of its own
with sign-off's parasitics of the ECO database.

.. code-block:: text

   ss, 12.0 ns, setup
     3.088 ^ u_filter.result_q[7]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
     4.043 v hold139984/A (sky130_fd_sc_hd__clkdlybuf4s50_1)
     4.949 v hold139984/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
     4.949 v _2590_/A (sky130_fd_sc_hd__inv_2)
    13.781   data arrival time
    13.864   data required time
     0.083   slack (MET)

   ff, hold, the cell's other load
     1.031 ^ u_filter.result_q[7]$_DFFE_PN0P_/CLK
     1.279 ^ hold139984/A
     1.631 ^ hold139984/X
     1.631 ^ u_filter.entry_q[723]$_DFFE_PN0P_/SCD
     1.071   data required time
     0.560   slack (MET)

The cell drives two loads: ``_2590_``, the first gate of the checksum
path, and the scan input of ``u_filter.entry_q[723]``, the next register
of the chain, 69.5 um west of ``result_q[7]`` in the same row. The scan
hop is what needed it. The launch register hangs on the filter's root gate
(``u_filter.u_cg``), whose branch was padded with ``clkpad142324`` and
``clkpad142325`` after routing; the capture register hangs on the table's
gate (``u_filter.u_cg_table``) with ``clkpad142317``. The following table
gives the latencies and the hold slack of the scan hop without the cell.

==============================  ==================  ==================
Figure                          ss_100C_1v60        ff_n40C_1v95
==============================  ==================  ==================
launch clock at result_q[7]     2.794 ns            1.031 ns
capture clock at entry_q[723]   3.166 ns            1.145 ns
padding on the launch branch    1.124 ns            0.430 ns
padding on the capture branch   0.319 ns            0.097 ns
cell delay on the hold path     0.913 ns            0.352 ns
hold slack with the cell        +1.722 ns           +0.560 ns
hold slack without the cell     +0.809 ns           +0.208 ns
==============================  ==================  ==================

The cell was placed at the clock tree stage (it stands in ``4_cts.def``),
whose hold repair runs before the branches are padded on routed wires. On
that database the hop read +0.221 ns at ff with the cell, about -0.09 ns
without it, so the repair was right there. The padding then moved the
launch 0.33 ns later than the capture at ff, and the cell was no longer
needed at any corner. On the trial layout, where the cell is gone, sign-off
reads +0.840 ns at ss and +0.218 ns at ff on that hop.

The route stage's step after the padding should have taken it out. It
compared each load's worst hold slack over the corners, which is the fast
corner's, with the cell's delay at ss. On sign-off's figures of the final
layout that was 0.889 ns against 1.009 ns for ``_2590_/A``, so the load
stayed, and the scan input stayed with 0.560 ns against 1.009 ns. At its own corner each load has room: the
checksum load keeps +0.50 ns at ff and +1.70 ns at ss without the cell,
and the scan input +0.21 and +0.81 ns. The two groups' latencies did not
differ more at ff than at ss, and the setup-critical load did not need
the cell. The mixed-corner test is the cause, and it acts on every cell of
the clock tree stage's repair.

2 Fix
-----

Each load is now judged at every corner on its own. The route stage
extracts the wires with each corner's rules and reads each SPEF into its
corner. For every input load of a ``hold*`` cell it takes the worst hold
path through the load at each corner and subtracts the cell's delay on
that path. The load moves ahead of the cell only if what is left exceeds
0.15 ns at every corner. No constraint or margin changed, and the last
repair on routed wires still repairs hold with its 0.05 ns margin.

.. code-block:: text

   release 1.3   route: 112 loads moved ahead of hold delay cells, 108 cells left without loads removed
   this run      route: 609 loads moved ahead of hold delay cells, 531 cells left without loads removed
                 route: loads kept behind hold delay cells, by corner: {ss_100C_1v60 0} {tt_025C_1v80 12} {ff_n40C_1v95 300}
   this run      eco: 17 cells added, 0 resized, 0 moved, 0 removed
                 eco: PASS, 17 of 1500 changes, no cell moved over 15.0 um

The last repair on routed wires then added 212 hold cells where moved
loads needed hold again, against 134 in release 1.3, so the layout keeps
345 fewer hold cells in all.

3 Results
---------

The following table compares release 1.3's clean build with the trial.
Sign-off figures come from the checks of section 4. The flow's figures
come from the route stage's log, the ECO round's log and a read of the
final database with each corner extracted by the flow's rules.

==================================================  ================  ================
Figure                                              Release 1.3       This run
==================================================  ================  ================
hold repair cells, base (ECO revision)              837 (852)         492 (508)
placed cells, base (ECO revision)                   45,370 (45,390)   45,031 (45,048)
antenna diodes and pin buffers                      315               326
setup at 12.5 ns, sign-off                          +0.526 ns         +0.782 ns
hold, sign-off                                      +0.086 ns         +0.087 ns
setup at 12.0 ns, ECO revision, sign-off            +0.083 ns         +0.298 ns
result_q[7] to sum_q[8] at 12.0 ns, sign-off        +0.083 ns         +0.970 ns
setup at 12.5 / 12.0 ns, flow's extraction, base    +0.382 / -0.118   +0.573 / +0.073
ECO round: routed setup before and after            -0.107 / -0.060   +0.096 / +0.129
ECO round changes                                   20                17
clock latency and skew (clocks check)               2.924, 0.450 ns   2.928, 0.446 ns
electrical and clocks checks, both revisions        pass              pass
idle and full-load standard-cell power, base        2.901, 20.663 mW  2.890, 20.647 mW
idle share, base                                    14.0%             14.0%
==================================================  ================  ================

The worst path of the ECO revision is now the packer's fit loop
(``u_packer_y.remain_vanc_q[1]`` to ``u_packer_y.plan_cycles_q[4]``,
+0.298 ns at 12.0 ns). Behind the filter path, the next paths kept
+0.299 ns and more in run eco-6. The goal of +0.2 ns is met on this trial. Idle power is unchanged
within the layouts' scatter (2.890 of 20.647 mW, 14.0%).

4 Checks
--------

The trial ran on release 1.3's design, not on the release 1.4 RTL, so its
figures will move with the final layout. Sign-off's slack, electrical,
clocks, equivalence, routing, antenna and placement checks passed on both
revisions, and frozen on the ECO revision. DRC, LVS, the grid, IR, power
and the remaining checks were not run on the trial databases, nor the scan
flush, reset and clock report scripts. The idle power check ran on the
base revision only, with the typical SPEF of this run's slack check.
Loads were judged on the flow's extraction, which read setup about
0.2 ns lower than sign-off here, so a load near the 0.15 ns margin may be
judged otherwise at sign-off. The last repair on routed wires covers such
a load. The route stage was built twice, before and after a comment of
its script was reworded, and gave the same DEF both times.
