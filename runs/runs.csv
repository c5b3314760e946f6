run,date,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,notes
top_place_fence,2026-12-22,psv_top,place,,,,,,5137.9,hub fence kept through repair_design; 10213 buffers legalized out of the fence into the channels (mean move 16.8 um; max 299.6 um; HPWL +28%)
top_place_adopt,2026-12-22,psv_top,place,-1376.8,-115008.6,28.1,,,5137.9,repair buffers inside the hub strip given to its fence (max move 9 um); long partition and port nets still estimated on the default wire
top_place_m67,2026-12-22,psv_top,place,-671.1,-65855.5,22.6,,,5136.4,row 2 pins and feat/scan port nets routed on M6-M7
top_place_guides,2026-12-22,psv_top,place,-564.6,-53207.4,22.6,,,5136.4,FIFO guided beside the voxel link; other nets over 100 um on M4-M7
top_place_sizing,2026-12-22,psv_top,place,-232.9,-23769.8,22.6,,,,repair_timing -skip_pin_swap with the fence kept; its buffers legalized into the channels
top_place_open,2026-12-22,psv_top,place,-144.8,-18580.2,22.6,,,,fence and guides opened after global placement; only buffers outside the hub strip
top_place_rebuild,2026-12-22,psv_top,place,-5.9,-13.5,22.6,,,5656.3,repair_timing with pin swaps and rebuilt cones; provisional partition views from the placed partition; 4 endpoints miss (S1 squared and two partition scan outputs)
top_place_price,2026-12-22,psv_top,place,1.7,0.0,22.6,,,5684.5,set_opt_config -area_per_period 10 before setup repair; one rebuilt NAND2 left in the channel between columns 1 and 2 (floorplan check failed)
top_place_pull,2026-12-22,psv_top,place,-0.6,-0.6,22.6,,,5800.3,rebuilt logic pulled back into the hub strip; second setup repair with -close_reachable 1; floorplan check clean; 47 partition scan outputs over the slew limit in the provisional view
warp_tree_srams_kept,2026-12-22,psv_warp,cts,-62.3,-882.9,-69.5,,,,tree only before repair; SRAM clock pins left on their ICGs; SRAM clocks 265 to 316 ps at SS against registers 294 to 310
warp_tree_srams_detached,2026-12-22,psv_warp,cts,-49.5,-515.2,-154.4,,,,tree only before repair; SRAM clock pins detached during the build and joined again; ICG drives the pin alone (87 ps at FF) and hold TNS 42.1 ns against 11.6 ns kept
warp_route_extracted,2026-12-22,psv_warp,route,27.7,0.0,-39.9,0,0,,hold timed straight from the in-memory extraction; a fresh OpenROAD session on the same DEF read hold +18.2 ps at SS and +3.8 ps at FF
warp_final_1,2026-12-22,psv_warp,views,16.4,0.0,6.0,0,0,5167.6,"routed timing through SPEF; repair on extracted wires added 1316 hold buffers; 5639 hold buffers in all, 3259 of them on scan connections"
warp_signoff_1,2026-12-22,psv_warp,signoff,16.6,0.0,4.9,0,0,5167.6,SIGNOFF FAIL on record alone (no row in runs/signoff.csv); 27 checks passed; skew 30.2 ps; IR drop 0.35%
warp_final_2,2026-12-22,psv_warp,views,16.4,0.0,6.0,0,0,5167.6,rebuilt from synthesis on the RTL of 50a49f9; same cells and slacks as warp_final_1
warp_signoff_2,2026-12-22,psv_warp,signoff,16.6,0.0,4.9,0,0,5167.6,SIGNOFF PASS with --record on the layout of warp_final_2; 27 checks passed; figures written to runs/signoff.csv
top_place_views,2026-12-22,psv_top,place,49.8,0.0,40.2,,,5362.7,partition's routed views (build/psv_warp/views SS) in synthesis and placement; 8 rebuilt cells pulled out of channels; 2 slew misses on the net of u_warp6/scan_out[13]; floorplan check clean; equivalent; 216 chains shift
top_place_slew,2026-12-22,psv_top,place,25.6,0.0,40.2,,,5403.4,routed partition views; repair_design between the two setup repairs clears the two slew misses on u_warp6/scan_out[13]; no slew or capacitance miss; floorplan check clean; equivalent; 216 chains shift
top_cts_1,2026-12-23,psv_top,cts,3.1,0.0,2.6,,,,tree against the partitions' inner latency (pins 320 to 381 ps at SS against registers 726 to 745 ps); repair at SS and FF; 1967 hold buffers; 129 feat7 inputs buffered; 17 s
top_groute_1,2026-12-23,psv_top,groute,-634.4,-235928.7,-119.6,978,,,first global route 0 overflow and setup -348.6 ps; repair on global routes made setup worse and left 978 gcell edges short in the hub strip (x 260-370 um) and channel mouth; row 2 crosses row 1 on M6/M7 only
top_route_1,2026-12-23,psv_top,route,,,,978,488085,,detailed route stopped after two passes (1371720 then 488085 violations; 285119 shorts on M6/M7 over rows 0 and 1); extraction stopped on RCX-0577; no final database
top_groute_2a,2026-12-23,psv_top,groute,-317.1,-51707.8,-75.5,0,,,48 um hub strip (die 710.208 x 484.920 um); four-cut M5 to M8 stacks; clock wires estimated on M3; global-route adjustment 0.25; slew repair at global route buffered 34289 nets and setup began 2 ns short; first global route -175.1 ps; 1462 edges over the adjusted capacity with free tracks
top_groute_2b,2026-12-23,psv_top,groute,-67.4,-1064.6,-0.1,0,,,no slew repair and no hold repair at global route; setup repair with 20 ps in hand; 1722 edges over the adjusted capacity with free tracks
top_route_2b,2026-12-23,psv_top,route,,,,0,106354,,feature streams packed at the notch corner came down the channel between u_warp4 and u_warp5; 30000 violations there; M6 and M7 shorts in the hub strip
top_groute_2c,2026-12-23,psv_top,groute,-74.9,-2984.2,-70.5,0,97019,,feature pins spread along the notch edges (0.286 um a pin); routed tree left u_warp2 and u_warp5 135 ps ahead of the hub registers; 824 feature-bus buffers at the channel mouth on M6-only nets
top_groute_2d,2026-12-23,psv_top,groute,-116.8,-709.7,-0.2,0,,,crossing nets on M4 to M7; partition clock leads restored by 1 to 3 buffers each; 16 ends miss setup (u_warp6/7 scan outputs and two numerator bits); tightest area 106% of what detailed routing can fill
top_route_2d,2026-12-23,psv_top,route,-172.5,-1690.3,-26.4,0,85,,86 violations after five rounds; one or two M7 shorts between nets beside u_warp4's southeast corner cleared by routing the nets within 2 um again with seed 11; extracted
top_final_2d,2026-12-23,psv_top,final,-172.5,-1706.7,7.6,0,86,,repair on extracted wires added 3198 hold buffers; setup misses on 28 u_warp6/7 scan outputs in func and two numerator bits; 86 M5 faults at row 0's hub edge under the hub grid's strap ends; GDS merged
warp_signoff_3,2026-12-23,psv_warp,signoff,16.6,0.0,4.9,0,0,5167.6,SIGNOFF PASS on the current GDS and RTL (28 checks; gatesim 24 of 24; mutants and coverage on the new bench); report in build/signoff/psv_warp for the top's levels check
top_signoff_2,2026-12-23,psv_top,signoff,-97.7,-622.5,,0,86,,build/signoff_top_2 without decks: setup -67 ps (2 numerator ends) and output setup -97.7 ps (16 row 2 scan outputs); hold met; 48 slew pins over (0.51 ns); vox_ready unbuffered; IR drop 3.75% VDD and 3.56% VSS against 1.5% (four-cut stacks suspected); 86 M5 routing faults at row 0's hub edge
top_groute_3a,2026-12-23,psv_top,groute,-41.4,-1814.6,-67.0,0,,,third pass: partition grid pairs and M9 at 6 um; scan ports under each column; each partition clock delayed to level its input and output setup slack (full restoration -130.6 ps; none -159.9; half -52.0 with hold FF -61.6)
top_route_3a,2026-12-23,psv_top,route,-146.6,-10446.2,-25.0,0,0,,routed clean in 5.5 min on 12 threads; column sums behind up to ten hold buffers that the tree-stage repair had placed and up to nine repeaters
top_final_3a,2026-12-23,psv_top,final,-57.2,-749.5,6.2,0,0,,573 spare hold buffers and 175 repeaters of failing paths taken out before repair; a second round of chain removal gave -119.3 and was dropped
top_signoff_3a,2026-12-23,psv_top,signoff,-39.4,-512.8,5.6,0,0,7083,build/signoff_top_3a without decks: routing 0 faults; IR 1.40% VDD and 1.44% VSS; electrical clean; hold met; setup misses on 34 column-sum ends (ripple adders behind the partitions' results)
top_final_3b,2026-12-23,psv_top,final,-16.2,-19.3,8.8,0,0,,synthesized with 200 ps more setup uncertainty (22938 cells); groute -25.2; route -3.0; repair_design on extracted wires buffered 1746 nets and hold repair added 2250 buffers
top_final_3c,2026-12-23,psv_top,final,4.9,0.0,5.1,0,0,,"tie cell per constant input; groute +9.4; route -36.0; repair (driver sizing for slew, hold pads only where missed) -29.8; ECO: 2 slew buffers behind full adders, 5 registers clocked 1 or 2 stages later, hold pads on their scan inputs"
top_signoff_3d,2026-12-23,psv_top,signoff,12.0,0.0,4.6,0,90,5938.3,build/signoff_top_3d with decks on the layout built at 5e40993: every check passes but drc (90 M6.W.2 markers on the pair straps' 0.76 um M6 pads); figures recorded by a run of the figure checks
top_final_3e,2026-12-23,psv_top,final,2.9,0.0,5.1,0,0,,pair straps 0.6 um and 0.5 um apart with eight-cut stacks; groute -63.5; route -16.8; repair -9.4; ECO clocked 4 total_square registers one stage later and buffered 2 nets behind full adders
top_signoff_3e,2026-12-23,psv_top,signoff,18.3,0.0,4.3,0,0,5870.3,"full run with --record on the final layout (b37204d): every check passes; drc, lvs and record fail only on their pending rows; IR 1.35% VDD and 1.44% VSS"
top_signoff_final,2026-12-23,psv_top,signoff,18.3,0.0,4.3,0,0,5870.3,SIGNOFF PASS (30 checks) on the final layout built at b37204d with drc and lvs; IR 1.35% VDD and 1.44% VSS; drc 0 markers beyond the stock rules on 706 of 3528 windows; figures equal to the recorded ones
release_make_signoff,2026-12-23,both,signoff,18.3,0.0,4.3,0,0,5870.3,make signoff on a clean clone of 0845278: partition and top rebuilt to GDS (top final DEF equal to the signed-off one); SIGNOFF PASS at both levels; own checks pass but targets (partition utilization 54.7% routed)
warp_1p1_tree_a,2026-12-24,psv_warp,cts,-88.4,-2530.5,-137.8,,,,first 1p1 tree (clock pin at the middle of the hub edge; one gate copy per 40 um cluster; 16 branches by bisection; 4 quarters): registers 152 to 403 ps at SS on placed wires; repair after the tree closed setup +6.7 and hold +5.3 at FF
warp_1p1_trial1,2026-12-24,psv_warp,signoff,-0.9,-0.9,4.2,0,0,,sign-off slack and clocks only: mean arrival 218.7 ps at SS; 1 input port end 0.9 ps short; port skew 108 ps at 4 channel registers (limit 55.6); clock slew 158.6 ps at 3 pins at TT; power and gatesim stopped on a gate copy that shared its name with its net
warp_1p1_trial2,2026-12-24,psv_warp,signoff,30.2,0.0,3.6,0,0,4921.2,full sign-off FAIL on clocks (port skew 161.7 ps at 7 of 749 port registers in a pin channel) and electrical (19 data pins up to 444 ps slew behind hold buffers on SRAM write data); mean 211.1 ps SS; clock power 3.705 mW (4.306 in release 1.0); 2200 hold buffers
top_1p1_tree_a,2026-12-24,psv_top,groute,-162.3,-28157.3,-122.1,,,,1p1 top tree on the trial2 partition: partition pins 373 to 461 ps and hub registers 643 to 943 ps (mean 834) at SS on global routes against targets of 230 and 450; not routed further
warp_1p1_trial3,2026-12-24,psv_warp,signoff,,,,0,0,,trial 2 with late gates hung on their quarter and slew repair on extracted wires: slack passed; electrical failed on 45 gate clock pins up to 549 ps slew at SS (limit 320) on the quarters' long wires; the lift was dropped
warp_1p1_trial4,2026-12-24,psv_warp,signoff,34.9,0.0,4.2,0,0,4792.4,second tree design (floorplan regions; channel mouths; gates drive their own flops; no leaf behind a gate): full sign-off passed all but electrical (34 scan enable pins up to 388 ps slew at SS behind kept gates) and record; mean 179.2 ps SS; port skew 40.8 ps; clock power 2.793 mW (4.306 in release 1.0)
warp_1p1_trial5,2026-12-24,psv_warp,signoff,,,,0,0,,trial 4 with the gates free of the tree's dont-touch: full sign-off failed only electrical (30 pins up to 343 ps; the layout tool read 154 ps at the worst pin) and record
top_1p1_trial4,2026-12-24,psv_top,route,-215.5,-13670.4,-6.1,,,,second top tree on the trial 4 partition: routed pins 337.7 to 376.7 ps at SS; strip runs 65 ps for 120 um; routed double-width nets came out at default width; not finished
top_1p1_trial5,2026-12-24,psv_top,route,-64.1,-788.4,14.8,,,,trial 4 with the strip runs held to M6 and M7: routed pins 321.4 to 359.8 ps at SS before the finishing repair; not finished
warp_1p1_trial6,2026-12-24,psv_warp,signoff,51.0,0.0,10.0,0,0,4877.2,trial 5 with the ECO's open-timer slew step (100 drivers sized up): full sign-off passed 28 checks and failed only record (release 1.0's figures); mean 178.8 ps SS; port skew 42.3 ps; clock slew 51.9 ps; clock power 2.794 mW; IR 0.27%
top_1p1_trial6,2026-12-24,psv_top,final,8.6,0.0,8.6,,0,,on partition trial 6's views and release 1.0's top netlist; hub quarters balanced (their routed means had spread from 370 to 560 ps) and output-port chains kept in the finishing repair (feat6_ready -0.8 ps at route; -225 ps with its chain taken out); flow timing only; not signed off
warp_1p1_full1,2026-12-24,psv_warp,signoff,56.0,0.0,3.6,0,0,4806.4,first full 1p1 build from synthesis (ECO hold margin 5 ps): SIGNOFF PASS with hold +3.6 ps at FF on iss_prep_index[2] (release 1.0 +3.9); 71 ECO hold buffers; trial 6's ECO had been run by hand without the layout hook (1018 buffers)
warp_1p1_rel8c585b1,2026-12-24,psv_warp,signoff,56.0,0.0,6.9,0,0,4818.3,release attempt of 8c585b1 (clean clone outside the project folder: lock not applicable): SIGNOFF PASS 27 checks with --record; ECO hold margin 7.9 ps (233 buffers); mean 178.6/137.6/115.2 ps SS/TT/FF; clock power 2.793 mW; hold buffers 1539 (input 449); port skew 42.1 ps; utilization 51.85%
top_1p1_rel8c585b1,2026-12-24,psv_top,signoff,-3.5,,-9.9,,,,"release attempt of 8c585b1: flow +5.2/+8.3 ps; global routes put the west quarter 155 ps late, the stages added elsewhere left the hub mean at 689 ps on extracted wires; sign-off FAILED slack (setup -3.5 ps SS; hold -1.8 ps SS and -9.9 ps FF on 69 ends) and electrical (two hold buffer outputs at 334 ps); run stopped"
top_1p1_trial8,2026-12-24,psv_top,signoff,3.2,,-14.4,,,,quarters balanced on extracted wires only with stages also taken out: flow +2.3/+2.1 ps; sign-off slack and electrical only: hold -14.4 ps at FF on 76 hub ends (column to total sums across quarters); the open timer on the flow's SPEF and on sign-off's reads +2.10 and -14.37 ps on that end
top_1p1_trial9,2026-12-24,psv_top,final,-44.0,-429.7,2.4,,0,,hub quarters on an H along the strip and the routed stages timed on the open layout tool's extraction: quarter means 411 to 448 ps on placed wires with no stage; routed pins 359 to 407 ps and quarters 535 to 593 ps (hub mean 598 ps); setup -44 ps on 24 column-1 sums behind u_warp7's six pin balance stages; sign-off slack check alone read setup -43.75 ps and hold +2.3 ps (flow -44.0 and +2.4); not signed off
warp_1p2_relb021942,2026-12-25,psv_warp,signoff,56.9,0.0,7.7,0,0,4905.3,release run of b021942 (BASE_PLAN=1p2): SIGNOFF PASS 28 checks with --record; 39 spare groups (624 cells); clock power 2.891 mW; SRAM hold buffers 671; utilization 52.13%
top_1p2_relb021942,2026-12-25,psv_top,signoff,17.6,0.0,7.7,0,0,6362.8,release run of b021942: SIGNOFF PASS 29 checks; 45 spare groups (720 cells); clock slew 41.6 ps at TT; clock power 3.308 mW; hand-off stopped at the SDC check's test (mended in aebf56f)
warp_1p2_relfc11338,2026-12-25,psv_warp,signoff,56.9,0.0,7.7,0,0,4905.3,"release run of fc11338 (release 1.2 part): SIGNOFF PASS 28 checks; figures as in the run of b021942"
top_1p2_relfc11338,2026-12-25,psv_top,signoff,17.6,0.0,7.7,0,0,6362.8,"release run of fc11338 (release 1.2 part): SIGNOFF PASS 29 checks; figures as in the run of b021942"
warp_eco1_relfc11338,2026-12-25,psv_warp,eco,57.2,0.0,7.7,0,0,4905.3,release run of fc11338: ECO-1 on spare_36 (6 gates); 18 nets rerouted; 0 cells added or moved; SIGNOFF PASS 30 checks with frozen; masks M2-M5 and V1-V4; 964 setup ends off the new paths fell over 1 ps (up to 67.1 ps)
top_eco1_relfc11338,2026-12-25,psv_top,eco,17.6,0.0,7.7,0,0,6362.8,release run of fc11338: ECO-1 on spare_42 and spare_41 (21 cells); 49 nets rerouted; 0 cells added or moved; SIGNOFF PASS 30 checks with frozen; masks M2-M7 and V1-V6; 43 setup and 5 hold ends off the new paths fell over 1 ps
