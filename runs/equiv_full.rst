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

The stitched netlist was compared with the RTL reference, with ``scan_en``
held at 0, the scan outputs taken off both sides, both clocks listed and the
synthesis stages as hints. The first attempts ran on the clean build of
commit 54d51eb (87,317 cells before layout, 16,257 scan flops), the last
ones on the build of commit ed114dc (78,072 cells, 16,056 scan flops) with
the scan stitch of commit c37f4e2. Each job ran on 4 to 8 pinned threads. On
a small netlist of the flow's bring-up the same job passed in 4 s.

2. Attempts
===========

The table lists each job form and its verdict in the order they were run.

=========================================== ============ ==================================
Job                                         Wall (s)     Verdict
=========================================== ============ ==================================
Free registers, no reset (first full RTL)   817          no answer, asks for the resets
Free registers, both resets, stitched       1,200        no answer, budget used up
Free registers, both resets, synthesized    1,200        no answer, budget used up
As above, registers chosen after reset      1,800        no answer, budget used up
Registers paired by name                    110          6 registers without partner
Settled mode, no reset                      541          no answer, no relation found
Paired, stitched netlist of e2b99fc         67           24 register bits without partner
Paired, unused bits removed (synthesized)   70           data of ``config_s1en`` differs
Paired, set flops recoded (stitched)        384          unknown read of the golden
Paired, result read defined (stitched)      321          PASS (exit 0)
Paired, ed114dc with current stitch         283          PASS (exit 0)
=========================================== ============ ==================================

The free-register jobs search for a relation between the registers of both
sides and never found one within their budget. The paired job compares
every register bit with its namesake from the first frame, which is the
stricter claim, so it only needs every bit to have a partner with the same
function.

3. Cause and Fix
================

Three causes stood between the paired job and a verdict, and each was
fixed in the RTL with the function at the ports unchanged.

Synthesis removed 10 register bits that nothing needs, and 14 more were
never read. The clamp's lower bounds, rounded up to an even or a multiple
of four, never depend on bit 0 of ``xmin`` and ``ymin``. The slot
structure and the configuration now hold bits 15:1 of both, and the clamp
is written on them as ((xmin >>> 1) + 2) << 1 and
(((xmin >>> 1) + 3) >>> 1) << 2. These equal the former expressions for
every 16-bit value, which was checked exhaustively. The residual capture
keeps the nine used bits of each sample (18 of 32). The macroblock parity
that travelled through the pass queue (bit 47) was read only by the
former's check, so it was dropped with its port. That check became one in
the scheduler, namely that a macroblock starts only while the pass queue is
empty, or holds only the pass that pops in the same cycle, and the setup is
idle. A simulation-only copy of the parity was tried first, but the design
check refuses code that only synthesis skips.

With every bit paired, the data of ``config_s1en`` differed. The library
has no plain flop with a set pin, so synthesis stored the complement of
each of the 36 register bits that reset to 1. These are the flags and range
bounds of the configuration and ``at_header`` of both loaders. The
configuration now holds ``config_flips``, its XOR with the defaults, and
the loaders hold ``in_data``, the complement of ``at_header``. Every flop
then clears to 0 at reset.

The last difference rested on the read ``result[part_index]`` of the
result unit, which passes the end of its five entries for indices 5 to 7.
These indices never occur, but the reference reads them as unknown. Indices
with bit 2 set now read partition 4.

4. Results
==========

The figures before and after the fix are compared below.

================================== ===================== =====================
Figure                             Before (e2b99fc)      After (ed114dc)
================================== ===================== =====================
Cells after synthesis              78,233                78,072
Registers after synthesis          16,056                16,056
Area after synthesis (um2)         1,980,433.5           1,977,257.0
Estimated slack at 7.14 ns (ns)    0.03                  0.09
Register bits, RTL / netlist       16,176 / 16,152       16,152 / 16,152
Paired verdict                     no answer (exit 2)    PASS (exit 0)
================================== ===================== =====================

The testbench (16 of 16), coverage (3 of 3) and mutant checks passed on the
final RTL. The same two mutants survive as before the change: number 28
(``vector_valid`` of the cost unit stuck at 1) and the stray check of the
original loader stuck at 0, drawn now as number 105 at line 241 and before
as number 107 at line 235.

5. Open
=======

The pass holds with ``scan_en`` at 0 and without the rule against pulses on
clocks and resets, because the block has two clocks. Both were part of the
job before. The scan path itself and the placed and routed netlists were
not compared. The new scheduler check replaces the former's check, and it
was proved by simulation only.
