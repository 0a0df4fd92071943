..
   ===========================================================================
   corner_capacitance.rst
   Routed repair on the sign-off's corner capacitance
   ===========================================================================

=========================================
Run: Routed Repair at Corner Capacitance
=========================================

1. Cause
========

The first layout of release 2.0 (run spares_first, flow of commit d0b6e81
before the change below) met setup by +0.233 ns in the layout tool after
the routed repair, but the sign-off's timing groups found one miss at the
slow corner (run spares_first_timing):

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 242 s
           fail setup/func/slow_1p08V_125C: -0.037761 ns (at least 0),
           u_engine.u_align.capture_b1[14]$_DFF_P_/Q to
           u_engine.u_interp.left_sum[10][13]$_DFF_P_/D

The path leaves an aligner capture register in the window channel and
crosses to the interpolator. Its first two stages drive long wires: the
register itself 95.6 fF at 0.61 ns of slew, and a repair buffer
(``sg13g2_buf_1``) 186.8 fF at 1.18 ns, which together took 1.90 ns. The
sign-off times the slow corner with the extracted capacitance times 1.12
and the fast corner with it times 0.88, while the routed repair read the
nominal extraction for both. On a load of this size the 12% cost 0.27 ns,
against 0.14 ns on the worst path of release 1.1.

2. Fix
======

The routed repair (``flow/eco.tcl``) now writes the nominal SPEF, scales
its capacitances with ``scripts/spef_scale.py`` by 1.12 for the slow
scenes and by 0.88 for the fast ones, the capture mode's included, and
times and repairs on those copies. A first try read the copies into the
functional scenes only, so the capture scenes lost their parasitics and
showed hold misses of 0.45 ns into the SRAM inputs, which the repair then
padded with 300 hold buffers (run corner_capacitance_scenes). Both modes
now read the copies.

3. Result
=========

The table compares the routed repair before and after the change. The
slack columns are the layout tool's, on the parasitics that each run's
repair read. The layout after the change also holds one cluster more (113
against 112), because the spare grids' seam was closed in between (the
spare check had found 23 cells more than 200 um from a cluster north of
the original SRAM row).

============================ ================ ====================
Figure                       Nominal (before) Corner copies (after)
============================ ================ ====================
Setup before repair          +0.233 ns        -0.178 ns
Setup after repair           +0.232 ns        +0.083 ns
Hold after repair            +0.051 ns        +0.052 ns
Hold buffers in the repair   19               16
Nets rerouted                53               83
Sign-off setup, func, slow   -0.038 ns        passes (run corner_capacitance)
============================ ================ ====================

The sign-off's timing groups (parasitics, electrical, corners, slack,
constrained, clocks, exceptions, sdc) all passed on the new layout in run
corner_capacitance. The whole sign-off of the layout is run
signoff_release20.
