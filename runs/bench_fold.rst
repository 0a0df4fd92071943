..
   ===========================================================================
   bench_fold.rst
   Function checks of the block's own seed source bench
   ===========================================================================

================================
Run: Seed Source Bench, Folded
================================

1. Setup
========

From the base of release 2.0, ``rtl/``, the model, the cases and the
testbench hold the seed source change that release 1.2 kept as patches.
The seed source run of the testbench had placed its core reset 100 cycles
after the loads of the last macroblock of ``source_a`` and the records
before it, so a faster schedule could have moved the reset out of that
macroblock. It now waits for the engine to take the macroblock up (the
record before it handed out and its loads in) and then for half the engine
time of the macroblock before it, measured at the ports in the same run
(commit 4ee4bbc). The second core reset run moved to the extra bench of
``signoff/fme.toml``.

The sign-off's function checks were run on the sources of that commit, on
four threads:

.. code-block:: sh

   signoff run signoff/fme.toml --only lock,design,bench,coverage,mutants -j 4

2. Result
=========

Every check passed in 3 minutes 54 seconds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 234 s
   figures: bench_cycles_per_mb=485

The table compares the figures with those of the patched copy of release
1.2 (run signoff_release12).

=========================================== ================== ==================
Figure                                      Release 1.2        This run
=========================================== ================== ==================
Design runs passing                         12 of 12           12 of 12
Cycles a macroblock, workload               485                485
Lines, all runs / design runs               99.9% / 99.6%      99.9% / 99.6%
Branches, all runs / design runs            99.4% / 99.0%      99.4% / 99.0%
Mutants caught, all modules                 29 of 30           29 of 30
Mutants caught, control logic               19 of 20           19 of 20
=========================================== ================== ==================

The two survivors are those of release 1.1 (``vector_valid`` stuck at 1 in
``fme_cost`` and ``stray && !error_pending`` stuck at 0 in
``fme_org_load``). No drawn mutant falls in the seed source logic, so the
nine hand mutants of release 1.2 and the DR-12 fault were run again on
copies of the RTL through the twelve design runs. Each fails the seed
source run, and the counts of failing runs are those of release 1.2
(testbench plan, section 8).

The seed source run now prints the following reset line. The engine took
up macroblock 0x97 at cycle 3,416 and would have finished it at 3,634, so
the reset at cycle 3,566 falls after two of its five partitions were
decided.

.. code-block:: text

   core reset at 25477.214 ns, clk phase 5.271 ns, fab_clk phase 0.795 ns,
   inside MB 97, 150 cycles after the engine took it up, half the 298
   cycles of MB 96

3. Checks Seen to Fail
======================

On a copy that waited twice the measured engine time, the run failed with
``the record of MB 97 began before the core reset``. On a copy that
measured no engine time, it failed with ``no engine time was measured
before MB 97``. With ``+throttle`` and with seeds 3 and 7 the run passed,
with the reset 149 to 151 cycles into 0x97.

4. Not Checked
==============

The engine's start and end inside 0x97 were read from a scratch copy of
the bench that looks inside the design, which the sign-off forbids the
committed bench to do. The reset stays inside 0x97 only while the S1 pass
takes less than the five S0 passes of 0x97 together.
