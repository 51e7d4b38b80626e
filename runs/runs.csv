run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
2026-12-25-place-1,01b6067,place,-0.398,-10.874,0.158,,,,43719,32 filter entries; ss setup with ideal clocks on placement parasitics; -0.648 ns at 12.0 ns; 8600 slew buffers
2026-12-25-route-1,67ae67b,global route,,,,10286,,,,capacity cut 0.50/0.35/0.15/0.10 on met1-met4; detailed route stopped at its first pass
2026-12-25-route-2,67ae67b,route,0.005,0.000,0.038,2104,0,,,sign-off timing: slew 1766 pins over at ss; clock-pin slew 247 ps at tt; clk_tx port skew 0.91 ns
2026-12-25-route-3,ae9d68d,route,,,,16432,32604,,,placement not yet routability driven; detailed routing did not close
2026-12-25-route-4,ae9d68d,route,-0.192,-0.238,0.068,640,0,555739,51070,sign-off timing: 2 setup ends on the filter lookup; slew 325 pins over at ss; clock-pin slew 190 ps at tt
2026-12-25-route-5,4febba8,route,-1.129,-7.921,0.067,282,0,,,diodes before the repair with 15% slew and 0.25 ns setup in hand; slew 485 pins over at ss
2026-12-25-route-6,4febba8,route,-1.052,-7.397,0.057,282,0,,,as route 5 plus the router's repair on extracted wires and fill after routing (scripts not kept); repair kept small changes only
2026-12-25-signoff-1,93d0d60,signoff,-0.192,-0.238,0.068,640,18,555739,51070,route 4; SIGNOFF FAIL: slack electrical clocks drc rtl crossings record; drc count is KLayout markers (router 0)
2026-12-25-route-7,49a60af,route,-2.286,-52.12,0.080,211,0,,,and2_0 swapped for and2_1 and limits repaired after the antenna diodes (scripts not kept); slew 46 pins over at ss; core reset recovery broken
2026-12-25-route-8,49a60af,route,-2.297,-52.06,0.085,211,0,,,as route 7 with setup repair after the second limit repair (scripts not kept); recovery unchanged
2026-12-25-signoff-2,436fd52,signoff,0.288,,-0.045,11223,2193,579397,57600,make signoff from a clean checkout; SIGNOFF FAIL: routing antenna drc lvs slack(hold) clocks electrical rebuilt; global route overflow 11223 and 1572 router violations left in the filter and packer band
2026-12-25-place-2,436fd52,place,1.536,0.000,0.609,,,,43719,placement of the clean-checkout run signoff-2 (make timing); +1.036 ns at 12.0 ns; ideal clocks and placement parasitics
2026-12-25-cts-2,88b16d7,cts,0.388,,0.372,446,,,,scratch runs: guides at 30% and placement density 0.45 (global route 205 edges over by 209 tracks); reset and scan enable trees; guides removed before the tree: core latency 4.37 to 4.62 ns at ss on estimates; figures at global route
2026-12-25-route-9,1630d3c,route,1.188,,0.039,446,0,,,sign-off slack/electrical/clocks: 469 slew pins over 0.75 ns; routing and antennas clean
2026-12-25-route-10,1630d3c,route,1.188,,0.077,,0,,,trial with repair on extracted wires after detailed routing (scripts of 81c4701 without the test enable tree): 22 slew pins; clock-pin slew 151.17 ps at tt on 30 pins
2026-12-25-route-11,81c4701,route,1.244,,0.083,219,0,,,repair on extracted wires and test enable tree: sign-off slack electrical and clocks pass
2026-12-25-signoff-3,81c4701,signoff,1.2435,,0.0833,219,0,569280,,make signoff in the working checkout; SIGNOFF FAIL: drc (6 ct.1_b at sdfstp_1 SET_B; 15 npc.2 at and2_0) record; clock report skew 0.655 ns and insertion 4.811 ns at ss; idle 30.5%
2026-12-25-signoff-4,1f535e4,signoff,0.6716,,0.1363,,0,570610,,make signoff --record; cell LEF contact fix and and2_0 kept out; SIGNOFF FAIL: antenna (1 net; the layout tool's check passed it) clocks (port skew 0.510 ns) electrical (6 pins on the test enable) rebuilt (outline one site wider); drc passes
2026-12-25-signoff-5,5ba47fe,signoff,1.5236,,0.0634,219,0,568070,57561,make signoff --record; SIGNOFF PASS (30 passed); own checks: clock report insertion 4.865 ns at ss (skew 0.397 ns); idle 31.8%; scan flush reset utilization pass
2026-12-25-eco-1,270a3c6,signoff,1.0236,,0.0634,,0,568070,57561,ECO revision at 12.0 ns: make eco (0 changes kept) and make eco-signoff --record; SIGNOFF PASS alioth_anc_eco (31 passed; frozen 0 changes); idle 31.6% at 12.0 ns
2026-12-25-signoff-6,789f213,signoff,1.5236,,0.0634,219,0,568070,57561,make signoff from a clean checkout; SIGNOFF PASS; every figure equal to signoff-5
2026-12-26-clock-1,2a6f4c2,route,0.6817,,0.1170,,0,,,nine trunk layouts; trial 9: core clock 2.859-3.314 ns at ss on sign-off parasitics; sign-off slack electrical clocks pass
2026-12-26-eco-guards-1,fc0621d,eco,,,,,,,,ECO guards each seen to fail on an injected fault (budget move remove macro macro_turn pin gate trunk trunk_resize) and a clean round passing
2026-12-26-signoff-7,2a6f4c2,signoff,0.6817,,0.1170,,0,564988,56137,make signoff in the working checkout; 30 passed; record fails against signoff-5's figures (no --record); clock report insertion 3.314 ns at ss (skew 0.455); idle 22.1%
2026-12-26-eco-2,2a6f4c2,signoff,0.3158,,0.1170,,0,565084,56162,ECO round on signoff-7's base: 25 added 0 resized 0 moved; eco sign-off 31 passed; record fails against eco-1's figures; frozen 0 changes; idle 21.7% at 12.0 ns
2026-12-26-signoff-8,e67beb2,signoff,0.6817,,0.1170,,0,564988,56137,make signoff --record from a clean checkout of release 1.0; SIGNOFF PASS (29 passed); final DEF identical to signoff-7; own checks pass but idle 22.1%
2026-12-26-eco-3,e67beb2,signoff,0.3158,,0.1170,,0,565084,56162,make eco-signoff --record from the same clean checkout; round 25 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (30 passed); idle 21.7% at 12.0 ns
2026-12-26-release-1,e67beb2,signoff,0.6817,,0.1170,,0,564988,56137,signoff run --release on both revisions from the clean checkout of signoff-8 and eco-3: SIGNOFF PASS alioth_anc (30) and alioth_anc_eco (31); release bars refused nothing; hand-off views and reports written and checked
2026-12-26-trace-1,1b5b3aa,analysis,,,,,,,,release 1.0's worst setup path traced (hold delay cell 1.10 ns on a functional net); setup repair by nets served; rx FIFO full unreachable at the specification's clocks (survivor 108)
2026-12-26-power-1,da451d9,route,0.3669,,0.1029,,0,,,twelve trial layouts of release 1.1 (route-12 to route-23); idle 20.1% to 17.1%; route-23 sign-off slack clocks electrical crossings pass on a copy; ECO +0.121 ns
2026-12-26-signoff-9,da451d9,signoff,0.3669,,0.1029,,0,557521,55436,make signoff --record from a clean checkout of release 1.1; SIGNOFF PASS (29 passed); insertion 3.262 ns at ss; own checks pass but idle 17.3% (3.69 of 21.30 mW)
2026-12-26-eco-4,da451d9,signoff,0.2855,,0.1089,,0,558320,55587,make eco eco-signoff --record from the same clean checkout; round 151 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (30 passed); frozen 0 changes; idle 17.0% at 12.0 ns
2026-12-26-release-2,da451d9,signoff,0.3669,,0.1029,,0,557521,55436,signoff run --release on both revisions from the clean checkout of signoff-9 and eco-4: SIGNOFF PASS alioth_anc (30) and alioth_anc_eco (31); release bars refused nothing; hand-off views and reports written and checked
2026-12-26-floorplan-1,356cafd,global route,-0.251,-1.30,,91,,,,floorplan ways a and b to the clock tree stage and global routes from one netlist; way a taken (8% less wire; figures of way a; way b -0.188 ns and 87 edges)
2026-12-26-power-2,d2d4806,route,0.8409,,0.0524,,0,,,seven trial layouts of release 1.2 (route-25 to route-31); idle 16.1% to 15.1%; figures of route-29 (sign-off slack electrical clocks crossings pass on a copy)
2026-12-26-signoff-10,d2d4806,signoff,0.6935,,0.0668,,0,552800,,make signoff --record from a clean checkout; SIGNOFF FAIL (27 passed; electrical 0.7695 ns on 5 pins; clock-pin slew 150.66 ps at tt); idle 13.9% (2.91 of 20.94 mW)
2026-12-26-signoff-11,1e15203,signoff,,,,,,,,make signoff from a clean checkout; stopped after parasitics failed on 37 split-leaf nets named like their buffers; electrical and slack passed
2026-12-26-signoff-12,754c69c,signoff,0.6963,,0.0762,,0,553815,54492,make signoff --record from a clean checkout of release 1.2; SIGNOFF PASS (29 passed); insertion 3.420 ns at ss; every own check passes; idle 13.8% (2.91 of 21.06 mW)
2026-12-26-eco-5,754c69c,signoff,0.3742,,0.0762,,0,553865,54500,make eco eco-signoff --record from the same clean checkout; round 8 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (30 passed); frozen 0 changes; idle 13.5% at 12.0 ns
2026-12-26-release-3,754c69c,signoff,0.6963,,0.0762,,0,553815,54492,signoff run --release on both revisions from the clean checkout of signoff-12 and eco-5; hand-off views and reports written and checked
2026-12-26-trace-2,5193b80,analysis,,,,,,,,release 1.2's repair cells by nets served and stage added; power by class (1.92 of 21.06 mW at full load); slack with and without each class's buffers
2026-12-26-repair-1,5193b80,route,0.526,,0.0864,,0,,45370,seven trial layouts of release 1.3 (route-32 to route-38) and stage trials; setup and slew repair 18141 to 7766 cells; figures of route-38 (sign-off slack electrical clocks crossings pass on a copy)
2026-12-26-signoff-13,a7f0296,signoff,0.5257,,0.0864,,0,503455,45370,make signoff --record from a clean checkout of release 1.3's design; SIGNOFF PASS (30 passed); insertion 3.317 ns at ss; every own check passes; idle 14.0% (2.90 of 20.66 mW)
2026-12-26-eco-6,a7f0296,signoff,0.0832,,0.0864,,0,503544,45390,make eco eco-signoff --record from the same clean checkout; round 20 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (31 passed); frozen 0 changes; idle 13.7% at 12.0 ns
2026-12-26-signoff-14,5193b80,signoff,0.6963,,0.0762,,0,553815,54492,make signoff and make eco-signoff on a fresh clone of 5193b80 with signoff-12's layouts (no stage rebuilt); SIGNOFF PASS alioth_anc (31) and alioth_anc_eco (32 as eco-7) with the record compared
2026-12-26-release-4,0b61962,signoff,0.5257,,0.0864,,0,503455,45370,fresh clone of release 1.3's commit: make signoff (31) and eco-signoff (32) with the record compared; --release on both revisions; hand-off and check-views PASS 31 each; CI 7 min 35 s
2026-12-26-eco-margin-1,69c4774,route,0.7821,,0.0872,,0,,45031,trial on release 1.3's design: hold delay cells' loads judged per corner; ECO round 17 cells; ECO revision +0.298 ns at 12.0 ns; hold repair 837 -> 492
2026-12-26-scan-1,a85ed24,route,0.8459,,0.1154,,0,,45015,trial layouts route-39 to route-51 of the release 1.4 candidate; figures of route-49; core insertion 3.206 ns and skew 0.359 ns at ss; idle 14.2%
2026-12-26-signoff-15,a85ed24,signoff,0.8459,,0.1154,,0,505814,45015,make signoff --record from a clean checkout of the release 1.4 candidate; SIGNOFF PASS (30 passed); every own check passes; idle 14.2% (2.94 of 20.67 mW) against release 1.3's 14.0%: not released
2026-12-26-eco-8,a85ed24,signoff,0.3459,,0.1154,,0,506025,45041,make eco eco-signoff --record from the same clean checkout; round 26 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (31 passed); idle 13.9% at 12.0 ns
2026-12-26-verify-1,e1739b7,signoff,0.8459,,0.1154,,0,505814,45015,fresh clone of the candidate's record commit: make signoff (31) and eco-signoff (32) with the record compared; --release PASS on both (control mutants 95%, survivor 109); DEFs equal to signoff-15's and eco-8's
2026-12-27-power-3,8b00d53,route,0.654,,,,0,,44728,trials idle-1 to idle-5 of the clock entry and free branch for idle power; figures of idle-4 on the flow's extraction; idle 13.93% against 14.03% (release 1.3) on the power check's own extraction
2026-12-27-signoff-16,8b00d53,signoff,0.6201,,0.0835,,0,501238,44728,make signoff --record from a clean checkout of idle-4's flow; SIGNOFF PASS (30); idle 13.9%; hold +0.083 ns at the pgm_c port registers under release 1.3's +0.086 ns: not released
2026-12-27-eco-9,8b00d53,signoff,0.3934,,0.0835,,0,501522,44782,make eco eco-signoff from the same checkout; round 54 added; SIGNOFF PASS alioth_anc_eco (31); idle 13.6%; same hold path
2026-12-27-signoff-17,329c29e,signoff,0.6469,,0.1286,,0,502138,44878,make signoff --record from a clean checkout of release 1.4's design; SIGNOFF PASS (30); every own check passes; idle 13.9% (2.874 of 20.606 mW); 7 input paths given a hold delay cell
2026-12-27-eco-10,329c29e,signoff,0.3970,,0.1286,,0,502346,44919,make eco eco-signoff --record from the same checkout; round 41 added 0 resized 0 moved; SIGNOFF PASS alioth_anc_eco (31); idle 13.6%
2026-12-27-release-5,329c29e,signoff,0.6469,,0.1286,,0,502138,44878,signoff run --release on both configurations of signoff-17's clean checkout: SIGNOFF PASS (31) and alioth_anc_eco (32); make handoff handoff-eco and check-views pass (67 checks each)
2026-12-27-verify-2,09f86f7,signoff,0.6469,,0.1286,,0,502138,44878,fresh clone of release 1.4's record commit: make signoff (31) and make eco-signoff (32) with the record compared, every own check passes; DEFs equal to signoff-17's and eco-10's; .ci/run passes in 19 min 34 s
2026-12-27-shift-power-1,09f86f7,signoff,,,,,,,,shift power and IR on release 1.4's base: 35.88 mW of cell power at 40 ns with random chain data; static drop 2.76 mV VPWR and 2.70 mV VGND against 54 mV
2026-12-27-spare-1,aad42fe,signoff,0.8061,,0.1137,,0,509651,45565,trial: 40 spare groups placed before the placement stage's repair; 44925 design cells; SIGNOFF FAIL electrical (slew 0.854 ns on a net routed round a group); ECO revision PASS; idle 14.05%
2026-12-27-spare-3,c7ee18b,signoff,0.8478,,0.1153,,0,516528,46007,trial: 80 groups at the end of the placement stage; 44727 design cells; every check but the record passes; idle 14.15% at sign-off's parasitics over release 1.4's 13.9% by more than 0.2 points
2026-12-27-metal-2,0e585e2,route,0.269,,0.143,,0,,,trial metal revision on spare-4's ECO revision: 21 spares from 5 groups; 51 nets rerouted; new paths +0.32 ns at 12.0 ns at ss (flow extraction)
2026-12-27-signoff-18,20c6839,signoff,0.7387,,0.1331,,0,516789,46199,clean checkout of 20c6839 with signoff --record (after --release --record was refused); SIGNOFF PASS (30); own checks pass; idle 13.93%; 44727 design cells and 1472 spares; release 1.5 attempt
2026-12-27-eco-11,20c6839,signoff,0.4337,,0.1331,,0,516925,46224,same checkout; round 25 added 0 moved; SIGNOFF PASS alioth_anc_eco (31); idle 13.60%; spares unchanged
2026-12-27-signoff-metal-1,20c6839,signoff,,,,,0,,,same checkout; metal revision SIGNOFF FAIL: electrical (38 slew pins at ss up to 2.98 ns and 1 capacitance pin) clocks (22 clock pins over 150 ps at tt) equiv and rtl (3 class bits); timing frozen drc lvs pass
2026-12-27-metal-3,84007c6,route,0.269,,0.143,,0,,,trial plan on spare-4's ECO revision with repeaters and both ports' groups first: transition guard fails (1.86 and 1.70 ns on the lookup registers' next-state nets)
2026-12-27-verify-3,079bd1a,signoff,0.7387,,0.1331,,0,516789,46199,fresh clone of 079bd1a (record of signoff-18 and eco-11): make signoff SIGNOFF PASS (31) and make eco-signoff SIGNOFF PASS (32) with the record compared; the base's own checks pass
2026-12-28-power-4,23d8afb,analysis,,,,,,,,idle power check at the four formats on the base layout of 435a700 at 12.5 ns: worst 1080i59.94 17.9% (2.481 of 13.895 mW); 720p59.94 15.7% 1080i50 14.5% 720p50 13.5%; idle over workload 13.9%; own extraction
2026-12-28-power-5,23d8afb,analysis,,,,,,,,same check on the ECO layout at 12.0 ns: worst 1080i59.94 17.4% (2.502 of 14.346 mW); 720p59.94 15.3% 1080i50 14.2% 720p50 13.2%; idle over workload 13.6%
2026-12-28-signoff-19,d37444c,signoff,0.8471,,0.1234,,0,525798,47738,first layout of the repaired RTL (transmit-side clear and descriptor order): SIGNOFF PASS (30); idle at the worst format 1080i59.94 17.7% (2.464 of 13.906 mW) over 15%
2026-12-28-eco-12,d37444c,signoff,0.3708,,0.1234,,0,526176,47783,ECO revision of signoff-19 at 12.0 ns: 45 cells added; SIGNOFF PASS (31); idle 17.3% at 1080i59.94
2026-12-28-metal-4,d37444c,route,,,,,,,,make metal on eco-12: 24 spares from 5 groups; transition guard fails with 10 changed nets over 0.68 ns (worst u_filter._03635_ 2.271 ns)
2026-12-28-metal-bench-2,d37444c,analysis,,,,,,,,metal revision's function checks on the patched repaired RTL: lock design bench mutants pass; faults 34 of 35 (flt_default_reset_one not caught)
2026-12-28-ci-1,8f62012,analysis,,,,,,,,.ci/run from a fresh clone with an empty HOME: pass in 1491 s on a machine loaded by other jobs; sign-off part with coverage 1489 s
2026-12-28-signoff-20,bfe95b1,signoff,0.7283,,0.1228,,0,520339,46820,layout of the repaired RTL with the line control's per-line marks (review M1 and M2): SIGNOFF PASS (30) with --record; idle at the worst format 1080i59.94 18.2% (2.518 of 13.850 mW) over 15%
2026-12-28-eco-13,bfe95b1,signoff,0.3564,,0.1228,,0,520574,46865,ECO revision of signoff-20 at 12.0 ns: 45 cells added; SIGNOFF PASS (31) with --record; idle 17.7% at 1080i59.94 (2.538 of 14.296 mW)
2026-12-28-metal-5,bfe95b1,route,0.014,,0.126,,,,,make metal on eco-13: 24 spares from 6 groups; transition guard fails with 6 changed nets over 0.68 ns (worst u_config._1148_ 0.933 ns); setup and hold from the stage's own extraction
2026-12-28-ci-2,58c0382,analysis,,,,,,,,.ci/run from a fresh clone with an empty HOME: pass in 1626 s while the idle power checks of both revisions ran beside it; sign-off part 1624 s
2026-12-28-ci-3,93d80cd,analysis,,,,,,,,.ci/run from a fresh clone with an empty HOME on an otherwise idle machine: pass in 1338 s; sign-off part at 8 jobs 1336 s (coverage 388 s; bench 755 s; mutants to the end)
2026-12-28-ci-4,df585ac,analysis,,,,,,,,.ci/run from a fresh clone with an empty HOME on an otherwise idle machine with sign-off's function checks at 14 jobs: pass in 1011 s (bench 394 s; coverage 400 s; mutants 1009 s)
2026-12-28-mut-1,7e38530,analysis,,,,,,,,tb/run.sh on a copy with anc_parser line 225 removed: errors fails (lines 125 Y and 152 C lose the kept packet after a packet cut after two ADF words); 24 other runs pass
2026-12-28-mut-2,7e38530,analysis,,,,,,,,tb/run.sh on a copy with anc_merge line 389 (vanc_cancel) removed: all 25 runs pass; no output can show it (formal-1)
2026-12-28-formal-1,4bfda1d,analysis,,,,,,,,tb/formal/run.sh: miter of anc_merge without vanc_cancel proven equal by k-induction (depth 6; yices and z3); cover reached; both bad inputs fail as required; 39 s
2026-12-28-signoff-21,7e38530,signoff,0.7283,,0.1228,,0,520339,46820,base from a fresh build folder with the errors run's kept packets after truncations: SIGNOFF PASS (30) with --record; runs/signoff.csv unchanged; idle 18.2% at 1080i59.94 (2.518 of 13.850 mW)
2026-12-28-eco-14,7e38530,signoff,0.3564,,0.1228,,0,520574,46865,ECO revision of signoff-21 at 12.0 ns: 45 cells added; SIGNOFF PASS (31) with --record; runs/signoff.csv unchanged; idle 17.7% at 1080i59.94 (2.538 of 14.296 mW)
2026-12-28-ci-5,1a324eb,analysis,,,,,,,,.ci/run from a fresh clone with an empty HOME on an otherwise idle machine: pass in 662 s, with the formal miter in make tb
