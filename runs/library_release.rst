..
   ===========================================================================
   library_release.rst
   Synthesis on the sign-off's libraries, and the layout again
   ===========================================================================

===============================
Run: One Library Release
===============================

1. Cause
========

Release 1.0 was synthesized with the kit's release 0.1.4 of the cell
Liberty, while the layout and the sign-off read the flow platform's copies,
release 0.1.3. A comparison of the two slow corner files shows what the
netlist was sized against:

.. code-block:: text

   delay, slew and constraint tables (values, index_*)  no difference
   pin capacitance                                       24 pins, in the 5th digit
   rise and fall capacitance ranges                      195 and 199 pins
   leakage values                                        45, in the last digit
   flop clear and next_state expressions                 18, written "!X" for "X'"
   footprints and SDF conditions                         renamed

Nothing in them needs the kit's release, so synthesis now reads the same
files as the layout and the sign-off: the platform's cell and 256x64 SRAM
views, and the kit's 256x32 SRAM view, which the platform lacks
(``SLOW_LIBS`` in the Makefile). The libraries are now prerequisites of
synthesis, so a change of release rebuilds it.

2. Layout
=========

The netlist and the layout were made again from that synthesis, inside the
released outline. The layout stages also timed the new capture mode beside
the functional one (run record Scan Capture Mode). Synthesis to GDS took
3 minutes on eight threads. The equivalence of the stitched netlist with
the RTL passed (``make equiv``, exit 0, 6 minutes).

The first layout (run library_first, commit 3f0ca67) passed the whole
sign-off, but the project's clock slew check failed it at the slow corner
in all three modes:

.. code-block:: text

   clock slew: FAULT clk rise 0.202 ns over 0.200 ns at clkbuf_0__000464_/A
   clock slew: FAULT clk rise 0.201 ns over 0.200 ns at u_engine.u_former.g_store\[3\].u_store_gate.u_icg/GCLK
   clock slew: FAIL 2 pin slews over the limit in mode func at slow

The clock gate of store 3 of the former, which has one strength, drove the
8x root of its tree over 118 um of wire (0.030 pF in all). Eleven store
gates sat 109 to 146 um from their roots, because placement keeps a gate
by its enable logic, and their branches were also the latest of the tree.
The clock tree stage now moves every clock gate to the centre of the
registers that it clocks before the trees are built (commit 7306f7a), so
that the enable, a data path, takes the long wire instead. The second
layout (run signoff_release11) passed every check. The flow stages gave the
figures below, with setup at slow_1p08V_125C and hold at fast_1p32V_m40C.

==================== ========== ========== ====================================
Stage                Setup (ns) Hold (ns)  Note
==================== ========== ========== ====================================
Synthesis estimate   +0.03                 78,017 cells, 1,977,036 um2
Clock tree           +0.400     +0.054     after repair, 206 hold buffers
Global route         +0.351     +0.033     after repair, 39 hold buffers,
                                           0 gcells over capacity
Detailed route       +0.474     +0.016     0 router violations
ECO and fill         +0.474     +0.053     7 hold buffers, final database
==================== ========== ========== ====================================

3. Before and After
===================

The release 1.0 layout (run signoff_closure, commit 1021752), the first
layout on the new synthesis and the final one are set against each other
in the following table. All three were judged by the sign-off's timing.

=============================== ================ ================ ==================
Figure                          signoff_closure  library_first    signoff_release11
=============================== ================ ================ ==================
Cell library of synthesis       kit 0.1.4        platform 0.1.3   platform 0.1.3
Synthesized cells               78,072           78,017           78,017
Synthesized area                1,977,257 um2    1,977,036 um2    1,977,036 um2
Setup slack, clk, slow          +0.382 ns        +0.326 ns        +0.335 ns
Hold slack, fast                +0.067 ns        +0.033 ns        +0.041 ns
Hold slack, slow                +0.266 ns        +0.133 ns        +0.202 ns
Hold buffers                    214              188              254
Clock insertion, slow (own)     1.778 ns         2.020 ns         2.159 ns
Clock skew, clk registers (own) 0.226 ns         0.346 ns         0.254 ns
Port skew (sign-off)            0.112 ns         0.211 ns         0.135 ns
Worst clock-path slew, slow     0.190 ns         0.202 ns         0.188 ns
=============================== ================ ================ ==================

The slack lost against release 1.0 follows the clock tree, not the
netlist. On the first new layout the same tree script built a tree 0.21 ns
longer, and the register arrivals spread from 1.674 to 2.020 ns against
1.552 to 1.778 ns before. The latest branches were the far store gates. The
clock tree script run from the commit before the capture scenes gave the
same tree on that placement, so the capture mode was not the cause. With
the gates beside their registers the spread fell to 0.254 ns, while the
insertion grew by another 0.14 ns, since the trunk now reaches the gates
where their registers are. The hold buffers rose by 66, most of them on
SRAM inputs (152), whose clock branch now runs 0.363 to 0.389 ns ahead of
the mean register arrival, inside its 0.3 to 0.7 ns.

4. Not Checked
==============

- The kit's release was not tried again on the new flow, since the delay
  tables of the two releases are the same.
- The longer insertion of the final tree was not worked down. It stays
  inside its 2.5 ns limit.
