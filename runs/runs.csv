run,stage,lane_wns_ns,lane_tns_ns,link_wns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01.lb4,4_gpl,0.354,0.000,3.025,,,,469583,41.11,LINE_BUFFERS 4; 21034 placed cells; planned floorplan
r02.0,4_gpl,-0.111,-0.164,2.999,,,,589744,44.99,planned floorplan and flow; 20177 cells
r02.0,5_dpl,0.478,0.000,2.776,,,,602139,45.39,planned floorplan and flow; 20177 cells
r02.0,6_grt,-1.590,-4.208,1.194,,1016,,602139,45.39,planned floorplan and flow; 20177 cells; 275 tracks in the gap
r02.1,6_grt,-2.022,,-1.922,,5832,,603194,45.43,capture fences; wall closing column B channel; lane strips; gpl density 0.45; TNS of both clocks -22.050; 29 tracks in the gap
r02.2,6_grt,0.212,,-0.586,,3054,,634973,46.45,rows above columns blocked; ties and read gates fenced; repair after gpl; TNS of both clocks -4.530; 16 tracks in the gap
r02.3,6_grt,-1.363,-2.583,1.427,,2825,,631723,46.35,corridor right of column B without cells; setup repair after gpl; 1 tracks in the gap
r02.4,6_grt,0.948,0.000,1.117,,1084,,649479,46.92,repair on global-route parasitics and incremental reroute; 19 tracks in the gap
r02.5,6_grt,0.595,0.000,1.012,,611,,648309,46.88,column B input drivers fenced at the corridor foot; 140 tracks in the gap
r02.6,6_grt,0.670,0.000,1.053,,3112,,650675,46.96,column A input drivers fenced at the gap foot; 18 tracks in the gap
r02.7,6_grt,-0.416,-0.456,0.473,,20380,,654514,47.09,line buffers fenced right of the gap; hub unroutable; 492 tracks in the gap
r02.8,6_grt,0.807,0.000,0.810,,1269,,649827,46.93,wall flush; fences inset; channel ends empty; untimed global route; seed 1; 9 tracks in the gap
r02.8s2,6_grt,0.244,0.000,1.315,,345,,648737,46.90,as r02.8; seed 2; 93 tracks in the gap
r02.8s3,6_grt,0.585,0.000,0.508,,471,,647291,46.85,as r02.8; seed 3; 123 tracks in the gap
r02.9,6_grt,0.337,0.000,1.222,,100,,646469,46.83,gap 300 um without wall; corridor 100 um; seed 1; 9 tracks in the gap
r02.9s2,6_grt,0.124,0.000,1.024,,12,,647432,46.86,as r02.9; seed 2; 0 tracks in the gap
r02.9s3,6_grt,1.042,0.000,1.705,,338,,647768,46.87,as r02.9; seed 3; 16 tracks in the gap
r02.10,6_grt,1.003,0.000,1.491,,1,,635134,46.46,buffer at every SRAM input; repair cells join fences; seed 1; 0 tracks in the gap
r02.10s2,6_grt,1.076,0.000,1.496,,5,,636116,46.49,as r02.10; seed 2; 0 tracks in the gap
r02.10s3,6_grt,1.056,0.000,1.927,,7,,636437,46.50,as r02.10; seed 3; 0 tracks in the gap
r02.11,4_gpl,0.966,0.000,2.782,,,,633599,46.41,r02.10 on the netlist after the register file change; 20580 cells
r02.11,5_dpl,0.969,0.000,2.762,,,,633599,46.41,r02.10 on the netlist after the register file change; 20580 cells
r02.11,6_grt,0.946,0.000,2.746,,2,,637825,46.55,r02.10 on the netlist after the register file change; 20580 cells; 0 tracks in the gap
r04.0,7_cts,1.087,0.000,2.880,0.030,,,,,tree built inside exclusive fences; leaf buffers outside them; lane skew 1.125 ns; register clock slew 0.916 ns
r04.1,7_cts,1.026,0.000,3.088,0.031,,,,,leaf buffers moved to their sinks after the tree; slew 0.108 ns; lane skew 0.632 ns
r04.2,7_cts,1.057,0.000,3.102,0.031,,,,,fences lifted for the tree and put back; lane skew 0.300 ns; SRAM leads 0.42 to 0.70 ns
r04.3,final,0.936,0.000,3.064,-0.002,,194,,,branch reach 500 um; no global hold margin; FIFO half 0 lead -0.14 ns; 194 markers are notch pins
r04.4,final,1.097,0.000,3.080,0.018,19,194,,,hold margin 0.03 ns; reach 900 um; a buf_1 feed slowed 63 registers; lane skew 1.197 ns; stages 2 to 6 mis-run
r04.5,final,1.139,0.000,3.044,0.022,22,194,685304,48.08,strong branch feeds only; discarded: make passed the tree settings to stages 2 to 6 (6_grt -26.19 ns)
r04.6,final,0.922,0.000,3.081,0.050,26,194,679899,47.91,clean rebuild; sign-off FAIL: shift recovery -0.176 ns from lane_rst_n and 107 ports without buffer
r04.7,final,1.068,0.000,2.991,0.055,20,194,680315,47.92,port buffers; constraints re-read with test inputs free; sign-off FAIL: shift recovery -0.192 ns and 6 ports
r04.8,final,0.886,0.000,2.688,0.022,38,194,678667,47.87,reset buffer chains removed and rebuffered; sign-off FAIL: shift setup -0.389 ns and 73 output ports
r04.9,final,0.986,0.000,2.502,0.061,24,194,683784,48.03,case analysis lifted for repair; sign-off slack PASS; 73 output ports still meet logic
r04.10,final,1.166,0.000,2.541,0.057,29,194,685404,48.08,output buffers drive their port alone; sign-off FAIL: 6 ports meet only a register or a diode
r04.11,7_cts,0.953,0.000,2.691,0.035,,,672340,47.66,every port meets buffers alone; lane skew 0.343 ns at placement
r04.11,8_grt,0.965,0.000,2.255,0.076,16,,686827,48.13,as r04.11; overflow counted over the adjusted capacity with free tracks left
r04.11,final,1.053,0.000,2.252,0.058,16,194,686854,48.13,sign-off slack electrical clocks PASS: setup 1.023 ns and hold 0.061 ns; lane skew 0.274 ns
r07.0,final,1.053,0.000,2.252,0.058,16,194,686854,48.13,committed flow rebuilt with notch pins on the edge; repeats r04.11
r07.1,final,1.327,0.000,1.762,0.024,50,0,686959,48.13,notch pins 0.21 um inside their edge; clock nets over their limit split (none here); lane skew 0.441 ns; max cap -0.04 pF at a FIFO SRAM output
r07.2,final,1.327,0.000,1.762,0.024,50,0,686959,48.13,repeat of r07.1: reports DEF and netlist identical and GDS equal but for time stamps
r07.3,final,0.847,0.000,2.527,0.060,29,0,679330,47.89,trial: repair cells in a macro halo join the fence beside it; withdrawn as it missed the r07.1 buffer
r08,4_gpl,0.981,0.000,2.832,,,,632210,45.93,frozen outline 2367 x 1578 um derived from the placed area of r02.11
r08,6_grt,0.748,0.000,2.660,,34,,636787,46.08,frozen outline; 0 tracks in the gap
r08,final,1.135,0.000,2.673,0.078,34,194,680774,47.49,frozen outline; hold is the fast corner; 194 router markers at the notch-edge pins; lane skew 0.283 ns
r09,4_gpl,1.077,0.000,2.716,,,,644544,46.32,link-reset resend and synchronous reset views; frozen outline; 20683 synthesized cells
r09,6_grt,1.030,0.000,2.782,,5,,647959,46.43,link-reset resend and synchronous reset views; frozen outline
r09,final,1.175,0.000,2.550,0.026,22,194,687654,47.71,hold is the fast corner; overflow after the tree; 194 router markers at the notch-edge pins; lane skew 0.357 ns
r10,6_grt,1.138,0.000,2.754,,0,,650829,46.53,notch pins 0.21 um inset; ECO provisions held in synthesis; 20857 synthesized cells
r10,final,1.261,0.000,2.698,0.065,2,0,693841,47.90,hold is the fast corner; overflow after the tree; 0 router violations; lane skew 0.215 ns
r11,final,0.363,0.000,2.698,0.064,,0,695445,47.95,ECO 1 on the R10 layout; 236 cells added and 4 resized
r12,final,0.629,0.000,2.698,0.063,,0,694275,47.92,ECO 2 on the R10 layout; 53 cells added
r14,6_grt,0.848,0.000,2.623,,2,,638328,46.13,clock gates on 44 banks and the ring capture; 18912 synthesized cells; leaves up to 8 sinks
r14,final,0.750,0.000,2.482,0.035,15,0,674578,47.29,hold is the fast corner; overflow after the tree; 0 router violations; lane skew 0.251 ns; 205 hold and delay cells
r15,final,0.348,0.000,2.482,0.036,,0,675704,47.32,ECO 1 on the R14 layout; 210 cells added and 4 resized; patch mapped for area
r15,final,0.742,0.000,2.482,0.035,,0,675015,47.30,ECO 2 on the R14 layout; 52 cells added
r16,final,0.681,0.000,3.152,0.046,16,0,679315,47.44,base at the 6.25 ns lane period; 18985 synthesized cells; one root buffer at each clock port; 363 hold and delay cells
r16,final,0.330,0.000,3.153,0.046,,0,680547,47.48,ECO 1 on the R16 base at 6.25 ns; 209 cells added and 23 resized; 18 moved
r16,final,0.681,0.000,3.152,0.046,,0,679738,47.45,ECO 2 on the R16 base at 6.25 ns; 52 cells added
r17,final,,,,,,0,,,release 1.2.1 clean build of the base; DEF byte-equal to r16's and GDS equal apart from dates; extra DRC rules 0 markers on the equal GDS of 1.2
r17,final,,,,,,0,,,ECO 1 in the release 1.2.1 clean build; DEF byte-equal to r16's and GDS equal apart from dates; extra DRC rules 0 markers on the equal GDS of 1.2
r17,final,,,,,,0,,,ECO 2 in the release 1.2.1 clean build; DEF byte-equal to r16's and GDS equal apart from dates; extra DRC rules 0 markers on the equal GDS of 1.2
r18.v1,final,0.576,,3.123,0.037,7,,,47.71,spare pool on a 400 x 320 um grid; 305 hold and delay cells
r18.A,7_cts,0.161,,3.030,0.055,6,,,,v1 and 40 um keep-outs at the descriptor's and the notch's corners; overflow of 8_grt
r18.B,7_cts,0.622,,3.176,0.058,4,,,,A and a 20% density cap 240 um wide beside the descriptor
r18.C,7_cts,0.326,,3.075,0.050,3,,,,A and the descriptor's input registers above its capture fence
r18.D,7_cts,0.244,,3.045,0.041,4,,,,C and B's density cap
r18.cand1,final,0.296,,3.185,0.011,4,,,47.70,A on a 450 um grid; 453 hold and delay cells
r18.cand2,final,0.695,,3.160,0.015,4,,,47.58,C on a 450 um grid; 334 hold and delay cells
r18.F,final,0.052,,3.162,0.059,3,,,47.82,cand2 and the FIFO write registers at the channel mouth; 478 hold and delay cells
r18.G,final,0.690,,3.162,0.013,4,,,47.55,cand2 with the SRAM branches at 0.85 ns; 282 hold and delay cells
r18.H,final,0.617,,3.065,0.057,4,,,47.65,G on a 400 um grid; 266 hold and delay cells; trial metal-only ECO 2 at -2.119 ns
r18,final,0.513,0.000,3.107,0.042,3,0,685406,47.63,release 1.3 base: H and the result-stage fence; 563 spares; 278 hold and delay cells
r18,final,0.347,0.000,3.107,0.042,,0,686643,47.67,ECO 1 on the 1.3 base; 212 cells added and 22 resized; 16 moved; pool unchanged
r18,final,0.451,0.000,3.107,0.038,,0,685406,47.63,ECO 2 metal-only on the 1.3 base; 58 spares wired; no cell added or moved; 110 nets rerouted
r19.p1,5_dpl,-0.174,,,,,,643972,46.24,acqmem_16k first pass; box 2491 x 1798 um from a placed-to-synthesized ratio of 1.136; 30832 instances; ring read
r19.p1,6_grt,,,,,1,,,,acqmem_16k first pass; 1 track over on 1 gcell edge at the notch's inner corner; hub band 0
r19.p1,final,0.430,,,0.018,0,,,,acqmem_16k first pass; 33597 placed cells with 589 spares; 310 hold and delay cells; router 0 violations; sign-off FAIL on drc (520 NW.b1 markers) and record
r19.f,5_dpl,,,,,,,,45.99,acqmem_16k on the frozen outline 2502 x 1798 um; RTL freeze
r19.f,final,0.439,,,0.033,0,0,,,acqmem_16k on the frozen outline; 33551 placed cells; 301 hold and delay cells; ECO 2 trial patch paths +0.845 ns
r19.n,5_dpl,-0.172,-59.591,3.343,,,,644847,46.03,acqmem_16k frozen outline with the ring banks 1.8 um apart; 30968 instances; ring read with ideal clocks
r19.n,6_grt,-0.172,-59.176,3.341,,0,,648744,46.13,acqmem_16k; hub band 0; column gap peak 1.07
r19.n,8_grt,0.489,0.000,3.117,,0,,691588,47.23,acqmem_16k; hub band 0; column gap peak 0.92
r19.n,final,0.480,0.000,3.152,0.040,0,0,691626,47.23,acqmem_16k; 33547 placed cells with 589 spares; 249 hold and delay cells; sign-off 29 checks pass; record open
r19.n,final,0.480,0.000,3.152,0.040,,0,,,acqmem_16k ECO 2 metal-only trial; 57 spares wired; no cell added or moved; 114 nets rerouted; patch paths +1.213 ns
r19.8k,final,,,,,,0,,,six 8k levels on the re-based sources; all SIGNOFF PASS with the figures of release 1.3; netlists and GDS equal to 1.3's but for the ring instance names
r20.p,5_dpl,-0.176,-59.675,3.284,,,,643682,46.00,acqmem_16k with the result-stage spare cluster sized from its ECO 2 mapping (137 cells against 121); 30857 instances; ring read with ideal clocks
r20.p,6_grt,-0.175,-59.255,3.286,,0,,647715,46.10,acqmem_16k sized pool; hub band 0; column gap peak 0.95
r20.p,8_grt,0.345,0.000,3.159,,2,,691018,47.21,acqmem_16k sized pool; 2 tracks over on 2 edges beside the descriptor's left corners; hub band 0; column gap peak 0.97
r20.a,8_grt,0.014,,3.089,,4,,,,acqmem_16k sized pool with the cell density beside the descriptor at 20% against 30%; 4 tracks over on 3 edges at the notch corner and the column gap; hub band 1; set aside
r20.b,8_grt,-0.082,,3.166,,3,,,,acqmem_16k sized pool with a 40 um keep-out at the descriptor's lower-left corner too; 3 tracks over on 2 edges at its upper-left corner; set aside
r20.p,final,0.383,0.000,3.142,0.057,2,0,691094,47.22,acqmem_16k release base; 33506 placed cells with 605 spares; 340 hold and delay cells; record run SIGNOFF PASS with 29 checks; sign-off setup +0.343 hold +0.054
r20.p,final,0.383,0.000,3.142,0.057,,0,,,acqmem_16k ECO 2 metal-only trial on the release base; 57 spares all in the result-stage cluster; no cell added or moved; 112 nets rerouted; patch paths +2.904 ns
r20,final,0.383,0.000,3.142,0.057,2,0,691094,47.22,acqmem_16k in the release run of 8154806; final DEF byte-equal to r20.p's; SIGNOFF PASS with 29 checks and the record compared; setup +0.343 hold +0.054 at sign-off
r20,final,,,,,,0,,,six 8k levels in the release run of 8154806; all SIGNOFF PASS with the figures of release 1.3; GDS equal to 1.3's but for the ring instance names; 34 steps of both parts in 5862 s
r21.a,11_eco,-1.189,,3.156,0.051,,0,,,acqmem_16k ECO 1 with the 8k stage and a setup margin of 0.35 ns; 229 added and 38 base cells resized (3 down; several on the divider's paths); 267 of 250 spent and 20 moved; stopped over budget; lane WNS on global routes before repair
r21.b,11_eco,,,,,,0,,,acqmem_16k ECO 1 with setup repair held to the fan-in and fan-out cones of the new cells (2445 cells free); 229 added and 24 resized; 253 of 250 spent; stopped over budget
r21.c,final,0.383,0.000,3.142,0.057,,0,,,acqmem_16k ECO 1 repairing the new cells first and then the cones; 243 spent and 6 moved; changed endpoints +0.567 ns at the stage and +0.350 ns at sign-off; shift-mode reset path +0.108 ns at sign-off (base +0.496) from new registers on the reset root; set aside
r21.d,final,0.383,0.000,3.142,0.057,,0,692243,47.25,acqmem_16k ECO 1 with every base net of a function offered to a new pin; 229 added 12 resized 5 moved (241 of 250); pool equal to the base; changed endpoints +0.655 ns at the stage and +0.479 ns at sign-off; accepted
r21.e,final,0.383,0.000,3.142,0.057,,0,691094,47.22,acqmem_16k ECO 2 metal-only on the 16k base; 57 spares all in the result-stage cluster; no cell added moved or resized; 112 nets rerouted; changed endpoints +2.904 ns at the stage and +2.829 ns at sign-off
r21.r,final,0.383,0.000,3.142,0.057,,0,692243,47.25,acqmem_16k_eco1 record run on r21.d with the final testbench patches; SIGNOFF PASS with 31 checks and its 3 faults caught; 18 rows; sign-off setup +0.343 hold +0.054; 60.1 mW
r21.r,final,0.383,0.000,3.142,0.057,,0,691094,47.22,acqmem_16k_eco2 record run on r21.e; SIGNOFF PASS with 30 checks; 18 rows; sign-off setup +0.343 hold +0.054; 54.2 mW
r21,final,0.383,0.000,3.142,0.057,,0,692243,47.25,acqmem_16k_eco1 in the release run of 9a16cb1; final DEF and netlist byte-equal to r21.d's; SIGNOFF PASS with 32 checks including lock and record; changed endpoints +0.479 ns at sign-off; pool equal to the base
r21,final,0.383,0.000,3.142,0.057,,0,691094,47.22,acqmem_16k_eco2 in the release run of 9a16cb1; final DEF byte-equal to r21.e's; SIGNOFF PASS with 31 checks including lock and record; masks differ on Metal1 to Metal5 and Via1 to Via4 only
r21,final,,,,,,0,,,the seven levels of release 1.4 in the release run of 9a16cb1; all SIGNOFF PASS with 1.4's figures; 8k netlists and GDS and the 16k base DEF and GDS equal to 1.4's; 58 steps of both parts in 7194 s
r22.a,final,0.575,0.000,3.074,0.044,13,0,694538,47.90,8k base with the RTL repairs at 6.25 ns from an empty folder (ae0baab); 19112 synthesized and 33620 placed cells; 13 tracks over on 13 edges (11 in the hub band); record runs acqmem +1.351 ns and acqmem_160 +0.458 ns SIGNOFF PASS
r22.a,final,0.361,0.000,2.997,0.005,1,0,694037,47.30,16k base with the RTL repairs at 7.1428 ns from an empty folder (ae0baab); 19380 synthesized and 33949 placed cells; 1 track over on 1 edge; record run acqmem_16k +0.376 ns SIGNOFF PASS
r22.b,11_eco,-1.739,-41.457,3.044,,,0,695166,47.95,8k ECO 1 with the released stage (repair anywhere to 0.2 ns; 12 candidate nets); patched path from -2.281 ns on global routes; 472 added 370 resized 214 moved; over budget
r22.c,final,0.033,,3.074,,,0,695940,47.97,8k ECO 1 with the 16k stage settings (0.35 ns; patched paths; every net offered); 199 added 28 resized 22 moved; stale[1] scan-linked 1350 um away; sign-off at 6.25 ns -0.222 ns; set aside
r22.d,final,0.115,,3.074,,,0,,,R22.c with the scan link chosen by both neighbours (8 threads); 199 added 29 resized 21 moved; sign-off at 6.25 ns -0.115 ns; set aside
r22.e,final,-0.061,,3.074,,,0,,,R22.d with repair margin 0.5 ns; 199 added 24 resized 18 moved; sign-off at 6.25 ns -0.306 ns; set aside
r22.e,11_eco,,,,,,,,,R22.d without the few-cells repair on the patched paths; 253 added 34 resized 29 moved; over budget
r22.e,final,-0.099,,3.074,,,0,,,R22.d with new gates sized by their loads; 199 added 23 resized 16 moved; sign-off at 6.25 ns -0.338 ns; set aside
r22.e,11_eco,,,,,,,,,R22.d with repair anywhere to 0.2 ns (460 added 344 resized 207 moved; over budget) and to 0.35 ns (stopped on DPL-0033)
r22.f,final,-0.099,,3.074,0.043,,0,695909,48.00,8k ECO 1 of db33f14 on R22.a (4 threads); 199 added 23 resized 17 moved (222 of 250); record runs acqmem_eco1 +0.540 ns SIGNOFF PASS and acqmem_eco1_160 -0.352 ns SIGNOFF FAIL on setup
r22.f,final,0.506,,3.074,0.044,,0,,,8k ECO 2 metal-only on R22.a; 59 spares (53 result stage and 6 of cluster c03); no cell added moved or resized; 114 nets rerouted; record runs acqmem_eco2 +1.308 ns and acqmem_eco2_160 +0.416 ns SIGNOFF PASS
r22.f,final,0.361,0.000,2.997,0.005,,0,,,16k ECO 1 of db33f14 on R22.a (4 threads); 243 gates and 6 registers with 12 seg_full bits left to cone copies; 255 added 24 resized 21 moved (279 of 250); over budget; its record run SIGNOFF FAIL on the budget goal with setup +0.376 ns
r22.f,final,0.361,0.000,2.997,0.005,,0,,,16k ECO 2 metal-only on R22.a; 58 spares all in the result-stage cluster; no cell added moved or resized; 116 nets rerouted; record run acqmem_16k_eco2 +0.376 ns SIGNOFF PASS
r23.a,final,0.436,0.000,3.068,0.048,6,0,691782,47.84,8k base with the finished-flag clear decoder kept whole and the scheduler fence (da27734); 353 hold and delay cells (157 at SRAM inputs; leads of ring banks 0 to 2 at 0.33 to 0.58 ns); 6 tracks over on 5 edges; ECO 1 183 added 10 resized 8 moved; sign-off at 6.25 ns -0.057 ns (pending[1] to data_count[10]); 16k ECO 1 on its base 196 added 2 resized (186 gates mapped; 285 with the decoder's outputs re-driven by name)
r23.b,final,0.488,0.000,3.070,0.051,5,0,,,R23.a with SRAM clock branches from up to 1400 um (2c97eee); leads 0.82 to 1.05 ns; 281 hold and delay cells (87 at SRAM inputs); 5 tracks over on 5 edges; ECO 1 183 added 14 resized 13 moved; sign-off slack at 6.25 ns passes
r23.c,final,0.412,0.000,2.811,0.023,2,0,690356,47.79,R23.b with routability-driven placement (ecbf57d); 278 hold and delay cells; 2 tracks over on 1 edge; ECO 1 200 added 27 resized 21 moved and +0.273 ns at 6.25 ns at sign-off; ECO 2 stopped with 3 router violations and 1 unrouted net at the result-stage cluster 12 um from the lane strips
r23.c,final,0.446,0.000,3.107,0.064,3,0,,,16k base of R23.c at 7.1428 ns; 256 hold and delay cells; 3 tracks over on 3 edges; ECO 1 200 added 8 resized 6 moved and +0.427 ns at sign-off; ECO 2 61 spares and routed clean; kept for the release
r23.d,11_eco,,,,,,2,,,8k ECO 2 of R23.c with spares given up for pin access kept out of later rounds (8af42b4); 2 router violations after three rounds
r23.e,11_eco,,,,,,2,,,8k ECO 2 of R23.c giving up the used spare nearest each violation whatever its nets; 1 unrouted net and 2 router violations; set aside
r23.f,final,0.378,0.000,3.084,0.023,6,0,,,R23.c with spare clusters 60 um clear of the lane strips (8f74f3e); 511 spares in 16 clusters; 248 hold and delay cells; 6 tracks over on 5 edges (3 on 2 in the notch corner); ECO 1 185 added 14 resized 12 moved and +0.202 ns at 6.25 ns at sign-off; ECO 2 58 spares with 1 swap and routed clean; kept for the release
r23.f,final,0.527,0.000,,,3,0,,,16k base of R23.f; 318 hold and delay cells; ECO 1 197 added 10 resized 3 moved; +0.178 ns in the flow and -0.051 ns at sign-off at 7.1428 ns (pending[2] to filled_count[3]); set aside (b6c7287)
r23.g,final,,,,,,0,,,16k ECO 1 of R23.f with a repair margin of 0.5 ns; 197 added 8 resized 3 moved; +0.217 ns in the flow; set aside
r23.h,final,0.552,,,,5,0,,,R23.f with the scheduler fence filled to 30%; 437 hold and delay cells; 5 tracks over on 4 edges; set aside
r23.i,4_1_gpl,,,,,,,,,R23.f with a placement density of 42%; no room for the result-stage cluster within 200 um; stopped
r23.j,final,0.378,0.000,3.084,0.023,6,0,689546,47.77,release run of a7aa16f from a clean clone; 8k base at 6.25 ns equal to R23.f; 33506 placed cells with 511 spares; 248 hold and delay cells; every check of acqmem and acqmem_160 but record passed (+1.219 ns and +0.326 ns lane setup); record failed for want of rows; ECO 1 199 of 250 and 12 moved with every check of both grades but record passed (+1.095 ns and +0.202 ns)
r23.j,final,0.446,0.000,3.107,0.064,3,0,694750,47.31,release run of a7aa16f; 16k base at 7.1428 ns equal to R23.c; 33932 placed cells with 605 spares; 256 hold and delay cells; every check of acqmem_16k but record passed (+0.428 ns); ECO 1 208 of 250 and 6 moved with every check but record passed (+0.427 ns; changed endpoints +0.458 ns at sign-off)
r24.a,final,0.454,,,,11,0,,,8k base with the result-stage cluster sized from the 8k ECO 2 mapping; overflow by the router's own count; 276 hold and delay cells (156 ADC / 120 SRAM); ECO 2 took all 58 gates from the cluster and missed 6.25 ns by 0.198 ns at the final stage on a 900 um scan hop; set aside
r24.b,final,0.611,,,,5,0,,,R24.a with the scan chains cut again after the final global placement (hops 275 to 194 mm); 329 hold and delay cells; ECO 1 205 cells with +0.418 ns and ECO 2 met at the final stage; 16k base 2 over on 2 with 298 hold cells
r24.c,final,0.517,,,,4,0,,,R24.b with a soft blockage beside the notch's inner corner; 325 hold and delay cells; set aside for the hold cells
r24.d,final,0.643,,,,2,0,,,result-stage registers kept together on their chain with the notch box; 343 hold and delay cells; set aside; alone 1 over on 1 with 309 cells and -0.151 ns; with chains cut again and the box 3 on 3 with 326 cells (30 on shift paths) and ECO 2's stage stopped
r24.e,final,0.525,,,,2,0,,,R24.d with chains cut again and the box, leaves of ADC capture registers alone fed one level earlier (5 leaves); 321 hold and delay cells; ECO 2 met both grades at the final stage; set aside
r24.f,final,0.578,,,,1,0,,,R24.c with those early leaves (7 leaves); 280 hold and delay cells (147 ADC); with an SRAM lead of 0.95 ns 5 over on 5 with 271 cells and ECO 1's stage stopped on a fenced register; lead 0.95 ns alone 2 on 2 with 323 cells; set aside
r24.g,final,0.439,,,,1,0,,,f1430ee: leaves of mostly ADC capture registers fed one level earlier (11 leaves); 264 hold and delay cells (131 ADC / 132 SRAM); 2 over on 2 at the end of the stage; ECO 1 212 of 250 and 21 moved; ECO 2 +0.439 ns and +1.332 ns at the final stage; sign-off found 2 hold endpoints short by 0.0001 ns
r24.h,final,0.439,,,,1,0,,,b0fad2d: delay cells at six flagged endpoints of the ring's read capture; 270 hold and delay cells; acqmem_160 slack check passed with +0.0026 ns worst hold
r24.i,final,0.443,,,,2,0,,,af97efc: 16k ECO 1 repaired to 0.5 ns; 215 of 250 and 4 moved; sign-off slack passed where the margin of 0.35 ns gave -0.011 ns
r24.j,final,0.439,,,,2,0,694251,47.92,record runs of the nine levels (b0fad2d for the 8k levels, af97efc for the 16k ECO 1, f1430ee for the 16k base and ECO 2); every run's checks passed; 17 figures each
r24.k,final,0.439,,,,2,0,694251,47.92,release run of c3e5524 from a clean clone; final DEFs equal to R24.j; acqmem_16k SIGNOFF PASS; 8k base and ECO 2 failed drc (NW.b gap beside a delay cell); ECO levels failed record (eco_cells_spent); 8k MTBF met; 16k MTBF and make rules not ended
