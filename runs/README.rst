.. ============================================================================
.. README.rst: layout and sign-off runs of the block
.. ============================================================================

====
Runs
====

Every layout and sign-off run that decided something is listed in the
following table, which repeats ``runs.csv``. Slack is setup and hold at
ss_100C_1v60 for 12.5 ns unless the record says otherwise (the eco runs:
12.0 ns), overflow is the
global router's count, and DRC counts router violations, or KLayout
markers for a sign-off run. Each run's record in ``records/`` gives the
failing paths or report lines, the diagnosis and the figures before and
after. An empty cell was not measured in that run.

==========  =======  ============  ========  ========  =========  ========  =====  ==========  =====
Run         Commit   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)  Cells
==========  =======  ============  ========  ========  =========  ========  =====  ==========  =====
place-1     01b6067  place         -0.398    -10.874   0.158                                   43719
route-1     67ae67b  global route                                 10286
route-2     67ae67b  route         0.005     0.000     0.038      2104      0
route-3     ae9d68d  route                                        16432     32604
route-4     ae9d68d  route         -0.192    -0.238    0.068      640       0      555739      51070
route-5     4febba8  route         -1.129    -7.921    0.067      282       0
route-6     4febba8  route         -1.052    -7.397    0.057      282       0
signoff-1   93d0d60  signoff       -0.192    -0.238    0.068      640       18     555739      51070
route-7     49a60af  route         -2.286    -52.12    0.080      211       0
route-8     49a60af  route         -2.297    -52.06    0.085      211       0
signoff-2   436fd52  signoff       0.288               -0.045     11223     2193   579397      57600
place-2     436fd52  place         1.536     0.000     0.609                                   43719
cts-2       88b16d7  cts           0.388               0.372      446
route-9     1630d3c  route         1.188               0.039      446       0
route-10    1630d3c  route         1.188               0.077                0
route-11    81c4701  route         1.244               0.083      219       0
signoff-3   81c4701  signoff       1.2435              0.0833     219       0      569280
signoff-4   1f535e4  signoff       0.6716              0.1363               0      570610
signoff-5   5ba47fe  signoff       1.5236              0.0634     219       0      568070      57561
eco-1       270a3c6  signoff       1.0236              0.0634               0      568070      57561
signoff-6   789f213  signoff       1.5236              0.0634     219       0      568070      57561
clock-1     2a6f4c2  route         0.6817              0.1170               0
signoff-7   2a6f4c2  signoff       0.6817              0.1170               0      564988      56137
eco-2       2a6f4c2  signoff       0.3158              0.1170               0      565084      56162
signoff-8   e67beb2  signoff       0.6817              0.1170               0      564988      56137
eco-3       e67beb2  signoff       0.3158              0.1170               0      565084      56162
release-1   e67beb2  signoff       0.6817              0.1170               0      564988      56137
trace-1     1b5b3aa  analysis
power-1     da451d9  route         0.3669              0.1029               0
signoff-9   da451d9  signoff       0.3669              0.1029               0      557521      55436
eco-4       da451d9  signoff       0.2855              0.1089               0      558320      55587
release-2   da451d9  signoff       0.3669              0.1029               0      557521      55436
floorp-1    356cafd  global route  -0.251    -1.30                91
power-2     d2d4806  route         0.8409              0.0524               0
signoff-10  d2d4806  signoff       0.6935              0.0668               0      552800
signoff-11  1e15203  signoff
signoff-12  754c69c  signoff       0.6963              0.0762               0      553815      54492
eco-5       754c69c  signoff       0.3742              0.0762               0      553865      54500
release-3   754c69c  signoff       0.6963              0.0762               0      553815      54492
trace-2     5193b80  analysis
repair-1    5193b80  route         0.526               0.0864               0                  45370
signoff-13  a7f0296  signoff       0.5257              0.0864               0      503455      45370
eco-6       a7f0296  signoff       0.0832              0.0864               0      503544      45390
signoff-14  5193b80  signoff       0.6963              0.0762               0      553815      54492
eco-7       5193b80  signoff       0.3742              0.0762               0      553865      54500
release-4   0b61962  signoff       0.5257              0.0864               0      503455      45370
eco-marg-1  69c4774  route         0.7821              0.0872               0                  45031
scan-1      a85ed24  route         0.8459              0.1154               0                  45015
signoff-15  a85ed24  signoff       0.8459              0.1154               0      505814      45015
eco-8       a85ed24  signoff       0.3459              0.1154               0      506025      45041
verify-1    e1739b7  signoff       0.8459              0.1154               0      505814      45015
power-3     8b00d53  route         0.654                                    0                  44728
signoff-16  8b00d53  signoff       0.6201              0.0835               0      501238      44728
eco-9       8b00d53  signoff       0.3934              0.0835               0      501522      44782
signoff-17  329c29e  signoff       0.6469              0.1286               0      502138      44878
eco-10      329c29e  signoff       0.3970              0.1286               0      502346      44919
release-5   329c29e  signoff       0.6469              0.1286               0      502138      44878
verify-2    09f86f7  signoff       0.6469              0.1286               0      502138      44878
shift-p-1   09f86f7  signoff
spare-1     aad42fe  signoff       0.8061              0.1137               0      509651      45565
spare-3     c7ee18b  signoff       0.8478              0.1153               0      516528      46007
metal-2     0e585e2  route         0.269               0.143                0
signoff-18  20c6839  signoff       0.7387              0.1331               0      516789      46199
eco-11      20c6839  signoff       0.4337              0.1331               0      516925      46224
metal-sg-1  20c6839  signoff                                                0
metal-3     84007c6  route         0.269               0.143                0
verify-3    079bd1a  signoff       0.7387              0.1331               0      516789      46199
power-4     23d8afb  analysis
power-5     23d8afb  analysis
signoff-19  d37444c  signoff       0.8471              0.1234               0      525798      47738
eco-12      d37444c  signoff       0.3708              0.1234               0      526176      47783
metal-4     d37444c  route
metal-b-2   d37444c  analysis
ci-1        8f62012  analysis
signoff-20  bfe95b1  signoff       0.7283              0.1228               0      520339      46820
eco-13      bfe95b1  signoff       0.3564              0.1228               0      520574      46865
metal-5     bfe95b1  route         0.014               0.126
ci-2        58c0382  analysis
ci-3        93d80cd  analysis
ci-4        df585ac  analysis
mut-1       7e38530  analysis
mut-2       7e38530  analysis
formal-1    4bfda1d  analysis
signoff-21  7e38530  signoff       0.7283              0.1228               0      520339      46820
eco-14      7e38530  signoff       0.3564              0.1228               0      520574      46865
ci-5        1a324eb  analysis
==========  =======  ============  ========  ========  =========  ========  =====  ==========  =====

Row power-1 stands for the thirteen trial layouts of release 1.1 (route-12
to route-24), each listed in its record; its figures are those of route-23,
read by sign-off's timing checks on a copy of the configuration. Row
power-2 stands in the same way for the seven trial layouts of release 1.2
(route-25 to route-31), with the figures of route-29, and row repair-1
for the seven trial layouts of release 1.3 (route-32 to route-38), with
the figures of route-38, and row scan-1 for the thirteen trial layouts of
the release 1.4 candidate (route-39 to route-51) with the figures of
route-49, which also records the shift constraint runs shift-1 to
shift-3 on release 1.3's layout. Row eco-marg-1 is run eco-margin-1, a
trial of the per-corner hold cell move on release 1.3's design. Runs
signoff-15 and eco-8 are the clean-checkout sign-off of the release 1.4
candidate, which was not released, and are recorded together with run
verify-1, a fresh clone of e1739b7, which holds their record. Row power-3
stands for the five trial layouts of the clock entry and free branch
(idle-1 to idle-5), with the figures of idle-4 on the flow's extraction.
Runs signoff-16 and eco-9 are the clean-checkout sign-off of idle-4's
flow, whose hold missed release 1.3's. Runs signoff-17 and eco-10 are the
clean-checkout sign-off of release 1.4 and are recorded together with the
release bars, hand-off and view check of the same checkout (run
release-5) and with run verify-2, a fresh clone of 09f86f7, which holds
their record. Row floorp-1 is run
floorplan-1, the two floorplan ways to the clock tree stage, with the
figures of way a on global routes before repair. Runs signoff-10 and
signoff-11 are clean builds of release 1.2 that failed sign-off; their
records give the causes. Rows
trace-1 and trace-2 are analyses of the layouts of signoff-8 and signoff-12
and have no figures of their own. Runs signoff-14 and eco-7 compared
release 1.2's record on commit 5193b80 with signoff-12's layouts, and are
recorded together. Row shift-p-1 is run shift-power-1, the power and IR
drop in scan shift on release 1.4's base. Rows spare-1 and spare-3 are the
trial layouts with spare cell groups that sign-off judged, and their record
also gives trials spare-2 and spare-4 and the trial metal revisions metal-1
(on spare-1) and metal-2 (on spare-4, flow extraction at 12.0 ns). Runs
signoff-18, eco-11 and signoff-metal-1 (row metal-sg-1) are the
clean-checkout sign-off of the release 1.5 attempt, recorded together with
trial metal-3 and run verify-3, a fresh clone of the commit that holds
their record; the metal revision failed, and release 1.5 was not made.
Runs power-4 and power-5 are the idle power check at the four supported
formats on the base and ECO layouts, recorded together, and have no
layout figures of their own. Runs signoff-19 and eco-12 (the first layout
of the repaired RTL), metal-4, metal-bench-2 (row metal-b-2), ci-1,
signoff-20 and eco-13 (the layout with the line control's per-line marks,
which wrote the record), metal-5 and ci-2 to ci-4 are recorded together in run
record signoff-19. Rows ci-1 to ci-4 are CI runs from fresh clones. Runs mut-1 and mut-2 (two
one-line faults run through every run of the testbench), formal-1 (the
merge's formal miter), signoff-21 and eco-14 (the layouts laid again from a
fresh build folder, with the record unchanged) and ci-5 are recorded
together in run record signoff-21.

The ECO round's guard tests (eco-guards-1, commit fc0621d, and
eco-guards-2, on release 1.4's base) and the metal stage's guard test
(metal-guards-1, on trial spare-1) are recorded in the ECO round's
README. The bench and verification runs are recorded in
``tb/README.rst``. The
sign-off figures that the record check compares stand in ``signoff.csv``,
written by ``signoff run --record``.
