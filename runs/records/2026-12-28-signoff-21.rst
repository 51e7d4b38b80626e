.. ============================================================================
.. 2026-12-28-signoff-21.rst: two one-line faults outside sign-off's draw
.. ============================================================================

Two one-line faults outside sign-off's draw
===========================================

Two one-line faults of the RTL passed every test of ``make ci`` on commit
cc99ca6: in ``anc_parser``, an abort that arrives in place of the SDID left
the header position where it was, and in ``anc_merge``, the assignment of
``vanc_cancel`` was removed. Each was made in a copy of the tree and run
through every run of ``tb/run.sh`` (runs mut-1 and mut-2). The RTL is not
changed.

The parser fault is reached only by a packet cut after two ADF words, whose
ADF the TRS completes, so that the abort comes one word after the DID. In
the ``errors`` run the next packet on that stream was the next truncated
one, which was dropped and counted whether the parser stood at the DID or
at the SDID. Each truncated packet of ``errors`` is now followed on its
stream by a kept packet (commit 7e38530). With the fault, that packet is
taken as a header error and lost.

The merge fault cannot change an output. The cancel fires only on a FIFO
head that stays at the head until the next EAV, where both versions clear
the wait. A formal miter of ``anc_merge`` against a copy without the
assignment proves it (run formal-1, commit 4bfda1d; testbench
description, section 9).

================  =======  =====================================================================
Run               Commit   Result
================  =======  =====================================================================
mut-1             7e38530  ``tb/run.sh`` on a copy with the parser fault: ``errors`` fails,
                           ``expected 000, got 040`` at output line 125 Y word 8, and at line
                           152 C; the 24 other runs pass
mut-2             7e38530  ``tb/run.sh`` on a copy with the merge fault: all 25 runs pass
tb-21             7e38530  ``make tb`` on the RTL: all 25 runs pass (``errors`` 1.89 s), unit
                           testbench 496 of 496 cases
formal-1          4bfda1d  ``tb/formal/run.sh``: proof PASS with yices and z3 (k-induction,
                           depth 6), cover PASS, both bad inputs FAIL as required, 39 s in all
signoff-21        7e38530  ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS (30), mutants
                           30 of 30 and control 20 of 20 caught (3 proved equivalent, 2 set
                           aside)
eco-14            7e38530  ``make eco-signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS (31)
ci-5              1a324eb  ``.ci/run`` from a fresh clone with an empty HOME on an otherwise
                           idle machine: pass in 662 s, ``FORMAL PASS`` in its ``make tb``
================  =======  =====================================================================

Runs signoff-21 and eco-14 laid out the base and ECO revisions again from
a fresh build folder (``make eco THREADS=8``), since the build folder of
the earlier runs was gone. Both wrote ``runs/signoff.csv`` with ``--record``,
and the file is unchanged: the 18 figures of each revision equal those of
signoff-20 and eco-13. Setup is +0.728 ns at 12.5 ns and +0.356 ns at
12.0 ns, hold +0.123 ns, with 46,820 and 46,865 placed cells. The project's
own checks after each sign-off pass, except idle power, which reads 18.2%
at 1080i59.94 for the base revision (2.518 of 13.850 mW) and 17.7% for the
ECO revision (2.538 of 14.296 mW), as in signoff-20 and eco-13, and stays
a listed miss.

The following are not checked by these runs. The formal proof covers the
merge's RTL with the tx FIFO represented by the rules of its output
register. Sign-off's mutant check still draws its own mutants and runs only
the twelve runs of ``design.json``. The run ``scan_hold`` still fails at
seed 3, and ``sram_ports`` at 12.0 ns, as before.
