..
   ===========================================================================
   release_check_12.rst
   Clean-clone build and sign-off of release 1.2
   ===========================================================================

============================
Run: Release 1.2 Check
============================

1. Setup
========

The release commit 6e2d1c2 (tag v1.2) was cloned into an empty folder,
with an empty build folder and ``HOME`` set to an empty folder of its own,
and built in one piece:

.. code-block:: sh

   make signoff handoff handoff-check

A first clone of the commit before it stopped at once, because the ECO's
start named the release 1.1 database, which has no rule of its own beside
the final step's DEF; commits 7331329 and 6e2d1c2 make the ECO and the
proof depend on the targets that write them, and a dry run from an empty
build folder then found every rule.

The whole run took 85 minutes: release 1.1 from synthesis to its final
database 2.3, the ECO from its synthesis to GDS under one, the sign-off
command about 60, most of it the DRC deck, the proof and the own checks
about one, the hand-off views 2 and the read-back 23. The power runs
of the README ran beside it in the same clone (``make -j3 power-corners
shift-power``).

2. Result
=========

The sign-off command passed, and so did every check of the project, the
equivalence proof against release 1.1, the read-back of the views and the
four power runs.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 291 s
   PASS  frozen       7 of 7 items passed, 439 s
   PASS  drc          3 of 3 items passed, 3569 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fme_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: test_mode=0, scan_en=0
   scan shift: PASS, 8 chains, 16074 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   sign-off and its checks passed
   timing models agree with the flat block within 10.0 ps, apart from 1 listed pessimistic port
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

The clock slew check passed in all three modes at all three corners, the
worst pin at 0.188 ns. CI (``.ci/run``) on a separate clean clone of the
same commit, with an empty ``HOME``, passed 4 of 4 steps in 14 minutes
beside this run.

3. Against the README
=====================

The start database of the ECO, release 1.1's final DEF, is equal byte for
byte to that of run signoff_release11 (commit 7306f7a). The ECO's
synthesized netlist, final DEF and final netlist are equal to those of run
signoff_release12, and so are the timing models, the LEF, the netlists and
the hand-off SDCs. The GDS and the hand-off SPEF differ only in their dates.
``runs/signoff.csv`` came out unchanged, and the 104 figures of the
sign-off report equal those of run signoff_release12 but for the
simulator's run time. Every figure of the README's targets table and power
paragraph was compared with the clone's runs, and none differs.

=========================================== ========================= =========================
Figure                                      README                    Clean clone
=========================================== ========================= =========================
Setup slack, slow                           +0.335 ns                 +0.335 ns
Hold slack, fast                            +0.041 ns                 +0.041 ns
Scan shift mode setup, slow                 +13.827 ns                +13.827 ns
Capture mode setup, slow                    +7.592 ns                 +7.592 ns
Throughput                                  485 cycles/MB             485 cycles/MB
Cells, without the SRAMs                    78,069                    78,069
Die area                                    4,244,544 um2             4,244,544 um2
Utilization                                 57.1%                     57.1%
Static drop, worst rail                     0.09%                     0.09%
Clock skew, insertion (own)                 0.254 / 2.159 ns          0.254 / 2.159 ns
Scan chains, core                           2,259 and 2,260           2,259 and 2,260
ECO cells added, removed, moved             115, 2, 0                 115, 2, 0
ECO nets rerouted                           219                       219
Power, slow / typ / fast                    60.3 / 71.7 / 88.3 mW     60.3 / 71.7 / 88.3 mW
Power of scan shift, typical                53.7 mW                   53.7 mW
=========================================== ========================= =========================
