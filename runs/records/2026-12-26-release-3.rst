.. ============================================================================
.. 2026-12-26-release-3.rst: release bars and hand-off, release 1.2
.. ============================================================================

Release bars and hand-off, release 1.2
======================================

``signoff run signoff/alioth_anc.toml --release --out build/release_base``
and ``signoff run signoff/alioth_anc_eco.toml --release --out
build/release_eco`` on the clean checkout of 754c69c that runs signoff-12
and eco-5 built and recorded, side by side at 8 cores each, with their own
output folders so that the recorded sign-off folders stayed as they were.
A release run runs every check and lets no item stay open.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alioth_anc: 30 passed; not applicable: lock, frozen, levels, faults

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS alioth_anc_eco: 31 passed; not applicable: lock, levels, faults

Both revisions pass the release bars with the figures of signoff-12 and
eco-5, their record checks comparing equal. ``signoff/pending`` holds no
row: the idle power target is met in both revisions (13.8% and 13.5%).

Hand-off
--------

``make handoff handoff-eco`` on the same checkout wrote both revisions'
GDS, LEF abstract, netlist, constraints, SPEF and Liberty view of each
corner (each corner's view in a session of its own), the timing reports of
each mode and corner, the IR reports and the power report, and
``make check-views`` checked the views against the final DEFs:

.. code-block:: text

   check_views: PASS 31 checks
   handoff: power in build/handoff/base/power.rpt, idle target met
   check_views: PASS 31 checks
   handoff: power in build/handoff/eco/power.rpt, idle target met

CI
--

``.ci/run`` on fresh clones, with its own empty HOME, passed in 6 min
27 s on commit e5f0b23 and in 7 min 14 s on commit d2b5faa (lock, design,
bench and mutants through sign-off, the flow through global placement with
its stage checks, both equivalence jobs, the floorplan check and
``signoff run --early``). The commits between them change documents
only.
