..
   ===========================================================================
   timing_profile.rst
   Generated timing profiles of the core clock at 6.25 ns
   ===========================================================================

.. Sections 1 and 2 are the output of make timing-profile
   (scripts/timing_profile.tcl and scripts/timing_profile.py) on the layouts
   and sign-off parasitics that each names. Edit the generator, not the
   tables.

===============================
Run: Timing Profiles at 6.25 ns
===============================

1. Release 3.0 at 6.25 ns
=========================

Run profile_625: release 3.0's routed layout (commit 4beae66) with the
slow-corner parasitics of the sign-off's slack check at 6.25 ns.

Core clock at 6.25 ns, slow corner: 32740 endpoints with a setup slack, 295 failing, worst -0.412 ns, total -28.90 ns.

Endpoints by stage and unit

======================================================== ============ ========= ======= ======== ========
stage                                                    unit         endpoints failing worst ns total ns
======================================================== ============ ========= ======= ======== ========
0 read address, enables and data into the SRAMs          SRAM inputs  485       0       +0.575   0.00    
0 read control (request and tag)                         align        320       0       +1.525   0.00    
0 read issue (scheduler)                                 sched        561       7       -0.040   -0.17   
1 capture beside the original and residual SRAMs         former       290       0       +0.311   0.00    
1 capture beside the window SRAMs                        align        509       0       +0.232   0.00    
10 partition accumulation                                cost         1096      0       +0.022   0.00    
10-11 cost control (candidate, vector, difference, rate) cost         1169      13      -0.127   -0.72   
11 compare-and-update                                    cost         579       0       +0.327   0.00    
2-3 vertical six-tap                                     interp       2699      57      -0.294   -5.70   
3-4 horizontal b and j filters                           interp       1310      114     -0.239   -9.73   
5 clip, lattice lines, phase buffer write                interp       9641      0       +0.253   0.00    
6 candidate select, bilinear average, residual           bilin        288       15      -0.160   -1.05   
6 candidate select, bilinear average, residual           former       7430      75      -0.412   -10.44  
7 Hadamard rows                                          satd_lane    772       0       +0.405   0.00    
8 Hadamard columns                                       satd_lane    899       9       -0.118   -0.63   
9 absolute sum                                           satd_lane    74        5       -0.137   -0.47   
interfaces and resets                                    u_cmd        3019      0       +0.224   0.00    
interfaces and resets                                    u_core_reset 3         0       +4.469   0.00    
interfaces and resets                                    u_org_load   333       0       +0.324   0.00    
interfaces and resets                                    u_port_reset 3         0       +4.869   0.00    
interfaces and resets                                    u_result     268       0       +0.433   0.00    
interfaces and resets                                    u_win_load   331       0       +0.245   0.00    
output ports                                             ports        200       0       +0.049   0.00    
recovery of the asynchronous resets                      resets       461       0       +0.394   0.00    
======================================================== ============ ========= ======= ======== ========

Histogram of setup slack (ns)

============== ========= ============================================================
slack          endpoints                                                             
============== ========= ============================================================
below -0.5     0                                                                     
-0.5 to -0.4   1         x                                                           
-0.4 to -0.3   2         x                                                           
-0.3 to -0.2   20        x                                                           
-0.2 to -0.1   110       xx                                                          
-0.1 to +0.0   162       xx                                                          
+0.0 to +0.1   180       xx                                                          
+0.1 to +0.2   222       xxx                                                         
+0.2 to +0.3   275       xxx                                                         
+0.3 to +0.5   851       xxxxxxxxx                                                   
+0.5 to +1.0   2926      xxxxxxxxxxxxxxxxxxxxxxxxxxxxxx                              
+1.0 and above 27991     xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
============== ========= ============================================================

Worst two paths of each stage (depth in cells, cell and wire delay of the data path in ns, largest fanout)

======================================================== ============================================== ============================================== ====== ===== ===== ===== ======
stage                                                    start                                          end                                            slack  depth cells wires fanout
======================================================== ============================================== ============================================== ====== ===== ===== ===== ======
0 read address, enables and data into the SRAMs          u_engine.u_sched.row[0]$_DFFE_PP0P_            u_win_b1.u_macro                               +0.574 15    5.40  0.13  7     
0 read address, enables and data into the SRAMs          u_engine.u_sched.row[0]$_DFFE_PP0P_            u_win_b1.u_macro                               +0.586 16    4.34  0.13  7     
0 read control (request and tag)                         u_engine.u_align.tag_set$_DFF_P_               u_engine.u_align.first_pixels[44]$_DFF_P_      +1.525 17    3.78  0.27  8     
0 read control (request and tag)                         u_engine.u_align.tag_set$_DFF_P_               u_engine.u_align.first_pixels[50]$_DFF_P_      +1.589 18    3.75  0.26  8     
0 read issue (scheduler)                                 u_engine.u_sched.pass_index[3]$_DFFE_PP0P_     u_engine.u_sched.centre[31]$_DFFE_PP0P_        -0.040 32    5.64  0.04  7     
0 read issue (scheduler)                                 u_engine.u_sched.pass_index[3]$_DFFE_PP0P_     u_engine.u_sched.centre[28]$_DFFE_PP0P_        -0.033 32    5.63  0.04  7     
1 capture beside the original and residual SRAMs         u_bres.u_macro                                 u_engine.u_former.bres_captured[8]$_DFF_P_     +0.311 2     5.65  0.00  1     
1 capture beside the original and residual SRAMs         u_bres.u_macro                                 u_engine.u_former.bres_captured[1]$_DFF_P_     +0.313 2     5.63  0.00  1     
1 capture beside the window SRAMs                        u_win_b1.u_macro                               u_engine.u_align.capture_b1[33]$_DFF_P_        +0.232 2     5.71  0.00  1     
1 capture beside the window SRAMs                        u_win_a0.u_macro                               u_engine.u_align.capture_a0[31]$_DFF_P_        +0.247 2     5.64  0.00  1     
10 partition accumulation                                u_engine.g_lane[0].u_lane.satd_valid$_DFF_PP0_ ...st.g_accumulator[8].stored_left[19]$_DFF_P_ +0.022 31    5.45  0.04  8     
10 partition accumulation                                u_engine.g_lane[0].u_lane.satd_valid$_DFF_PP0_ ...st.g_accumulator[7].stored_left[19]$_DFF_P_ +0.048 31    5.45  0.04  8     
10-11 cost control (candidate, vector, difference, rate) u_engine.u_sched.pointer$_DFFE_PP0P_           u_engine.u_cost.difference_y[1][15]$_DFF_P_    -0.127 37    5.69  0.05  7     
10-11 cost control (candidate, vector, difference, rate) u_engine.u_sched.pointer$_DFFE_PP0P_           u_engine.u_cost.difference_y[1][16]$_DFF_P_    -0.124 38    5.70  0.05  7     
11 compare-and-update                                    u_engine.u_cost.event_satd[0][0]$_DFF_P_       u_engine.u_cost.best_valid[4]$_DFFE_PP0P_      +0.327 33    5.22  0.02  5     
11 compare-and-update                                    u_engine.u_cost.event_satd[0][0]$_DFF_P_       u_engine.u_cost.best_valid[1]$_DFFE_PP0P_      +0.364 30    5.21  0.02  5     
2-3 vertical six-tap                                     u_engine.u_interp.vertical_valid$_DFF_PP0_     u_engine.u_interp.left_sum[0][13]$_DFF_P_      -0.294 29    5.64  0.05  8     
2-3 vertical six-tap                                     u_engine.u_interp.vertical_valid$_DFF_PP0_     u_engine.u_interp.left_sum[0][14]$_DFF_P_      -0.203 29    5.57  0.05  8     
3-4 horizontal b and j filters                           u_engine.u_interp.second_half$_DFF_PP0_        u_engine.u_interp.centre_second[7][3]$_DFF_P_  -0.239 38    5.75  0.08  8     
3-4 horizontal b and j filters                           u_engine.u_interp.second_half$_DFF_PP0_        u_engine.u_interp.centre_first[6][9]$_DFF_P_   -0.225 27    5.78  0.06  8     
5 clip, lattice lines, phase buffer write                u_engine.u_interp.horizontal_px$_DFF_P_        ...gine.u_interp.g_pair[3].stored[207]$_DFF_P_ +0.253 18    5.25  0.11  8     
5 clip, lattice lines, phase buffer write                u_engine.u_interp.horizontal_px$_DFF_P_        ...gine.u_interp.g_pair[0].stored[206]$_DFF_P_ +0.255 18    5.15  0.10  8     
6 candidate select, bilinear average, residual           u_engine.u_sched.select_second_y[0]$_DFF_P_    ..._former.g_lane[0].lane_residual[79]$_DFF_P_ -0.412 40    5.89  0.10  5     
6 candidate select, bilinear average, residual           u_engine.u_sched.select_second_y[0]$_DFF_P_    ..._former.g_lane[0].lane_residual[78]$_DFF_P_ -0.386 38    5.87  0.10  5     
7 Hadamard rows                                          ..._former.g_lane[0].lane_residual[41]$_DFF_P_ ....g_lane[0].u_lane.row_transform[95]$_DFF_P_ +0.405 24    5.21  0.02  4     
7 Hadamard rows                                          ..._former.g_lane[0].lane_residual[41]$_DFF_P_ ....g_lane[0].u_lane.row_transform[94]$_DFF_P_ +0.407 23    5.21  0.02  4     
8 Hadamard columns                                       ....g_lane[0].u_lane.row_transform[14]$_DFF_P_ ...ane[0].u_lane.column_magnitude[118]$_DFF_P_ -0.118 23    5.72  0.04  6     
8 Hadamard columns                                       ....g_lane[0].u_lane.row_transform[14]$_DFF_P_ ...ane[0].u_lane.column_magnitude[121]$_DFF_P_ -0.117 23    5.72  0.03  6     
9 absolute sum                                           ...ane[0].u_lane.column_magnitude[120]$_DFF_P_ u_engine.g_lane[0].u_lane.satd[13]$_DFF_P_     -0.137 26    5.59  0.02  4     
9 absolute sum                                           ...ane[0].u_lane.column_magnitude[120]$_DFF_P_ u_engine.g_lane[0].u_lane.satd[14]$_DFF_P_     -0.110 27    5.54  0.02  4     
interfaces and resets                                    u_engine.u_former.step[3]$_DFFE_PP0P_          u_cmd.fault_skip[1]$_DFFE_PP0P_                +0.224 25    5.14  0.11  8     
interfaces and resets                                    u_engine.u_former.step[3]$_DFFE_PP0P_          u_cmd.fault_org[1]$_DFFE_PP0P_                 +0.238 25    5.13  0.11  8     
output ports                                             u_port_reset.stage2$_DFF_PN0_                  win_ready                                      +0.049 5     1.96  0.06  3     
output ports                                             u_port_reset.stage2$_DFF_PN0_                  org_ready                                      +0.702 5     2.00  0.07  3     
recovery of the asynchronous resets                      u_core_reset.stage2$_DFF_PN0_                  u_engine.u_sched.centre[8]$_DFFE_PP0P_         +0.394 17    5.16  0.08  8     
recovery of the asynchronous resets                      u_core_reset.stage2$_DFF_PN0_                  u_engine.u_sched.centre[9]$_DFFE_PP0P_         +0.394 17    5.16  0.08  8     
======================================================== ============================================== ============================================== ====== ===== ===== ===== ======

SRAMs: worst read path (to its capture register) and worst path into the SRAM's inputs

======== ======= ======================================== ======== =========
SRAM     read ns read end                                 input ns input pin
======== ======= ======================================== ======== =========
u_bres   +0.311  ...e.u_former.bres_captured[8]$_DFF_P_/D +1.998   A_MEN    
u_org0   +0.317  ....u_former.org0_captured[24]$_DFF_P_/D +0.808   A_MEN    
u_org1   +0.346  ....u_former.org1_captured[35]$_DFF_P_/D +1.706   A_MEN    
u_win_a0 +0.247  ...gine.u_align.capture_a0[31]$_DFF_P_/D +1.994   A_MEN    
u_win_a1 +0.267  ...gine.u_align.capture_a1[33]$_DFF_P_/D +0.770   A_MEN    
u_win_b0 +0.256  ...gine.u_align.capture_b0[25]$_DFF_P_/D +1.772   A_MEN    
u_win_b1 +0.232  ...gine.u_align.capture_b1[33]$_DFF_P_/D +0.575   A_ADDR[0]
======== ======= ======================================== ======== =========

2. Release 4.0
==============

Run signoff_release40: the release layout with the slow-corner parasitics
of its sign-off.

Core clock at 6.25 ns, slow corner: 32740 endpoints with a setup slack, 0 failing, worst +0.067 ns, total 0.00 ns.

Endpoints by stage and unit

======================================================== ============ ========= ======= ======== ========
stage                                                    unit         endpoints failing worst ns total ns
======================================================== ============ ========= ======= ======== ========
0 read address, enables and data into the SRAMs          SRAM inputs  485       0       +0.396   0.00    
0 read control (request and tag)                         align        320       0       +1.940   0.00    
0 read issue (scheduler)                                 sched        561       0       +0.385   0.00    
1 capture beside the original and residual SRAMs         former       290       0       +0.433   0.00    
1 capture beside the window SRAMs                        align        509       0       +0.222   0.00    
10 partition accumulation                                cost         1096      0       +0.381   0.00    
10-11 cost control (candidate, vector, difference, rate) cost         1169      0       +0.304   0.00    
11 compare-and-update                                    cost         579       0       +0.662   0.00    
2-3 vertical six-tap                                     interp       2699      0       +0.220   0.00    
3-4 horizontal b and j filters                           interp       1310      0       +0.118   0.00    
5 clip, lattice lines, phase buffer write                interp       9641      0       +0.386   0.00    
6 candidate select, bilinear average, residual           bilin        288       0       +0.243   0.00    
6 candidate select, bilinear average, residual           former       7430      0       +0.067   0.00    
7 Hadamard rows                                          satd_lane    772       0       +0.476   0.00    
8 Hadamard columns                                       satd_lane    899       0       +0.426   0.00    
9 absolute sum                                           satd_lane    74        0       +0.205   0.00    
interfaces and resets                                    u_cmd        3019      0       +0.964   0.00    
interfaces and resets                                    u_core_reset 3         0       +4.452   0.00    
interfaces and resets                                    u_org_load   333       0       +0.461   0.00    
interfaces and resets                                    u_port_reset 3         0       +4.801   0.00    
interfaces and resets                                    u_result     268       0       +0.713   0.00    
interfaces and resets                                    u_win_load   331       0       +0.526   0.00    
output ports                                             ports        200       0       +0.460   0.00    
recovery of the asynchronous resets                      resets       461       0       +2.128   0.00    
======================================================== ============ ========= ======= ======== ========

Histogram of setup slack (ns)

============== ========= ============================================================
slack          endpoints                                                             
============== ========= ============================================================
below -0.5     0                                                                     
-0.5 to -0.4   0                                                                     
-0.4 to -0.3   0                                                                     
-0.3 to -0.2   0                                                                     
-0.2 to -0.1   0                                                                     
-0.1 to +0.0   0                                                                     
+0.0 to +0.1   1         x                                                           
+0.1 to +0.2   27        x                                                           
+0.2 to +0.3   124       xx                                                          
+0.3 to +0.5   673       xxxxxxx                                                     
+0.5 to +1.0   2907      xxxxxxxxxxxxxxxxxxxxxxxxxxxxxx                              
+1.0 and above 29008     xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
============== ========= ============================================================

Worst two paths of each stage (depth in cells, cell and wire delay of the data path in ns, largest fanout)

======================================================== ============================================== ============================================== ====== ===== ===== ===== ======
stage                                                    start                                          end                                            slack  depth cells wires fanout
======================================================== ============================================== ============================================== ====== ===== ===== ===== ======
0 read address, enables and data into the SRAMs          u_engine.u_former.step[1]$_DFFE_PP0P_          u_org0.u_macro                                 +0.396 17    4.51  0.08  8     
0 read address, enables and data into the SRAMs          u_engine.u_sched.pointer$_DFFE_PP0P_           u_win_b1.u_macro                               +0.478 18    4.43  0.17  8     
0 read control (request and tag)                         u_engine.u_align.tag_set$_DFF_P_               u_engine.u_align.first_pixels[50]$_DFF_P_      +1.940 16    3.44  0.23  8     
0 read control (request and tag)                         u_engine.u_align.tag_set$_DFF_P_               u_engine.u_align.first_pixels[58]$_DFF_P_      +1.948 15    3.42  0.20  8     
0 read issue (scheduler)                                 u_engine.u_sched.queue_head$_DFFE_PP0P_        u_engine.u_sched.select_second_x[2]$_DFF_P_    +0.385 42    5.07  0.16  8     
0 read issue (scheduler)                                 u_engine.u_sched.pointer$_DFFE_PP0P_           u_engine.u_sched.centre[8]$_DFFE_PP0P_         +0.395 28    5.18  0.04  8     
1 capture beside the original and residual SRAMs         u_bres.u_macro                                 u_engine.u_former.bres_captured[7]$_DFF_P_     +0.433 2     5.60  0.00  1     
1 capture beside the original and residual SRAMs         u_org1.u_macro                                 u_engine.u_former.org1_captured[35]$_DFF_P_    +0.452 2     5.66  0.00  1     
1 capture beside the window SRAMs                        u_win_b1.u_macro                               u_engine.u_align.capture_b1[33]$_DFF_P_        +0.222 4     5.73  0.00  1     
1 capture beside the window SRAMs                        u_win_b1.u_macro                               u_engine.u_align.capture_b1[32]$_DFF_P_        +0.249 2     5.66  0.00  1     
10 partition accumulation                                u_engine.u_cost.wides[1]$_DFFE_PP_             ...t.g_accumulator[2].stored_right[18]$_DFF_P_ +0.381 32    5.09  0.03  8     
10 partition accumulation                                u_engine.u_cost.wides[1]$_DFFE_PP_             ...t.g_accumulator[7].stored_right[18]$_DFF_P_ +0.389 32    5.09  0.03  8     
10-11 cost control (candidate, vector, difference, rate) u_engine.u_cost.vector_partition[0][2]$_DFF_P_ u_engine.u_cost.difference_x[0][15]$_DFF_P_    +0.304 30    5.26  0.02  8     
10-11 cost control (candidate, vector, difference, rate) u_engine.u_sched.pointer$_DFFE_PP0P_           u_engine.u_cost.event_weight[0][14]$_DFF_P_    +0.306 29    5.14  0.04  8     
11 compare-and-update                                    u_engine.u_cost.event_satd[0][0]$_DFF_P_       u_engine.u_cost.best_valid[1]$_DFFE_PP0P_      +0.662 31    4.91  0.02  6     
11 compare-and-update                                    u_engine.u_cost.event_satd[0][0]$_DFF_P_       u_engine.u_cost.best_valid[4]$_DFFE_PP0P_      +0.757 33    4.82  0.02  8     
2-3 vertical six-tap                                     u_engine.u_align.tag_set$_DFF_P_               u_engine.u_interp.left_sum[12][12]$_DFF_P_     +0.220 28    5.37  0.10  8     
2-3 vertical six-tap                                     u_engine.u_align.tag_rotate[2]$_DFF_P_         u_engine.u_interp.right_sum[2][12]$_DFF_P_     +0.234 32    5.37  0.04  7     
3-4 horizontal b and j filters                           u_engine.u_interp.second_half$_DFF_PP0_        u_engine.u_interp.centre_second[3][6]$_DFF_P_  +0.118 29    5.36  0.07  8     
3-4 horizontal b and j filters                           u_engine.u_interp.second_half$_DFF_PP0_        u_engine.u_interp.centre_second[4][9]$_DFF_P_  +0.125 40    5.41  0.06  5     
5 clip, lattice lines, phase buffer write                u_engine.u_sched.queue_head$_DFFE_PP0P_        u_engine.u_interp.g_pair[1].stored[53]$_DFF_P_ +0.386 44    5.03  0.26  7     
5 clip, lattice lines, phase buffer write                u_engine.u_sched.queue_head$_DFFE_PP0P_        u_engine.u_interp.g_pair[1].stored[61]$_DFF_P_ +0.388 44    5.01  0.26  7     
6 candidate select, bilinear average, residual           u_engine.u_sched.select_first_y[1]$_DFF_P_     ...u_former.g_lane[0].lane_residual[8]$_DFF_P_ +0.067 25    5.41  0.11  6     
6 candidate select, bilinear average, residual           u_engine.u_sched.select_first_y[1]$_DFF_P_     ...u_former.g_lane[0].lane_residual[9]$_DFF_P_ +0.115 24    5.37  0.12  6     
7 Hadamard rows                                          ..._former.g_lane[1].lane_residual[51]$_DFF_P_ ....g_lane[1].u_lane.row_transform[94]$_DFF_P_ +0.476 26    4.99  0.01  3     
7 Hadamard rows                                          ...former.g_lane[1].lane_residual[121]$_DFF_P_ ...g_lane[1].u_lane.row_transform[190]$_DFF_P_ +0.482 23    4.96  0.01  4     
8 Hadamard columns                                       ...g_lane[0].u_lane.row_transform[121]$_DFF_P_ ...ane[0].u_lane.column_magnitude[132]$_DFF_P_ +0.426 29    5.07  0.03  6     
8 Hadamard columns                                       ...g_lane[0].u_lane.row_transform[121]$_DFF_P_ ...ane[0].u_lane.column_magnitude[135]$_DFF_P_ +0.442 29    5.05  0.02  6     
9 absolute sum                                           ...ane[0].u_lane.column_magnitude[133]$_DFF_P_ u_engine.g_lane[0].u_lane.satd[16]$_DFF_P_     +0.205 28    5.31  0.02  4     
9 absolute sum                                           ...ane[0].u_lane.column_magnitude[133]$_DFF_P_ u_engine.g_lane[0].u_lane.satd[17]$_DFF_P_     +0.253 27    5.26  0.02  4     
interfaces and resets                                    org_valid                                      u_org_load.buffer_ready$_DFF_PP0_              +0.461 7     1.65  0.05  4     
interfaces and resets                                    org_data[31]                                   u_org_load.entry0[31]$_DFF_P_                  +0.482 4     1.62  0.07  2     
output ports                                             u_port_reset.stage2$_DFF_PN0_                  win_ready                                      +0.460 6     1.60  0.05  3     
output ports                                             u_org_load.buffer_ready$_DFF_PP0_              org_ready                                      +0.953 4     1.80  0.05  5     
recovery of the asynchronous resets                      u_core_reset.stage2$_DFF_PN0_                  u_engine.u_sched.row[1]$_DFFE_PP0P_            +2.128 18    3.48  0.06  6     
recovery of the asynchronous resets                      u_core_reset.stage2$_DFF_PN0_                  u_engine.u_sched.row[2]$_DFFE_PP0P_            +2.128 18    3.48  0.06  6     
======================================================== ============================================== ============================================== ====== ===== ===== ===== ======

SRAMs: worst read path (to its capture register) and worst path into the SRAM's inputs

======== ======= ======================================== ======== =========
SRAM     read ns read end                                 input ns input pin
======== ======= ======================================== ======== =========
u_bres   +0.433  ...e.u_former.bres_captured[7]$_DFF_P_/D +2.117   A_MEN    
u_org0   +0.473  ....u_former.org0_captured[30]$_DFF_P_/D +0.396   A_MEN    
u_org1   +0.452  ....u_former.org1_captured[35]$_DFF_P_/D +1.887   A_MEN    
u_win_a0 +0.396  ...gine.u_align.capture_a0[24]$_DFF_P_/D +1.808   A_MEN    
u_win_a1 +0.317  ...gine.u_align.capture_a1[33]$_DFF_P_/D +0.793   A_MEN    
u_win_b0 +0.325  ...gine.u_align.capture_b0[30]$_DFF_P_/D +1.360   A_MEN    
u_win_b1 +0.222  ...gine.u_align.capture_b1[33]$_DFF_P_/D +0.478   A_MEN    
======== ======= ======================================== ======== =========
