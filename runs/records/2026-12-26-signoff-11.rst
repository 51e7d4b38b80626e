.. ============================================================================
.. 2026-12-26-signoff-11.rst: second clean-checkout sign-off of release 1.2
.. ============================================================================

Second sign-off of release 1.2
==============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
1e15203, which carries the fixes of run signoff-10 (slow clock leaves
split, the last repair in four rounds, slow drivers sized up), at 8
threads, with ``make eco`` and ``make eco-signoff`` beside it. The route
stage split 37 leaves and sized up 19 drivers. The run was stopped once
these lines had come:

::

    PASS  electrical   19 of 19 items passed
    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 37 of 55001 loaded nets have no or partial parasitics (unrouted or open?):
                 clksplit_1, clksplit_10, clksplit_11, clksplit_12, clksplit_13 and 32 more
    PASS  slack        42 of 42 items passed

The 37 nets are those of the split leaves, each named like the buffer that
drives it. They were routed (the DEF holds their wires), but sign-off's
parasitics, which map nets and instances by name, lost them. Each new net
is now named apart from its buffer (commit 754c69c). The checks that ran
before the stop (rebuilt, design, size, structure, crossings, placement,
grid, antenna, bench, macros, electrical, slack) passed; the rest were not
run, and no figure of this run is used elsewhere. The ECO revision's round
added 8 cells and its sign-off was stopped with the base's.
