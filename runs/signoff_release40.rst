..
   ===========================================================================
   signoff_release40.rst
   Layout and sign-off of release 4.0
   ===========================================================================

===================================
Run: Release 4.0 Sign-off
===================================

1. Setup
========

Release 4.0 is laid out again from release 3.0's synthesized netlist
(byte-equal, since synthesis keeps its 7.142 ns setting) with the core
clock at 6.25 ns in every layout stage, setup repaired in small timed
steps, and ``scan_en`` and ``test_mode`` built as designed buffer trees
(``runs/speed_grade_levers.rst``). The layout that commit a760531 builds
(run candidate40, the same DEF as the release's) was judged by the whole
``make signoff`` in the project folder at commit aecb7a1 (run
signoff_release40, 76 minutes), which wrote ``runs/signoff.csv``. Its last
step, the 140 MHz grade, failed first: the power check holds the
workload's clock to the mode's period, and the workload still ran at
6.25 ns. The grade's run now gives the bench that period, and the step
run again alone passed (8.5 minutes).
Its power runs at the slow and fast corners are run power_corners_40,
scan shift is run shift_power_40 and the 140 MHz grade run grade_140.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3626 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 34 s
   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.8544e+06 wire_length_um=6.9082e+06
   power_mw=76.24 period_ns=6.25 setup_slack_ns=0.067127 hold_slack_ns=0.060951
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16312 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (113 clusters, 2486 spare cells, 113 clock gates)
   monitor runs: 12 of 12 runs passed with every rule kept
   shift power: PASS: 54.25 mW, at most 54.40 mW
   140 MHz grade: PASS: clk at 7.142 ns, every func slack item at every corner met
   140 MHz grade power: PASS: 67.29 mW, at most 68.70 mW

The goals were power 76.24 mW (at most 78.5), 485 cycles per macroblock
(at most 490), the period 6.25 ns (at most 6.25) and release 1.0's
throughput and die area. Coverage was 99.862% of lines and 99.006% of
branches, mutants 28 of 30 and 19 of 20 (survivors 12 and 29, and 106 of
the control draw, as in release 3.0), the proof of the final netlist
equal on 198 outputs, 16,086 registers and 1,846 macro inputs, and DRC
and LVS clean.

2. Against Release 3.0
======================

The slack of each mode and corner is given in the following table, in
ns, setup over hold, against release 3.0's at 7.142 ns (run
release_check_30c). Scan shift and capture stay at 40 ns, and the core
clock's other figures are those of the 140 MHz grade below.

======= ================= ================== =================== ===================
Mode    Corner            Release 3.0        Release 4.0         Release 4.0 at
                          at 7.142 ns        at 6.25 ns          7.142 ns
======= ================= ================== =================== ===================
func    slow_1p08V_125C   +0.480 / +0.187    +0.067 / +0.224     +0.959 / +0.224
func    typ_1p20V_25C     +1.749 / +0.106    +1.096 / +0.123     +1.988 / +0.123
func    fast_1p32V_m40C   +2.201 / +0.047    +1.459 / +0.061     +2.351 / +0.061
shift   slow_1p08V_125C   +13.826 / +0.186   +14.491 / +0.224    \-
shift   typ_1p20V_25C     +14.733 / +0.105   +15.133 / +0.123    \-
shift   fast_1p32V_m40C   +15.243 / +0.047   +15.496 / +0.061    \-
capture slow_1p08V_125C   +7.679 / +0.187    +8.349 / +0.224     \-
capture typ_1p20V_25C     +8.606 / +0.106    +9.010 / +0.123     \-
capture fast_1p32V_m40C   +9.127 / +0.047    +9.382 / +0.061     \-
======= ================= ================== =================== ===================

``fab_clk`` keeps +3.103 ns of setup at the slow corner (3.0: +3.122).
Power at the typical corner on the workload is given by group in the
following table, in mW (``scripts/power_breakdown.py`` on runs
power_corners_30, signoff_release40 and grade_140).

=================== =========== =========== ===========
Group               3.0, 140MHz 4.0, 160MHz 4.0, 140MHz
=================== =========== =========== ===========
Clock network       8.67        9.74        8.59
Registers           23.64       26.73       23.63
Combinational logic 24.21       28.24       24.98
SRAM macros         10.08       11.52       10.08
Total               66.60       76.24       67.29
=================== =========== =========== ===========

At 140 MHz the block draws 67.29 mW, 0.69 mW more than release 3.0, all
in combinational cells. At 160 MHz it draws 76.24 mW, 0.13 mW above release 3.0's
66.60 mW scaled to 160 MHz (76.11 mW), from 1,863 more repair and hold
cells. At the slow and fast corners it draws 64.06 and 93.62 mW (3.0 at
140 MHz: 56.01 and 81.74 mW). Scan shift draws 54.25 mW, 0.19 mW more
than release 3.0, all in combinational cells (+0.32 mW) less the clock
network (-0.12 mW).

No register was added: the flops are release 3.0's 16,086 and the spare
flops its 226. The cell area rose from 1,819,201 to 1,854,442 um2
(+35,241 um2, +1.9%), utilization from 58.8% to 59.7%, and the hold
buffers from 230 to 320. The other figures of the own checks are given in
the following table.

=============================== ================== ==================
Figure                          Release 3.0        Release 4.0
=============================== ================== ==================
Worst data transition, slow     0.993 ns           0.791 ns
Data pins above 0.8 / 1.0 ns    0 / 0              0 / 0
``scan_en`` worst sink, cells   0.516 ns, 2,922    0.244 ns, 2,374
``test_mode`` worst sink, cells 0.992 ns, 41       0.264 ns, 45
Clock skew, insertion, ``clk``  0.305 / 2.007 ns   0.274 / 2.028 ns
``fab_clk`` skew                0.079 ns           0.066 ns
SRAM clock advance              0.390 to 0.442 ns  0.422 to 0.494 ns
Clock-path slew, slow           0.185 ns           0.191 ns
Static drop, worst rail         0.11%              0.11%
=============================== ================== ==================

3. Worst Path of Each Stage
===========================

The worst path of each stage at 6.25 ns is given below for release 3.0's
layout (run profile_625) and release 4.0's (``make timing-profile`` on
the release's sign-off parasitics), with the depth of its data path in
cells. The full tables are in ``runs/timing_profile.rst``.

============================================ ================ ================
Stage                                        Release 3.0      Release 4.0
============================================ ================ ================
0 read issue (scheduler)                     -0.040 ns, 32    +0.385 ns
0 inputs of the SRAMs                        +0.575 ns, 15    +0.396 ns
1 capture beside the window SRAMs            +0.232 ns, 2     +0.222 ns
1 capture beside the original and residual   +0.311 ns, 2     +0.433 ns
2-3 vertical six-tap                         -0.294 ns, 29    +0.220 ns
3-4 horizontal b and j filters               -0.239 ns, 38    +0.118 ns
5 clip, lattice lines, phase buffer write    +0.253 ns, 18    +0.386 ns
6 candidate select, residual (former)        -0.412 ns, 40    +0.067 ns, 25
6 bilinear average                           -0.160 ns        +0.243 ns
7 Hadamard rows                              +0.405 ns, 24    +0.476 ns
8 Hadamard columns                           -0.118 ns, 23    +0.426 ns
9 absolute sum                               -0.137 ns, 26    +0.205 ns
10 partition accumulation                    +0.022 ns, 31    +0.381 ns
10-11 cost pipeline                          -0.127 ns, 37    +0.304 ns
11 compare-and-update                        +0.327 ns, 33    +0.662 ns
============================================ ================ ================

The read path to the window capture registers keeps +0.222 ns, inside
the 0.25 to 0.30 ns that the plan's budget gives the wire, and the
capture stage holds no logic.

4. Not Checked
==============

Crosstalk, the SRAMs' insides and density in DRC, and the drop at the
chip's bumps, as in release 3.0. The 140 MHz grade's power was taken at
the typical corner only.
