..
   ===========================================================================
   capture_mode.rst
   Scan capture mode: constraints, repair and its hold paths
   ===========================================================================

==========================
Run: Scan Capture Mode
==========================

1. Constraints
==============

The capture edge runs with ``test_mode`` at 1 and ``scan_en`` at 0 at the
tester's 40 ns. ``constraints/fme_capture.sdc`` holds that state by case
analysis, sources the port file and replaces the functional budgets with the
tester's 10 ns, and bounds the reset pins to 20 ns with no hold check, as
the shift mode does. The sign-off configuration has the mode, its port
entries and the reset crossing of the test modes. The specification derives
what the mode times beside operation in section 6.4.

The sign-off's timing group was first run with the new mode on the layout
of release 1.0 (run capture_first, commit fbc4759, ``--only timing``). It
passed, 57 of 57 slack items. The capture figures at each corner were these:

================ ============ ============
Corner           Setup        Hold
================ ============ ============
slow_1p08V_125C  +8.076 ns    +0.266 ns
typ_1p20V_25C    +8.857 ns    +0.142 ns
fast_1p32V_m40C  +9.293 ns    +0.067 ns
================ ============ ============

The hold slacks equal the functional ones at each corner. The worst setup
path of capture is the bounded path from ``rst_n`` through the bypass to
the port readies, 1.9 ns long, which leaves 8.1 ns of the 20 ns bound after
the tester's 10 ns output budget. The reset tree reaches the last flop
5.0 ns after the pin at the slow corner, 14.7 ns inside the bound.

2. Flow
=======

The layout stages time one mode only. Leaving ``test_mode`` free in the
functional session, as ``scan_en`` is, would put the functional 3.5 ns
bound on the whole reset tree behind the bypass, which takes 5 ns, and make
repair buffer it for nothing. Reading the capture constraints over the
functional ones in the same session was also tried on the release layout:
after a round trip the functional hold slack read 0.077 ns instead of
0.053 ns, so the constraints did not come back as they were.

``flow/modes.tcl`` instead gives the capture mode scenes of its own at the
slow and fast corners beside the functional ones, in the clock tree, global
route, ECO and final stages. On the release layout the four scenes gave the
functional slacks unchanged (setup +0.502 ns, hold +0.053 ns at the fast
functional scene) and capture's own paths in its scenes. Repair then works
on the ends of both modes. The layout tool's timer counts inputs that switch
together on the same edge, and with every gate open in capture it reads
some capture hold paths up to 62 ps shorter than the same paths in
operation. The sign-off's timer does not, and gives both modes the same
hold slack.

3. Hold Paths of Capture Alone
==============================

``make capture-hold`` lists the hold paths of each mode at fast_1p32V_m40C
with the sign-off's fast extraction, up to five paths an end within 1 ns of
slack. It looks up every capture path that the functional list lacks in the
functional mode by its start and end, and reports the capture paths that
have no functional path. On the final layout of run signoff_release11:

.. code-block:: text

   capture hold: func has 103160 hold paths under 1.0 ns
   capture hold: capture has 102960 hold paths under 1.0 ns
   capture hold: 102960 capture paths under 1.0 ns, 686 looked up, 0 not functional paths
   capture hold: 0 capture paths under 1.0 ns are not functional paths

No hold path of capture is missing from the functional mode, so the five
worst capture paths that are not functional paths do not exist. The 686
that were looked up are functional paths that are not among the five worst
of their end in operation, because the layout tool reads them shorter in
capture (section 2). On the first layout on the new synthesis the worst of
them, from ``u_engine.u_cost.g_best[1].stored_best[40]`` to
``u_engine.u_sched.centre[0]``, read 0.288 ns in capture and 0.351 ns in
operation, with the first gate's inputs taken as switching together. The
capture mode's worst hold ends are the functional ones, at the same slack
in the sign-off (run signoff_release11).

The look-up was seen to find a path that the functional mode lacks: given a
made-up pair from the fabric flop ``u_feedthrough.stage1_data[62]`` to
``u_win_load.entry[86]``, which share no clock, it listed that pair as not
a functional path, and passed the three real pairs given with it.

4. Not Checked
==============

- Paths were compared within 1 ns of hold slack and five paths an end. A
  capture path with more slack than that was not compared.
- The tester's timing of ``rst_n`` in capture, 20 ns from each edge, is a
  rule of the test program that the block cannot check.
