..
   ===========================================================================
   place_head.rst
   Clean build of the committed RTL through placement
   ===========================================================================

==================================
Run: Committed RTL to Placement
==================================

1. Setup
========

This run built a clean copy of commit 54d51eb (RTL of ab3fe97) from
synthesis to detailed placement, with the checks of the flow. Synthesis
gave the figures below.

==================================== ===============
Figure                               Value
==================================== ===============
Cells                                87,317
Standard cells                       87,310
Buffers among them                   2,866
Logic cells without buffers          84,444
Registers                            16,257
Clock gates                          95
Standard cell area (um2)             1,466,660
Macro area (um2)                     608,572
Total area (um2)                     2,075,232
==================================== ===============

The previous outline put this netlist at 48.50%, so the outline was derived
again. The core at 48% is 2,075,232 / 0.48 = 4,323,400 um2. With rows of
3.78 um, sites of 0.48 um, margins of 15.12 um and 12.00 um and a 3:2 die,
447 rows give a core of 2,556.00 x 1,689.66 um (4,318,771 um2, 48.05%) and a
die of 2,580.00 x 1,719.90 um.

=========================== =============== ===============================
Region                      Height (um)     Contents
=========================== =============== ===============================
Window row A                118.78          u_win_a0, u_win_a1, pins north
Window channel              100.00          capture fences of rows A and B
Window row B                118.78          u_win_b0, u_win_b1, pins south
Datapath band               1,133.32        u_bres at the east end
Original row                118.78          u_org0, u_org1, pins south
North strip                 100.00          feedthrough fences
=========================== =============== ===============================

The spine between the macros of each row is 986.72 um wide.

2. Results
==========

The checks of constraints, macros and supplies passed in both modes on the
stitched design, and the floorplan and scan check passed on the floorplan
(48.06%) and on the stitched design. The eight chains hold 2,202 or 2,201
core flops each in chains 0 to 6 and 260 fabric flops in chain 7.

Setup repair at placement removed 8,818 buffers, added 8,970 and resized
35,653 cells. The worst clk path is the read of ``u_win_b0``.

.. code-block:: text

   0.000    0.000 ^ u_win_b0.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   5.482    5.482 ^ u_win_b0.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.572    6.054 ^ max_cap6839/X (sg13g2_buf_1)
   0.064    6.118 ^ u_engine.u_align.capture_b0[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.515    6.417   library setup time
            0.299   slack (MET)

The 19 worst clk endpoints are SRAM capture registers, followed by
``u_engine.u_interp.vertical_sum[19][9]`` at 0.436 ns. Synthesis found its
latest path from ``u_engine.u_align.tag_rotate[2]`` to
``u_engine.u_interp.vertical_sum[3][13]``. fab_clk met with 2.78 ns, from
``u_feedthrough.out_data[11]`` to ``ft_out_data[11]``.

The table lists the figures and the runtime of each stage on 8 threads.

============================ ================ =============
Stage                        Result           Runtime (s)
============================ ================ =============
Synthesis                    87,317 cells     15.7
Floorplan                    48.06%           0.6
Scan swap                    16,257 flops     0.4
Power grid                   connected        0.6
Global placement             overflow 0.0953  1.6
Scan stitch                  8 chains         0.5
Checks                       passed           1.6
Detailed placement           WNS clk +0.30    18.5
Picture                                       3.1
============================ ================ =============

============================ ===============
Figure                       Value
============================ ===============
WNS clk (ns)                 +0.30
WNS fab_clk (ns)             +2.78
TNS (ns)                     0.00
Worst hold, ideal clocks     -0.49
Placed cell area (um2)       2,414,527
Placed utilization           56%
============================ ===============

3. Not Run
==========

Clock tree, routing, extraction, DRC and IR drop were not run, and hold is
read with ideal clocks. The capture registers are reached through a
``max_cap`` buffer on each SRAM output. They sit in a fence along the whole
pin edge, so some lie far along the edge from their pin.
