..
   ===========================================================================
   release_check_21.rst
   Clean-clone build and sign-off of release 2.1
   ===========================================================================

============================
Run: Release 2.1 Check
============================

1. Setup
========

The release commit e781766 (tag v2.1) was cloned into an empty folder,
with an empty build folder and ``HOME`` set to an empty folder of its own,
and built in one piece:

.. code-block:: sh

   make signoff handoff handoff-check

The build ran release 2.0's flow from synthesis in ``build/fme``, then
ECO 2 on its final database in ``build/eco2``, and judged the change's
layout. The whole run took 97 minutes: release 2.0's layout and
the change's steps 7 (the mapping again in two rounds), the sign-off
command 61, most of it the DRC deck, the own checks 6, and the hand-off
views and their read-back about 28. The power runs of the README
ran beside it in the same clone (``make power-corners shift-power``, 33
minutes), and CI on a second clean clone of the same commit, so the
machine was loaded for the first 40 minutes.

2. Result
=========

The sign-off command passed, and so did every check of the project, the
read-back of the views and the four power runs.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  slack        57 of 57 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 29 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fme_eco2: 32 passed; not applicable: levels, record
   scan shift: PASS, 8 chains, 16300 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   spare check: PASS (113 clusters, 2486 spare cells, 28 used)
   Verdict: EQUIVALENT (exit 0)             (proof against release 2.0)
   Verdict: NOT-EQUIVALENT (exit 1)         (its copy with one gate changed)
   masks: PASS every changed layer is allowed (7)
   sign-off and its checks passed
   timing models agree with the flat block within 10.0 ps, apart from 3 listed pessimistic port
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

The clock slew check passed in all three modes at all three corners. CI
(``.ci/run``) on the second clean clone, with ``HOME`` unset, passed 4 of
4 steps in 6.6 minutes (run ci_release21).

3. Against the README
=====================

Release 2.0's synthesized netlist and final DEF in the clone are equal
byte for byte to those of run signoff_release20, so the change starts from
release 2.0's own layout. The changed RTL's synthesized netlist, the map of
used spares, the edits, the list of nets routed again, the final DEF, the
final netlist and the pin and outline table are equal byte for byte to
those of run signoff_release21, and so are the timing models, the LEF, the
netlists and the hand-off SDCs. The hand-off SPEF differs only in its date
line, and both GDS files only in the dates of their library and structure
records. The layer-by-layer comparison gave the same table, and the spare
check the same log. ``runs/signoff.csv`` came out unchanged, and the 104
figures of the sign-off report equal those of run signoff_release21 but
for the simulator's run time. The four power runs gave the figures of runs
power_corners_21 and shift_power_21 exactly. Every figure of the README's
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
Cells added, removed, moved, resized        0 / 0 / 0 / 0             0 / 0 / 0 / 0
Nets rerouted                               70                        70
Masks changed                               Metal1 to Metal4, Via1 to same 7 layers and areas
                                            Via3
Spares used                                 28                        28
Throughput                                  485 cycles/MB             485 cycles/MB
Power, slow / typ / fast                    64.3 / 76.4 / 93.7 mW     64.285 / 76.414 / 93.691
Power, scan shift, typical                  54.4 mW                   54.399 mW
Static drop                                 0.15%                     0.146%
Clock skew, insertion                       0.289 / 1.745 ns          0.289 / 1.745 ns
=========================================== ========================= =========================
