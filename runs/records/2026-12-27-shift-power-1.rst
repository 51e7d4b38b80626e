.. ============================================================================
.. 2026-12-27-shift-power-1.rst: cell power and static IR drop in scan shift
.. ============================================================================

Power and IR drop in scan shift
===============================

In scan shift all three clocks run at 40 ns, every clock gate is open and
every register takes chain data at each edge, while the wrappers hold the
macros deselected (specification, section 15). Sign-off's IR check uses the
functional workload's activity, so power and IR drop in shift had not been
analysed (design review H15). This run measures both on release 1.4's base
layout (``build/flow/6_final``, 44,878 placed cells, the DEF of run
signoff-17 with md5 dbedb5a5) with the new check
``make shift-power`` (``scripts/shift_power.py`` and ``.tcl``), in a working
tree on commit 56f13c3.

1 Method
--------

The check traces the eight chains as the scan flush does and simulates the
final netlist in the same way: four states, the kit's functional cell
models and the SRAM models, all three clocks on one 40 ns clock,
``scan_en`` and ``test_mode`` at 1 and the resets inactive. Every chain
takes random data of its own. After 1,236 cycles, which fill the longest
chain (1,228 cells), the simulator dumps every net of the flat netlist for
1,024 shift cycles (49,480 to 90,440 ns), and every bit that reaches
``scan_out`` is compared with the data shifted in. OpenROAD then reads the
database, the typical SPEF and the shift constraints, takes each net's
activity from the dump, and computes power at tt_025C_1v80. In the same
session the static drop of VPWR and VGND is analysed as in the hand-off's
IR report, with feed points at the met5 strap ends, the cells at their
shift power and each of the nine macros at 3 mW, the specification's
figure.

Sign-off's typical SPEF in the build folder is older than the final
database and belongs to another layout (45,728 nets against 45,691), and
the check refused it. The parasitics were therefore written by the
hand-off script's typical func session (``flow/handoff.tcl`` with
``STAGE_DIR=build/flow CORNER=tt_025C_1v80 MODE=func``, run as ``make
handoff`` runs it, into ``HANDOFF=build/scripts/shift_power/handoff``),
which extracts with the nominal calibre rules and the project's cut
resistances. The command was::

    make shift-power SHIFT_SPEF=build/scripts/shift_power/handoff/alioth_anc_tt_025C_1v80.spef

The simulation took 16 s and the analysis 15 s.

2 Results
---------

Every chain shifted without a wrong bit. The chain cells' outputs toggled
0.485 to 0.516 times a cycle on average in each chain, and 0.471 times at
the lowest. The check printed these lines.

.. code-block:: text

   shift_power: ANNOTATION 174901 pins from the file, 0 without
   shift_power: chain 0 1228 cells, 1228 with activity from the file, 0.497 output toggles a cycle on average, lowest 0.480
   shift_power: chain 7 486 cells, 486 with activity from the file, 0.516 output toggles a cycle on average, lowest 0.507
   shift_power: standard cells            18.3254    17.5557   0.000881     35.8820
   shift_power: VPWR worst drop 2.76 mV (0.153%) at u_bank\[1\].u_ram/vccd1, mean 1.20 mV, limit 54 mV: pass
   shift_power: VGND worst drop 2.70 mV (0.150%) at u_bank\[5\].u_ram/vssd1, mean 1.19 mV, limit 54 mV: pass
   shift_power: PASS

The power by class is listed in the following table. The classes are the
timer's: the clock tree holds the buffers, inverters and clock gates of the
clock networks, the registers include their clock pins, and the
combinational class holds everything else, the ``scan_en`` tree and the
hold delay cells on scan hops included.

===================  =============  ==============  ============  ==========
Class                Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
===================  =============  ==============  ============  ==========
clock tree           2.949          4.309           0.0007        7.258
registers            11.169         3.249           0.0001        14.417
combinational        4.208          9.998           0.0001        14.207
standard cells       18.325         17.556          0.0009        35.882
SRAM (estimate)      12.006         0               0.151         12.157
===================  =============  ==============  ============  ==========

The following table compares shift with the functional full load of
release 1.4's sign-off. The functional figures were read with sign-off's
own parasitics, the shift figures with the hand-off script's, which differ
by up to 5% on single nets.

==============================  ==========================  ===========================
Figure                          Func, full load             Shift, 40 ns
==============================  ==========================  ===========================
standard-cell power             20.606 mW (signoff-17)      35.882 mW (shift-power-1)
worst static drop               0.066% (signoff-17)         0.153% VPWR, 0.150% VGND
                                                            (shift-power-1)
==============================  ==========================  ===========================

Shift draws 1.7 times the functional full load of cell power, because every
register is clocked at each edge and half of them change, and the logic
that they drive follows. The drop is still 2.76 mV against the 54 mV limit.
The worst pins are macro supply pins, which carry the 3 mW of each macro.
The SRAM figure rests on the macros' typical-only models and is an
estimate. The models give a deselected macro about 1.35 mW at 25 MHz, so
the specification's 3 mW is conservative here.

The check also ran on the ECO revision's database (``FINAL_STAGE=build/eco/6_final``,
``SCRIPTS_BUILD=build/scripts/shift_power_eco``). The ECO sign-off folder
holds no SPEF, and the typical SPEF of the base sign-off folder
(``SPEF_DIR=build/signoff/alioth_anc/parasitics``) was extracted from a
DEF equal to this database's, so it was read: 35.638 mW of standard
cells, drops of 2.75 and 2.69 mV, pass.

3 Failing inputs
----------------

The check was run on a dump of the same bench with ``scan_en`` held at 0,
so that no chain shifts, given as ``SHIFT_ACTIVITY`` (in
``build/scripts/shift_power_bad``). Every bit at ``scan_out`` of that
simulation was wrong or unknown, which the check's own simulation would
have failed, and the dump failed as follows.

.. code-block:: text

   shift_power: chain 0 1228 cells, 1228 with activity from the file, 0.000 output toggles a cycle on average, lowest 0.000
   shift_power: FAIL the activity does not shift chains 0, 1, 2, 3, 4, 5, 6, 7; lowest 0.000 toggles a cycle, chain 0 at u_tx_fifo_y.store[8][8]$_DFFE_PP_

With sign-off's stale SPEF (the default) and with a missing SPEF it
stopped before the simulation.

.. code-block:: text

   shift_power: FAIL build/signoff/alioth_anc/parasitics/tt_025C_1v80.spef is older than build/flow/6_final.odb
   shift_power: FAIL no file build/scripts/shift_power_bad/none.spef

With a copy of the feed points that keeps one point per rail, at the west
end of the lowest strap, and the good dump given as ``SHIFT_ACTIVITY``,
the drop limit failed.

.. code-block:: text

   shift_power: VPWR worst drop 92.49 mV (5.138%) at u_bank\[3\].u_ram/vccd1, mean 79.80 mV, limit 54 mV: FAIL
   shift_power: VGND worst drop 85.00 mV (4.722%) at u_bank\[7\].u_ram/vssd1, mean 72.23 mV, limit 54 mV: FAIL
   shift_power: FAIL static IR drop in shift over the specification's 54 mV: VPWR 92.49 mV, VGND 85.00 mV

The parser of the analysis lines was not driven to fail on a bad input.

4 Not checked
-------------

- The drop is static, from the average power over the window. The drop at
  each shift edge, where all three clocks switch together in this bench,
  was not analysed.
- Random data toggles half the chain cells at each edge. Test patterns
  with another fill may toggle fewer, and capture cycles are not part of
  the run.
- Only the typical corner was read.
- The check is not run by ``make signoff``.
