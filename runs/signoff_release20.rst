..
   ===========================================================================
   signoff_release20.rst
   Layout and sign-off of the new base, release 2.0
   ===========================================================================

===================================
Run: Release 2.0 Sign-off
===================================

1. Setup
========

Release 2.0 is laid out again from synthesis of the locked RTL, which is
release 1.2's, on the floorplan, pin table and settings of release 1.1,
with spare cell clusters added after global placement (fme Specification,
section 11). Every stage ran on eight threads and saved a database; from
synthesis to the final DEF the flow took about three minutes. ``make
signoff`` then judged the layout that commit 8e6c621 builds with
``signoff/fme.toml`` and ``--record``, and ran the project's own checks.
The whole target took 60 minutes, most of it the DRC deck.

2. Result
=========

The sign-off passed in the three modes at the three corners, and so did
every own check.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  slack        57 of 57 items passed, 229 s
   PASS  rtl          7 of 7 items passed, 952 s
   PASS  faults       2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16300 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit in mode capture at fast
   spare check: PASS (113 clusters, 2486 spare cells)
   sign-off and its checks passed

The sign-off's own proof (``equiv``) showed the final netlist equal to the
locked RTL, spares included, with no entry for them. Its ``rtl`` check
again rests 846 of 50,266 compare points on 20,000 random cycles, as in
every release. The rebuilt check found release 1.2's pin and outline table
equal to the one written from this layout, and the faults check caught
both project faults (a pin moved by a track, and the DR-12 fault in the
bench). The goals were met: 485 cycles per macroblock (at most 560) and
4,244,544 um2 of die (at most 4,245,000).

3. Against Release 1.2
======================

The slack of each mode and corner is given in the following table beside
that of run signoff_release12.

======== ================= ==================== ==================
Mode     Corner            Setup (ns), 1.2/2.0  Hold (ns), 1.2/2.0
======== ================= ==================== ==================
func     slow_1p08V_125C   +0.335 / +0.098      +0.202 / +0.161
func     typ_1p20V_25C     +1.679 / +1.809      +0.100 / +0.080
func     fast_1p32V_m40C   +2.144 / +2.245      +0.041 / +0.040
shift    slow_1p08V_125C   +13.827 / +14.024    +0.202 / +0.161
shift    typ_1p20V_25C     +14.742 / +14.853    +0.100 / +0.080
shift    fast_1p32V_m40C   +15.247 / +15.312    +0.041 / +0.040
capture  slow_1p08V_125C   +7.592 / +7.679      +0.202 / +0.161
capture  typ_1p20V_25C     +8.564 / +8.614      +0.100 / +0.080
capture  fast_1p32V_m40C   +9.102 / +9.132      +0.041 / +0.040
======== ================= ==================== ==================

The other figures are compared in the following table. Cells and area
come from the sign-off's report, clocks from the own clock tree check,
power from the sign-off's power check at each corner (runs
power_corners_20 and shift_power_20 on this layout).

=============================== ================= =================
Figure                          Release 1.2       Release 2.0
=============================== ================= =================
Cells at synthesis, SRAMs aside 78,069            78,069
Placed cells, fill aside        94,222            97,151
Of these, logic and repair      94,222            94,665
Of these, spares and their ties none              2,486
Hold buffers                    254               197
Cell area                       1,750,002 um2     1,789,492 um2
Utilization                     57.1%             58.1%
Wire length                     6,677,802 um      7,018,618 um
``clk`` skew, insertion (own)   0.254 / 2.159 ns  0.289 / 1.745 ns
``fab_clk`` skew, insertion     0.059 / 0.940 ns  0.032 / 0.725 ns
SRAM clock advance (own)        0.363 to 0.390 ns 0.411 to 0.479 ns
Worst clock-path slew (own)     0.188 ns          0.194 ns
Core chains                     2,259 (x6), 2,260 2,291 (x6), 2,290
Fabric chain                    260               264
Power, slow, workload           60.32 mW          64.29 mW
Power, typ, workload            71.74 mW          76.42 mW
Power, fast, workload           88.31 mW          93.70 mW
Power, typ, scan shift          53.68 mW          54.38 mW
Static drop, worst rail         0.087%            0.146%
=============================== ================= =================

Power rose by 4.7 mW at the typical corner. The sign-off's instance power
of run power_corners_20 puts 1.36 mW in the 226 spare flops, whose clock
pins toggle every cycle, and 1.50 mW more in the clock tree, which
reaches them as 226 more sinks spread over the core. The rest, 1.66 mW in
logic and 0.16 mW in the functional flops, comes with the new placement.
The spare gates draw only leakage.

4. Worst Paths
==============

The worst setup path of ``clk`` at the slow corner runs from the
aligner's ``tag_set`` register through the select of the interpolator's
line rows to ``u_engine.u_interp.line_rows[4][126]``, with +0.098 ns. Its
two long stages are a repair buffer that drives 328 fF and an
``sg13g2_o21ai_1``, the only size of that cell in the kit, that drives
118 fF at 1.80 ns of slew, within the library's limit. Release 1.2 had
1,693 pins above 1.0 ns of slew at the slow corner and release 2.0 has
1,669, so such stages are not new. ``fab_clk`` keeps +3.07 ns at its
output ports. The worst hold path is a window input into
``u_win_load.entry[69]`` at the fast corner (+0.040 ns), as in release 1.2,
and the worst recovery path reaches spare flops of cluster c003 with
+1.84 ns.

The spare flops end all seven core chains and the fabric chain, since the
stitch chooses each end among the flops that the reset clears, nearest to
its trial end. They sit in the group of flops on the ungated tree, which
the stitch orders as one serpentine, so a few chains carry most of them,
with hops of about one grid pitch.

5. Not Checked
==============

The DRC deck treated the SRAMs as black boxes and ran no density rules,
and crosstalk is not timed, as for release 1.2. No change has yet been
made with the spares, so the reach of a metal-only change rests on the
spare check's distances and counts.
