..
   ===========================================================================
   signoff_release30.rst
   Layout and sign-off of release 3.0
   ===========================================================================

===================================
Run: Release 3.0 Sign-off
===================================

1. Setup
========

Release 3.0 is laid out again from synthesis of the RTL with ECO 2 and the
kept power levers, on release 2.1's floorplan, pin table and settings, with
the 1.0 ns data transition limit in every mode's constraints and a clock
gate in each spare cluster. The first whole ``make signoff`` (commit
1a080ac, run signoff_release30_first, 74 minutes) ended in SIGNOFF PASS
with 31 checks passed and every own check passed but the clock-path slew
check, which found two inputs of a gated tree at 0.205 ns against 0.20 ns
at the slow corner:

.. code-block:: text

   clock slew: FAULT clk rise 0.205 ns over 0.200 ns at clkbuf_2_0_0__000479_/A
   clock slew: FAULT clk rise 0.205 ns over 0.200 ns at clkbuf_2_1_0__000479_/A
   clock slew: FAIL 2 pin slews over the limit in mode func at slow

The root buffer of the interpolator pair gate ``g_pair[2]`` drove two
16x inverters over a long branch. The routed stage's repair leaves clock
nets alone, so it now sizes up a clock driver whose loads read over
0.18 ns on its extraction (commits 12299ef and 4beae66). The first form
also took the reset trees, which the tree builder builds too and which
carry data, and sized up 134 drivers; the second takes only nets that
carry a clock and sized up 8. Every clock pin is then within 0.185 ns.

The layout that commit 4beae66 builds was judged by the sign-off's slack,
electrical, clock and power checks (run signoff_release30) and by every
own check, and the whole ``make signoff handoff handoff-check`` ran on a
clean clone of the release commit (run release_check_30,
``runs/release_check_30.rst``).

2. Result
=========

The results are given in section 3 against release 2.1.

3. Against Release 2.1
======================

The slack of each mode and corner is given in the following table beside
that of run signoff_release21. Setup is the smaller of the register and
output checks, and hold likewise.

======== ================= ===================== ===================
Mode     Corner            Setup (ns), 2.1/3.0   Hold (ns), 2.1/3.0
======== ================= ===================== ===================
func     slow_1p08V_125C   +0.098 / +0.480       +0.161 / +0.187
func     typ_1p20V_25C     +1.809 / +1.749       +0.080 / +0.106
func     fast_1p32V_m40C   +2.245 / +2.201       +0.040 / +0.047
shift    slow_1p08V_125C   +14.024 / +13.826     +0.161 / +0.186
shift    typ_1p20V_25C     +14.853 / +14.733     +0.080 / +0.105
shift    fast_1p32V_m40C   +15.312 / +15.243     +0.040 / +0.047
capture  slow_1p08V_125C   +7.679 / +7.679       +0.161 / +0.187
capture  typ_1p20V_25C     +8.614 / +8.606       +0.080 / +0.106
capture  fast_1p32V_m40C   +9.132 / +9.127       +0.040 / +0.047
======== ================= ===================== ===================

The power of each group at the typical corner is compared in the
following table (runs power_breakdown_21 and power_corners_30, the
sign-off's power check on the workload), with the other figures below it.

=============================== ================= =================
Figure                          Release 2.1       Release 3.0
=============================== ================= =================
Clock network                   10.31 mW          8.67 mW
Registers                       30.34 mW          23.64 mW
Combinational logic             23.48 mW          24.21 mW
SRAM macros                     12.28 mW          10.08 mW
Leakage (in all)                0.02 mW           0.02 mW
Total, typical                  76.41 mW          66.60 mW
Total, slow / fast              64.29 / 93.69 mW  56.01 / 81.74 mW
Scan shift, typical             54.40 mW          54.06 mW
Static drop, worst rail, typ    0.146%            0.099%
Cells at synthesis              78,217            78,492
Hold buffers (power)            197 (0.14 mW)     230 (0.16 mW)
Slew repair buffers (power)     2,629 (0.73 mW)   3,979 (2.47 mW)
Clock gates (RTL), registers    96, 15,333        105, 15,581
behind them
Utilization                     58.1%             58.8%
``clk`` skew, insertion (own)   0.289 / 1.745 ns  0.305 / 2.007 ns
``fab_clk`` skew, insertion     0.032 / 0.725 ns  0.079 / 0.846 ns
SRAM clock advance (own)        0.411 to 0.480 ns 0.390 to 0.442 ns
Worst clock-path slew (own)     0.194 ns          0.185 ns
Data pins above 1.0 / 0.8 ns    1,678 / 3,810     0 / 0
(own count, slow)
Worst data transition, slow     2.15 ns           0.993 ns (sign-off)
Core chains                     2,291 (x6), 2,290 2,293 (x4), 2,292
                                                  (x3)
Fabric chain                    264               264
=============================== ================= =================

The instance tables of the two power runs, summed by unit and cell class
(``make power-breakdown``), put the saving where the levers act: the
spare cell clusters 1.35 to 0.24 mW, the command decoder 1.07 to 0.35 mW,
the scheduler 1.29 to 0.74 mW, the aligner 3.49 to 2.16 mW, the
interpolator 18.08 to 16.03 mW and the SRAM macros 12.28 to 10.08 mW. The
repair and hold cells rose from 9.16 to 10.97 mW, 1.74 mW of it in the
slew repair buffers that the 1.0 ns limit added (2,629 to 3,979 cells).
The own count of data pins above 0.8 and 1.0 ns (``make slew-count``)
reads the sign-off's slow extraction without its capacitance factor and
skips nets held constant by the mode, so it found none on release 3.0,
while the sign-off's electrical check, with the factor, reads 0.993 ns at
the ``SCE`` pin of a capture clock gate on the ``scan_en`` tree.

4. Worst Paths
==============

The worst setup path of ``clk`` at the slow corner runs from the
scheduler's ``select_second_y[0]`` register through the bilinear stage's
pick and the former's subtract to
``u_engine.u_former.g_lane[0].lane_residual[79]``, with +0.480 ns, 40
stages deep. Release 2.1's worst path, from the aligner's tag through the
line rows' select with an ``o21ai_1`` stage at 1.80 ns of slew, is not
among the five worst of release 3.0. The interpolator's
wide-pass gates and the aligner's capture gates take their enables from
registers, and the clock-gating checks of their ``GATE`` pins are within
the setup items above. ``fab_clk`` keeps +3.12 ns at its output ports.
The worst hold path is a window input into the window macro ``u_win_a1``
at the fast corner (+0.047 ns).

5. Not Checked
==============

The DRC deck, LVS, the proofs and the bench of this layout ran in the
clean-clone check (``runs/release_check_30.rst``), not in a whole in-tree
run. The DRC deck treats the SRAMs as black boxes and runs no density
rules, and crosstalk is not timed.
