..
   ===========================================================================
   design_review.rst
   Findings of the plan reviews and their fixes
   ===========================================================================

==========================
fme Design Review Findings
==========================

1. Scope
========

The plan was reviewed twice against the customer's requirements by working
concrete cases through it. The first review (DR-1 to DR-11) covered
budgets, the floorplan, clocking and the design's hazards. The second (R-1
to R-4) covered seed clamping and the matching of loads to commands. Each
finding below gives the failing case, its severity, the fix and the test or
run that covers it.

2. First review
===============

The findings of the first review are listed in the following table.

===== ============================================== ======== ============================================== ==========================================
ID    Failing case                                   Severity Fix                                            Covered by
===== ============================================== ======== ============================================== ==========================================
DR-1  A phase buffer one block row deep idles the    high     Phase buffer of two block rows, ping-ponged;   Workload run, ``cycles_per_mb``; cycle
      lanes about 10 cycles at each block row, for                the budget recounted from a cycle model        model of the schedule
      600 to 656 cycles per macroblock
DR-2  Candidates queued for a lane reach their cost  high     Ten pipeline stages from window read to cost;  RTL assertion on an unqueued block's
      up to 27 cycles after their window read, so no          the phase buffer wait adds to that, and the    latency; workload run
      schedule keeps every sample within 10 cycles            interleave of partitions hides the decision
                                                              turnaround
DR-3  The upsampled base residual has no source      medium   The former holds the 256 x 9-bit upsampled     Workload run with residual prediction;
      during quarter-pel passes                               residual of the current macroblock; the next   RTL assertion on the store
                                                              one is staged and upsampled at its start
DR-4  A third SATD lane would receive no block       medium   Phase buffer ports, bilinear stage, former     Synthesis at both lane counts; testbench
                                                              and compare-and-update scale with              on RTL built with each count
                                                              ``SATD_LANES``
DR-5  A configuration packet changes lambda inside   high     Lambda entry, enables and vector range are     ``config`` run
      a running macroblock                                    copied into the command slot at decode
DR-6  Loads matched by arrival order shift every     high     Tagged commands and loads with fixed lengths;  ``framing`` run
      later macroblock after one framing fault                the matching rule of the interface
                                                              description, section 5
DR-7  A feedthrough beat is lost at fabric reset     medium   Valid flops cleared through the synchronizer;  ``fab_release`` run
      release                                                 release latency of three edges stated
DR-8  Refined vectors can leave the coded vector     medium   Seeds clamped to the window and to the range   ``seeds`` run
      range                                                   shrunk by 3/4 pel; result fields hold the
                                                              full range
DR-9  The outline was computed from too small a      high     Area from a flop inventory, then from the      First synthesis record; floorplan check
      cell area                                               first synthesis
DR-10 The cell limit passes a netlist three times    medium   None in the limits; the size is held by        First synthesis record
      the estimate                                            ``SATD_LANES`` at the first synthesis
DR-11 The early SRAM clock covers a third of the     medium   Delay cells on the SRAM inputs, placed in the  Hold at slow and fast corners after the
      SRAM input hold                                         channels; bit masks tied high                  clock tree
===== ============================================== ======== ============================================== ==========================================

3. Second review
================

The findings of the second review are listed in the following table.

===== ============================================== ======== ============================================== ==========================================
ID    Failing case                                   Severity Fix                                            Covered by
===== ============================================== ======== ============================================== ==========================================
R-1   Clamping a seed to the range shrunk by 3/4     medium   The shrunk range is rounded inward to whole    ``seeds`` run with a range of -128 to
      pel can leave it on a quarter-pel position              pels for S0 and to half pels for S1            +127.75 pels
      that the half-pel pass cannot evaluate
R-2   One bad load blocks or fails every later       high     A bad load fails only the macroblock due on    ``framing`` run
      macroblock                                              that port; its other load is discarded
                                                              without another error, and each port moves
                                                              to the next command's tag
R-3   A load that arrives before its command is      high     A load header is held with ready low until     ``order`` run
      discarded as a mismatch                                 the port has a due slot
R-4   A configuration packet changes the vector      medium   The vector range is copied into the command    ``order`` and ``config`` runs
      range of a queued macroblock                            slot with the lambda entry and enables
===== ============================================== ======== ============================================== ==========================================

4. Status
=========

Every bench run, assertion and check named in the tables passed in the
whole sign-off run of the layout that commit 65631c2 builds. The bench's
runs were written from the specification, and the model gives their
expected records. Two findings remain open in part. The first synthesis
(DR-9, DR-10) gave 78,072 cells, 2.6 times the plan's estimate of about
30,000, so the outline follows the measured area and the size target is
missed until the datapath is planned again. R-1 to R-4 were settled in the
specification and the reference model before their tests were written; the
test for R-3 failed on the first RTL of the load ports, which took a load
header before its command, and passed after the port was fixed.
