run,rtl,lanes,stage reached,setup WNS (ns),TNS (ns),hold (ns),overflow,DRC,cell area (um2),record
bring-up grid,bring-up netlist,2,power grid (PDN-0179),,,,,,,power_grid_channels.rst
bring-up fences,bring-up netlist,2,global placement (GPL-0305),,,,,,,feedthrough_placement.rst
synthesis,e06976f,1,synthesis,,,,,,485954,synthesis_lanes.rst
synthesis,e06976f,2,synthesis,,,,,,578024,synthesis_lanes.rst
synthesis,e06976f,3,synthesis,,,,,,632194,synthesis_lanes.rst
spare grid,e06976f,2,floorplan (FLW-0911),,,,,,,spare_grid.rst
place,e06976f,2,detailed placement,0.350,0.000,not run,0.0986 (placement),not run,745407,place_two_lanes.rst
clock tree stock,1f16a51,2,clock tree,0.093,0.000,0.030,not run,not run,832616,clock_tree.rst
place feedthrough columns,1f16a51,2,detailed placement,0.463,0.000,not run,not run,not run,748721,clock_tree.rst
clock tree final,1f16a51,2,clock tree,0.042,0.000,0.030,not run,not run,835018,clock_tree.rst
route Metal5 on top,1f16a51,2,global routing (stopped),,,,6031 gcell edges (iteration 20),not run,,global_route_srams.rst
global route TopMetal1 at no capacity,1f16a51,2,global routing (scratch session),,,,0,not run,,global_route_srams.rst
sign-off build 1,f9777fd,2,global routing (GRT-0116),0.255,0.000,0.030,9,not run,835404,global_route_columns.rst
sign-off build 2,f9777fd,2,global routing (GRT-0116),0.282,0.000,0.030,3,not run,835511,global_route_columns.rst
sign-off build 3,f9777fd,2,global routing (DRT-0509),0.101,0.000,0.030,0,not run,851502,global_route_columns.rst
sign-off build 4,f9777fd,2,routed and signed off (FAIL),-0.521,-7.988,-1.134 (shift) / -0.070 (func fast),0,0 (main deck; extra rules stopped),853478,first_routed_layout.rst
sign-off build 5,f9777fd,2,detailed placement (DPL-0033),,,,not run,not run,,repair_margins.rst
sign-off build 6,f9777fd,2,placement repair (RSZ-3006),,,,not run,not run,,repair_margins.rst
sign-off build 7,f9777fd,2,global routing (GRT-0116),0.183,0.000,0.050,19,not run,844086,repair_margins.rst
sign-off build 8,f9777fd,2,routed and signed off (FAIL),-0.497,-5.391,0.020,0,0,856230,first_signoff_and_eco.rst
sign-off build 8 first ECO,f9777fd,2,ECO round and signed off (FAIL),-1.536 (shift recovery) / 0.101 (func),-452.9,0.026,0,0,856789,first_signoff_and_eco.rst
sign-off build 9 before ECO,7708444,2,routed (sign-off parasitics in the ECO),-0.576,-1.571,0.018,0,0,,first_signoff_and_eco.rst
sign-off build 9,7708444,2,two ECO rounds and signed off (all checks pass but record),0.131,0.000,0.028,0,0,860267,first_signoff_and_eco.rst
sign-off build 10,7708444,2,ECO with wide clock branches and signed off (FAIL),0.138,0.000,0.027,0,0,860300,first_signoff_and_eco.rst
sign-off build 11,7708444,2,two ECO rounds and signed off (PASS),0.134,0.000,0.028,0,0,860231,first_signoff_and_eco.rst
sign-off build 12,7708444,2,two ECO rounds and signed off (PASS),0.034,0.000,0.029,0,0,860381,first_signoff_and_eco.rst
stepping B trial,9fecf80 with eco/,2,metal-only ECO on the final layout before the repair ECO and signed off (FAIL),-0.678,-1.775,0.018,,0,859389,stepping_b_layout.rst
base,7708444 (flow 9fecf80),2,routed (sign-off slack check),-0.678,-1.775,0.018,0,,,clock_branches.rst
clock branches,c67af9d (flow 54b96e9),2,routed before any ECO (sign-off parasitics),0.362,0.000,0.018,0,,,clock_branches.rst
clock spine,c67af9d (flow 228a56f with a column spine),2,routed before any ECO (sign-off parasitics),0.449,0.000,0.001,0,,,clock_branches.rst
sign-off build 13 before ECO,0633780,2,routed (sign-off parasitics in the ECO),0.578,0.000,,0,,,signoff_build_13.rst
sign-off build 13 A,0633780,2,two ECO rounds and signed off (FAIL: one pin 300.3 fF),0.575,0.000,0.0315,0,0,872637,signoff_build_13.rst
sign-off build 13 B,0633780 with eco/,2,metal-only ECO and signed off (FAIL: the same pin),0.575,0.000,0.0315,0,0,872637,signoff_build_13.rst
capacitance listing,0633780 (build 13's final layout),2,timer session on sign-off's parasitics,,,,,,,long_wires.rst
global route with the long-wire hook,0633780 (build 13's tree),2,global route,,,,0,,,long_wires.rst
routed with the long-wire hook,0633780 (build 13's tree),2,final report (clock slew 382.3 ps before ECO),0.51,0.000,,0,0,,long_wires.rst
ECO round 3 on build 13,0633780 (build 13's final layout),2,ECO round (one capacitance split),,,,0,,,long_wires.rst
pins at one row,0633780 with the 3.78 um edge pitch,2,final report (clock slew 148.7 ps before ECO),0.45,0.000,,0,0,,pin_pitch.rst
sign-off build 14 before ECO,0633780,2,routed (sign-off parasitics in the ECO),0.513,0.000,-0.087,0,,,signoff_build_14.rst
sign-off build 14 first sign-off,0633780,2,ECO rounds and signed off (FAIL: a loop through scan_out[10]),,,,0,0,,signoff_build_14.rst
sign-off build 14 A,0633780,2,two ECO rounds and signed off (PASS at 87a6546),0.501,0.000,0.0326,0,0,872676,signoff_build_14.rst
sign-off build 14 B,0633780 with eco/,2,metal-only ECO and signed off (PASS at 87a6546),0.493,0.000,0.0326,0,0,872676,signoff_build_14.rst
sign-off build 15 before ECO,0633780,2,routed (sign-off parasitics in the ECO),0.448,0.000,0.006,0,0,,signoff_build_15.rst
sign-off build 15 A,0633780,2,two ECO rounds and signed off (PASS),0.445,0.000,0.0344,0,0,870832,signoff_build_15.rst
sign-off build 15 B,0633780 with eco/,2,metal-only ECO and signed off (FAIL: one net over the antenna rule),0.447,0.000,0.0344,0,0,870832,signoff_build_15.rst
antenna rounds on build 15's B,0633780 with eco/,2,metal-only ECO at 9facd36 (the same net over the rule after 3 rounds),,,,0,,,signoff_build_15.rst
held-net route of build 15's B,0633780 with eco/,2,metal-only ECO trial (1 spacing marker; router stopped with DRT-0300),,,,0,1,,signoff_build_15.rst
sign-off build 16 A,0633780,2,two ECO rounds and signed off (PASS; --release PASS at c8d1926),0.445,0.000,0.0344,0,0,870832,signoff_build_16.rst
sign-off build 16 B,0633780 with eco/,2,metal-only ECO and signed off (FAIL: one net over the antenna rule),0.447,0.000,0.0344,0,0,870832,signoff_build_16.rst
held route of build 16's B (trial 1),0633780 with eco/,2,metal-only ECO trial (2 held nets released; sign-off drc failed on 2 Metal2 spacings to held patches that the hold had left out),0.445,0.000,0.0344,0,0,870832,stepping_b_held_route.rst
held route of build 16's B (trial 2),0633780 with eco/,2,metal-only ECO trial (patches held; sign-off PASS without the locked limits; 16 nets rerouted),0.445,0.000,0.0344,0,0,870832,stepping_b_held_route.rst
sign-off build 17 A,0633780,2,two ECO rounds and signed off (PASS; --release at d997271 in signoff_build_17.rst),0.445,0.000,0.0344,0,0,870832,signoff_build_17.rst
sign-off build 17 B,0633780 with eco/,2,metal-only ECO with the held route and signed off (PASS; 16 nets rerouted),0.445,0.000,0.0344,0,0,870832,signoff_build_17.rst
grade place 1,0633780 at 7.5 ns,2,detailed placement (ideal clocks; 29 SRAM-read endpoints fail),-0.223,-0.530,,,,,grade_first_placement.rst
grade place 3,0633780 with grade/,2,detailed placement (ideal clocks; 21 SRAM-read endpoints fail),-0.015,-0.141,,,,,grade_first_placement.rst
grade cts 1,0633780 at 7.5 ns,2,clock tree trial (every SRAM moved to the tree's entry net by a wrong lead),,,,,,,grade_first_placement.rst
grade cts 3,0633780 with grade/,2,global route (stopped in the long-wire repair on to_dbu; clock slew 335 ps at tree buffers fed beside SRAM taps),-0.085,,0.051,0,,,grade_first_placement.rst
grade route 1,0633780 with grade/,2,routed and final (sign-off parasitics failed on 15 SRAM feed nets named as their buffers; 1 antenna violation at g_spare[179]),0.037,,0.050,0,0,,grade_first_placement.rst
grade route 2,0633780 with grade/,2,global route (stopped by EST-0104 in A's long-wire repair after 31 far clock pins were buffered ahead of it),,,,0,,,grade_first_placement.rst
grade route 3,0633780 with grade/,2,detailed route (0 routing violations; 23 far spare-flop clock pins buffered; antenna violations 10 then 1 then 0 over two diode rounds; ECO stage and sign-off not run),,,,0,0,,grade_first_placement.rst
grade route 3 sign-off trial,0633780 with grade/,2,routed layout before the ECO stage under signoff --only parasitics slack antenna (slack FAIL on one hold endpoint; antenna and parasitics PASS),0.264,0.000,-0.006,0,0,,grade_first_placement.rst
sign-off build 18 A,0633780,2,diodes at every SRAM input and read-data gate; two ECO rounds and signed off (PASS; antenna_gds no marker),0.351,0.000,0.0288,0,0,875951,signoff_build_18.rst
sign-off build 18 B,0633780 with eco/,2,metal-only ECO with the held route and signed off (PASS; 14 nets rerouted; antenna_gds no marker),0.351,0.000,0.0288,0,0,875951,signoff_build_18.rst
sign-off build 18 grade,0633780 with grade/,2,two ECO rounds; sign-off PASS; own checks FAIL (antenna_gds 266.7 at one SRAM input; sram_lead on diode loads),0.286,0.000,0.0364,0,0,884081,signoff_build_18.rst
sign-off build 19 A,0633780,2,diodes fixed beside SRAM inputs; ECO routes missed joins again; signed off (PASS); 6 gates still joined at Metal4; run stopped before B and the own checks,0.376,0.000,0.0309,0,0,875860,signoff_build_19.rst
sign-off build 19 grade,0633780 with grade/,2,two ECO rounds; sign-off FAIL (capacitance 317.1 fF against 300 at place18573/X); 6 gates joined at Metal4; own checks not finished,,,,0,,,signoff_build_19.rst
sign-off build 20 A,0633780,2,diode joins held below Metal4 in the ECO (9 gates; 0 left); two ECO rounds; signed off (PASS); own checks pass; antenna_gds no marker,0.376,0.000,0.0309,0,0,875862,signoff_build_20.rst
sign-off build 20 B,0633780 with eco/,2,metal-only ECO with the held route (14 nets; 0 SRAM joins above Metal3); signed off (PASS); own checks pass; antenna_gds no marker,0.376,0.000,0.0309,0,0,875862,signoff_build_20.rst
sign-off build 20 grade,0633780 with grade/,2,three ECO rounds (9 held gates; 0 left; 317 fF net split); final layout written; sign-off and own checks not finished,,,,0,,,signoff_build_20.rst
