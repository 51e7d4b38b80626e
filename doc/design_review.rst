.. ============================================================================
.. design_review.rst: review findings against the plan
.. ============================================================================

==============================
Alioth-ANC design review
==============================

1 Scope
=======

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. A second reading of the plan
added six cases (S1 to S6). Each finding below gives the failing case, its
severity, the fix now in the specification, and the testbench run or layout
run that covers it. A row stays open until that test or run exists and
passes.

2 Findings
==========

The findings are listed in the following table. Runs are the testbench's
``+test=`` names. Status is as of the run named in section 3.

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix                                                 Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
R1     high      16 slots could not hold the 16 target lines plus    Writer accepts 16 lines from the first open line,   bench ``queue``             closed
                 the lines on air, planned and carried (19 lines).   a slot is freed when loaded, carries stay in the
                                                                     packer, banks are rings shared by their lines.
R2     high      A packet still arriving when its line was loaded    Descriptor written after the checksum; a packet     bench ``queue``             closed
                 was lost or sent with stale words.                  whose line has started loading is late (carried
                                                                     or dropped by class).
R3     high      A fixed 256-entry region held two DC = 255 packets  Each bank is one 512-entry ring.                    bench ``queue``             closed
                 while one line has room for four.
R4     medium    A class-0 carry into a full slot was dropped        Carries stay in the packer's candidates and are     bench ``queue``             closed
                 while class-3 packets were placed.                  merged by priority at load.
R5     medium    A 708-word plan ran over SAV after a switch to      The merge never writes over a TRS and discards the  bench ``formats``           closed
                 1080i59.94.                                         rest at SAV; no space until two equal lines.
R6     high      The third word of an entry entered the FIFO 7       A FIFO entry holds a whole bank entry; every word   assertion in the builder,   closed
                 cycles after its read (limit 6).                    enters 5 cycles after its read.                     every run
R7     high      The first host word after a quiet period was lost   cfg_in_ready is low while the configuration         bench ``config``            closed
                 behind a closed clock gate.                         unit's gate is closed.
R8     medium    Audio could land on the line after a switching      Line events carry the line number; a class can be   bench ``vanc``              closed
                 line.                                               held off that line without using its carry.
R9     medium    VANC packets were placed in HANC.                   Descriptors keep their space; VANC planned on       bench ``vanc``              closed
                                                                     vertical blanking lines.
R10    high      Enable flops on the ungated branch were clocked     Enable registers are balanced sinks of the tree.    clock skew at every corner  closed
                 1.8 to 2.4 ns early against a 0.6 ns skew limit.                                                        on the routed layout
R11    high      The outline fitted 17,600 cells, not 37,000.        Outline from the first synthesis with scan flops.   floorplan check             closed
R12    medium    Starting the builder at HANC lost 11 to 14 words,   The builder fills each FIFO one line ahead, with    bench ``workload``,         closed
                 so a 708-word plan ran into SAV.                    end-of-line markers.                                ``formats``
R13    medium    No sky130hd cell meets the macros' 40 ps slew       Strong drivers beside the pins, listed macro pins,  electrical check on the     closed
                 limit on 196 address and mask pins.                 a derived SDC limit.                                routed layout
S1     high      Slots indexed by line number collide at the frame   Slots and banks indexed by a free-running line      bench ``queue``             closed
                 wrap (1,125 is not a multiple of 16).               sequence; line numbers only for blanking rules.
S2     high      The current line's blanking flag planned the next   The next line's VANC flag comes from the frame      bench ``vanc``              closed
                 line, so VANC overwrote picture on line 21.         format and the next line number.
S3     medium    A descriptor written during its slot's load was     The slot closes when its load starts; later         bench ``queue``             closed
                 neither sent nor counted.                           descriptors for that line are late.
S4     high      One domain's reset cleared flops of a running       Assertion and release synchronized in the           bench ``reset_*``,          closed
                 neighbour domain asynchronously.                    neighbour; used as a synchronous clear.             crossing check
S5     high      Idle power came to about 45% of full load, against  Packet words alone cross from clk_rx, so the core   idle power on the final     closed
                 15%, because always-on units dominate.              clock stops between packets; CRC logic runs only    netlist, run signoff-12
                                                                     on changed lines; budget by unit.
S6     high      Inserted VANC left the line CRC wrong.              The merge recomputes CR0 and CR1 on every line      bench ``vanc``              closed
                                                                     whose active area it changed.
=====  ========  ==================================================  ==================================================  ==========================  ========

3 Status
========

The bench rows were closed by the twelve testbench runs, which all pass in
Verilator on the RTL of commit 2489e9a (``tb/run.sh``, and sign-off's bench,
coverage and mutants checks on the same bench). R6 is the assertion
``read_to_fifo_latency`` in the builder, which every run evaluates and which
was seen to fail on a builder with its mark stage one cycle early. R11 is
closed by the floorplan check, which reads 46.01% utilization at the
floorplan (``make check-floorplan``).

R10 and R13 are closed by the whole sign-off run signoff-5 on the routed
layout of commit 5ba47fe (``runs/``), and S5 by run signoff-12:

- R10: the clock report reads a core clock skew of 0.397 ns at
  ss_100C_1v60, 0.255 ns at tt_025C_1v80 and 0.174 ns at ff_n40C_1v95 in
  both modes, the twelve enable registers and eighteen macro clock pins
  included (signoff-1: 1.20 ns; signoff-2: 2.26 ns). The skew came down
  once the unit guides were removed before the tree and the early branches
  were padded on placement estimates and again on extracted wires. The
  same report read an insertion delay of 4.865 ns at ss_100C_1v60 against
  the specification's 3.5 ns; with the designed trunk of section 14 it
  reads 3.314 ns and a skew of 0.455 ns at ss, 0.277 ns at tt and 0.180 ns
  at ff (run signoff-7).
- R13: the electrical check passes, with the listed SRAM address and mask
  pins held to the SDC's limit and no other pin over 0.75 ns (signoff-1:
  325 pins over).
- S5: the idle power check reads 17.3% of full-load standard-cell power on
  the routed layout of release 1.1 (run signoff-9; section 5, D18), against
  15%. It read 22.1% on the routed layout of signoff-7, after the SRAM port
  gates moved to the clock entry (31.8% in signoff-5, 32.3% in signoff-2). The
  register group gates of section 11.1 of the specification took it from
  47.0% to 30.3% at the clock tree stage. At idle the free core clock tree
  takes 3.14 mW, the clk_tx and clk_rx trees 0.82 and 0.63 mW and the
  video-rate registers of the merge and the rx FIFO 0.67 and 0.56 mW
  (signoff-3), so the video path alone is about 12% of full load. Release
  1.2 reads 13.8% (run signoff-12, section 7, E17): the video logic
  stands beside its pins, the video trees need no group buffers, and a
  deleted packet's body no longer crosses the rx FIFO. Those figures took
  the ``workload`` run, whose packet load is three to five times that of
  any supported format, as full load. Judged at each supported format
  (specification, section 11.2), idle reads 18.2% of full load at
  1080i59.94 in the base revision (run signoff-20), so the limit is not
  met.

4 Review of the clock distribution change
=========================================

The change of section 11 and 14 of the specification (SRAM port and
capture gates at the clock entry driving the macros' clock pins, the filter
table's gate beside its root gate, and the designed trunk) was reviewed
before its layout was signed off, by a reader who had only the requirements
and the changed sections of the specification. The reader worked the cases
that the closure change named and reported thirteen findings, listed in the
following table with the run or check that covers each. Runs signoff-7 and
eco-2 are the sign-off runs of the base and ECO revisions on the layout of
this change (``runs/``).

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
C1     medium    An SRAM port gate's enable crosses up to 3.3 mm     The latch's setup and hold are timed as clock       sign-off slack, both        closed
                 from late registers to an early gate; setup at      gating checks at every corner; no exception         revisions, all corners
                 12.0 ns and hold not shown.                         applies to any enable. The clock report counts no
                                                                     gate pin as a sink.
C2     minor     Section 11.1 left out the read port's third edge.   Text corrected: each port sees k + 1 and k + 2,     specification 11.1          closed
                                                                     the read port also k + 3.
C3     medium    The macro drives dout after its falling edge; the   The capture paths are timed by sign-off with the    sign-off slack              closed
                 half-cycle path and the pulse width at the macro    SRAM arcs derated 10% late; pulse width 4.80 ns
                 pins were not shown.                                and minimum period 10.54 ns of slack at the macro
                                                                     clock pins at ss. The macros' views are typical
                                                                     only, so the figures are estimates.
C4     medium    A read one cycle after a write to the same          Write and read sample a full cycle apart; the two   clock report, sign-off      closed
                 address now has its two ports on separate           branches end within the 0.6 ns skew limit, far      slack
                 branches.                                           inside the cycle.
C5     medium    The write port's clock stops low after the edge     Fixed in release 1.4: a sampled flag gives the      bench sram_ports, run       closed
                 that samples a write, with csb held low inside the  write port one more edge, at which the macro        signoff-15
                 macro.                                              samples csb high, and a reset flag keeps both port
                                                                     gates open through a core reset (specification,
                                                                     section 11.1).
C6     serious   Port registers that reset synchronously would stay  csb, mask and the sampled flags reset               four-state reset check,     closed
                 unknown behind a closed gate, and a csb low at      asynchronously. Up to release 1.3 the gates stayed  bench reset_* and
                 power-up could write the macro.                     closed through reset, so the macros saw no edge;    sram_ports
                                                                     from release 1.4 a reset flag keeps both port
                                                                     gates open through the reset and the first edge
                                                                     after it, so each macro samples csb high (case
                                                                     C5).
C7     medium    In shift every gate is open; the macros take        Fixed in release 1.4: scan_en deselects both ports  bench scan_hold, scan       closed
                 random writes, and the same-address assertion can   of every macro (specification, section 15). The     flush (run signoff-15)
                 fire in a scan simulation.                          scan flush loads every macro, shifts every chain
                                                                     through its full length with random data and finds
                                                                     the contents unchanged; it fails on release 1.3's
                                                                     netlist (9 of 9 macros changed).
C8     medium    A macro pin and its port registers sit on           Setup and hold at the macro pins are timed at       sign-off slack              closed
                 different leaves of one branch.                     every corner; the macro hold figures are
                                                                     typical-only estimates.
C9     medium    Branches balanced at ss only may spread at ff,      Skew and hold read at every corner on the routed    clock report, sign-off      closed
                 where delay cells and long wires scale apart.       layout.                                             slack
C10    serious   Idle power is over 15% with the change too.         Budget by unit and tree on the routed layout; the   idle power check, run       closed
                                                                     video path alone took about 12%. Release 1.2 meets  signoff-12
                                                                     15% (13.8%, 2.91 of 21.06 mW).
C11    medium    The insertion margin is under 0.2 ns and a span     Per-branch latency from the final sign-off run;     clock report                closed
                 split after routing costs a stage.                  insertion is measured at the register pins from
                                                                     the pin model's driver.
C12    medium    At 12.0 ns the enable and half-cycle paths lose     The ECO round on the routed base database, signed   run eco-2                   closed
                 margin with the clock fixed.                        off at 12.0 ns.
C13    medium    The first spans load the supply at the entry.       Static IR drop judged on the whole grid with        sign-off ir                 closed
                                                                     3 mW in each macro.
=====  ========  ==================================================  ==================================================  ==========================  ========


5 Review of the floorplan change of release 1.1
===============================================

The floorplan and clock distribution change of release 1.1 (sections 11,
12.2 and 14 of the specification) was reviewed before its first layout by
a reader who had only the requirements and those sections. The sections
then placed the video registers in the rows of the middle channels and in a
strip at the band's edge. The reader worked the six cases that the power
change named and one more, and reported eighteen findings. The first trial
layout (run route-12) bore out D1, D4 and D7 in another form: spread along
the channel, the video nets took more repair power than the trees saved.
The video logic therefore stands whole in strips at the band's edges, and
the middle channels keep the contents they had in release 1.0. The
findings are listed in the following table with the answer and the run
that covers each. Run signoff-9 is the sign-off run of the base revision of
release 1.1 and eco-4 that of its ECO revision (``runs/``).

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
D1     serious   The middle channel's tracks, already taken by the   The video logic left the channel; the rx FIFO's     runs route-12 and           closed
                 write-port nets and trunk spans, cannot also carry  entries and read side stand together at the band's  signoff-9 (routing,
                 the rx FIFO's entries to a read mux in the band.    edge.                                               DRC)
D2     moderate  Straps cut at the keep-outs leave the channel's     No video cells stand in the channel's rows. The     sign-off ir, run            closed
                 rows fed from one end.                              grid is that of release 1.0.                        signoff-9
D3     minor     Row segments cut by the keep-outs need their own    Taps are inserted after the rows are cut, as in     sign-off DRC, run           closed
                 taps.                                               release 1.0.                                        signoff-9
D4     moderate  Soft blockages in the channels would push the       The guides lie in the band, outside the             run route-15, global        closed
                 video groups out, and the east group needs more     blockages; each is sized for 50% (section 12.2).    placement log
                 area than its channel gives.
D5     moderate  The middle channel faces the write ports of banks   As in release 1.0; the rx capture registers and     sign-off slack at the       closed
                 1 and 2, whose clock and chip select sit at the     the clk_rx root left that end.                      macro pins, run signoff-9
                 channel's core-edge end with the rx pins.
D6     moderate  The bank orientations' order and the port facing    Section 12.2 states the order and the ports that    specification 12.2,         closed
                 each channel were not stated.                       face each channel.                                  floorplan check
D7     moderate  The video guides covered the rows that the write    The video guides left the channel.                  run route-15                closed
                 port registers need.
D8     moderate  rx FIFO entries far from the read register          The rx FIFO stands whole in one strip, the tx       sign-off slack of the       closed
                 lengthen the crossing's data path against its       FIFOs' output registers beside their storage.       crossing bounds, signoff-9
                 bound.
D9     moderate  A Gray pointer to a synchronizer at the entry runs  Each pointer has one synchronizer, whose output     sign-off crossings, slack   closed
                 2 mm; separate synchronizers for the enable and     feeds both the enable register and the read side.   of the crossing bounds
                 the read side could disagree.                       The bus is held to the crossing bound of section
                                                                     2.
D10    moderate  The short free branch needs padding that runs at    Measured: the free branch takes 0.26 mW at idle,    clock report at every       closed
                 idle, and delay cells scale apart from wires at     delay cells included; skew is read at every         corner, idle power check
                 ff.                                                 corner.
D11    moderate  The clock entry becomes a congestion spot.          Judged on the routed layout.                        run signoff-9 (routing,     closed
                                                                                                                         DRC)
D12    moderate  Chains 6 and 7 link padded and gated branches;      Hold is repaired with scan_en free, so shift paths  sign-off hold in shift at   closed
                 shift hold at ff.                                   are repaired with the functional ones.              ff, scan flush
D13    minor     Chains zigzag through the channel; hold cells on    The chains stay in the band-edge strips. Hold       idle power budget           closed
                 Q-to-SI nets toggle at idle.                        cells are counted in the idle budget.
D14    serious   Input hold is not checked if the maximum input      The SDC sets a minimum input delay of 0 against     sign-off hold at ff on      closed
                 delay also stands as the minimum; a realistic       the mean clock arrival, so hold on every input      input paths, port skew,
                 minimum fails with short wires.                     path is timed at every corner, and sign-off holds   run signoff-9
                                                                     the port registers within 300 ps of the mean.
D15    moderate  Output hold rests on clock-to-output alone.         A minimum output delay of 0 is set and timed at     sign-off output hold,       closed
                                                                     every corner.                                       run signoff-9
D16    serious   A span split after routing adds a stage and takes   Spans are split for slew only (section 14.1); the   clock report at ss,         closed
                 bank 3's write branch to about 3.48 ns.             split had taken bank 3 to 3.49 ns (run route-16).   run signoff-9
D17    moderate  Write spans run beside video nets; crosstalk is     The video registers left the channel, but the       none                        open
                 not checked.                                        video port nets still run beside the spans, as in
                                                                     release 1.0. Sign-off has no crosstalk check.
D18    serious   The candidates also cut full-load power, so 15%     Section 11.2 gives full load beside idle at each    idle power check, runs      open
                 needs more than 1.63 mW, and the expected savings   supported format. At the worst, 1080i59.94, idle    signoff-20 and eco-13
                 leave the share near 18%.                           is 18.2% of full load in the base revision and
                                                                     17.7% in the ECO revision (runs signoff-20 and
                                                                     eco-13), over the limit.
=====  ========  ==================================================  ==================================================  ==========================  ========

6 Findings on release 1.0
=========================

Three findings were raised on the released design of release 1.0 and
traced on its signed-off layout (run trace-1). They are listed in the
following table.

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
F1     moderate  The worst setup path, ``u_filter.result_q[19]`` to  Traced: the path had +3.54 ns on the layout of      runs trace-1, signoff-9     closed
                 ``u_parser_c.sum_q[8]``, fell to +0.68 ns           signoff-5 (its +1.52 ns was another path). A hold
                 (signoff-7), blamed on the new clock arrivals.      delay cell of 1.10 ns, placed at the tree stage
                                                                     for a scan hop, sits on the result bit's own net
                                                                     and is no longer needed after the routed
                                                                     balancing; the clock skew between the two branches
                                                                     costs 0.16 ns more and is the trunk's accepted
                                                                     skew. Release 1.1 moves every load with hold room
                                                                     back ahead of its delay cell (specification,
                                                                     section 12.1). Its worst setup path is
                                                                     ``u_rx_fifo.flush_q`` to ``u_parser_y.sum_q[8]``
                                                                     at +0.367 ns, whose delay cell that path needs.
F2     minor     Setup repair is the largest class of added cells    Broken down by the nets it buffers in section       run trace-1                 closed
                 (13,669 of 56,137).                                 12.1 (``scripts/repair_classes.py``).
F3     moderate  Mutant survivor 108 (the ``write_bin_q[2:0] ==      ``full`` cannot be reached at the specification's   bench ``fifo_full``, run    closed
                 read_bin_sync[2:0]`` term of ``u_rx_fifo.full``     clocks, since the read side pops every cycle. Run   signoff-15 (mutants)
                 stuck at 0) survives because no run fills the rx    ``fifo_full`` fills it with a 15 ns core clock and
                 FIFO.                                               checks the FIFO's behaviour at full
                                                                     (specification, section 4.2); it fails with the
                                                                     term held at 0. Sign-off's bench may list twelve
                                                                     runs, so the sign-off configurations run it as an
                                                                     extra bench run, and the mutant check caught every
                                                                     mutant of both draws (run signoff-15). At
                                                                     ``--release`` only the design's twelve runs count,
                                                                     and there the term stays a survivor.
=====  ========  ==================================================  ==================================================  ==========================  ========

7 Review of the floorplan change of release 1.2
===============================================

The floorplan change of release 1.2 (sections 11, 12, 13 and 14 of the
specification, with the two ways of section 12.2) was reviewed before its
first layout by a reader who had only the requirements and those sections.
The reader worked the seven cases that the power change named through both
ways and one case of its own, and reported eighteen findings, five of them
serious; the reader expected way a to be the better. Both ways were then
built to the clock tree stage and globally routed (run floorplan-1), and
way a was taken (section 12.4). The findings are listed in the following
table with the answer and the run that covers each. Run signoff-12 is the
sign-off run of the base revision of release 1.2 and eco-5 that of its
ECO revision; the trial layouts route-25 to route-31 are in run record
power-2 (``runs/``).

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
E1     serious   Way b: the capture channels keep 21 and 14 um of    Way a was taken; its capture channels are those of  run floorplan-1             closed
                 rows for 64 capture registers a column, their       release 1.1 (49 and 42 um of rows).
                 leaves and buffers; registers pushed from their
                 pins lose the half-cycle read path.
E2     moderate  Way b: the south and north margins keep 9 and 22    Way a was taken; its margins are those of release   run floorplan-1             closed
                 um of rows for the write port registers of banks    1.1.
                 0, 3, 4 and 7.
E3     serious   Way b: the video groups fill the middle channel's   Way a was taken; its video groups stand between     run floorplan-1             closed
                 rows where the write port registers of banks 1, 2,  the core edge and the columns' keep-outs.
                 5 and 6 stand.
E4     moderate  Way a: the east group (212 um tall) covers the      The guides are inclusive: the pin registers are     runs route-25 to route-28,  closed
                 outer clock and chip select pins of banks 5 and 6,  set in front of their pins before placement and     signoff-12 (clocks,
                 so the trunk's taps and the csb registers fall      the taps after it, and the group keeps 50%. The     electrical, routing)
                 inside it.                                          routed layouts place every cell legally and the
                                                                     bank branches meet slew and insertion.
E5     minor     The straps shift against the moved macros, which    The grid is built over the placed macros as         run signoff-12 (grid, DRC,  closed
                 changes their supply vias, and the far macros add   before; sign-off checks it and the drop.            IR)
                 drop.
E6     serious   The core clock keeps 0.238 ns of insertion margin,  The first way a layout reached 3.463 ns at ss: not  runs route-25, route-26,    closed
                 less than one mid-span repeater.                    a span but the receive strip, 30 um wide and 780    signoff-12 (clock report)
                                                                     um tall, whose parsers' branches set the padding's
                                                                     aim. Strips are now at least 60 um wide and only
                                                                     as tall as their cells take (section 12.2), and
                                                                     the bank branches are 140 um shorter; the release
                                                                     reads 3.420 ns.
E7     minor     Way a: the open rows of the edge strips can draw    Soft blockages cover the bank columns and the edge  layout picture of           closed
                 unguided repair cells away from their loads.        strips outside the video groups and the strips      signoff-12
                                                                     beside the keep-outs, as before.
E8     minor     Way b: the congestion moves into the channels and   Way a was taken.                                    run floorplan-1             closed
                 margins.
E9     serious   The rx FIFO's read pointer, read mux and core-side  The chosen word is registered on the core side      runs route-25 to route-28,  closed
                 registers now cross the column twice, about 1.7     before the parsers see it, and the read mux stands  signoff-12 (slack), eco-5
                 mm; a path into the parsers could lose the +0.367   beside the entries. Worst setup at 12.5 ns is
                 ns of release 1.1 and the ECO's +0.285 ns.          positive on every trial layout and at sign-off,
                                                                     and the ECO revision meets 12.0 ns.
E10    moderate  Way b returns the units to release 1.0's spread,    Way a was taken; the ECO revision is rebuilt on     runs floorplan-1, eco-5     closed
                 where the worst path and the ECO margin were not    its routed base.
                 measured; the ECO must be redone.
E11    moderate  The pointers and chosen words of both FIFOs cross   Each crossing bus is held to the bound of section   run signoff-12 (crossings,  closed
                 0.7 to 0.85 mm of column before their receiving     2 by the SDC, and sign-off's crossing check         slack)
                 registers.                                          passes; the synchronizers stand beside the
                                                                     receiving side.
E12    minor     Video port budgets and hold at ff with short port   A minimum input and output delay of 0 against the   run signoff-12 (slack,      closed
                 nets.                                               mean arrival is timed at every corner; sign-off     clocks)
                                                                     holds the port registers within 0.5 ns of the
                                                                     mean.
E13    moderate  Balancing the video trees only as far as the skew   The video gates hang one level above the register   runs route-27, route-28,    closed
                 limit needs raises hold risk at ff and adds hold    leaves, and the trees are padded to 0.3 ns short    signoff-12 (slack, clock
                 cells at idle.                                      of their latest: they end within 0.42 and 0.46 ns   report)
                                                                     at ss (0.6 ns allowed); hold is repaired after the
                                                                     balancing and met at every corner.
E14    moderate  A chain hop from a video register to a core         No chain crosses a clock domain (section 15):       scan flush, sign-off hold   closed
                 register needs twice the hold delay with the        chains 6 and 7 hold only clk_rx and clk_tx          in shift
                 shorter video trees.                                registers.
E15    moderate  The csb registers of banks 1, 2, 5 and 6 beside     The csb registers are core registers in the chains  run signoff-12 (antenna)    closed
                 the video groups, with long scan hops that break    of their own region; the antenna repair puts a
                 the antenna rule.                                   buffer beside any listed macro pin (section 12.3).
E16    minor     The scan ports are on the north edge, 1.1 mm from   The chains start and end there as before; each      runs route-25, route-28,    closed
                 the video chains.                                   chain now ends on a register behind a clock gate,   idle power check
                                                                     so its scan output net stays quiet at idle (0.035
                                                                     mW on chain 7 before).
E17    serious   The planned savings add up to 0.39 mW against the   The gates lifted off the video leaves (0.28 mW)     idle power check, runs      open
                 0.58 mW needed; the crossing pointers were left     and the rx FIFO's write side dropping deleted       signoff-20 and eco-13
                 out.                                                bodies were added. Judged at the supported formats
                                                                     (section 11.2), the limit is missed, as in D18.
E18    minor     Section 12.4 was not among the reviewed sections;   Section 12.4 gives the comparison. The rows follow  specification 12.2 and      closed
                 the bank rows' sums and release 1.1's channel rows  the 6.9 um pin grid, so the channel heights are     12.4
                 were misstated.                                     rounded; the channel rows of release 1.1 are 49
                                                                     and 42 um (corrected).
=====  ========  ==================================================  ==================================================  ==========================  ========


8 Review of the repair recovery of release 1.3
==============================================

Release 1.3 changes no RTL. The filter keeps its border in synthesis, and
the layout's repairs, its timing of ``scan_en``, a size recovery after
routing and the run-time limit on the macros' address and mask pins
changed (specification, sections 12.1, 12.3 and 14.3). These changes were
reviewed by a reader who had the requirements, the interface specification
and those sections, with sections 5, 10 and 17, and the RTL to settle
claims. The reader worked the cases that the work named (a filter entry
read in the cycle of a write to it, every configuration read's cycle
count, a bank write followed by the builder's read, a core reset in
mid-write, the scan chains and flush, the ECO revision's margin at
12.0 ns) and reported twelve findings, three of them serious, before the
release build. Run signoff-13 is the sign-off run of the base revision of
release 1.3 and eco-6 that of its ECO revision; the trial layouts are in
run record repair-1 (``runs/``).

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
G1     serious   The base now closes setup by sizing alone; at 12.0  The ECO round keeps its own repair, which may add   trial route-38, run eco-6   closed
                 ns every internal path loses 0.5 ns, so the ECO     buffers. On the release 1.3 base it added 20 cells
                 round might need more than 1,500 changes, with its  and resized and moved none, within the budget of
                 cells sized up already.                             1,500 and 15 um (section 17).
G2     serious   Size recovery keeps 0.65 ns at 12.5 ns, only 0.05   Measured after the reroute: the ECO round needed    trial route-38, run eco-6   closed
                 ns over the ECO margin at 12.0 ns, and resizes      20 cells, and the ECO revision signs off at 12.0
                 about 7,000 cells before the nets are routed        ns.
                 again.
G3     serious   Size recovery runs after the last repair; it can    The step order is: last repair, recovery, slow      run signoff-13              closed
                 break slew, capacitance, hold and antennas, and it  drivers sized up, fill, antenna check. Recovery
                 may shrink the reset, scan and test enable trees    resized 7,152 cells, 696 of them in the three
                 first.                                              trees, 44 port buffers and 68 antenna buffers, and
                                                                     no clock or hold cell. Sign-off's slew,
                                                                     capacitance, fanout, hold and antenna checks pass;
                                                                     reset recovery keeps 1.55 ns at ss.
G4     medium    With setup from scan_en untimed in the layout and   Fixed in release 1.4: the shift mode leaves         run signoff-15 (slack,      closed
                 scan_en constant in both sign-off modes, its        scan_en free with the shift row's budget on each    shift), scan_en report
                 settling between the last shift and capture edges   clock, so its paths to every scan flop, the chip
                 is timed nowhere.                                   select gates and through the scan muxes are timed
                                                                     at 40 ns at every corner, hold included
                                                                     (specification, section 2.2); the layout repairs
                                                                     its hold on all three clocks and leaves its setup
                                                                     to sign-off (section 14.3).
G5     medium    The macro pins' 0.1 ns copy limit lies past the     Sign-off holds those pins to the SDC's design-wide  run signoff-13              closed
                 tables' 0.04 ns index, the SDC's own limit is not   0.75 ns; the ECO round reads the base's copy of     (electrical), eco-6
                 stated, and the ECO round may read another copy.    the views; the timing at these pins is
                                                                     extrapolated, as section 12.3 and the integration
                                                                     notes say.
G6     medium    Sign-off checks fanout; with the layout's fanout    Neither the SDC nor the Liberty sets a fanout       run signoff-13              closed
                 limit gone, nets could exceed a limit.              limit; sign-off's fanout check passes.              (electrical)
G7     medium    Item d is not in the change list, yet the expected  Item d was tried and not taken (section 12.1, run   runs repair-1, signoff-13,  closed
                 figures count it; the bank write paths lose their   repair-1). The worst setup path lies elsewhere, so  eco-6
                 setup buffering.                                    the bank write paths keep more than 0.52 ns at
                                                                     12.5 ns, and the ECO revision passes at 12.0 ns.
                                                                     No stage was added.
G8     low       The readback now crosses the band twice (index      The RTL is unchanged, so the counts are too; the    run signoff-13 (slack),     closed
                 out, 32 bits back); the read's cycle counts must    path is single-cycle and carries no exception.      bench
                 not change.
G9     low       The interface specification says a write takes      Added to the interface specification, section 3.2;  document                    closed
                 effect the cycle after its CS, but a filter entry   no read can see the gap.
                 loads two cycles after it.
G10    low       The func budget of scan_* could be read as letting  The interface specification, section 1.2, now       document                    closed
                 scan_en switch in func.                             limits that row to scan_in and scan_out and
                                                                     requires scan_en at 0 in func.
G11    low       The kept filter border must not upset equivalence,  The netlist is written flat with the units' paths;  run signoff-13, make eco-   closed
                 the ECO guards or the scripts that find cells by    equivalence (both jobs and sign-off's own) passes,  guards
                 name.                                               and every ECO guard fails on its injected fault.
G12    low       A core reset during a response cuts it, which the   Added to the interface specification, section 6:    document                    closed
                 interface specification did not cover.              the response is not completed and the host
                                                                     discards it.
=====  ========  ==================================================  ==================================================  ==========================  ========

9 Review of the SRAM test mode change of release 1.4
=====================================================

Release 1.4 changes the SRAM wrappers: ``scan_en`` deselects both macro
ports, the write port's gate passes one more edge so that the macro
samples csb high after each write, and a flag register keeps both port
gates open through a core reset (specification, sections 11.1, 12.3 and
15). The change was reviewed before the first layout by a reader who had
only the requirements, the interface specification, the changed sections
and the RTL with its diff. The reader worked the cases that the work named
(a shift that starts after a registered request, the last shift edge and
capture with a request in the chains, the two mixed states of
``test_mode`` and ``scan_en``, a core reset in shift, the macro pins in
func at both corners and periods, the scan flush, power and IR in shift)
and reported twenty findings, none serious and five medium. H7 and H8 led
to the reset flag, which the first version of the change did not have.
Runs signoff-17 and eco-10 are the sign-off runs of release 1.4.

=====  ========  ==================================================  ==================================================  ==========================  ========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ========
H1     low       A shift that starts in the cycle after a write      The macro samples the request with csb forced to    bench scan_hold, scan       closed
                 request was registered.                             1, so the write is not performed and the word       flush
                                                                     keeps its old value (specification, section 15).
                                                                     scan_en must settle with no port edge inside its
                                                                     settling time, which the shift mode now times
                                                                     (section 2.2).
H2     low       The same start after a read request.                csb1 is held at 1 from that edge, so the macro      bench scan_hold             closed
                                                                     does not read, and the capture register takes
                                                                     chain data from then on.
H3     low       The last shift edge leaves a write request in the   The capture edge performs the write at the chains'  specification 15            closed
                 chains, then the capture edge.                      address; patterns that must keep the contents load  (patterns)
                                                                     the csb registers with 1 (section 15). The write
                                                                     stays selected from the capture edge to the next
                                                                     shift edge.
H4     low       Capture with two or more edges: the capture         Section 15 now limits the func-like behaviour to a  document                    closed
                 register loads the macro output at every capture    single capture edge, and the capture registers are
                 edge.                                               unknown to patterns after more.
H5     low       scan_en 1 with test_mode 0: gates follow enables    Section 15 gives them: rst_core_n asserted before   bench scan_hold (test_mode  closed
                 formed from the shifting chains, and the exit       scan_en falls, released only after it is 0. The     0 stretch)
                 conditions were not given.                          macros stay deselected throughout.
H6     low       A core reset during shift.                          Every csb register returns to 1 and every sampled   bench sram_ports, scan      closed
                                                                     flag to 0 asynchronously; csb is already 1 through  flush
                                                                     scan_en.
H7     medium    A core reset in the cycle after the macro sampled   Fixed in the RTL: a flag register beside the        bench sram_ports            closed
                 an access closes the port gate before the edge      macro, set by the core reset and cleared by the
                 that samples csb high, so the port stays selected   first edge after its release, keeps both port
                 with its clock stopped.                             gates open, so every reset gives each port edges
                                                                     with csb at 1. The reset net itself reached the
                                                                     gates at the clock entry with 0.19 ns of setup at
                                                                     12.5 ns (trial route-43), so the flag takes its
                                                                     place.
H8     medium    At power-up a port's chip select state is unknown,  The flag of H7 gives every port an edge with csb    bench sram_ports, four-     closed
                 and the first reset gave it no edge.                at 1 at each clock edge of every core reset and     state reset check
                                                                     the first after it.
H9     medium    Mutants of the new terms (sampled flag, scan_en in  Runs scan_hold and sram_ports check csb at the      bench scan_hold,            closed
                 the OR) would survive the func runs.                macro pins in shift and the clock after every       sram_ports, mutants
                                                                     sampled access; the mutant run is repeated.
H10    medium    Synthesis or the scan step could drop scan_en's     The scan flush on the final netlist checks csb at   scan flush (signoff run)    closed
                 connection to the OR gates; equivalence holds       1 at every macro port edge while scan_en is 1, and
                 scan_en at 0 and cannot see it.                     the macros' contents after a full shift with
                                                                     random data; it fails on release 1.3's netlist.
H11    low       csb setup and hold at the macro pins in func with   Timed by sign-off at every corner in both           sign-off slack (base, ECO)  closed
                 the OR gate, both revisions.                        revisions; the macro views are typical only, so
                                                                     the figures are estimates.
H12    low       The write gate's enable now has three terms and a   The gating check is timed by sign-off at every      sign-off slack (base, ECO)  closed
                 register beside the macro.                          corner; no change needed unless it fails.
H13    low       Slew and antennas at the csb pins, now driven by    Sign-off's electrical and antenna checks cover the  sign-off electrical,        closed
                 the OR gate.                                        pins in both revisions.                             antenna
H14    low       The nine new sampled flags join the chains.         Chains are stitched by location after placement;    scan flush                  closed
                                                                     the scan flush passes every chain through its full
                                                                     length.
H15    low       Power and IR in shift.                              No macro access in shift. ``make shift-power``      run shift-power-1           closed
                                                                     shifts random data through every chain and reads
                                                                     35.88 mW of cell power and 2.76 mV of drop (0.15%)
                                                                     with the macros at 3 mW (specification, 15.1).
H16    low       Back-to-back writes with the new edge.              The extra edge comes once per burst; the csb        bench sram_ports, workload  closed
                                                                     assertions hold.
H17    low       A read of a row that the write port had left        The write's selection now ends at edge k + 3, so    bench workload (assertion)  closed
                 selected.                                           only same-cycle requests meet, which the same-
                                                                     address assertion excludes.
H18    low       Idle and full-load power.                           No write at idle, so idle is unchanged; full load   idle power check            closed
                                                                     rises by one write edge per burst.
H19    medium    The change comes after the outline freeze; it       The base revision is rebuilt and signed off again   release runs                closed
                 cannot be an ECO round.                             and the ECO round redone on the new routed base,
                                                                     as release 1.4's runs do.
H20    low       Wording of the changed sections and the filter      Section 11.1 now says "up to release 1.3" and       document                    closed
                 table's register count.                             gives the edges for a request after an idle cycle.
                                                                     The table holds 32 entries of 32 register bits,
                                                                     1,024 registers in the synthesized netlist, so
                                                                     that count stands.
=====  ========  ==================================================  ==================================================  ==========================  ========

10 Review of the clock entry change of release 1.4
==================================================

The first release 1.4 candidate missed release 1.3's idle share, and the
core clock's entry was changed to win it back: no buffer beside the
clk_core pin, a root for the units' gates and ``clkbuf_8`` roots for the
SRAM gates, a single ``clkbuf_4`` for the free branch, narrower windows
for the video clocks, a size recovery that is retried, and an ECO round
that repairs setup to 0.25 ns (specification, sections 12.1, 14 and 17).
The change was reviewed after its first clean-checkout layout by a reader
who had only the requirements, the changed sections and the flow's diff,
and who computed the entry's delays and transitions from the Liberty
tables on the routed wires. The reader worked the port model's transition
on the new pin net, the SRAM branches against the units', the clock
gates' enables, the free branch's slow stage across corners, the pin's
load seen by the chip, the video windows, the recovery's retries and the
ECO round against its budget, and reported six findings, one serious.
J1 led to the ECO round's no-change guard and to the recovery's two
margins; runs signoff-17 and eco-10 are the sign-off runs of release 1.4.

=====  ========  ==================================================  ==================================================  ==========================  ===========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ===========
J1     serious   The recovery can keep a margin at which the base    The recovery is retried at 0.65 and 0.70 ns only,   guard test eco-guards-2,    closed
                 already meets the ECO round's 0.25 ns at 12.0 ns    and the route stage stops if neither is kept. The   run eco-10
                 (0.343 ns at 0.80 ns, trial idle-5), or keep no     round fails with its own guard when it adds and
                 pass (0.9 ns left); the round then changes          resizes nothing; the guard test's unchanged case
                 nothing, its database is the base's own file, and   runs the round on the ECO revision's own database.
                 sign-off's frozen check stops.
J2     medium    The integration notes gave the candidate's pin      Integration notes section 3 rewritten from the      run signoff-17, clock       closed
                 load (0.010 pF), its clock latencies and the pin    sign-off run's clock report and parasitics.         report
                 buffer's power. On the new entry the pin drives     Specification section 14.1 corrected: the pin's
                 about 0.05 pF, which the chip's driver switches     net carries the free branch's first delay cell,
                 (about 13 uW at tt), and every core latency moves   not its clkbuf_4.
                 with that driver's strength.
J3     medium    The idle saving of trial idle-4 over release 1.3    Read at sign-off on both revisions with sign-off's  runs signoff-17 and         closed
                 (0.031 mW on the power check's own extraction) is   parasitics: 13.9% base and 13.6% ECO, against       eco-10, idle power check
                 within the layout-to-layout scatter of about 0.03   14.0% and 13.7%. Against release 1.3 the chip's
                 mW, and no idle share of the ECO revision had been  driver also switches less (0.05 against 0.124 pF);
                 read.                                               against the candidate more (0.010 pF).
J4     low       The SRAM branches do not end before the units':     Wording corrected in section 14.1. clkbuf_16 roots  run signoff-17, clock       closed
                 bank 7's write branch and the filter table's        would load the pin's net more and delay the units'  report
                 branch end within 0.02 ns at ss on the flow's       branches, so clkbuf_8 roots cost no insertion.
                 extraction, and sign-off can read the long SRAM     Sign-off reads 3.164 ns at ss (release 1.3: 3.317
                 branches up to 0.06 ns later.                       ns).
J5     low       The window arithmetic does not bound the video      Section 14.2 and the route stage's comment state    run signoff-17, clock       closed
                 spread: delay cells differ from their table delay   the measured spread only; sign-off's skew check     check
                 with their load, and the padding's last round is    binds (0.351, 0.389, 0.436 ns). The windows' own
                 not measured again. The idle cost of the narrower   idle cost stays unread.
                 windows was not read on its own.
J6     low       No flow check watches the free branch's clkbuf_4    Sign-off's electrical check reads every net         sign-off electrical         open (flow)
                 output: about 0.47 ns of transition at ss into the  against the SDC's 0.75 ns; the flow adds no check
                 builder's leaves, against 0.75 ns, on a net that    of its own.
                 the repairs do not touch.
=====  ========  ==================================================  ==================================================  ==========================  ===========


11 Review of the spare cells and the metal revision
===================================================

Release 1.5 adds 92 groups of spare cells to the base layout and a metal
revision, built on the routed ECO revision at 12.0 ns, that adds a default
to the filter table behind ``CTRL.UNMATCHED_PASS`` (interface
specification, sections 4.4 and 5, and specification, sections 15.1, 18
and 19). The plan was reviewed before the release layouts from the
requirements, those sections and the trial layouts alone: the spare report
and route log of trial spare-4, and the log, plan and mask report of trial
metal-2 on spare-4's ECO revision. The detour and reach figures were
computed again from the Liberty tables at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 and from the PDK's maximum extraction rules. Ten cases were
worked through the plan: the reach against the new registers' paths, a
``CTRL`` write in the cycle of a lookup, an unmatched packet on a full
line, the counters, idle with the bit at 0 and at 1, a core reset, the
scan flush and four-state reset, the tied spares, the rewiring beside the
clock trunks and video spans, and the area, count, placement, frozen
table, equivalence and masks. Ten findings were reported, one of them
serious.

The findings are listed in the following table. The covering runs and the status
of each finding are given in the last two columns.

=====  ========  ==================================================  ==================================================  ==========================  ===========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ===========
K1     medium    Section 18.2 takes 5.5 kohm for every group cell    Section 18.2 now derives the reach behind x2        trial metal-3, metal stage  open
                 and for the old driver. At ss_100C_1v60 and 0.22    drivers only and states that the transition limit   transition guard, run
                 ns input slew, the rising output of ``nor2_2``,     binds behind x1 cells. The metal revision taps the  signoff-metal-1
                 ``a21oi_2``, ``o21ai_2`` and ``xor2_2`` drives      lookup registers' next-state nets, driven by
                 12.3 to 13.6 kohm, and common x1 drivers of the     a31oi_1 cells, from groups 95 and 136 um away and
                 design 8.5 to 11.7 kohm (``inv_1``, ``sdfrtp_1`` Q  reads 1.86 and 1.70 ns of transition (trial
                 9.3, ``nand2_1`` 11.7). With an ``a21oi_2`` on the  metal-3); the metal stage fails on it with its
                 return leg behind an x2 driver the detour costs     transition guard, and the metal revision is not
                 3.6 ps/um, 0.83 ns at 230 um, and reaches 0.5 ns    signed off.
                 at 138 um. Behind a ``nand2_1`` with an ``inv_2``
                 returning it costs 0.75 ns at 230 um. At 45 fF the
                 four gates rise in 0.80 to 0.89 ns, not 0.35 ns.
                 In trial spare-4, about 18% of the logic cells lie
                 beyond 150 um.
K2     medium    A group holds one ``a21oi_2``, one ``sdfrtp_2``     Section 19.2 states the rule. The plan takes both   trial metal-3               closed
                 and two ``mux2_2``, so a fix that needs those       ports' input groups, each the nearest with every
                 cells twice in one place takes the second set from  needed cell free, before the class muxes: port 1's
                 a farther group. In metal-2 port 0 takes            group now stands 136 um from result_q[19] (trial
                 spare_band_17 at 95 um, and port 1's logic comes    metal-3). A plan past the reach still rests on the
                 from spare_band_21 at 284 um from result_q[19],     stage's timing report and sign-off.
                 past the 230 um reach, while spare-4 puts every
                 logic cell within 225 um of a group. By section
                 18.2's own figures that detour costs 0.61 ns.
                 spare_band_21_sdff_a/D is the worst endpoint of
                 the change (0.32 ns at ss), and result_q[19]/D
                 keeps 0.74 ns against 2.51 ns for port 0. The
                 class muxes spread over spare_band_13 and
                 spare_band_9, up to 168 um away.
K3     medium    ``unmatched_pass_q`` stands in spare_config_2 at    A second buf_4 from the group nearest the middle    trial metal-3 (0.653 ns),   closed
                 (1466, 172), and its buffered copy loads            of the way repeats the net (0.653 ns at its far     metal stage transition
                 spare_band_17 at (1093, 908) and spare_band_21 at   end, trial metal-3), a buf_4 of each default        guard
                 (1093, 1105), a Manhattan tree of 1,306 um and      register's group drives its far loads, and the
                 about 0.27 pF at 0.19 fF/um with its four pins.     stage fails on any changed net over 0.68 ns of
                 Even a ``buf_4`` rises in 1.14 ns at ss into that   transition.
                 load, and on met2 (2.2 kohm of wire) the far end
                 reaches about 1.3 ns, near the 1.5 ns of the
                 Liberty input pins. Section 18.2 sends such a net
                 to the ``buf_4`` without a length limit, and the
                 ``buf_4`` passes 0.35 ns at 0.08 pF (about 380 um
                 to one gate). Metal-2's log reports no transition
                 or capacitance, and the stage's own checks
                 (section 19.2) do not cover them.
K4     serious   Metal-2 takes up 51 nets, but its mask report       Open. The router moves neighbouring nets (68 on     run signoff-metal-1         open
                 counts 119 nets changed, so the router moved 68     trial metal-2) and routes the two leaf clock nets   (clocks); crosstalk not
                 nets outside the change, and the stage names none   again whole; sign-off's clock checks judge the      analysed
                 of them. The plan joins the default registers' CLK  latencies, and no crosstalk analysis exists, so
                 pins to clktrunk147126 and ``unmatched_pass_q`` to  D17 stays open for this revision too.
                 clknet_0_u_config__0010_, by its name the root
                 level of a tree in the configuration unit, so both
                 clock nets are taken up and routed again whole.
                 The router reports 4 nets that could not keep
                 their non-default rule and 688 um of such wiring
                 written as taper. The frozen table holds only
                 met5, via4 and the base layers, and sign-off times
                 the extracted coupling with no crosstalk delay or
                 glitch analysis, so a clock or video wire moved
                 beside the new 1.3 mm net is not judged. Item D17
                 stays open for this revision.
K5     low       Section 19 says that only wires and vias on met1    Sections 19.3 and the integration notes, section    metal stage mask report,    closed
                 to met4 change. Metal-2's mask report lists li1,    7, name the nine layers that change and via4 and    run signoff-metal-1
                 mcon, met1, via, met2, via2, met3, via3 and met4,   met5, which stay.                                   (frozen)
                 because every new connection lands on an li1 cell
                 pin through an mcon and its li1 pad. The revision
                 needs nine new masks, not seven.
K6     medium    With UNMATCHED_PASS at 1, unmatched packets take    The outcome is stated in sections 4.4 and 5 of the  interface specification     open (test)
                 the first open line's descriptors and bank space    interface specification, with the advice to delete  4.4 and 5; no bench run
                 in arrival order, like any kept packet. When 16     unwanted types by an entry. No bench run fills a
                 unmatched packets of either stream (audio and       slot with unmatched packets ahead of a matched
                 other HANC packets) reach the line's slot before a  one.
                 matched class-0 packet for the same line, the
                 matched packet is dropped in DROP_QUEUE, although
                 with the bit at 0 it would have been queued and
                 placed first. Class orders placement only. Section
                 5 of the interface specification has no row for
                 this.
K7     medium    Section 19.3 signs the metal revision off by the    Section 19.3 names them; make metal-signoff runs    make metal-signoff, run     closed
                 sign-off command alone. The project's own checks    them on the metal revision's database.              signoff-metal-1
                 are not named for it: the scan flush through every
                 chain (up to three chains gain a member, 181 spare
                 flops stay off the chains), the four-state reset
                 of the three new registers, the idle share with
                 the bit at 0, the insertion and skew limits after
                 two clock nets are routed again, and the spare
                 report (21 spare cells used). The requirements
                 sign a revision off only when those scripts pass
                 as well.
K8     low       Section 18.3 rejects trial spare-3 because its      The clean-checkout build of the spare placement     idle power check, runs      closed
                 idle share rose to 14.2%, over release 1.4's        kept reads the idle share at sign-off's parasitics  signoff-18 and eco-11
                 13.9%, but gives no idle share for spare-4, the     (runs signoff-18 and eco-11), given in the README
                 placement kept. The spares' leakage does not        beside release 1.4's.
                 decide it (all 92 groups with inputs low leak
                 0.006 uW at tt_025C_1v80, against 0.9 uW for the
                 design in section 15.1), but the route stage's
                 repair around them can.
K9     low       Section 18.1 leaves the spare flops without         The spare flops stay free of the mark, as section   DEF comparison, run eco-11  closed
                 dont_touch because the tree builder stops on such   18.1 gives. The spare components of the ECO
                 a register, but spare-4 creates the spares after    revision's DEF equal the base's line for line (run
                 the trees are built, so that reason no longer       eco-11), so the round left all 1,564 spare and tie
                 holds. Nothing then shows that the ECO revision's   cells as they were.
                 rounds (up to 1,500 instances added or resized)
                 left the 184 spare flops alone, since spare-4's
                 spare report covers the base layout only.
K10    medium    In release 1.4 a write to ``CTRL`` bit 1 had no     Section 4.1 of the interface specification asks     interface specification     closed
                 effect, and no rule asks a host to write reserved   reserved bits to be written as 0, and section 4.4   4.1 and 4.4
                 bits as 0. A host that starts the block with        gives the read-back of CTRL bit 1 as the way to
                 ``CTRL`` = 00000003h or FFFFFFFFh, which the base   find the metal revision.
                 and ECO revisions accept, turns UNMATCHED_PASS on
                 in the metal revision, which then queues and sends
                 every unmatched packet. ``ID`` reads the same on
                 all three revisions.
=====  ========  ==================================================  ==================================================  ==========================  ===========

The following cases closed without a fault beyond those above. The timing
figures are metal-2's, on its own extraction.

==============================  ================================================================================================
Case                            Figure that closes it
==============================  ================================================================================================
Reach against the new paths     Setup at ss 0.269 ns over the design and at least 0.32 ns at every changed endpoint. Hold 0.143
                                ns at ff over the design and at least 0.33 ns at every changed endpoint (K1 to K3 for the
                                margins behind these).
CTRL write during a lookup      ``unmatched_pass_q`` loads with ``run_q`` on the write enable of ``CTRL``, so both bits change
                                at one edge, and each port's match and default registers load from the one buffered bit at its
                                lookup edge through paths that fit a cycle. A write accepted at an earlier edge is seen and one
                                at the same edge is not, for both parsers, as section 5 of the interface specification states.
Unmatched packet, full line     Section 4.4 gives one outcome for each case. With CARRY bit 3 set the packet carries once and
                                leads class 3 on the next line as a carried candidate, with the bit clear it is counted in
                                DROP_LATE, and with the slot or bank full in DROP_QUEUE, which agrees with the carry and
                                collision rows of section 5. K6 covers the slot shared with matched packets.
Counters and QUEUED             Each row of section 4.4 counts a packet at one point only, and with the bit at 0 the change
                                reaches no counter, since the match and class outputs equal release 1.4's.
Idle at 0 and at 1              With the bit at 0 its net is static, and the two default registers and 14 gates in the filter
                                switch only at lookups. With the bit at 1 every packet that is looked up counts as matched, so
                                the idle condition of the requirements does not arise, as section 4.4 states. The measurement is
                                missing (K7).
Core reset with the bit set     The three new registers take RESET_B from reset branches (fanout139227, fanout139033,
                                fanout139045), so ``CTRL`` reads 0 after the reset and the match and class outputs are release
                                1.4's.
Scan flush and four-state       The chains run resp_data_q[0], ``unmatched_pass_q``, run_q and entry_q[796], default_q[0],
reset                           result_q[9] and net143885, default_q[1], result_q[19], with SCE on scan_en branches, and the new
                                SCD paths keep 0.33 to 0.60 ns of hold. A spare flop off the chains has CLK, D, RESET_B and SCE
                                held low, so it stays in reset with Q at 0 and brings no X.
Tied spares                     34 input pins and 0.126 pF of pin load per ``conb_1``, against the LO pin's 1.92 pF at ss.
                                Leakage of all 92 groups 0.006 uW at tt_025C_1v80 and 8.0 uW at ss_100C_1v60. A tie net is short
                                and loads 34 gates, so its antenna ratio is small. Metal-2 found two antenna faults on rerouted
                                nets and mended both with jumpers.
Area, count and tiles           163.9 um2 per group from Liberty and 15,079 um2 for 92 groups. 44 + 2 + 20 + 18 + 8 = 92, and
                                each tile's far corner lies within 225 um of its centre (band 124.5 + 99.5 um). Spare-4 has
                                1,472 spare cells and its farthest logic cell at 224.9 um. Both legs of the detour add 17 ps of
                                wire delay, not 8 ps, and the reach still closes at 0.498 ns.
Equivalence and frozen table    Sign-off's equivalence matches renamed registers, so the spare names of the three new registers
                                do not fail it. The frozen table holds the base layers, met5 and via4 as section 19.3 states (K4
                                for what it does not see).
==============================  ================================================================================================

The DEF and netlists of the trials were not read, so the 68 nets that
moved in metal-2 are not named. No sign-off report was present for
spare-4 or its ECO revision, and metal-2's sign-off run ended without
writing one, so no figure above comes from sign-off. Metal-2's endpoint
tables do not name their corner. Their setup figures fit ss and their
hold figures lie between the ff and ss summaries, so they were taken as
ss and ff.

12 Review of the two repairs of the transmit-side clear and the descriptor order
================================================================================

Two defects of the function were repaired in the RTL, and the base and ECO
revisions were laid out again from it: a transmit-side clear now discards
every plan taken at a line event before it, whenever that plan becomes
ready (specification, sections 2.3, 7.1 and 8; interface specification,
sections 5 and 6), and the queue writer writes descriptors in the order in
which their packets end, Y first within one cycle (specification, section
6.3). The change was reviewed from the requirements, those sections and
the RTL diff. The clear was worked through a unit harness of the line
control, both packers and the builder, with a clear at every core cycle
from 0 to 110 after a line event, a second clear 0 to 60 cycles later,
three delays of the first event after the clear and three plan sizes
(7,992 runs), and through a four-state simulation of the merge's line
event fields from an unknown start under each reset. The writer was worked
through a random harness of 200,000 cycles a run, seeds 1 to 9, in three
load modes, against end order, the bank-write rule, accounting and
drain. Six findings were reported, none of them serious.

The findings are listed in the following table.

=====  ========  ==================================================  ==================================================  ==========================  ===========
Case   Severity  Failing case                                        Fix or answer                                       Covered by                  Status
=====  ========  ==================================================  ==================================================  ==========================  ===========
M1     medium    With the builder holding a line, the packers wait   The clear now records how many lines are due from   unit bench ``tb/units``      closed
                 with the next plan and the load of the line after   events before it, and each load or skip takes its   (``tb/run_units.sh``)
                 it waits for them. A clear then marks the event in  mark when it is committed, so a later event cannot
                 hand as stale, but the first event after the clear  clear it (section 8). No run at the ports reaches
                 can be taken in the wake or start cycle of that     the window; a unit bench of the line control, both
                 load and clear the mark before the packers sample   packers and the builder sweeps it.
                 it, so a plan made from an event before the clear
                 is built with its old tag into the Y tx FIFO. At
                 the ports this needs a held builder and two line
                 starts within about 100 words around the reset.
M2     minor     With the same start, the first event after the      A skipped line whose mark is set counts nothing     unit bench ``tb/units``      closed
                 clear can arrive before the stale line's load       (section 7.3).
                 starts. The line is then skipped and its
                 descriptors are counted in ``DROP_LATE``, which
                 the interface specification excludes for plans
                 lost to the clear.
M3     minor     Interface specification section 6 said the next     Section 6 now says that the line whose event was    document                    closed
                 line is lost "if it has been planned". The line     taken before the reset is lost, even if it is
                 whose event was taken before the reset is lost      planned after the reset ends.
                 even when its plan is made after the reset ends.
M4     minor     "Their packets are not counted" holds for the       The specification and interface specification say   document                    closed
                 packets placed on a dropped line. Packets that      so.
                 missed it carry or are counted as usual.
M5     minor     Section 6.3 named only a full queue as the cause    Section 6.3 states that each stream holds one       document                    closed
                 of a dropped descriptor. A packet that finishes     waiting descriptor, and that a packet finishing
                 while its stream's previous descriptor waits for    behind it is dropped, also with room in the queue.
                 the other stream's earlier packet is dropped with
                 room in the queue (writer harness, seed 9).
M6     minor     Section 2.3 says that a synchronized clear opens    Section 2.3 names the exception: the packers take   document                    closed
                 the clock gate of the unit that it clears. The      the mark at their next preparation.
                 packers' gate does not open on the transmit-side
                 clear, so an idle packer takes the mark at its
                 next preparation.
=====  ========  ==================================================  ==================================================  ==========================  ===========

The following cases were worked through and found closing.

==============================  ================================================================================================
Case                            Result
==============================  ================================================================================================
Clear with idle packers         No stale plan started and no fresh plan dropped in the 7,992 harness runs, which place the clear
                                at the line event, the load, the preparation, placement, the copy to the plan register, the
                                release of a plan and a line being built, and two clears close together. The harness fails on
                                the packer's mark never cleared and on the builder ignoring the marks.
Three synchronizers of          ``tx_clear``, ``flush_y`` and ``flush_c`` come from separate synchronizers and differ by at most
the clear                       one cycle, and a copy to the plan register in the clear's first cycle is still dropped by the
                                flush.
Merge event fields without      From an unknown start, 301 events taken under the power-up reset, ``rst_tx_n`` alone,
reset                           ``rst_core_n`` alone and all three, none with an unknown field, and ``tx_y`` and ``tx_c`` never
                                unknown after reset. The fields are written at the edge that flips the toggle, which either reset
                                forces to 0, so no event is taken before a send.
Writer end order                Descriptors in end order with Y first on ties, each after its last bank entry, every packet
                                accounted for and the writer drained, over 27 harness runs with up to about 2,200 same-cycle ends
                                a run, checksum failures and cut packets. The marks point only at packets that ended earlier, so
                                they cannot wait on each other, and a core reset clears them.
==============================  ================================================================================================

The merge's handling of stale tags after M1 was reasoned from section 9.3
and not simulated, and the writer harness approximates the parsers'
timing (at least 7 cycles between ends of one stream) and pulses no core
reset. The full testbench was run for seeds 1 to 3 and the two new runs
for seeds 1 to 10. ``scan_hold`` fails at seed 3, where the writer's
``done_after_finish`` assertion fires about 108 cycles into the test-mode
stretch, on the RTL before the repairs as well. That failure is listed in
the README and was not diagnosed.
