run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r00,stand-in top,3_place,0.708,0.000,-0.196,-,-,179878,flow bring-up; flow SDC of the stand-in
r01,full RTL,3_place,-5.095,-16154.458,-0.132,1385,-,937403,wirelength placement; lookup paths spread across the band
r02,full RTL,3_place,0.398,0.000,-0.245,-,-,919235,timing-driven placement
r03,full RTL,3_place,-0.009,-0.056,-0.252,2,-,914441,timing-driven placement; chains end on the south side of the band
r04,full RTL 2831da9,3_place,0.539,0.000,-0.243,29,-,941512,committed RTL; timing-driven placement; the equivalence checker proves RTL equal to placed
r05,full RTL 5edbf6f,6_final,0.589,0.000,0.034,23,0,963416,first routed GDS; figures from the sign-off command; electrical fails on the br0_valid port buffer
r06,full RTL ee796d5,6_final,0.995,0.000,0.110,0,0,-,repair stage on the routed layout; flow figures with extracted parasitics; sign-off not run
r07,full RTL ee796d5,6_final,0.727,0.000,0.067,0,0,980817,committed RTL to GDS; sign-off slack electrical and clocks pass; skew 0.508 ns slow by the flow report
r08,full RTL 43d6815,6_final,0.755,0.000,0.054,5,0,977506,clock skew limit 0.15 ns: skew 0.313 ns slow; sign-off electrical fails on 4 capacitance pins
r09,full RTL 43d6815,6_final,0.755,0.000,0.053,5,0,977550,limits repaired on the extracted routed layout; sign-off slack electrical and clocks pass
r10,full RTL 43d6815,6_final,-,-,-,0,0,-,whole sign-off started and stopped after the RTL change be719f7; crossings named the decoded clear status in front of its synchronizer
r11,full RTL be719f7,6_final,0.763,0.000,0.046,0,0,987233,whole sign-off: 27 checks pass; antenna fails on one SRAM address net (ratio 205 against 200); mutants open
r12,full RTL be719f7 flow 43f917e,6_final,0.763,0.000,0.046,0,0,987239,whole sign-off after the routed antenna margin: SIGNOFF OPEN with 28 checks passing and only the mutant score open
r13,full RTL be719f7 flow 43bcf1d,6_final,0.867,0.000,0.009,0,0,979331,scan capture timed in its own mode on the same layout: slack clocks crossings electrical pass in all four modes; record figures moved and mutants open
r14,full RTL be719f7,6_final,0.887,0.000,0.109,16,0,968126,repair cells by cause (make flow-census): crosstalk cures off and hold alone repaired on global routes; 16090 to 14043 added buffers and inverters; sign-off slack electrical and clocks pass; worst SRAM pin slew 0.512 against 0.595 ns
r15,full RTL be719f7,6_final,-,-,-,-,-,-,timed rateswitch on the routed netlist with SDF at slow and fast: shortest core clock phase 5.509 ns (bank 7 root gate low; slow) and 5.560 ns (fast); bench passes with its output window at half the CLK_FR period
r16,full RTL be719f7 flow 43f917e,6_final,-,-,-,-,-,-,hand-off views of the r12 layout with the scan_capture block SDC: 80 view checks pass; each Liberty view within 0.010 ns of the flat block (tolerance 0.025) once the top derates its nominal delay arcs; 17 planted faults caught
r17,full RTL be719f7 flow 882d63d,6_final,0.867,0.000,0.006,0,0,969285,fresh clone; make signoff with --record: SIGNOFF PASS with 29 checks; figures written to runs/signoff.csv
r18,full RTL be719f7 flow ef8aa11,6_final,0.867,0.000,0.006,0,0,969285,fresh clone; one make signoff: SIGNOFF PASS with 30 checks and the record; own checks pass; same final DEF as r17
r19,full RTL be719f7 flow ef8aa11,6_final,0.867,0.000,0.006,0,0,969285,release run on the build of r18: SIGNOFF PASS with all nine faults planted; hand-off views 80 checks and 17 view faults pass
r20,full RTL be719f7 with the 1.1 patch,6_final ECO,0.867,0.000,0.006,0,-,969452,first ECO layout on the 1.0 final database (12 cells added and 2 removed); ECO configuration passed every check up to LVS and was stopped in DRC with the kit's extra rules left in; ahb_hrdata[0] 6.31 ns clock-to-output in the views
r21,full RTL be719f7 with the 1.1 patch,6_final ECO,0.867,0.000,0.006,0,0,969452,second ECO layout with the read data OR at its port buffer; ECO configuration 30 checks passed and record failed without a row; own checks pass on the ECO layout
r22,full RTL be719f7 with the 1.1 patch flow 479fe58,6_final ECO,0.867,0.000,0.006,0,0,969452,fresh clone; one make signoff with --record: 1.0 and ECO configurations SIGNOFF PASS with 29 checks each; own checks on the ECO layout pass; ECO DEF equals r21's and 1.0 DEF r18's
r23,full RTL be719f7 flow d4606ed,6_final,0.867,0.000,0.006,0,0,969285,release run of 1.0 on the build of r22: SIGNOFF PASS with 31 checks; lock passes; nine faults caught
r24,full RTL be719f7 with the 1.1 patch flow d4606ed,6_final ECO,0.867,0.000,0.006,0,0,969452,release run of the ECO configuration on the build of r22: SIGNOFF FAIL with 31 checks passed; the gated-leaf fault was caught and the chain fault's clean copy lacked the ECO netlist
r25,full RTL be719f7 with the 1.1 patch flow bf14b0f,6_final ECO,0.867,0.000,0.006,0,0,969452,release run of the ECO configuration on the build of r22 after the chain fault named the ECO netlist: SIGNOFF PASS with 32 checks; both ECO faults caught; lock passes
r26,full RTL be719f7 with the 1.1 patch flow 6139a61,6_final ECO,-,-,-,-,-,-,release 1.1 built from tag v1.1 (DEF equal to r22's); power-ratio with the breakdown by unit and group at typ in func_fr: load window 39.222 mW in standard cells (SRAMs 2.043 mW not counted) and idle 2.113 mW (5.4%); largest u_lookup then clock tree then u_arb; 1.2 goal 33.339 mW
r27,1.2 RTL e4780a5 (register gates on the free-running core clock),6_final,0.860,0.000,0.100,0,0,930020,first 1.2 layout in 1.1's outline and pins; sign-off 31 passed and record failed; own checks failed on the shortest clock phase (5.446 ns) and idle power (22.9%); power 29.819 mW in the load window (0.760 of 1.1)
r28,1.2 RTL a5ebb49 flow fcde1db,6_final,0.717,0.000,0.106,0,0,931386,register gates under a second root gate per unit and tree cells resized after the tree; sign-off 29 passed with crossings faults and record failed; clock report passes (func_hr insertion 2.985 ns); idle 7.0% and power 0.774 of 1.1 pass; timed rate switch failed at slow (core outputs 5.72 ns after the edge)
r29,1.2 RTL a5ebb49 flow 08c263a,6_final,0.717,0.000,0.106,0,0,932460,fresh clone; one make signoff with --record: SIGNOFF PASS with 31 checks; own checks pass (insertion 2.985 ns and shortest phase 5.532 ns at half rate; power 30.380 mW in the load window 0.775 of 1.1; idle 7.0%; timed outputs 5.080 ns)
r30,1.2 RTL a5ebb49 flow 08c263a,6_final,0.717,0.000,0.106,0,0,932460,release run on the build of r29: SIGNOFF FAIL with 31 checks passed; the idle-power fault held the register gates open too and the faulty workload failed before measuring
r31,1.2 RTL a5ebb49 flow 08c263a,6_final,-,-,-,-,-,-,hand-off views of the r29 layout: 87 checks and 18 view faults pass; LEF outline and all 353 signal pins equal release 1.1's placed pins
r32,1.2 RTL a5ebb49 flow 22a34e4,6_final,0.717,0.000,0.106,0,0,932460,release run on the build of r29 with the idle-power fault on the 21 root gates: SIGNOFF PASS with 32 checks; all nine faults caught; lock and record pass
r33,1.2 RTL a5ebb49 flow 08c263a,6_final,-,-,-,-,-,-,strict antenna rules (make antenna-strict) on the GDS of r29: 31 rules read and 0 markers; the planted antenna_gate copy 14 markers and FAIL
r34,1.2 RTL a5ebb49 flow 93faca8,6_final,0.717,0.000,0.106,0,0,932460,release run on the build of r29 with the strict antenna check and its fault: SIGNOFF PASS with 32 checks; all ten faults caught; lock and record pass
r35,1.2 RTL a5ebb49 flow 22a34e4,6_final,-,-,-,-,0,-,drc check alone with the kit's extra rules on the GDS of r29: 862 rules and no marker in 124 minutes at -j 8; SIGNOFF PARTIAL since only drc ran
r36,1.2 RTL a5ebb49 flow e54d5b5,6_final,0.717,0.000,0.106,0,0,932460,whole sign-off on the build of r29 with the kit's extra DRC rules (862 rules; drc 8273 s): SIGNOFF PASS with 32 checks; own checks pass with the strict antenna check
r37,1.3 RTL 645564a flow d42db5f to 92f234d,6_final,0.728,0.000,0.103,0,0,959144,development layouts L1 to L9 of 1.3: spare groups after global placement and register gates regrouped by location; L8 passed both clock goals (2.964 ns and 5.538 ns at slow) and the spare report (190.7 um); L9 adds the ECO stage's buffer on the half-rate switch gate's enable; figures of L9
r38,1.3 RTL 645564a flow 7f73412,6_final,0.728,0.000,0.103,0,0,959144,fresh clone; one make signoff with --record: SIGNOFF PASS with 31 checks; own checks pass (insertion 2.967 ns and shortest phase 5.538 ns at slow against 1.2's 2.985 and 5.532; power 30.082 mW in the load window 0.767 of 1.1; idle 7.1%; spare report 190.7 um; timed outputs 4.646 ns); 53030 placed cells with 1920 spares
r42,1.3 RTL with eco/trial_minor_sync.patch flow 7f73412,6_final trial,0.728,0.000,0.103,0,0,-,trial metal-only change on the final database of r38 (not released): MINOR 0x02 by the tie partners; a spare flip-flop as third clearing synchronizer stage on a clock leaf 7 to 8 sinks and in chain 7; a spare buffer on a 572 um net; instance list unchanged, base layers unchanged; frozen counts 2 added and 2 removed (the MINOR ties and partners that changed connections), 0 resized, 0 moved, 13 nets rerouted; 11 sign-off checks pass (SIGNOFF PARTIAL with --only)
r39,1.3 RTL 645564a flow 7f73412,6_final,0.728,0.000,0.103,0,0,959144,release run on the build of r38 (-j 8; 94 minutes): SIGNOFF PASS with 32 checks; all eleven faults caught including the spare report's spare_group_removed; lock and record pass
r40,1.3 RTL 645564a flow 7f73412,6_final,-,-,-,-,-,-,hand-off views of the r38 layout with the scan_shift and scan_capture views at slow and fast: 119 checks and 21 view faults pass; LEF outline and all 353 signal pins equal release 1.1's placed pins that 1.2 kept
r41,1.3 RTL 645564a flow 7f73412,6_final,-,-,-,-,0,-,drc check alone with the kit's extra rules on the GDS of r38 (make drc-extra at -j 4): 862 rules and no marker in 166 minutes; SIGNOFF PARTIAL since only drc ran
r43,1.3.1 RTL with eco/mon_irq_rtl.patch flow 7f73412,6_final mon_irq,0.728,0.000,0.103,0,0,959144,development of the 1.3.1 change on the r38 layout: 24 spares in groups 44 56 67 104 and the MINOR partner ties; 73 nets routed around held wiring with no marker or antenna fault; frozen 2 added 4 removed 0 resized 0 moved 75 rerouted; every other net and clock net equal; whole sign-off 29 passed with design (13 bench runs) and record failing before their fixes; own checks pass but the timed rate switch before the Q_N fix and after it the timed rate switch passes; six planted faults caught; hand-off 119 checks and 21 faults
r44,1.3.1 RTL with eco/mon_irq_rtl.patch flow 2a47273,6_final mon_irq,0.728,0.000,0.103,0,0,959144,fresh clone of 2a47273 make signoff with --record: 1.3 rebuilt to the r38 DEF and its digest equal; 1.3 SIGNOFF PASS 31 checks and own checks PASS; 1.3.1 SIGNOFF PASS 30 checks (final DEF sha256 4bc81922f782); the own checks of 1.3.1 still running when recorded
r45,1.3.1 RTL with eco/mon_irq_rtl.patch flow c9f9cfc,6_final mon_irq,-,-,-,-,-,-,own checks of 1.3.1 on the build of r44 (make signoff-own-mon-irq; 63 minutes): PASS; insertion 2.967 ns and shortest phase 5.540 ns at slow (+0 and +2 ps against 1.3); power 30.091 mW 0.767 of 1.1; idle 7.2%; strict antenna 0 markers; spare report with the list 190.7 um; chain 7 at 175; final netlist EQUIVALENT; timed outputs 4.648 ns; clock wiring 4204 equal and 4 listed; masks Metal2 to TopMetal1; planted cases caught; RTL proof against 1.3 PASS
r46,1.3 RTL 645564a flow c9f9cfc,6_final,0.728,0.000,0.103,0,0,959144,release run of 1.3 on the build of r44 (-j 8; 92 minutes): SIGNOFF PASS with 32 checks; all eleven faults caught; lock and record pass
r47,1.3.1 RTL with eco/mon_irq_rtl.patch flow e4df5e2,6_final mon_irq,0.728,0.000,0.103,0,0,959144,release run of 1.3.1 on the build of r44 (-j 8; 37 minutes): SIGNOFF PASS with 32 checks; all six change faults caught; lock and record pass
r48,1.3.1 RTL with eco/mon_irq_rtl.patch flow 3a16151,6_final mon_irq,-,-,-,-,-,-,hand-off views of the 1.3.1 layout on the build of r44: 119 checks and 21 view faults pass; LEF header obstructions and all 355 pins equal to the 1.3 LEF; views within 0.019 ns (rate modes) and 0.017 ns (scan modes) of the flat block
r49,1.3.1 RTL with eco/mon_irq_rtl.patch flow 3a16151,6_final mon_irq,-,-,-,-,0,-,drc check alone with the kit's extra rules on the 1.3.1 GDS of r44 (make drc-extra-mon-irq at -j 4): 862 rules and no marker in 162 minutes; SIGNOFF PARTIAL since only drc ran
r50,1.3 RTL 645564a and 1.3.1 RTL with eco/mon_irq_rtl.patch flow b61e728,6_final and 6_final mon_irq,-,-,-,-,-,-,clock report on the sign-off basis (maximum RC at slow; latency from the clk_fr pin with the driving cell's slew kept) on the final layouts of r44: insertion 3.029 ns in func_hr at slow on both over the 3.0 ns target; skew 0.549 ns; shortest phase 5.534 (1.3) and 5.535 ns (1.3.1); with a zero-slew edge 3.000 ns against r48's flat 3.01 ns
r51,1.3 RTL and 1.4 RTL flow f12a9a0 to 82d0da9,6_final,-,-,-,-,-,-,development layouts of the 1.4 clock tree (12 layouts and trees judged on their own): the tree builder and resizing on the kit's extraction rules took the tree 0.56 ns earlier before resizing; resizing bounded by the tree's latest sink; RTL's drive 2 mux and OR; L11 (flow 82d0da9) 2.852 ns in func_hr at slow on the sign-off basis with skew 0.451 ns and shortest phase 5.548 ns; spare report PASS 197.9 um
r52,1.4 RTL 41eda44 flow 82d0da9,6_final,0.074,0.000,0.089,0,0,951809,fresh clone make signoff with --record: SIGNOFF FAIL with 30 checks passed; electrical failed port_buffers on 11 AHB read data outputs driven by remapped gates; own checks stopped once the failure was known
r53,1.4 RTL 41eda44 flow f562e0e,6_final,0.074,0.000,0.089,0,0,951947,fresh clone make signoff with --record (67 minutes): SIGNOFF PASS with 31 checks (setup +0.837 ns func_fr and +0.074 ns scan modes at slow; hold +0.089 ns at fast; 52600 placed cells; IR 0.093%); own checks PASS but the power breakdown (11 output port buffers in no row) which passed at 6627932 in the same build; insertion 2.852 ns and shortest phase 5.548 ns in func_hr at slow on the sign-off basis; power 29.729 mW 0.758 of 1.1; idle 7.3%; spares 124 groups 197.9 um; chain 7 at 175; final DEF sha256 1ca860216f50
r54,1.4 RTL 41eda44 flow f562e0e,6_final,0.074,0.000,0.089,0,0,951947,first release run on the build of r53 (-j 6; 66 minutes): SIGNOFF FAIL with 31 checks passed; faults ended in error because idle_power's clean copy of the project predated the power breakdown's fix and failed; the other eleven faults caught; lock and record pass
r55,1.4 RTL 41eda44 flow f562e0e,6_final,-,-,-,-,-,-,hand-off views of the r53 layout (make handoff and make handoff-faults; 14 minutes): 119 checks and 21 view faults pass; LEF header obstructions and every pin equal to the 1.3 abstract but for the pins' antenna figures (new on 335 of 355 pins); views within 0.012 ns (rate modes) and 0.015 ns (scan modes) of the flat block
r56,1.4 RTL 41eda44 flow f562e0e,6_final,-,-,-,-,0,-,drc check alone with the kit's extra rules (make drc-extra at -j 4) on the L11 build with the repair of f562e0e whose DEF and GDS equal r53's: 862 rules and no marker in 105 minutes; SIGNOFF PARTIAL since only drc ran
r57,1.4 RTL 41eda44 flow f562e0e,6_final,0.074,0.000,0.089,0,0,951947,release run on the build of r53 at commit 8e4d30e (-j 8; 53 minutes): SIGNOFF PASS with 32 checks; all twelve faults caught including spare_revision_pair; lock and record pass
r58,1.5 RTL 39b0b77 flow 7820f82,6_final,-,-,-,-,-,-,development make signoff on the checkout's build of the first 1.5 layout: locked testbench 17 of 17 runs; timing read only in part
r59,1.5 RTL 39b0b77 flow 7820f82,6_final,-,-,-,-,-,-,fresh clone make signoff with --record: SIGNOFF PASS with 31 checks; own checks FAIL on the spare distance: 376.2 um from eco_port_buf18876 (a restored data input port buffer placed at its pin) to the nearest spare group
r60,1.5 RTL 39b0b77 flow 9edd097,6_final,-,-,-,-,-,-,development routed repair on the checkout's build with the restored data input port buffer placed at its load gate and clock input buffers at their pins: spare distance 191.5 um; insertion 2.817 ns (func_hr slow); shortest phase 5.539 ns; a first try that also moved the clock port buffers gave 2.750 ns of insertion and was not kept
r61,1.5 RTL 39b0b77 flow 9edd097,6_final,0.749,0.000,0.106,0,0,-,fresh clone make signoff with --record (80 minutes): SIGNOFF PASS with 31 checks (setup +0.766 func_fr +1.953 func_hr +0.749 scan modes; hold +0.106); own checks PASS; insertion 2.817/2.637 ns skew 0.442/0.262 ns shortest phase 5.539 ns; power 29.353 mW 0.748 of 1.1; idle 7.2%; 53201 placed cells; 125 spare groups 191.5 um; scan_en +8.27 ns with a 13.9 ns tree; IR 0.087%; mutants 28/30 control 16/20; GDS equal to r60's
r62,1.5 RTL 39b0b77 flow 9edd097,6_final,0.749,0.000,0.106,0,0,-,release run on the build of r61 at commit 0341904: SIGNOFF PASS with 32 checks; all twelve faults caught in 2939 s; record 24 of 24
r63,1.5 RTL 39b0b77 flow 9edd097,6_final,-,-,-,-,-,-,make handoff and make handoff-faults on the checkout's build (DEF netlist and GDS equal to r61's): 119 checks and 21 view faults pass; LEF equal to the 1.3 abstract but for the antenna figures of 335 pins; the planted scan_en not held in scan_shift gives 117 passed and 2 failed
r64,1.5 RTL 39b0b77 flow 9edd097,6_final,-,-,-,-,0,-,make drc-extra THREADS=4 on the checkout's build (GDS equal to r61's): no marker in 8278 s; SIGNOFF PARTIAL since only drc ran
r65,1.5 RTL aafe90d flow 0e2ef90,6_final,0.892,0.000,0.107,-,-,-,development layout of the released RTL in the checkout's build (make final; 5 minutes): setup +0.892 func_fr hold +0.107; clock report FAIL skew 0.642 ns in func_hr at slow over 0.6 ns with insertion 2.958 ns and shortest phase 5.523 ns (both goals missed); the tree 0.15 ns later throughout with the latest sink in bank 6's capture register behind the delayed root buffer 1; spare report PASS 194.6 um; not kept
r66,1.5 RTL aafe90d base 9edd097 lookup flow 9e2203b,6_final,0.773,0.000,0.108,-,-,-,development layout of the routed base with the read turn change in the checkout's build (make final; 7 minutes): 4_cts.odb and 5_route.odb equal in sha256 to r61's; ECO after func_fr setup +0.773 hold +0.108; clock report equal to r61's (2.817/2.637 ns; 5.539 ns; goals pass); spare report PASS 191.5 um; equivalence-change and equivalence-netlist EQUIVALENT; the base's synthesized netlist without the change against the RTL ended with no answer after 528 s and failed
r67,1.5 RTL aafe90d base 9edd097 lookup flow 9e2203b,6_final,0.749,0.000,0.106,0,0,957729,fresh clone make signoff with --record at 5e78955 (77 minutes): SIGNOFF PASS with 31 checks (setup +0.768 func_fr +1.953 func_hr +0.749 scan modes; hold +0.106; 53203 placed cells; IR 0.087%; mutants 28/30 control 16/20; coverage 99.55/99.61%); own checks PASS: insertion 2.817/2.637 ns skew 0.442/0.262 ns shortest phase 5.539 ns; power 29.356 mW 0.748 of 1.1; idle 7.2%; 125 spare groups 191.5 um; chains 1373 x6 8 175; timed rate switch gates 5.562/5.557 ns outputs by 4.258 ns; scan_en +8.266 ns in scan_capture
r68,1.5 RTL aafe90d base 9edd097 lookup flow 9e2203b,6_final,0.749,0.000,0.106,0,0,957729,release run on the build of r67 at commit 2524c2a (-j 8; 69 minutes): SIGNOFF PASS with 32 checks; all twelve faults caught in 2650 s; record 24 of 24
r69,1.5 RTL aafe90d base 9edd097 lookup flow 9e2203b,6_final,-,-,-,-,-,-,make handoff HANDOFF_THREADS=3 and make handoff-faults in the checkout's build whose final DEF netlist and GDS equal r67's (17 minutes): 119 checks and 21 view faults pass; LEF equal to the 1.3 abstract but for the antenna figures of 335 pins; views within 0.016 ns of the flat block; make handoff-note HANDOFF_LAYOUT_RUN=r67 HANDOFF_RUN=r69
r70,1.5 RTL aafe90d base 9edd097 lookup flow 9e2203b,6_final,-,-,-,-,0,-,make drc-extra THREADS=4 in the checkout's build (GDS equal to r67's in cells and shapes): 862 rules and no marker in 7046 s; SIGNOFF PARTIAL since only drc ran
