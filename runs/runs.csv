run,commit,stage,wns_core_ps,wns_mem_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,instances,notes
fp-p1,uncommitted,global placement,93.7,167.7,0,,0.099,,,63311,floorplan repair swapped 35436 cells to RVT; flow before 75c8763; clk_core figure is its own path group only
fp-p2,df45128,global placement,46.0,179.8,0,,0.099,,,63409,set_dont_use before the floorplan repair; RVT 10 and SLVT 2183
fp-p3,c8b35d2,global placement,26.8,180.5,0,,0.099,,9462,68303,RTL at c8b35d2 with 12815 flops; floorplan check and equivalence pass
fp-p4,2f48635,global placement,91.5,177.9,0,,0.100,,8744,62825,one address range per host (52337 synthesized cells); make ci from a clean clone passed in 9.5 min
fp-p5,46292e6,global placement,91.8,177.0,0,,0.099,,8741,62735,scan_out gated by scan_en; equivalence compares scan_out and passes
be-r1a,aa10153,global route,,,0,10.0,78,,9330.5,67277,back end on the fp-p2 placement; flat 0.25 derating; worst setup +28.9 ps; overflow on M6 and M4 at macro pin edges
be-r1b,13cb682,detailed route,,,0,10.0,4,1708,9330.5,67277,per-layer derating at global route; worst setup +18.2 ps; routing stops on M4 faults at two macro pin edges
be-r2,13cb682,detailed route,25.0,79.6,0,10.0,1,953,9360.1,68233,macro pin edges midway between M5 tracks (uncommitted step); west-facing edges still fail
be-r3,358ed01,final,25.8,126.6,0,10.0,2,0,9374.6,68610,west edges 18 nm inside a track; routed clean; first whole sign-off; hold cells 4.30 % of area
be-r4,358ed01,final,29.6,,0,10.0,2,0,9277.0,67080,be-r3 placement with root buffers on clk_mem and pclk; shift hold cells 1281 to 226; hold cells 3.25 % of area
be-r5,3066a97,final,21.9,52.6,0,10.0,6,0,9827.6,72389,placement of the RTL with the APB registers in the core domain; core tree 10882 sinks near 330 ps; root delay to the core tree; hold cells 3.70 % of area
be-r6,4ebefcd,final,23.1,143.1,0,10.0,5,0,9801.1,72046,be-r5 placement with the root delay capped at 300 ps and port buffers; shift hold cells 223; hold cells 3.44 % of area
be-r7,4ebefcd,final,41.0,68.9,0,10.0,2,0,9067.8,66448,placement at fb29669 (one range per host; scan_out gated); second whole sign-off; hold cells 3.30 % of area; SLVT 0.29 %
be-r7-eco1,d2f62c2,eco,,,0,,,0,9146.9,,setup and hold met at every corner in sign-off; 14 port buffers and 1331 hold cells; hold cells 4.12 % of area; whole sign-off killed for memory in the RTL proof; IR 7.36 % and 7.76 %
be-r7-eco2,0aab312,eco,46.0,,0,10.3,,0,9146.9,,sign-off slack and electrical pass; worst setup of all clocks at SS func and worst hold at FF shift; one hold cell resized for slew; final layout
so-1,4676658,signoff,37.6,,0,11.2,,0,9157.8,62595,make signoff from a clean clone; SIGNOFF FAIL on crossings (entry added in 33247fb) and ir 10.11 % and 11.38 % (one feed point a bump) and record; own measurements pass; hold cells 4.39 %
ir-1,f011d4e,ir,,,,,,,,denser macro M5 and M8 straps; signoff --only power,ir gives 5.69 % and 6.23 % with five feed points a bump
so-2,f011d4e,signoff,20.7,,0,11.0,,0,9191.4,62783,layout of record; whole sign-off with --record; everything passes but ir 5.69 % and 6.23 % and the stale crossing rows (crossings alone then pass); hold cells 4.53 %; clk_core insertion 353.1 ps at SS
ir-2,e97b1da,ir,,,,,,,,,so-2 layout rebuilt at eight threads; make ir-standin (macros at their own Liberty power plus 0.001 mW) with the bumps of so-2 gives 3.05 % and 3.52 %; power 83.2 mW of which macros 66.9 mW
ir-3,e97b1da,ir,,,,,,,,,same layout; make ir-standin with the M9 supply contract (104 crossings a net) gives 1.22 % and 0.90 %
ct1,uncommitted,route,43.7,,0,-0.2,,,,,port buffers of the functional clocks taken out after the tree; sign-off timing before the ECO; clk_core insertion at SS 319.6 ps and skew 48.4 ps (make measure-clocks)
so-3,8729634,signoff,43.7,,0,7.2,,0,9186.5,62878,layout of record; layout stages at 2cfe2fd and make signoff with --record at 8729634 (inputs of the layout unchanged); SIGNOFF OPEN with power and ir open as tool items; make ir-standin 1.21 % and 0.90 % and 83.1 mW; hold cells 4.56 %; clk_core insertion 319.6 ps at SS
release-1.0,6faefe7,release,43.7,,0,7.2,,0,9186.5,62878,signoff run --release on the layout of so-3; SIGNOFF FAIL on power and ir only (the command refuses the locked macro power of 0); record check passes
so-4,bc313cf,signoff,43.7,,0,7.2,,0,9186.5,62878,layout of record of 1.0.1; layout stages at fd7bfa7 and make signoff with --record at bc313cf (inputs of the layout unchanged); SIGNOFF PASS with 27 checks; power 83.1 mW and IR drop 1.21 % and 0.90 % in the sign-off itself; mutants 30/30 and 19/20
release-1.0.1,bd39cdc,release,43.7,,0,7.2,,0,9186.5,62878,signoff run --release on the layout of so-4; SIGNOFF PASS with 28 checks including record
eco1-a,uncommitted,eco patch,,,,,21980,,,,functional ECO: new cells at the mean of all their nets' pins; incremental global route overflow 21980 (up to 560 % near 85.5 96.9 um); stopped before detailed route
eco1-b,uncommitted,eco patch,-312.4,,-147300,6.8,397,0,,,new cells at the mean of their loads (nets over 12 pins left out); routed clean; unbuffered new logic: 1102 setup misses and 1970 slew misses at SS
eco1-c,5c67afa,signoff,44.0,,0,6.8,,0,,,patch buffered and repaired before the route with start cells held; whole ECO sign-off FAIL on design (14 bench runs; at most 12) and on equiv and gatesim (u_ingress.c2_squash built from a layout gate whose polarity the repair of 1.0.1 had changed)
eco-1,9da4653,signoff,44.0,,0,7.3,,0,9194.2,63034,release 1.1: functional ECO on the layout of so-4 from a clean clone; 2966 cells added 2810 removed 0 moved; 7473 nets rerouted; repair stage not needed; SIGNOFF PASS hiu_eco1 with 28 checks incl. frozen; power 83.2 mW; IR drop 1.38 % and 0.90 %; hold cells 4.58 %
release-1.1,28a2b2f,release,44.0,,0,7.3,,0,9194.2,63034,signoff run --release on the layout of eco-1; SIGNOFF PASS hiu_eco1 with 29 checks including frozen and record
grade-budget,62a6832,timing,-47.6,,-976.9,7.3,,,9194.2,63034,layout of eco-1 timed at clk_core 0.909 ns with its sign-off parasitics: 69 setup misses at SS (54 gate depth; 14 wire; 1 crossing); TT and FF and shift pass; hold unchanged
grade-1,93fc8b1,signoff,5.4,,0,5.4,,0,9194.2,63034,release 1.2 at clk_core 0.909 ns: 369 LVT logic cells swapped to SLVT on the layout of eco-1 (layout stages at 62a6832); none added removed or moved; no net rerouted; SIGNOFF FAIL hiu_1100mhz only on bench test=backpressure and test=isolate_viral of the locked bench and the coverage mutants gatesim and goal items that follow; power 88.9 mW; IR drop 1.46 % and 0.99 %; SLVT 1.52 %; hold cells 4.58 %
grade-t1,uncommitted,swap trial,-20.3,,-23.5,,,,,,swap script reading ps arrivals as seconds: one swap a path a round; 165 swaps in 10 rounds; thrown away
grade-t2,uncommitted,swap trial,3.5,,0,,,,,,swap script counting the launch clock tree as path cells: clock buffers swapped; +10.1 ps in the script but +3.5 ps timed afresh; thrown away
grade-1b,99ca04a,signoff,5.4,,0,5.4,,0,9194.2,63034,second whole sign-off of grade-1 with the open items listed: SIGNOFF OPEN hiu_1100mhz with 24 checks passed (record included); open bench coverage mutants gatesim goals
release-1.2,c3df849,release,5.4,,0,5.4,,0,9194.2,63034,signoff run --release on the layout of grade-1; SIGNOFF FAIL hiu_1100mhz with 24 checks passed; failed only the open items bench coverage mutants gatesim goals
rebuild-1-base,7250ccf,signoff,43.7,,0,7.2,,0,9186.5,62878,make signoff THREADS=8 from a fresh clone with an empty build folder (all three levels in one go; 13314 s in all); level 1.0.1: SIGNOFF PASS hiu with 28 checks incl. record; the same figures as so-4
rebuild-1-eco1,7250ccf,signoff,44.0,,0,7.3,,0,9194.2,63034,the same make signoff; level 1.1: SIGNOFF PASS hiu_eco1 with 29 checks incl. frozen and record; 2966 added 2810 removed 7473 nets rerouted; the same figures as eco-1
rebuild-1-grade,7250ccf,signoff,5.4,,0,5.4,,0,9194.2,63034,the same make signoff; level 1.2: 369 swaps; SIGNOFF OPEN hiu_1100mhz with 24 checks incl. frozen and record; open bench coverage mutants gatesim goals as signoff/pending of 7250ccf listed; the same figures as grade-1
grade-bench-1,7c7650e,signoff partial,,,,,,,,,grade bench patch without clock-ratio assumptions; signoff --only bench coverage mutants gatesim goals on the layout of grade-1 at 0.909 ns: bench 18/18; gatesim 24/24; coverage 99.70 % and 99.55 %; mutants 30/30 and 19/20; register walk 71; make grade-old-period at 1.0 ns: bench 18/18 and the kill set of the bench of 1.1 (30/30 and 19/20)
release-1.2b,352e890,release,5.4,,0,5.4,,0,9194.2,63034,signoff run --release (make grade-signoff) from a fresh clone on a new machine after make place cts route layout signoff-timing eco eco1-layout grade-layout (2293 s); 369 swaps as grade-1; SIGNOFF PASS hiu_1100mhz with 29 checks incl. frozen record and goals; coverage 99.70 % and 99.55 %; mutants 30/30 and 19/20; walk 71 and register walk 71; 2928 s
compact-1-gp,b88d6ad,global placement,37.1,184.2,0,,0.099,,8728.3,61837,compact derivative at 62% start (157.248 x 131.220 um; 61.94%) and PLACE_DENSITY 0.70; smallest feasible density 0.675; placed utilization 63.8%
compact-1-grt,b88d6ad,global route,39.7,,0,10.0,0,,,,compact derivative after the clock trees and repair at global route; no overflow; tightest area 122%; 5.3% of the die over 100%; 3151 hold cells; east third north half tightest (tracker entry-state group) as in the base grade
compact-2a,8be3391,signoff,61.8,,0,-4.1,0,0,9142.8,,compact derivative first routed layout; before the ECO hold -4.1 ps at one endpoint; ECO 1686 hold buffers (hold cells 4.49%; SLVT 0.64%); whole sign-off FAIL crossings (u_core_reset_mem_sync.sync_meta drove a scan lockup latch) and ERROR rtl (time-out beside another sign-off); stopped after equiv
compact-2,f058a40,signoff,42.8,,0,10.8,0,0,9102.9,,compact derivative with the stitching fix; before the ECO setup +42.7 ps and hold -0.07 ps at one endpoint; ECO 1296 hold buffers and 3630 nets; SIGNOFF FAIL hiu_compact with 28 passed and record missing (no row yet); IR 1.32 % and 1.10 %; power 83.2 mW; coverage 100 % and 99.77 %; mutants 30/30 and 19/20; walk 70 and register walk 72; clk_core 292.5 ps insertion and 39.7 ps skew at SS
compact-record,f058a40,signoff partial,42.8,,0,10.8,,,9102.9,,signoff run signoff/hiu_compact.toml --only bench size placement routing power slack constrained exceptions sdc --record on the layout of compact-2; 9 passed; 17 figures written to runs/signoff.csv (committed at a6e2898); 3293 s
rebuild-2-base,b88d6ad,signoff partial,43.7,,0,7.2,,0,9186.5,62878,fresh clone; make signoff rebuilt 1.0.1 to the hold ECO; its whole sign-off was stopped by the kernel for lack of memory beside another sign-off; then --only bench size placement routing power slack record: 7 passed; record 13 of 13 equal to so-4
rebuild-2-eco1,b88d6ad,signoff partial,44.0,,0,7.3,,0,9194.2,,the same clone; make eco1-layout (1976 s; eco1-timing setup +43.972 ps hold +7.329 ps); --only bench size placement routing power slack record: 7 passed; record 14 of 14 equal to eco-1
release-1.3a,a6e2898,release,,,,,,,,,signoff run --release (make compact-signoff) in a fresh clone of f058a40 with every layout stage rebuilt (compact-layout 640 s; compact-eco 715 s incl. timing); stopped by the kernel for lack of memory at 1387 s after equiv passed while the grade's partial run of rebuild-2 shared the machine
release-1.3,a6e2898,release,42.8,,0,10.8,0,0,9102.9,61899,signoff run --release (make compact-signoff) in a fresh clone of f058a40 brought to a6e2898 (documents and records only) after compact-layout compact-signoff-timing compact-eco; run alone; SIGNOFF PASS hiu_compact with 28 checks incl. record 19 of 19 and goals; coverage 100 % and 99.77 %; mutants 30/30 and 19/20 with the kill set of 1.2; IR 1.32 % and 1.10 %; power 83.2 mW; 2974 s
rebuild-2-grade,b88d6ad,signoff partial,5.4,,0,5.4,,0,9194.2,,the same clone; make grade-layout (418 s; 369 swaps; +8.84 ps in own timing as grade-1); --only bench size placement routing power slack record: 7 passed; record 14 of 14 equal to grade-1
spare-1a,1012ee2,signoff partial,,,,,0,0,9525.5,,make spare-insert on the rebuilt layout of 1.1 (2716 spares; 440 flop groups and 153 clusters at a 10.80 um pitch; 3.62 % of standard-cell area; 593 tie nets routed in 5 s with 0 violations); --only frozen goals placement routing structure: frozen placement routing structure pass; goals lacked the bench figures of a partial run
spare-1,1012ee2,signoff,43.9,,0,7.4,0,0,9525.5,,make spare-signoff --record; SIGNOFF PASS hiu_spare: 29 passed (2800 s); cells added 2716 moved 0 removed 0; nets rerouted 1093; IR 1.38 % and 0.90 %; power 83.2 mW; coverage 100 % and 99.77 %; mutants 30/30 and 19/20; make spare-checks passed (47 scan and reset; floorplan check and its bad input); kill set equal to 1.2's; views 34 pass
meco-1a,51021ac,signoff partial,,,,,0,0,9525.5,,make meco-signals meco-choose meco-patch on spare-1 (spare_ff_clk_core_179 +0.25 ps SS +0.15 ps FF; 10 spares; 27 nets routed; 0 violations); --only frozen goals routing slack electrical clocks: frozen routing slack electrical passed; stopped by hand before clocks and goals
meco-1b,51021ac,signoff,,,,,,,,,make meco-signoff --record with 19 bench runs: design failed (bench/runs 19 of at most 12); stopped by hand after equiv passed
meco-1,ec2caec,signoff,43.9,,0,7.2,0,0,9525.5,,make meco-signoff --record with the overflow phases folded into 12 runs (3720 s); SIGNOFF FAIL hiu_meco: 28 passed; failed goals (cells_removed 1: the freed tie cell had no net; fixed in d408a97); nets rerouted 28; coverage 100 % and 99.77 %; mutants 30/30 and 19/20; kill set paired 54 of 55 with 1.2's; record written
release-1.4-spare-a,755a214,release,,,,,,,,,signoff run --release (make spare-signoff) in the fresh clone rel14 of b98ecd8 brought to 755a214; every layout stage rebuilt (2966 s to the ECO's layout; DEFs of 1.0.1 1.1 1.2 spare and meco byte-identical to earlier builds); stopped by the kernel for lack of memory at about 800 s (driver at 15.9 GB) while bench builds and view runs shared the machine
release-1.4-meco,16d1a62,release,43.9,,0,7.2,0,0,9525.5,,signoff run --release (make meco-signoff) in the fresh clone rel14 brought to 16d1a62 after make meco-patch with the tie-cell fix (DEF equal to the project build's); CI and a views run beside it for 20 min; SIGNOFF PASS hiu_meco: 29 passed (2560 s); goals 10 of 10 (cells added removed resized moved 0; nets rerouted 28 of at most 80); record 19 of 19; make meco-checks passed (47 scan and reset; hold 4.58 %; SLVT 0.93 %); kill set paired 54 of 55
release-1.4-spare,16d1a62,release,43.9,,0,7.4,0,0,9525.5,,signoff run --release (make spare-signoff) in the fresh clone rel14 at 16d1a62 on the rebuilt spare-cell base (DEF equal to spare-1's); make meco-checks beside it; SIGNOFF PASS hiu_spare: 29 passed (2380 s); goals 9 of 9 (cells added 2716; moved and removed 0); record 19 of 19
eco2-1,uncommitted,partial sign-off,+45.0 (before hold ECO),,0,+2.4 (before hold ECO),0,0,,,repair level in the held outline; frozen failed on pins and pin order; first try in a grown outline left 273 route violations
eco2-2,0529c3c,signoff,47.8,,0,8.1,0,0,9976.4,,make eco2-layout at ac66874 with every pin from the base grade's placed DEF (route 0 violations; slack and electrical met before any ECO so none ran; 2900 spares) then make eco2-signoff --record (about 2900 s); SIGNOFF PASS hiu_eco2: 29 passed; frozen 8 of 8 against release 1.4; one host 1000 requests and 1000 write lines; 84.2 mW; record written; chain of 1.0.1 to hiu_meco rebuilt at a115831 first (1.0.1 1.1 and meco DEFs byte-identical to release 1.4's)
release-1.5,a4c2d81,release,47.8,,0,8.1,0,0,9976.4,,make eco2-signoff --release on the layout of eco2-2 (about 2420 s; a clone placed and routed beside it for 13 min); SIGNOFF PASS hiu_eco2: 30 passed; record 21 of 21; make eco2-checks passed (47 scan and reset; hold 3.54 %; SLVT 0.47 %; clk_core 34.1/300.9 ps); kill set paired 54 of 55; fresh clone of a4c2d81 rebuilt placed routed and final DEFs byte-identical
via-ends-1-eco2,f265dff,release,47.8,,0,8.1,0,0,,,layout rebuilt with flow/pdn_via_ends.tcl (two VSS V5 cuts at strap ends removed; DEF otherwise equal to release 1.5's); make eco2-signoff --release: SIGNOFF PASS hiu_eco2: 30 passed; record 21 of 21; make eco2-checks passed with the via enclosure check (0 cuts short); kill set 54 of 55 paired
via-ends-1-meco,f265dff,release,43.9,,0,7.2,0,0,,,layout rebuilt with the two VSS V5 cuts removed (DEF otherwise equal to release 1.4's); make meco-signoff --release: SIGNOFF PASS hiu_meco: 30 passed; record 19 of 19; make meco-checks and meco-kill-sets passed
via-ends-1-spare,f265dff,release,43.9,,0,7.4,0,0,,,layout rebuilt with the two VSS V5 cuts removed (DEF otherwise equal to eco2-2's); make spare-signoff --release: SIGNOFF PASS hiu_spare: 30 passed; record 19 of 19; make spare-checks and spare-kill-sets passed
via-ends-1-hiu,f265dff,release,43.7,,0,7.2,0,0,,,layout rebuilt with the two VSS V5 cuts removed (DEF otherwise equal to release 1.0.1's); make signoff-run --release: SIGNOFF PASS hiu: 29 passed; record 18 of 18; make measure and final-netlist-checks passed
via-ends-1-grade,f265dff,release,5.4,,0,5.4,0,0,,,layout rebuilt with the two VSS V5 cuts removed (DEF otherwise equal to release 1.2's); make grade-signoff --release: SIGNOFF PASS hiu_1100mhz: 30 passed; record 19 of 19; make grade-checks passed
via-ends-1-eco1,f265dff,release,44.0,,0,7.3,0,0,,,layout rebuilt with the two VSS V5 cuts removed (DEF otherwise equal to release 1.1's); make eco1-signoff --release: SIGNOFF PASS hiu_eco1: 30 passed; record 19 of 19; make eco1-checks passed
