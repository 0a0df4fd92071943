..
   ===========================================================================
   signoff_release12.rst
   Whole sign-off of the ECO 1 layout, release 1.2
   ===========================================================================

===================================
Run: Release 1.2 Sign-off
===================================

1. Setup
========

``make signoff`` judged the layout of ECO 1 (commit dc1da33, run
eco1_first) with ``signoff/fme_eco1.toml``, which includes the locked
limits unchanged and holds the layout to the release 1.1 database by its
``[frozen]`` table. The same target then ran the equivalence proof against
release 1.1 and the project's own checks on the ECO layout. The whole
target took 61 minutes, most of it the DRC deck.

2. Result
=========

The sign-off passed in the three modes at the three corners, and so did
every own check and the proof.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 456 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 27 changes
   PASS  equiv        6 of 6 items passed, 340 s
   PASS  goals        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS fme_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: test_mode=0, scan_en=0
   scan shift: PASS, 8 chains, 16074 flops
   reset unknowns: rtl: PASS
   reset unknowns: netlist: PASS
   clock tree: PASS
   topmetal2: PASS
   clock slew: PASS every clock pin within its limit in mode capture at fast
   sign-off and its checks passed

The goals were met as follows: 485 cycles per macroblock (at most 560),
4,244,544 um2 of die (at most 4,245,000), 115 cells added (at most 146), 2
removed (at most 4), 0 moved (at most 0), 219 nets rerouted (at most 407),
and 0 resized, which has no bound.

3. Against Release 1.1
======================

The slack of each mode and corner is given in the following table beside
that of run signoff_release11. No path of the ECO is the worst of any mode
or corner, and the setup and hold of every mode moved by 1 ps at most.

======== ================= ==================== ==================
Mode     Corner            Setup (ns)           Hold (ns)
======== ================= ==================== ==================
func     slow_1p08V_125C   +0.335 to +0.335     +0.202 to +0.202
func     typ_1p20V_25C     +1.679 to +1.679     +0.100 to +0.100
func     fast_1p32V_m40C   +2.145 to +2.144     +0.041 to +0.041
shift    slow_1p08V_125C   +13.827 to +13.827   +0.202 to +0.202
shift    typ_1p20V_25C     +14.742 to +14.742   +0.100 to +0.100
shift    fast_1p32V_m40C   +15.247 to +15.247   +0.041 to +0.041
capture  slow_1p08V_125C   +7.593 to +7.592     +0.202 to +0.202
capture  typ_1p20V_25C     +8.564 to +8.564     +0.100 to +0.100
capture  fast_1p32V_m40C   +9.103 to +9.102     +0.041 to +0.041
======== ================= ==================== ==================

The other figures are compared in the following table.

=============================== ================= =================
Figure                          Release 1.1       Release 1.2
=============================== ================= =================
Setup slack, ``fab_clk``, slow  +2.927 ns         +2.927 ns
Cells at synthesis              78,010            78,069
Placed cells, fill aside        94,109            94,222
Cell area                       1,748,049 um2     1,750,002 um2
Utilization                     57.1%             57.1%
Wire length                     6,653,203 um      6,677,802 um
Power, typical, on the workload 71.71 mW          71.74 mW
Static drop, worst rail         0.087%            0.087%
Clock skew, insertion (own)     0.254 / 2.159 ns  0.254 / 2.159 ns
Worst clock-path slew (own)     0.188 ns          0.188 ns
Coverage, lines / branches      99.9% / 99.4%     99.9% / 99.4%
Mutants                         29/30, 19/20      29/30, 19/20
=============================== ================= =================

4. Not Checked
==============

The DRC deck treated the SRAMs as black boxes and ran no density rules, as
for release 1.1. No mutant of the draw fell in the new logic, so the
directed run's reach was shown by nine hand-made mutants instead (fme ECO
1, Seed Source Bits, section 7). The sign-off's own equivalence compares
the ECO netlist with the ECO's synthesized netlist; the comparison with
release 1.1 is the project's proof above.
