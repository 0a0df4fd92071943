..
   ===========================================================================
   place_outline_fences.rst
   Outline for the current RTL with shallow capture fences
   ===========================================================================

==========================================
Run: Outline Re-derived, Fences of 15 um
==========================================

1. Cause
========

A clean build of commit 9d7e49e failed the floorplan check, because the
RTL had shrunk since the outline was set.

.. code-block:: text

   utilization: 45.87% of 4318771 um2
   FAULT utilization 45.87% is off the target of 48.0%

The shallow fence trial had also shown that capture fences of 30 um fill
the window channel and leave 629 gcells over capacity, against 2 with
fences of 15 um.

2. Fix
======

Synthesis gave the figures below for commit 9d7e49e.

==================================== ===============
Figure                               Value
==================================== ===============
Cells                                78,233
Standard cells                       78,226
Buffers among them                   2,577
Logic cells without buffers          75,649
Registers                            16,056
Clock gates                          96
Standard cell area (um2)             1,371,862
Macro area (um2)                     608,572
Total area (um2)                     1,980,434
==================================== ===============

The core at 48% is 1,980,434 / 0.48 = 4,125,904 um2. With rows of 3.78 um,
sites of 0.48 um, margins of 15.12 um and 12.00 um and a 3:2 die, 437 rows
give a core of 2,499.36 x 1,651.86 um (4,128,593 um2, 47.97%) and a die of
2,523.36 x 1,682.10 um (ratio 1.50012). The datapath band is 1,095.52 um
high and the spine between the macros of a row is 930.08 um wide. The
capture fences are 15 um deep, so the middle 30 um of the window channel is
free of fences.

3. Results
==========

The run built commit e2b99fc from its synthesized netlist through detailed
placement. The checks passed in both modes, the floorplan check passed at
the floorplan (47.98%) and on the stitched design, and the chains hold 2,257
or 2,256 core flops and 260 fabric flops. The worst clk path starts at the
scheduler's queue head.

.. code-block:: text

   u_engine.u_sched.queue_head$_DFFE_PP0P_ to u_engine.u_sched.select_second_y[2]$_DFF_P_
                                           6.573    6.180    0.394 (MET)

The table compares this run with the previous placement.

============================ ================ ================
Figure                       Commit 54d51eb   Commit e2b99fc
============================ ================ ================
Die (um)                     2580.00 x 1719.90 2523.36 x 1682.10
Utilization at floorplan     48.06%           47.98%
Capture fence depth (um)     30               15
WNS clk (ns)                 +0.30            +0.39
WNS fab_clk (ns)             +2.78            +2.75
TNS (ns)                     0.00             0.00
Worst hold, ideal clocks     -0.49            -0.63
Global placement overflow    0.0953           0.0968
Placed cell area (um2)       2,414,527        2,320,224
============================ ================ ================

Runtimes on 8 threads were 10.9 s for synthesis, 0.8 s for the floorplan,
0.4 s for the scan swap, 0.6 s for the grid, 2.1 s for global placement,
0.6 s for the stitch, 1.6 s for the checks and 13.2 s for detailed
placement. Routing was not run on this outline.
