..
   ===========================================================================
   eco_steps.rst
   Generic change steps on the inputs of ECO 1
   ===========================================================================

==============================
Run: Change Steps on ECO 1
==============================

1. Setup
========

ECO 1 left the build with commit 409f300, which keeps its cone copy,
incremental route and equivalence proof as generic steps of
``eco/eco.mk``. To show that they still do what ECO 1's stage did, they
were run on ECO 1's own inputs from the clean-clone build of release 1.2
(run release_check_12), read from that build folder and written to a
scratch build folder. The four changed registers were given by RTL name.

.. code-block:: sh

   registers="u_result.res_data[59] u_result.res_data[60]
              u_result.out_entry1[59] u_result.out_entry1[60]"
   make eco-cones ECO_RELEASE=$rel/fme ECO_SYNTH=$rel/seed/synth/fme_synth.v \
     ECO_REGISTERS="$registers" ECO_PREFIX=eco1_
   make eco-route ECO_START=$rel/seed/place/fme_place.odb \
     ECO_NETS=$rel/seed/edit/touched.txt \
     ECO_CELLS="$rel/seed/edit/added.txt $rel/seed/place/leaf_buffers.txt" \
     ECO_REPAIR=1 LAYOUT_THREADS=4
   make eco-equiv ECO_RELEASE=$rel/fme ECO_FINAL=$rel/seed/final/fme_final.v \
     ECO_REGISTERS="$registers" ECO_REMOVED_PORTS="res_data[59] res_data[60]" \
     EQUIV_THREADS=4

2. Result
=========

The table compares each step with ECO 1's own run.

============================== ============================ ============================
Step                           ECO 1 (release_check_12)     Generic step
============================== ============================ ============================
Cones                          18 new, 4 changed registers, Same edits file, byte for
                               53 gates                     byte
Route, edits                   156 nets                     156 nets, 22 s without
                                                            repair
Route, repair                  33 nets                      33 nets, 39 s in all
Router and antenna violations  0 and 0                      0 and 0
Proof against release 1.1      Equivalent                   Equivalent, 2 s
Proof on the fault copy        Not equivalent               Not equivalent, 2 s
============================== ============================ ============================

.. code-block:: text

   eco cones: 18 new registers, 4 changed, 53 gates to copy
   eco route: 156 nets routed again (edits)
   eco route: 33 nets changed by the repair
   router violations 0, antenna violations 0
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict
   eco netlists: _073544_ (and2_1) is now or2_1, before u_result.res_data[61]$_DFF_P_
   Verdict: NOT-EQUIVALENT (exit 1)

3. Checks Seen to Fail
======================

The cones step stopped on a register name that matches no register
(``changed register u_result.nothing[1] matches 0 registers``). The route
step stopped on a net that the database lacks (``no net no_such_net in the
database``). The proof with no register cut ended ``NOT-EQUIVALENT (exit
1)``, and the fault copy passed its target only because the proof failed.

4. Not Checked
==============

No edit step is kept, so the route read ECO 1's placed database and its
lists of touched nets and added cells. The route without repair was run
once on the same inputs and left no violation, but no change on spare
cells has been made yet.
