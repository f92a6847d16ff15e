run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
first_synthesis,2026-12-22,6969cbb,synth,0.005,,,,,8279,59409,"LANES 32; slack by the layout estimate; area and cells without macros; five units uncommitted"
synthesis_lanes16,2026-12-22,6969cbb,synth,0.000,,,,,7817,56055,"LANES 16 for comparison; same basis as first_synthesis"
first_placement,2026-12-22,0ea00e7,place,-0.135,-10.302,-0.027,,,9810,65248,"249 x 166 outline, 65.9% of the L; no setup repair; units uncommitted"
placement_outline,2026-12-22,0ea00e7,place,-0.105,-0.709,0.015,,,9762,64464,"265.5 x 177 outline, 51.4% of the L; no setup repair; units uncommitted"
placement_repair,2026-12-22,0ea00e7,place,0.052,0.000,0.015,,,9702,63432,"setup repair after detailed placement; M5 straps 10.8 um, drop 2.07% (estimate)"
placement_grid,2026-12-22,6969cbb,place,0.031,0.000,0.015,,,9718,63741,"M5 straps 5.4 um, drop 1.35% (estimate); 51.2% of the L; SLVT 5.0%; ideal clocks at SS"
first_route_leaf_clock,2026-12-22,ef18d72+wt,cts,0.019,0.000,0.006,,,8937.9,56128,memories hung on the nearest ungated leaf net; 8616 hold buffers at the tree
first_route_own_buffer,2026-12-22,ef18d72+wt,cts,0.021,0.000,0.005,,,8425.1,50649,each memory on its own clock buffer fed from a net chosen by arrival; 3172 hold buffers
first_route_signoff1,2026-12-22,ef18d72+wt,signoff,0.039,,0.004,0,0,,,quick sign-off failed electrical: 290 ports without buffer and 16 pins over slew (0.3616 ns at SS)
first_route_signoff2,2026-12-22,ef18d72+wt,signoff,0.054,,0.007,0,0,,,port buffers added; scan_en leaf at 0.3191 ns against 0.32 at SS
first_route_signoff3,2026-12-22,32317c6+wt,signoff,0.035,,0.008,0,0,,,estimates on extraction rules; 30 scan_en pins over slew (0.3639 ns) since repair sees no slew under case analysis
first_route,2026-12-22,32317c6+wt,synth,,,,,,6674.6,42722,644 inferred clock gates on 9268 of 11829 register bits
first_route,2026-12-22,32317c6+wt,place,0.047,0.000,0.015,,,8121.7,47160,16 scan chains stitched; 43.3% of the L
first_route,2026-12-22,32317c6+wt,cts,0.030,0.000,0.004,,,8348.7,49616,hold at FF; 2215 hold buffers
first_route,2026-12-22,32317c6+wt,groute,0.028,0.000,0.007,0,,8437.3,50734,15.6% of M2 to M7 used
first_route,2026-12-22,32317c6+wt,route,0.056,,0.005,0,0,8437.3,50734,sign-off slack electrical and clocks on extracted wires: all items pass (port skew 13.3 ps)
outline_252x168,2026-12-22,32317c6+wt,groute,0.019,0.000,0.006,0,,8608.3,52141,trial outline 252 x 168 um: 52.3% of the L and floorplan check passes
lanes32_outline,2026-12-23,f347608,synth,,,,,,,46250,LANES 32 with clock gates: nearest 50000; 16 lanes gave 42722
lanes32_outline,2026-12-23,f347608,place,0.014,0.000,0.009,,,8681.8,51441,256.5 x 171 um outline: 52.0% of the L
lanes32_outline,2026-12-23,f347608,cts,0.014,0.000,0.005,,,8994.7,54816,hold at FF
lanes32_outline,2026-12-23,f347608,groute,0.007,0.000,0.006,0,,9090.8,56051,19.2% of M2 to M7 used; tightest gcell 117%
lanes32_outline,2026-12-23,f347608,route,,,,0,0,9090.8,56051,0 router markers; full sign-off started
first_signoff_1,2026-12-23,f347608,signoff,0.016,,0.005,0,0,9090.8,46250,SIGNOFF FAIL: bench run name; constant outputs and unread inputs not allowed; 1027 rst_n crossings through an OA222 consensus term
first_signoff_2,2026-12-23,5e8b5a8,signoff,0.025,,0.008,0,0,8827.2,45437,SIGNOFF OPEN: 28 checks pass; record open
first_signoff_record,2026-12-23,4ef09e4,signoff,0.025,,0.008,0,0,8827.2,45437,SIGNOFF PASS with --record; same layout as first_signoff_2
library_split,2026-12-23,6d403ff+wt,route,0.016,0.000,0.009,0,0,8827.2,53178,flow split into stage scripts and block files: DEF identical to the run before apart from its date
closure_e1,2026-12-23,433bcc2,route,0.020,,,0,0,8827.2,53178,global route of the signed-off layout routed again on the guides' layers: slack correlation 0 of 200 outside 45 ps (22 before)
closure_c1,2026-12-23,a5f7262,groute,0.027,0.000,0.006,1,,8839.1,53359,ECO stage and guard bands 30/5 ps; estimates from the extraction rules
closure_c1,2026-12-23,a5f7262,route,0.029,,0.006,,0,8839.1,53359,ECO stage changed nothing; slack correlation 0 outside
closure_c2,2026-12-23,73e2568,groute,0.093,0.000,0.007,1,,8955.2,54222,per-layer table fitted on the signed-off layout; per-layer check 3.9%
closure_c2,2026-12-23,73e2568,route,0.100,,0.007,,0,8955.2,54222,slack correlation 0 outside once both slacks are timed by OpenROAD
closure_c3,2026-12-23,73e2568+wt,groute,0.032,0.000,0.008,1,,8964.0,54143,guard bands 0 ps; the basis of the guard bands
closure_c3,2026-12-23,73e2568+wt,signoff,0.039,,0.005,0,0,8964.0,54143,SIGNOFF PASS; both correlation checks pass
closure_c4,2026-12-23,6ee283b,groute,0.023,0.000,0.009,1,,8941.8,54215,guard bands placement 30 ps and global route 5 ps
closure_c4,2026-12-23,6ee283b,signoff,0.019,,0.007,0,0,8941.8,54215,SIGNOFF PASS; slack correlation 1 endpoint outside (-49.8 ps)
closure_c5,2026-12-23,c89873c,route,0.028,,0.007,,0,8941.8,54215,c4's global route with the worst paths' nets on their global layers: 0 outside; per-layer check M2 5.0% off
closure_c6,2026-12-23,c89873c+wt,route,0.070,,0.005,1,0,8934.0,54069,table fitted on c5: slack correlation passes; per-layer check M2 6.4% off
closure_c7,2026-12-23,fe27f6c,place,0.068,0.000,0.019,,,8619.2,50896,table fitted on c4; placement guard band 30 ps
closure_c7,2026-12-23,fe27f6c,cts,0.040,0.000,0.005,,,8928.4,54064,hold at FF
closure_c7,2026-12-23,fe27f6c,groute,0.018,0.000,0.003,1,,9075.9,55677,first routes 4764 tracks over on 1993 edges
closure_c7,2026-12-23,fe27f6c,route,0.029,,0.006,,0,9075.9,55677,both correlation checks pass; clock-tree stage 34.9 ps optimistic at its 90% point with no guard band
closure_c7,2026-12-23,fe27f6c,signoff,0.029,,0.005,0,0,9075.9,55677,SIGNOFF PASS
closure,2026-12-23,1162936,place,0.068,0.000,0.019,,,8619.2,50896,placement guard band 30 ps
closure,2026-12-23,1162936,cts,0.048,0.000,0.005,,,8890.5,53668,clock-tree guard band 35 ps; hold at FF
closure,2026-12-23,1162936,groute,0.059,0.000,0.002,1,,9065.7,55070,first routes 5014 tracks over on 2172 edges
closure,2026-12-23,1162936,route,0.066,,0.006,,0,9065.7,55070,ECO stage changed nothing; per-layer check 3.9%; slack correlation worst -27.0 ps
closure,2026-12-23,1162936,signoff,0.066,,0.005,0,0,9065.7,55070,SIGNOFF PASS with --record
release_1_0,2026-12-23,1207284,signoff,0.066,,0.005,0,0,9065.7,55070,make signoff on a clean checkout: SIGNOFF PASS; record 26 of 26; DEF identical to the closure layout
closure_channel16,2026-12-23,a5f7262+wt,groute,0.033,0.000,0.006,1,,8898.0,53382,trial: 16 um channel between the distance macros; first routes 5822 tracks over on 2116 edges (6531 on 1911 at 10 um); not kept
closure_node_east,2026-12-23,73e2568+wt,groute,0.027,0.000,0.007,1,,9002.6,54905,trial: node macro facing east; replay endpoints 59.0 ps at global route against 65.3; first routes 6231 tracks over; not kept
r11a,2026-12-23,7e4434c,route,0.035,,0.011,,0,9208.7,56735,"spare cells (79 clusters) and hold margins 13/11 ps; ECO stage changed nothing; per-layer check 3.3%; slack correlation worst -26.0 ps; sign-off failed only on the record"
r11b,2026-12-23,6a0958a+wt,route,0.091,,0.0105,,,9217.5,56049,"configuration-copy fix; extracted hold 10.5 ps under the ECO margin of 11 ps, so the ECO stage added 1546 hold buffers and resized 162 cells; not signed off"
r11c,2026-12-23,87ab17c,route,0.043,,0.012,,0,9205.2,56496,"hold margins 15/10.5 ps; ECO stage changed nothing; per-layer check failed on M6 (6.1%); slack correlation 2 outside (-49.1 ps); sign-off failed port_buffers (rst_n buffer removed by setup repair), stopped early"
r11d,2026-12-23,e979533,route,0.048,,0.0098,,0,9251.1,56771,"port nets kept from repair; ECO stage added 1508 hold buffers for one macro input at 9.8 ps; per-layer check failed on M6 (5.3%); slack correlation worst -34.3 ps"
r11e,2026-12-23,9fabf89,route,0.045,,0.012,,0,9331.4,57630,"per-layer table pooled over four layouts; ECO stage changed nothing; per-layer check 2.4%; slack correlation worst -30.1 ps; 48 cells beyond 20 um of a spare cluster"
r11f_hold0,2026-12-23,66c727a+wt,route,0.019,,0.0067,,0,9154.2,55358,"trial: the release flow with both hold margins at 0, for the cost of the margin; 3493 hold buffers (296.8 um2) against 4133 (358.0 um2); not kept"
r11f,2026-12-23,66c727a,route,0.032,,0.0129,,0,9214.8,56031,"87 spare clusters, every cell within 19.6 um; ECO stage changed nothing; per-layer check 2.2%; slack correlation worst -24.4 ps"
r11f,2026-12-23,66c727a,signoff,0.033,,0.013,0,0,9214.8,56031,"SIGNOFF PASS with --record; hold +13.0 ps at FF in both modes; IR 1.07%; hand-off read-back and model comparison passed"
release_1_1,2026-12-23,9251e76,signoff,0.033,,0.013,0,0,9214.8,56031,"make signoff on a clean checkout: SIGNOFF PASS; record 26 of 26; DEF identical to r11f; both correlation checks and the hand-off checks passed"
spare_eco_trial,2026-12-23,9324f0a,eco,0.028,0.000,0.012,,0,9208.7,56735,"trial, not released: spare buffer spare_b000_2 into the D input of u_dot.op_query[7][1]; 3 nets routed again, 0 router markers; slack on the layout tool's extraction"
spare_eco_trial,2026-12-23,9324f0a,signoff,0.035,,0.011,0,0,9208.7,56735,"trial, not released: SIGNOFF PASS with its own configuration; frozen 0 cells added, removed, resized or moved, 3 nets rerouted"
r12a,2026-12-23,99891ed,route,0.010,0.000,0.014,,0,9480.3,59176,"flow at 1.000 ns with the Release 1.1 table and guard bands; sign-off slack only: setup +19.3 ps SS, hold +14.0 ps FF; per-layer check 7.7% on M5 and M6"
r12b,2026-12-23,99891ed,route,0.011,0.000,0.011,,,9378.9,57899,"as r12a with every guard band at 0 (a copy of the block's setup); per-layer check 7.3% on M6; basis of the refitted table with r12a"
r12c,2026-12-23,b27d273,route,0.022,0.000,0.011,,,9308.7,57573,"table refitted on r12a and r12b, guard bands 0 (uncommitted); sign-off slack only: setup +22.9 ps, hold +10.6 ps; per-layer 3.6%; global-route slack worst -17.4 ps; guard-band basis (placement +24.1, clock tree -1.4, global route -0.7 ps)"
r12d,2026-12-23,b27d273,route,0.033,0.000,0.012,,,9405.2,58598,"placement guard band 25 ps, clock tree and global route 0 (committed in 9545f5a); layout only"
r12e,2026-12-23,b27d273,route,0.009,0.000,0.015,,0,9413.9,58909,"r12d from placement with the new memory clock taps (committed in 93da9b6); leads at SS: node 59.9 ps, distance 24.3 and 33.2 ps, the others -3.2 to +0.2 ps"
r12f,2026-12-23,93da9b6,route,0.017,0.000,0.015,,0,9375.6,58109,"read-data skid change and memory taps; per-layer check 5.6% on M7; sign-off stopped after the function, slack and layout checks, bench errors run failed"
r12g,2026-12-23,cef4759,route,0.017,0.000,0.011,,0,9317.8,57026,"table pooled over four 1.000 ns layouts; per-layer check 5.1% on M6 (listed); global-route slack 0 outside, worst -20.2 ps; 86 spare clusters, every cell within 16.7 um; 4,388 hold buffers"
r12g,2026-12-23,cef4759,signoff,0.017,,0.011,0,0,9317.8,57026,"sign-off with --record: every layout, timing, power and logic check passed; bench errors run, its netlist runs, coverage and mutants failed (listed); IR 1.38%; 850 MHz setup +193.1 ps"
release_1_2,2026-12-23,b647d13,signoff,0.017,,0.011,0,0,9317.8,57026,"make signoff on a clean checkout: SIGNOFF OPEN, the errors run and the checks that need it listed; record 26 of 26; DEF identical to r12g; per-layer check 5.1% on M6 (listed); hand-off checks and the 850 MHz run passed"
r11f_rebuilt,2026-12-23,66c727a,route,,,,,0,,,"Release 1.1 flow rebuilt for the capacitance breakdown; per-layer check 2.2% as recorded"
r12a_rebuilt,2026-12-23,99891ed,route,,,,,0,,,"rebuilt for the capacitance breakdown; per-layer check 7.7% on M5 and M6 as recorded"
r12c_rebuilt,2026-12-23,b27d273+wt,route,,,,,0,,,"rebuilt with every guard band at 0 as recorded, for the breakdown and the guard-band basis; per-layer check 3.6%; placement 90% point +24.1 ps"
r12g_rebuilt,2026-12-23,dcc9258,route,0.017,0.000,0.011,0,0,9317.8,57026,"Release 1.2 layout rebuilt byte for byte; per-layer check 5.1% on M6; memory leads inside their windows (node 67.2 ps in 63.8 to 222.4 ps)"
r13a,2026-12-23,4ae6900,groute,0.022,0.000,0.015,0,0,9307.6,56974,"short nets (pin span under 30 um) kept on M2 to M5, Release 1.2 table; routed per-layer check 6.2% on M7; 53115 nets kept low"
r13b,2026-12-23,4ae6900+wt,route,0.015,0.000,0.013,0,0,9341.7,57371,"as r13a with every guard band at 0; per-layer check 5.9% on M7, within 1% of r13a on every layer; guard-band basis (placement +39.2 ps)"
r13d,2026-12-23,74d0f06+wt,route,0.019,0.000,0.011,0,0,9310.3,57122,"table fitted on r13a and r13b, guard bands 0, node memory lead asked 110 ps; per-layer check 5.2% on M6; node memory read path 35.3 ps, outside its window; global-route slack worst -40.0 ps"
r13f,2026-12-23,1ef185b+wt,route,0.018,0.000,0.012,0,0,9358.3,57745,"table pooled over r13a, r13b and r13d, guard bands 0; per-layer check 1.9%; guard-band basis (placement +35.8 ps, clock tree +14.0 ps)"
r13e,2026-12-23,2f01899+wt,route,-0.007,-0.017,0.015,0,0,9562.2,60085,"pooled table, bands 40/5/0, node memory lead 197.4 ps; per-layer check 2.8%; routed hold 7.9 ps at the AXI read-data skid, ECO stage added 1535 hold buffers and left -7.4 ps of setup on its own extraction"
r13g,2026-12-23,cb0e7f8,route,0.009,0.000,0.015,0,0,9526.4,59834,"bands 40/15/0; per-layer check 2.8%; six memories clocked 4 to 13 ps after the mean; second query-vector memory input hold 7.3 ps, ECO stage added 1496 hold buffers; sign-off stopped after its first checks"
r13h,2026-12-23,8f6a42a,route,0.009,0.000,0.012,0,0,9327.6,57310,"memories ask 90 ps of lead: leads 29.6 to 197.4 ps at SS, every memory inside its windows; ECO stage changed nothing; per-layer check 2.5%; global-route slack worst -20.7 ps; the same routed DEF at 6 and 8 threads"
r13h,2026-12-24,8f6a42a,signoff,0.012,,0.0115,0,0,9327.6,57310,"SIGNOFF PASS with --record: 28 checks passed; setup +12.2 ps SS, hold +11.5 ps FF in both modes; IR 1.17% (VSS); coverage 99.87/99.49%; mutants 90/100%; 850 MHz setup +188.2 ps"
release_1_3,2026-12-24,081c7b2,signoff,0.012,,0.0115,0,0,9327.6,57310,"make signoff on a clean checkout: SIGNOFF PASS, 28 checks passed, record 26 of 26, tb/pending empty; DEF identical to r13h; per-layer check 2.5%; global-route slack worst -20.7 ps; hand-off checks in both modes and the 850 MHz timing run passed; 76 min 29 s"
eco_a1,2026-12-24,9e74508,eco,-0.001,-0.002,0.012,0,0,9327.6,57310,"ECO A on a copy of the r13h routed database: 10 pins reconnected, 3 spares used (AO22 and inverter in spare_b053, inverter in spare_b062), 0 cells changed; slack on the layout tool's own extraction; the router also re-laid pieces of clknet_leaf_41_clk, clknet_leaf_55_clk and net8506"
eco_a1,2026-12-24,9e74508,signoff,0.012,,0.0115,0,0,9327.6,57310,"tka_eco_a: SIGNOFF PASS with --record, 29 checks passed; frozen 11 of 11, cells added, removed, resized and moved 0, nets rerouted 13; setup +12.2 ps SS, hold +11.5 ps FF in both modes; IR 1.17% (VSS); coverage 99.87/99.49%; mutants 90/100%; 850 MHz setup +188.2 ps; DRC draws default, seed 14 and seed 17 checked all 17 windows over the edit"
release_1_4,2026-12-24,9e74508,signoff,0.012,,0.0115,0,0,9327.6,57310,"make signoff on a clean checkout: SIGNOFF PASS for tka (DEF identical to r13h, record 26 of 26) and tka_eco_a (29 checks, frozen 11 of 11, 0 cells changed, 13 nets rerouted, record 26 of 26); every DRC window over the edit checked by the default draw and seeds 14 and 17; patched bench failed on the Release 1.3 RTL and both netlists; hand-off models against flat timing on the ECO layout 9.4 ps off at SS and 5.2 ps at TT on the AHB outputs' early clock-to-output (listed); exit 2 on that alone; 1 h 50 min 52 s"
r15a,2026-12-24,fface47,eco,0.022,0.000,0.012,0,0,9063.7,56721,"first layout of the folded RTL (ECO A in the RTL) by the unchanged flow, the Release 1.5 baseline; 4,416 hold buffers; area without fill, taps and spares 9,063.7 um2; setup and hold on sign-off's extraction at the ECO stage; equivalence with the RTL passed"
r15b,2026-12-24,20d7cc9+wt,eco,0.007,0.000,0.012,0,0,8911.6,54707,"scan chains reordered by clock leaf in the clock-tree stage (hops between leaves 7,868 to 1,483, scan-hop hold buffers 2,352 in r13h to 366) and one recovery pass; hold buffers 2,988 before recovery, 2,278 after; SLVT 1.96%; its workload run on the final netlist failed: the reorder had moved a buffer on the old chain end that also drove logic"
r15d,2026-12-24,d5b2c8b+wt,eco,0.004,0.000,0.011,0,0,8879.4,54530,"reorder fixed (equivalence passed on the final netlist), leaves latest first in runs of four, two recovery passes with size recovery at 40 ps and any fanout; 2,072 hold buffers; area 8,879.4 um2, 3.4 over the target; the ECO stage repaired -9.2 ps of setup and 27 slew misses left by the resized cells' new routes"
r15e,2026-12-24,d5b2c8b+wt,eco,0.010,0.000,0.012,0,0,8946.2,54608,"as r15d without size recovery and with hold repair keeping nothing in hand at the clock-tree and global-route stages too: 2,106 hold buffers but 31 um2 more than r15d, so the padding stays at those stages"
r15f,2026-12-24,c06bf6b,eco,0.007,0.000,0.012,0,0,8901.1,54831,"spares planned again at a 20 um pitch with one inverter and one flip-flop a cluster: 102 clusters, 1,122 spares (2.10% by count, 1.87% by area with ties), every cell within 15.1 um; size recovery limited to four loads; 2,272 hold buffers, SLVT 2.80%, area 8,901.1 um2 over the 8,876 target; not signed off"
r16a,2026-12-24,8e22099+wt,eco,0.006,0.000,0.012,0,0,8878.2,53756,"bound broadcaster writes its bounds a cycle late from registers, so 1,024 bits take 64 clock gates (ungated bits 2,664 to 1,663); spares in 22 um squares, 13 cells a cluster, control clusters at 150 cells: 79 clusters, 1.96% by count, 1.83% by area; 1,521 hold buffers; standard cells 12.672 mW at TT on the workload (sign-off power run; 14.05 on r13h); area 2.2 um2 over the target"
r16b,2026-12-24,5e02510+wt,eco,0.002,0.000,0.012,0,0,8955.9,53644,"first input-capture clock lead: 33 gates led with a clock buffer each (beat banks by 21 to 44 ps, query words by 11 ps with the query-vector memories barely moved); control clusters at 200 cells, 74 clusters; 1,435 hold buffers; 13.318 mW; the tree builder took 217 clock gates to ICGx8DC, against 60 on r16a"
r16c,2026-12-24,5e02510+wt,eco,0.001,0.000,0.011,0,0,8975.9,53882,"r16b's placement without the lead: 1,574 hold buffers, 13.278 mW; 217 ICGx8DC again, so the double clock gates, not the lead, made the 98 um2 over r16a"
r16d,2026-12-24,a334c80+wt,eco,0.004,0.000,0.012,0,0,8848.0,53683,"r16b's placement with ICGx4DC and ICGx8DC barred and the lead's bounds leaving shift hops out: 16 beat gates led with a clock buffer each, the query-word group left out by its hold bound; 1,431 hold buffers; 12.608 mW"
r16e,2026-12-24,a334c80+wt,eco,0.001,0.000,0.011,0,0,8902.9,54052,"r16d without the lead, same placement: 1,501 hold buffers, 12.593 mW; the bar alone took 73 um2 off r16c; the lead of r16d lowered hold buffers and area but raised the standard cells' power by 0.015 mW"
r16f,2026-12-24,80ee005,eco,0.005,0.000,0.011,0,0,8856.6,53847,"the configuration of r16d from synthesis at eight threads: 73 clusters, 1.80% by count and 1.69% by area, every cell within 17.3 um; 1,496 hold buffers (ports 952, query-vector memory inputs 341); 12.653 mW"
r16g,2026-12-24,ae991b0+wt,eco,0.004,0.000,0.011,0,0,8878.4,53967,"r16f's placement, each led gate joined to its tap directly without a buffer: 1,498 hold buffers, 12.642 mW"
r16h,2026-12-24,ae991b0+wt,eco,0.007,0.000,0.011,0,0,8882.2,53847,"r16f's placement without the lead: 1,461 hold buffers (ports 1,094, query-vector memory inputs 177), 12.637 mW; against it r16f's lead took 142 port buffers off and put 164 on the memories' inputs, whose clock tap it shared"
r16i,2026-12-24,ae991b0+wt,eco,0.000,0.000,0.012,0,0,8858.6,53798,"r16f's placement, led gates joined directly and kept off the memories' tap nets: 1,462 hold buffers (ports 1,034, memory inputs 223), 12.603 mW; area and power below r16h, hold buffers one above"
r16j,2026-12-24,ae991b0+wt,eco,0.007,0.000,0.011,0,0,8886.3,54009,"r16f's placement, led gates through a clock buffer each and kept off the memories' tap nets: 1,719 hold buffers (ports 1,212, memory inputs 305), 12.640 mW; the lead is not kept, since no variant lowered hold buffers, area and power together against r16e or r16h"
r16k,2026-12-24,25fb902,signoff,0.006,0.000,0.011,0,0,8862.0,53903,"r16h's routed layout with hold buffers in the size recovery (1,451 of 1,518 end as BUFx2): standard cells 8,862.0 um2 under the 8,876 target; the clean-checkout make signoff of 25fb902 rebuilt it byte for byte; a whole sign-off run with --record gave SIGNOFF PASS (28 passed; setup +5.6 ps SS, hold +11.1 ps FF, power 50.55 mW of which standard cells 12.59); make memory-leads failed (node memory's paths 66.6 in, 18.8 out at SS, recovery had taken them below the 50 ps margin) and the per-layer check missed on M7 C (5.8%)"
r16l,2026-12-24,4ab6ee1,eco,0.001,0.000,0.011,0,0,8861.9,53905,"r16k's routed layout with recovery holding the memories' paths at 50 ps at SS: node memory 65.9 in, 50.7 out, make memory-leads passes; 1,520 hold buffers; setup +1.0 ps at the ECO stage"
r17a,2026-12-24,46fcc3e+wt,eco,0.002,0.000,0.011,0,0,,53784,"first refit of the per-layer table over r15f, r16a, r16e and r16k (M7 C 0.1876 fF/um): make check-rc failed on this layout, M7 capacitance 0.946 of extraction with 850 judged M7 nets against 719 on r16k; not measured further"
r17b,2026-12-24,4db321f,signoff,0.003,0.000,0.010,0,0,8866.0,54106,"table refitted over r16a, r16e, r16k and r17a (M7 C 0.1956 fF/um): check-rc passes at 3.4% (M7); 1,559 hold buffers; spares 1.82% and 1.72%; memory leads pass (memory paths 111.6 ps at SS after routing, 50.5 ps after recovery's first pass); a whole sign-off run with --record gave SIGNOFF PASS (28 passed; setup +3.0 ps SS, hold +10.5 ps FF); release candidate"
r17c,2026-12-24,4db321f+wt,eco,0.001,0.000,0.011,0,0,8903.8,54116,"r17b's synthesis and global placement with each port's single buffer taken back to its pin at placement when further than 20 um (4 moved): the hand-off models pass against flat timing at SS, TT and FF in func (ahb_hwdata misses gone), shift SS misses on axi_rready early clock-to-output by 6.3 ps; area over the target, since global-route repair took 2,254 cells up (r17b 1,999 up and 1,383 down) and 807 scan flops ended at x2; memory leads fail (node memory out 49.5 ps: recovery's first pass took the memory paths from 94.1 ps to the 50 ps margin and its new routes to 49.3 ps); not kept"
r17d,2026-12-24,4db321f+wt,eco,0.003,0.000,0.011,0,0,8859.4,54106,"r17c's clock tree with global-route setup repair kept to the cells of missing paths (6 up, 1 down): area 8,859.4 um2; memory leads fail at SS (node memory out 30.0 ps, vid memory 0 in 39.6 ps): the routed layout left the memory paths at 30.0 ps, since no stage before recovery keeps the memories' 50 ps; not kept"
r17e,2026-12-24,6711ec8+wt,eco,0.005,0.000,0.011,0,0,8831.2,53609,"guard-band basis with the refitted table: r17b's flow with the placement and clock-tree bands at 0, at four threads; 90% points of stage slack less routed slack before recovery: placement +0.5 ps, clock tree +4.9 ps, both inside the bands of 40 and 15 ps; memory paths 49.1 ps at SS after routing; not a release candidate"
release_1_5,2026-12-25,ec2cb0d,signoff,0.003,,0.0105,0,0,9018.1,54106,"make -j3 signoff on a clean checkout: SIGNOFF PASS for tka, 29 checks passed, record 26 of 26; DEF identical to r17b; every project check passed (per-layer check 3.4%, global-route slack worst -22.8 ps, memory leads, hand-off models within 5 ps in both modes, 850 MHz +179.0 ps, 1,559 hold buffers, 8,866.0 um2 of standard cells, spares 1.82% and 1.72%, power split 12.41 mW); spare-cell ECO trial SIGNOFF PASS, 30 checks, frozen 12 of 12; 1 h 25 min"
rebuild_1_4,2026-12-25,9e74508,signoff,0.012,,0.0115,0,0,9327.6,57310,"Releases 1.3 and 1.4 rebuilt on a clean checkout: make layout gave r13h's final DEF byte for byte; sign-off of tka 28 passed, record 26 of 26, failed only the testbench lock check (tb/tka_tb.sv and tb/tka_axi_memory.sv, locked with ECO A's changes); make eco-a-signoff: tka_eco_a 29 passed, frozen 11 of 11, record 26 of 26, failed only the same check"
rebuild_1_1,2026-12-25,9251e76,signoff,0.033,,0.013,0,0,9214.8,56031,"Release 1.1 rebuilt on a clean checkout: make layout ended with r11f's ECO-stage figures; sign-off 28 passed, record 26 of 26, failed only the testbench lock check (locked with ECO A's changes)"
r18a,2026-12-25,d5b4a33+wt,eco,0.009,0.000,0.011,0,0,9102.9,54934,"vector-ID store with four copies of the last words written (write-through, least recently written replaced), macro by leaf bit 2 alone: routed setup +27.1 ps at SS on sign-off's extraction, +9.2 ps after the ECO stage; 2,071 hold buffers (ports 1,824); area over the target by the copies' 571 scan flip-flops and read multiplexer; memory leads fail at SS on the node memory (in 47.1 ps): recovery's first pass held the memory paths at 50 ps and its new routes took them 2.9 ps lower; not kept"
r18b,2026-12-25,d5b4a33+wt,eco,0.001,0.000,0.011,0,0,9111.8,55157,"r18a with the ID macro chosen by leaf bit 2 exchanged on slots of odd parity, and recovery holding the memory paths 5 ps above their margin: memory leads fail at SS on the node memory (out 49.7 ps, lead 72.3 ps against a window of 72.7 to 85.8 ps), since the first pass's new routes took the memory paths 5.5 ps below its floor of 55 ps; not kept"
r18c,2026-12-25,8026a92,signoff,0.003,0.000,0.011,0,0,9112.5,55160,"r18b with recovery holding the memory paths 10 ps above their margin: node memory out 50.9 ps at SS, every memory lead inside its windows; a whole sign-off run with --record gave SIGNOFF PASS (28 passed; setup +2.5 ps SS, hold +10.8 ps FF, 9,268.7 um2 of sign-off's cell area); 1,914 hold buffers; SLVT 1.81%; hand-off models within 5 ps in both modes; standard-cell area over the target of 8,876 um2 by the ID-word copies; release candidate"
release_1_6,2026-12-25,2e01c74,signoff,0.003,,0.011,0,0,9268.7,55160,"make -j3 signoff on a clean checkout: routed and final DEFs identical to r18c; SIGNOFF PASS for tka, 29 checks passed, record 29 of 29; insertion beside survivor reads 2.002, 2.002 and 2.000 cycles; project checks passed but cell-area (9,112.5 um2 against 8,876); one cell 28.6 um from its nearest spare cluster; hand-off models within 5 ps in both modes (nearest 3.4 ps); spare-cell ECO trial SIGNOFF PASS, 30 checks"
r19a,2026-12-25,e75373d,eco,0.004,0.000,0.011,0,0,9048.6,54332,"Release 1.6's RTL with synthesis at the highest effort (45,906 cells, 17,565.3 um2 with macros by the estimate against 17,614.8) and a spare cluster in every square that held a cell at global placement: 9,048.6 um2 of standard cells against r18c's 9,112.5, first area attempt, kept; 77 clusters, 1.89% and 1.75%, every cell within 16.0 um of one; routed setup +4.2 ps before recovery; sign-off read hold +9.7 ps at FF on axi_rdata[26] (SIGNOFF OPEN on the rate goals alone, 27 passed); not kept"
r19b,2026-12-25,e75373d+wt,eco,0.006,0.000,0.011,0,0,9079.6,54463,"r19a with guard bands of 5 ps at placement and after the clock tree, the 90% points of the bands' basis layout r17e (second area attempt): placement 23 um2 smaller, but the routed layout read -3.8 ps before recovery and global-route repair took the area back (9,349.6 um2 with spares against r19a's 9,272.8); 9,079.6 um2; not kept"
r19c,2026-12-25,e75373d+wt,eco,0.005,0.000,0.011,0,0,9048.7,54337,"r19a's routed layout recovered again with cells sized down from 15 ps of setup in place of 40 (third area attempt): 1,850 of 1,995 offers taken against 1,813 of 1,933; 9,048.7 um2, no gain; not kept"
r19d,2026-12-25,5f6df48,eco,0.004,0.000,0.012,0,0,9048.7,54333,"r19a's recovered layout through the ECO stage again with hold repaired to 11.5 ps: 18 cells added or resized, hold +11.0 ps at FF in a one-corner session; make check-rc failed, median extracted capacitance 7.6% off the wire table on M6 and 5.4% on M7 (limit 5%), since synthesis at the highest effort moved nets between the top layers; not kept"
r19e,2026-12-25,a4545c5,eco,0.002,0.000,0.012,0,0,9106.5,55232,"r19d with synthesis at medium effort again (46,496 cells): check-rc passes at 2.4%; 9,106.5 um2 of standard cells; 82 spare clusters, 1.98% and 1.85%, every cell within 17.0 um of one; ECO stage 51 cells added or resized, setup +2.0 ps and hold +11.7 ps on its extraction; release candidate"
release_1_7,2026-12-26,438442c,signoff,0.003,,0.012,0,0,9275.0,55232,"make -j3 signoff on a clean checkout: routed and final DEFs identical to r19e; SIGNOFF OPEN for tka, 28 checks passed, record 31 of 31, goals open on the two five-slot insertion figures alone (2.1309 and 2.1038, listed); project checks passed but cell-area (9,106.5 um2 against 8,876, listed) and check-slack (one endpoint -48.1 ps, listed); power split 12.43 mW; 850 MHz +179.3 ps; hand-off models within 5 ps; spare-cell trial failed its record on bench figures alone, renewed in 079c175; 1 h 57 min"
r19e_rules,2026-12-26,555936c,groute,,,,,,,,"r19e's global-routed database estimated from the kit's extraction rules and timed against r19e's routed layout: clock nets 1.112 and signal nets 1.116 times extracted capacitance (1.277 and 1.154 with the per-layer table); check-slack PASS, median -1.5 ps, worst -12.1 ps (FAIL, -48.1 ps with the table); gcell centers with the clock pair read worst -75.6 ps, 42 outside; estimates only"
r20a,2026-12-26,555936c,eco,0.004,0.000,0.012,0,0,9125.9,55037,"r19e's clock-tree database, global routes timed on the kit's rules: check-slack PASS, median -0.8 ps, worst -28.2 ps; routed setup +3.6 ps, below recovery's 10 ps floor, so no LVT swap or downsizing stood and 2,460 SLVT cells stayed; over the listed 9,106.5 um2; not kept"
r20b,2026-12-26,555936c+wt,eco,0.001,0.000,0.012,0,0,9096.2,55192,"r20a with recovery's setup floor at the routed layout's own setup where lower: 2,258 SLVT cells to LVT, 1,823 cells smaller, 1,924 hold buffers; a BUFx3 on a tree-memory address net went to BUFx2 and the node memory's input read 41.6 ps against its 50 ps margin (memory-leads FAIL); not kept"
r20c,2026-12-26,9959f23,eco,0.002,0.000,0.012,0,0,9097.9,55200,"r20b with the drivers of memory inputs kept at their size: check-slack PASS (worst -28.2 ps), per-layer RC 2.1%, memory leads inside their windows, SLVT 1.88%, 1,931 hold buffers, 9,097.9 um2; sign-off with --record SIGNOFF OPEN on the two listed rate goals alone, setup +2.9 ps, hold +11.7 ps; release candidate"
release_1_8,2026-12-26,c124400,signoff,0.003,,0.012,0,0,9266.5,55200,"make -j3 signoff on a clean checkout: routed and final DEFs identical to r20c; SIGNOFF OPEN for tka, 28 checks passed, record 31 of 31, goals open on the two five-slot insertion figures alone (listed); project checks passed but cell-area (9,097.9 um2 against 8,876, listed); check-slack PASS, worst -28.2 ps; power split 12.42 mW; 850 MHz +178.9 ps; hand-off models within 5 ps; spare-cell trial SIGNOFF OPEN, 29 passed, frozen 12 of 12 and record 31 of 31, goals as for tka; 2 h 32 min"
