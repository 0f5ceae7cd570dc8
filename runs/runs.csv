run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
part_synth_1,bsu_part,synthesis,-62,,,,,9935,34901,"7566 registers, SLVT 561 cells (1.6%), DIST_LANES 16"
top_synth_1,bsu_top,synthesis,17,,,,,2707,14327,"own cells only, bsu_part as a black box, 7117 registers, SLVT 20 cells"
part_place_1,bsu_part,detailed placement,-18.1,-35.6,-9.1,0.099,,10960,41673,"SS setup and FF hold on placement parasitics before the clock tree; 8 chains of 942 to 946 flops"
