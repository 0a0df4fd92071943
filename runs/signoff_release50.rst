..
   ===========================================================================
   signoff_release50.rst
   Sign-off of both layouts of release 5.0
   ===========================================================================

===================================
Run: Release 5.0 Sign-off
===================================

1. Compact Layout
=================

The compact layout that commit 492649e builds (run compact_a10,
``runs/compact_layout.rst``) was judged by ``make signoff-layout
LAYOUT=compact`` in the project folder (run signoff_compact50, 81 minutes),
which wrote the ``fme_compact`` row of ``runs/signoff.csv``. Its power runs
at the slow and fast corners are run power_corners_compact50 and its
hand-off run handoff_compact50.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  slack        57 of 57 items passed, 289 s
   PASS  drc          3 of 3 items passed, 3563 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=3.7047e+06
   core_area_um2=3.5982e+06 cell_area_um2=1.8321e+06 wire_length_um=6.2218e+06
   power_mw=74.623 period_ns=6.25 setup_slack_ns=0.006372 hold_slack_ns=0.052278
   SIGNOFF PASS fme_compact: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16304 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   utilization: cells 1832105 um2, macros 608572 um2, core 3598209 um2, 67.8% (limit 70%)
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (109 clusters, 2398 spare cells, 109 clock gates)
   net names: PASS, 100311 nets, 191509 instances, no net named like an instance
   pin check: PASS: 612 signal pins in the reference's order, layers and sizes,
   every row within a track of its offset; 66 and 58 supply shapes on TopMetal1
   shift power: PASS: 53.64 mW, at most 54.40 mW
   140 MHz grade: PASS: clk at 7.142 ns, every func slack item at every corner met
   140 MHz grade power: PASS: 65.84 mW, at most 68.70 mW
   fme_compact: SIGNOFF PASS fme_compact: 31 passed; not applicable: frozen,
   levels, record; every own check passed

The goals were the slot's die area (3,704,696 um2, at most 3,705,000), the
lock's die area, the period 6.25 ns, power 74.62 mW (at most 78.5) and 485
cycles per macroblock (at most 490 and 560). The fault
``compact_pin_moved`` was caught by the pin and outline table. The final
netlist was proved equal on 198 outputs and 16,086 registers, DRC and LVS
were clean, and the routes have no TopMetal2.

The compact's configuration first lacked the 3:2 layout's extra bench
runs, and its coverage read 99.585% of lines and 98.609% of branches. With
them (added after this run, ``--only bench,coverage,mutants``, run
function_compact50) it read 99.862% and 99.006%, the 3:2 layout's figures,
with mutants 28 of 30 and 19 of 20 in both runs.

2. 3:2 Layout
=============

The 3:2 layout is release 4.0's. It was rebuilt from synthesis with this
release's flow, and ``make signoff-digest`` found its synthesized netlist
and final DEF equal to the digests of release 4.0's
(``signoff/release40_digests.txt``, written from the clean clone of v4.0,
run release_check_40). ``make signoff-layout`` judged it whole again at
commit 503e48a (run signoff_fme50, 99 minutes): SIGNOFF PASS fme with 31
checks and every own check, with every figure of run signoff_release40
again (``runs/signoff.csv`` unchanged, 54.25 mW in scan shift, +0.959 ns
and 67.29 mW at 7.142 ns, the monitor's 12 of 12 runs, the digests
equal). Its new own checks passed on it: net names (102,209 nets, 245,814 instances),
pin rows (offsets 0), and ECO 1's reach from its registers and their
fan-in (22 registers, 67 fan-in cells, 68 flops, 453 gates and 68 buffers
within 300 um). Its views were written again with the die's area in
every model and read back (run handoff_fme50): every port of every model
within 4.5 ps of the flat block, and each model's area equal to the
abstract's size.

3. Compact Against 3:2
======================

The slack of each mode and corner is given in the following table, in
ns, setup over hold, the core clock at 6.25 ns and at 7.142 ns.

======= ================= =================== =================== =================== ===================
Mode    Corner            3:2 at 6.25 ns      Compact at 6.25 ns  3:2 at 7.142 ns     Compact at 7.142 ns
======= ================= =================== =================== =================== ===================
func    slow_1p08V_125C   +0.067 / +0.224     +0.006 / +0.106     +0.959 / +0.224     +0.898 / +0.106
func    typ_1p20V_25C     +1.096 / +0.123     +0.901 / +0.071     +1.988 / +0.123     +1.793 / +0.071
func    fast_1p32V_m40C   +1.459 / +0.061     +1.326 / +0.052     +2.351 / +0.061     +2.218 / +0.052
shift   slow_1p08V_125C   +14.491 / +0.224    +14.425 / +0.106    \-                  \-
shift   typ_1p20V_25C     +15.133 / +0.123    +15.089 / +0.071    \-                  \-
shift   fast_1p32V_m40C   +15.496 / +0.061    +15.463 / +0.052    \-                  \-
capture slow_1p08V_125C   +8.349 / +0.224     +7.811 / +0.106     \-                  \-
capture typ_1p20V_25C     +9.010 / +0.123     +8.710 / +0.071     \-                  \-
capture fast_1p32V_m40C   +9.382 / +0.061     +9.200 / +0.052     \-                  \-
======= ================= =================== =================== =================== ===================

Power on the workload at the typical corner, by group, is given in the
following table in mW, with the other corners and scan shift.

======================== ========= =========
Figure                   3:2       Compact
======================== ========= =========
Clock network, 160 MHz   9.74      9.49
Registers, 160 MHz       26.73     26.78
Combinational, 160 MHz   28.24     26.83
SRAM macros, 160 MHz     11.52     11.53
Total, typ, 160 MHz      76.24     74.62
Total, typ, 140 MHz      67.29     65.84
Slow / fast, 160 MHz     64.06 /   62.69 /
                         93.62     91.73
Scan shift, typ          54.25     53.64
======================== ========= =========

The layouts are compared in the following table. The cell counts are
taken from the final DEF by the prefix of each instance's name, and
congestion is global routing's after its repair.

================================ =============== ===============
Figure                           3:2             Compact
================================ =============== ===============
Die                              2,523.36 x      2,222.40 x
                                 1,682.10 um     1,666.98 um
Cell area (sign-off)             1,854,442 um2   1,832,105 um2
Final utilization                59.7%           67.8%
Routed wire length (sign-off)    6,908,250 um    6,221,820 um
Global route wire length         8,816,198 um    8,081,187 um
Global route usage, tightest     25.28%, 102%    26.49%, 121%
Gcells over capacity             0               0
Hold buffers                     320             329
Repair buffers (rebuffer, slew,  11,960          11,655
fanout, split)
Remapped logic cells             7,507           4,354
Clock tree cells                 3,149           3,194
Spare cells, clusters            2,599, 113      2,507, 109
Worst data transition, slow      0.791 ns        0.936 ns
Clock-path slew, worst           0.191 ns        0.197 ns
``scan_en`` / ``test_mode`` sink 0.244 / 0.264   0.253 / 0.298
slew, slow                       ns              ns
``clk`` skew, insertion          0.274 / 2.028   0.275 / 1.774
                                 ns              ns
SRAM clock advance               0.422 to 0.494  0.454 to 0.528
                                 ns              ns
Static drop                      0.11%           0.12%
================================ =============== ===============

The worst setup slack of each stage at 6.25 ns at the slow corner is given
in the following table, from ``make timing-profile`` on each layout's
sign-off extraction (``build/fme/profile``, ``build/fme_compact/profile``).

=============================================== =========== ======= =======
Stage                                           Unit        3:2     Compact
=============================================== =========== ======= =======
0 read address, enables and data into the SRAMs SRAM inputs +0.396  +0.707
0 read control (request and tag)                align       +1.940  +1.645
0 read issue (scheduler)                        sched       +0.385  +0.093
1 capture beside the original and residual      former      +0.433  +0.450
SRAMs
1 capture beside the window SRAMs               align       +0.222  +0.375
2-3 vertical six-tap                            interp      +0.220  +0.103
3-4 horizontal b and j filters                  interp      +0.118  +0.098
5 clip, lattice lines, phase buffer write       interp      +0.386  +0.191
6 candidate select, bilinear average, residual  bilin       +0.243  +0.169
6 candidate select, bilinear average, residual  former      +0.067  +0.006
7 Hadamard rows                                 satd_lane   +0.476  +0.472
8 Hadamard columns                              satd_lane   +0.426  +0.385
9 absolute sum                                  satd_lane   +0.205  +0.222
10 partition accumulation                       cost        +0.381  +0.136
10-11 cost control                              cost        +0.304  +0.126
11 compare-and-update                           cost        +0.662  +0.607
Output ports                                    ports       +0.460  +0.269
=============================================== =========== ======= =======

The compact's shorter wires cut 1.4 mW of combinational power, and its
worst paths lie in the same stages as the 3:2 layout's. The denser band
takes margin from the long datapath stages (the scheduler, the six-tap
filters, the cost unit), and the window SRAMs' reads and inputs gain from
the narrower spine. The worst path of both layouts runs from the
scheduler's block select into a lane's residual in the former, 30 cells
deep on the compact.

4. Checks Seen to Fail
======================

Each own check of this release was run once on a bad input, and failed:

- The floorplan check on the compact floorplan with the 3:2 ratio: ``FAULT
  outline is 1.3332 wide for each unit of height, not 1.5000``.
- ``scripts/release_digest.py check`` on a copy of release 4.0's final DEF
  with one component moved by a site: ``release digest: final: differs``
  and exit 1.
- ``scripts/check_net_names.py`` on a copy of the 3:2 final DEF with one
  net renamed to an instance's name: ``net names: FAIL, 1 net named like
  an instance``.
- The spare check with ECO 1's reach cut below the cells' distance: to
  60 um on the 3:2 layout (16 flops of 18, 15 buffers of 17) and to 30 um
  on the compact layout (15 flops of 18, 15 buffers of 17; at 40 um it
  still found 18, 119 and 17).
- ``scripts/check_pin_table.py`` on copies of the compact table with one
  pin moved by two tracks and with two pins swapped, and the sign-off's
  fault ``compact_pin_moved`` (caught by the ``rebuilt`` item).
- The read-back's area check on a timing model copy with another area and
  on release 4.0's models, which gave the placed cells' area
  (3,917,405.517 um2).

5. Unchecked
============

The 3:2 layout's power runs at the slow and fast corners were not run
again; its final DEF is release 4.0's byte for byte. The whole
``make signoff handoff handoff-check`` of both layouts from a clean clone
of the release commit has not been run. ``make signoff`` of both layouts
in one target was run later from a clean clone of commit d629a78 (run
signoff_rtc, ``runs/read_to_cost.rst``). The compact's power was taken on
the same testbench activity as the 3:2 layout's, and its scan shift and
140 MHz power at the typical corner only.
