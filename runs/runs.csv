run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cells,utilization_pct
ce_chain_place_0,place (stopped in setup repair),-1411.6,,,,,,
ce_chain_place_1,place,-1.9,-4.4,-16.1,0,,44270,49.5
ce_chain_place_2,place,-6.0,-42.1,-13.8,0,,45265,50.0
ce_chain_place_3,place,-2.9,-315.9,-15.2,,,44375,49.8
desna_ce_place_0,place,-575.7,-247236.5,-1.4,0,,23832,21.3
desna_ce_place_1,place,23.9,0.0,-1.3,0,,23789,21.2
desna_ce_place_2,place,71.0,0.0,-1.7,0,,23788,21.2
desna_ce_place_3,place,53.9,0.0,-204.1,0,,23774,21.2
desna_ce_cts_0,cts (stopped in setup repair),-346.4,,,,,,
desna_ce_cts_1,cts (stopped in hold repair),-70.9,,-118.9,,,,
desna_ce_cts_2,cts,-87.1,-267.0,-99.1,,,,
desna_ce_cts_3,cts,4.7,0.0,-149.7,,,,
desna_ce_cts_4,cts,2.0,0.0,-114.1,,,,
ce_chain_cts_0,cts (stopped before repair),-220.8,-158453.0,-306.9,,,46358,51.3
ce_chain_cts_1,cts,-27.4,-1364.4,8.2,,,51700,54.2
ce_chain_groute_1,global route (stopped in setup repair),-74.1,-16317.3,0.4,0,,51700,54.2
ce_chain_groute_2,global route,-77.1,-19176.0,9.5,0,,52171,54.4
ce_chain_final_1,final (detailed route and fill),-64.5,-12757.2,-1.6,0,2,52171,54.4
desna_ce_cts_5,cts (stopped in hold repair),3.8,0.0,-72.3,,,,
desna_ce_place_4,place,48.9,0.0,-1.5,44085,,23782,21.2
desna_ce_cts_6,cts,-207.2,-4901.4,-65.3,,,,
desna_ce_cts_7,cts,-96.4,-6318.2,-190.4,,,,
ce_chain_place_4,place,1.4,0.0,-15.0,0,,44301,49.8
ce_chain_cts_2,cts,-49.5,-1803.4,2.4,,,52812,54.8
ce_chain_groute_3,global route,-96.5,-18983.0,10.0,0,,53226,54.9
ce_chain_final_2,final (detailed route and fill),-80.8,-15579.3,2.8,0,0,53226,54.9
desna_ce_place_5,place (stopped in legalization: spine under a placement blockage),,,,,,,
desna_ce_place_6,place (no rows in the spine),8.1,0.0,-0.2,16353,,23964,24.9
desna_ce_place_7,place (M8 in the global router's range at no capacity),3.6,0.0,-0.2,906,,23959,24.9
desna_ce_cts_8,cts (stopped in setup repair),-246.7,,,,,,
desna_ce_cts_9,cts,-188.1,-13623.5,-258.9,,,,
desna_ce_cts_10,cts,-127.7,-20010.4,-174.8,,,,
desna_ce_cts_11,cts,-286.8,-21882.3,-13.9,,,,
ce_chain_cts_3,cts,-57.8,-147.5,4.0,,,50551,53.8
ce_chain_groute_4,global route,-56.0,-2325.8,9.0,0,,51321,54.1
ce_chain_final_3,final (detailed route and fill),-38.5,-669.1,4.5,0,0,51321,54.1
desna_ce_place_8,place (partition views of final_3),8.2,0.0,-0.3,1006,,23949,24.9
desna_ce_cts_12,cts (stopped in hold repair: buffer limit),,,-523.0,,,,
desna_ce_cts_13,cts,-169.3,-735.4,9.8,,,,
desna_ce_cts_14,cts,-35.0,-200.7,9.8,,,,
ce_chain_place_5,place (packed delay line; M5 straps at 2.7 um),-21.4,-166.8,,,,,
ce_chain_cts_4,cts,-50.1,-2477.0,6.4,,,50352,53.7
ce_chain_groute_5,global route (route stopped: hold repair spent setup),-112.0,-10348.4,9.3,0,,50921,54.0
ce_chain_cts_5,cts (hold repair may not spend setup),-39.6,-2056.0,6.4,,,50352,53.7
ce_chain_groute_6,global route,-76.6,-9084.8,9.3,0,,50921,54.0
ce_chain_final_4,final (detailed route and fill),-70.6,-6044.3,3.0,0,0,50921,54.0
desna_ce_route_1,global route (detailed route stopped on a deprecated option),-1068.0,-56325.1,-508.6,0,,,
ce_chain_eco_1,eco (repair on extracted parasitics; 165 cells added; 0 routing violations),-27.4,-583.3,3.4,0,0,51083,54.0
desna_ce_route_2,global route (stopped in hold repair after 20 minutes),,,-581.4,0,,,
desna_ce_route_3,global route (final_3's views; estimates only),-1254.0,-74057.1,-581.4,0,,,
desna_ce_place_9,place (final_5's views),6.9,0.0,-0.2,888,,23984,25.0
desna_ce_cts_15,cts (final_5's views),-19.0,-253.6,9.0,,,,
desna_ce_route_3,final (final_3's views),-662.8,-41521.3,-135.4,0,2,,
desna_ce_route_4,final (eco_1's views),-665.1,-45886.2,-399.6,0,0,,
ce_chain_eco_2,eco (committed stage: sizing only with the wires in place),-70.6,-5712.2,3.4,0,0,51071,54.0
desna_ce_route_4,signoff (whole run; 18 checks passed; drc and lvs pass),-1127.0,,-422.8,0,0,,
desna_ce_route_4,signoff (second whole run; 22 checks passed),-1127.0,,-422.8,0,0,,
ce_chain_place_6,place (reset entry; row pins on the south edge),-25.6,-3987.0,-14.1,0,,44481,49.7
ce_chain_cts_6,cts (one matched cell above every register group; a buffer per memory),-2.4,-2.4,7.9,,,47882,51.8
ce_chain_groute_7,global route,-29.1,-658.2,8.8,0,,48155,52.0
ce_chain_eco_3,eco (repair with every move on extracted parasitics),-8.1,-22.1,9.3,0,0,48410,52.1
ce_chain_eco_3,signoff (24 passed; setup -8.1 ps at 4 endpoints; IR VDD 1.22%),-8.1,,9.3,0,0,,
ce_chain_place_7,place (zero flags copied per operand half; sample gap rows start east of the column),-38.9,-8769.8,-13.9,0,,44295,49.6
ce_chain_cts_7,cts,-4.5,-6.0,7.4,,,47679,51.7
ce_chain_groute_8,global route,-49.0,-1421.6,10.0,0,,47911,51.8
ce_chain_eco_4,eco round 1 (every move; wires removed),-23.3,-36.0,5.2,0,0,48134,51.9
ce_chain_eco_5,eco round 2 (sizing with the wires in place; 10 ps margin),5.0,0.0,5.2,0,0,48145,51.9
desna_ce_place_10,place (merge regions under a hard spine blockage; stopped: GPL-0305),,,,,,,
desna_ce_place_11,place (blockage lifted; stopped: legalization over 18 minutes),,,,,,,
desna_ce_place_12,place (spine rows out of global placement; stopped: DPL-0033 on the spine's taps),,,,,,,
desna_ce_place_13,place (soft spine blockage; packet control split),-155.7,,,0,,24718,
desna_ce_place_14,place (packet control in a channel region),-4.4,-6.8,,0,,25364,
desna_ce_place_15,place (northern spine registers with their edge registers),-12.0,-20.1,,0,,25323,
desna_ce_cts_16,cts (trunk down the spine; branches padded; placed views),-125.8,-3087.4,-171.1,,,,
desna_ce_cts_17,cts (routed partition's views),-204.5,-8060.3,-81.2,,,,
desna_ce_cts_18,cts (southern edge registers in a strip; bands from the partitions' outer edges),-59.1,-623.7,10.0,,,,
desna_ce_cts_19,cts (clock gate copies as ICGx3),-37.6,,9.5,,,,
desna_ce_place_20,place (symbol bus and crossing nets without buffers; FIFO regions by area; band 23.76 um),9.0,,,1569,,,
desna_ce_cts_20,cts (pads at spine sites),0.8,,-7.0,,,,
desna_ce_route_5,global route (306 overflows after 30 iterations; stopped in repair: EST-0005),,,,306,,,
desna_ce_route_6,global route (same; stopped in repair: EST-0005 after the incremental start),,,,306,,,
desna_ce_place_21,place (M7 at 5% off in global routing),,,,1349,,,
desna_ce_place_22,place (nets behind the crossing flops' inverters free of buffers),,,,738,,,
desna_ce_route_7,global route (458 overflows after 30 iterations; stopped at the incremental end: GRT-0116),,,,458,,,
desna_ce_route_8,detailed route (458 global overflows; 452 violations after 14 of 64 iterations; not finished),,,,458,452,,
desna_ce_route_9a,global route (side margins 4.32 um; south band 36.72 um; 420 overflows; 226 violations at iteration 46; not committed),,,,420,226,,
desna_ce_route_9b,global route (as route_9a with the northern spine registers in a strip of their own; 388 overflows; 218 violations at iteration 48; not committed),,,,388,218,,
ce_chain_eco_6,eco round 2 rebuilt from synthesis on an empty build folder (same scripts as eco_5; 8 threads),4.0,0.0,6.0,0,0,48171,51.9
desna_ce_route_10,global route then detailed route stopped at iteration 32 with 22 violations (partition's M6 obstruction as the top's routing obstruction; 0 overflows; setup +0.1 ps; hold -17.1 ps on global routes),0.1,0.0,-17.1,0,22,,
desna_ce_route_11,detailed route stopped at iteration 10 with 16 violations (0.48 um pin strip; all 16 at the band-top M6 supply pair),0.1,0.0,-17.1,0,16,,
desna_ce_route_12,detailed route (0 global overflows; 0 violations after 6 iterations),-4.6,-5.1,-69.1,0,0,,
desna_ce_eco_1,top eco (sizing; 15 slew buffers; 225 hold buffers; 2958 nets rerouted; 0 violations),-30.1,-64.5,-43.2,0,0,,
desna_ce_signoff_eco_1,top sign-off (SIGNOFF FAIL: stale pending rows and the M6 obstruction; DRC and LVS pass; setup -30.1 ps; hold -43.2 ps),-30.1,-64.5,-43.2,0,0,31395,
desna_ce_route_13,crossing repeaters (500 nets; 240 also in the channel; 16 scan links); 13 clock roots by band piece; edge-rail vias; detailed route 0 violations,0.2,0.0,-9.5,0,0,,
desna_ce_eco_2,top eco (998 short nets released; 282 cells added; 3200 nets rerouted; 0 violations),3.7,0.0,8.0,0,0,,
desna_ce_signoff_eco_2,top sign-off (SIGNOFF FAIL: 37 M6 markers at the partitions' inner strip; 37 slew pins; port skew 81.8 ps at packet_done; IR 1.47%),3.7,0.0,8.0,0,37,31749,
desna_ce_route_14,global route with 10% of the spine's M3 and M5 (12 overflows; setup -62.3 ps on global routes); detailed route stopped at 55 violations,-62.3,-1919.1,-18.7,12,55,,
desna_ce_route_15,symbol bus moved beside the rows' columns; detailed route 0 violations (605 slews extracted),1.0,0.0,-7.4,0,0,,
desna_ce_eco_3,top eco on route_15 with hold to 20 ps (3664 cells added; DRT-1231; stopped at 21059 violations),,,,,21059,,
desna_ce_eco_4,top eco on route_15 with hold to 10 ps (461 cells added; DRT-1231 twice; stopped),,,,,,,
desna_ce_route_16,eco_2's flow with nearest-band clock roots and the trimmed M6 abstract; detailed route 0 violations,-12.3,-12.3,-10.0,0,0,,
desna_ce_eco_5,top eco (341 cells added; 2865 nets rerouted; 0 violations),-3.2,-3.2,8.7,0,0,,
desna_ce_signoff_eco_5,top sign-off (24 passed; setup -3.2 ps; 36 slew pins; mutants 25 of 30; port skew 38.2 ps; IR 1.47%),-3.2,-3.2,9.2,0,0,31637,
desna_ce_eco_6,second top ECO round tried on eco_5 (6 VT swaps; 72 long nets split; 2 drivers resized; 377 nets rerouted; 0 violations),0.9,0.0,5.5,0,0,,
desna_ce_route_17,top flow on partition views with the 320 ps default slew limit; detailed route 0 violations,0.7,0.0,-9.0,0,0,,
desna_ce_eco_7,first top ECO round of route_17 (326 cells added; 3825 nets rerouted; 0 violations; 40 slew pins),0.1,0.0,8.6,0,0,,
desna_ce_eco_8,second top ECO round of route_17 (DRT-1231 at a FIFO flop SE pin; 1570 violations after the restart; stopped),,,,,1570,,
ce_chain_signoff_release,partition sign-off in the release run (SIGNOFF PASS; 29 checks; same final DEF as eco_6),4.6,0.0,6.0,0,0,48171,51.9
desna_ce_signoff_release,top sign-off in the release run on route_17/eco_7 (26 passed; open slack -2.6 ps; 40 slew pins; mutants 25 of 30; record stale),-2.6,,7.8,0,0,31658,
desna_ce_signoff_release_record,the same with --record (SIGNOFF OPEN; 26 passed; open slack; electrical; mutants),-2.6,,7.8,0,0,31658,
desna_ce_eco_9,second top ECO round of route_17 routed in a new session after DRT-1231 (68 split; 0 violations; 2 slew pins),9.0,0.0,8.9,0,0,,
desna_ce_eco_10,second top ECO round with long nets split from 75% of the slew limit (131 split; 0 violations; 4 slew pins),8.0,0.0,9.2,0,0,,
desna_ce_eco_11,third top ECO round on eco_10 (18 split; 0 violations; no slew pin),10.6,0.0,7.7,0,0,,
desna_ce_signoff_eco_9,top sign-off on eco_9 (27 passed; slack and mutants pass with their pending rows stale; 2 slew pins),,,,0,0,,
desna_ce_signoff_clean_clone,top sign-off in the clean-clone make signoff at 97b0846 (29 passed; electrical failed only on its stale pending row),10.6,,8.3,0,0,,
ce_chain_signoff_clean_clone,partition sign-off in the same run (SIGNOFF PASS; 29 checks),4.6,0.0,6.0,0,0,,
ce_chain_signoff_budgets,partition sign-off with the per-pin budgets on the clean clone's eco_6 (SIGNOFF PASS; 29 checks),4.6,0.0,3.9,0,0,,
desna_ce_signoff_head,top sign-off on the clean clone's eco_11 with the committed pending list (SIGNOFF PASS; 29 checks),10.6,0.0,8.3,0,0,,
flat_timing_budgets,flat timing with the per-pin budgets on the clean clone's databases (PASS; 96 of 96 port rows),6.2,0.0,4.3,,,,
make_signoff_3b13e0a,make signoff from a clean clone of 3b13e0a (exit 0; partition 29 and top 30 checks SIGNOFF PASS; own checks PASS),10.6,0.0,8.3,0,0,,
rebuild_e0ef0ea,make signoff from a clean clone of e0ef0ea on another machine (exit 2; partition SIGNOFF PASS; top FAIL on 9 slew pins; 10 of 96 budget rows missed),11.0,,10.0,0,0,,
ce_chain_route_repeat,detailed route of make_signoff_3b13e0a's groute.odb again at 8 threads (466718 vias as the first run),,,,,,,
ce_chain_cts_repeat,clock-tree stage of make_signoff_3b13e0a's place.odb again at 8 threads (2 cells mirrored differently; HPWL 212518.5 against 212519.0),-4.5,-6.0,7.4,,,47679,51.7
ce_chain_mirror_fresh,optimize_mirroring in new single-threaded sessions on two identical pre-mirroring databases (same result 4 of 4),,,,,,,
ce_chain_cts_fix_repeat,clock-tree stage with mirroring in a fresh session run twice on the 54% outline's place.odb (identical databases),-2.3,-7.1,2.0,,,48157,53.9
make_signoff_80e7eca,make signoff from a clean clone of 80e7eca (exit 2: top clock tree stopped with DPL-0033 at 4 pads over spine taps; partition sign-off failed only its record check),,,,,,,
ce_chain_place_80e7eca,place (54% outline; same figures as the earlier session's build),-23.8,-9738.2,-29.7,0,,44336,51.5
ce_chain_cts_80e7eca,cts,-2.3,-7.1,2.0,,,48157,53.9
ce_chain_groute_80e7eca,groute,-32.6,-1438.5,10.0,0,,48389,54.0
ce_chain_eco_1_80e7eca,eco_1 (full repair; 471878 vias at route),-12.9,-137.7,6.2,,0,48679,54.1
ce_chain_eco_80e7eca,eco_2 and last round (sizing; 0 slow pins),9.3,0.0,6.3,,0,48692,54.1
ce_chain_signoff_80e7eca,signoff --record on the clean clone's partition (SIGNOFF PASS 27 checks; 18552 um2),8.6,,6.3,,0,48692,54.1
desna_ce_place_3428145,top place (clean clone of 80e7eca continued at 3428145 after the DPL-0033 fix),18.9,,,0,,,
desna_ce_groute_3428145,top groute (budget rows short: u_chain0 sts_saturated hold 61.0 to 67.8 ps against 76.2),-2.5,,-13.3,0,,,
desna_ce_route_3428145,top route (316233 vias; extracted figures),-20.0,,-12.5,,0,,
desna_ce_eco_1_3428145,top eco_1 (full round; detailed route stopped with DRT-1231 at three FIFO flops' D/SI pins in 3 tries after legalization moved unchanged cells 3528 um),,,,,,,
desna_ce_eco_1_498cf39,top eco_1 (unchanged cells frozen; 782.9 um displacement; 587 nets rerouted; no DRT-1231),3.1,0.0,7.2,,0,,
desna_ce_eco_2_498cf39,top eco_2 (98 slow pins split by 98 repeaters),8.1,0.0,7.2,,0,,
desna_ce_eco_498cf39,top last ECO round (0 slow pins),8.1,0.0,7.2,,0,,
desna_ce_signoff_498cf39,top signoff (FAIL clocks: port skew 47.3 ps at SS at the 8 scan lockup latches against 42.6; every other check passed; setup +8.1 SS and hold +7.2 FF in func),8.1,,7.2,,0,,
desna_ce_cts_598ceb5,top cts (lockup latches on a root of their own: 447.4 / 268.9 ps at SS / FF against the partitions' 458.9 / 286.0; 104 pads; estimated parasitics),-143.6,-708.6,-11.2,,,,
desna_ce_groute_598ceb5,top groute (budget rows short before repair: u_chain0 sts_saturated hold -8.7 ps and u_chain2 3.0 ps of the 10 ps kept),-5.4,-6.4,-20.9,0,,,
desna_ce_route_598ceb5,top route (316397 vias; figures on the extracted wires),-5.6,-9.9,-19.3,,0,,
desna_ce_eco_1_598ceb5,top eco_1 (full round; 112 hold buffers and 3 at partition pins; 460 nets rerouted; no DRT-1231),-14.0,-14.0,8.5,,0,,
desna_ce_eco_2_598ceb5,top eco_2 (115 slow pins split; after the reroute the parity_error path to u_regs lost 30 ps on the moved wires),-26.3,-59.4,8.5,,0,,
desna_ce_eco_598ceb5,top last ECO round (2 threshold-voltage swaps and 4 repeaters; worst path the u_chain3 to u_chain2 scan link in the flow's constraints),2.7,0.0,8.5,,0,,
desna_ce_signoff_598ceb5,top signoff --record (SIGNOFF PASS 28 checks; port skew 24.2 ps at SS; IR VDD 1.24% VSS 1.32%; 97104 um2),2.7,,8.5,,0,,
flat_timing_598ceb5,make own-checks on the clean clone's databases (flat func setup +3.8 SS hold +6.3 FF; shift every SI pin timed; 2296 budgeted checks keep at least 10 ps; least 11.2 ps),3.8,,6.3,,,,
release_598ceb5,make signoff RELEASE=1 from a clean clone of 598ceb5 (final DEF and netlist of both levels equal to make_signoff_80e7eca and top_598ceb5; ce_chain SIGNOFF PASS; desna_ce FAIL on mutants 23 of 30 by the main bench and on the stale record),2.7,,8.5,,0,,
eco_7429aec,release 1.2 ECO on the final top of release_598ceb5 (edit and route: 90 cells added; 46 removed; 0 moved; 206 nets routed and 95 moved by the router; 0 DRT violations; then one threshold-voltage swap),1.8,0.0,8.4,,0,,
desna_ce_eco_signoff_7429aec,desna_ce_eco signoff --record (SIGNOFF PASS 30 checks; frozen PASS; port skew 24.8 ps at SS; IR 1.32%; mutants 27 of 30),1.8,,8.4,,0,,
flat_timing_eco_7429aec,make own-checks-eco (flat func setup +3.8 SS hold +6.3 FF; every SI pin timed in shift; 2296 budgeted checks keep at least 10 ps; least 11.3 ps; scan shift with the new chain lengths),3.8,,6.3,,,,
release_62fa19a,make signoff RELEASE=1 from a clean clone of 62fa19a on a new machine (final DEF and netlist of both levels equal to release_598ceb5 and of the ECO to eco_7429aec; ce_chain SIGNOFF PASS; desna_ce and desna_ce_eco FAIL on mutants alone at 23 of 30 by the main bench),1.8,,8.4,,0,,
repair_aea2d82,ce_chain from synthesis on the repaired sources to GDS (last ECO round; SIGNOFF PASS 28 checks),2.3,0.0,7.7,,0,49321,54.7
repair_35ef940,desna_ce from synthesis on the repaired sources (stopped after eco_1: flat setup -111.2 ps at u_chain1 rst_n against its budget),-5.1,,6.6,,,,
repair_f8ac896,desna_ce from synthesis (stopped at global route: flat setup -27.6 ps at u_chain1 and u_chain3 rst_n; synchronizer pulled to the north edge),-15.2,,,,,,
repair_c908d5f,desna_ce from the floorplan (stopped in eco_1: DRT-1231 in all three routing sessions),-16.2,,-6.4,,,,
repair_3578ca6,desna_ce eco rounds from repair_c908d5f's route (GDS; sign-off FAIL on crossings: the synchronizer's first stage fed the AXI readies),0.7,0.0,10.1,0,0,,
repair_f7ef735,desna_ce from synthesis with the four-cycle core reset (stopped in eco_2: GRT-0116 with 573 overflows around u_regs in the north band),-1.4,-1.4,7.6,573,,,
repair_4bf2862,desna_ce from the floorplan with the AXI pins spread along the north edge (GDS; last ECO round),10.9,0.0,10.0,0,0,,
repair_a768799,desna_ce from synthesis on the sources of a768799 (GDS after the new swap stage; its sign-off cut off by a machine shutdown),10.9,0.0,10.0,0,0,,
make_signoff_f7393c6,make signoff at f7393c6 in an empty build folder on a new machine (both levels with the figures of repair_aea2d82 and repair_a768799 at every stage; ce_chain SIGNOFF PASS; desna_ce FAIL on the stale record alone),10.9,0.0,10.0,0,0,,
signoff_f7393c6,signoff run signoff/desna_ce.toml --record on make_signoff_f7393c6's top (SIGNOFF PASS 29 checks),10.9,,10.0,,0,32804,
signoff_power_e27dc4f,signoff run signoff/desna_ce.toml --record on make_signoff_f7393c6's top with each partition counted at its measured 83.42 mW (SIGNOFF PASS 29 checks; 345.1 mW),10.9,,10.0,,0,32804,
