..
   ===========================================================================
   place_repair.rst
   Placement of the first full netlist, with and without repair
   ===========================================================================

===================================
Run: Setup Repair at Placement
===================================

1. Setup
========

The first full netlist had 86,770 cells (86,763 standard cells, of which
2,423 are buffers and 15,670 registers) and 2,058,926 um2 with the seven
SRAMs (1,450,354 um2 of standard cells and 608,572 um2 of macros). The
outline was derived from it as follows.

* Core area at 48% utilization: 2,058,926 / 0.48 = 4,289,429 um2.
* Rows of 3.78 um and sites of 0.48 um, with margins of 15.12 um (four
  rows) and 12.00 um (25 sites), and a die of 3 wide by 2 high.
* 445 rows give a core of 2,544.48 x 1,682.10 um (4,280,070 um2, 48.10%)
  and a die of 2,568.48 x 1,712.34 um (ratio 1.49998).

With three macro rows of 118.78 um, a window channel and a north strip of
100 um each, the datapath band is 1,125.76 um high and the spine between
the macros of a row is 975.20 um wide.

Timing is at slow_1p08V_125C with scan flops, ideal clocks, 5% derates and
the specification's uncertainty, on placement parasitics. The engine
sources were not yet committed at this run, so the netlist is that of the
engine as it then stood.

2. Without Repair
=================

Global placement, the scan stitch, electrical repair and detailed placement
alone left clk at -2.48 ns. The worst path runs from the scheduler's queue
head through about 30 levels into a bilinear lane register.

.. code-block:: text

   Startpoint: u_engine.u_sched.queue_head$_DFFE_PP0P_
   Endpoint:   u_engine.u_bilin.g_lane[0].lane_pred[61]$_DFF_P_
       0.360    0.360 v u_engine.u_sched.queue_head$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       ...
       0.660    7.628 ^ _135152_/Y (sg13g2_o21ai_1)
       0.692    8.320 v _135165_/Y (sg13g2_a21oi_1)
       0.227    9.033 v _135169_/X (sg13g2_xor2_1)
              -2.481   slack (VIOLATED)

3. With Repair
==============

``repair_timing -setup`` before legalization removed 9,469 buffers, added
11,783 and resized 47,371 cells. clk then met with 0.20 ns, and the worst
path is the SRAM read into its capture register.

.. code-block:: text

   0.000    0.000 ^ u_win_a1.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.505    5.505 ^ u_win_a1.u_macro/A_DOUT[49] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.623    6.128 ^ max_cap6616/X (sg13g2_buf_1)
   0.075    6.203 ^ u_engine.u_align.capture_a1[49]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.524    6.408   library setup time
            0.205   slack (MET)

The next worst paths, all met, are listed below.

============================================= =============================================== ========
Startpoint                                    Endpoint                                        Slack ns
============================================= =============================================== ========
u_engine.u_interp.vertical_sum[17][5]         u_engine.u_interp.g_pair[4].stored[210]         0.440
u_engine.u_interp.vertical_sum[15][1]         u_engine.u_interp.g_pair[3].stored[491]         0.454
u_engine.u_former.step[1]                     u_engine.u_bilin.upsampled[16]                  0.475
u_engine.u_sched.task_base[1]                 u_engine.u_bilin.g_lane[1].lane_pred[55]        0.486
============================================= =============================================== ========

fab_clk met with 2.66 ns, on the path from the second feedthrough stage to
``ft_out_data[12]``.

4. Figures
==========

The table gives both runs.

====================== ================ ================
Figure                 Without repair   With repair
====================== ================ ================
WNS clk (ns)           -2.48            +0.20
TNS (ns)               -2,549.59        0.00
WNS fab_clk (ns)       +2.66            +2.66
Worst hold (ns)        -0.35            -0.34
Cell area (um2)        2,388,210        2,407,976
Placed utilization     56%              56%
====================== ================ ================

Hold is read with ideal clocks and is left to the clock tree stage. The
SRAM read path has 0.20 ns left before the early SRAM clock branch, which
the clock tree stage adds. Routing, DRC and extraction were not run.
