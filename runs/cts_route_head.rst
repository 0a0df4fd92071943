..
   ===========================================================================
   cts_route_head.rst
   Clock tree and global route of the first full netlist
   ===========================================================================

======================================
Run: Clock Tree and Global Route
======================================

1. Setup
========

The clock tree and routing stages ran on the detailed placement of commit
54d51eb (87,317 cells after synthesis, 16,257 registers, 95 clock gates),
with the die of 2,580.00 x 1,719.90 um. Repair used the slow
(slow_1p08V_125C) and fast (fast_1p32V_m40C, SRAMs at fast_1p32V_m55C)
corners in one session, with the functional constraints, propagated clocks
and ``scan_en`` left free. Timing below is on placement estimates after the
clock tree and on global-route estimates after routing. Each stage ran on
four threads pinned to four cores.

The clock tree stage was run four times on the same placement, each time
with a change that the previous run had called for. The routing stage
stopped at its gate every time, so detailed routing was not started.

2. Clock Tree
=============

The root buffer stands at the centre of the datapath band and the tree
builder repeats the wire from the north pin to it. The register tree of
``clk`` has a latency of 1.69 to 2.07 ns at the slow corner by the tree
builder's estimate, and ``fab_clk`` 0.90 to 0.91 ns. The SRAM branch is
measured against the mean arrival at the 15,997 registers of ``clk``:

.. code-block:: text

   sram branch: 15997 registers at 1.876 ns mean, srams at 1.047 ns, 0.830 ns ahead
   sram branch: 15997 registers at 1.855 ns mean, srams at 1.351 ns, 0.504 ns ahead

The first line is the branch as built, the second after one delay cell in
front of its trunk. SRAM input hold at the slow corner was +0.245 ns or
more after repair.

Three faults came out of these runs.

* The synchronized core reset ``_016457_`` reaches 386 registers through a
  chain of 19 buffers left by slew repair at placement. Its recovery check
  passed on placement estimates (+0.84 ns) and failed by 2.57 ns at global
  route. The stage now removes those buffers and has the tree builder make
  a five-level tree (arrival 3.89 ns against 7.45 ns before).
* A hold margin of 0.1 ns everywhere, as the SRAM inputs need, added 4,184
  hold cells, 4,100 of them on the scan inputs of flops. The margin is now
  0.05 ns, and the SRAM clock pins carry 0.05 ns of extra hold uncertainty
  during the repair only.
* The leaf buffers of the tree join no fence, so the capture and
  feedthrough registers were clocked from outside their fences. 184
  register clock pins had over 150 ps of slew at the slow corner, up to
  404 ps at ``u_engine.u_align.capture_a1[32]``. With the 88 leaves moved
  into the fences, the worst is 113 ps and none is over 150 ps.

The table gives the stage's results in the four runs.

=================================== ========== ========== ========== ==========
Figure                              03257d4    6a53eb6    161a68f    0d07689
=================================== ========== ========== ========== ==========
Setup WNS after repair (ns)         +0.240     +0.167     +0.247     +0.235
Hold WNS after repair (ns)          +0.096     +0.097     +0.050     +0.050
Hold cells                          4,340      4,340      512        522
Worst clock pin slew, slow (ps)     404        not read   404        113
Cell area (um2)                     2,507,608  2,507,644  2,474,969  2,475,234
Utilization                         58%        58%        57%        57%
Runtime (s)                         32         33         24         31
=================================== ========== ========== ========== ==========

In the last run clk met setup by 0.235 ns at the slow corner and hold by
0.050 ns at the fast one. fab_clk met setup by 3.30 ns and hold by
0.16 ns.

3. Global Route
===============

Global routing ends with gcells over their adjusted capacity in every run,
and setup misses after the repair on global routes. The table lists the
route stage after each clock tree run.

=================================== ============ ============ ============
Figure                              03257d4      6a53eb6      161a68f
=================================== ============ ============ ============
Gcells over capacity                575          670          548
Setup WNS before repair (ns)        -2.761       -2.950       -2.492
Setup WNS after repair (ns)         -2.568       -1.562       -1.292
Setup TNS after repair (ns)         -65.93       -123.89      -61.43
Hold WNS after repair (ns)          +0.076       +0.077       +0.009
Worst path                          reset        capture      SRAM read
Runtime (s)                         not timed    55           40
=================================== ============ ============ ============

The congestion map (``fme_congestion.png`` of the route stage) shows where
the overflow lies. Nearly half of it (313 of 686 tracks in the last run) is
on TopMetal1 over window rows A and B, in gcells that hold one track. The
rest is horizontal, where the window channel opens onto the spine.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal5          972939        308001           31.66%             2 /  0 / 99
   TopMetal1        78059         15770           20.20%             0 /  1 / 313
   Total          4088332       1097271           26.84%             7 /  4 / 686

On global routes 116 endpoints fail, all on the window read path. 53 end at
the capture registers (SRAM ``A_DOUT`` to ``u_engine.u_align.capture_*``),
57 at ``u_engine.u_interp.vertical_sum`` from the capture registers, and 6
at the window SRAM addresses. The worst path after the reset fix ran from a
capture register of ``u_win_a1`` into the interpolator.

.. code-block:: text

   2.102 ^ u_engine.u_align.capture_a1[30]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   3.568 ^ u_engine.u_align.capture_a1[30]$_DFF_P_/Q (0.270 pF, slew 1.705)
   4.289 ^ wire39192/X (sg13g2_buf_1)
   5.243 ^ wire38387/X (sg13g2_buf_1, slew 1.218)
   ...
   9.836 v u_engine.u_interp.vertical_sum[16][11]$_DFF_P_/D
  -1.562   slack (VIOLATED)

Both misses have one cause. The capture fences fill the whole free depth of
the window channel (30 um each side of 60 um), so the aligner and every
repair buffer of these nets are placed above row B. The capture registers
then drive long wires across the macros, where only TopMetal1 is free, or
along the channel to its mouths. A repair cannot place a buffer next to a
capture register or an SRAM input, since other cells are kept out of the
fences. A trial that moved those buffers into the fences pulled some of
them 463 um and left setup at -1.83 ns, so it was not kept. The cure lies
in the floorplan: room in the channel for the aligner and for buffers, or
fences that follow each register's own pin.

4. Not Run
==========

Detailed routing, antenna repair, the ECO stage, fill, the GDS and the
views were not run on this netlist, so there are no router, antenna or DRC
counts and no sign-off figures. Hold after global route took 2,135 to 2,712
more cells, about three quarters of them again on scan inputs. The tree
builder left 387 ps of skew on the core tree against its limit of 150 ps,
so chain links between branches of the tree need hold cells. This was not
followed further.
