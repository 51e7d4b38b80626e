.. ============================================================================
.. 2026-12-27-metal-bench-1.rst: function of the metal revision under sign-off
.. ============================================================================

Metal revision function: bench, mutants and faults
===================================================

The metal revision adds ``CTRL.UNMATCHED_PASS`` (interface specification,
section 4.4) to the ECO revision. The RTL, reference model and testbench
changes stand as three patches in ``eco/metal/``, applied by ``make
metal-src`` to a copy in ``build/metal/src/`` (Alioth-ANC ECO round, section 5). This
run checked that copy with sign-off's function groups on the working tree
of commit 46cc09b, with the machine shared with other layout jobs (load
average 10 to 12).

1 What was run
--------------

The following commands were run from the project's root.

.. code-block:: text

   make metal-src
   make metal-synth THREADS=2
   signoff run signoff/alioth_anc_metal.toml --only lock,design,bench -j 4 --out build/signoff_metal_try
   make metal-bench THREADS=4
     signoff run signoff/alioth_anc_metal.toml --only lock,design,bench,mutants,faults -j 4
       --out build/signoff_metal_bench

The ``config`` run of ``design.json`` carries the new checks, so that a
release counts them. It reads the bit back after reset and after writes of
``CTRL`` and of other registers, sends unmatched traffic on both streams with
the bit clear and set (beside matched traffic), places an unmatched packet
behind a later class-2 packet of its line, offers an unmatched packet to a
first open line that two stores have filled to 334 of its 348 HANC words,
with ``CARRY`` 0111b and then 1000b, clears the bit, and resets the core with
the bit set. Every counter is read exactly after each step. The ``idle``
run still runs with the bit at 0.

2 Results
---------

The sign-off checks gave the following results.

=======  ================================================  ==========================================
Check    Result (run)                                      Note
=======  ================================================  ==========================================
lock     pass, 2 of 2 (metal-bench-1)                      base RTL, model, testbench and limits equal
design   pass, 14 of 14 (metal-bench-1)                    ``build/metal/design.json``
bench    pass, 17 of 17 (metal-bench-1)                    twelve runs and ``fifo_full``, 43 s of runs
mutants  pass, 30 of 30 and 20 of 20 (metal-bench-1)       no mutant fell on the new lines
faults   pass, 33 of 33 caught (metal-bench-1)             clean copy passes the bench, 17 of 17
=======  ================================================  ==========================================

The bench runs took 43 s in all, which sign-off notes as over the 40 s that
keeps gate-level simulation and mutants quick. The machine was loaded: the
twelve runs of the base bench took 59.6 s through ``tb/run.sh`` in the same
hour, against 23.1 s recorded in Alioth-ANC testbench, section 7. The new steps add
0.82 ms of simulated time to the ``config`` run (2.81 to 3.63 ms), about
1.2 s at the speed recorded there.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1215 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1631 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: set aside by rule, without proof, and redrawn: 94, 100. ...
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The mutant draw put 55 mutants on the patched RTL: 30 of 30 caught over all
modules, and in control logic 20 caught, 3 proved equivalent and 2 set
aside by rule (94 and 100, the SRAM wrappers' mutants of release 1.4). One
control mutant is caught only by ``fifo_full`` as an extra bench, as in
release 1.4. None of the 55 fell on the lines that the patch adds, so the
faults of section 3 are the evidence for those lines.

3 Faults
--------

Each mutant of the new logic is a ``[[fault]]`` of
``signoff/alioth_anc_metal.toml``, planted in the copy by
``tests/cases/metal/plant.sh`` from its patch in ``tests/cases/metal/``, and
must fail the bench. Sign-off first ran the bench on a clean copy, which
passed 17 of 17, and then each fault in a copy of its own. Every fault was
caught, as the following table shows with the runs that failed.

============================  ========================================================  =======  =====================================================================================================
Fault                         Bug                                                       Result   Failing runs
============================  ========================================================  =======  =====================================================================================================
``cfg_data_bit0``             UNMATCHED_PASS loads data bit 0                           caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``cfg_data_bit2``             UNMATCHED_PASS loads data bit 2                           caught   config
``cfg_data_inverted``         UNMATCHED_PASS loads data bit 1 inverted                  caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``cfg_output_one``            the unmatched_pass output stuck at 1                      caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``cfg_output_zero``           the unmatched_pass output stuck at 0                      caught   config
``cfg_read_inverted``         CTRL bit 1 reads inverted                                 caught   reset_core, config
``cfg_read_one``              CTRL bit 1 reads 1                                        caught   reset_core, config
``cfg_read_swapped``          CTRL bits 1 and 0 read swapped                            caught   config
``cfg_read_zero``             CTRL bit 1 reads 0                                        caught   config
``cfg_reset_lost``            UNMATCHED_PASS loses its reset                            caught   config
``cfg_reset_one``             UNMATCHED_PASS resets to 1                                caught   reset_core, config
``cfg_write_always``          the write condition of UNMATCHED_PASS stuck at 1          caught   config
``cfg_write_any_address``     UNMATCHED_PASS loads on a write to any address            caught   config
``cfg_write_never``           the write condition of UNMATCHED_PASS stuck at 0          caught   config
``cfg_write_other_address``   UNMATCHED_PASS loads on writes to every address but CTRL  caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, rate
``cfg_write_without_go``      UNMATCHED_PASS loads whenever the address is CTRL         caught   config
``flt_class_c_one``           unmatched C packets take class 1                          caught   config
``flt_class_c_two``           unmatched C packets take class 2                          caught   config
``flt_class_inverted``        the unmatched class takes UNMATCHED_PASS inverted         caught   config
``flt_class_select_c_one``    the C port's class select stuck at the table's class      caught   config
``flt_class_select_y_one``    the Y port's class select stuck at the table's class      caught   config
``flt_class_select_zero``     the class select stuck at the unmatched class             caught   workload, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate, queue, vanc
``flt_class_y_one``           unmatched Y packets take class 1                          caught   config
``flt_class_y_two``           unmatched Y packets take class 2                          caught   config
``flt_match_and``             the match term ANDs in UNMATCHED_PASS                     caught   workload, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate, queue, vanc
``flt_match_bit_inverted``    the match term takes UNMATCHED_PASS inverted              caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``flt_match_c_one``           UNMATCHED_PASS stuck at 1 in the C port's match term      caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``flt_match_c_zero``          UNMATCHED_PASS stuck at 0 in the C port's match term      caught   config
``flt_match_found_inverted``  the match term takes the table's match inverted           caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate, queue, vanc
``flt_match_xor``             the match term XORs in UNMATCHED_PASS                     caught   config
``flt_match_y_one``           UNMATCHED_PASS stuck at 1 in the Y port's match term      caught   workload, idle, reset_core, reset_rx, reset_tx, reset_all, config, errors, formats, rate
``flt_match_y_zero``          UNMATCHED_PASS stuck at 0 in the Y port's match term      caught   config
``top_input_zero``            the filter's unmatched_pass input tied to 0               caught   config
============================  ========================================================  =======  =====================================================================================================

The ``config`` run alone catches 20 of the 33. The fault that loads the bit
whenever the address register holds ``CTRL`` (``cfg_write_without_go``)
changes the bit only at the edge after a read's address word, one edge too
late for that read's own response, so it was caught by the second of the
two reads that follow a write elsewhere. The lost reset (``cfg_reset_lost``)
was caught only by the read after the core reset in mid-run, since the
simulator starts the flop at 0.

.. code-block:: text

   PASS  faults       33 of 33 items passed, 4736 s
           note: the project is over 3 GB, so its copies lack 694 built files of over 1 MB; ...
   SIGNOFF PARTIAL alioth_anc_metal (not signed off): 5 passed; not run: coverage, gatesim, ...
   fail run/test=config,seed=1: BENCH FAIL (2 errors), after: ERROR at 2792725.0 ns:
     register 01 read 00000001, expected 00000003..00000003      (cfg_write_without_go)
   fail run/test=config,seed=1: BENCH FAIL (1 errors), after: ERROR at 3504125.0 ns:
     register 01 read 00000002, expected 00000000..00000000      (cfg_reset_lost)

The whole ``make metal-bench`` took 106 min at 4 jobs, most of it in the 34
builds of the faults' copies.

4 Synthesis
-----------

``make metal-synth`` ran the base revision's script on the patched RTL. The
netlist holds ``u_config.unmatched_pass_q`` as a ``dfrtp`` flop, one
register more than the base revision's synthesis, as the following table
shows.

==============================  ======================  ======================
Figure                          Base (build/flow)       Metal (build/metal)
==============================  ======================  ======================
cells                           35,089                  35,389
registers                       8,152                   8,153
area (um2)                      2,825,613               2,826,376
filter cells (``u_filter``)     5,402                   5,735
==============================  ======================  ======================

The filter's cell count moved by 333, more than the OR and the class
select need. Where synthesis spent them was not traced, and the other units
moved by up to 90 cells either way between the two runs. The metal revision itself is wired from spare cells on the ECO
revision's database, so this netlist serves the equivalence check only.

5 Not checked
-------------

- The collision of a ``CTRL`` write with a lookup (interface specification,
  section 5) is not exercised. The bench changes the bit only while the
  receive side is quiet, so the row rests on the RTL as read.
- Gate-level simulation, coverage, equivalence and every layout check were
  not run. The layout part of ``signoff/alioth_anc_metal.toml`` is still to
  be filled.
- The testbench README, which is locked, does not describe the new steps of
  the ``config`` run. They are described in Alioth-ANC ECO round, section
  5, and in this record.

6 Filter change after this run
------------------------------

The run above judged the filter change as first written, with the default
taken into each lookup result register's match and class bits. The spare
cell layout of that form missed setup at 12.0 ns on the class bits, whose
inputs end the lookup tree (trial metal-1, section 19.1 of the
specification), so the filter part of ``eco/metal/rtl.patch`` was rewritten:
the match bit still takes the default with the lookup, and a register per
port (``default_q``) holds "default taken" beside the result register and
widens the class at the port's output. The behaviour at the ports is the
same. The bench's ``config`` run passed on the new form (``signoff run
signoff/alioth_anc_metal.toml --only lock,design,bench``, 17 of 17). The
filter faults were written again for the new lines, with two more for the
new register (``flt_default_found``, its match term taken without
inversion, and ``flt_default_reset_one``, its reset value), 35 faults in
all. Their catch on the new form rests on the metal revision's sign-off,
which runs every fault.
