run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-r01,scu_tile,6_place,-201.6,-50361,n/a,n/a,n/a,6276.6,"RTL draft with 5425 flops; 42520 cells at 64.9%; SLVT 5 (0.0%): the SLVT pass made no swaps"
tile-r02,scu_tile,6_place,0.4,0,n/a,n/a,n/a,5871.4,"RTL with 6568 flops; 33656 cells at 57.9%; SLVT 122 (0.4%); SLVT allowed from the first repair_timing"
tile-r03,scu_tile,6_place,-16.8,-39,n/a,n/a,n/a,5858.2,"RTL with 6556 flops (synth stamp 21f7197cb7e9); 33601 cells at 57.8%; SLVT 106 (0.3%); worst operand_in[1] to operand_out[15]_reg"
tile-r04,scu_tile,6_place,0.1,0,n/a,n/a,n/a,6006.4,"RTL with 6793 flops; 34623 cells at 57.9%; SLVT 146 (0.4%); outline 104.064 um"
tile-r05,scu_tile,6_place,-18.8,-19,n/a,n/a,n/a,6674.8,"RTL with 8248 flops (synth stamp cdc5d87db8bd); 36938 cells at 57.8%; SLVT 116 (0.3%); outline 109.632 um; worst operand_in[1] to operand_out[15]_reg"
top-place-3,holdenite_scu,placement,-515.7,-65683,,,,10297.3,"strip drivers per tile column, reset register still in the column"
