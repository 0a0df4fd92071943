..
   ===========================================================================
   spare_checks.rst
   Bad inputs for the spare check, the proof and the pin table
   ===========================================================================

=================================
Run: Spare Checks on Bad Inputs
=================================

1. Setup
========

Each check that release 2.0 added was run once on a copy made bad on
purpose, in build folders apart from the layout's. The spare check
(``scripts/check_spares.py``) ran on copies of a test DEF, release 1.2's
final DEF with 82 clusters added by a test script; the proof of the
stitched netlist ran on a trial stitch with 1,914 spares from an early
spare stage; the pin table fault runs in every sign-off.

2. Spare Check
==============

Every bad copy failed with its reason, and the unchanged copy passed.

.. code-block:: text

   one mux removed:      spare check: FAIL: incomplete clusters: 1 (c010); 1803 spare cells, 1804 expected for 82 clusters; ...
   flop D on a tie-high: spare check: FAIL: spare_c004_flop0 D is on spare_c004_hi0, not a spare tie-low
   gate output in use:   spare check: FAIL: spare_c003_nand0 output Y is on spare_test_out
   flop CLK on a tie:    spare check: FAIL: spare_c006_flop0 CLK is on spare_c006_lo3, not on its tree
   wrong cell in a name: spare check: FAIL: 1 spares with a bad name or cell (first spare_c007_xnor0); ...
   garbled DEF line:     spare check: FAIL: unparsed component: garbage - spare_c001_inv0 ...

A tie wired to a functional pin failed with "tie spare_c005_tielo0 drives
eco1__080775_ A, which is not a spare input". On the first placed layout of
release 2.0 (run spares_first) the check failed on distance alone, with 23
cells more than 200 um from a cluster (216.1 um at most) north of the
original SRAM row, where the grids met. The spare stage now lets a coarse
point give way only to a fine point within the fine pitch, and the final
layout passes with 167.5 um at most.

3. Proof Without Spares
=======================

On the trial stitch, the proof with registers paired by name ended without
a verdict (exit 2) on the unmatched spare flops. With the spares taken out
of the copy it ended EQUIVALENT, with 34 scan loads moved to the spare
flops' scan inputs and no other load left undriven. The copy in which the
first spare NAND drives the D pin of a compared register in place of its
own driver was refused by the checker (exit 3, "spare_c000_nand0_y has no
source and is compared"), and ``make equiv-spare-fault`` passes only then.
On a clean copy the same step saw an EQUIVALENT verdict and failed, as it
must. CI runs both on the stitched netlist of the release.

4. Pin Table
============

The fault ``pin_moved`` moves ``win_valid`` west by one Metal2 track
(0.48 um) in the committed table of release 1.2. The sign-off's faults
check planted it in a copy, and the rebuilt check failed there: "caught by
rebuilt". Without the fault the committed table and the one written from
the release 2.0 layout are equal byte for byte.
