..
   ===========================================================================
   release_check_11.rst
   Clean-clone build and sign-off of release 1.1
   ===========================================================================

============================
Run: Release 1.1 Check
============================

1. Setup
========

The release commit 7b084d5 was cloned into an empty folder, with an empty
build folder and ``HOME`` set to an empty folder of its own, and built in
one piece:

.. code-block:: sh

   make signoff handoff handoff-check

The whole run took 85 minutes: the layout 3, the sign-off command 59, most
of it the DRC deck with the other checks beside it, the project's own checks
1, the hand-off views 2, and the read-back 22. The power runs of the
integration notes ran beside it in the same clone, in 11 minutes:

.. code-block:: sh

   make -j4 power-corners shift-power

2. Result
=========

The sign-off command passed, and so did every check of the project, the
read-back of the views and the four power runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3514 s
   figures: bench_cycles_per_mb=485 synth_cells=78010 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.748e+06 wire_length_um=6.6532e+06
   power_mw=71.715 period_ns=7.142 setup_slack_ns=0.33542 hold_slack_ns=0.041246
   SIGNOFF PASS fme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: PASS, 8 chains, 16056 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit in mode capture at slow
   sign-off and its checks passed
   timing models agree with the flat block within 10.0 ps, apart from 1 listed pessimistic port
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

The clock slew check passed in all three modes at all three corners.

3. Against the README
=====================

The synthesized netlist and the final DEF of the clone are equal, byte for
byte, to those of run signoff_release11, and the GDS differs only in the
dates of its library and structure records. The timing models, the LEF and
the hand-off SDCs are equal too. ``runs/signoff.csv`` came out unchanged.
Every figure of the README's targets table and power paragraph was
compared with the clone's runs, and none differs.

========================================== ========================= =========================
Figure                                     README                    Clean clone
========================================== ========================= =========================
Setup slack, slow                          +0.335 ns                 +0.335 ns
Hold slack, fast                           +0.041 ns                 +0.041 ns
Shift mode setup, slow                     +13.827 ns                +13.827 ns
Capture mode setup, slow                   +7.593 ns                 +7.593 ns
Throughput                                 485 cycles/MB             485 cycles/MB
Cells, without the SRAMs                   78,010                    78,010
Die area                                   4,244,544 um2             4,244,544 um2
Utilization                                57.1%                     57.1%
Static drop, worst rail                    0.09%                     0.09%
Clock skew, insertion (own check)          0.254 / 2.159 ns          0.254 / 2.159 ns
Worst clock-path slew, slow                0.188 ns                  0.188 ns
Coverage, all runs                         99.9% / 99.4%             99.9% / 99.4%
Mutants                                    29 of 30, 19 of 20        29 of 30, 19 of 20
Power, slow / typical / fast               60.3 / 71.7 / 88.3 mW     60.3 / 71.7 / 88.3 mW
Power of scan shift, typical               53.6 mW                   53.6 mW
Largest model difference, shift slow       -25.4 ps (allowed)        -25.4 ps (allowed)
========================================== ========================= =========================

4. Not Checked
==============

CI was not part of this run. It ran on the same commit separately, in a
clean clone of its own, and passed (3 passed, 0 failed, 7 minutes).
