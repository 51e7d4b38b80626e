.. ============================================================================
.. 2026-12-25-signoff-4.rst: the cell fixes for DRC, and what they moved
.. ============================================================================

The cell fixes for DRC, and what they moved
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the working checkout of
commit 1f535e4, with the run-time cell LEF that gives the SET_B contact of
the set-flop scan cells and ``and2_0`` kept out of synthesis and repair
(commit 5f184b1). The netlist changed (35,022 synthesized cells against
34,938), so every stage was rebuilt. The verdict was SIGNOFF FAIL with 26
checks passed; the kit's DRC passed (no ct.1_b, no npc.2).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1578 s
   FAIL  rebuilt      signoff/alioth_anc.sources.toml differs from build/flow/ir_sources.toml
   FAIL  electrical   slew: 6 pins over; worst load_slew225796/A 0.9142 ns (at most 0.75)
   FAIL  clocks       port_skew/func/ss_100C_1v60/clk_core: 0.50982 ns (at most 0.5),
                      u_desc.read_addr_q[3] at 5.643, mean 6.153; 2 of 238 port registers over
   FAIL  antenna      net192694 on met3 at hold226735/A (ratio 751.18, at most 400.00)

Diagnosis
---------

- rebuilt: the core grew by one site (2,911.80 um wide) with the larger
  cells, so the feed points at the strap ends moved.
- electrical: the six pins lie on the test enable's leaves to the root
  gates at the entry (``load_slew`` chains from 300 to 600 um away), since
  the test enable's tree was built before the root gates moved there.
- clocks: the core clock's sinks were 0.20 ns apart after padding on
  placement estimates and 0.97 ns apart on the routed wires; some routed
  clock nets carry up to 2.4 times their estimated capacitance
  (``clknet_0_u_parser_c__003_``: 0.236 pF estimated, 0.352 pF routed).
  The router's clock tree repair undid its round (hold -76 ps).
- antenna: the layout tool's check credits the driver's diffusion to the
  met3 piece at the hold buffer's input, which reaches the driver only
  through met4, and passed the net; OpenROAD's check, as sign-off runs it,
  does not.

Fixes (commit 5ba47fe)
----------------------

The placement stage removes the guides and sets the root gates at the
entry before the buffer trees; the route stage pads the early branches on
extracted wires and repairs limits and hold again; and make runs
OpenROAD's antenna check on the routed stage (``flow/antenna_check.tcl``),
putting a diode at each pin that it lists (``flow/antenna_fix.tcl``).

That check was seen to fail on this run's layout: on its final database,
written back to DEF, it listed ``net192694 hold226735/A`` and
``net192694 u_bank[5].u_ram/csb1``. After the fix script added two diodes
there, it listed no pin. A scratch run of the routed padding on this
layout took the core clock's spread at the slow corner from 0.854 to
0.354 ns in one round; two more rounds added 103 delay cells without
narrowing it, so the stage makes one round.
