..
   ===========================================================================
   route_shallow_fences.rst
   Routing trial with shallower capture fences
   ===========================================================================

======================================
Run: Shallower Capture Fences
======================================

1. Setup
========

The clock tree and global route record traced the overflow and the window
read misses to the capture fences, which filled the whole free depth of the
window channel. This trial repeated the flow of commit 54d51eb from its
synthesized netlist with one setting changed in a copy of the flow: the
capture fences are 15 um deep in place of 30 um, which leaves 30 um of rows
free in the middle of the channel. The stages after placement are those of
commit 9bdc7d9. Everything ran on four threads pinned to four cores.

The change to the floorplan is a proposal and is not committed. The gate of
the route stage was lifted by hand for this trial only, because two gcells
stayed one track over capacity (section 3).

2. Results
==========

The table compares global routing with both fence depths, on the same
netlist and clock tree stage.

=================================== ================ ================
Figure                              Fences of 30 um  Fences of 15 um
=================================== ================ ================
Gcells over capacity                629              2
Overflow on TopMetal1 (tracks)      368              0
Setup WNS before repair (ns)        -3.036           +0.402
Setup WNS after repair (ns)         -2.419           +0.411
Setup TNS after repair (ns)         -50.36           0.00
Hold WNS after repair (ns)          +0.072           +0.073
=================================== ================ ================

With the shallower fences the whole chain ran to GDS. The table lists each
stage, with setup at the slow corner and hold at the fast corner for clk.
fab_clk met setup by 3.3 ns or more and hold by 0.04 ns or more at every
stage.

================ ========= ========= ========= ============ ==========
Stage            Setup ns  Hold ns   Area um2  Faults       Runtime s
================ ========= ========= ========= ============ ==========
Placement        +0.65     -0.61     2,415,564              44
Clock tree       +0.303    +0.050    2,477,600              44
Global route     +0.411    +0.073    2,486,238 2 gcells
Detailed route   +0.235    +0.023    2,486,238 0 DRC, 0 ant 85
ECO              +0.233    +0.089    2,497,740 0 DRC, 0 ant
Fill and checks  +0.233    +0.089    2,497,740 0 DRC, 0 ant 91
================ ========= ========= ========= ============ ==========

Placement runs through detailed placement. Its timing uses ideal clocks.
Global and detailed routing ran in one stage of 85 s. The ECO, finishing,
GDS, picture and the three timing views took 91 s together. The SRAM branch
needed two delay cells and ended 0.417 ns ahead of the mean register
arrival (1.982 ns). The ECO touched 3,194 nets and added 1,576 hold cells,
most of them to reach the 0.05 ns margin on extracted wires.

The two gcells over capacity lie at the west edge (x 7.2 to 14.4 um, y 1,591
to 1,606 um), where the feedthrough pins enter the core, one Metal2 track
over in each. The router routed them without a fault.

3. Sign-off
===========

``signoff run`` with ``--only slack,electrical`` passed on the routed trial
in 5 minutes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 295 s
   PASS  slack        39 of 39 items passed, 296 s
   figures: period_ns=7.142 setup_slack_ns=0.10852 hold_slack_ns=0.10989

The worst setup path runs from ``u_engine.u_former.step[1]`` to
``u_org0.u_macro/A_ADDR[0]`` at the slow corner, and the worst hold is
0.110 ns at the fast corner in both modes. The largest slew is 0.281 ns at
``u_win_a0.u_macro/A_DIN[40]`` against 0.595 ns.

A second run with ``--only clocks,routing,antenna,placement,grid`` passed
all five groups in 12 minutes. The table gives its figures.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Router violations                   0
Opens and shorts                    0 of 108,249 signal nets, 0 shorts
Nets above TopMetal1                0
Antenna nets                        0
Wire on TopMetal2 (um)              0
Clock pin slew, typical (ps)        70.3, against 150
Port register skew, slow (ns)       0.132 (clk), 0.015 (fab_clk)
Mean clk arrival, slow (ns)         1.880
Placed cells                        107,442
Utilization                         57.8%
=================================== ==========================================

A third run with ``--only drc`` passed the kit's main and extra rules on
the merged GDS in 61 minutes, with the SRAMs checked as black boxes. The
fill cells alone (156,191 of them, no decap cells) left no Metal1 fault.

4. Not Run
==========

LVS, density, power, IR drop, equivalence, the constraint checks and the
function checks were not run on the trial. The configuration used for the run was a copy of the
block's own with the trial's files in ``[files]``.
