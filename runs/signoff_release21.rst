..
   ===========================================================================
   signoff_release21.rst
   Sign-off of ECO 2, release 2.1
   ===========================================================================

===================================
Run: Release 2.1 Sign-off
===================================

1. Setup
========

``make signoff`` on commit df6f683 built ECO 2 on release 2.0's final
database in the same checkout, which the unchanged sources had built in
``build/fme`` (final DEF equal to release 2.0's run signoff_release20), and
judged the change's layout with ``signoff/fme_eco2.toml`` and
``--record``. The mapping took two rounds (``runs/eco2_route.rst``). The
whole target took 71 minutes with release 2.0's layout already built: the
change's steps 4 (two rounds of mapping, edit and route of about 30 s
each, then the finish step and the GDS), the sign-off 61, of which the
DRC deck took most, and the own checks 7. The power runs (power_corners_21, shift_power_21) and the
hand-off (handoff_release21) were run on the same layout afterwards.

2. Result
=========

The sign-off passed in the three modes at the three corners, and so did
every own check.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 442 s
   PASS  slack        57 of 57 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 3646 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 37 s
   SIGNOFF PASS fme_eco2: 32 passed; not applicable: levels, record
   scan shift: PASS, 8 chains, 16300 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit in mode capture at fast
   spare check: PASS (113 clusters, 2486 spare cells, 28 used)
   Verdict: EQUIVALENT (exit 0)             (proof against release 2.0)
   Verdict: NOT-EQUIVALENT (exit 1)         (its copy with one gate changed)
   masks: PASS every changed layer is allowed (7)
   sign-off and its checks passed

The ``[frozen]`` check found no change of base layers (cells, places and
fill), clock tree, ports, pins, pin order or outline, and none on Via4,
Metal5, TopVia1 or TopMetal1. The goals were met: 0 cells added, removed,
moved and resized, 70 nets rerouted (at most 78), 485 cycles per
macroblock (at most 560) and 4,244,544 um2 of die. The sign-off's own
proof showed the final netlist equal to the changed RTL's synthesized
netlist, with the used spares standing for the new registers, and the
faults check caught the three project faults: a pin moved by a track, the
header taking ``tid`` from the other slot, and the DR-12 fault. The
record check wrote the figures of ``fme_eco2`` into ``runs/signoff.csv``.

3. Against Release 2.0
======================

The slack of each mode and corner is given in the following table beside
that of run signoff_release20. No worst path of release 2.0 moved by more
than 0.2 ps.

======== ================= ==================== ==================
Mode     Corner            Setup (ns), 2.0/2.1  Hold (ns), 2.0/2.1
======== ================= ==================== ==================
func     slow_1p08V_125C   +0.098 / +0.098      +0.161 / +0.161
func     typ_1p20V_25C     +1.809 / +1.809      +0.080 / +0.080
func     fast_1p32V_m40C   +2.245 / +2.245      +0.040 / +0.040
shift    slow_1p08V_125C   +14.024 / +14.024    +0.161 / +0.161
shift    typ_1p20V_25C     +14.853 / +14.853    +0.080 / +0.080
shift    fast_1p32V_m40C   +15.312 / +15.312    +0.040 / +0.040
capture  slow_1p08V_125C   +7.679 / +7.679      +0.161 / +0.161
capture  typ_1p20V_25C     +8.614 / +8.614      +0.080 / +0.080
capture  fast_1p32V_m40C   +9.132 / +9.132      +0.040 / +0.040
======== ================= ==================== ==================

The other figures are compared in the following table.

=============================== ================= =================
Figure                          Release 2.0       Release 2.1
=============================== ================= =================
Cells at synthesis, SRAMs aside 78,069            78,217 (changed RTL)
Placed cells, fill aside        97,151            97,151
Spares used                     none              28 (6 flops, 22 gates)
Cell area                       1,789,492 um2     1,789,492 um2
Utilization                     58.1%             58.1%
Wire length                     7,018,618 um      7,028,531 um
Of it on Metal1 to Metal4       5,557,679 um      5,567,592 um
Of it on Metal5 and TopMetal1   1,460,939 um      1,460,939 um
``clk`` skew, insertion (own)   0.289 / 1.745 ns  0.289 / 1.745 ns
SRAM clock advance (own)        0.411 to 0.479 ns 0.411 to 0.480 ns
Worst clock-path slew (own)     0.194 ns          0.194 ns
Power, slow, workload           64.29 mW          64.29 mW
Power, typ, workload            76.42 mW          76.41 mW
Power, fast, workload           93.70 mW          93.69 mW
Power, typ, scan shift          54.38 mW          54.40 mW
Static drop, worst rail         0.146%            0.146%
=============================== ================= =================

The change's logic works once a macroblock, so it adds no power that the
checks resolve; the six used flops already toggled their clock pins in
release 2.0.

The spares that the change used are given by type in the following table
(map ``doc/eco2_spares.csv``; datasheet, section 12.5). The other spare
gates are the inverters, xor, and, or and delay cells; the 565 ties are
not counted. Release 2.0 used none.

===================== ===== ==== =====
Cell                  Total Used Free
===================== ===== ==== =====
sg13g2_sdfrbpq_1      226   6    220
sg13g2_mux2_1         226   9    217
sg13g2_nand2_1        226   4    222
sg13g2_nor2_1         226   3    223
sg13g2_o21ai_1        113   4    109
sg13g2_a21oi_1        113   1    112
sg13g2_buf_4          113   1    112
Other spare gates     678   0    678
===================== ===== ==== =====

4. Paths Through the Change
===========================

The worst paths through the used spares were reported on the sign-off's
parasitics at each corner (``make eco2-paths``). At the slow corner the
worst setup path runs from ``u_cmd.alloc_pointer`` through the rebuilt
load enable of slot 1 and a hold mux to ``spare_c082_flop0`` (slot 0's
``tid[2]``) with +1.145 ns; the header bits follow with +1.209 ns
(``res_data[27]``) to +1.307 ns (``res_data[25]``). At the fast corner the
worst hold path through the change is a scan hop from a used flop to
``u_cmd.lambda_table[18]``'s scan input with +0.280 ns, and the worst
functional one reaches ``spare_c083_flop1`` (slot 0's ``tid[1]``) with
+0.310 ns. No path through the change is near a limit, and no spare delay
cell was needed. The design's worst paths are release 2.0's
(``runs/signoff_release20.rst``, section 4).

5. Masks
========

The layer-by-layer comparison of the GDS of releases 2.0 and 2.1 (``make
gds-layers``, in the own checks) compared 34 layers and found 7 changed,
all of them allowed.

=============== ======== ================== ========
Layer           GDS      Area of difference Polygons
=============== ======== ================== ========
Metal1          8/0      5.8 um2            185
Via1            19/0     4.6 um2            366
Metal2          10/0     278.1 um2          1,863
Via2            29/0     8.4 um2            817
Metal3          30/0     1,543.9 um2        953
Via3            49/0     3.9 um2            107
Metal4          50/0     465.6 um2          179
=============== ======== ================== ========

6. Not Checked
==============

The DRC deck treated the SRAMs as black boxes and ran no density rules,
and crosstalk is not timed, as for release 2.0. The new wires add about
10,000 um on Metal1 to Metal4; their effect on the density of those layers
was not checked.
