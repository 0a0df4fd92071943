..
   ===========================================================================
   README.rst
   Seed source ECO: patches, cases and directed run
   ===========================================================================

===========================
fme ECO 1, Seed Source Bits
===========================

1. Change
=========

Release 1.2 names two reserved bits of every partition beat of a result
record. Header and error beats, every other bit and the record order stay
as in release 1.1, which drives both bits to 0. The bits are defined in the
table below.

===== ====== ===================================================================
Bits  Field  Value
===== ====== ===================================================================
59    bs     1 when h*(p), the best of candidate steps 1 and 2, is a step 1
             candidate (S1 or one of its half-pel neighbours)
60    qp     1 when the final best is one of the step 3 quarter-pel candidates
63:61        Reserved, 0
===== ====== ===================================================================

The tie rule of the fme Function Definition, section 6, decides both bits
exactly as it decides the vector: a later candidate replaces the best only
at a strictly lower cost. It follows that ``bs`` is 0 whenever ``s1en`` is
0, ``qp`` is 0 whenever ``qen`` is 0, and ``bs`` is 1 when S1 and S0(p)
clamp to the same vector at equal cost. A quarter-pel winner leaves ``bs``
at its step 1 or 2 value.

The frozen RTL, model, testbench and design description are never edited.
``scripts/eco_tree.py`` copies them into ``build/seed/src`` and applies the
patches of this folder in name order.

.. code-block:: sh

   python3 scripts/eco_tree.py --patches eco/seed_source --out build/seed/src

2. Patches
==========

Each patch is made with ``diff -ruN`` from the repository root. The table
lists what each one changes.

============================= ==================================================
Patch                         Change
============================= ==================================================
``design.patch``              Bench data read from ``eco/seed_source/cases``. The
                              run ``+test=seed_source`` takes the place of
                              ``+test=reset_core +seed=2``, which moves to the extra
                              bench of the ECO's sign-off configuration. The other
                              eleven runs are unchanged.
``model.patch``               ``refine_mb`` returns (mv.x, mv.y, cost, bs, qp) for
                              each partition and ``result_beats`` places the two
                              bits. ``gen_cases.py`` writes into
                              ``eco/seed_source/cases`` and adds the cases
                              ``source_a`` and ``source_b``. ``test_model.py``
                              expects the new tuples, gains a hand-worked test of
                              the bits and compares the generated cases with this
                              folder's.
``rtl.patch``                 The RTL change: base and quarter flags carried to
                              the compare stage, stored beside each partition's
                              best, and driven on bits 59 and 60.
``tb.patch``                  Cases read from ``eco/seed_source/cases``, the seed
                              source coverage line, the run ``+test=seed_source``,
                              ``bs`` and ``qp`` in the failure messages, and
                              ``LONGEST_CHAIN`` raised from 2,257 to 2,260 for the
                              18 added scan flops (six chains of 2,259 and one of
                              2,260).
``faults/dr12_bs_lost.patch`` A deliberate fault for the test of section 6. It
                              is never applied by ``eco_tree.py``, which reads only
                              the patches at the top of this folder.
============================= ==================================================

The testbench still compares all 65 bits of every result beat with the
model's expected beats, so both bits are checked in every run of the list.

3. Test Cases
=============

The cases in ``cases/`` are generated from the repository root, on the
patched copy, and must not be edited by hand.

.. code-block:: sh

   python3 scripts/eco_tree.py --patches eco/seed_source --out build/seed/src
   python3 build/seed/src/model/gen_cases.py
   python3 build/seed/src/model/test_model.py

The eight case sets of release 1.1 are regenerated with the same content.
Their ``cmd.hex``, ``win.hex``, ``org.hex``, ``err.hex`` and ``counts.hex``
are byte for byte those of ``tests/cases``, and every line of their
``res.hex`` equals the release 1.1 line outside bits 59 and 60. The summary
of each case in the case list of ``cases/`` counts the beats with each bit
set.

Two directed sets are added. ``source_a`` holds eight macroblocks, four
configuration packets and one cut command. ``source_b`` holds the two
macroblocks that follow the core reset of the directed run. The generator
builds each macroblock with chosen content (an original that is the
prediction at a chosen vector, or texture moved by a chosen quarter-pel
vector), lets the model decide the expected beats, and asserts the
``(bs, qp)`` pair that each partition must show. It also asserts that the
configurations C2 and C3 each alter the pair of the macroblock after them,
that the cut command lies behind three macroblock commands, and that
``source_b`` opens with a macroblock command. ``test_model.py`` passes 22 of 22 tests,
including the byte-for-byte comparison of ``cases/`` with a fresh
generation.

4. Directed Run
===============

The run ``+test=seed_source`` plays ``source_a`` after the usual start
reset. Once every record but the last is out and the loads of the last
macroblock (0x97) are taken, it waits 100 cycles and applies a core reset of
two cycles. That macroblock is refined in about 220 cycles, so the reset
falls near its middle, and the run fails if its record has begun.
``source_b`` is on every input port from the release. At the end the run
fails unless every partition has shown both values of both bits and an
error record has come out between two result records. The table gives each
situation, where it occurs and how the run shows it.

===================================== =========================== ===========================================
Situation                             Where                       Shown by
===================================== =========================== ===========================================
S1 best in steps 1 and 2, then a      0x90, all partitions (1, 1) Beat compare; the DR-12 case
quarter-pel winner                    and 0x94 P1
S0 best and no quarter-pel gain       0x91 (0, 0), 0x94 P2        Beat compare
Quarter-pel winner from S0            0x92 (0, 1), 0x94 P3        Beat compare
S1 best without quarter-pel gain      0x94 P4 (1, 0)              Beat compare
S1 and S0(p) clamped to one vector    0x93, both at (120, 60),    Beat compare; the generator asserts the
                                      (1, 1)                      clamp
``s1en`` 0                            0x95 (0, 1), C1 gives       Beat compare; the generator asserts the
                                      (1, 1)                      C1 pair
``qen`` 0                             0x96 (1, 0), C1 gives       Beat compare; the generator asserts the
                                      (1, 1)                      C1 pair
Configuration changes ``s1en`` and    C2, C3 and C4, each between The generator asserts the pairs of 0x95
``qen`` between two commands          two macroblock commands     and 0x96 under the previous configuration
Error record between results          Cut command 0x9f behind     Log line ``error record tag 9f code 1
                                      0x92                        after 1 result records``; run fails
                                                                  without it
Core reset in mid-macroblock          0x97 under C4               Log line ``inside MB 97, 99 cycles after
                                                                  its loads``; run fails if its record began
Command in the first cycle after the  0x98, first beat of         Log lines: ``cmd_valid 1`` at clk edge 3,
reset                                 ``source_b``                taken at edge 4; its pair (1, 1) needs the
                                                                  settings after reset, C4 gives (0, 0)
===================================== =========================== ===========================================

Macroblock 0x94 gives four different pairs in P1 to P4 (1, 1), (0, 0),
(0, 1) and (1, 0), so a partition index fault in the result stream is seen
in this run too.

5. Coverage Line
================

Every case run prints one line before its verdict, in this form.

.. code-block:: text

   seed source coverage, P0 to P4: bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111

Each group of five digits belongs to one value of one bit, with one digit
for each of P0 to P4, which is 1 when that partition's beat showed the
value at the result port in this run. Only the directed run requires all
twenty digits to be 1. The lines of the twelve runs are listed in
section 7.

6. DR-12 Fault
==============

``faults/dr12_bs_lost.patch`` makes each partition best store the base
flag of every candidate taken, so a quarter-pel winner writes ``bs`` 0.
Its first lines mark it as a deliberate test bug. It applies on top of the
patched copy with ``patch -p1 -d build/seed/src``. It was run on a second
copy to keep ``build/seed/src`` clean, with the kit's functional models as
in the testbench plan, section 6.

.. code-block:: sh

   python3 scripts/eco_tree.py --patches eco/seed_source --out build/seed/vbench/fault_src
   patch -p1 -d build/seed/vbench/fault_src < eco/seed_source/faults/dr12_bs_lost.patch
   # verilate fault_src as in the testbench plan, then
   build/seed/vbench/obj_fault/fme_tb +test=seed_source +period_ns=7.142

The last lines of the run on the fault are these.

.. code-block:: text

   BENCH FAIL: case source_a MB 0 tag 90 partition P2: expected last 0 mv (37, -21) cost 244 p 2 bs 1 qp 1 raw 1a0000f4ffeb0025, got last 0 mv (37, -21) cost 244 p 2 bs 0 qp 1 raw 120000f4ffeb0025 at 5445.755 ns
   BENCH FAIL: case source_a MB 0 tag 90 partition P3: expected last 0 mv (37, -21) cost 204 p 3 bs 1 qp 1 raw 1b0000ccffeb0025, got last 0 mv (37, -21) cost 204 p 3 bs 0 qp 1 raw 130000ccffeb0025 at 5452.897 ns
   BENCH FAIL: stopped after 4 failures

Without the fault the same run ends with these lines.

.. code-block:: text

   result records 9, error records 1, feedthrough beats 3238
   seed source coverage, P0 to P4: bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
   BENCH PASS

On the fault, ten of the twelve runs fail. The two fabric reset runs pass,
because ``reset_a`` runs with ``s1en`` and ``qen`` at 0. The directed run
was repeated in the four-state simulator of the flow (see ``tools/``), with
and without the fault, and printed the same lines apart from its unknown
start state.

7. Results
==========

The twelve runs were built with Verilator 5.046 on the patched copy and run
from the repository root. The table gives each run's verdict, wall time and
coverage line.

=========================================================== ========== ====== ===============================================
Run                                                         Verdict    Time   Coverage, P0 to P4
=========================================================== ========== ====== ===============================================
+test=workload                                              BENCH PASS 0.58 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=mixed +seed=1                                         BENCH PASS 0.53 s bs=0 11111 bs=1 11111 qp=0 11011 qp=1 11111
+test=mixed +seed=2                                         BENCH PASS 0.41 s bs=0 11111 bs=1 11111 qp=0 11011 qp=1 11111
+test=config                                                BENCH PASS 0.13 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=framing +seed=3 +hold_win_tag=2b +block_res_tag=ea    BENCH PASS 1.12 s bs=0 11110 bs=1 11111 qp=0 11111 qp=1 11111
+test=seeds                                                 BENCH PASS 0.20 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=order                                                 BENCH PASS 0.08 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=reset_core +seed=1                                    BENCH PASS 0.15 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=seed_source                                           BENCH PASS 0.13 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=reset_both +seed=4                                    BENCH PASS 0.18 s bs=0 11111 bs=1 11111 qp=0 11111 qp=1 11111
+test=reset_fabric +seed=5                                  BENCH PASS 0.06 s bs=0 11111 bs=1 00000 qp=0 11111 qp=1 00000
+test=fab_release +seed=6                                   BENCH PASS 0.06 s bs=0 11111 bs=1 00000 qp=0 11111 qp=1 00000
=========================================================== ========== ====== ===============================================

The runs of the extra bench (``+test=reset_core +seed=2`` and the four
random-start runs) and the scan shift run (3,260 shifts on each clock) also
end with ``BENCH PASS``. The sign-off command's bench check passes 16 of 16
items on the patched copy, with ``bench_cycles_per_mb`` 485 and 3.4 to
4.8 s of simulation for the twelve runs, against the 40 s allowed.

The coverage check passes, with 99.6% of lines and 99.0% of branches from
the design's own bench. The three points left uncovered lie in
``fme_reset_sync`` and ``fme_sched`` and are none of the ECO's lines. The
mutant check passes, with 96.7% caught over all modules and 95.0% in control
logic. Its two survivors are the two of release 1.1 (``vector_valid`` stuck
at 1 in ``fme_cost`` and ``stray && !error_pending`` stuck at 0 in
``fme_org_load``), which the testbench plan, section 7, explains. None of
the drawn mutants falls in the ECO's lines.

Because the draw missed the new logic, nine mutants of it were made by hand
on copies of the patched RTL and run through the twelve runs. The table
gives the result.

============================================================== ================ ================
Mutant                                                         Failing runs     seed_source
============================================================== ================ ================
``stored_qp`` stuck at 0                                       10 of 12         fails
``stored_qp`` stuck at 1                                       12 of 12         fails
``stored_bs`` loads the inverted base flag                     12 of 12         fails
``bs`` held on a base candidate instead of a quarter one       10 of 12         fails
``vector_base`` stuck at 0                                     10 of 12         fails
``vector_quarter`` stuck at 0                                  10 of 12         fails
``part_bs`` always from partition 4                            7 of 12          fails
``part_qp`` from partition 0 for P0 to P3                      7 of 12          fails
Bits 59 and 60 swapped in the beat                             8 of 12          fails
============================================================== ================ ================

The checks that the directed run adds were each seen to fail once, on a
copy whose wait was 2,000 cycles and whose reset restarted ``reset_a``, run
with ``+case=reset_a``: the record of the last macroblock began before the
reset, the coverage line showed ``bs=1 00000`` and ``qp=1 00000``, and no
error record came out between results. The hand-worked test of the bits
and the generator's assertion for 0x90 both fail on a model that stores the
base flag of every candidate taken.

8. Open Points
==============

The bench compares each bit at the port, and no check reads the RTL's
stored bits before a record goes out. The mid-macroblock reset is placed by
cycle count from the last record, so a change of the engine's schedule can
move it out of the macroblock, in which case the run fails and the wait
must be set again. The gate-level runs and the scan shift test of the ECO
layout are run by ``make signoff`` (run record Release 1.2 Sign-off).
