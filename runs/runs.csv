run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
tile-r01,scu_tile,6_place,-201.6,-50361,n/a,n/a,n/a,6276.6,"RTL draft with 5425 flops; 42520 cells at 64.9%; SLVT 5 (0.0%): the SLVT pass made no swaps"
tile-r02,scu_tile,6_place,0.4,0,n/a,n/a,n/a,5871.4,"RTL with 6568 flops; 33656 cells at 57.9%; SLVT 122 (0.4%); SLVT allowed from the first repair_timing"
tile-r03,scu_tile,6_place,-16.8,-39,n/a,n/a,n/a,5858.2,"RTL with 6556 flops (synth stamp 21f7197cb7e9); 33601 cells at 57.8%; SLVT 106 (0.3%); worst: operand_in[1] to operand_out[15]_reg"
