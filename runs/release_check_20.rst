..
   ===========================================================================
   release_check_20.rst
   Clean-clone build and sign-off of release 2.0
   ===========================================================================

============================
Run: Release 2.0 Check
============================

1. Setup
========

The release commit decc6cd (tag v2.0) was cloned into an empty folder,
with an empty build folder and ``HOME`` set to an empty folder of its own,
and built in one piece:

.. code-block:: sh

   make signoff handoff handoff-check

The whole run took 91 minutes: synthesis to the final layout about 3, the
sign-off command about 62, most of it the DRC deck, the own checks about
2, the hand-off views 2 and the read-back 22. The power runs of the README
ran beside it in the same clone (``make -j 4 power-corners shift-power``,
12 minutes), and CI on a second clean clone of the same commit, so the
machine was loaded for the first 20 minutes.

2. Result
=========

The sign-off command passed, and so did every check of the project, the
read-back of the views and the four power runs.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        57 of 57 items passed
   PASS  faults       2 of 2 items passed, 31 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16300 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   spare check: PASS (113 clusters, 2486 spare cells)
   sign-off and its checks passed
   timing models agree with the flat block within 10.0 ps, apart from 3 listed pessimistic port
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

The clock slew check passed in all three modes at all three corners, the
worst pin at 0.194 ns. CI (``.ci/run``) on the second clean clone, with
``HOME`` unset, passed 3 of 3 steps in 8.6 minutes (run ci_release20).

3. Against the README
=====================

The synthesized netlist, the final DEF, the final netlist and the pin and
outline table are equal byte for byte to those of run signoff_release20,
and so are the timing models, the LEF, the netlists and the hand-off SDCs.
The hand-off SPEF differs only in its date line, and the GDS only in the
dates of its library and structure records. ``runs/signoff.csv`` came out unchanged, and the 99
figures of the sign-off report equal those of run signoff_release20 but
for the simulator's run time. The four power runs gave the figures of runs
power_corners_20 and shift_power_20 exactly. Every figure of the README's
targets table and power paragraph was compared with the clone's runs, and
none differs.

=========================================== ========================= =========================
Figure                                      README                    Clean clone
=========================================== ========================= =========================
Setup, ``clk``, func, slow                  +0.098 ns                 +0.098 ns
Setup, ``fab_clk``, slow                    +3.073 ns                 +3.073 ns
Hold, fast                                  +0.040 ns                 +0.040 ns
Shift, setup / hold                         +14.024 / +0.040 ns       +14.024 / +0.040 ns
Capture, setup / hold                       +7.679 / +0.040 ns        +7.679 / +0.040 ns
Clock-path slew, worst                      0.194 ns                  0.194 ns
Throughput                                  485 cycles/MB             485 cycles/MB
Cells at synthesis                          78,076                    78,076
Utilization                                 58.1%                     58.1%
Static drop                                 0.15%                     0.15%
Clock skew, insertion                       0.289 / 1.745 ns          0.289 / 1.745 ns
Chains                                      6 x 2,291 and 2,290, 264  6 x 2,291 and 2,290, 264
Spare clusters, farthest cell               113, 167.5 um             113, 167.5 um
Coverage                                    99.9% / 99.4%             99.9% / 99.4%
Mutants                                     29 of 30, 19 of 20        29 of 30, 19 of 20
Power, slow / typ / fast                    64.3 / 76.4 / 93.7 mW     64.3 / 76.4 / 93.7 mW
Power, scan shift                           54.4 mW                   54.4 mW
=========================================== ========================= =========================
