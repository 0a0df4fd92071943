..
   ===========================================================================
   README.rst
   Netlist changes on a released layout
   ===========================================================================

========================
fme Netlist Change Steps
========================

1. Method
=========

A change after a release is made in the RTL, the model, the cases and the
testbench like any other, and its function is signed off on them. Its
layout starts from the release's routed final database instead of from
synthesis, so that every cell that the change does not need keeps its
place. The changed RTL is synthesized with the flow's own script, the
input cones of the new and changed registers are copied from that netlist,
and an edit step of the change's own makes them in a copy of the release's
final database. The nets that the edits touched are then routed again, the
flow's final step writes the layout, and the final netlist is proved equal
to the release's outside the change.

The release's files come from a clone of its own commit, built as the
release notes describe. The steps below take them from that clone's build
folder.

2. Steps
========

Each step is a target of ``eco/eco.mk``. The table gives the script and
the output of each.

=================== ============================ ==============================================
Target              Script                       Output in ``ECO_BUILD``
=================== ============================ ==============================================
``eco-cones``       ``scripts/eco_cones.py``     ``cones/edits.json`` and ``cones/edits.tcl``:
                                                 the gates, new registers and changed register
                                                 inputs to create, each pin tied to a net of
                                                 the release, a new net or a constant
none                the change's own edit        ``edit/fme_edit.odb``, ``edit/touched.txt``
                                                 and ``edit/added.txt``
``eco-route``       ``flow/eco_route.tcl``       ``route/fme_route.odb``: the touched nets and
                                                 every net of the added cells routed again,
                                                 then timing and antennas reported
``eco-final``       ``flow/finish.tcl``          ``final/``: fill, checks, DEF, netlists, SPEF
``eco-equiv``       ``scripts/eco_netlists.py``  ``equiv/``: proof of the final netlist against
                                                 the release's, which passes only on an
                                                 equivalent verdict
``eco-equiv-fault`` ``scripts/eco_netlists.py``  ``equiv_fault/``: the same proof on a copy
                                                 with one AND gate made OR, which passes only
                                                 when the proof fails
=================== ============================ ==============================================

The proof pairs registers by name with ``test_mode`` and ``scan_en`` held
at 0. The changed registers keep their pairs, but their data pins are cut
to common inputs. Registers that only the change holds are read from free
inputs, so the proof fails wherever a compared point depends on them. The
named output ports and the scan outputs are left out. The equivalence
checker and its job file are described in ``tools/README.rst``.

A change on spare cells gives the proof the map of the spares that it uses
(``ECO_MAP``). Both copies then lose every spare that the map does not
name, as in the block's own proof against the RTL: spare gates and ties are
deleted, and each load on the scan path of a deleted spare flop moves to
the net on that flop's SCD. A tie stays where a used spare reads it. The
release's spares are all free, so its copy loses every one of them. A spare
flop that the map gives the role ``register`` is renamed to the register
that it stands for, with the suffix that the release's registers carry
(``u_cmd.g_slot[0].tid[0]$_DFF_P_``). The release does not hold it, so it
is read from a free input like any other new register. Any other load of a
deleted spare means that the map misses a used spare, and the copy is
refused with those loads listed, because the checker would otherwise see a
net without a driver.

3. Variables
============

The steps read the make variables below.

===================== ========================================= ================================================
Variable              Default                                   Meaning
===================== ========================================= ================================================
``ECO_RELEASE``       none                                      Build folder of the release's clone
``ECO_SYNTH``         ``$(SYNTH_DIR)/fme_synth.v``              Synthesized netlist of the changed RTL
``ECO_REGISTERS``     none                                      Registers of both netlists whose input cones
                                                                change, by RTL name (``u_result.res_data[59]``)
``ECO_BUILD``         ``$(BUILD)/change``                       Build folder of the change
``ECO_START``         ``$(ECO_BUILD)/edit/fme_edit.odb``        Database that the route starts from
``ECO_NETS``          ``$(ECO_BUILD)/edit/touched.txt``         Nets to route again, one a line
``ECO_CELLS``         ``$(ECO_BUILD)/edit/added.txt``           Files of cells whose nets are routed again
``ECO_REPAIR``        0                                         1 repairs and legalizes after the route
``ECO_PREFIX``        ``eco_``                                  Prefix of new cell and net names
``ECO_REMOVED_PORTS`` none                                      Output ports left out of the proof
``ECO_MAP``           none                                      Map of the spares that the change uses, empty
                                                                for a change that adds cells
``ECO_FAULT_UNITS``   ``u_result. u_cmd.``                      Units searched for the fault's gate
===================== ========================================= ================================================

The cones step, for example, is run as follows.

.. code-block:: sh

   make eco-cones ECO_RELEASE=../fme-v2.0/build/fme \
     ECO_REGISTERS="u_result.res_data[59] u_result.res_data[60]"

4. Metal-Only Changes
=====================

Release 2.0 places clusters of spare cells, named
``spare_<cluster>_<kind><n>`` (``flow/spares.tcl``). A change that must
keep the base layers is built from them in place of new cells. The steps
of ``eco/change.mk``, with which ECO 2 was made, take four stages:

- ``scripts/eco_spares.py`` maps the change. It simulates the release's
  final netlist and the changed RTL's synthesized netlist on random values
  of their common sources, ends the change's cones at nets whose function
  the release already has, splits the new logic at the changed RTL's named
  nets, builds each term from one or two free spares of the nearest
  cluster, and joins each input to the nearest copy of its signal with
  room for a load. A register of the change goes on a spare flop whose
  clock and reset are the register's, with its clock, reset and scan pins
  left as they are, and the flop's clock gate is enabled (section 4.1).
  It checks the edited release netlist against the changed one, and
  writes the edits, the nets to route and the map of used spares.
- ``flow/change_edit.tcl`` makes the edits on the release's final database,
  clearing dont_touch on the used spares and the ties whose nets change.
- ``flow/change_route.tcl`` routes the change's nets on Metal1 to Metal4 in a
  session where every other net keeps its wires as fixed shapes; nets
  that only gain pins keep their wires and get a branch.
  ``scripts/eco_splice.py`` puts the new wires into the edited DEF, and
  router violations on a used spare send the mapping to other spares.
- ``flow/change_finish.tcl`` marks dont_touch again, bridges antennas and
  writes the layout; fill and placement stay as they are.

A timing failure would be mended with spare buffers and delay cells, never
by the route step. The method and its results are given in the fme
Fractional Motion Refinement Engine datasheet, section 12.

The change's mapping step writes its map of used spares as a CSV file.
Lines that start with ``#`` are comments, and a header row is followed by
one row per used spare. The proof reads the columns below, and checks that
each spare exists with the cell that the map gives.

============== ===================================================
Column         Use in the proof
============== ===================================================
``spare``      Instance name, ``spare_<cluster>_<kind><n>``
``cell``       Master of the instance, never changed
``cluster``    Cluster of the instance, as in its name
``role``       ``register`` for a spare flop that stands for a
               register of the changed RTL or is held at 0, else
               ``gate``
``stands_for`` The register with its bit index
               (``u_cmd.g_slot[1].tid[2]``), the flop's own name
               for a flop held at 0, or the synthesized gate
============== ===================================================

The proof does not read the columns ``x_um``, ``y_um`` and ``function``.
The spare check reads ``function``, in which ``held at 0`` marks a flop
that no register uses but whose clock gate is enabled.

4.1 Spare Flops and Their Clock Gate
------------------------------------

Since release 3.0 the two flops of a cluster are clocked through a clock
gate of their own, ``spare_<cluster>_gate0`` (sg13g2_slgcp_1), which is
placed in the cluster. Its GATE pin is on a tie-low of the cluster, its SCE
pin on ``scan_en`` and its CLK pin on the cluster's clock, and its GCLK pin
drives the CLK pins of the two flops alone. Free flops therefore get no
clock in operation and shift with the chains in test. Like the flops, the
gate is not dont_touch. The clock tree builder reaches a dont_touch gate as
well, but it then built 254 more buffers on ``clk``.

A change that puts a register on a spare flop must clock it. The mapping
therefore moves the GATE pin of that cluster's gate from its tie-low to the
cluster's tie-high, which has a free load. The other flop of the cluster is
then clocked as well, and after one clock it holds 0 from its tied D pin
instead of keeping its value. Unless the change uses it too, the map lists
it as a register held at 0, so that the proof and the count of free spares
leave it out, and the map lists the gate (design review DR-31). The rows
that a cluster with one used flop adds to the map are given below.

======================= ============ ============================================= ================
``spare``               ``role``     ``stands_for``                                ``function``
======================= ============ ============================================= ================
``spare_c081_flop0``    ``register`` ``u_cmd.g_slot[1].tid[1]``                    ``hold register``
``spare_c081_flop1``    ``register`` ``spare_c081_flop1``                          ``held at 0``
``spare_c081_gate0``    ``gate``     ``clock of spare_c081_flop0 and                ``clock gate``
                                     spare_c081_flop1``
======================= ============ ============================================= ================

In the proof, both flops are kept and renamed as registers that the release
does not hold, so they are read from free inputs and never compared. The
held flop's output drives only the scan path, which the proof cuts with
``scan_en`` at 0. The enabled gate is taken out of the change's copy and its
flops join its clock net, which is what the gate passes with ``scan_en`` at
0. The equivalence checker would otherwise take the gate's latch for a
register without a pair.

The spare check (``make signoff-spares``) holds every gate to these
connections. A free flop must sit behind a gate on a tie-low, a gate on a
tie-high needs a map that lists it and both of its flops, and a flop held at
0 must keep its D pin on a tie-low of its cluster.

The timer reads a clock gate whose GATE pin is tied low as a stopped clock,
whatever its SCE pin does. The shift mode's constraints and the layout
stages that time the shift paths with ``scan_en`` free therefore set the
GATE pins of the spare gates high by case analysis, so that the shift paths
through the spare flops are timed and repaired.

5. Checks of the Steps
======================

The steps were run on the inputs of ECO 1, from a clean-clone build of
release 1.2, in run eco_steps. The cones step gave the 18 new registers,
4 changed registers and 53 gates of ECO 1, in the same edits file. The
route step routed the same 156 nets, and 33 more after its repair, with no
router or antenna violation. The proof of ECO 1's final netlist against
release 1.1 was equivalent in 2 s, and not equivalent on the fault copy
and on a run with no register cut.

The proof with a map was tried on a copy of release 2.0's final netlist in
which spares of cluster c091 imitate a change of bit 27: two spare flops
hold a register's value through spare mux2 cells, and a nand2, an and2 and
an or2 join one of them into the data of ``u_result.out_entry1[27]`` and
``u_result.res_data[27]``. The table gives the proof's result on each
input, with bit 27 left out and its two registers cut.

=============================== ============================================
Input                           Result
=============================== ============================================
Copy and its map                Equivalent, 2 s, 16,170 registers paired
Fault copy and the map          Not equivalent, at ``u_result.res_data[61]``
Copy without a map              Not equivalent, at the two spare flops
Map without the or2             Refused before the proof, two loads listed
Map without one mux2            Refused before the proof, one load listed
=============================== ============================================

Without the refusal the checker still stops. It refused a copy with the
or2 deleted and its net left without a driver, since logic that is not
compared reads the net. Run without a map on ECO 1's
netlists, the script writes the same copies as before, byte for byte.

The clock gates were tried with a change of one new register on a layout of
release 3.0's sources with the gates in every cluster. The register toggles
on each new result and flips bit 0 of ``res_data``. The mapping put it on
``spare_c085_flop0``, moved ``spare_c085_gate0`` to the tie-high, held
``spare_c085_flop1`` at 0 and built the two terms from spare xor2 cells. The
route left no router violation. The results are given in the following
table.

=============================================== ==================================
Input                                           Result
=============================================== ==================================
Change and its map, proof                       Equivalent, 2 s
Fault copy and the map, proof                   Not equivalent
Change and its map, spare check                 Pass, 115 gates, 1 enabled
Map without the held flop, spare check          Fail at ``spare_c085_flop1``
Map without the gate, spare check               Fail at ``spare_c085_gate0``
Change without a map, spare check               Fail at the used spares
=============================================== ==================================
