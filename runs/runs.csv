run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01_first_synthesis,synth,,,,,,20676,116979,first synthesis of the complete RTL; 17963 flops
02_grid_channels,floorplan,,,,,,,,PDN-0179 with M8 over the rows; grid built with M8 over the macros only
03_scan_enable_tree,place,-427.8,-431632,-6.3,0.10,,,,scan_en unbuffered under case analysis; freed for repair_design
04_first_placement,place,-339.5,-301728,12.3,0.10,,22701,131235,RTL stages of 30 levels in six units
05_abc_target_841,place,-350.8,-260778,12.2,0.10,,23150,133003,abc -D 841.7; netlist equal to -D 680
05_abc_target_680,place,-350.8,-260778,12.2,0.10,,23150,133003,abc -D 680; kept
07_tie_fanout,place,-345.8,-258808,12.2,0.10,,23174,133131,tie cell for each tied pin; no slew or capacitance violation
09_two_bank_placement,place,-223.2,-74329,12.2,,,21279,136125,two 8x8 banks per transpose and FWD_DEPTH4 4; clean checkout through make ci
10_clock_tree_trial,cts,-81.5,-20788,9.7,,,,148689,run 09 RTL; SRAM clock pin on a leaf 114 um away; 7363 hold buffers
10_clock_tree_trial,global_route,-104.6,-55767,0.2,0,,,,0.25 adjustment on M2 to M7; 23% of resources
11_frozen_rtl_placement,place,-84.4,-5166,12.2,,,22119,136579,frozen RTL 926cf76; 1240 register copies; fanout worst 28
11_frozen_rtl_placement,cts,-22.6,-27,9.6,,,26885,150205,SRAM pins on nearest leaf; gated groups balanced
11_frozen_rtl_placement,global_route,-27.5,-2782,-8.7,0,,,,rst_n bound misses its clock arrival
12_first_detail_route,detail_route,,,,,5868,,,stopped in pass 3; 43346 violations after pass 0; 42 GB
12_first_detail_route,global_route_B,-26.6,-2699,-37.8,0,,,,adjustments 0.6 0.55 0.35 0.1; M2 demand -37%
12_first_detail_route,detail_route_B,,,,,35385,,,first pass only; stopped
13_padded_route,cts_trial_A,7.8,0,0.9,,,,150652,padding 1 site GP and DP; padded density 0.70; peak bin 0.82
13_padded_route,cts_trial_B,8.5,0,8.3,,,,151352,registers padded; density 0.56; GR overflow needed extra iterations; dropped
13_padded_route,global_route,-26.1,-937.4,-6.0,0,,,,trial A; 1169250 um
13_padded_route,detail_route,,,,,1,,,28 passes; 1 h 45 min at 12 threads; 47.7 GB peak
13_padded_route,signoff,4.6,0,-14.2,,1,21880,145857,whole run; open: slack hold; electrical slew; routing 1 marker; rtl
14_clean_rebuild,synth,,,,,,22093,123530,register-array words kept apart (memory -nowiden); 13 unnamed flops
14_clean_rebuild,place,-154.7,-3054.8,12.3,,,,136897,clean checkout 44685b3; slew margin 15%
14_clean_rebuild,cts,-8.6,-26.0,5.9,,,,151337,25/15 ps extra hold uncertainty at SRAM and first scan flops; 3694+5 hold buffers
14_clean_rebuild,global_route,-103.7,-2025.8,-11.9,0,,,,100 extra iterations to 0 overflow; one 28 fF detour path
14_clean_rebuild,detail_route,,,,,2,,,27 passes; 2 h 05 min at 12 threads; 47.8 GB peak; 900688 um
14_clean_rebuild,eco,-43.9,,-5.6,,,,,extracted before repair; +3.3 ps after setup repair; both route attempts stopped with DRT-1231 on SE pins; fallback swap repair crashed (SIGSEGV in repairSetup)
15_route_repair_vt_eco,global_route,2.2,0.0,9.7,0,,,,repair on global-route parasitics; -64.3 ps setup and -44.6 ps hold (with repair margins) before; 131+176 buffers; 212 hold buffers; 23 min route with 100 extra iterations
15_route_repair_vt_eco,detail_route,,,,,2,,,27 passes; 1 h 49 min at 12 threads; 47.7 GB peak; 900678 um; same 2 markers as run 14
15_route_repair_vt_eco,eco,22.5,,-2.1,,,,,extracted before swaps (FF hold); 0 setup and 2 hold swaps (to RVT); no route
15_route_repair_vt_eco,signoff,22.5,0,0.5,,2,22064,147064,whole run SIGNOFF FAIL: failed clocks (one register's leaf; not yet pending); open rtl and routing; slack and electrical pass
16_closure_baseline,place,-108.8,-7717.1,12.3,,,,136419,clean checkout of main (aa35a8b); 418 registers copied into 1201 copies; core 231.984 um wide from this synthesis
16_closure_baseline,cts,-128.5,-128.5,9.2,,,,150128,one scan input behind 33 rebuffer cells in a row; taken out at the global route (b51e192)
16_closure_baseline,global_route,9.0,0.0,9.7,0,,,150095,2 min 36 s with 10 extra iterations; M7 0.32%; 104 slew and 263 setup buffers; 361 hold buffers
16_closure_baseline,detail_route,,,,,0,,,8 passes; 2 h 0 min at 12 threads; 47.2 GB peak; 895560 um; 1449875 vias
16_closure_baseline,eco,22.3,,2.2,,,,150824,extracted; 0 setup and 9 hold swaps; FF hold +0.8 to +2.2 ps
16_closure_baseline,signoff,22.3,0,2.2,,0,21940,146034,whole run SIGNOFF FAIL: routing and clocks pass (pending rows to remove); open rtl (1179 registers behind copies); IR 0.96%; 101.4 mW
17_stack_pads_layer_assignment,floorplan,,,,,,,,grid alone on run 16's floorplan; 27470 rail-stack M3 pads cut from 34 and 28 nm to 24 nm; every other grid shape identical
17_stack_pads_layer_assignment,detail_route_check,,,,,0,,,run 15's routed database with the pads cut; router's checker finds 0 of its 2 markers and none against a supply net
17_stack_pads_layer_assignment,global_route_trial,,,,0,,,,run 15's tree; M6 adjustment 0; 10 extra iterations and no NDR dropped (flow: 99 + 11 and 6 dropped)
17_stack_pads_layer_assignment,global_route,5.0,0.0,10.0,0,,,,run 16's tree; M6 adjustment 0 and resistance-aware layers; 9 extra iterations; M7 2.63%; 4 threads 15 min 23 s
18_pass_through_branches,cts,-128.5,-128.5,9.2,,,,150078,own pass-through branches on run 16's placement; pt_* within -8.6 to +8.3 ps of the mean at SS; not routed
18_pass_through_branches,cts_run14_placement,-0.1,,5.3,,,,151248,run 14's placement; pt_* beyond 30 ps at SS from 58 to 0; worst pt_* clock slew at TT 109.4 to 17.5 ps
20_replication_from_timing,place_position,-120.0,-6727.1,12.3,,,25285,136355,main's replication (copies at group centres) on a floorplan from 09a6798 with run 16's synthesis; 4 threads; check_fanout worst 30
20_replication_from_timing,cts_position,4.2,0.0,9.3,,,26965,150446,main's replication; tree WNS before repair -159.5 ps at 558 endpoints
20_replication_from_timing,place_timing_balanced,-31.8,-346.3,12.3,,,25458,137575,slacks balanced; 1011 copies moved 46.1 um on average towards their data source; 3502 repair_design buffers against 2282
20_replication_from_timing,cts_timing_balanced,4.4,0.0,9.4,,,27092,151210,tree WNS before repair -81.7 ps at 447 endpoints; 764 instances more than main's; rtl passes on its place database
20_replication_from_timing,place,-62.7,-2889.8,12.3,,,25288,136387,timing mode with a 25 ps slack target (new default); 333 copies moved 9.5 um on average; check_fanout worst 30; rtl passes on this database
20_replication_from_timing,cts,9.1,0.0,9.7,,,26948,150282,tree WNS before repair -98.8 ps at 634 endpoints; 164 instances fewer than main's
19_clean_rebuild,place,-120.0,-6727.1,12.3,,,,136355,clean clone of adcea1f; ideal clocks; 417 registers copied into 1203 copies
19_clean_rebuild,cts,4.2,0.0,9.3,,,,150446,pass-through branches at their gates; no rebuffer chain left
19_clean_rebuild,global_route,7.2,0.0,7.7,0,,,,11 extra iterations; 4 min 21 s
19_clean_rebuild,detail_route,,,,,0,,,7 passes; 1 h 32 min at 12 threads; 47.2 GB peak with swap; 893804 um; 1472512 vias
19_clean_rebuild,eco,12.4,,2.8,,,,150890,extracted; 0 setup and 1 hold swap; FF hold +1.9 to +2.8 ps
19_clean_rebuild,signoff,12.4,0,2.8,,0,21948,146100,whole run SIGNOFF FAIL: clocks (u_apb.request_word[0]_reg_copy1/CLK 74.8 ps at TT); rtl passes; IR 1.13%; 101.2 mW
19_clean_rebuild,clock_eco,,,,,,,,incremental route after one clock buffer stopped at 20% of pass 0 with DRT-1231 on an untouched SE pin (40.4 GB); stage taken out
19_clean_rebuild,dr_memory_no_guide_updates,,,,,,,,run 15's global route; 6 threads without -save_guide_updates; 13.9 GB at 10% and 26.3 GB at 20% of pass 0 (8 threads with it: 14.4 and 26.8)
19_clean_rebuild,dr_memory_heap_profile,,,,,,,,heaptrack at 4 threads stopped before 10% of pass 0; 10.3 GB live heap of 11.7 GB resident; 4.6 GB in the checker's pin-shape data of workers
19_clean_rebuild,cts_far_registers,4.2,0.0,9.3,,,,150413,run 19's placement with far-register buffers; 1 register beyond 60 um (the copy at 128.4 um) buffered
19_clean_rebuild,global_route_far_registers,7.1,0.0,10.0,0,,,,same; copy clock slew at TT on global-route parasitics 73.4 to 11.6 ps; worst register clock pin 46.8 ps
21_clean_rebuild,place,-62.7,-2889.8,12.3,,,,136387,clean clone of 51eff3f; ideal clocks; replication in timing mode: 417 registers copied into 1203 copies; 333 copies moved towards their data source
21_clean_rebuild,cts,9.1,0.0,9.7,,,,150254,1 register beyond 60 um from its clock driver (u_apb.request_word[0]_reg_copy1 at 128.4 um) buffered
21_clean_rebuild,global_route,8.0,0.0,9.8,0,,,,4 extra iterations; 3 min 27 s
21_clean_rebuild,detail_route,,,,,0,,,5 passes; 1 h 31 min at 12 threads; 47.7 GB peak with swap; 894580 um; 1470755 vias
21_clean_rebuild,eco,3.2,,3.2,,,,150694,extracted; no swap needed
21_clean_rebuild,signoff,3.2,0,3.1,,0,21928,145904,whole run SIGNOFF PASS (29 passed); clock slew 47.1 ps at TT; port skew 28.2 ps; IR 1.05%; 101.1 mW
22_release,signoff_release,3.2,0,3.1,,0,21928,145904,signoff run --release on run 21's build at b86dda3: SIGNOFF PASS (30 passed; record and faults pass); 41 min
23_eco1_bench,bench,,,,,,,,release 1.1 bench and vectors: pass on the patched RTL; fail in all 10 runs on the 1.0 RTL (SPLITS and ID)
24_eco1_layout,signoff,3.2,,3.0,,293,21961,,release 1.1 ECO first layout: SIGNOFF FAIL (25 passed; routing drc lvs electrical goals); 600 added 339 removed 0 moved; nets_rerouted 1367
25_eco1_fixes,signoff,3.2,,2.7,,348,21962,146174,release 1.1 ECO with load buffers and rerouted nets over new cells: SIGNOFF FAIL (27 passed; routing drc goals record); 609 added; nets_rerouted 1711; fanout 69 on u_apb.request_word[0]_reg
26_reset_bound_rebuild,signoff,12.1,0,2.0,,0,21939,145930,release 1.0 laid out again with the core reset fall timed to every unit reset register: SIGNOFF PASS (29 passed); reset worst +15.7 ps at SS; apb_pclk port registers up to +40.0 ps from the mean
27_release,signoff_release,12.1,0,2.0,,0,21939,145930,signoff run --release on run 26's build at 51a413f: SIGNOFF PASS (30 passed; record and faults pass); 66 min
