..
   ===========================================================================
   README.rst
   ECO 2 change note: temporal layer in the result header
   ===========================================================================

=====================
fme ECO 2 Change Note
=====================

1. Change
=========

Release 2.1 gives four reserved bits of the result header a meaning, so that
mode decision can pick its settings for each temporal layer without a table
by tag. Partition beats, error records, every other bit and the record order
are as in release 2.0. The table gives the header fields that change.

===== ======= ==========================================================
Bits  Field   Value
===== ======= ==========================================================
26:24 ``tid`` Temporal layer of the macroblock command (command header
              bits 18:16), the one that selected its lambda
27    ``rp``  Residual prediction flag of the command (header bit 20)
63:28         Reserved, 0
===== ======= ==========================================================

An error record keeps bits 63:24 at 0, even where its command or its slot
carries a nonzero ``tid`` or ``rp``.

The change is made on release 2.0's layout with its spare cells only. No
cell is added, removed, moved or resized, and only Metal1 to Metal4 and
Via1 to Via3 are routed again. Each command slot gains a 3-bit ``tid`` on
spare flops, reset by the core's synchronized reset and loaded through a
hold mux at allocation, and the current slot's ``tid`` and ``rp`` are ORed
into bits 27:24 of the header beat.

2. Patches
==========

The patches in this folder are applied in name order by
``scripts/eco_tree.py`` to a copy of ``rtl``, ``model``, ``tb``,
``tests/cases`` and ``design.json``. ``make eco2-src`` writes that copy to
``build/eco2/src``. Each patch is made with ``diff -ruN a b`` from the
repository root and touches its own files, so the order among them does not
matter. The table lists them.

================ ======================================= =====================================================
Patch            Files                                   Change
================ ======================================= =====================================================
``cases.patch``  ``model/gen_cases.py``, ``tests/cases`` Every header in ``res.hex`` takes its command's
                                                         ``tid`` and ``rp``. New cases ``layers_a`` and
                                                         ``layers_b`` for the layers run, and the summaries
                                                         list the ``tid`` and ``rp`` values of each case
``design.patch`` ``design.json``                         ``+test=layers`` takes the place of
                                                         ``+test=mixed +seed=2`` in the bench list
``model.patch``  ``model/fme_model.py``,                 The model's result header carries ``tid`` and
                 ``model/test_model.py``                 ``rp``, with a hand-worked beat and a stream test
``rtl.patch``    ``rtl/fme.sv``, ``rtl/fme_cmd.sv``,     The slot ``tid`` registers and the header fields
                 ``rtl/fme_engine.sv``,
                 ``rtl/fme_result.sv``
``tb.patch``     ``tb/fme_tb.sv``, ``tb/README.rst``     The layers run, the ``tid`` and ``rp`` coverage
                                                         line, and cases read beside the bench's own source
================ ======================================= =====================================================

The bench list of the design holds twelve runs at most, so
``+test=mixed +seed=2`` moved to the extra bench of
``signoff/fme_eco2.toml``. The bench reads its cases from the
``tests/cases`` folder of the tree that holds its source, because the
sign-off starts every run in the repository root, where the cases of
release 2.0 lie.

Every case except ``workload`` carries both values of ``rp`` in its result
headers, and ``workload`` runs with residual prediction on throughout by
design. Every case carries nonzero ``tid`` values. In the patched copy,
``python3 model/gen_cases.py`` writes ``tests/cases`` again byte for byte,
and ``python3 model/test_model.py`` checks that it does.

3. Runs
=======

The layers run (testbench plan, section 6) plays sixteen macroblocks that
carry every pair of ``tid`` and ``rp``, with the two slots always holding
different layers. It interleaves three error records from headers and a
slot with ``tid`` 7 and ``rp`` 1, holds ``res_ready`` low across most
record headers, and resets the core after the header and two partition
beats of its last record, with the next command on the port in the first
cycle after the reset. The bench of the patched copy is run as follows.

.. code-block:: sh

   python3 scripts/eco_tree.py --patches eco/temporal_layer --out build/eco2_bench/src
   signoff run signoff/fme_eco2.toml --only design,bench -j 4 \
     -D source=build/eco2_bench/src --out build/eco2_bench/signoff_bench

The table gives the results of these checks on the patched copy.

=========================================== ====================================================
Check                                       Result
=========================================== ====================================================
Bench, twelve runs of the design            PASS, 16 of 16 items, ``bench_cycles_per_mb`` 485
Coverage, with the six runs of the extra    PASS, lines 99.86% (1,426 of 1,428), branches
bench                                       99.40% (494 of 497)
Mutants, with the six runs of the extra      PASS, 29 of 30 over all modules, 19 of 20 in
bench                                       control logic, none drawn in the change's logic
Bench with the sign-off fault               FAIL, 0 of 12 runs pass
=========================================== ====================================================

The sign-off fault ``tests/faults/eco2_tid_other_slot.patch`` adds
``zz_fault.patch`` to this folder, which is applied after ``rtl.patch``
and makes the header take ``tid`` from the slot that is not the current
one. It is built with ``make eco2-src``. Every run of the design fails on
it at the first result header whose two slots hold different layers.

4. Layout
=========

The layout of the change is made by the targets of ``eco/eco2.mk`` from
release 2.0's final database, which ``make`` builds in the same checkout:
the mapping onto free spares, the edit, the route of the change's nets on
Metal1 to Metal4 with every other wire held, and the finish step. The
method and the change's targets are given in the fme Fractional Motion
Refinement Engine datasheet, section 12, and the map of the used spares in
``doc/eco2_spares.csv``. ``make signoff`` builds release 2.0, then the
change, and signs off the change's layout with ``signoff/fme_eco2.toml``.
