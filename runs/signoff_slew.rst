..
   ===========================================================================
   signoff_slew.rst
   Sign-off of both layouts with the clock-path slew ECO
   ===========================================================================

========================================
Run: Sign-off with the Clock-Path ECO
========================================

1. Runs
=======

Each layout was judged by ``make signoff-layout`` in the project folder,
which runs the sign-off with ``--record`` and then every own check of the
layout:

- 3:2 layout, run signoff_slew_fme, at commit 0b6c37c, whose layout
  commit 7e8acdf builds (run slew_eco_fme_b): the sign-off ran 2 hours 44
  minutes, of which its design rule decks took 9,760 s, and wrote the
  ``fme`` row of ``runs/signoff.csv``; the whole target took 3 hours 26
  minutes.
- Compact layout, run signoff_slew_compact_b, at commit 1ba7989, whose
  layout commit 65063e3 builds (run slew_eco_compact_e): run alone on the
  machine, the sign-off ran 1 hour 53 minutes, of which its design rule
  decks took 6,755 s, and wrote the ``fme_compact`` row of
  ``runs/signoff.csv``; the whole target took 2 hours 28 minutes. The
  commits between 65063e3 and 1ba7989 change no input of the layout (only
  records, documents, the tools notes and the digest file of the 3:2
  layout), and the build folder's stages were not run again.

An earlier sign-off of the same compact layout (run signoff_slew_compact,
at commit 8465156) was started while the 3:2 layout's ran its design rule
decks, which took 9,760 s against 3,626 s in release 4.0's sign-off. With
both, free memory fell to 1.9 GB, and the kernel's out-of-memory killer
ended the compact's sign-off process 25 minutes in; the 24 groups that had
finished passed, and its figures equal those of run signoff_slew_compact_b.
The 3:2 layout was also rebuilt from synthesis at commit 8465156 in a
second build folder, and its synthesized netlist, routed DEF and final DEF
were equal to ``signoff/fme_digests.txt`` (run slew_eco_fme_alt).

The power at the slow and fast corners, the ``scan_en`` and ``test_mode``
trees and the hand-off views were then taken again on each layout, after
its sign-off: runs power_corners_slew and handoff_fme_slew on the 3:2
layout, power_corners_compact_slew and handoff_compact_slew on the compact
(section 5).

2. 3:2 Layout
=============

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  electrical   28 of 28 items passed, 633 s
   PASS  mutants      2 of 2 items passed, 691 s
   PASS  slack        57 of 57 items passed, 696 s
   PASS  clocks       24 of 24 items passed, 1451 s
   PASS  power        4 of 4 items passed, 1459 s
   PASS  ir           2 of 2 items passed, 1728 s
   PASS  routing      6 of 6 items passed, 2278 s
   PASS  lvs          11 of 11 items passed, 2355 s
   PASS  rtl          7 of 7 items passed, 2435 s
   PASS  drc          3 of 3 items passed, 9760 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 114 s
   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.8545e+06 wire_length_um=6.9084e+06
   power_mw=76.301 period_ns=6.25 setup_slack_ns=0.067124 hold_slack_ns=0.070909
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16312 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (113 clusters, 2486 spare cells, 113 clock gates)
   net names: PASS, 102210 nets, 245804 instances, no net named like an instance
   pin check: PASS: 612 signal pins in the reference's order, layers and sizes,
   every row within a track of its offset; 66 and 66 supply shapes on TopMetal1
   shift power: PASS: 54.26 mW, at most 54.40 mW
   140 MHz grade: func setup slow_1p08V_125C +0.959 ns
   140 MHz grade: PASS: clk at 7.142 ns, every func slack item at every corner met
   140 MHz grade power: PASS: 67.34 mW, at most 68.70 mW
   monitor runs: 12 of 12 runs passed with every rule kept
   release digest: PASS, 1 files equal to signoff/release40_digests.txt
   release digest: PASS, 3 files equal to signoff/fme_digests.txt
   fme: SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record;
   every own check passed

3. Compact Layout
=================

.. code-block:: text

   PASS  bench        16 of 16 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  electrical   28 of 28 items passed, 588 s
   PASS  slack        57 of 57 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  clocks       24 of 24 items passed, 1108 s
   PASS  sdc          33 of 33 items passed, 1112 s
   PASS  power        4 of 4 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1397 s
   PASS  lvs          11 of 11 items passed, 1870 s
   PASS  rtl          7 of 7 items passed, 2027 s
   PASS  routing      6 of 6 items passed, 2066 s
   PASS  drc          3 of 3 items passed, 6755 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=3.7047e+06
   core_area_um2=3.5982e+06 cell_area_um2=1.8321e+06 wire_length_um=6.2233e+06
   power_mw=74.648 period_ns=6.25 setup_slack_ns=0.021934 hold_slack_ns=0.068054
   SIGNOFF PASS fme_compact: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16304 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (109 clusters, 2398 spare cells, 109 clock gates)
   net names: PASS, 100315 nets, 191518 instances, no net named like an instance
   pin check: PASS: 612 signal pins in the reference's order, layers and sizes,
   every row within a track of its offset; 66 and 58 supply shapes on TopMetal1
   shift power: PASS: 53.65 mW, at most 54.40 mW
   140 MHz grade: func setup slow_1p08V_125C +0.914 ns
   140 MHz grade: PASS: clk at 7.142 ns, every func slack item at every corner met
   140 MHz grade power: PASS: 65.86 mW, at most 68.70 mW
   fme_compact: SIGNOFF PASS fme_compact: 31 passed; not applicable: frozen,
   levels, record; every own check passed

The groups not listed (rebuilt, lock, design, size, coverage, placement,
structure, grid, antenna, macros, crossings, parasitics, corners,
exceptions, constrained) passed too; the sign-off's static drop is 0.122%
(1.47 mV) and its DRC and LVS found nothing.

4. Figures
==========

The 3:2 layout against release 4.0's, which the layout of commit a4d4f84
equalled byte for byte (run signoff_release40 and its power runs), and
the compact layout against its first layout (run signoff_compact50):

================================ ============ ============ ============ ============
Figure                           3:2, 4.0     3:2, now     Compact,     Compact, now
                                                           first
================================ ============ ============ ============ ============
Setup, func, slow, 6.25 ns       +0.067 ns    +0.067 ns    +0.006 ns    +0.022 ns
Hold, fast                       +0.061 ns    +0.071 ns    +0.052 ns    +0.068 ns
Worst clock-path slew, slow      0.214 ns     0.179 ns     0.207 ns     0.185 ns
Worst data transition, slow      0.791 ns     0.791 ns     0.936 ns     0.821 ns
SRAM clock ahead of the mean     0.422 to     0.325 to     0.454 to     0.343 to
                                 0.494 ns     0.542 ns     0.528 ns     0.569 ns
Power, typ, 160 MHz              76.24 mW     76.30 mW     74.62 mW     74.65 mW
Clock network power, typ         9.74 mW      9.80 mW      9.49 mW      9.52 mW
Power, typ, 140 MHz              67.29 mW     67.34 mW     65.84 mW     65.86 mW
Setup at 7.142 ns, slow          +0.959 ns    +0.959 ns    +0.898 ns    +0.914 ns
Scan shift power, typ            54.25 mW     54.26 mW     53.64 mW     53.65 mW
Cell area                        1,854,442    1,854,525    1,832,105    1,832,141
                                 um2          um2          um2          um2
Wire length                      6.91 mm      6.91 mm      6.22 mm      6.22 mm
================================ ============ ============ ============ ============

The clock-path slews of the 3:2 layout of release 4.0 and of the first
compact layout are those of the check on the sign-off's extraction of the
rebuilt layouts of commit a4d4f84 (runs slew_check_fme and
slew_check_compact). The other figures of the present layouts are from
runs signoff_slew_fme and signoff_slew_compact_b; the compact's slack
figures equal those of run slew_eco_compact_e, which ran the slack and
electrical groups alone on the same layout.


5. Power at Each Corner, Scan Enable Trees and Hand-off Views
=============================================================

After each sign-off, the sign-off's power and drop groups were run at the
slow and fast corners as well (``make power-corners``), the ``scan_en``
and ``test_mode`` buffer trees were read on the sign-off's slow extraction
(``make scan-enable-report``), and the hand-off views were written again
and read back (``make handoff handoff-check``), in the project folder at
commit 1ba7989 for both layouts:

============================== ======================== ========================
Figure                         3:2 layout               Compact layout
============================== ======================== ========================
Power, 160 MHz, slow/typ/fast  64.10 / 76.30 / 93.69 mW 62.71 / 74.65 / 91.76 mW
``scan_en`` worst sink slew    0.244 ns                 0.252 ns
``test_mode`` worst sink slew  0.264 ns                 0.297 ns
Hand-off read-back             pass, every port within  pass, every port within
                               4.6 ps, slacks within    2.6 ps, slacks within
                               2 ps (35 min)            2 ps (36 min)
============================== ======================== ========================

The power runs are power_corners_slew (3:2) and power_corners_compact_slew,
and the hand-off runs handoff_fme_slew and handoff_compact_slew.

The read-back lines of the hand-off runs:

.. code-block:: text

   3:2:     func slow: 401 setup, 399 hold, 400 clock-to-output arcs; 1198 port slacks compared, largest difference +4.6 ps at org_ready min
            shift slow: 402 setup, 400 hold, 412 clock-to-output arcs; 1212 port slacks compared, largest difference -2.6 ps at org_ready min
            area fme_slow.lib: Liberty 4244543.856000 um2, LEF 2523.360 x 1682.100 um
   compact: func slow: 401 setup, 399 hold, 396 clock-to-output arcs; 1194 port slacks compared, largest difference -2.6 ps at res_data[42] min
            shift slow: 402 setup, 400 hold, 412 clock-to-output arcs; 1212 port slacks compared, largest difference -2.6 ps at res_data[42] min
            area fme_slow.lib: Liberty 3704696.352000 um2, LEF 2222.400 x 1666.980 um
   both:    timing models agree with the flat block within 10.0 ps
            abstract and GDS agree with the DEF, and 9 timing models give its area
            hand-off slacks equal the sign-off's within 2 ps
            hand-off read-back passed

The integration notes' generated tables (pins, supply, chains, clocks,
power) and the spare cell tables were written again from these runs
(``make integration-tables spare-table``). Against the first layouts of
release 5.0 (runs power_corners_40 and power_corners_compact50) the power
rose by 0.04 to 0.07 mW at each corner, which is the ECO stage's clock
buffers. The ``scan_en`` and ``test_mode`` trees are those of the first
layouts within 1 ps (0.244 / 0.264 ns on the 3:2 layout, 0.253 / 0.298 ns
on the compact). The two hand-off runs ran one
after the other beside the other layout's sign-off and own checks.
