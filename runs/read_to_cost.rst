..
   ===========================================================================
   read_to_cost.rst
   Read-to-cost latency of every block
   ===========================================================================

==============================
Run: Read-to-Cost Latency
==============================

1. Finding
==========

The requirement bounds the latency from a window read to the updated
partition cost at ten cycles. The engine's only check of it held a block
issued to a lane in the cycle after its block row's last pair was written,
so no run could fail on a block that waited for a lane. In a 16x16 pass
with two lanes a block row needs 18 issue cycles while its reads take 8.
The lanes fall behind the reads from one block row to the next until the
phase buffer's nine pairs stop the reads, and every block that waits adds
its wait to the ten pipeline stages. The documents said that the latency
was kept, that the last block of a block row waited up to 18 cycles, and
(design review DR-2) that candidates reached their cost up to 27 cycles
after their read.

2. Check
========

``fme_engine`` now queues the cycle of each block row's completing read
(``rd_block_last``) until the block row's last group has issued
(``shift_four`` or ``shift_five``), carries it with every issued group
through the four stages to the accumulators, and asserts that the lanes
that accumulate are the lanes issued to and that no block exceeds the
limit. The worst figure since the first reset is printed by the activity
monitor as its ``latency`` line, which ``scripts/monitor_runs.py``
requires in every run. The check drives nothing, so synthesis drops it.

Run read_to_cost_35 is the twelve testbench runs with the monitor, at two
lanes (``make monitor``) and on a copy of the RTL built with three lanes
(``make monitor-lanes3``), at commit e421b77.

============ ========================== ==========================
Lanes        Worst latency, each run    Runs passed with the limit
============ ========================== ==========================
2            37 cycles in 12 of 12      12 of 12 at 37
3            25 cycles in 12 of 12      12 of 12 at 25
============ ========================== ==========================

.. code-block:: text

   PASS  +test=workload  read-to-cost worst 37 cycles
   read-to-cost latency: worst 37 cycles over 12 runs
   monitor runs: 12 of 12 runs passed with every rule kept

Before the documents were mended, the check was run with its limit one
cycle below the stated figure (the patch of fault
``read_to_cost_one_below``, 36 and 24 cycles) and failed the workload run
at both lane counts.

.. code-block:: text

   FAIL  +test=workload  read-to-cost worst 37 cycles  (exit 1)
   ERROR: rtl/fme_engine.sv:445: [ProcAssertFail] immediate assertion failed
   FAIL  +test=workload  read-to-cost worst 25 cycles  (exit 1)

The sign-off's function checks on the same commit (run func35: ``signoff
run signoff/fme.toml --only lock,design,bench,coverage,mutants,faults``)
passed, with the new fault caught by its bench and the mutants' survivors
unchanged (28 of 30 and 19 of 20).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 227 s
   PASS  faults       5 of 5 items passed, 48 s
   read_to_cost_one_below: caught by bench:run/test=workload: %Error:
   fme_engine.sv:445: Assertion failed in fme_tb.dut.u_engine

3. Netlist and Layouts
======================

The synthesized netlist of commit e421b77 is byte-equal to release 4.0's
(sha256 e1bba3ef...), so both layouts stay as they were and no change to
the layout or its scripts is needed.

Both layouts were then signed off with the check in place by ``make
signoff`` in one target, from a clean clone of commit d629a78 with an
empty build folder (run signoff_rtc, 3 hours 50 minutes, largest process
11.6 GB).
The flow rebuilt both layouts. The 3:2 layout's synthesized netlist and
final DEF equal release 4.0's digests, and the compact layout's final DEF
and netlist equal those that the project folder built from the same
sources; no digest of run signoff_compact50's DEF was kept, so that
comparison rests on its figures, which are equal. The lock is not
compared outside the project folder, so each run counts 30 checks, and
``runs/signoff.csv`` was left unchanged.

.. code-block:: text

   fme: SIGNOFF PASS fme: 30 passed; not applicable: lock, frozen, levels,
        record; every own check passed
   fme_compact: SIGNOFF PASS fme_compact: 30 passed; not applicable: lock,
        frozen, levels, record; every own check passed
   read-to-cost latency: worst 37 cycles over 12 runs
   release digest: PASS, 2 files equal to signoff/release40_digests.txt

Every figure of the README's targets table came out again: setup at 6.25 ns
+0.067 and +0.006 ns, hold +0.061 and +0.052 ns, power 76.24 and 74.62 mW,
scan shift power 54.25 and 53.64 mW, 140 MHz grade power 67.29 and 65.84
mW (3:2 and compact). Coverage read 99.865% of lines and 99.025% of
branches, and the mutants 28 of 30 and 19 of 20 with the same survivors.

4. Not Done
===========

The requirement is not met. Meeting it for every block would take a change
of the schedule or the architecture, with its own review, and would have
to keep 560 cycles a macroblock, which design review DR-2 found no
schedule with two or three lanes and 16-pixel reads to do. The figures are
the worst seen over the testbench's twelve runs at each lane count; the
check holds them in every run, but no proof bounds the latency for every
input.
