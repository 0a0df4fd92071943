..
   ===========================================================================
   eco2_checks.rst
   Bad inputs for the checks that ECO 2 added
   ===========================================================================

=====================================
Run: ECO 2 Checks on Bad Inputs
=====================================

1. Setup
========

Each check that ECO 2 added or changed was run once on an input made bad on
purpose, beside the clean input, in build folders apart from the layout's.
The spare check and the proof ran on the final layout of run
signoff_release21 (commit df6f683); the GDS comparison, and the first
trials of the spare check and the proof, ran on copies made by test
scripts kept in those build folders. The bench fault runs in every
sign-off.

2. Spare Check With the Map
===========================

On the final DEF with the map of used spares the check passes with 28 used
spares and 2,458 free ones. With a copy of the map that omits the used
buf_4, and with no map at all, it fails:

.. code-block:: text

   map without spare_c083_buf0:
     spare_c083_buf0 is used but not in the map: spare_c083_buf0 output X is on eco2_001608__copy
     spare check: FAIL: spare_c083_buf0 is used but not in the map
   no map:
     spare check: FAIL: spare_c067_mux0 A0 is on u_cmd.g_slot\[1\].contents\[457\], not a spare tielo; ...

On a test DEF, release 2.0's with two flops and three gates of clusters
c082 and c088 wired as a hold register pair, the check passed with the
right map and failed on a used flop whose CLK moved to another leaf ("used
flop spare_c088_flop0 CLK is on clknet_leaf_96_clk_root21910, and on
clknet_leaf_95_clk_root21910 in the release"), on a used cell moved by one
site, and on a map that gives a used mux another cell. Without ``--map`` it
still gives release 2.0's log byte for byte.

3. Proof Against Release 2.0
============================

``make eco2-equiv`` on the final netlist: EQUIVALENT (exit 0) in 2 s of
the checker, with the 28 used spares kept and the six flops renamed to
``u_cmd.g_slot[0..1].tid[0..2]``; on the copy in which an AND before
``res_data[61]`` is made an OR, NOT-EQUIVALENT (exit 1), which that target
requires. With the map without ``spare_c083_buf0`` the copy is refused
before the checker runs, since the removed spare drives seven used gates:

.. code-block:: text

   eco netlists: spare_c083_buf0/X drives spare_c068_nand1/B on net eco2_001608__copy
   eco netlists: spare_c083_buf0/X drives spare_c068_oai0/A1 on net eco2_001608__copy

4. Layer-by-Layer GDS Comparison
================================

``scripts/gds_layers.py`` was run on release 2.0's GDS against a copy of
itself (34 layers compared, none changed: PASS), against a copy written
again by KLayout, whose bytes differ from byte 18 on (PASS, so the
comparison is geometric), and against a copy with one box added on Metal5
and one on Metal2 (FAIL, naming Metal5 alone: "changed outside the allowed
layers: Metal5.drawing 67/0"). A missing file, a file that is not GDS, a
cut-off GDS, a wrong top cell and a missing layer file each failed with a
line of their own. Each comparison of the whole block took 125 to 142 s on
four threads.

5. Bench Fault
==============

The sign-off fault ``eco2_tid_other_slot`` makes the header take ``tid``
from the slot that is not the current one. The bench of the patched copy
fails on it in all twelve runs of the design, at the first header whose
two slots hold different layers; the sign-off's faults check catches it in
run signoff_release21.
