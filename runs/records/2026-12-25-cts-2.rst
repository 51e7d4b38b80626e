.. ============================================================================
.. 2026-12-25-cts-2.rst: spread guides, reset and scan enable trees, clock trees
.. ============================================================================

Spread guides, reset and scan enable trees, clock trees without guides
======================================================================

Scratch runs from the floorplan of signoff-2 (commit 88b16d7, same netlist),
through global placement, the placement stage, the clock tree stage and a
global route probe, at 4 threads. They decided the layout changes of commit
1630d3c. Figures are at ss_100C_1v60 on placement or global-route
estimates.

Congestion
----------

The placement of signoff-2 packed the band's logic at a guide density of
0.55 into 465 um of the band's 2,184 um height (doc/figures/placed.png of
that run), and global routing was 11,223 tracks over capacity there. With a
guide density of 0.30 and a placement density of 0.45 the logic spans
830 um, and the probe's global route left 205 edges over the adjusted
capacity by 209 tracks, all with free tracks. After the clock tree and
repair of the kept flow: 409 edges, 446 tracks, all with free tracks.

Reset and scan enable
---------------------

At the clock tree stage core reset recovery missed by 2.06 ns: the path
from ``u_rst_core.stable_q`` to ``u_writer.end_q[0]/RESET_B`` ran through
55 buffers of fanout one or two (14.1 ns), which the electrical repair had
grown one limit at a time. ``flow/fanout.tcl`` builds each net with over
300 loads as a tree by bisection, 16 loads a leaf and 6 a branch:

.. code-block:: text

   fanout: _3067_, 331 loads, 42 buffers in 3 levels
   fanout: _3100_, 2258 loads, 340 buffers in 4 levels
   fanout: net56, 8106 loads, 682 buffers in 5 levels

Clock trees
-----------

The latest sinks of the core clock, and which attempt gave them:

===============================================================  ===============  ============
Attempt                                                          core latency     spread
===============================================================  ===============  ============
builder's tree, guides in place (as signoff-2)                   5.69 - 6.46 ns   0.77 ns
core clock split at the entry: root gates on one buffer, other   0.55 - 5.71 ns   5.16 ns
ungated sinks in 18 clusters fed by repeated lines, trees on
each net behind a gate
builder's tree, guides removed before the tree (kept)            4.37 - 4.62 ns   0.25 ns
as kept, slew aim 0.3 ns                                         3.99 - 4.33 ns   0.34 ns
as kept, buffer distance 400 um, skew bound 0.3 ns               4.95 - 5.28 ns   0.33 ns
===============================================================  ===============  ============

Cause: the unit guides were still regions in the database at the clock tree
stage. The first legalization after the root gates were set at the entry
moved cells by up to 1,100 um: each gate went back into its unit's region,
and the tree's and the padding's cells went after them (a delay cell 977 um
from the buffer that it drove, 2.2 ns). With the regions removed the
builder's tree ends 0.25 ns apart before padding.

The split at the entry gave the root gates a latency of 0.55 ns, but the
lines to the far SRAM clusters and the wrappers' gated capture trees ended
at 5.7 ns. The slew aim of 0.3 ns left register clock pins at 294 ps at the
slow corner, which is over the 150 ps at the typical corner that sign-off
allows. The kept tree uses ``clkbuf_8`` and ``clkbuf_16`` with a 0.2 ns slew
aim, and ``flow/clock.tcl`` then pads branches that end over 0.12 ns early
with delay cells at their heads (one cell in this run).

Open
----

The core clock's insertion delay stays over the specification's 3.5 ns at
the slow corner in all three attempts: the path from the entry to the far
SRAM wrappers has 12 to 17 cells of about 0.3 ns each at that corner.
