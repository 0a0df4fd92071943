run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,layout_area_um2
grid_rails,1675582,pdn (failed),,,,,,,
place_no_repair,1675582,detailed placement,-2.48,-2549.59,-0.35,0.0955,,,2388210
place_repair,f00efbd,detailed placement,0.20,0.00,-0.34,0.0955,,,2407976
place_head,54d51eb,detailed placement,0.30,0.00,-0.49,0.0953,,,2414527
cts_head,03257d4,clock tree,0.24,0.00,0.10,,,,2507608
route_head,03257d4,global route (stopped),-2.57,-65.93,0.08,575,,,
cts_head_reset,6a53eb6,clock tree,0.17,0.00,0.10,,,,2507644
route_head_reset,6a53eb6,global route (stopped),-1.56,-123.89,0.08,670,,,2521749
cts_head_hold,161a68f,clock tree,0.25,0.00,0.05,,,,2474969
route_head_hold,161a68f,global route (stopped),-1.29,-61.43,0.01,548,,,2501348
cts_head_leaves,0d07689,clock tree,0.24,0.00,0.05,,,,2475234
route_head_leaves,0d07689,global route (stopped),-2.42,-50.36,0.07,629,,,2502210
cts_fences15,9bdc7d9,clock tree (trial fences of 15 um),0.30,0.00,0.05,,,,2477600
route_fences15,9bdc7d9,final (trial fences of 15 um),0.23,0.00,0.09,2,0,,2497740
equiv_full,54d51eb,equivalence (no verdict),,,,,,,
place_outline_fences,e2b99fc,detailed placement,0.39,0.00,-0.63,0.0968,,,2320224
checks_head,0152459,final (route gate lifted at 2 gcells),0.300,0.00,0.102,2,0,,2411470
equiv_paired,ed114dc,equivalence (pass),,,,,,,
signoff_full,65631c2,sign-off (whole; SIGNOFF PASS),0.419,0.00,0.091,0,0,,2402816
unit_size,eaf3eac,synthesis with units kept,,,,,,,1991086
reset_random,54212ef,bench design bench coverage mutants (pass),,,,,,,
scan_by_gate,a16d5c5 with scan order edits,scan stitch (failed: a chain had no flop with a reset to end on),,,,,,,
pin_rows,a16d5c5 with scan order and slew edits,global route (failed: 3 gcells over),0.419,0.00,0.050,3,,,2366858
sig_b,b9af169,sign-off timing group (electrical failed: 3 pins over capacitance),0.141,0.00,0.055,0,0,,
sig_c,f842d73,sign-off timing group (pass),0.241,0.00,0.058,0,0,,
slew_fail_demo,8394fb9,clock slew check at 0.15 ns limit (failed as it must),,,,,,,
trial3_libs_rc,f57a9eb,sign-off timing group on a trial layout with the sign-off's libraries (pass),0.590,0.00,0.063,0,0,,
signoff_interim,8394fb9,sign-off (whole; SIGNOFF PASS; own clock tree check failed: band SRAM 0.739 ns ahead),0.241,0.00,0.058,0,0,1753600,
signoff_closure,1021752,sign-off (whole; SIGNOFF PASS; own checks pass),0.382,0.00,0.067,0,0,1744602,
handoff_closure,1021752,hand-off views and read-back (pass),0.382,0.00,0.067,,,,
slew_fail_demo_closure,1021752,clock slew check at 0.15 ns limit (failed as it must),,,,,,,
release_check,a1299cd,clean clone make signoff handoff handoff-check (SIGNOFF PASS; all checks pass),0.382,0.00,0.067,0,0,1744602,
capture_first,fbc4759,sign-off timing group on the release 1.0 layout with the capture mode (pass),0.382,0.00,0.067,,,,
capture_probe,fbc4759,capture constraints read over the functional ones in one layout session (functional hold 0.077 ns after the round trip; not used),,,,,,,
capture_scenes,fbc4759,capture mode in scenes of its own beside the functional ones in one layout session (functional slacks unchanged),0.502,0.00,0.053,,,,
library_first,3f0ca67,synthesis on the sign-off's libraries to GDS and whole sign-off (SIGNOFF PASS; own clock slew check failed: 2 pins over 0.200 ns at slow),0.326,0.00,0.033,0,0,1746322,
equiv_release11,3f0ca67,equivalence of the stitched netlist with the RTL (pass),,,,,,,
gate_centre,7306f7a,clock gates at their registers: layout and sign-off timing group (pass),0.335,0.00,0.041,0,0,,
signoff_release11,7306f7a,sign-off (whole; SIGNOFF PASS; own checks pass),0.335,0.00,0.041,0,0,1748049,
capture_hold,7306f7a,capture hold paths against the functional mode (0 capture-only paths),,,,,,,
power_first,d684bff,sign-off power and drop at three corners on the release 1.0 layout (pass),,,,,,,
shift_estimate,35b287a,scan shift power estimated by the layout tool (42.92 mW; superseded),,,,,,,
shift_refused,23b6624,sign-off power in the shift mode on the functional workload (refused: clocks faster than 40 ns),,,,,,,
power_corners,7306f7a,sign-off power and drop at three corners (pass),,,,,,,
shift_power,675e30f,sign-off power and drop in the shift mode on the scan shift run (pass),,,,,,,
handoff_models,a3ac09c,hand-off views with test-mode models and read-back on the release 1.0 layout (failed: shift res_ready 28.5 ps pessimistic),,,,,,,
handoff_release11,7306f7a,hand-off views and read-back (pass with the res_ready allowance),0.335,0.00,0.041,,,,
ci_release11,7b084d5,CI on a clean clone (3 passed; 0 failed),,,,,,,
release_check_11,7b084d5,clean clone make signoff handoff handoff-check (SIGNOFF PASS; all checks pass),0.335,0.00,0.041,0,0,1748049,
eco1_place_trial,06e84d1,ECO place on the working copy: 12 x 8 um fill windows and a chain trace through buffers only (failed: moves up to 556 um; a chain of 22 flops),,,,,,,
eco1_unrouted,368d1f6,ECO layout: sign-off partial (failed: parasitics; 51 new nets left unrouted by the incremental router),,,,0,0,,
eco1_brackets,368d1f6,ECO layout with the new nets routed: sign-off partial on the working copy (failed: parasitics; 51 nets unannotated; bracketed register names),,,,0,0,,
eco1_hop_delays,dc1da33,delay cells on the new scan hops on the working copy (dropped: the hold figure came from unannotated nets),,,,,,,
eco1_first,dc1da33,ECO 1 layout (115 cells added; 2 removed; 0 moved; 219 nets rerouted; 0 router and antenna violations),0.335,0.00,0.041,0,0,1750002,
eco1_equiv,dc1da33,own equivalence of the ECO netlist with release 1.1 (equivalent; one gate changed: not equivalent),,,,,,,
eco1_fault,1ef08d9,seed_source run on the DR-12 fault copy (bench fails as required),,,,,,,
ci_eco1,1ef08d9,ECO lock design bench coverage mutants (pass; 3.3 min),,,,,,,
signoff_release12,dc1da33,sign-off of the ECO 1 layout (whole; SIGNOFF PASS; own checks and proof pass),0.335,0.00,0.041,0,0,1750002,
base_config,dc1da33,release 1.1 layout with the shared configuration: lock design crossings slack clocks sdc constrained exceptions (pass; 50 figures equal to signoff_release11),0.335,0.00,0.041,,,,
power_corners_12,dc1da33,sign-off power and drop at three corners on the ECO layout (pass),,,,,,,
shift_power_12,dc1da33,sign-off power and drop in the shift mode on the ECO layout (pass),,,,,,,
handoff_release12,dc1da33,hand-off views and read-back of the ECO layout (pass with the res_ready allowance),0.335,0.00,0.041,,,,
release_check_12_first,28a98c2,clean clone make signoff handoff handoff-check (failed at once: no rule for the release 1.1 database),,,,,,,
ci_release12,6e2d1c2,CI on a clean clone (4 passed; 0 failed; 14 min),,,,,,,
release_check_12,6e2d1c2,clean clone make signoff handoff handoff-check (SIGNOFF PASS; proof and all checks pass; 85 min),0.335,0.00,0.041,0,0,1750002,
bench_fold,4ee4bbc,sign-off lock design bench coverage mutants on the block's own sources (pass; 29 of 30 and 19 of 20 mutants),,,,,,,
eco_steps,409f300,generic change steps on the inputs of ECO 1 (cones and route as ECO 1; proof equivalent and not on its fault copy),,,,,,,
spares_first,d0b6e81,first layout of release 2.0 with 112 spare clusters (routed; 0 router violations),0.233,0.000,0.016,0,0,,
spares_first_timing,d0b6e81,sign-off timing groups on spares_first (failed: setup func slow -0.038 ns on one path),-0.038,,,,,,
spares_seam,d0b6e81,spare grids' seam closed: 113 clusters; spare check max distance 167.5 um (pass),,,,,,,
corner_capacitance_scenes,9920877,routed repair on scaled SPEF read into the functional scenes only (failed: capture scenes without parasitics; 300 hold buffers),-0.354,,0.050,,,,
corner_capacitance,9920877,routed repair on the slow and fast corner capacitance; sign-off timing groups (pass),0.083,0.000,0.052,0,0,,
frozen_release12,8e6c621,one-time frozen ports pins pin_order outline against release 1.2's final DEF (pass; 0 changes each),,,,,,,
ci_spares,9f1d58d,CI on a clean clone with empty HOME (3 passed; 0 failed; 7.4 min),,,,,,,
signoff_release20,8e6c621,whole sign-off of the new base with spares and own checks (SIGNOFF PASS 31; every own check passes; 60 min),0.098,0.000,0.040,0,0,1789492,
power_corners_20,8e6c621,sign-off power and drop at three corners on the new base (pass; 64.29 / 76.42 / 93.70 mW),,,,,,,
shift_power_20,8e6c621,sign-off power and drop in the shift mode on the new base (pass; 54.38 mW),,,,,,,
handoff_release20_first,8e6c621,hand-off views and read-back of the new base (failed: res_ready model setup 16.2 ps pessimistic in func and capture),0.098,0.000,0.040,,,,
handoff_release20,8e6c621,hand-off read-back of the new base with the res_ready allowance in every mode (pass),0.098,0.000,0.040,,,,
spare_checks,91c7320,spare check on bad DEF copies and pin table fault (each copy fails with its reason; clean copy passes),,,,,,,
equiv_spares,3a3781f,proof of a trial stitch with 1914 spares taken out (EQUIVALENT) and its copy with a spare on a register (refused),,,,,,,
ci_release20,decc6cd,CI on a clean clone of the release commit with empty HOME (3 passed; 0 failed; 8.6 min),,,,,,,
release_check_20,decc6cd,clean clone make signoff handoff handoff-check (SIGNOFF PASS 31; all own checks and the read-back pass; 91 min; figures unchanged),0.098,0.000,0.040,0,0,1789492,
eco2_map_first,9617eb1,ECO 2 mapping on release 2.0 (stopped: a signal with no room on its copies; old beat bits 25 to 27 on Metal5; a 4-input term),,,,,,,
eco2_route_held,9fd0c5f,ECO 2 route with every other wire held (failed: 10 router violations; 5 shorts and 5 spacings when spliced; extraction refused),,,,,10,,
eco2_route_branches,9fd0c5f,ECO 2 route with branches on nets that only gain pins (failed: 7 violations at three spare muxes),,,,,7,,
eco2_antenna,9fd0c5f,ECO 2 finish (2 antenna nets on Metal3 bridged on Metal4; 0 left),,,,,0,,
eco2_probe,9fd0c5f,ECO 2 partial sign-off (failed parasitics: a branch on a router patch left _009198_ open; the rest passed),0.098,0.000,0.040,,0,1789492,
signoff_release21,df6f683,make signoff of ECO 2 (SIGNOFF PASS 32; frozen 0 changes; 70 nets rerouted; all own checks pass),0.098,0.000,0.040,0,0,1789492,
power_corners_21,df6f683,sign-off power and drop at three corners on ECO 2 (pass; 64.29 / 76.41 / 93.69 mW),,,,,,,
shift_power_21,df6f683,sign-off power and drop in the shift mode on ECO 2 (pass; 54.40 mW),,,,,,,
eco2_checks,df6f683,bad inputs for the spare check with a map and the change proof (each fails or is refused; clean inputs pass),,,,,,,
ci_eco2,658c375,CI on a clean clone with empty HOME with ECO 2's bench (4 passed; 0 failed; 7.6 min),,,,,,,
handoff_release21_first,df6f683,hand-off views and read-back of ECO 2 during its sign-off (failed: the sign-off's report was not written yet; models and layout passed),0.098,0.000,0.040,,,,
handoff_release21,df6f683,hand-off read-back of ECO 2 after its sign-off (pass),0.098,0.000,0.040,,,,
ci_release21,e781766,CI on a clean clone of the release commit with HOME unset (4 passed; 0 failed; 6.6 min),,,,,,,
release_check_21,e781766,clean clone make signoff handoff handoff-check (SIGNOFF PASS 32; all own checks and the read-back pass; 97 min; figures unchanged),0.098,0.000,0.040,0,0,1789492,
ci_item1,f9537f6,CI on a clean clone with HOME unset after ECO 2 was folded into the sources (3 passed; 0 failed; 9.0 min),,,,,,,
power_breakdown_21,ce04be0,sign-off power and drop of release 2.1's layout for the breakdown (pass; 76.41 mW),,,,,,,
monitor_release21,cd6c91d,activity monitor's runs on release 2.1's RTL (failed as it must: 11 of 12 runs break the window rule),,,,,,,
base30_first,422730c,new base with ECO 2 in the RTL and the 1.0 ns transition limit (failed: global route 1 gcell over capacity),,,,1,,,
lever_base30,422730c,trial layout of the new base (1 gcell over capacity allowed) and sign-off power (75.95 mW),,,,1,,,
lever_capture,c160ade,trial layout with the capture per window set and sign-off power (75.13 mW; kept),,,,0,,,
lever_window,45d3301,trial layout with no read of a dropped word and sign-off power (72.32 mW; kept),,,,0,,,
lever_registers,0733233,trial layout with registers gated on their writes and sign-off power (70.51 mW; kept),,,,0,,,
lever_interp,1bace81,trial layout with the interpolator's wide-pass gates and sign-off power (68.22 mW; kept; slack and electrical pass),0.344,0.000,0.022,0,,,
lever_peek,1bace81,trial layout with the RTL of 1bace81 and the load ports' header fields gated (not committed) and sign-off power (68.59 mW; not kept),,,,0,,,
lever_recover,10b8326,trial layout of lever_peek's RTL with RECOVER_POWER_PERCENT=100 and sign-off power (68.69 mW; not kept),,,,0,,,
lever_spares,7cdc491,trial layout with the spare flops' clock gates and sign-off power (66.55 mW; kept; slack and electrical pass),0.481,0.000,0.048,0,,,
ci_spares_first,b5c2f0d,CI on a clean clone with HOME unset (failed: the placed stage's constraint check counted 226 unclocked spare flop pins and 261 endpoints after them; 3 passed; 1 failed),,,,,,,
ci_item3,1a080ac,CI on a clean clone with HOME unset with the levers and the spare gates and the monitor runs (4 passed; 0 failed; 10.1 min),,,,,,,
signoff_release30_first,1a080ac,whole sign-off of release 3.0's first layout (SIGNOFF PASS 31; own clock slew check failed: 2 pins of a gated tree at 0.205 ns over 0.20 at slow; other own checks pass; 74 min),0.481,0.000,0.048,0,0,1819009,
signoff_release30,4beae66,sign-off slack and electrical and clock checks of the release 3.0 layout with the clock-path slew repair (pass; own checks pass),0.480,0.000,0.047,0,,1819201,
power_corners_30,4beae66,sign-off power and drop at three corners on release 3.0 (pass; 56.01 / 66.60 / 81.74 mW),,,,,,,
shift_power_30,4beae66,sign-off power and drop in the shift mode on release 3.0 (pass; 54.06 mW),,,,,,,
ci_release30,169ed76,CI on a clean clone of the release commit with HOME unset (4 passed; 0 failed; 10.5 min),,,,,,,
handoff_release30_first,4beae66,hand-off views and read-back of release 3.0 (failed: models pessimistic on cmd_valid hold by 24.2 ps and res_ready setup in shift by 37.9 ps; func res_ready allowance stale),0.480,0.000,0.047,,,,
handoff_release30,4beae66,hand-off read-back of release 3.0 with the cmd_valid and shift res_ready allowances (pass; 22 min),0.480,0.000,0.047,,,,
release_check_30a,169ed76,clean clone make signoff handoff handoff-check of the first release commit (SIGNOFF PASS 31; every own check passed; power corners equal; stopped in handoff-check after the in-tree read-back failed on the models' allowances),0.480,0.000,0.047,0,0,,
release_check_30b,8554130,clean clone of the release commit make signoff handoff handoff-check (failed: the sign-off command was killed by the memory limit; every own check passed; views and read-back then passed against release_check_30a's sign-off in 24 min),0.480,0.000,0.047,,,,
ci_release30,959006f,CI on a clean clone of the record commit with HOME unset (4 passed; 0 failed; 7.3 min),,,,,,,
handoff_r30,fcf9c41,hand-off views and read-back of release 3.0's layout at 7.142 ns with the new SDC generator and without the views hook (pass with the four allowances; models equal release 3.0's; cmd_valid hold 24.2 ps and shift res_ready setup 37.9 ps pessimistic; 15 min),0.480,0.000,0.047,,,,
handoff_r30_fix,fcf9c41,the same with each gate input timed alone in the model sessions and no allowance (pass; every port within 2.7 ps; cmd_valid and res_ready within 0.5 ps; 15 min),0.480,0.000,0.047,,,,
handoff_r30_625,fcf9c41,hand-off views of release 3.0's layout at the default 6.25 ns (functional SDC with the period and rst_n bound written out; models equal handoff_r30_fix's; not read back),,,,,,,
release_check_30c,8554130,clean clone of the release commit make signoff handoff handoff-check in one piece (SIGNOFF PASS 31; every own check passed; read-back passed with the release's allowances; 95 min),0.480,0.000,0.047,0,0,,
profile_625,20c3afb,sign-off slack check of release 3.0's layout (4beae66) with the core clock at 6.25 ns and make timing-profile (failed setup: 298 of 32705 endpoints; every other item passed),-0.412,-29.670,0.047,,,,2427773
lever40_clock,20c3afb,the flow at 6.25 ns to the final layout with sign-off slack and electrical (pass) and power at typ 77.40 mW and in shift 54.55 mW (over 54.40; one TopMetal1 gcell over capacity at global route),0.097,0.000,0.056,1,0,,2473555
lever40_advance,0a22da2,lever40_clock with the SRAM advance aimed at 0.6 ns (stopped at global route: the same delay cells and database as lever40_clock),0.169,,,1,,,2473555
lever40_margin,0a22da2,lever40_clock with setup margins 0.15/0.10/0.05 ns (sign-off slack and electrical pass; 77.80 mW at typ; not kept),0.139,0.000,0.039,0,0,,
lever40_recover,0a22da2,lever40_clock with power recovery after the tree (electrical failed: 7 test_mode pins at 1.028 ns; shift 54.60 mW; not kept),0.154,0.000,0.059,0,0,,2474366
lever40_skip_remap,0a22da2,lever40_clock with setup repair that rebuilds no logic (shift 54.81 mW; not kept; no sign-off slack run),0.009,,,0,0,,2485213
lever40_few_cells,0a22da2,lever40_clock with setup repair in small timed steps (shift 54.12 mW; sign-off slack pass; electrical failed on 8 test_mode pins; kept),0.033,0.000,0.045,0,0,,2461430
lever40_trees,673eb20,lever40_clock with the scan_en and test_mode trees (sign-off slack and electrical pass; worst sink 0.231 and 0.253 ns; kept),0.042,0.000,0.028,0,0,,
candidate40,a760531,release candidate: lever40_few_cells and lever40_trees; sign-off slack and electrical pass; 76.24 mW at typ and 160 MHz; shift 54.25 mW,0.067,0.000,0.061,0,0,,2463014
ci40,aecb7a1,CI on a clean clone with HOME unset (4 passed; 0 failed; 10.9 min),,,,,,,
signoff_release40,aecb7a1,"make signoff of the layout of a760531 in the project folder (SIGNOFF PASS 31; wrote runs/signoff.csv; every own check passed but the 140 MHz grade's step, whose workload ran at 6.25 ns; 76 min)",0.067,0.000,0.061,0,0,1854442,
grade_140,6fae3c4,the 140 MHz grade's step run again with its workload at 7.142 ns (pass: func setup +0.959 hold +0.061 at every corner met; 67.29 mW at typ; 8.5 min),0.959,0.000,0.061,,,,
power_corners_40,aecb7a1,sign-off power and drop at the slow and fast corners on the release layout at 160 MHz (64.06 and 93.62 mW; typ 76.24 mW from signoff_release40),,,,,,,
shift_power_40,aecb7a1,sign-off scan shift power and drop on the release layout in make signoff (54.25 mW),,,,,,,
handoff_release40,aecb7a1,hand-off views of release 4.0 and their read-back (pass with no allowance; every port within 4.5 ps; 22 min),0.067,0.000,0.061,,,,
release_check_40,32712be,clean clone of the release commit make signoff handoff handoff-check in one piece with no other sign-off beside it (SIGNOFF PASS 31; every own check and the 140 MHz grade passed; read-back passed with no allowance; 106 min),0.067,0.000,0.061,0,0,1854442,
ci_release40,32712be,CI on a clean clone of the release commit with HOME unset (4 passed; 0 failed; 6.8 min),,,,,,,
compact_a1,6d3a056,"compact attempt 1 (each attempt's change in the working tree): the 3:2 layout's settings on the 4:3 die, density 0.60 (global route stopped: 206 gcells over capacity, 187 on TopMetal1 at the west margin beside row B and over u_org1; setup -1.173 ns behind the clock tree after repair moved channel cells 185 um across row B; not kept)",-0.516,-27.289,-0.058,206,,,2480733
compact_a2,6d3a056,"compact attempt 2: density 0.72 (0 overflow; +0.037 ns at global route after repair; -0.244 at detailed route through a capture buffer of u_win_b0 moved across row B; -1.266 after the ECO stage on u_win_b1's address through a cell moved across row B; not kept)",-1.266,-5.804,0.040,0,0,,2448018
compact_a3,6d3a056,"compact attempt 3: attempt 2 with the window channel's middle under the macros capped at 60% density (2,395 gcells over capacity, -6.326 ns at global route; stopped; not kept)",-6.326,,,2395,,,2445118
compact_a4,6d3a056,"compact attempt 4: attempt 2 with capture fences of 10 um (detailed placement failed, DPL-0036, 1,622 sites short in the fences; stopped; not kept)",,,,,,,
compact_a5,d5f773e,"compact attempt 5: density 0.80 (0 overflow; +0.091 ns at global route after repair; -0.165 at detailed route; -0.030 after the ECO stage; sign-off slack and electrical: electrical pass, setup -0.006 ns on one endpoint from the scheduler's select_first_x into a lane's residual, hold +0.052)",-0.006,-0.006,0.052,0,0,,2440551
compact_a2_skip_place,6d3a056,"compact_a2's tree stage again with setup repair that does not place a crowded die again (tools hook in a scratch copy): same figures as compact_a2 (-0.190 ns), channel cells still moved across row B; not kept",-0.190,-6.380,0.012,,,,
compact_a2_no_moves,6d3a056,"compact_a2's tree stage again with setup repair that moves no cells: channel buffer kept in place, setup not repaired (-0.237 ns); not kept",-0.237,-6.975,0.014,,,,
compact_a6,4ff9b0b,"compact attempt 6: compact_a5 with the ECO stage aiming for 0.05 ns of setup (ECO stage -0.052; sign-off slack and electrical pass: setup +0.0007 ns at 6.25 ns, hold +0.052; its whole sign-off was stopped when the spare check found spare_c102_buf0 legalized into the north strip's west mouth; not kept)",0.0007,0.000,0.052,0,0,,2440671
compact_m10,4ff9b0b,"compact_a6 with the ECO stage aiming for 0.10 ns (ECO stage -0.067 ns, worse than 0.05; no sign-off run; not kept)",-0.067,-0.235,0.054,0,,,
compact_a7,4ff9b0b,"compact_a6 with every spare cluster kept 7.56 um clear of every keep-out, for spare_c102's cells that legalizing had pushed into the north strip's west mouth (10 grid points dropped, 99 clusters; -0.399 ns behind the tree, 1 gcell over capacity; stopped; not kept)",-0.132,,,1,,,
compact_a8,4ff9b0b,"compact_a6 with the ECO stage moving spare cells out of the channel mouths (3 moved; legalizing put 2 back into the mouth, spare check failed; ECO stage -0.066 ns; not kept)",-0.066,-0.300,,0,,,
compact_a9,4ff9b0b,"compact_a6 with spare clusters kept 15 um clear of the channel mouths alone (one cluster moved; -0.259 ns behind the tree; 17 gcells over capacity on TopMetal1 over u_org0; stopped; not kept)",-0.099,,,17,,,
compact_a10,4ff9b0b,"compact_a6 with the ECO stage moving spare cells out of the channel mouths and holding them FIRM there (3 moved, spare check passes; ECO stage -0.050 ns; sign-off slack and electrical pass: setup +0.0064 ns at 6.25 ns, hold +0.052; kept)",0.0064,0.000,0.052,0,0,,
signoff_compact_a6,4ff9b0b,"make signoff-layout LAYOUT=compact on compact_a6, stopped after 26 min in DRC when the spare check was found to fail on it (passed before the stop: rebuilt, lock, design, size, bench, placement, structure, grid, antenna, coverage, crossings, macros, equiv, parasitics, electrical, corners, slack, mutants, exceptions, constrained, clocks, sdc, gatesim, power, ir, routing, lvs, rtl)",0.0007,,0.052,0,,,
signoff_compact50,492649e,"make signoff-layout LAYOUT=compact on the layout of compact_a10 in the project folder (SIGNOFF PASS 31; every own check passed; wrote the fme_compact row of runs/signoff.csv; 81 min)",0.0064,0.000,0.052,0,0,1832105,
function_compact50,492649e,"the compact configuration's bench, coverage and mutants with the 3:2 layout's extra bench runs added (coverage 99.862/99.006%; mutants 28 of 30, 19 of 20)",,,,,,,
power_corners_compact50,492649e,"sign-off power and drop of the compact at the slow, typical and fast corners at 160 MHz (62.69, 74.62 and 91.73 mW)",,,,,,,
handoff_fme50,492649e,"hand-off views of the 3:2 layout written again with the die's area in every model, and their read-back (pass; every port within 4.5 ps; model areas equal to the abstract's size; 22 min)",0.067,0.000,0.061,,,,
ci50,492649e,"CI on a clean clone with HOME unset (6 passed; 0 failed; 12.7 min)",,,,,,,
handoff_compact50,492649e,"hand-off views of the compact layout and their read-back (pass with no allowance; every port within 2.5 ps; model areas equal to the abstract's size; 24 min)",0.0064,0.000,0.052,,,,
signoff_fme50,503e48a,"make signoff-layout LAYOUT=fme on the 3:2 layout rebuilt with this release's flow (digests equal to release 4.0's; SIGNOFF PASS 31; every own check passed with the new ones; runs/signoff.csv unchanged; 99 min)",0.067,0.000,0.061,0,0,1854442,
ci50b,503e48a,"CI on a clean clone with HOME unset (6 passed; 0 failed; 12.8 min)",,,,,,,
ci_rtc,f603fea,"CI on a clean clone with HOME unset, beside a whole sign-off (7 passed with monitor-lanes3; 0 failed; 19.5 min)",,,,,,,
signoff_rtc,d629a78,"make signoff of both layouts in one target from a clean clone with an empty build folder, with the read-to-cost check of every block (3:2: SIGNOFF PASS 30, lock not compared in the clone; every own check passed; digests equal to release 4.0's; 3 h 50 min for both)",0.067,0.000,0.061,0,0,1854442,
signoff_rtc,d629a78,"the compact layout in the same run (SIGNOFF PASS 30; every own check passed; every figure equal to signoff_compact50's)",0.006,0.000,0.052,0,0,1832105,
ci_rtc_b,5905f99,"CI on a clean clone with HOME unset (7 passed with monitor-lanes3; 0 failed; 15.9 min)",,,,,,,
result_latency_39,cfe4a63,"port-level probe of the result latency bound on a scratch testbench copy, in both load orders (66 runs at each lane count; worst 489 cycles with two lanes and 429 with three where the original load ends last, 487 and 427 where the window load ends last; 65 of 66 runs passed, the order run failing by the probe hold)",,,,,,,
ci_rl,26a6d1f,"CI on a clean clone with HOME unset (7 passed with monitor-lanes3; 0 failed; 19.0 min)",,,,,,,
slew_check_fme,a4d4f84,"clock slew check on the sign-off's extraction of each corner (parasitics of a sign-off electrical run on the rebuilt 3:2 layout, equal to release 4.0's digests): FAIL at slow in every mode, 4 slews over 0.20 ns, worst 0.214 ns at sram_clk_u_bres_delay33817/A; 0.191 ns there on the flow's nominal extraction",,,,,,,
slew_check_compact,a4d4f84,"the same on the rebuilt compact layout: FAIL at slow in every mode, 3 slews over, worst 0.207 ns at clkbuf_0__000492_/A",,,,,,,
slew_eco_a3,fb99764,"ECO: sized-up tree drivers held FIRM, repeaters half-way for every group over 0.18 ns (3:2: clock-path slew 0.179 ns, but window SRAMs 0.289 ns ahead of the registers' mean, under 0.30; kept as the digests of 3477b55, then replaced)",0.067,,0.059,,,,
slew_eco_a3_compact,fb99764,"the same on the compact layout (clock-path slew 0.183 ns; setup missed on 7 endpoints)",-0.017,-0.050,0.058,,,,
slew_eco_a5_compact,fb99764,"compact, flow of fb99764 with a second repair round (not committed) with the electrical repair first (setup met, clock-path slew 0.189 ns, data transition 0.957 ns)",0.016,,0.057,,,,
slew_eco_fme_b,7e8acdf,"3:2: the farthest loads over 0.18 ns of each 16x clock hub on a twin or repeater beside it (clock-path slew 0.179 ns at slow, SRAM clock 0.325 to 0.542 ns ahead; sign-off slack and electrical groups passed; second round skipped)",0.067,0.000,0.071,,,,
slew_eco_a7_compact,7e8acdf,"the same flow on the compact layout (setup missed on 3 endpoints)",-0.031,-0.062,0.068,,,,
slew_eco_compact_e,65063e3,"compact: the second round's setup repair at the layout tool's area price of 10 (clock-path slew 0.185 ns, data transition 0.821 ns, SRAM clock 0.343 to 0.569 ns ahead; sign-off slack and electrical groups passed)",0.022,0.000,0.068,,,,
slew_eco_fme_alt,8465156,"3:2 layout rebuilt from synthesis in a second build folder with the second round's hook change: synthesized netlist, routed and final DEF equal to signoff/fme_digests.txt",,,,,,,
signoff_slew_fme,0b6c37c,"make signoff-layout of the 3:2 layout with the clock-path ECO, layout of 7e8acdf (SIGNOFF PASS 31; design rule decks 9,760 s beside other runs; own checks: see runs/signoff_slew.rst)",0.067,0.000,0.071,0,0,1854525,
signoff_slew_compact,8465156,"make signoff-layout of the compact layout, layout of 65063e3: the sign-off process was ended by the out-of-memory killer 25 minutes in, beside the 3:2 run (24 groups passed; ir, routing, drc, lvs, rtl, goals, faults and record not run; no verdict); every own check passed (shift power 53.65 mW, 140 MHz grade +0.914 ns and 65.86 mW)",0.022,0.000,0.068,,,,
ci_slew_a,8465156,"CI on a clean clone with HOME unset, beside the 3:2 sign-off (6 passed, 1 failed: the compact stitched-netlist proof was INCONCLUSIVE on its 1,200 s wall budget; 41 min)",,,,,,,
ci_slew_b,8465156,"CI on a clean clone with HOME unset, beside the 3:2 layout's own checks (7 passed, 0 failed; 27.6 min)",,,,,,,
signoff_slew_compact_b,1ba7989,"make signoff-layout of the compact layout, layout of 65063e3, run alone (SIGNOFF PASS 31; design rule decks 6,755 s; drop 0.122%; every own check passed; 2 h 28 min)",0.022,0.000,0.068,0,0,1832141,
power_corners_slew,1ba7989,"sign-off power and drop of the 3:2 layout of 7e8acdf at the slow, typical and fast corners at 160 MHz (64.10, 76.30 and 93.69 mW)",,,,,,,
power_corners_compact_slew,1ba7989,"sign-off power and drop of the compact layout of 65063e3 at the slow, typical and fast corners at 160 MHz (62.71, 74.65 and 91.76 mW)",,,,,,,
handoff_fme_slew,1ba7989,"hand-off views of the 3:2 layout of 7e8acdf and their read-back (pass; every port within 4.6 ps; slacks within 2 ps of the sign-off's; 35 min)",0.067,0.000,0.071,,,,
handoff_compact_slew,1ba7989,"hand-off views of the compact layout of 65063e3 and their read-back (pass; every port within 2.6 ps; slacks within 2 ps of the sign-off's; 36 min)",0.022,0.000,0.068,,,,
