run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part_synth_1,bsu_part,synthesis,-62,,,,,9935,34901,"7566 registers, SLVT 561 cells (1.6%), DIST_LANES 16"
top_synth_1,bsu_top,synthesis,17,,,,,2707,14327,"own cells only, bsu_part as a black box, 7117 registers, SLVT 20 cells"
part_place_1,bsu_part,detailed placement,-18.1,-35.6,-9.1,0.099,,10960,41673,SS setup and FF hold on placement parasitics before the clock tree; 8 chains of 942 to 946 flops
part_synth_2,bsu_part,synthesis,-50,,,,,9120,28691,"7211 registers, DIST_LANES 8, smaller beam; port budgets 450 ps"
part_place_2,bsu_part,detailed placement,32.4,0,-8.9,,,10046,33900,SS setup and FF hold on placement parasitics before the clock tree; banks side by side in a 170.1 um core; SLVT 3.7%; views written from this database (estimates)
top_synth_2,bsu_top,synthesis,-84,,,,,2699,14249,"own cells only, bsu_part as a black box timed by the placed partition's slow view, 7117 registers"
top_place_1,bsu_top,detailed placement,-188.7,-142550,-5.8,,,,,scan_en timed at the functional clock from the south edge; chains not stitched
top_place_2,bsu_top,detailed placement,22.6,0,-5.7,,,,,scan_en setup over ten cycles in the flow SDC; chains not stitched
top_place_3,bsu_top,detailed placement,-70.6,-70.6,-5.8,,,,,chains stitched after timing-driven placement; scan_in net kept buffers of its old route
top_place_4,bsu_top,detailed placement,30.7,0,0.5,,,,,chains stitched before timing-driven placement
top_place_5,bsu_top,detailed placement,-68.0,-352.2,-5.8,,,,,lane and result bands per partition; no setup repair
top_place_6,bsu_top,detailed placement,40.6,0,-5.8,,,,,setup repair after detailed placement; it took barred xp cells
top_place_7,bsu_top,detailed placement,30.8,0,-5.8,,,4082,26536,"three bands per partition, dont-use set in the repair; own area with buffers and taps, the partitions left out; SLVT 3.3%; estimates on the placed partition's views"
part_place_3,bsu_part,detailed placement,24.7,0,-7.9,,,10281,35094,"rerun after an RTL change (29881 cells, 7762 registers from synthesis); banks side by side in a 172.26 um core; SLVT 4.7%"
top_place_8,bsu_top,detailed placement,33.3,0,3.4,,,3838,23293,rerun of top_place_7 on the views of part_place_3; no flow change; SLVT 3.4%
part_cts_1,bsu_part,clock tree,35.6,0,19.3,,,10803,40947,"tree 266 to 282 ps with 15.5 ps skew; SRAM clock pins on leaf nets; 4581 hold buffers, mostly on scan inputs; placement parasitics"
part_grt_1,bsu_part,global route,,,,50,,,,"overflow above and between the query-store arrays, 34 tracks after repair; stopped"
part_grt_2,bsu_part,global route,,,,1,,,,"query store 3.24 um below the top edge, arrays 4.32 um apart"
part_grt_3,bsu_part,global route,,,,1,,,,layer adjustment 0.15 on M4 and M5
part_grt_4,bsu_part,global route,3.0,0,19.8,0,,10862,41311,adjustment 0.20 on M2 and M3; worst path scan_en to a beam clock gate
part_route_1,bsu_part,detailed route,,,,0,539,,,"stopped with unrouted nets; all markers at the query-store pins, under an M5 track"
part_route_2,bsu_part,detailed route,,,,2,0,,,query store edge 4 nm east of an M5 track: no markers
part_grt_5,bsu_part,global route,,,,2,,,,adjustment 0.15 on M2 and M3 gave no gain; taken back
part_route_3,bsu_part,sign-off,65.3,0,7.7,0,0,10895,41594,"query arrays 6.48 um apart; full sign-off FAIL: clock slew 82.5 ps at TT, scan and reset not declared, 12 unread inputs; IR drop 0.32%; SLVT 3.6%"
part_route_4,bsu_part,sign-off,37.8,0,16.2,0,0,10897,41624,"own buffer for each SRAM clock, scan and reset declared; full sign-off FAIL only on structure (12 unread inputs) and record; IR drop 0.57%"
top_place_9,bsu_top,detailed placement,74.4,0,-5.8,,,4054,25972,on the routed partition's views; merger queues beside their partitions (queues at the south end: worst queue-to-port +58.5 against +89.4 ps); estimates with ideal clocks
top_cts_1,bsu_top,clock tree,16.8,0,14.4,,,4720,31389,"tree balanced on the partition's insertion delay: registers 505 to 553 ps, partition pins 221 to 246 ps at SS; 3427 hold buffers; WNS leaves out scan_en and scan_in[7] into APB flops (-267 ps, flow SDC only); placement parasitics"
top_grt_1,bsu_top,global route,,,,164623,,,,exclusive regions pushed the north units' logic into the strip below them; stopped
top_grt_2,bsu_top,global route,,,,19659,,,,inclusive regions
top_grt_3,bsu_top,global route,,,,14168,,,,"lane and descriptor bands 8 um wide, north region between them"
top_grt_4,bsu_top,global route,,,,94,,,,router without a region; repair on global-route parasitics off (it buffered 54621 nets); layer adjustment 0.15 and 0.10
top_grt_5,bsu_top,global route,,,,4,,,,"placement density 0.35, adjustment 0.10 on M2-M3 and 0.05 on M4-M7"
top_grt_6,bsu_top,global route,6.3,0,-25.8,2,,4720,29039,"south region between the narrow bands, adjustment 0.05; WNS and hold on global-route parasitics, scan paths into APB flops left out"
top_route_1,bsu_top,detailed route,35.2,0,9.5,2,0,4720,99048,"0 router violations in 52 s; extracted parasitics, flow SDC, scan paths into APB flops left out; cells with fill"
top_signoff_1,bsu_top,sign-off,-184.9,-184.9,7.4,2,0,4217,,"full sign-off FAIL: scan_in[7] to an APB flop's SI under the crossing bound, port skew 55.2 ps, clock slew 101.8 ps at TT, data slew 0.398 ns, IR drop 6.07%, region legality, scan, crossings and allow lists not declared; drc, lvs, routing, levels pass"
top_route_2,bsu_top,sign-off,-184.3,-184.3,7.1,6,0,4217,98926,"regions removed after the tree, slew repair with 30% in hand, port loads behind their buffers; --only run: placement, structure, crossings pass; slew 0.393 ns at u_part1/scan_out[6], port skew 53.3 ps, clock slew 100.5 ps at TT, scan_in[7] to an APB flop still fail"
part_signoff_1,bsu_part,sign-off,37.8,0,16.2,0,0,6026,29982,"full sign-off SIGNOFF PASS, figures recorded; IR drop 0.57%, 45.9 mW"
part_signoff_2,bsu_part,sign-off,37.8,0,16.2,0,0,6026,29982,rerun on the restreamed GDS: SIGNOFF PASS
top_signoff_2,bsu_top,sign-off,15.6,0,7.1,,0,4217,14221,"24 checks pass; open: clock slew 100.5 ps at TT, port skew 53.3 ps, data slew 0.393 ns, IR drop 6.07% and 6.22%, u_part0 scan inputs in equiv and rtl"
tests_mutants_1,bsu_part,testbench,,,,,,,,"bench and mutants only: 28 of 30 caught (26 in part_signoff_2), control 19 of 20; mutants 8 and 21 caught by bank_switch and slot_reuse; 1, 5 and 105 change no output; top unchanged at 28 of 30 and 18 of 20; bench runs 5 to 6 s"
top_closure_a,bsu_top,sign-off,-33.3,-33.9,,7,0,,,"--only run: new grid (M6 every 2.7 um over the partitions), new tree, scan after u_part3; IR 2.18% and 2.30%, clock slew 26.5 ps at TT, port skew 9.7 ps, equiv and rtl without pending rows; scan_in[7] from the south edge misses by 33 ps, partition scan outputs 0.41 ns of slew"
top_closure_b,bsu_top,sign-off,41.1,0,7.2,5,50,,,"--only run: M6 every 0.8 um over the partitions, scan_in on the north edge, scan output buffers after placement; IR 0.96% and 1.13%, slew and slack pass; 50 M6 spacing violations from an M7 strap across the partition edge"
top_signoff_3,bsu_top,sign-off,38.8,0,8.9,5,0,4217,14223,"27 checks pass; structure and crossings fail on the scan_out pins' old net names; IR 0.99% and 1.09%, clock slew 28.2 ps, port skew 11.6 ps, die 100,277 um2"
top_closure_c,bsu_top,sign-off,38.8,0,8.9,5,0,,,"--only run after renaming the tail nets: structure, crossings, equiv, rtl, electrical, slack and clocks pass"
part_signoff_3,bsu_part,sign-off,37.8,0,16.2,0,0,6026,29972,"release_1: clean rebuild from the RTL at ae08f11, SIGNOFF PASS and release bars PASS; mutants 28 of 30 and 19 of 20"
top_signoff_4,bsu_top,sign-off,38.8,0,8.9,5,0,3997,14223,"release_1: clean rebuild at ae08f11, SIGNOFF PASS with nothing pending and release bars PASS; IR 0.99% and 1.09%, clock slew 28.2 ps, port skew 11.6 ps"
own_checks_3,bsu_top,own checks,37.8,0,5.9,,,,,"release_1: floorplan and scan targets, equivalence, four-state, scan shift, SLVT 3.4% and 2.7%, flat timing, tap latency, port budgets (19 findings), bus plan, hand-off all pass"
release_1,both,release,,,,,,,,"make signoff from a clean checkout at ae08f11: 17 passed, 0 failed; signoff run --release PASS at both levels"
part_signoff_4,bsu_part,sign-off,26.0,0,7.8,0,0,5948,29863,development run at the new port budgets: SIGNOFF PASS after the sign-off's port entries were made to apply in shift too; an earlier attempt read a stale DEF and was stopped
top_signoff_5,bsu_top,sign-off,51.7,0,10.2,,0,3979,14249,"development run on part_signoff_4 with the M6 grid from the tracks: every check passed but levels, which read the partition's report while its run was going; IR 1.20% and 1.08%"
port_budgets_1,bsu_top,own checks,,,,,,,,"make port-budgets on part_signoff_4 and top_signoff_5: one finding (scan_out of u_part3, top's side -4.1 ps of hold), then a 20 ps clock-to-pin guarantee"
part_signoff_5,bsu_part,sign-off,26.0,0,7.8,0,0,5948,29863,"release_2: clean rebuild at 4a6a473 with the lock check, SIGNOFF PASS and release bars PASS; mutants 28 of 30 and 19 of 20"
top_signoff_6,bsu_top,sign-off,51.7,0,10.2,,0,3979,14249,"release_2: clean rebuild at 4a6a473 with the lock check, SIGNOFF PASS and release bars PASS; IR 1.20% and 1.08%, clock slew 28.4 ps, port skew 13.3 ps"
own_checks_4,bsu_top,own checks,26.0,0,7.8,,,,,"release_2: floorplan and scan targets, equivalence, four-state, scan shift, SLVT 2.4% and 3.1%, flat timing (edge paths +79.8 setup, +51.1 hold), tap latency, port budgets with no finding, bus plan, hand-off and its timing against sign-off (within 2.3 ps) all pass"
release_2,both,release,,,,,,,,"make signoff from a clean checkout at 4a6a473 beside the locked limits: 18 passed, 0 failed, lock check passed; signoff run --release PASS at both levels"
part_synth_2,bsu_part,synthesis,-39,,,,,9326,29785,"both lane counts from one define; at 4f13381 byte for byte release 1.1 and proved equal; after the credit fix 29785 cells at 8 lanes and 32016 at 16 (9686 um2, -32.8 ps)"
part16_signoff_1,bsu_part16,sign-off,37.8,0,14.0,0,0,,31864,"4f13381: layout, timing and power pass; bench, coverage, mutants and gatesim failed with the bench mid-change; IR 0.46% and 0.41%"
top16_signoff_1,bsu_top16,sign-off,71.6,0,10.8,,0,,14208,"4f13381: as part16_signoff_1, and ir failed on a VSS bump point above the core, levels on the partition's FAIL"
part16_signoff_2,bsu_part16,sign-off,29.3,0,14.5,0,0,6330,32000,ef2da61: SIGNOFF PASS with the lock check; IR 0.47% and 0.57%; 48.7 mW; mutants 28 of 30 and 19 of 20
top16_signoff_2,bsu_top16,sign-off,61.2,0,3.6,,0,3898,14258,ef2da61: SIGNOFF PASS with the lock check; IR 0.91% and 1.38%; 205.3 mW; 1.0156 cycles a lane dimension at 16 lanes
own_checks16_1,bsu_top16,own checks,29.3,0,3.7,,,,,"ef2da61: floorplan, equivalence, scan, SLVT 2.4% and 0.9%, flat (edge +74.7/+54.5), latency (+192.9/+87.1), port budgets 0 findings, bus plan, hand-off within 3.4 ps, faults all pass"
part_signoff_6,bsu_part,sign-off,29.7,0,9.0,0,0,5980,29769,"ef2da61, after the result credit fix: SIGNOFF PASS with the lock check; IR 0.47% and 0.48%; mutants 28 of 30 and 19 of 20"
top_signoff_7,bsu_top,sign-off,52.9,0,8.2,,0,3963,14264,ef2da61: SIGNOFF PASS with the lock check; IR 1.18% and 1.09%; mutants 27 of 30 (26 caught since by 5c6420e)
own_checks_5,bsu_top,own checks,29.7,0,8.2,,,,,"ef2da61: floorplan, equivalence, scan, SLVT 2.4%, flat (edge +95.6/+70.1), latency (+212.0/+52.9), port budgets 0 findings, bus plan, hand-off within 3.5 ps, faults"
ci_1,both,CI,,,,,,,,"clean clone of 45eb031, empty HOME, bare PATH: 7 passed, 0 failed in 9.5 min; function checks at all four levels (mutants 28 of 30 and 19 of 20 each), flow, equivalence, four-state at both lane counts, bench fault"
top_signoff_8,bsu_top,sign-off,33.9,0,12.7,,0,4018,14264,"f82a481 (north inputs with 20 ps more hold in layout): SIGNOFF PASS with the lock check, recorded; IR 1.18%; 192.7 mW; mutants 28 of 30 (26 caught by the locked bench)"
top16_signoff_3,bsu_top16,sign-off,77.1,0,14.3,,0,3986,14258,"f82a481: SIGNOFF PASS with the lock check, recorded; IR 1.38%; 205.9 mW; north inputs +22.7 ps hold (was +3.6)"
mutant_proofs_3,both,proofs,,,,,,,,"afcf3c0: make mutant-proofs and make mutant-proofs16 fail as listed: part 1, 5, top 9 undecided; part 105 different; top 100 proved; controls found different"
part_signoff_7,bsu_part,sign-off,29.7,0,9.0,0,0,5980,29769,"916b4f9, release run release_3 from a clean clone: SIGNOFF PASS with the lock check; IR 0.47% and 0.48%; 46.1 mW; mutants 28 of 30 and 19 of 20"
top_signoff_9,bsu_top,sign-off,33.9,0,12.7,,0,4018,14264,"916b4f9, release_3: SIGNOFF PASS with the lock check; IR 1.18% and 1.09%; 192.7 mW; 1.0003 cycles a lane dimension; mutants 28 of 30 and 19 of 20"
own_checks_6,bsu_top,own checks,29.7,0,9.0,,,,,"916b4f9, release_3: floorplan, equivalence, four-state, scan, SLVT 2.4% and 0.7%, flat (edge +88.1/+72.6), latency (+169.1/+56.9), port budgets 0 findings, bus plan, hand-off within 7.3 ps, flat hand-off within 7.0 ps: 20 passed"
part16_signoff_3,bsu_part16,sign-off,29.3,0,14.5,0,0,6330,32000,"916b4f9, release_3: SIGNOFF PASS with the lock check and the outline goal (19,938 of 20,300 um2); IR 0.47% and 0.57%; 48.7 mW; mutants 28 of 30 and 19 of 20"
top16_signoff_4,bsu_top16,sign-off,77.1,0,14.3,,0,3986,14258,"916b4f9, release_3: SIGNOFF PASS with the lock check and the outline goal (103,903 of 105,900 um2); IR 0.91% and 1.38%; 205.9 mW; 1.0156 cycles a lane dimension"
own_checks16_2,bsu_top16,own checks,29.3,0,14.3,,,,,"916b4f9, release_3: floorplan, equivalence, four-state, scan, SLVT 2.4% and 0.8%, flat (edge +80.2/+53.8), latency (+210.1/+93.9), port budgets 0 findings, bus plan, hand-off within 3.7 ps, flat hand-off within 6.8 ps: 20 passed"
release_3,all four,release,,,,,,,,"916b4f9 from a clean clone, make signoff and make signoff16 side by side (92 min each, 20 passed each), then signoff run --release at bsu_part, bsu_part16, bsu_top, bsu_top16: SIGNOFF PASS at all four"
ci_2,both,CI,,,,,,,,"clean clone of 916b4f9, empty HOME, bare PATH: 7 passed, 0 failed in 9.9 min; mutants 28 of 30 and 19 of 20 at all four levels"
ci_3,both,CI,,,,,,,,"clean clone of 65b7145 (manifest script change after v1.2), empty HOME, bare PATH: 7 passed, 0 failed in 9.3 min"
eco_dev_1,all four,ECO stage,,,,0,0,,,"development build of 1b86af2: bsu_part +29.7/+9.0 to +44.3/+20.0 ps, bsu_part16 +29.3/+14.5 to +45.5/+20.0, bsu_top +43.0/+8.8 to +43.0/+20.0, bsu_top16 +61.8/+13.9 to +61.3/+20.0 (setup target 40 ps, later 80 ps at 16 lanes); bsu_part signed off with it"
hierarchy_eco_1,bsu_part/bsu_top,ECO stage,,,,0,0,,,"scratch checkout of 1b86af2, partition-only change (hold target 22 ps): the partition from its ECO stage and the top from its ECO stage reran; no top synthesis, floorplan, placement, tree or routing"
part_signoff_8,bsu_part,sign-off,44.3,0,20.0,0,0,5988,29769,"4b8b600, release_4: SIGNOFF PASS with the lock check, and with --release; ECO stage 118 buffers, 19 swaps; IR 0.47% and 0.48%; 46.1 mW"
top_signoff_10,bsu_top,sign-off,43.0,0,20.0,,0,4017,14229,"cdd8e1e, release_4: SIGNOFF PASS with the lock check; ECO stage 246 buffers; IR 1.18% and 1.09%; 192.7 mW"
part16_signoff_4,bsu_part16,sign-off,45.5,0,20.0,0,0,6341,32000,"4b8b600, release_4: SIGNOFF PASS with the lock check; ECO stage 155 buffers, 90 swaps; IR 0.47% and 0.57%; 48.7 mW"
top16_signoff_5,bsu_top16,sign-off,82.3,0,20.0,,0,,14256,"cdd8e1e, release_4: SIGNOFF PASS with the lock check; ECO stage 246 buffers, 6 swaps; IR 0.91% and 1.38%; 205.9 mW"
own_checks_7,bsu_top,own checks,43.0,0,20.0,,,,,release_4: 21 passed; port-hold +26.2 ps read with the SDC before the SPEF (the fault fixed in f6dc185)
own_checks16_3,bsu_top16,own checks,45.5,0,19.6,,,,,"release_4: 20 passed, 1 failed: port_hold read the north inputs at 15.2 ps where the sign-off reads +20.2 ps (SDC read before the SPEF); fixed in f6dc185"
release_4,all four,release,,,,,,,,first attempt at release 1.3 from a clean clone of 4b8b600 (tops at cdd8e1e): all four levels SIGNOFF PASS; make signoff16's port_hold failed on a fault of the script; replaced by release_5
ci_4,both,CI,,,,,,,,"clean clone of cdd8e1e, empty HOME, bare PATH, beside release_4: 7 passed, 0 failed in 18.7 min"
part_signoff_9,bsu_part,sign-off,44.3,0,20.0,0,0,5988,29769,"f6dc185, release run release_5 from a clean clone: SIGNOFF PASS with the lock check and --release; IR 0.47% and 0.48%; 46.1 mW; mutants 28 of 30 and 19 of 20"
top_signoff_11,bsu_top,sign-off,43.0,0,20.0,,0,4017,14229,"f6dc185, release_5: SIGNOFF PASS with the lock check and --release; IR 1.18% and 1.09%; 192.7 mW; north inputs +20.0 ps routed (make port-hold)"
own_checks_8,bsu_top,own checks,43.0,0,20.0,,,,,"f6dc185, release_5: 21 passed; SLVT 2.4% and 2.7%, flat (edge +77.2/+65.6), latency (+237.7/+43.0), port budgets 0 findings, hand-off within 2.9 ps, flat 7.0 ps; own-checks-faults pass"
part16_signoff_5,bsu_part16,sign-off,45.5,0,20.0,0,0,6341,32000,"f6dc185, release_5: SIGNOFF PASS with the lock check, --release and the outline goal; IR 0.47% and 0.57%; 48.7 mW"
top16_signoff_6,bsu_top16,sign-off,82.3,0,20.0,,0,,14256,"f6dc185, release_5: SIGNOFF PASS with the lock check, --release and the outline goal; IR 0.91% and 1.38%; 205.9 mW; north inputs +20.2 ps routed"
own_checks16_4,bsu_top16,own checks,45.5,0,19.6,,,,,"f6dc185, release_5: 21 passed; SLVT 2.6% and 1.9%, flat (edge +106.2/+46.8), latency (+201.2/+86.8), port budgets 0 findings, hand-off within 3.2 ps, flat 6.8 ps; own-checks-faults16 pass"
release_5,all four,release,,,,,,,,"f6dc185 from a clean clone: SIGNOFF_ARGS=--release make signoff and make signoff16 side by side (94 and 97 min, 21 passed each): SIGNOFF PASS with the lock check and the release bars at all four levels"
ci_5,both,CI,,,,,,,,"clean clone of 28b30e4 (tag v1.3), empty HOME, bare PATH: 7 passed, 0 failed in 8.9 min; mutants 28 of 30 and 19 of 20 at all four levels"
grade_trial_1,bsu_part16_1100,trial,-29.3,-130.5,-21.8,,,,37019,"89d1306: placement at 909 ps in the 16-lane tile (ideal clocks): distance tree and result outputs worst; netlist fills 53.75% (high effort, SLVT price 0.05; 54.16% at the defaults)"
part16_1100_signoff_1,bsu_part16_1100,sign-off,42.0,0,20.0,0,0,6360,31493,"96fd106, second full pass (16-lane pins): 28 passed, failed only record (no row for a new level); IR 0.44%; 53.7 mW"
part16_1100_signoff_2,bsu_part16_1100,sign-off,42.0,0,20.0,0,0,6360,31493,"96fd106, same layout with --record: SIGNOFF PASS; row written to runs/signoff.csv"
top16_1100_signoff_1,bsu_top16_1100,sign-off,26.6,0,19.8,,0,3957,14150,"96fd106: 28 passed, failed record (new level) and levels (read part16_1100_signoff_1's FAIL); IR 1.52%; 227.2 mW; mean core_clk arrival 543.8 ps at SS (bsu_top16 476.3)"
ci_6,all,CI,,,,,,,,"clean clone of dd6fcd8, empty HOME, bare PATH: 8 passed, 0 failed in about 17.5 min beside the grade's sign-off runs; new step grade (grade designs and their faulty inputs)"
part16_1100_signoff_3,bsu_part16_1100,sign-off,42.0,0,20.0,0,0,6360,31493,"96fd106 layout, lock check and --release: SIGNOFF PASS, 29 passed"
own_checks16_1100_1,bsu_top16_1100,own checks,28.3,0,19.3,,,,,"96fd106 layouts in make signoff16-1100: port-hold 20.0 ps, floorplans, equivalence, four-state, scan, SLVT 5.8% and 2.6%, flat (+28.3/+19.3, edge hold +53.3), latency 5/4 (+149.1/+41.5), port budgets 0 findings, bus plan, hand-off"
top16_1100_signoff_2,bsu_top16_1100,sign-off,26.6,0,19.8,,0,3957,14150,"96fd106 layout with --record: 28 passed, levels failed (read part16_1100_signoff_1's FAIL); row written to runs/signoff.csv"
clock_arrival_1,bsu_top16_1100,analysis,,,,,,,,"96fd106 grade top against release 1.3 bsu_top16, make clock-arrivals at SS: mean 543.6 vs 476.1 ps (+67.5); every unit +65..81; trunk first three stages +40.1 ps (BUFx8/BUFx4/BUFx8 vs BUFx6f/BUFx6f/BUFx12); partition insertion +17.4 ps"
part_signoff_10,bsu_part,sign-off,44.3,0,20.0,0,0,5988,29779,"f2faaf7, release run release_6 from a clean clone: SIGNOFF PASS with the lock check and --release; IR 0.48%; 46.1 mW; figures as release_5"
top_signoff_12,bsu_top,sign-off,43.0,0,20.0,,0,4017,14231,"f2faaf7, release_6: SIGNOFF PASS with the lock check and --release; IR 1.18%; 192.7 mW; north inputs +20.0 ps routed"
own_checks_9,bsu_top,own checks,43.0,0,20.0,,,,,"f2faaf7, release_6: 21 passed; SLVT 2.4% and 2.7%, flat +43.0/+20.0 (edge +77.2), latency (+237.7/+43.0), port budgets 0 findings, hand-off within 2.9 ps, flat 7.0 ps"
part16_signoff_6,bsu_part16,sign-off,45.5,0,20.0,0,0,6341,32010,"f2faaf7, release_6: SIGNOFF PASS with the lock check and --release; IR 0.57%; 48.7 mW"
top16_signoff_7,bsu_top16,sign-off,82.3,0,20.0,,0,4020,14258,"f2faaf7, release_6: SIGNOFF PASS with the lock check and --release; IR 1.38%; 205.9 mW; north inputs +20.2 ps routed"
own_checks16_5,bsu_top16,own checks,45.5,0,19.6,,,,,"f2faaf7, release_6: 21 passed; SLVT 2.6% and 1.9%, latency (+201.2/+86.8), port budgets 0 findings, hand-off within 3.2 ps, flat 6.8 ps"
part16_1100_signoff_4,bsu_part16_1100,sign-off,42.0,0,20.0,0,0,6360,31493,"f2faaf7, release_6 (second pass of make signoff16-1100): SIGNOFF PASS with the lock check and --release; IR 0.44%; 53.7 mW"
top16_1100_signoff_3,bsu_top16_1100,sign-off,26.6,0,19.8,,0,3957,14150,"f2faaf7, release_6 (second pass; the first was ended by the out-of-memory killer): SIGNOFF PASS with the lock check and --release; IR 1.52%; 227.2 mW; north inputs +20.0 ps routed; mean core_clk arrival 543.8 ps at SS"
own_checks16_1100_2,bsu_top16_1100,own checks,28.3,0,19.3,,,,,"f2faaf7, release_6: 21 passed; SLVT 5.8% and 2.6%, flat +28.3/+19.3 (edge hold +53.3), latency 5/4 (+149.1/+41.5), port budgets 0 findings at 909 ps, hand-off within 3.9 ps, flat 6.8 ps; make dropin16-1100 passed"
release_6,all six,release,,,,,,,,"f2faaf7 from a clean clone: SIGNOFF_ARGS=--release make signoff, signoff16 and signoff16-1100 (grade's target run twice after an out-of-memory kill of its top sign-off): SIGNOFF PASS with the lock check and the release bars at all six levels; released levels' netlists, DEFs and SDCs byte-identical to release_5"
part_signoff_11,bsu_part,sign-off,44.3,0,20.0,0,0,5988,29779,"release_6 build (f2faaf7) with --record, own --out: SIGNOFF PASS; bsu_part rows of runs/signoff.csv rewritten (release 1.2's figures until then)"
part16_signoff_7,bsu_part16,sign-off,45.5,0,20.0,0,0,6341,32010,"release_6 build with --record beside CI: SIGNOFF FAIL on routing alone, its session ended by the out-of-memory killer (exit -9); rerun as part16_signoff_8"
part16_signoff_8,bsu_part16,sign-off,45.5,0,20.0,0,0,6341,32010,"release_6 build with --record, own --out: SIGNOFF PASS; bsu_part16 rows rewritten"
top_signoff_13,bsu_top,sign-off,43.0,0,20.0,,0,4017,14231,"release_6 build with --record, own --out: SIGNOFF PASS; bsu_top rows rewritten"
top16_signoff_8,bsu_top16,sign-off,82.3,0,20.0,,0,4020,14258,"release_6 build with --record, own --out: SIGNOFF PASS; bsu_top16 rows rewritten"
ci_7,all,CI,,,,,,,,"clean clone of 54c8899 (tag v1.4), empty HOME, PATH /usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin: 8 passed, 0 failed in 573 s, alone on the machine. An earlier start with PATH=/usr/bin:/bin found none of the tools in /usr/local/bin (2 passed, 6 failed in 56 s); one beside the record runs was stopped after the out-of-memory kill"
clock_arrival_refs_1,bsu_top16,analysis,,,,,,,,"make clock-arrival-references on release 1.4's build: mean core_clk arrival at SS after the tree stage and routed, bsu_top 541.2 and 550.5 ps, bsu_top16 473.0 and 476.1 ps (constraints/clock_arrivals.tsv)"
cts_probes_1,bsu_top16_1100,analysis,,,,,,,,"tree step alone on release 1.4's placed databases: the partition's latency follows the period (909 ps: 258.2-274.0, 1000 ps: 244.8-261.0 on the grade's placement); the top's mean 448.3-538.6 ps with the root cell and settings; with the root cell BUFx6f it falls about 2.6 ps for each ps of partition insertion"
grade_tree_1,bsu_part16_1100,layout,45.9,0,20.0,,0,,,"4b63602/24dff83, THREADS=6: partition tree at the 16-lane period (244.8-261.0 ps), view insertion 269.3 ps (was 275.9); ECO stage +45.9/+20.0 ps"
grade_tree_1,bsu_top16_1100,layout,32.2,0,20.0,,0,,,"24dff83, THREADS=6, top from its tree stage: root cell BUFx6f, trunk BUFx6f/BUFx6f/BUFx12 (155.2 ps routed); ECO stage +32.2/+20.0 ps, 5 endpoints under the 40 ps target"
part16_1100_slack_1,bsu_part16_1100,sign-off,45.9,0,20.0,,,,,"grade_tree_1 partition, signoff run --only slack,electrical with an own --out: both passed (SIGNOFF PARTIAL)"
top16_1100_slack_1,bsu_top16_1100,sign-off,32.2,0,20.0,,,,,"grade_tree_1 top, signoff run --only slack,electrical with an own --out: both passed (SIGNOFF PARTIAL)"
own_checks16_1100_3,bsu_top16_1100,own checks,,,,,,,,"grade_tree_1 with the parasitics of part16_1100_slack_2 and top16_1100_slack_2: mean core_clk arrival 476.5 ps after the tree stage (+3.5) and 485.8 ps routed (+9.7) against bsu_top16, both inside the 10 ps bar; north inputs +20.0 ps routed; port budgets 0 findings (least margins 35.6 ps setup, 13.2 ps hold); make dropin16-1100 passed"
grade_tree_1c,bsu_top16_1100,layout,22.6,0,20.0,,0,,,"24dff83, the top of grade_tree_1 placed anew against the rebuilt partition's views (as from an empty build folder): mean core_clk arrival 495.3 ps after the tree stage (+22.3), ECO stage +22.6/+20.0 ps, 5 endpoints under the 40 ps target"
top16_1100_slack_1c,bsu_top16_1100,sign-off,22.6,0,20.0,,,,,"grade_tree_1c top, signoff run --only slack,electrical with an own --out: both passed (SIGNOFF PARTIAL); setup under the +26.6 ps floor; mean core_clk arrival 492.6 ps routed (+16.5)"
grade_tree_3,bsu_part16_1100,layout,40.6,0,20.0,,0,,,"b8688c9: SRAM clock buffers one level higher; view insertion 254.1 ps; routed setup +28.7 ps, ECO stage +40.6/+20.0 ps (floor +42.0); top placed anew: mean 503.2 ps after the tree stage (+30.2); reverted in 8c7b3b5"
clock_arrival_2,bsu_top16_1100,analysis,,,,,,,,runs/clock_arrival_2.rst: on release 1.4's top placement the grade's mean comes to +3.5 ps after the tree stage and +9.7 ps routed; with the top placed anew +22.3 and +16.5 ps and top setup +22.6 ps (miss); partition view insertion 269.3 against 258.5 ps
released_unchanged_2,all,check,,,,,,,,THREADS=6 scripts/released_unchanged.sh against release 1.4's build at a81bea1: the four released levels' synthesized netlists and eight written mode SDCs byte-identical
part16_1100_slack_2,bsu_part16_1100,sign-off,45.9,0,20.0,,,,,"grade_tree_1 built a second time from the seed copy, signoff run --only slack,electrical with an own --out: both passed (SIGNOFF PARTIAL), figures as part16_1100_slack_1"
top16_1100_slack_2,bsu_top16_1100,sign-off,32.2,0,20.0,,,,,"grade_tree_1 top built a second time on release 1.4's placement, signoff run --only slack,electrical with an own --out: both passed (SIGNOFF PARTIAL), figures as top16_1100_slack_1; mean core_clk arrival 485.8 ps routed (+9.7)"
eco_recovery_1a,bsu_part,ECO stage,46.3,,20.0,133,0,,,"recovery pass at 30 ps a step: 4390 cells, setup -229.7 ps after the first round; restores left hold at +19.8 ps, so the state before the pass was kept"
eco_recovery_1b,bsu_part,ECO stage,46.3,,20.0,142,0,,,"recovery pass at 130 ps a step, 2 ps of hold margin: 2260 cells, hold down to +4.6 ps after the first round, +19.9 ps after three; the state before the pass was kept"
eco_recovery_1c,bsu_part,ECO stage,40.8,,20.0,10,0,5947,37360,"recovery pass at 3cbb2f7: 982 downsized, 184 raised, 3 hold buffers; standard cells only; so_eco1 found 4 outputs over the slew limit"
so_eco1,bsu_part,sign-off,40.8,0,20.0,,,,,"--only power,slack,clocks,equiv,electrical on eco_recovery_1c: electrical failed (rebuffer3348/Y 0.426 ns, at most 0.32); 44.282 mW"
eco_recovery_1d,bsu_part,ECO stage,40.7,,20.0,4,0,5947,37361,"recovery pass at 975c8d5: 978 downsized, 180 raised, 4 hold buffers, 4 slew drivers restored; standard cells only"
so_eco2,bsu_part,sign-off,40.7,0,20.0,,,,,"--only power,slack,clocks,equiv,electrical on eco_recovery_1d: all five pass; 44.275 mW (internal 25.648, switching 2.835, leakage 0.792) against 44.284 in bsu_part_gated"
power_breakdown_1,all,analysis,,,,,,,,"make power-breakdown on release 1.4's build (part_signoff_10, top_signoff_12): partition cells 8.74 mW, macros' Liberty 22.38 mW, fixed 15 mW; top's own cells 8.29 mW"
so_part_a1,bsu_part,sign-off,46.3,0,20.0,,,,,"2ba98d1, ICGx1 gates (265 for 1,427 bits), outline from the netlist (not 1.4's): --only power,clocks,slack,equiv,rtl,structure: power 44.284 mW; tree 229.8-266.4 ps, skew 36.7 ps"
cts_probes_p15,bsu_part,analysis,,,,,,,,"tree step alone on the gated placements, leaf, skew and buffer settings and gate cells one at a time: skew 21.5 to 40.7 ps against 17.8 ps in 1.4 (runs/power_recovery_1.rst)"
so_part_a2,bsu_part,sign-off,41.4,0,20.0,,,,,"44ffcf5, ICGx4 gates (132 for 1,422 bits), 1.4's tile and pins, stock tree: --only power,clocks,slack,equiv,rtl,structure,electrical,crossings: power 44.037 mW; clock skew 42.1 ps, port skew 18.8 ps"
so_top_a2,bsu_top,sign-off,54.2,0,20.0,,,,,"44ffcf5 top: --only power,clocks,slack,electrical: own cells 8.131 mW; mean core_clk arrival 523.9 ps against 1.4's 550.5 ps"
so_part_a3,bsu_part,sign-off,41.1,0,20.0,,,,,"c50ff91 with the ECO recovery pass (926 downsized, 190 raised): --only power,clocks,slack,equiv,rtl,structure,electrical,crossings: power 44.033 mW; make check-part-tree fails (insertion +5.5 ps, skew 40.7 ps)"
so_top_a3,bsu_top,sign-off,43.9,0,20.0,,,,,"c50ff91 top with one root delay BUFx2 (recovery pass kept nothing): --only power,clocks,slack,electrical: own cells 8.166 mW; mean arrival 541.7 ps (-8.8 ps, bar passes); make dropin8 passes"
ci_8,all,CI,,,,,,,,"clean clone of b1be822, empty HOME, default PATH: .ci/run 8 passed, 0 failed in 9.7 min (flow, grade with the power, tree and clock arrival faults, equivalence, four-state, bench fault, function at 8 and 16 lanes)"
released_unchanged_3,all,check,,,,,,,,scripts/released_unchanged.sh against release 1.4's build at b1be822: bsu_part16 and bsu_top16 synthesized netlists and func and shift SDCs byte-identical
dev16_unchanged_1,bsu_part16/bsu_top16,layout,,,,,,,,"make final-part final-top VARIANT=16 THREADS=8 at df9a251 in the development build (floorplan, placement, tree and ECO stages rerun with this release's scripts): both final DEFs byte-identical to release 1.4's (release_6)"
eco_tools_1,bsu_part,ECO stage,41.1,,20.0,,0,,,make final-part THREADS=6 with the ECO edit session behind tools/router_edits.tcl: final DEF byte-identical to the c50ff91 build's
dev1100_unchanged_1,bsu_part16_1100/bsu_top16_1100,layout,42.0,,20.0,,,,,make final-part final-top VARIANT=16 GRADE=1100 THREADS=8 in the development build with this release's scripts (ECO router session in tools/ included): both final DEFs byte-identical to release 1.4's (release_6)
ci_9,all,CI,,,,,,,,"clean clone of 6e51a10, empty HOME, default PATH: .ci/run 8 passed, 0 failed in 9.1 min"
part_signoff_12,bsu_part,sign-off,41.1,0,20.0,0,0,5894,27913,"development build of 8400949 with --record, own run: SIGNOFF PASS (28 passed); bsu_part rows of runs/signoff.csv rewritten: power 46.11 to 44.03 mW, cells 29779 to 27913, setup +44.3 to +41.1 ps"
top_signoff_14,bsu_top,sign-off,43.9,0,20.0,,0,3882,14219,"same build with --record, run beside part_signoff_12: SIGNOFF FAIL on power, ir and levels alone (the partition's report was being rewritten by that run, so none of the three could read it); other 26 checks passed; bsu_top rows rewritten except power"
top_signoff_15,bsu_top,sign-off,,,,,,,,"--only power,ir,levels --record, own --out, after part_signoff_12: 3 passed (SIGNOFF PARTIAL); bsu_top power_mw rewritten: 192.74 to 184.30 mW"
release_7,all,release,,,,,,,,"clean clone of 4d3c52a, empty build folder, THREADS=8: make signoff and make signoff16-1100 side by side. bsu_part and both grade levels SIGNOFF PASS with --release; bsu_top SIGNOFF FAIL on record alone (wire length 700.1k against 678.2k recorded from the development build); own checks at 8 lanes fail clock_arrivals (576.4 ps, +25.9), part_tree and port_budgets (12 findings); at the grade clock_arrivals (+67.5, listed)"
top_root_1,bsu_top,layout,46.7,,20.0,,,,,"release_7_first's build, top from its tree stage without the root delay BUFx2 (THREADS=8): mean arrival after the tree stage 543.7 ps against 541.2 (+2.5)"
top_signoff_16,bsu_top,sign-off,46.7,0,20.0,,0,3929,14219,"top_root_1's layout with --record: SIGNOFF PASS (29 passed); bsu_top rows rewritten: wire length 700283 um, power 184.50 mW, setup +46.7 ps"
port_fix_1,bsu_part/bsu_top,layout,44.4,,20.0,,,,,"release_7's build with the record outputs held 25 ps beyond their guarantee at 8 lanes (constraints/bsu_part.sdc) and no ECO recovery pass at the top, THREADS=8, partition from its floorplan, top from its floorplan: partition recovery pass fell back (overflow), +44.4 / +20.0 ps; top +66.3 / +20.0 ps. make port-budgets: 0 findings (config top use 537.0 ps of 560; record partition hold +34.7 to +36.8 ps); make port-hold +20.2 ps; make clock-arrivals 562.7 ps (+12.2 ps, bar fails), after the tree stage 560.1 ps (+18.9); make check-part-tree fails as before"
part_signoff_13,bsu_part,sign-off,44.4,0,20.0,0,0,5936,27913,"port_fix_1's partition with --record, own --out: SIGNOFF PASS (28 passed); power 44.07 mW, cells 6.70 mW (make power-breakdown)"
top_signoff_17,bsu_top,sign-off,66.3,0,20.0,,0,3906,14219,"port_fix_1's top with --record: SIGNOFF PASS (29 passed); power 184.42 mW, own cells 8.13 mW (make power-breakdown)"
top_ungated_1,bsu_top,layout,71.6,,20.0,,,,,"port_fix_1 with the top synthesized without clock gates (probe, not kept): mean arrival 574.0 ps after the tree stage (+32.8) and 581.4 ps routed (+30.9); the gates are not what moves the top's arrival"
dropin8_2,bsu_part/bsu_top,check,,,,,,,,"make dropin8 on port_fix_1's build against release 1.4's (release_6) build: same tiles, pin placements (820 top pins), partition abstract (436 pins) and top DEF pins and placements; 338 M7 top pins 1 nm shorter at an edge, noted as in development"
released_unchanged_4,all,check,,,,,,,,scripts/released_unchanged.sh against release 1.4's build at e0f882c (record-output margin in constraints/bsu_part.sdc included): bsu_part16 and bsu_top16 synthesized netlists and func and shift SDCs byte-identical
ci_10,all,CI,,,,,,,,"clean clone of 8439033, empty HOME, default PATH: .ci/run 8 passed, 0 failed in 8.3 min (flow with the record-output margin in the partition constraints, grade and power faults, equivalence, four-state, bench fault, function at 8 and 16 lanes)"
cts_probes_2,bsu_top,cts,,,,,,,,"port_fix_1's placed top, tree stage alone with one setting changed at a time (de1236f with cts.mk changed): builder's root BUFx8 +18.9 ps (six buffers to the partition pins); -no_insertion_delay (probe) registers by 463.8 ps; root BUFx10 -12.3, BUFx12 -13.4, BUFx12f -8.5, BUFx16f -31.1, BUFx24 -17.7 ps (four buffers each where traced). runs/clock_arrival_3.rst"
top_root_2a,bsu_top,layout,54.0,,20.0,,,,,"port_fix_1's build, top from its tree stage with root cell BUFx12f (THREADS=8): mean arrival routed 529.8 ps (-20.7 ps against 1.4, bar fails); not kept"
top_root_2,bsu_top,layout,60.3,,20.0,,,,,"port_fix_1's build, top from its tree stage with root cell BUFx12f and one BUFx2 root delay buffer (THREADS=8): mean arrival after the tree stage 555.5 ps (+14.3), routed 548.1 ps (-2.4, bar passes); make port-hold +20.0 ps; make port-budgets 0 findings (config top use at most 525.4 of 560 ps)"
top_signoff_18,bsu_top,sign-off,60.3,0,20.0,,0,3906,14219,"top_root_2's top with --record: SIGNOFF PASS (29 passed); power 184.37 mW, wire 674578 um, setup +60.3 ps, hold +20.0 ps"
release_8,all six levels,release,,,,,,,,"Release 1.5 run: clean clone of 13618e9, empty build folder, lock beside it, THREADS=8, at most two at once: make signoff 09:21-11:16 (24 passed, 1 failed: part_tree, listed), make signoff16-1100 09:21-11:21 (22 passed, 1 failed: clock_arrivals +67.5 ps, listed), make signoff16 11:16-12:58 (23 passed, 0 failed); all six levels SIGNOFF PASS with --release, lock and record checks passing; 8-lane top mean arrival 548.1 ps (-2.4); memory peak 40 GB. runs/release_8.rst"
released_unchanged_5,bsu_part16/bsu_top16/grade,check,,,,,,,,"release_8's 16-lane and grade files against release_6's build: 12 files a build byte-identical (synthesized netlists, final DEFs, partition LEF, func and shift SDCs of both levels, partition SS Liberty, hand-off netlists); GDS equal with record dates zeroed (3 a build)"
dropin8_3,bsu_part/bsu_top,check,,,,,,,,"make dropin8 on release_8's build against release_6's: same outlines, pin placements (434 partition, 820 top), partition abstract (436 pins), top DEF pins and placements; 338 M7 top pins one database unit shorter at an edge"
rel16_leak8,bsu_part/bsu_top,check,,,,,,,,"make leakage on release_8's build: partition cells 0.0252 mW TT, 0.2079 mW SS 100 C (SLVT 0.0152 / 0.0897); top's own cells 0.0119 / 0.1105 mW"
ci_11,all,ci,,,,,,,,".ci/run from a clean clone of 13618e9, cold build folder, empty HOME, default PATH, beside make signoff16: 8 passed, 0 failed in 11.4 min"
ci_12,all,ci,,,,,,,,".ci/run from a clean clone of the tag v1.5 (9bbea79), cold build folder, empty HOME, default PATH: 8 passed, 0 failed in 8.6 min"
query_stream_1,bsu_top/bsu_top16,testbench,,,,,,,,"make query-stream: workload with GRANTs answered at once, whole queries with their starts: 34.8 cycles a candidate (1.09 a lane dimension) at 8 lanes, 19.6 (1.23) at 16; steady whole hops 32.013 and 16.250 in the same runs"
ci_13,all,ci,,,,,,,,".ci/run from a clean clone of 51bb262, cold build folder, empty HOME, default PATH, beside make signoff and make signoff16-1100: 10 passed, 0 failed in 17.6 min; the early sign-off of all six levels ran (SIGNOFF PARTIAL at each, the best an early run gives)"
rel17_leak8,bsu_part/bsu_top,check,,,,,,,,"make leakage on release_9's 8-lane build (1d70b90): partition cells 0.0227 mW TT, 0.1928 mW SS 100 C (SLVT 0.0128 / 0.0759); top's own cells 0.0094 / 0.0936 mW"
bench_rec_1,all six levels,testbench,,,,,,,,"signoff run --only bench --record at each level on the mended RTL and the locked testbench (before 51bb262): 16 of 16 at every level; figures unchanged (32.011 and 16.25 cycles a candidate, credit loop 8)"
func_1,all six levels,testbench,,,,,,,,"signoff run --only lock,design,coverage,mutants at each level on the mended RTL (before 51bb262): all pass"
release_9_first,all six levels,release,,,,,,,,"release_9's first pass from a clean clone of 51bb262: bsu_part and bsu_part16_1100 SIGNOFF PASS (release); bsu_top PASS +40.5 / +20.0 ps but clock_arrivals 526.3 ps (-24.2); bsu_part16 PASS; bsu_top16 PASS +84.8 / +20.0 ps, mean arrival 550.3 ps (+74.2); bsu_top16_1100 FAIL on record alone (cell area -2.7%, wire -12.0%). runs/release_9.rst"
top_root_3,bsu_top,cts,,,,,,,,"release_9's first-pass 8-lane top copied to a development build, tree stage again: one BUFx2 root delay 515.7 ps (-25.5 against 541.2); two BUFx2 538.9 ps (-2.3); routed with the sign-off's extraction 550.4 ps (-0.1). Kept (1d70b90)"
top16_root_1,bsu_top16,cts,,,,,,,,"release_9's first-pass 16-lane top in a development build: builder's BUFx4 root 538.5 ps after the tree stage (+65.5 against 473.0); root BUFx12f 433.0 (-40.0); with one BUFx2 root delay 456.4 (-16.6), routed 469.8 (-6.3); with two 479.4 (+6.4), routed 492.3 (+16.2). Kept: BUFx12f and one BUFx2 (56cde24)"
ci_14,all,ci,,,,,,,,".ci/run from a clean clone of 56cde24, cold build folder, empty HOME, default PATH, beside release_9's 16-lane sign-off: 10 passed, 0 failed in 19.2 min; the early sign-off of all six levels ran"
release_9,all six levels,release,,,,,,,,"Release 1.6 run: clean clone of 51bb262, THREADS=8; first pass found the 8-lane top 24.2 ps early, the 16-lane top 74.2 ps late and the grade top failing record alone; 8-lane top redone at 1d70b90 (make signoff again: 24 passed, 1 failed: part_tree, listed), 16-lane top at 56cde24 in a second clone (make signoff16: 23 passed), grade records renewed and its top signed off again; all six levels SIGNOFF PASS with --release, lock and record checks passed; port budgets 0 findings in every build; grade clock_arrivals +81.6 ps (listed). runs/release_9.rst"
ci_15,all,ci,,,,,,,,".ci/run from a clean clone of the tag v1.6 (05dcf01), cold build folder, empty HOME, default PATH: 10 passed, 0 failed in 9.6 min; the early sign-off of all six levels ran"
tests_fields_1,bsu_top,testbench,,,,,,,,"RESULT header bit 88 set passes the locked bench; tb/bsu_south_fields.sv, bound into the gather model by make bench-fields, fails it (152 errors in short_hops at 8 lanes) and passes all 24 runs at 8 and 16 lanes; the sign-off's design check takes no bind, so it runs beside the sign-off; top mutant 14 (merger round-robin pointer) seen surviving. runs/tests_fields_1.rst"
ci_16,all,ci,,,,,,,,".ci/run from a clean clone of 6c77a26, cold build folder, empty HOME, default PATH: 11 passed, 0 failed in 10.8 min; the early sign-off of all six levels and make bench-fields (24 runs pass, the set header bit fails) ran; top mutant 14 survives at 8 and 16 lanes, as listed"
