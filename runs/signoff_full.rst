..
   ===========================================================================
   signoff_full.rst
   First whole sign-off run of the frozen RTL
   ===========================================================================

================================
Run: Whole Sign-off, Frozen RTL
================================

1. Setup
========

A clean copy of commit ba5e156 (the frozen RTL) was built with ``make gds``
on eight threads, with the two flow fixes that followed it (commits 2ba0eea
and 65631c2), so the layout equals what commit 65631c2 builds. The sign-off
command then ran whole, in both modes and at the three corners, with
``--record``. The project's own checks ran on the same layout.

The flow stages gave the figures below, with setup at slow_1p08V_125C and
hold at fast_1p32V_m40C on ``clk``.

==================== ========== ========== =============================
Stage                Setup (ns) Hold (ns)  Note
==================== ========== ========== =============================
Detailed placement   +0.64      -0.55      ideal clocks
Clock tree           +0.306     +0.050     after repair
Global route         +0.408     +0.070     0 gcells over capacity
Detailed route       +0.371     +0.055     0 router violations
ECO and fill         +0.371     +0.100     final database
==================== ========== ========== =============================

The first try of this run stopped in four checks, because the clock tree
stage named a buffer and its output net alike (``sram_clk_north``), which
the netlist reader of the sign-off checks refused. Commit 65631c2 renamed
the nets, and the whole chain from the clock tree on was built again.

2. Sign-off
===========

The command passed every check that applies.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 208 s
   PASS  clocks       16 of 16 items passed, 452 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  routing      6 of 6 items passed, 718 s
   PASS  lvs          11 of 11 items passed, 856 s
   PASS  rtl          7 of 7 items passed, 909 s
   PASS  drc          3 of 3 items passed, 3322 s
   figures: bench_cycles_per_mb=485 synth_cells=78065 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.7942e+06 power_mw=73.453
   setup_slack_ns=0.41905 hold_slack_ns=0.090815
   SIGNOFF PASS fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures by mode and corner are these.

================ ================ ================
Corner           Setup func (ns)  Hold func (ns)
================ ================ ================
slow_1p08V_125C  +0.419           +0.354
typ_1p20V_25C    +1.648           +0.196
fast_1p32V_m40C  +2.161           +0.091
================ ================ ================

The shift mode met setup by 14.1 ns and hold by 0.091 ns. Clock skew was
0.258 ns, insertion 1.897 ns at the slow corner, clock pin slew 73 ps at the
typical corner, port skew 0.063 ns. Power was 73.5 mW on the workload, and
the static drop 3.2 mV (0.26%), with both supplies fed at all 33 of their
TopMetal1 pin shapes. Utilization was 58.2%, with 98,255 placed cells.

3. Own Checks
=============

The project's checks of ``make signoff`` gave these results.

.. code-block:: text

   scan shift: PASS, 8 chains, 16056 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clk            15796     1.657     1.773     1.892     0.234 2.50/0.40
   fab_clk          260     0.824     0.831     0.840     0.015 1.50/0.20
   utilization: cells 1794244 um2, macros 608572 um2, core 4128593 um2, 58.2% (limit 70%)
   topmetal2: no TopMetal2 shape in the block, so TM2.bR has nothing to measure
   clock slew: PASS does not apply, since no file in constraints sets set_max_transition -clock_path

Hold repair inserted 356 hold buffers in the clock tree stage, 2,104 at
global route and 1,264 in the ECO. The final netlist holds 225 delay cells
(sg13g2_dlygate4sd1 to sd3); the rest are buffers. The plan had budgeted
about 500 delay cells on the SRAM inputs (design review DR-11).

4. Not Checked
==============

The DRC ran without the density rules, which the configuration does not
ask for, and sees the SRAM macros as black boxes. The static drop was fed at
every TopMetal1 pin of the block, so it shows the block's own grid and not
the chip's bumps. The rtl check rests on 20,000 random cycles for 843 of
50,212 compare points in the SATD lanes. The layout of this run came from ``make gds`` in a clean copy, with the
sign-off command and the checks run on it by hand.

5. Rebuild
==========

``make signoff`` was then run in one piece from a clean clone of commit
31734ef, on eight threads. It rebuilt the block from synthesis to GDS, ran
the sign-off command with ``--record`` and the five checks, and passed in
56 minutes (``SIGNOFF PASS fme: 29 passed``, ``sign-off and its checks
passed``). Its runs/signoff.csv equals the committed one, and the clock
tree check read the same skew, insertion and utilization.
