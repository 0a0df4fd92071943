..
   ===========================================================================
   release_check_30.rst
   Clean-clone builds and sign-off of release 3.0
   ===========================================================================

============================
Run: Release 3.0 Check
============================

1. Setup
========

Two clean clones were built, each in an empty folder with an empty build
folder and ``HOME`` set to an empty folder of its own, with

.. code-block:: sh

   make signoff handoff handoff-check

The first (run release_check_30a) is of commit 169ed76, the first
release candidate. The second (run release_check_30b) is of the release
commit 8554130 (tag v3.0), which differs from 169ed76 only in the
read-back's allowances for the timing models (``flow/handoff.mk``), the
documents and the run records. Both built the layout of commit 4beae66:
their final DEFs and synthesized netlists equal the project folder's byte
for byte. The two ran partly at the same time, beside the project
folder's read-back and the first clone's three power runs.

2. Result
=========

The first clone's sign-off command passed, and every own check passed.
Its three power runs (``make power-corners``) gave 56.012, 66.597 and
81.739 mW, the figures of run power_corners_30 exactly.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3881 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 32 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16312 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (113 clusters, 2486 spare cells, 113 clock gates)
   monitor runs: 12 of 12 runs passed with every rule kept
   shift power: PASS: 54.06 mW, at most 54.40 mW
   sign-off and its checks passed

It then wrote the views. Its read-back was stopped by hand, since the
project folder's read-back of the same views had already failed on the
models' pessimism at ``cmd_valid`` and ``res_ready``
(``runs/handoff_views.rst``, section 12), which the release commit
allows for.

The second clone rebuilt the same layout and passed every own check with
the same figures (shift power 54.06 mW), but its sign-off command was
killed by the kernel's memory limit 10 minutes in, while the first
clone's sign-off, three power runs and the project folder's read-back ran
beside it:

.. code-block:: text

   Out of memory: Killed process 28473 (python3) total-vm:15478672kB, anon-rss:10459588kB
   sign-off failed: signoff-run

Its views were then written and read back against the first clone's
sign-off report, since the layouts are the same.

The views and their read-back took 24 minutes and passed, with the
release commit's allowances:

.. code-block:: text

   shift slow: 402 setup, 400 hold, 412 clock-to-output arcs; 1212 port slacks compared, largest difference -37.9 ps at res_ready max
   timing models agree with the flat block within 10.0 ps, apart from 4 listed pessimistic port
   abstract and GDS agree with the DEF
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

3. Against the README
=====================

The first clone's sign-off figures equal those of the README: power
66.597 mW, setup +0.480 ns, hold +0.047 ns, 485 cycles per macroblock,
78,492 cells at synthesis, coverage 99.9% of lines and 99.0% of branches,
mutants 28 of 30 and 19 of 20, every fault caught (``window_read_on`` by
the monitor's runs), DRC and LVS clean, and the proof of the final netlist
equal. Every slack of the nine modes and corners equals the README's and
``runs/signoff_release30.rst``'s to the picosecond, since the sign-off's
slack check of the project folder judged the same DEF.

4. Whole Run of the Release Commit
==================================

A third clean clone of the release commit 8554130 (run
release_check_30c) ran ``make signoff handoff handoff-check`` in one piece,
in an empty folder with an empty build folder and ``HOME`` set to an
empty folder of its own. Beside it ran only layout trials of four to
eight threads, the sign-off's slack checks and power checks with their own
output folders, and the read-back of a copy of release 3.0's views, none
of them a whole sign-off. The least free memory read during the run was
9 GB. It took 5,704 s (95 minutes) and ended with exit 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3603 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 29 s
   SIGNOFF PASS fme: 31 passed; not applicable: frozen, levels, record
   scan shift: PASS, 8 chains, 16312 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit (nine modes and corners)
   spare check: PASS (113 clusters, 2486 spare cells, 113 clock gates)
   monitor runs: 12 of 12 runs passed with every rule kept
   shift power: PASS: 54.06 mW, at most 54.40 mW
   sign-off and its checks passed
   shift slow: 402 setup, 400 hold, 412 clock-to-output arcs; 1212 port slacks compared, largest difference -37.9 ps at res_ready max
   hand-off slacks equal the sign-off's within 2 ps
   hand-off read-back passed

Its final DEF and synthesized netlist equal the project folder's release
3.0 layout byte for byte. Its figures equal the README's of release 3.0:

.. code-block:: text

   figures: bench_cycles_per_mb=485 synth_cells=78492 die_area_um2=4.2445e+06
   core_area_um2=4.1286e+06 cell_area_um2=1.8192e+06 wire_length_um=6.8573e+06
   power_mw=66.597 period_ns=7.142 setup_slack_ns=0.47986 hold_slack_ns=0.046613

Coverage was 99.862% of lines and 99.006% of branches, mutants 28 of 30
and 19 of 20 (survivor 12, the aligner's capture enable of set b stuck at
1), the proof of the final netlist equal on 198 outputs and 16,086
registers, and DRC and LVS clean. Its read-back passed with the release
commit's four allowances, which the models used: ``cmd_valid``'s hold
19.1 ps (functional and capture) and 24.2 ps (shift) and the shift models'
``res_ready`` setup 37.9 ps below the flat timing at the slow corner. Their
cause was traced later to the layout tool's joint counting of gate inputs
(``runs/handoff_views.rst``, section 13).

The whole run of the release commit in one piece is therefore made, and
release 3.0's open item on it is closed.
