run,date_commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth_taps,2026-12-20 4100fdc,dfe_tile,synth,1,0,,,,14755,3970.6,TAPS=3 chosen; estimated slack; uncommitted RTL
synth_taps,2026-12-20 4100fdc,dfe_tile,synth,5,0,,,,11431,3473.6,TAPS=2 trial; estimated slack; uncommitted RTL
synth_top,2026-12-20 4100fdc,hoiho_dfe,synth,4,0,,,,10404,2257.1,tile as black box; estimated slack; uncommitted RTL
place_first,2026-12-20 f7e8c09,dfe_tile,place,44.6,0,,,,15769,2836.3,ideal clocks; slow corner
place_first,2026-12-20 f7e8c09,hoiho_dfe,place,211.6,0,,,,13984,2347.1,ideal clocks; slow corner; tiles as placed views
tile_route_first,2026-12-20 95584b9,dfe_tile,grt,17.4,0,10.7,0,,,,estimated on global routes; detailed route stopped: 521 memory pins off M4 tracks; uncommitted flow
tile_route_first,2026-12-20 95584b9,dfe_tile,final,37.4,0,10.1,0,0,,,memory on M4 tracks; extracted; shift hold +10.1; uncommitted flow
tile_clock_slew,2026-12-20 95584b9,dfe_tile,final,45.2,0,9.4,0,0,,,sign-off figures; clock slew 71.3 ps at typical on the memory's leaf; clocks FAIL
tile_clock_slew,2026-12-20 95584b9,dfe_tile,final,45.1,0,9.2,0,0,18292,3073.5,sign-off figures; memory on its own clock buffer; clock slew 29.7 ps; slack electrical clocks PASS
top_grt_first,2026-12-20 95584b9,hoiho_dfe,grt,-255.0,-7322.3,-2.5,0,,,,noise buffering on: 3878 buffers at repair; worst setup during repair; check_setup lists unused cfg_wdata[15:12]
top_grt_first,2026-12-20 95584b9,hoiho_dfe,grt,31.6,0,-0.8,0,,,,noise buffering off: 2 buffers; before repair; on placed-tile views of that time
top_route_first,2026-12-20 95584b9,hoiho_dfe,final,118.2,0,10.0,0,26,,,26 VDD-VSS spacing markers on M8 M9; shift hold -37.1 slow -22.6 fast
top_route_first,2026-12-20 95584b9,hoiho_dfe,final,117.0,0,10.3,0,0,16345,2536.9,1.0 um strap spacing; shift_hold stage; shift hold +8.1 fast; sign-off electrical FAIL on cfg_wdata[10]
top_port_buffers,2026-12-20 95584b9,dfe_tile,final,33.6,0,10.1,0,0,18244,3076.9,port buffers kept; sign-off setup +42.4 hold +9.7; slack electrical clocks PASS; routed netlist equivalent
top_port_buffers,2026-12-20 95584b9,hoiho_dfe,final,86.2,0,9.3,0,0,16603,2558.6,port buffers kept; shift hold +8.5; sign-off setup +97.7 hold +9.1; slack electrical clocks PASS
mutants_first,2026-12-20 197a389,hoiho_dfe,mutants,,,,,,,,29 of 30 and 16 of 20 caught; survivors 28 97 99 104 109 not reachable at the ports; uncommitted bench
mutants_first,2026-12-20 197a389,dfe_tile,mutants,,,,,,,,27 of 30 and 20 of 20 caught; survivors 5 20 27 not reachable through the top; uncommitted bench
signoff_top_first,2026-12-20 1427302,hoiho_dfe,signoff,97.7,0,9.1,0,0,16603,2558.6,run 1: structure crossings equiv ir FAIL
signoff_top_first,2026-12-20 1c7efc4,hoiho_dfe,signoff,,0,-2.7,0,0,,,run 2: shift hold -2.7 ps at FF; ir VDD 2.04%; crossings unlisted
signoff_top_first,2026-12-20 30ee82c,hoiho_dfe,signoff,124.4,0,8.6,0,0,16140,2530.1,run 3: SIGNOFF PASS with 29 checks
mutants_kept,2026-12-20 b8d6e82,hoiho_dfe,bench,,,,,,,,16 of 16 bench items; at most 12 blocks in flight (run output); 0 of 3566 tile starts during a fetch (checker outside the project)
clean_signoff,2026-12-20 b8d6e82,dfe_tile,signoff,42.4,0,9.7,0,0,18244,3076.9,make signoff from an empty build folder: SIGNOFF PASS (29 checks); same layout as before
clean_signoff,2026-12-20 b8d6e82,hoiho_dfe,signoff,124.4,0,8.6,0,0,16140,2530.1,make signoff from an empty build folder: SIGNOFF PASS (30 checks); project checks pass; drop 1.979%
top_drop_margin,2026-12-20 b8d6e82,hoiho_dfe,ir,,,,,,,,M8 and M9 every 12.5 um a net: drop VDD 1.98% to 1.44% and VSS 1.74% to 1.25%; trial layout
release_1_0,2026-12-21 f70a82a,dfe_tile,signoff,42.4,0,9.7,0,0,18244,3076.9,make signoff from an empty build folder: SIGNOFF PASS (28 checks); leakage 0.1411 mW
release_1_0,2026-12-21 f70a82a,dfe_tile_eco,signoff,24.7,0,9.7,0,0,18244,3076.9,SIGNOFF PASS (30 checks); 2015 cells swapped; leakage 0.1342 mW; RVT 91.8%
release_1_0,2026-12-21 f70a82a,hoiho_dfe,signoff,124.6,0,8.9,0,0,16117,2534.4,SIGNOFF PASS (29 checks); drop VDD 1.441% VSS 1.251%; leakage 0.2626 mW
release_1_0,2026-12-21 f70a82a,hoiho_dfe_eco,signoff,85.1,0,8.9,0,0,16117,2534.4,SIGNOFF PASS (31 checks); 196 cells swapped; leakage 0.2619 mW; flat setup +20.0 hold +7.4
release_1_0_1,2026-12-21 1a0bddb,dfe_tile,signoff,42.4,0,9.7,0,0,18244,3076.9,make signoff from an empty build folder: SIGNOFF PASS (28 checks); layouts equal to release 1.0
release_1_0_1,2026-12-21 1a0bddb,dfe_tile_eco,signoff,24.7,0,9.7,0,0,18244,3076.9,SIGNOFF PASS (30 checks); rebuilt views with the new first line equal to views/
release_1_0_1,2026-12-21 1a0bddb,hoiho_dfe,signoff,124.6,0,8.9,0,0,16117,2534.4,SIGNOFF PASS (29 checks); same figures as release 1.0
release_1_0_1,2026-12-21 1a0bddb,hoiho_dfe_eco,signoff,85.1,0,8.9,0,0,16117,2534.4,SIGNOFF PASS (31 checks); hand-off SDC check: 3990 port slacks equal
drc_draws,2026-12-21 8412017,dfe_tile_eco,drc,,,,,0,,,default draw and seeds 2 to 6: 62 of 81 windows judged (76.5%); no marker
drc_draws,2026-12-21 8412017,hoiho_dfe_eco,drc,,,,,0,,,default draw and seeds 2 3 6: 376 of 924 windows judged (40.7%); no marker
drc_windows,2026-12-21 65c94d6,dfe_tile_eco,drc,,,,,0,,,ten whole draws on seeds ranked by 60 stopped runs: 74 of 81 windows judged (91.4%); no marker
drc_windows,2026-12-21 65c94d6,hoiho_dfe_eco,drc,,,,,0,,,fifteen whole draws on seeds ranked by 40 stopped runs: 761 of 924 windows judged (82.4%); no marker; six more ranked to reach 90.6%
drc_windows,2026-12-21 3236a87,hoiho_dfe_eco,drc,,,,,0,,,six further whole draws (seeds 12 38 9 20 27 32) counted with the record of fifteen: 837 of 924 windows judged (90.6%); no marker
release_1_0_1_repeat,2026-12-21 ad30fc8,all,signoff,,,,,0,,,fresh clone: make -j3 signoff SIGNOFF PASS at all four configurations (lock n/a outside the project folder) and make release passed; hand-off file hashes equal to release 1.0.1
grade_1100_first,2026-12-22 b163b3d,dfe_tile_1100,grt,26.2,0,10.3,,,18565,3124.9,1.1 GHz grade with the 1.0 flow; pins placed from its own netlist; tile sign-off setup +42.1 ps hold +7.4 ps; discarded for the pins
grade_1100_first,2026-12-22 b163b3d,hoiho_dfe_1100,grt,15.3,0,11.8,,,16432,2530.7,worst path dec_ready into the reorder; pins placed from its own netlist; discarded for the pins
grade_1100_closing,2026-12-22 4bd0618,dfe_tile_1100,grt,18.1,0,10.0,,,18765,3132.0,pins of release 1.0; sign-off setup +25.5 ps hold +7.6 ps; ECO +23.2 ps and 0.1357 mW
grade_1100_closing,2026-12-22 4bd0618,hoiho_dfe_1100,grt,30.8,0,11.3,,,16468,2547.4,pins of release 1.0; sign-off without DRC setup +42.1 ps hold +9.5 ps; ECO +21.5 ps and 0.2623 mW
drc_windows_1100,2026-12-22 4bd0618,dfe_tile_1100_eco,drc,,,,,0,,,twelve whole draws and the release run's default draw: 75 of 81 windows judged (92.6%); no marker
drc_windows_1100,2026-12-22 4bd0618,hoiho_dfe_1100_eco,drc,,,,,0,,,nineteen whole draws and the release run's default draw: 827 of 924 windows judged (89.5%); no marker; five windows short of 90%
release_1_1,2026-12-22 69a8114,all,signoff,,,,,0,,,make -j3 signoff: SIGNOFF PASS at all eight configurations in 6404 s; make release: PASS at the four ECO configurations in 2933 s; 1.0 hand-off hashes equal to 1.0.1
ci_1_1,2026-12-22 69a8114,all,ci,,,,,,,,fresh clone: bash .ci/run stopped at check-floorplan-top (settings sourced without a build folder)
ci_1_1,2026-12-22 b9f2a16,all,ci,,,,,,,,fresh clone with an empty home folder: bash .ci/run passed in 1265 s beside the release run
drc_windows_1100,2026-12-22 deffc13,hoiho_dfe_1100_eco,drc,,,,,0,,,seeds 5 25 18 13 23 added on the same GDS (sha256 19f4596c...): 861 of 924 windows judged (93.2%) in twenty-five draws; no marker
ci_1_1,2026-12-22 54f30e6,all,ci,,,,,,,,fresh clone with an empty home folder: bash .ci/run passed in 1002 s
leakage_goals_1_2,2026-12-22 50d0785,dfe_tile,signoff,,,,,,,,power check of the closed layout: leakage 0.14170 mW; ECO estimate 0.14040 to 0.13386 mW; goal 0.1355 mW
leakage_goals_1_2,2026-12-22 50d0785,hoiho_dfe,signoff,,,,,,,,power check of the closed layout: leakage 0.26230 mW; ECO estimate 0.26182 to 0.26179 mW; goal 0.2625 mW
leakage_goals_1_2,2026-12-22 50d0785,dfe_tile_1100,signoff,,,,,,,,power check of the closed layout: leakage 0.13847 mW; ECO estimate 0.13764 to 0.13543 mW; goal 0.1365 mW
leakage_goals_1_2,2026-12-22 50d0785,hoiho_dfe_1100,signoff,,,,,,,,power check of the closed layout: leakage 0.27101 mW; ECO estimate 0.27017 to 0.26198 mW; goal 0.2630 mW
release_1_2,2026-12-22 75bf4c1,dfe_tile,signoff,43.8,,7.7,,0,18728,,closed; SIGNOFF PASS; leakage 0.14170 mW
release_1_2,2026-12-22 75bf4c1,dfe_tile_eco,signoff,25.0,,7.7,,0,18728,,leakage ECO; SIGNOFF PASS; leakage 0.13430 mW; 2219 cells swapped
release_1_2,2026-12-22 75bf4c1,hoiho_dfe,signoff,134.4,,10.4,,0,16970,,closed; SIGNOFF PASS; leakage 0.26230 mW
release_1_2,2026-12-22 75bf4c1,hoiho_dfe_eco,signoff,118.3,,10.4,,0,16970,,leakage ECO; SIGNOFF PASS; leakage 0.26225 mW; 19 cells swapped
release_1_2,2026-12-22 75bf4c1,hoiho_dfe_metal,signoff,118.3,,10.4,,0,16970,,metal revision 1; SIGNOFF PASS; 11 spares wired; 355 nets rerouted; frozen 13 items 0 changes
release_1_2,2026-12-22 75bf4c1,dfe_tile_1100,signoff,24.2,,7.6,,0,19394,,closed; SIGNOFF PASS; leakage 0.13847 mW
release_1_2,2026-12-22 75bf4c1,dfe_tile_1100_eco,signoff,22.9,,7.6,,0,19394,,leakage ECO; SIGNOFF PASS; leakage 0.13596 mW; 1735 cells swapped
release_1_2,2026-12-22 75bf4c1,hoiho_dfe_1100,signoff,64.4,,3.6,,0,16782,,closed; SIGNOFF PASS; leakage 0.27101 mW
release_1_2,2026-12-22 75bf4c1,hoiho_dfe_1100_eco,signoff,13.9,,4.1,,0,16782,,leakage ECO; SIGNOFF PASS; leakage 0.26253 mW; 1456 cells swapped
release_1_2,2026-12-22 75bf4c1,hoiho_dfe_1100_metal,signoff,13.7,,4.1,,0,16782,,metal revision 1; SIGNOFF PASS; 13 spares wired; 189 nets rerouted; frozen 13 items 0 changes
release_1_2,2026-12-22 75bf4c1,all,signoff,,,,,0,,,make -j3 signoff from an empty build folder: SIGNOFF PASS at all ten configurations and every project check in 12761 s
drc_windows_1_2,2026-12-22 dccee35,dfe_tile_eco,drc,,,,,0,,,seeds 17 18 on the release GDS (sha256 9719c54c...) rebuilt byte for byte: 73 of 81 windows judged (90.1%) in ten draws; no marker
drc_windows_1_2,2026-12-22 dccee35,dfe_tile_1100_eco,drc,,,,,0,,,seeds 17 18 22 on the release GDS (sha256 2482bafd...) rebuilt byte for byte: 73 of 81 windows judged (90.1%) in eleven draws; no marker
floorplan_tile_1_2,2026-12-22 dccee35,dfe_tile,place,,,,,,,,check_floorplan on the release layouts rebuilt byte for byte: PASS both grades; 288 spares in 16 groups 30.79 um2 1.09% (1.0 GHz) 1.08% (1.1 GHz); on the ECO DEF 1.00% and 0.98%
release_1_2_metal_bars,2026-12-22 18d257e,hoiho_dfe_1100_metal,signoff,13.7,,4.1,,0,,,make release-metal GRADE=1100 on rebuilt layouts: SIGNOFF FAIL in 1079 s; the patched copies and the revision's netlist were missing (release-metal did not build them); layout checks passed and the default DRC draw ran whole (185 of 924 windows)
release_1_2_metal_bars,2026-12-22 dccee35,dfe_tile_1100_eco,signoff,22.9,,7.6,,0,19394,,signed off again on the rebuilt release layouts for the top's bars: SIGNOFF PASS 31 passed in 791 s; record 20 of 20
release_1_2_metal_bars,2026-12-22 5e765fc,hoiho_dfe_1100_metal,signoff,13.7,,4.1,,0,16782,,make release-metal GRADE=1100 on the rebuilt release layouts: SIGNOFF PASS 32 passed in 1743 s; record 21 of 21; all six release bars passed
flat_timing_1_2,2026-12-22 77ff106,hoiho_dfe,flat,20.0,0,8.4,,,,,check-flat-timing on the rebuilt release layouts: closed / leakage ECO / metal setup +36.6 / +20.0 / +20.0 ps hold +8.3 / +8.4 / +8.4 ps; PASS
flat_timing_1_2,2026-12-22 77ff106,hoiho_dfe_1100,flat,18.5,0,3.8,,,,,check-flat-timing on the rebuilt release layouts: closed / leakage ECO / metal setup +18.8 / +18.5 / +18.5 ps hold +4.6 / +3.8 / +7.5 ps; PASS
drc_windows_1_2,2026-12-22 d5072f4,hoiho_dfe_1100_metal,drc,,,,,0,,,22 whole draws on the release GDS (sha256 5df42cd1...) rebuilt byte for byte: 844 of 924 windows judged (91.3%) and all 69 windows of ECO-changed nets; no marker
drc_windows_1_2,2026-12-22 13a9c31,hoiho_dfe_metal,drc,,,,,0,,,20 whole draws on the release GDS (sha256 857269f6...) rebuilt byte for byte: 836 of 924 windows judged (90.5%) and all 69 windows of ECO-changed nets; no marker; a draw of seed 25 stopped unfinished and not counted
compact_floorplan,2026-12-23 8a064a8,dfe_tile_compact,route,17.2,0,9.2,0,0,18504,6543.5,70% start (69.5% after rounding); placed 71.6% routed 75.6%; leakage ECO +18.0/+9.2 ps
compact_floorplan,2026-12-23 8a064a8,hoiho_dfe_compact,floorplan,,,,,,,,24.30 um spine: pin placement failed (PPL-0111: 254 slots for 258 smp_ pins)
compact_floorplan,2026-12-23 8a064a8,hoiho_dfe_compact,route,103.9,0,12.0,0,0,18406,72176.8,24.84 um spine from the pins alone; routed; replaced as the wire count without straps does not hold
compact_floorplan,2026-12-23 2262d88,hoiho_dfe_compact,route,105.5,0,9.9,0,0,17320,72383.1,25.38 um spine from wires with the M6 straps taken off; routed; chosen; leakage ECO +109.4/+9.9 ps
compact_top_drop,2026-12-23 2262d88,hoiho_dfe_compact,signoff,,,,0,0,,72383.1,release grid: IR fails VDD 2.34% VSS 2.80% at the reorder memories
compact_top_drop,2026-12-23 9e73f3d,hoiho_dfe_compact,ir,,,,0,,,72383.1,bump map trials only (east columns; VDD rows at 53 or 28 um): VSS 2.31/2.14/2.29%; not candidates
compact_top_drop,2026-12-23 9e73f3d,hoiho_dfe_compact,route,,,,3,0,,72383.1,M7 pair over the memories: VSS 2.06%
compact_top_drop,2026-12-23 9e73f3d,hoiho_dfe_compact,route,,,,1,0,,72383.1,memories' own M7 straps 2.7 um pitch: VSS 2.21%
compact_top_drop,2026-12-23 9e73f3d,hoiho_dfe_compact,route,,,,1,0,,72383.1,M8 M9 2 um on 6.25 um: VDD 1.53% VSS 1.86%
compact_top_drop,2026-12-23 9e73f3d,hoiho_dfe_compact,route,106.7,0,10.6,0,0,17401,72383.1,M7 pair over the memories and M8 M9 2 um on 6.25 um: VDD 0.71% VSS 0.83%; chosen
metal_eco_nets,2026-12-23 9e73f3d,hoiho_dfe_metal,metal,,,,,0,,,attempt 1 (trial of the release script with other nets FIXED): 35 nets with new shapes (355 before) and no other; M1 to M7 and V1 to V6 still change; closed on the 2nd call
metal_eco_nets,2026-12-23 9e73f3d,hoiho_dfe_metal,metal,,,,,3,,,attempt 3 (trial with top routing layer M4): only M1 to M4 and V1 to V3 change but 3 violations left after four calls (short to a clock net; dangling VIA45); dropped
metal_eco_nets,2026-12-23 51f07fd,hoiho_dfe_metal,metal,118.3,,10.4,,0,,,attempt 2: touched nets keep their wires; 35 nets with new shapes and no other; M1 to M5 and V1 to V4 change (V5 M6 V6 M7 kept); closed on the 3rd call; --only frozen slack electrical PASS
metal_eco_nets,2026-12-23 51f07fd,hoiho_dfe_1100_metal,metal,13.9,,4.9,,0,,,attempt 2 with x1 nets over 70 um on M2-M4: 42 nets with new shapes (189 before) of which net3201 gave way; M1 to M6 and V1 to V5 change (V6 M7 kept); closed on the 4th call; --only frozen slack electrical PASS
drc_windows_1_3,2026-12-23 39fc1ae,dfe_tile_compact_eco,drc,,,,,0,,6543.5,27 whole draws on the compact ECO tile (sha256 f15fb552...): 73 of 81 windows judged (90.1%); no marker
drc_windows_1_3,2026-12-23 39fc1ae,hoiho_dfe_compact_eco,drc,,,,,0,,72383.1,14 whole draws on the compact ECO top: 523 of 741 windows judged (70.6%); open; no marker
