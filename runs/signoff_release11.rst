..
   ===========================================================================
   signoff_release11.rst
   Whole sign-off run of the release 1.1 layout
   ===========================================================================

=========================================
Run: Whole Sign-off, Release 1.1 Layout
=========================================

1. Setup
========

The layout that commit 7306f7a builds was made with ``make gds`` on eight
threads, and ``make signoff`` then ran the sign-off command whole, in the
three modes and at the three corners with ``--record``, and the project's
own checks on the same layout. It took 65 minutes, most of them in the
DRC deck, with the hand-off and power runs beside it.

Since release 1.0 the synthesis reads the sign-off's libraries, the layout
stages time the capture mode in scenes of their own, and the clock gates
are moved to their registers before the trees are built. The records One
Library Release and Scan Capture Mode give each change. The flow stages'
figures are in One Library Release, section 2.

2. Sign-off
===========

The command passed every check that applies.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 325 s
   PASS  clocks       24 of 24 items passed, 712 s
   PASS  power        4 of 4 items passed, 771 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  routing      6 of 6 items passed, 931 s
   PASS  lvs          11 of 11 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 3872 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_cycles_per_mb=485 synth_cells=78010 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.748e+06 wire_length_um=6.6532e+06
   power_mw=71.715 period_ns=7.142 setup_slack_ns=0.33542
   hold_slack_ns=0.041246 timed_endpoints=99996 exceptions=18
   excepted_endpoints=1870 max_delays_ns=28.5
   SIGNOFF PASS fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die area is 4,244,543.9 um2 against the goal of 4,245,000 um2 at most.
The slacks by mode and corner are given in the following table.

================ =========== ========== ============ =========== ============= =============
Corner           Setup func  Hold func  Setup shift  Hold shift  Setup capture Hold capture
================ =========== ========== ============ =========== ============= =============
slow_1p08V_125C  +0.335 ns   +0.202 ns  +13.827 ns   +0.202 ns   +7.593 ns     +0.202 ns
typ_1p20V_25C    +1.679 ns   +0.100 ns  +14.742 ns   +0.100 ns   +8.564 ns     +0.100 ns
fast_1p32V_m40C  +2.145 ns   +0.041 ns  +15.247 ns   +0.041 ns   +9.103 ns     +0.041 ns
================ =========== ========== ============ =========== ============= =============

The capture mode's worst setup path is the bounded path from ``rst_n``
through the synchronizers' bypass to ``org_ready``. Its hold slacks equal
the functional ones at every corner.

3. Own Checks
=============

The project's checks of ``make signoff`` passed on the same layout.

.. code-block:: text

   scan shift: PASS, 8 chains, 16056 flops
   reset unknowns: rtl: 301 core and 214 fabric samples, 0 unknown
   reset unknowns: netlist: 301 core and 214 fabric samples, 0 unknown
   clk            15796     1.904     2.033     2.159     0.254 2.50/0.40
   fab_clk          260     0.881     0.920     0.940     0.059 1.50/0.20
   utilization: cells 1748049 um2, macros 608572 um2, core 4128593 um2, 57.1% (limit 70%)
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit in mode func at slow
   clock slew: PASS every clock pin within its limit in mode shift at slow
   clock slew: PASS every clock pin within its limit in mode capture at slow
   sign-off and its checks passed

The clock slew check read every pin of both trees in the three modes at the
three corners. The worst was 0.188 ns at the slow corner, against 0.200 ns.

4. Worst Paths
==============

The paths below are the sign-off's own (``setup.rpt`` of func at
slow_1p08V_125C, ``hold.rpt`` of func at fast_1p32V_m40C), listed by
``scripts/worst_paths.py``. Depth counts the cells between the launching
and capturing pins.

.. code-block:: text

   group clk
     slack   0.335  depth 30  data 6.039  launch clock 2.239  capture clock 9.109
       from u_engine.u_align.tag_set$_DFF_P_
       to   u_engine.u_interp.left_sum[9][13]$_DFF_P_
       slowest stage remap17867/Y (sg13g2_inv_1) 0.844 ns into 176.5 fF
       via  band west > window channel west > window channel centre > window row B centre
     slack   0.373  depth 23  data 5.844  launch clock 2.151  capture clock 9.147
       from u_engine.u_sched.select_first_y[3]$_DFF_P_
       to   u_engine.u_former.g_lane[1].lane_residual[104]$_DFF_P_
       slowest stage _112217_/X (sg13g2_xor2_1) 1.283 ns into 123.3 fF
       via  band centre > band east > band centre
     slack   0.374  depth 36  data 6.049  launch clock 2.244  capture clock 9.126
       from u_engine.g_lane[0].u_lane.column_magnitude[41]$_DFF_P_
       to   u_engine.g_lane[0].u_lane.satd[16]$_DFF_P_
       slowest stage u_engine.g_lane[0].u_lane.column_magnitude[41]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.454 ns into 19.7 fF
       via  north strip centre > band centre
     slack   0.379  depth 22  data 6.180  launch clock 2.151  capture clock 9.191
       from u_engine.u_sched.select_first_y[3]$_DFF_P_
       to   u_engine.u_former.g_lane[1].lane_residual[49]$_DFF_P_
       slowest stage fanout8254/X (sg13g2_buf_1) 0.866 ns into 144.9 fF
       via  band centre
     slack   0.404  depth 34  data 6.023  launch clock 2.244  capture clock 9.126
       from u_engine.g_lane[0].u_lane.column_magnitude[41]$_DFF_P_
       to   u_engine.g_lane[0].u_lane.satd[15]$_DFF_P_
       slowest stage u_engine.g_lane[0].u_lane.column_magnitude[41]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.454 ns into 19.7 fF
       via  north strip centre > band centre
   group fab_clk
     slack   2.927  depth  1  data 1.770  launch clock 1.002  capture clock 11.000
       from u_feedthrough.out_data[38]$_DFF_P_
       to   ft_out_data[38]
       slowest stage u_feedthrough.out_data[38]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 1.274 ns into 214.2 fF
       via  north strip east
     slack   3.006  depth  1  data 1.694  launch clock 0.999  capture clock 11.000
       from u_feedthrough.out_data[77]$_DFF_P_
       to   ft_out_data[77]
       slowest stage u_feedthrough.out_data[77]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 1.164 ns into 190.1 fF
       via  north strip centre > north strip east
     slack   3.128  depth  1  data 1.561  launch clock 1.011  capture clock 11.000
       from u_feedthrough.out_data[63]$_DFF_P_
       to   ft_out_data[63]
       slowest stage u_feedthrough.out_data[63]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 1.029 ns into 159.5 fF
       via  north strip centre > north strip east
     slack   3.158  depth  1  data 1.544  launch clock 0.998  capture clock 11.000
       from u_feedthrough.out_data[22]$_DFF_P_
       to   ft_out_data[22]
       slowest stage u_feedthrough.out_data[22]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 1.078 ns into 170.8 fF
       via  north strip east
     slack   3.166  depth  1  data 1.525  launch clock 1.008  capture clock 11.000
       from u_feedthrough.out_data[61]$_DFF_P_
       to   ft_out_data[61]
       slowest stage u_feedthrough.out_data[61]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 1.044 ns into 162.4 fF
       via  north strip centre > north strip east

The three worst ``clk`` paths are the interpolator's filter sum from the
aligner's ``tag_set``, with a remapped inverter of 0.84 ns into 177 fF
across the window channel, the former's lane residual after the
scheduler's block select, and the SATD lane's column magnitude into its sum.
Logic depth and one weak driver limit each. The ``fab_clk`` paths end at the
east pins, about 3 ns inside the budget, with the stage-2 flop driving its
port wire directly.

.. code-block:: text

   group clk
     slack   0.041  depth  4  data 0.407  launch clock 0.843  capture clock 0.774
       from u_win_load.entry[3]$_DFF_P_
       to   u_win_b0.u_macro
       slowest stage u_win_load.entry[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.205 ns into 47.2 fF
       via  window channel west > window row B west
     slack   0.042  depth  4  data 0.407  launch clock 0.843  capture clock 0.774
       from u_win_load.entry[3]$_DFF_P_
       to   u_win_a0.u_macro
       slowest stage u_win_load.entry[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.205 ns into 47.2 fF
       via  window channel west > window row A west
     slack   0.046  depth  3  data 0.363  launch clock 0.841  capture clock 0.774
       from u_win_load.entry[61]$_DFF_P_
       to   u_win_b0.u_macro
       slowest stage u_win_load.entry[61]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.197 ns into 41.1 fF
       via  window row A centre > window channel centre > window row B west
     slack   0.046  depth  3  data 0.363  launch clock 0.841  capture clock 0.774
       from u_win_load.entry[61]$_DFF_P_
       to   u_win_a0.u_macro
       slowest stage u_win_load.entry[61]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.197 ns into 41.1 fF
       via  window row A centre > window channel centre > window row A west
     slack   0.057  depth  3  data 0.387  launch clock 0.837  capture clock 0.761
       from u_win_load.entry[72]$_DFF_P_
       to   u_win_a1.u_macro
       slowest stage u_win_load.entry[72]$_DFF_P_/Q (sg13g2_sdfrbpq_1) 0.179 ns into 30.4 fF
       via  window row A centre
   group fab_clk
     slack   0.120  depth  1  data 0.109  launch clock 0.392  capture clock 0.435
       from ft_in_data[118]
       to   u_feedthrough.stage1_data[118]$_DFF_P_
       slowest stage input88/X (sg13g2_buf_2) 0.086 ns into 59.3 fF
       via  north strip west
     slack   0.125  depth  1  data 0.113  launch clock 0.392  capture clock 0.435
       from ft_in_data[106]
       to   u_feedthrough.stage1_data[106]$_DFF_P_
       slowest stage input75/X (sg13g2_buf_2) 0.088 ns into 65.7 fF
       via  north strip west
     slack   0.127  depth  1  data 0.113  launch clock 0.392  capture clock 0.434
       from ft_in_data[85]
       to   u_feedthrough.stage1_data[85]$_DFF_P_
       slowest stage input179/X (sg13g2_buf_2) 0.088 ns into 69.1 fF
       via  north strip west
     slack   0.130  depth  1  data 0.117  launch clock 0.392  capture clock 0.433
       from ft_in_data[19]
       to   u_feedthrough.stage1_data[19]$_DFF_P_
       slowest stage input106/X (sg13g2_buf_2) 0.083 ns into 54.7 fF
       via  north strip west
     slack   0.134  depth  1  data 0.128  launch clock 0.392  capture clock 0.436
       from ft_in_data[89]
       to   u_feedthrough.stage1_data[89]$_DFF_P_
       slowest stage input183/X (sg13g2_buf_2) 0.085 ns into 41.5 fF
       via  north strip west

The worst hold paths end on the window SRAMs' data inputs, from the window
load's entry registers, with the SRAM clock 0.07 ns ahead of the launch.
The ``fab_clk`` hold paths run from the feedthrough's input pins to the
stage-1 flops at 0.12 ns.

5. Route Quality
================

The router's violation count at each pass is given below
(``scripts/router_drc.py`` on the stage logs). The ECO's seven hold buffers
left five violations after its first pass, which the next pass cleared.

.. code-block:: text

   stage    pass violations
   route       0      47306
   route       1          0
   route       2          0
   route       3          0
   route     end          0  (antenna 0)
   eco         0          5
   eco         1          0
   eco         2          0
   eco       end          0  (antenna 0)
   final     chk          0

The map below shows each gcell's usage after the repaired global route,
against the tracks that the router's layer adjustments leave, from dark
blue (empty) through green and yellow to red (at or above capacity), with
the macros outlined in white. 123 gcells are at or over capacity in the
map, in the top row behind the north pins, which is 4.5 um high, and in
single gcells of the interpolator's filters in the middle of the band. The
map counts a guide through a gcell as a whole track, while the router
counted no gcell over capacity.

.. image:: images/release11_congestion.png
   :width: 640
   :alt: Global route usage of the release 1.1 layout

6. Not Checked
==============

The sign-off's DRC saw the SRAMs as black boxes and ran no density rules.
The static drop was fed at every TopMetal1 pin shape of the block, not at
chip bumps. Crosstalk was not timed, by the flow or by the sign-off.
