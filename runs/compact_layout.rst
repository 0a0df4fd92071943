..
   ===========================================================================
   compact_layout.rst
   Floorplan and attempts of the compact 4:3 layout
   ===========================================================================

==============================
Run: Compact Layout
==============================

1. Floorplan
============

The compact layout ``fme_compact`` places release 4.0's synthesized netlist
(78,492 cells, byte-equal) on the 1080p40 chip's slot of 2,222.40 x
1,666.98 um. ``make LAYOUT=compact`` reads ``flow/settings_compact.tcl``
after ``flow/settings.tcl`` and builds into ``build/fme_compact``. With
the 3:2 layout's margins of 12.00 and 15.12 um the core is 4,580 sites by
433 rows (2,198.40 x 1,636.74 um). The floorplan check reads the ratio and
the utilization target from the layout's settings and passed:

.. code-block:: text

   outline: 2222.40 x 1666.98 um, 1.3332 wide for each unit of height (target 1.3333)
   utilization: 55.10% of 3598209 um2
   floorplan and scan targets met

Run with the 3:2 ratio on the same floorplan, the check failed as it
should:

.. code-block:: text

   FAULT outline is 1.3332 wide for each unit of height, not 1.5000
   Error: check_floorplan.tcl, 399 1 floorplan or scan faults

The rows keep the 3:2 layout's order and heights, so the datapath band is
1,080.40 um tall and the spine between the west and east macros 629.12 um
wide (930.08 um in the 3:2 layout). The macros stay flush west and east in
the same orientations, ``u_bres`` at the east end of the band, with the
same halo, capture fences, channel mouths and feedthrough fences at a
third of the width from each edge. The pins keep release 1.2's order,
layers, pitch and sizes on each edge. The north and south rows moved by
-150.72 and -150.24 um (half the width difference is 150.48 um; ``clk``
snaps to a track at the centre of the north edge), and the west and east
rows by -15.12 um, the height difference.

2. Attempts
===========

Each attempt was built from floorplan to the last stage that its reports
allowed, on 8 threads, and judged at placement and global route by the
stage reports at the slow corner (scan flops, clock gates, derates and
uncertainty in), the congestion map, a picture of the cells by unit and
the share of the window channel's middle that its cells fill. The
figures are given in the following table beside the 3:2 layout's release
build.

============ ========= ======= ======== ========= ========= ======== ======== =========
Attempt      Density   Place   Tree     GRT over  GRT after DRT      After    Sign-off
                       (ns)    (ns)     capacity  repair    (ns)     ECO      setup
============ ========= ======= ======== ========= ========= ======== ======== =========
3:2 release  0.60      \-      +0.061   0         +0.136    +0.189   +0.030   +0.067
compact_a1   0.60      -0.10   -1.173   206       -0.479    \-       \-       \-
compact_a2   0.72      -0.04   -0.190   0         +0.037    -0.244   -1.266   \-
compact_a3   0.72, cap -0.42   -0.445   2,395     \-        \-       \-       \-
compact_a4   0.72, 10  \-      \-       \-        \-        \-       \-       \-
compact_a5   0.80      -0.13   -0.192   0         +0.091    -0.165   -0.030   -0.006
compact_a6   0.80      -0.13   -0.192   0         +0.091    -0.165   -0.052   +0.0007
compact_a7   0.80      -0.34   -0.399   1         \-        \-       \-       \-
compact_a9   0.80      -0.15   -0.259   17        \-        \-       \-       \-
compact_a10  0.80      -0.13   -0.192   0         +0.091    -0.165   -0.050   +0.0064
============ ========= ======= ======== ========= ========= ======== ======== =========

The tree and ECO columns are each stage's own figure after its repair.
The ECO stage reads the slow corner with the extracted capacitance times
1.12, and the sign-off column is the sign-off's slack check.

compact_a1 kept the 3:2 layout's settings. Global placement started at
57.7% of the rows against a density of 0.60 (48.4% in the 3:2 layout),
so the placer spread cells into every free area: the north strip above
``u_org1``, the die's 12 um west margin beside row B and the window
channel. Global routing left 206 gcells over capacity, 187 of them on
TopMetal1 (the west margin beside ``u_win_b0`` and columns over
``u_org1``), and behind the clock tree setup read -1.173 ns. The worst
path ran through three cells of the window channel's logic that repair
had moved 185 um, from y = 190 um in the channel to y = 374 um across
row B.

compact_a2 raised the density to 0.72, the 3:2 layout's headroom over
its rows' utilization (0.60 / 0.484). Global routing had no overflow and
met +0.037 ns after repair. The channel's middle under the west macros
still started at 65.8% of its area (59.1% in the 3:2 layout) and reached
72% behind the clock tree, and repair again moved channel cells across
row B: a buffer between ``u_win_b0``'s ``A_DOUT[53]`` and its capture
register (-0.244 ns at detailed route) and a gate of ``u_win_b1``'s
address (-1.266 ns after the ECO stage). A run of the tree stage with
setup repair that moves no cells kept those cells in place but repaired
nothing, and one that only skips placing again changed nothing, so the
cause was taken to be the channel's fill.

compact_a3 capped the density of the channel's middle under the macros at
60% by partial blockages. The placer moved the channel's logic into the
spine and above row B, and global routing left 2,395 gcells over capacity
at -6.3 ns. It was stopped. compact_a4 made the capture fences 10 um deep,
since their registers filled 35% of the 15 um boxes, to give the channel's
middle two more rows. The fences then held only two whole rows, and
detailed placement failed with 1,622 sites short (DPL-0036). It was
stopped; the fences stay at 15 um.

compact_a5 raised the density to 0.80. The channel's middle under the
west macros started at 57.4%, below the 3:2 layout's 59.1%, channel cells
moved only along the channel behind the tree, global routing had no
overflow and the tightest area read 121% of what detailed routing can
fill. The sign-off's slack check missed by 0.006 ns on one endpoint, from
the scheduler's ``select_first_x`` into a lane's residual in the former,
where two single-strength buffers drove 67 and 79 fF. compact_a6 gave the
ECO stage a setup margin of 0.05 ns, the margin that the speed grade's
trials used, and met every slack item with +0.0007 ns at 6.25 ns
(electrical pass, hold +0.052 ns). The ECO stage's own reading was
-0.052 ns. A margin of 0.10 ns read -0.067 ns in the ECO stage, worse
than 0.05 ns, and was not taken to the sign-off.

The spare check of compact_a6's whole sign-off failed: legalizing in the
placement stage had pushed two cells of the cluster beside the north
strip's west mouth (``spare_c102``) 7 to 16 um into the mouth, where no
cluster may lie. compact_a7 kept every cluster 7.56 um clear of every
keep-out. Ten grid points found no room, and the spares that moved changed
detailed placement enough for -0.399 ns behind the tree and one gcell over
capacity, so it was stopped. compact_a9 kept the clusters 15 um clear of
the channel mouths alone. One cluster moved, and global routing left 17
gcells over capacity on TopMetal1, where two nets crossed ``u_org0`` in
one column. It was stopped. compact_a8 moved the three spare cells out of
the mouth in the ECO stage, and legalizing put two of them back.
compact_a10 moves them in the ECO stage away from the spine and holds them
FIRM on the site grid there, so that legalizing moves their neighbours.
Its placement, tree and routes are compact_a6's, the spare check passes,
and the sign-off's slack check met every item with +0.0064 ns at 6.25 ns
(electrical pass, hold +0.052 ns). The step does nothing on the 3:2
layout, whose final DEF stays equal to release 4.0's.

3. Kept
=======

compact_a10 is the release's compact layout. Its settings over the 3:2
layout's are the die, the utilization target and ratio, a placement
density of 0.80, the ECO stage's setup margin of 0.05 ns and the spare
control areas taken from its own placement (109 clusters, 2,398 spare
cells). The sign-off and own checks of the whole run are recorded in
``runs/signoff_release50.rst``.

4. Unchecked
============

The attempts were judged by the stage reports, the congestion map, the
picture by unit and the channel counts. ``make timing-profile`` reads the
sign-off's extraction of a routed layout, so it was run on the kept
layout only, not on each attempt at placement and global route. The
placement of the stopped attempts was not taken further. The compact's
setup margin rests on one exact layout: the flow repeats it byte for byte
at 8 threads, but each change before the ECO stage moved the worst path
by 0.1 to 0.3 ns behind the tree in these attempts.
