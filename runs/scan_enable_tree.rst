..
   ===========================================================================
   scan_enable_tree.rst
   Designed buffer trees of scan_en and test_mode
   ===========================================================================

==============================
Run: Scan Enable Trees
==============================

1. Cause
========

The 16,425 ``SCE`` pins on ``scan_en`` (16,312 scan flops and the 113
spare clock gates) and the 108 pins on ``test_mode`` (the ``SCE`` pins of
the 105 RTL clock gates and three bypass muxes) were left to the layout
tool's general repair. Both ports are held constant by case analysis in
the placement stage, so nothing built their distribution on purpose.
``make scan-enable-report`` walks each port through buffers and
inverters to its sinks and reads the sink slews at the slow corner. On
the sign-off layout of release 3.0 (run signoff_release30, its slow
extraction) it read:

.. code-block:: text

   tree scan_en: 16425 sinks, 2922 cells, 23 levels, 2923 nets, widest fanout 8
   tree scan_en cells: sg13g2_buf_1 1927, sg13g2_buf_2 11, sg13g2_inv_1 976, sg13g2_inv_2 8
   tree scan_en: worst sink slew 0.516 ns at u_win_load.beat_count\[4\]$_DFFE_PP0P_/SCE
   tree test_mode: 108 sinks, 41 cells, 10 levels, 42 nets, widest fanout 8
   tree test_mode: worst sink slew 0.992 ns at u_engine.u_align.g_capture\[1\].u_capture_gate.u_icg/SCE
   tree test_mode sinks above ns: 0.3 76, 0.4 53, 0.6 16, 0.8 12, 1.0 0

The block's worst data transition of release 3.0 (0.993 ns at the
sign-off) is therefore on ``test_mode``, which is the test enable of the
clock gates (specification section 6.1), and not on ``scan_en`` as the
release record says. Both nets are built as trees here. Repair had
strung them as chains of single-strength cells, 23 and 10 levels deep.

2. Trees
========

``flow/scan_enable_tree.tcl`` runs in the placement stage right after
port buffering and before electrical repair. For each port in
``scan_tree_ports`` it takes every sink of the port's net. The clock gates
among them are first moved to the centre of the registers that they clock,
where the clock tree stage puts them. The sinks are then split by
recursive bisection into groups of at most eight, and a group whose loads
span more than 800 um (half perimeter) is split again unless it has two
loads. A buffer is placed at each group's centroid, or just outside a
keep-out that holds it, and the next level groups these buffers, up to
one root. A buffer at the pin drives the root. Each buffer takes the
smallest of ``sg13g2_buf_2``, ``_4`` and ``_8`` whose load limit covers
its estimated load (pins and a star of wire). A check on the placement
estimate then sizes up any buffer whose loads read above 0.30 ns, and
every tree cell and net is marked dont_touch. Legalization is left to the
stage's detailed placement.

The settings stand in ``flow/settings.tcl``, in the section Scan enable
trees, as listed below.

=================== ================================= ===========================
Setting             Value                             Use
=================== ================================= ===========================
``scan_tree_group`` 8                                 loads of one buffer
``scan_tree_span``  800 um                            split above it
``scan_tree_cells`` buf_2 75 fF, buf_4 150 fF,        cell by estimated load
                    buf_8 300 fF
``scan_tree_slew``  0.30 ns                           sizing check at placement
=================== ================================= ===========================

The counts of the trees' cells were read on the database of every stage
after the tree was built (placed, clock tree, global and detailed route,
ECO and final). Each stage gave the same 2,374 and 45 cells with the same
masters, all dont_touch, so the repair hook, the stages' repair, timing
repair and hold repair left the trees as built. The repair hook at
placement no longer buffers ``test_mode`` (24 buffers in the base trial),
and the general repair at placement inserted 7,655 buffers against 10,467.

3. Results
==========

The trial is commit 673eb20 with this change, built with
``make LAYOUT_THREADS=4 final`` (run scan_tree) and judged with
``signoff run signoff/fme.toml --only electrical,slack`` (run se_signoff).
The base is the same commit without the trees (run t625 and its sign-off
run t625_signoff). The tree figures come from ``make scan-enable-report``
on each run's slow extraction. They are compared in the following table.

=================================== ================ ================ ================
Figure                              Release 3.0      Base (t625)      Trial (scan_tree)
=================================== ================ ================ ================
``scan_en`` cells                   2,922            2,911            2,374
``scan_en`` levels from the port    23               19               9
``scan_en`` worst sink slew, slow   0.516 ns         0.466 ns         0.231 ns
``scan_en`` sinks above 0.4 ns      20               26               0
``test_mode`` cells                 41               34               45
``test_mode`` levels from the port  10               9                7
``test_mode`` worst sink slew, slow 0.992 ns         0.463 ns         0.253 ns
``test_mode`` sinks above 0.4 ns    53               7                0
Worst slew at a tree cell input     0.880 ns         0.445 ns         0.242 ns
Tree cell area                      19,725 um2       19,641 um2       25,242 um2
Routed wire, ``scan_en``            224,737 um       226,242 um       268,308 um
Block's worst data transition, slow 0.993 ns         0.719 ns         0.813 ns
Cell area (no fill)                 1,819,201 um2    1,864,984 um2    1,870,004 um2
Utilization (cells and SRAMs)       58.80%           59.91%           60.03%
=================================== ================ ================ ================

The trial's worst sinks are ``u_feedthrough.out_data[16]$_DFF_P_/SCE``
(0.231 ns) and ``u_engine.u_interp.g_pair[3].u_pair_gate.u_icg/SCE``
(0.253 ns). The block's worst data transition is now on
``_080119_/A2``, a data net outside the trees. The trees took 5,600 um2
more than the chains they replaced, and the cell area rose by 5,020 um2
(0.27%).

The sign-off's slack of each mode and corner is given in the following
table. The worst setup path of both runs goes from the scheduler's select
registers to the former's ``lane_residual`` registers, and the worst hold
path from a window load register into ``u_win_a1``'s data input. Neither
passes through a tree. The drop of hold slack at the fast corner is on
that SRAM input path. Shift hold at the fast corner is +0.028 ns.

======== ================= =================== ===================
Mode     Corner            Setup (ns), base /  Hold (ns), base /
                           trial               trial
======== ================= =================== ===================
func     slow_1p08V_125C   +0.097 / +0.042     +0.157 / +0.159
func     typ_1p20V_25C     +1.036 / +0.996     +0.100 / +0.079
func     fast_1p32V_m40C   +1.425 / +1.402     +0.056 / +0.028
shift    slow_1p08V_125C   +14.265 / +14.466   +0.156 / +0.159
shift    typ_1p20V_25C     +15.108 / +15.112   +0.100 / +0.079
shift    fast_1p32V_m40C   +15.472 / +15.479   +0.056 / +0.028
capture  slow_1p08V_125C   +8.341 / +8.175     +0.157 / +0.159
capture  typ_1p20V_25C     +8.997 / +8.958     +0.100 / +0.079
capture  fast_1p32V_m40C   +9.366 / +9.325     +0.056 / +0.028
======== ================= =================== ===================

Every clock pin stayed within 0.20 ns in each mode and at each corner
(``make signoff-slew``, worst 0.190 ns on ``clk`` at the slow corner).

4. Earlier Trials
=================

Two earlier trials of the same script failed (runs se_signoff_first and
se_signoff_second). In the first, each net had the name of the buffer that
drives it. The sign-off's timer then read ``NAME:N`` nodes as pins of that
buffer and dropped the wires of every tree net (over 1,000 warnings
STA-1652 in the timing logs), so its electrical check passed while the
report read 1.43 ns at eight ``test_mode`` sinks. A leaf of ``test_mode``
also spanned 1.7 mm, because the clock tree stage moves the clock gates
after the tree is built. In the second, the gates were taken at their
registers' centre without being moved, and placement improvement drew one
leaf buffer about 300 um toward the gates' old places, which gave 0.421 ns
at eight sinks. The nets now have names of their own and the gates are
moved with the tree. Setup at the slow corner read +0.051 and +0.108 ns in
these trials, which shows the spread between layouts of the same flow.

5. Not Checked
==============

Only the electrical and slack checks of the sign-off ran. DRC, LVS,
equivalence, the benches on the netlist, power, the scan shift simulation
and the GDS were not run on the trial, and the change flow
(``flow/change_*.tcl``) was not tried with the dont_touch trees. The
placement stage's own check reads slews before the clock gates have
settled, so the sign-off figures above are the ones that count.
