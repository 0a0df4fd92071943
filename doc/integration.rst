..
   ===========================================================================
   integration.rst
   Integration notes of the fme hard macro
   ===========================================================================

=======================
fme Integration Notes
=======================

1. Description
==============

The fme block is a flat hard macro on IHP SG13G2 for the encoder's top
level. It holds seven SRAM macros and two clock domains, and uses Metal1 to
TopMetal1. TopMetal2 is left to the chip, which brings the supplies to the
block's TopMetal1 straps and may route over the block on that layer only.
The loads enter on the south edge, commands and results leave on the north
edge in the pin order of mode decision, and the deblocking filter's bus
crosses from west to east through a two-stage feedthrough on ``fab_clk``.

Release 2.1 is release 2.0 with ECO 2, made on release 2.0's spare cells
in metal alone: the header of every result record now carries the
command's temporal layer ``tid`` in bits 26:24 and its residual prediction
flag ``rp`` in bit 27, and an error record keeps bits 63:24 at 0 (fme
Interface Description, section 6). A receiver written for release 2.0 that
ignores reserved bits is unaffected. The block's cells, their places, the
clock tree, pins and outline are release 2.0's, and the masks that changed
are listed in section 9.

The outline, pin, supply, clock, drop and power tables below are generated
from the final layout and the sign-off report by the scripts that they name,
and state the run that they come from. The layout will still change, so they
are regenerated with it and never edited by hand.

2. Views and Corners
====================

``make handoff`` writes the views to ``$(BUILD)/handoff``. They are listed
in the following table.

==================== ====================================================
File                 Contents
==================== ====================================================
``fme.gds``          Layout, with the cells' and SRAMs' own layouts merged
``fme.lef``          Abstract: signal pins, supply straps, obstructions
``fme*.lib``         Timing models, one for each mode and corner
``fme.v``            Netlist with the physical-only cells (fill and
                     antenna diodes), for LVS at the top
``fme_logic.v``      Netlist without them, for simulation and equivalence
``fme_slow.spef``    Parasitics at slow_1p08V_125C
``fme_typ.spef``     Parasitics at typ_1p20V_25C
``fme_fast.spef``    Parasitics at fast_1p32V_m40C
``fme_func.sdc``     Constraints of the functional mode
``fme_shift.sdc``    Constraints of the scan shift mode
``fme_capture.sdc``  Constraints of the scan capture mode
==================== ====================================================

The timing models are named in the following table. The library of each
model has the name of its file, and all of them name the cell ``fme``, so a
timing run at the top reads the one model of the mode and corner that it
times, with the SDC of the same mode.

============== ========================= ========================= =========================
Mode           slow_1p08V_125C           typ_1p20V_25C             fast_1p32V_m40C
============== ========================= ========================= =========================
Functional     ``fme_slow.lib``          ``fme_typ.lib``           ``fme_fast.lib``
Scan shift     ``fme_shift_slow.lib``    ``fme_shift_typ.lib``     ``fme_shift_fast.lib``
Scan capture   ``fme_capture_slow.lib``  ``fme_capture_typ.lib``   ``fme_capture_fast.lib``
============== ========================= ========================= =========================

The timing models are written with propagated clocks and the corner's
parasitics, so they contain the block's own clock trees. Each is written
from the hand-off SDC of its mode, without the input driver of the block's
constraints, which the top replaces with its own. Their clock-to-output
arcs carry no derate, so that the top's own derates apply, while their
setup and hold checks already include the block's. ``test_mode`` and
``scan_en`` are constants in every mode, so they have no arcs. In both test
modes the reset synchronizers pass ``rst_n`` straight to the flops, so
those models also have an arc from ``rst_n`` to ``cmd_ready``,
``org_ready``, ``res_valid`` and ``win_ready``.

Each model was read back against the routed block in the same mode, with
the same port constraints (``make handoff-check``). Every port's setup,
hold and clock-to-output slack is within 10 ps of the flat timing, and the
read-back fails on any port beyond that.

The models are written with each input of a gate timed alone, as the
block's sign-off times it. The layout tool that writes them otherwise
counts two inputs of one gate that carry one signal as switching together,
which shortens early delays and, in the shift mode, lengthens some setup
arcs. The models of release 3.0 were written that way, so they ask more of
the top than the block needs on two ports at the slow corner: ``cmd_valid``
has a hold slack 19.1 ps (functional and capture) and 24.2 ps (shift) below
the flat timing, and the shift models' ``res_ready`` a setup slack 37.9 ps
below it. Written from the same layout the sign-off's way, every model is
within 2.7 ps of the flat timing on every port, and those two within
0.5 ps (``runs/handoff_views.rst``, section 13). The models of releases 1.1
to 2.1 gave ``res_ready`` up to 25.4 ps of pessimism, likely for the same
reason. A top whose timer counts inputs that switch together gets shorter
early delays outside the block than these models hold inside it.

The clock pins, ``test_mode`` and ``scan_en`` have no slack of their own.
The reset pins are not compared either. Their bound (section 6.1) ends
inside the block, at the first synchronizer stage in operation and at the
flops that they reset in the test modes. The sign-off met it there, and a
model cannot express it. A timer that reads the models should check
recovery, removal and clock gating, as the block's sign-off does.

Since release 1.2, ``res_data[60:59]`` carry the seed source bits (fme
Interface Description, section 6). In the release 2.0 models their
clock-to-output arcs are 2.78 ns (bit 59) and 2.73 ns (bit 60) at the slow
corner, the smallest load and the fastest clock edge, against 2.58 ns for
``res_data[58]``. The release 1.1 models marked both bits as the same
signal as ``res_data[63]``, since all three were constant. Since release
1.2 the models give them arcs of their own, and ``res_data[63:61]`` keep
that mark.

The views of release 2.1 differ from release 2.0's as follows, in run
handoff_release21 against the views of release 2.0's layout. The GDS
differs on Metal1 to Metal4 and Via1 to Via3 only (section 9). The LEF
holds the same pins, straps and obstructions, written in another order,
since it is written from a database read from DEF. The netlists differ in
the pins of the 28 used spares and the 70 nets that the change routed
again, and the SPEF in those nets and, through coupling, in their
neighbours. The timing models of every mode differ by at most 1.6 ps on a
port arc, and the clock's minimum pulse width by 6.5 ps at the slow
corner (4.2 typical, 2.7 fast): the clock tree is release 2.0's, but the
change's wires run beside some of its wires and add coupling in the
extraction. The SDC files name another register clock pin of the same
group as the reference of the port budgets
(``u_engine.u_interp.g_pair[7].stored[390]`` for ``stored[406]``), the
one now nearest to the mean clock arrival.

Release 3.0 is a new layout of the block on the same outline, so every
mask differs from release 2.1's, and so do the LEF's obstructions, the
netlists, the SPEF and the timing models of every mode and corner, which
the top must read again. The ports, the pins, their layers and places,
the supply pins and the budgets are release 1.2's, unchanged. Every mode's
SDC now sets a data transition limit of 1.0 ns, and the shift SDC sets the
enables of the spare flops' clock gates to 1, as ``scan_en`` makes them
(fme Specification, section 11.2). The block draws about 13% less power
than release 2.1 at every corner (section 8), so the top's power and
static drop figures for the block must be taken again from the tables of
section 8.

Release 4.0 is a new layout of release 3.0's function, closed at 6.25 ns
on the same outline, so every mask differs from release 3.0's, and so do
the LEF's obstructions, the netlists, the SPEF and the timing models of
every mode and corner, which the top must read again. The ports, pins,
layers, places, supply pins and port budgets in ns are release 1.2's,
unchanged, and the synthesized netlist is release 3.0's. The functional
models are written at 6.25 ns and their arcs do not depend on the period,
so a 140 MHz top reads the same models with its own clock. The functional
SDC clocks ``clk`` at 6.25 ns and bounds ``rst_n`` at 3.125 ns. The block
draws about 14% more power at 160 MHz than release 3.0 at 140 MHz, and at
140 MHz about what release 3.0 drew, so the top's power and drop figures
must be taken again from section 8 for the grade that it runs.

The SDC files are stand-alone copies of the constraints that the block was
closed to. The functional SDC clocks ``clk`` at 6.25 ns (160 MHz), written
out as a number, with the bound on ``rst_n`` at half of it. A top that runs
the block at 140 MHz sets its own clock of 7.142 ns and a bound of
3.571 ns. The timing models are the same at either period. Their port
budgets refer to a register clock pin at the mean clock arrival
(section 5). The capture SDC sets the functional budgets first and the
tester's after them, which replace them port by port, in the order of the
block's own constraints.

The corners are the following. The kit has no SRAM view at -40 C, so the fast
corner pairs the cells at -40 C with the SRAM view at -55 C.

================= ======= ======= ========== ==============================
Corner            Process Supply  Temp.      Used for
================= ======= ======= ========== ==============================
slow_1p08V_125C   slow    1.08 V  125 C      setup and hold
typ_1p20V_25C     typical 1.20 V  25 C       power, static drop, clock slew
fast_1p32V_m40C   fast    1.32 V  -40 C      hold
================= ======= ======= ========== ==============================

3. Outline and Pins
===================

.. include:: integration_pins.rst

The pins have the widths of the minimum wire on their layer, and each must
be met by a wire on the same layer from outside the outline. The north and
south groups are centred on their edges, and ``clk`` lies at the centre of
the north edge. The feedthrough pins are centred on the north strip at the
same height on both edges, so the bus crosses the block on one line.

The ports, pins, pin order and outline of release 2.0 are those of release
1.2, so a chip floorplan and top-level views made for release 1.2 keep
their pins. Every sign-off compares the pin and outline table of the
layout with a committed table written from release 1.2's final DEF, which
was built from a clean clone of release 1.2's commit, and fails on any
difference. The comparison was seen to fail on a copy of the table with
one pin moved by a track. The layout of release 2.0 was also compared once
with release 1.2's final DEF itself, and its ports, pins, pin order and
outline showed no change (run frozen_release12).

4. Supplies and Routing Over the Block
======================================

4.1 Supply Pins
---------------

.. include:: integration_supply.rst

Both nets carry all the block's supplies, the SRAMs' ``VDD!``, ``VDDARRAY!``
and ``VSS!`` included. Below TopMetal1 the block has Metal5 straps running
east to west and Metal1 rails, so every TopMetal1 strap feeds the grid along
its whole length.

4.2 Connection From TopMetal2
-----------------------------

The chip's grid must reach every TopMetal1 strap of both nets, because the
static drop of section 8 was computed with each strap fed. The TopMetal2
straps over the block run east to west, across the TopMetal1 straps, and
connect to each strap of their net with TopVia2 at every crossing. The kit's
rules for these shapes are given in the following table (IHP SG13G2 Open
Source Layout Rules, Rev. 0.4, sections 5.24 and 5.25).

========= ============================================================ =========
Rule      Description                                                  Value
========= ============================================================ =========
TV2.a     TopVia2 width, minimum and maximum                           0.90 um
TV2.b     TopVia2 space, minimum                                       1.06 um
TV2.c     TopMetal1 enclosure of TopVia2, minimum                      0.50 um
TV2.d     TopMetal2 enclosure of TopVia2, minimum                      0.50 um
TM2.a     TopMetal2 width, minimum                                     2.00 um
TM2.b     TopMetal2 space or notch, minimum                            2.00 um
TM2.bR    TopMetal2 space, minimum, where one of two lines is wider    5.00 um
          than 5.0 um and they run side by side for more than 50.0 um
========= ============================================================ =========

A TopMetal1 strap of 2.20 um takes one TopVia2 across its width, so each
crossing is a single column of vias along the TopMetal2 strap. TopMetal2
power straps are normally wider than 5 um and cross the whole block, so
TM2.bR applies between neighbouring straps of the two nets, and between a
strap and any TopMetal2 signal wire beside it. Two neighbouring TopMetal2
lines, one of them wider than 5 um, must be at least 5.00 um apart, edge to
edge, wherever they run side by side for more than 50 um. The block's GDS
has no TopMetal2 shape, so the rule can be checked only on the chip.

4.3 Routing Over the Block
--------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, outside
the pins. The top may route over the block on TopMetal2 only, and such wires
fall under TM2.b and TM2.bR against the chip's own straps.

5. Clocks
=========

The block has two clock pins. ``clk`` (160 MHz, 6.25 ns) clocks the engine,
the port units and the seven SRAMs. A chip that runs the core at 140 MHz
uses the same views with its own period of 7.142 ns, at which the block's
slack and power are checked too (section 8). ``fab_clk`` (100 MHz) clocks only the feedthrough
and its reset synchronizer, and is asynchronous to ``clk`` with no path
between them. The uncertainties of the block's constraints are 0.21 ns
(setup) and 0.05 ns (hold) on ``clk``, and 0.30 ns and 0.05 ns on
``fab_clk``.

.. include:: integration_clocks.rst

The port budgets of section 6 count from the mean arrival, not from the
clock pin. The top must therefore clock the registers that talk to the
block so that their clock edge meets the mean arrival at the block's port
registers. To the top's clock tree, each clock pin of the block is a sink
whose own insertion is the mean arrival of the table, at the corner being
balanced. The SRAM clock pins of the block sit on an early branch and are
not part of this mean.

6. Port Budgets
===============

6.1 Budgets
-----------

The block was closed to the budgets in the following table, which is the
time left outside the block in each clock period. An input budget is the
latest arrival of the input after the clock edge, and an output budget is
the time that the output must be stable before the next edge. Every minimum
is 0 ns, so the hold checks assume no delay outside the block.

==================== ========= ========= ============ ============ ==============
Ports                Clock     Mode      Input (ns)   Output (ns)  Neighbour
==================== ========= ========= ============ ============ ==============
``win_*``            clk       func,     3.9          3.9          reference fetch
                               shift
``org_*``            clk       func,     3.2          3.2          reference fetch
                               shift
``res_*``            clk       func,     3.2          3.2          mode decision
                               shift
``cmd_*``            clk       func,     2.9          2.9          command source
                               shift
``ft_in_*``          fab_clk   func,     5.0                       deblocking filter
                               shift
``ft_out_*``         fab_clk   func,                  5.0          frame store
                               shift
``scan_*``           both      func      2.0          2.0          tester
``scan_*``           both      shift     10.0         10.0         tester
every port above     its own   capture   10.0         10.0         tester
==================== ========= ========= ============ ============ ==============

``scan_in[7]`` and ``scan_out[7]`` are timed on ``fab_clk`` and the other
scan ports on ``clk``. ``test_mode`` and ``scan_en`` are constants in each
mode and carry no budget.

The reset pins are asynchronous. Their paths are bounded instead, as listed
below, and they have no hold check. In operation the bound covers the wire
to the first synchronizer stage. In the scan modes the synchronizers pass
the pins through, so the bound covers the whole reset tree to every flop
and the path through the bypass to the port readies.

============= ============== ============ ============
Pin           Functional     Scan shift   Capture
============= ============== ============ ============
``rst_n``     3.125 ns       20.0 ns      20.0 ns
``fab_rst_n`` 5.0 ns         20.0 ns      20.0 ns
============= ============== ============ ============

6.2 Drivers and Loads
---------------------

Each input was timed as driven by ``sg13g2_buf_4``, and each output as
loaded by 10 fF. The top must drive every input with a ``sg13g2_buf_4`` or a
stronger cell, and keep the load on every output, wire included, within
10 fF. Every port that switches has a buffer of its own inside the block,
which the sign-off's electrical check of run signoff_release20 confirmed. The
timing derates were 5% early and late on cells and nets.

7. Resets and Scan
==================

7.1 Resets
----------

Both resets assert at once and are released through two-stage synchronizers
in their own clock domains. Their minimum lengths are given below.

============= ============================ ==========================================
Reset         Minimum low time             Effect
============= ============================ ==========================================
``rst_n``     2 cycles of ``clk``          Empties the command slots, both load
                                           ports, the engine and the result stream,
                                           and restores the configuration
``fab_rst_n`` 2 cycles of ``fab_clk``      Clears the feedthrough's valid flops only
============= ============================ ==========================================

A core reset drops every queued command, load and result, so the command
source, reference fetch and mode decision must be in reset whenever
``rst_n`` is low. After ``rst_n`` rises the block holds ``cmd_ready``,
``win_ready``, ``org_ready`` and ``res_valid`` low for two more ``clk``
edges, and a sender holds its valid until the transfer, so the order in
which the block and the three neighbours leave reset is free. The two resets
are independent and may come in any order or overlap.

The feedthrough's release latency is three ``fab_clk`` edges. Counting the
first rising edge after ``fab_rst_n`` rises as edge 1, a beat sampled at
edge 3 or later is passed and a beat sampled earlier is dropped, so the
deblocking filter must not send before edge 3. A passed beat leaves on
``ft_out_*`` after the next edge.

7.2 Scan
--------

The block has full scan in eight chains. Chains 0 to 6 hold the ``clk``
flops and chain 7 the ``fab_clk`` flops alone. The scan inputs
``scan_in[0]`` to ``scan_in[6]`` and outputs ``scan_out[0]`` to
``scan_out[6]`` are on the north edge, ``scan_in[7]`` on the west edge and
``scan_out[7]`` on the east edge. The chain lengths differ between the two
layouts, since each is stitched by location after its own placement. The
3:2 layout's chains are given below, and the compact layout's in section
10.6.

.. include:: integration_chains.rst

Both clocks shift at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` at 1,
and the tester drives and samples the scan ports 10 ns from the clock edge.
``test_mode`` at 1 makes every clock gate pass its clock and every reset
synchronizer pass its reset pin straight through, so ``rst_n`` and
``fab_rst_n`` must be held high while the chains shift. In operation the top
must hold ``test_mode`` and ``scan_en`` at 0.

Between shifts the tester gives the capture edge with ``test_mode`` at 1 and
``scan_en`` at 0, also at 40 ns, and applies the functional inputs and
strobes the functional outputs 10 ns from the clock edge. Every gated
register is clocked on that edge. The capture mode's constraints
(``fme_capture.sdc``) time it, and the block was signed off in it. The
tester may change ``rst_n`` or ``fab_rst_n`` in capture only with the clocks
stopped, no sooner than 20 ns after a capture edge and no later than 20 ns
before the next one.

8. Static Drop and Power
========================

.. include:: integration_power.rst

The functional figures above are at the block's 6.25 ns clock. ``make
grade-140`` runs the same checks at the typical corner with the core clock
at 7.142 ns, for a chip that runs the block at 140 MHz, and the last table
gives them beside those at 160 MHz. Scan shift runs at 40 ns in either
grade.

``make power-corners`` runs the sign-off's power and static drop checks
alone at each corner, which the configuration takes as the variable
``power_corner``, and ``make integration-tables`` reads the three reports
and that of ``make shift-power``. The typical run gives exactly the figures
of the whole sign-off. All three corners share the workload's activity, so
they differ only in their libraries and extraction.

``make shift-power`` runs the same two checks in the shift mode at
typ_1p20V_25C, which the configuration takes as the variables
``power_mode`` and ``power_workload``. The workload is the testbench's scan
shift run (``tb/README.rst``, section 8). It holds ``test_mode`` and
``scan_en`` at 1, the resets high and the functional inputs at 0, and drives
pseudo-random data into all eight chains after every rising edge of their
clocks, with both clocks at 40 ns. The sign-off simulates it on the final
netlist, as it does the functional workload.

The sign-off starts every register at 0, so a flop toggles only once the
data from its chain's input has reached it. The shifts that fill the
longest chain (2,293 flops on the 3:2 layout, 2,292 on the compact) carry
about half the toggles of later ones, and the run takes
50,000 shifts (``SHIFT_CYCLES``) so that they lower the average by about
1%. In trial runs on the first layout of release 1.1 (run library_first),
3,257 and 20,000 shifts read 18% and 2% below 50,000.

Random data toggles about half the flops at each shift, which is near the
worst case for scan patterns, and glitches are not counted. Shift power was
taken at typ_1p20V_25C only, and on the workload the sign-off reads 23% more
at fast_1p32V_m40C, so the test-mode supply should be sized with that
margin. The layout tool's estimate of shift power on the layout of release
1.0 was 42.92 mW, 19% below the sign-off's 52.88 mW there, because it
weighs the registers' conditional clock-pin internal power lower
(``runs/integration_figures.rst``).

9. Spare Cells
==============

Release 2.0 and later hold 113 clusters of spare cells over the core, 111
on a grid and one beside each feedthrough stage. Each cluster holds two
scan flops, 13 gates, a buf_4, a delay cell and five tie cells, and from
release 3.0 the flops' clock gate. Their rules are given
in the fme Fractional Motion Refinement Engine datasheet, section 11. The
generated table fme spare cells lists the centre of every cluster and the
place of every spare cell in the final layout. ``make spare-table`` writes
it into ``doc/`` from the final DEF.

A later change can use the spares for new registers, enables, logic, hold
delay and buffering without new cells. The spare flops already sit behind
their cluster's gate on their domain's clock tree, and on its reset and
scan chain, so such a change leaves
the pins, the clock and reset trees and the chains of section 7.2 as they
are. A change that needs more cells than the clusters near its loads hold
cannot be made in metal alone.

Since release 3.0 each cluster's two flops are clocked through a clock
gate of the cluster, whose enable is tied low, so the free spare flops draw
no clock power in operation and shift with their chains in test. A change
that uses a spare flop moves its cluster's gate enable to the cluster's
tie-high on Metal1 or Metal2 (``eco/README.rst``). Release 3.0 is a new
layout, so all 2,486 spare cells and the 113 gates are free, in the places
of the generated table. ECO 2 of release 2.1 is part of release 3.0's
cells, so its spares are free again. The two feedthrough clusters are on
``fab_clk``, so their four flops serve that domain alone.

A later change that only reconnects existing cells touches the masks given
in the following table.

=============================== ================================================
Masks                           Changed by the change
=============================== ================================================
Activ, GatPoly, implants, Cont  no
Metal1                          where it reaches a spare pin or cuts a tie wire
                                on Metal1
Via1 to Via4, TopVia1           where its wires run
Metal2 to Metal5, TopMetal1     where its wires run
TopVia2, TopMetal2              no, the block has no shape on them
=============================== ================================================

The cells' pins are on Metal1, and part of the spare nets of release 2.0 is
routed on Metal1, so taking an input off its tie will often change Metal1.
A change's route should reach the spare pins from Metal2 through Via1
wherever it can, so that it changes Metal1 as little as possible.

10. Compact Layout
==================

10.1 Two View Sets
------------------

Release 5.0 gives the block two layouts of one synthesized netlist. The
3:2 layout of the sections above (``make handoff``, views in
``build/fme/handoff``) carries the specification's outline. The compact
layout (``make LAYOUT=compact handoff``, views in
``build/fme_compact/handoff``) fits the 1080p40 chip's slot of 2,222.40 x
1,666.98 um (fme Specification, section 15). A chip uses one set. Both
name the cell ``fme`` under the same file names, and they are told apart
by the die: the abstract's ``SIZE`` is 2523.36 BY 1682.1 for the 3:2
layout and 2222.4 BY 1666.98 for the compact, and every timing model
gives the die's area as the cell's ``area`` (4,244,543.856 and
3,704,696.352 um2). The read-back of each set holds every model's area to
its abstract's size and the abstract to the layout's DEF. A top should
check the same pairing before it places the block.

The compact keeps the 3:2 layout's functions, ports, clocks, resets, scan
port budgets, drivers and loads, supplies and layers, so sections 5 to 7
hold for it with its own clock arrivals and scan chain lengths. Its pins keep release
1.2's order, layers and sizes on each edge: the north and south rows sit
150.48 um further west (``clk`` at the centre of the north edge), and the
west and east rows 15.12 um lower, so a neighbour's routes keep their
shape. Its spare clusters lie on its own grid (109 clusters,
``doc/spare_cells_compact.rst``).

10.2 Outline and Pins
---------------------

.. include:: integration_compact_pins.rst

10.3 Supply Pins
----------------

.. include:: integration_compact_supply.rst

10.4 Clocks
-----------

.. include:: integration_compact_clocks.rst

10.5 Static Drop and Power
--------------------------

.. include:: integration_compact_power.rst

10.6 Scan Chains
----------------

.. include:: integration_compact_chains.rst

11. Not Checked
===============

- The static drop was computed with ideal supplies at the block's TopMetal1
  pins, so neither the chip's grid, bumps and package nor a dynamic drop
  is in it. Electromigration of the grid was not checked.
- The activity comes from a simulation without cell delays, so glitch
  power is not included.
- The density rules were not run on the block (for example TM1.c and TM2.c,
  25% at least), and the DRC saw the SRAMs as black boxes. The block's
  TopMetal1 is mostly the supply straps, so the chip's fill must bring the
  density into range over the block.
- TM2.bR and the TopVia2 rules can be checked only on the chip, since the
  block has no TopMetal2.
- The timing models were not timed at the top level here, and no chip-level
  timing of the port budgets was run.
- ECO 2 was routed while every other wire of release 2.0 was held, so the
  router could not reach two spare muxes under another net's Metal2 wire,
  and the mapping took others. A later change may meet the same around
  other crowded spares.
