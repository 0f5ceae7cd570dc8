run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part_synth_1,bsu_part,synthesis,-62,,,,,9935,34901,"7566 registers, SLVT 561 cells (1.6%), DIST_LANES 16"
top_synth_1,bsu_top,synthesis,17,,,,,2707,14327,"own cells only, bsu_part as a black box, 7117 registers, SLVT 20 cells"
part_place_1,bsu_part,detailed placement,-18.1,-35.6,-9.1,0.099,,10960,41673,"SS setup and FF hold on placement parasitics before the clock tree; 8 chains of 942 to 946 flops"
part_synth_2,bsu_part,synthesis,-50,,,,,9120,28691,"7211 registers, DIST_LANES 8, smaller beam; port budgets 450 ps"
part_place_2,bsu_part,detailed placement,32.4,0,-8.9,,,10046,33900,"SS setup and FF hold on placement parasitics before the clock tree; banks side by side in a 170.1 um core; SLVT 3.7%; views written from this database (estimates)"
top_synth_2,bsu_top,synthesis,-84,,,,,2699,14249,"own cells only, bsu_part as a black box timed by the placed partition's slow view, 7117 registers"
top_place_1,bsu_top,detailed placement,-188.7,-142550,-5.8,,,,,"scan_en timed at the functional clock from the south edge; chains not stitched"
top_place_2,bsu_top,detailed placement,22.6,0,-5.7,,,,,"scan_en setup over ten cycles in the flow SDC; chains not stitched"
top_place_3,bsu_top,detailed placement,-70.6,-70.6,-5.8,,,,,"chains stitched after timing-driven placement; scan_in net kept buffers of its old route"
top_place_4,bsu_top,detailed placement,30.7,0,0.5,,,,,"chains stitched before timing-driven placement"
top_place_5,bsu_top,detailed placement,-68.0,-352.2,-5.8,,,,,"lane and result bands per partition; no setup repair"
top_place_6,bsu_top,detailed placement,40.6,0,-5.8,,,,,"setup repair after detailed placement; it took barred xp cells"
top_place_7,bsu_top,detailed placement,30.8,0,-5.8,,,4082,26536,"three bands per partition, dont-use set in the repair; own area with buffers and taps, the partitions left out; SLVT 3.3%; estimates on the placed partition's views"
part_place_3,bsu_part,detailed placement,24.7,0,-7.9,,,10281,35094,"rerun after an RTL change (29881 cells, 7762 registers from synthesis); banks side by side in a 172.26 um core; SLVT 4.7%"
top_place_8,bsu_top,detailed placement,33.3,0,3.4,,,3838,23293,"rerun of top_place_7 on the views of part_place_3; no flow change; SLVT 3.4%"
