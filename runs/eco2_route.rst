..
   ===========================================================================
   eco2_route.rst
   Mapping and route of ECO 2 on release 2.0's spare cells
   ===========================================================================

=====================================
Run: ECO 2 Mapping and Route
=====================================

1. Setup
========

ECO 2 starts from release 2.0's final database, built in the same
checkout. The patched RTL was synthesized with the flow's script into
78,217 cells (release 2.0: 78,076; the named boundary nets of the change
keep synthesis from sharing logic across them). The mapping, edit and
route steps of ``eco/eco2.mk`` were then developed on that database in the
attempts below, each of which decided something. The last one is the
stage as committed, and ``make signoff`` of run signoff_release21 ran it
again with the same result.

2. Mapping
==========

The first mapping found exactly the change: 6 new registers (the slots'
``tid``) and 8 registers whose next state differs (``res_data[27:24]`` and
``out_entry1[27:24]``), on 1,024 random values. Its first attempts
stopped on three cases, each of which became a rule of the step.

========================================== ======================================================
Stop                                       Rule taken
========================================== ======================================================
"no copy of ``_012010_`` input A has room  A signal whose copies have no room is built from its
for a load: ``_022904_`` (8 loads)"        own cone; one that more inputs need than its copies
                                           can take (7 inputs against room for 5: the header
                                           beat's start) goes through one spare buf_4
"no copy of ``u_result.layer_base[1]`` has The old beat bits 25 to 27 have shapes on Metal5 and
room for a load"                           Via4, so their loads cannot move. One input of each
                                           one's driver (a nand3) takes a new term instead, whose
                                           function is solved on the random values
"term ``_025152_`` has 4 inputs"           A term equal to another term or to its complement is
                                           read from that one (the load enable and its inverse)
========================================== ======================================================

The committed step gives 15 terms on 28 spares (6 flops, 22 gates) and 21
taps, none on a net that then has more than eight loads, and the edited
release netlist equals the changed netlist at every register and output
on the random values. The proof of the final netlist against release 2.0
later confirmed it.

3. Route
========

The attempts are listed in the following table. A router violation of the
route session is not always one of the layout, so from the third attempt
on the rounds judge ``drt::check_drc`` on the spliced DEF.

======= ============================================ ==========================================================
Attempt Route                                        Result
======= ============================================ ==========================================================
1       Every other net's wires held as special      10 violations left by the router at spare mux2 pins under
        shapes; the change's 67 nets routed from     another net's Metal2 wire and at two tapped nets' driver
        their pins on Metal1 to Metal4               pins; in the spliced layout 5 shorts and 5 spacings, and
                                                     extraction refused it (RCX-0577, 8 faults)
2       Nets that only gain pins keep their wires    The tapped nets' driver pins were no longer touched; 7
        and get a branch to a block pin on their     violations remained, all at three spare mux2 cells
        nearest segment
3       Rounds: violations on a used spare send the  Round 1: 4 violations on ``spare_c081_mux0`` and
        mapping to other spares                      ``spare_c082_mux1``; round 2: none
4       The finish step checks antennas on the       2 nets over the Metal3 ratio of 200: 245.4
        spliced layout                               (``spare_c081_flop0_scan_q``) and 269.3
                                                     (``u_cmd.g_slot[1].contents[457]``), on branches of 74
                                                     and 784 um; two Metal4 bridges, then 0
5       First sign-off probe                         Parasitics failed on ``_009198_``, whose branch ended on
                                                     a router patch that extraction drops; branches now end on
                                                     a wire segment of 2 um or more, and the check passed
======= ============================================ ==========================================================

The mapping now counts a Metal2 wire of another net over a spare gate as
20 um of distance, which keeps most terms off crowded cells; two rounds
were still needed.

4. Result
=========

The committed stage touches 70 nets: 22 new nets on the used gates'
outputs, 18 nets that gain a branch (the 6 used flops' outputs and 12
tapped signals), 26 tie nets whose loads moved and 4 nets that lost a pin.
The sign-off's ``[frozen]`` check found no change of base layers, clock
tree, ports, pins, pin order, outline, or of Via4, Metal5, TopVia1 and
TopMetal1, and 70 nets rerouted. ``drt::check_drc`` and ``check_antennas``
found nothing on the final layout. The layer-by-layer GDS comparison and
the sign-off are recorded in ``runs/signoff_release21.rst``.
