..
   ===========================================================================
   equiv_full.rst
   Equivalence attempts on the full netlist
   ===========================================================================

================================
Run: Equivalence of Full Netlist
================================

1. Setup
========

The stitched netlist of the clean build of commit 54d51eb (87,317 cells
before layout, 16,257 scan flops) was compared with the RTL reference, with
``scan_en`` held at 0, the scan outputs taken off both sides, both clocks
listed and the synthesis stages as hints. Each attempt ran on 6 to 8
threads. On a small netlist of the flow's bring-up the same job passed in
4 s.

2. Attempts
===========

The table lists each job form and its verdict.

=========================================== ============ ==================================
Job                                         Wall (s)     Verdict
=========================================== ============ ==================================
Free registers, no reset (first full RTL)   817          no answer, asks for the resets
Free registers, both resets, stitched       1,200        no answer, budget used up
Free registers, both resets, synthesized    1,200        no answer, budget used up
As above, registers chosen after reset      1,800        no answer, budget used up
Registers paired by name                    110          6 registers without partner
Settled mode, no reset                      541          no answer, no relation found
=========================================== ============ ==================================

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 1709 s; no-proof no relation between the registers
   was found
   diagnosis: registers without partner (none found): golden _6921_[0],
   golden _6923_[0], golden _6946_[400], golden _6946_[432] and 2 more

The synthesized netlist fails the same way as the stitched one, so the scan
swap and stitch are not the cause. The paired job shows that synthesis
removed six register bits that nothing uses: ``u_cmd.config_xmin[0]``,
``u_cmd.config_ymin[0]`` and bits 400 and 432 of both
``u_cmd.g_slot[*].contents``. The bits 15 to 9 and 31 to 25 of
``u_engine.u_former.bres_captured`` are also never read.

The paired job on the stitched netlist of commit e2b99fc ended in 67 s with
ten such bits: the six above, ``u_engine.u_sched.mb_parity[0]``, bit 47 of
``u_engine.u_sched.staged_push`` and bit 47 of both
``u_engine.u_sched.g_queue[*].stored``.

3. Open
=======

No equivalence verdict exists for the full netlist, so the step fails. Two
ways are left: the RTL drops the unused bits, after which the paired job
can run, or synthesis keeps the units apart and each unit is proved alone.
