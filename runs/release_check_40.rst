..
   ===========================================================================
   release_check_40.rst
   Clean-clone build and sign-off of release 4.0
   ===========================================================================

============================
Run: Release 4.0 Check
============================

1. Setup
========

A clean clone of the release commit (tag v4.0) is built in an empty
folder, with an empty build folder, ``HOME`` set to an empty folder of its
own and no other sign-off beside it, with

.. code-block:: sh

   make signoff handoff handoff-check

2. Result
=========

The clone of the release commit 32712be (run release_check_40) ran alone
beside no other sign-off and ended with exit 0 after 6,344 s
(106 minutes):

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 34 s
   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.8544e+06 wire_length_um=6.9082e+06
   power_mw=76.24 period_ns=6.25 setup_slack_ns=0.067127 hold_slack_ns=0.060951
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16312 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (113 clusters, 2486 spare cells, 113 clock gates)
   monitor runs: 12 of 12 runs passed with every rule kept
   shift power: PASS: 54.25 mW, at most 54.40 mW
   140 MHz grade: PASS: clk at 7.142 ns, every func slack item at every corner met
   140 MHz grade power: PASS: 67.29 mW, at most 68.70 mW
   sign-off and its checks passed
   func slow: 401 setup, 399 hold, 400 clock-to-output arcs; 1198 port slacks compared, largest difference +4.5 ps at org_ready min
   timing models agree with the flat block within 10.0 ps
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

3. Against the README
=====================

The clone's final DEF and synthesized netlist equal the project folder's
byte for byte, and its GDS differs only in the date stamps of its library
and cell records. Its sign-off wrote a ``runs/signoff.csv`` equal to the
release commit's. Every figure of the README's targets table and of
``runs/signoff_release40.rst`` was given again: power 76.24 mW at
160 MHz and 67.29 mW at 140 MHz, scan shift 54.25 mW, setup +0.067 ns at
6.25 ns and +0.959, +1.988 and +2.351 ns at 7.142 ns, hold +0.061 ns,
485 cycles per macroblock, 78,492 cells, coverage 99.862% of lines and
99.006% of branches, mutants 28 of 30 and 19 of 20, DRC and LVS clean,
the final netlist proved equal, and the views read back within 4.5 ps. No
difference was found, so nothing was changed before the release.
