run,commit,stage,wns_core_ps,wns_mem_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,instances,notes
fp-p1,uncommitted,global placement,93.7,167.7,0,,0.099,,,63311,floorplan repair swapped 35436 cells to RVT; flow before 75c8763; clk_core figure is its own path group only
fp-p2,df45128,global placement,46.0,179.8,0,,0.099,,,63409,set_dont_use before the floorplan repair; RVT 10 and SLVT 2183
fp-p3,c8b35d2,global placement,26.8,180.5,0,,0.099,,9462,68303,RTL at c8b35d2 with 12815 flops; floorplan check and equivalence pass
fp-p4,2f48635,global placement,91.5,177.9,0,,0.100,,8744,62825,one address range per host (52337 synthesized cells); make ci from a clean clone passed in 9.5 min
fp-p5,46292e6,global placement,91.8,177.0,0,,0.099,,8741,62735,scan_out gated by scan_en; equivalence compares scan_out and passes
