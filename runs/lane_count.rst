..
   ===========================================================================
   lane_count.rst
   Synthesis at two and three SATD lanes
   ===========================================================================

==============================
Run: SATD Lane Count
==============================

1. Setup
========

The frozen RTL (commit ba5e156) was synthesized with ``make synth`` at the
slow corner with ``SATD_LANES`` at 2 and at 3, on eight threads, with the
same script and constraints. The cycle figures come from the cycle model of
the schedule and the bench's workload run.

2. Results
==========

The table compares the two builds.

============================== ============== ==============
Figure                         2 lanes        3 lanes
============================== ============== ==============
Cells                          78,072         95,270
Registers                      16,056         16,699
Area (um2, macros included)    1,977,257      2,171,011
Estimated slack (ns)           +0.09          +0.04
Cycles per macroblock, model   481            421
Cycles per macroblock, bench   485            425
============================== ============== ==============

.. code-block:: text

   [FLOW-040] 78072 cells, 16056 of them registers, area 1977257.0
   [FLOW-040] 95270 cells, 16699 of them registers, area 2171011.1

3. Choice
=========

Two lanes come nearest the planned size of about 30,000 cells, and meet the
throughput of 560 cycles a macroblock with 75 cycles to spare. Three lanes
would put the synthesized netlist above the sign-off's limit of 1.5 times
the 60,000 planned cells, and gain only throughput that the encoder does not
need. Both builds are far above the plan's estimate; that miss is open
(design review DR-10). The three-lane figure of the bench comes from a build
with the parameter's default changed in a scratch copy, since the bench may
not override parameters.
