.. ============================================================================
.. README.rst: ECO round of the 12.0 ns revision and its guards
.. ============================================================================

=========================
Alioth-ANC ECO round
=========================

1 Round
=======

``eco.tcl`` runs one timing ECO round of the 12.0 ns revision on the routed
base database (``make eco``). It takes the fill and decap cells out, locks
every other base cell where it stands, repairs on extracted wires and lays
the fill back. Before anything is saved, the result is compared with the
base database, and each rule of the specification's section on the ECO
revision is checked by a guard of its own. A guard that trips prints one
``eco: FAIL`` line. The round then ends with an error and saves no
database, so that make runs it again instead of taking a stale result as
current. A round that trips no guard prints its ``eco: PASS`` line.

The guards are listed in the following table.

=============  =============================================================  =======================================================
Guard          Trips on                                                       Line printed
=============  =============================================================  =======================================================
change budget  more than 1,500 cells added and resized in all                 ``eco: FAIL N cells added or resized, over 1500``
move limit     a base cell moved by more than 15 um (x plus y)                ``eco: FAIL N cells moved over 15.0 um, first ...``
removed cell   a base cell missing after the repair                           ``eco: FAIL N base cells removed, first ...``
macros         an SRAM macro moved, turned or given another master            ``eco: FAIL N macros moved, turned or resized, ...``
block pins     any change to the shapes of a block pin, supply pins included  ``eco: FAIL N block pins moved, first ...``
clock gates    a ``*dlclkp*`` cell moved, turned or resized                   ``eco: FAIL N clock gates moved or resized, ...``
clock trunk    a ``clkroot*`` or ``clktrunk*`` cell moved, turned or resized  ``eco: FAIL N clock trunk cells moved or resized, ...``
no change      no cell added or resized, so that the database is the base's   ``eco: FAIL no cell added or resized, the database ...``
=============  =============================================================  =======================================================

The last guard stops a round that finds nothing to repair: its database
would be the base's own file, which sign-off's frozen check does not take
as a revision of the base. The four before it hold their objects exactly
in place, so a move of one site trips them. The clock-gate guard covers the root gates and the
register group gates alike (66 cells in the base database of section 3).

2 Guard test
============

``make eco-guards`` proves that each guard trips on a bad input. The make
include ``eco/eco.mk`` calls ``guard_test.sh`` with the round's layout
command from ``tools/tools.mk`` at two threads. Each case runs the whole
round, repair included, in its own folder under ``build/eco_guards/`` with
a copy of the views, on a copy of the base database (``base.odb``). When
``ECO_FAULT`` names a case, ``eco.tcl`` sources ``eco_faults.tcl`` right
after the repair and before the changes are counted, and the case breaks
one rule of the round.

The cases are listed in the following table.

================  ==========================================================================  ================
Case              Fault                                                                       Guard expected
================  ==========================================================================  ================
``clean``         none, the round as it stands                                                none (PASS)
``budget``        1,501 ``buf_1`` cells added as loads on the ``test_mode`` port net          change budget
``move``          the first locked logic cell moved 20 um towards the middle of the core      move limit
``remove``        the second locked logic cell deleted                                        removed cell
``macro``         the first macro moved 10 um east, under the move limit                      macros
``macro_turn``    the first macro turned (R0 to MX, else to R0) at the same location          macros
``pin``           the first shape of the first block pin moved 5 um along its edge            block pins
``gate``          the first clock gate moved one site (0.46 um)                               clock gates
``trunk``         the first clock trunk cell moved one site                                   clock trunk
``trunk_resize``  the first clock trunk cell given another size                               clock trunk
``unchanged``     none; the round runs on the ECO revision's own database, which keeps its    no change
                  margins
================  ==========================================================================  ================

A fault case passes only if the round exits with an error, the case's own
``eco: fault`` line shows that the fault was applied (the ``unchanged``
case injects nothing), and the log holds
exactly one verdict line, the FAIL line of the expected guard. The clean
case must exit 0 with the PASS line and no FAIL line. The script prints one
line for each case and exits 1 if any case misses, times out (20 minutes)
or cannot start. The variables below select the inputs.

=================  ===========================  ==========================================
Variable           Default                      Use
=================  ===========================  ==========================================
``GUARD_BASE``     ``build/flow/6_final.odb``   base database, copied to ``base.odb``
``GUARD_SETTLED``  ``build/eco/6_final.odb``    database of the ``unchanged`` case
``GUARD_VIEWS``    ``build/flow/views``         run-time views, copied into each case
``GUARD_DIR``      ``build/eco_guards``         build folder
``GUARD_CASES``    all eleven cases             cases to run
``GUARD_TIMEOUT``  1200                         seconds allowed to one case
=================  ===========================  ==========================================

3 Results
=========

Run eco-guards-1 ran the test at commit fc0621d on a copy of the base
database that the flow had just routed with the designed core clock trunk
(commit c078dbc, file hash beginning ``25b447fc2c4d``). Every case was
caught by its own guard and by no other, as the following lines show.

.. code-block:: text

   guard_test: PASS clean: exit 0, eco: PASS, 0 of 1500 changes, no cell moved over 15.0 um (55 s)
   guard_test: PASS budget: exit 1, eco: FAIL 1501 cells added or resized, over 1500 (53 s)
   guard_test: PASS move: exit 1, eco: FAIL 1 cells moved over 15.0 um, first _3415_ 20.0 um (37 s)
   guard_test: PASS remove: exit 1, eco: FAIL 1 base cells removed, first _3416_ (44 s)
   guard_test: PASS macro: exit 1, eco: FAIL 1 macros moved, turned or resized, first u_bank\[0\].u_ram (moved 10.000 um) (48 s)
   guard_test: PASS macro_turn: exit 1, eco: FAIL 1 macros moved, turned or resized, first u_bank\[0\].u_ram (turned R0 to MX) (60 s)
   guard_test: PASS pin: exit 1, eco: FAIL 1 block pins moved, first cfg_in_data[0] (41 s)
   guard_test: PASS gate: exit 1, eco: FAIL 1 clock gates moved or resized, first u_bank\[0\].u_cg_capture.u_cell (moved 0.460 um) (43 s)
   guard_test: PASS trunk: exit 1, eco: FAIL 1 clock trunk cells moved or resized, first clktrunk202007 (moved 0.460 um) (30 s)
   guard_test: PASS trunk_resize: exit 1, eco: FAIL 1 clock trunk cells moved or resized, first clktrunk202007 (resized sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_8) (29 s)
   guard_test: PASS every case caught by its own guard

The faults that the cases applied were logged by the round as follows.

.. code-block:: text

   eco: fault budget, 1501 buffers added on net test_mode
   eco: fault move, _3415_ moved by (-20.000, 0.000) um, orientation R0 to R0
   eco: fault remove, _3416_ deleted
   eco: fault macro, u_bank\[0\].u_ram moved by (10.000, 0.000) um, orientation R0 to R0
   eco: fault macro_turn, u_bank\[0\].u_ram moved by (0.000, 0.000) um, orientation R0 to MX
   eco: fault pin, cfg_in_data[0] shape on met2 moved 5 um along its edge
   eco: fault gate, u_bank\[0\].u_cg_capture.u_cell moved by (0.460, 0.000) um, orientation R0 to R0
   eco: fault trunk, clktrunk202007 moved by (0.460, 0.000) um, orientation R0 to R0
   eco: fault trunk_resize, clktrunk202007 resized from sky130_fd_sc_hd__clkbuf_16 to sky130_fd_sc_hd__clkbuf_8

Each case took 29 to 60 s with the repair, which kept no change on this
base, so the repair stays in every case. The whole test took 7 min 20 s.

Run eco-guards-2 ran the test with the no-change guard on release 1.4's
base database (clean checkout of commit 8b00d53, file hash beginning
``ae6d430c7858``) and its ECO revision's database for the ``unchanged``
case. Every case was caught by its own guard and by no other.

.. code-block:: text

   guard_test: PASS clean: exit 0, eco: PASS, 54 of 1500 changes, no cell moved over 15.0 um (32 s)
   guard_test: PASS budget: exit 1, eco: FAIL 1555 cells added or resized, over 1500 (28 s)
   guard_test: PASS trunk_resize: exit 1, eco: FAIL 1 clock trunk cells moved or resized, first clktrunk147079 (resized sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_16) (20 s)
   guard_test: PASS unchanged: exit 1, eco: FAIL no cell added or resized, the database would be the base's own (7 s)
   guard_test: PASS every case caught by its own guard

The other seven cases passed with the same lines as in eco-guards-1, the
cell names apart. The ``unchanged`` case first missed because its first
form undid the round's changes with ``remove_buffers``, which cannot take
out the inverter pairs that the repair had added; it now runs the round on
the settled database instead.

The test itself was seen to fail once. In a copy of ``eco/``, ``flow/``
and ``constraints/`` whose ``eco.tcl`` had the block pin guard switched
off, the ``pin`` case passed the round and the script reported the miss.

.. code-block:: text

   guard_test: FAIL pin: exit 0, 1 verdict lines, first: eco: PASS, 0 of 1500 changes, no cell moved over 15.0 um (47 s)
   guard_test: PASS macro_turn: exit 1, eco: FAIL 1 macros moved, turned or resized, first u_bank\[0\].u_ram (turned R0 to MX) (54 s)
   guard_test: FAIL 1 cases not caught as expected

4 Not covered
=============

The following items are not checked by the round's guards.

- The power grid is held only through the block's supply pins (its met5
  straps), which the pin guard compares. The met1 rails and met4 straps are
  not compared with the base.
- Routing is not compared. A guard judges cells and pin shapes only.
- Each case breaks one rule on one object. A round that breaks several
  rules at once prints one FAIL line for each guard that trips, but only
  the first offender of each guard is named.

5 Metal revision sources
========================

The metal revision changes the function of the ECO revision in one place,
``CTRL`` bit 1 (``UNMATCHED_PASS``, interface specification, section 4.4).
The base revision's RTL, reference model and testbench stay as they are, so
the change is carried by the patches of ``eco/metal/``, which make applies to
a copy in ``build/metal/src/``. The patches are listed in the following
table.

=================  ===========================================================================
Patch              Change
=================  ===========================================================================
``rtl.patch``      ``anc_config``: the register ``unmatched_pass_q`` (reset 0, loaded from
                   data bit 1 by a write of ``CTRL``), bit 1 of the ``CTRL`` read and the
                   ``unmatched_pass`` output. ``anc_filter``: the ``unmatched_pass`` input,
                   which sets the match bit of each port's lookup result, and a register
                   per port, ``default_q``, whose "default taken" gives an unmatched packet
                   class 3 at the port's output. ``alioth_anc``: the wire between the two
``model.patch``    reference model: the bit's reset, write and read, and an unmatched packet
                   taken as a pass in class 3 while the bit is set
``tb.patch``       the ``config`` run: read back, writes to other registers, unmatched
                   traffic on both streams with the bit clear and set, class order, a full
                   first open line without and with ``CARRY`` bit 3, a clear of the bit and a
                   core reset, with exact counters after each step
=================  ===========================================================================

The targets of ``eco/metal.mk`` are listed in the following table.

=====================  ======================================================================
Target                 Result
=====================  ======================================================================
``make metal-src``     ``build/metal/src/`` (copies of ``rtl/``, ``model/`` and ``tb/`` with
                       the patches applied) and ``build/metal/design.json``, whose files,
                       bench and model name the copies; redone when the content of a patch
                       or a base source changes
``make metal-bench``   ``signoff run signoff/alioth_anc_metal.toml --only
                       lock,design,bench,mutants,faults`` into ``build/signoff_metal_bench``
``make metal-synth``   the patched RTL synthesized by the base revision's script and
                       run-time views into ``build/metal/synth/alioth_anc.v``
=====================  ======================================================================

Each mutant of the new logic stands as a fault of the metal revision's
sign-off configuration, planted in the copy by ``tests/cases/metal/plant.sh``
from a patch of its own in ``tests/cases/metal/``. Every fault must fail the
bench. The results are in run record metal-bench-1.

6 Metal revision stage
======================

``make metal`` builds the metal revision from the ECO revision's final
database (specification, section 19.2). ``eco/metal/plan.py`` reads the ECO
revision's netlist and DEF and writes ``build/metal/plan.tcl``, the list of
connections that the change makes, with the spares and nets that it found;
``eco/metal/metal.tcl`` applies the plan, routes the changed nets again and
saves the revision's final database, and ``eco/metal/masks.py`` names the
masks whose wiring changed (``build/metal/masks.rpt``). The stage fails, and
saves no database, when a cell is added, removed, moved or resized, when a
signal wire or via lies on met5 or via4, or when an antenna or routing
violation is left.

``make metal-guards`` rewires a copy of the ECO revision's database by the
plan in one case for each guard, with ``METAL_FAULT`` naming a spoiling
step of ``eco/metal/metal_faults.tcl``: ``clean`` must pass, and ``move``
(a spare moved by one site), ``resize`` (a spare's NAND2 taken down to its
x1 size) and ``met5`` (a met5 segment added to a changed net) must each fail
with their own guard. Run metal-guards-1, on trial spare-1's ECO revision,
caught all four as expected, in 40 seconds.

.. code-block:: text

   guard_test: clean caught as expected: metal: PASS, 51 nets rerouted, no cell added, removed, moved or resized
   guard_test: move caught as expected: metal: FAIL 1 cells added, removed, moved or resized, first spare_config_1_nand2_b ...
   guard_test: resize caught as expected: metal: FAIL 1 cells added, removed, moved or resized, first spare_config_1_nand2_b ...
   guard_test: met5 caught as expected: metal: FAIL 1 signal shapes on met5 or via4
   guard_test: PASS, 4 cases

The transition guard came later (trial metal-3). It fails on the metal
revision as the plan now draws it, so the guard test's clean case fails
too until the revision meets the transition limit (specification, section
19.4); the guard's own failure on a bad input is that run.
