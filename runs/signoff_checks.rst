..
   ===========================================================================
   signoff_checks.rst
   First runs of the project's own sign-off checks
   ===========================================================================

==========================
Run: Own Sign-off Checks
==========================

1. Setup
========

The checks that ``make signoff`` runs after the sign-off command were run
on three routed layouts, each through its make target with ``BUILD``
pointing at the layout. Layouts A and B are the two routing trials with
capture fences of 15 um on the earlier outline of 2125.92 x 1417.50 um. The
head layout was built from a clean export of commit 0152459 on four threads
pinned to four cores. Its global route left 2 gcells over capacity at the
west edge, as in the trial record, and the route stage's gate was lifted by
hand in the export for this run only. The detailed route then finished with
no DRC or antenna fault, setup WNS +0.300 ns and hold WNS +0.102 ns.

The sign-off command itself was not run on any of them, since the build at
the head stops at global route.

2. Results
==========

The table gives each check's figures on the three layouts.

============================== ============ ============ ============
Figure                         Layout A     Layout B     Head
============================== ============ ============ ============
Scan flops on chains           10,745       10,745       16,056
Longest chain (flops)          1,498        1,498        2,257
Scan shift mismatches          0            0            0
Unknown outputs, RTL           0            0            0
Unknown outputs, netlist       2,107        2,107        2,107
``clk`` insertion (ns)         1.921        2.460        1.848
``clk`` skew (ns)              0.407        0.939        0.256
SRAM advance (ns)              0.569-0.779  0.559-0.770  0.528-0.752
``fab_clk`` insertion (ns)     0.756        0.753        0.858
``fab_clk`` skew (ns)          0.031        0.047        0.013
Utilization                    56.6%        56.5%        58.4%
TopMetal2 shapes               0            0            0
Clock-path slew                n/a          n/a          n/a
============================== ============ ============ ============

The scan shift, the TopMetal2 check and the clock-path slew pass on every
layout. The slew check does not apply, because no constraint file sets
``set_max_transition -clock_path``. The other two checks fail on every
layout, for the causes below.

3. Unknown Scan Outputs
=======================

On every netlist ``scan_out[0]`` to ``scan_out[6]`` stay unknown in all 301
core samples after the reset, and every other control output is known.

.. code-block:: text

   reset unknowns: netlist: 14000: scan_out[0] is x after reset
   reset unknowns: netlist: 301 core and 214 fabric samples, 2107 unknown

Chains 0 to 6 end on datapath registers without a reset, such as
``u_engine.u_interp.centre_first[2][1]`` at the head, so ``scan_out`` shows
their unknown start state until the engine first writes them. Chain 7 ends
on a feedthrough data register too, and it is known only because the
bench's feedthrough traffic fills it. The RTL ties ``scan_out`` low, so
the RTL run passes. Each chain should end on a register that the reset
clears, or the scan outputs should be gated with ``scan_en``.

4. Clock Trees
==============

The SRAM branch runs up to 0.78 ns ahead on every layout, against 0.7 ns at
most. The branch is tuned on the latest SRAM clock pin alone, and the leaf
of ``u_bres`` arrives about 0.22 ns earlier than those of the six wide
SRAMs.

.. code-block:: text

   u_bres.u_macro/A_CLK             0.965 ns,  0.752 ns ahead of the mean
   u_win_b0.u_macro/A_CLK           1.188 ns,  0.528 ns ahead of the mean

On layout B the ``clk`` skew is 0.939 ns. The latest registers sit behind
``clkbuf_6_5__f_clk_root5888``, a ``sg13g2_buf_1`` that drives 0.156 pF with
a slew of 0.984 ns, which adds 0.76 ns to its branch. Layout A misses by
7 ps with 0.407 ns, and at the head the tree holds 0.256 ns.

5. Failures Seen on Purpose
===========================

Each check was run once on a bad input in a scratch folder, and each
failed as the table shows.

===================== ============================== ========================================
Check                 Bad input                      Result
===================== ============================== ========================================
Scan shift            SCE of one chain 3 flop tied   chain 3, 256 of 256 bits mismatch
                      low
Scan shift            SCD of one chain 5 flop tied   tracing stops: chain 5 reaches nothing
                      low
Scan shift            missing netlist                cannot read the netlist
Unknown outputs       layouts A, B and head          2,107 unknown samples
Clock trees           empty SPEF, missing DEF,       file missing or empty, DEF parser
                      DEF cut short                  error
Clock trees           layouts A, B and head          skew or SRAM advance out of range
TopMetal2             6 drawn lines, one pair 4 um   6 shapes, 1 TM2.bR violation at
                      apart over 60 um               4.000 um
TopMetal2             missing GDS, wrong top cell    cannot read, no such cell
Clock-path slew       limit of 0.25 ns on both       47 pin slews over, worst 1.014 ns at
                      clocks                         ``clkbuf_leaf_27_clk_root5888/A``
Clock-path slew       missing DEF                    file missing or empty
===================== ============================== ========================================

The first bench run of the scan shift flagged a known value one shift
early on every chain. It was the first flop taking the bench's initial 0 on
the first edge, so the bench now drives unknown until the pattern starts,
and the check of the exact length stands.
