..
   ===========================================================================
   release.rst
   Releases of the fme hard macro
   ===========================================================================

=====================
fme Releases
=====================

1. Releases
===========

The releases of the block are listed in the following table. Each is the
block as its release commit builds it. A release commit builds the same
layout as the commit named beside it, since the commits between them change
only documents, run records and targets that read the layout.

======= ========== ========== ====================== =====================================
Release Commit     Layout of  Sign-off run           Clean-clone check
======= ========== ========== ====================== =====================================
5.0     tag v5.0   7e8acdf    signoff_slew_fme,      not run yet
                   (3:2),     signoff_slew_compact_b
                   65063e3
                   (compact)
4.0     32712be    a760531    signoff_release40      106 minutes, every check passed
                                                     (``runs/release_check_40.rst``)
3.0     8554130    4beae66    signoff_release30,     95 minutes, every check passed
                              release_check_30a      (run release_check_30c,
                                                     ``runs/release_check_30.rst``)
2.1     e781766    df6f683    signoff_release21      97 minutes, every check passed
                                                     (``runs/release_check_21.rst``)
2.0     decc6cd    8e6c621    signoff_release20      91 minutes, every check passed
                                                     (``runs/release_check_20.rst``)
1.2     6e2d1c2    dc1da33    signoff_release12      85 minutes, every check passed
                                                     (``runs/release_check_12.rst``)
1.1     7b084d5    7306f7a    signoff_release11      85 minutes, every check passed
                                                     (``runs/release_check_11.rst``)
1.0     a1299cd    1021752    signoff_closure        77 minutes, every check passed
                                                     (``runs/release_check.rst``)
======= ========== ========== ====================== =====================================

Each release is rebuilt from its own commit, in a clone beside the
project folder. Release 3.0 (commit 8554130, tag v3.0) is built from its
own commit with ``make signoff handoff handoff-check``, in 95 minutes in
run release_check_30c, and its ``build/fme`` holds the layout, sign-off
and views. Only that commit rebuilds release 3.0: from release 4.0 on, the
functional constraints clock the core at 6.25 ns and the layout flow
repairs to that clock, so the same sources build release 4.0's layout. Release 1.2 (commit 6e2d1c2, tag v1.2) is built as
follows, from the project folder. The whole build took 85 minutes in run
release_check_12, of which the read-back of the views (``handoff-check``,
which can be left out) took 23. The clone's ``build/fme`` then holds the
final database of release 1.1, which is the start of ECO 1, and its
``build/seed`` holds the layout, sign-off and views of release 1.2.

.. code-block:: sh

   git clone . ../fme-v1.2
   cd ../fme-v1.2
   git checkout 6e2d1c2
   make signoff handoff handoff-check

Releases 1.1 and 1.0 are rebuilt from commits 7b084d5 and a1299cd in the
same way. The RTL of release 1.0 is the RTL of 1.1, frozen at commit
ba5e156 with the assertion change of commit 790dc05.

Release 2.1 (commit e781766, tag v2.1) is built from its own commit with
``make signoff handoff handoff-check`` in the same way, in 97 minutes in
run release_check_21; its ``build/fme`` then holds release 2.0's layout
and its ``build/eco2`` the layout, sign-off and views of release 2.1. Only
that commit rebuilds release 2.1: from release 3.0 on, ECO 2's RTL, model,
cases and testbench changes are part of the sources, its patch folder and
its own sign-off configuration are gone, and its steps stay as the generic
metal-only change steps of ``eco/change.mk``.

Release 2.0 (commit decc6cd, tag v2.0) is built from its own commit with
``make signoff handoff handoff-check`` in the same way, in 91 minutes in
run release_check_20, and its ``build/fme`` holds the layout,
sign-off and views. From release 2.1 on, ``make`` also builds release 2.0's
layout from the unchanged sources in ``build/fme`` of the same checkout,
since ECO 2 starts from it, and ``make signoff SIGNED_BUILD=build/fme
SIGNED_CONFIG=signoff/fme.toml`` signs off that layout alone. Its RTL is the RTL of release 1.2 and its layout is
built again from synthesis. The model, the cases and the testbench hold the
seed source bits themselves, so the patches of ECO 1, its layout stage, its
sign-off configuration and its CI step are gone from that commit on. The
steps that a later change on a released layout can reuse are described in
fme Netlist Change Steps.

2. Changes in Release 5.0
=========================

Release 5.0 adds a second layout of release 4.0's block, ``fme_compact``,
for the 1080p40 chip's slot of 2,222.40 x 1,666.98 um, beside release
4.0's 3:2 layout, which is release 4.0's up to routing and gets a new ECO
stage for the clock-path slew. The RTL's logic, the synthesized netlist
and every proof are release 4.0's. The changes are listed below, each with
its reason.

- Compact layout. ``make LAYOUT=compact`` builds the same netlist on the
  slot's die into ``build/fme_compact``, with its settings in
  ``flow/settings_compact.tcl`` read over the 3:2 layout's (fme
  Specification, section 15; ``runs/compact_layout.rst``). Its own
  sign-off configuration ``signoff/fme_compact.toml`` holds the slot's die
  area, release 4.0's clock, power and throughput goals, and its pin and
  outline table.
- 3:2 layout held. ``make signoff`` compares the 3:2 layout's synthesized
  netlist with release 4.0's digest, written once from a clean-clone
  rebuild of v4.0, and its routed and final DEF with the layout's own
  digests (``signoff/fme_digests.txt``, ``make layout-digest``), and fails
  on any difference. The routed DEF equals the one that the build of
  commit a4d4f84 wrote, whose final DEF and netlist equal release 4.0's.
- Clock-path slew. The constraints bound the slew on clock paths to
  0.20 ns at every corner. At the sign-off's slow corner the SRAM branch's
  trunk put 0.214 ns at the far end of its wire to the band's SRAM on the
  3:2 layout, and on the compact layout a gated tree's root, sized up and
  moved 93 um by legalizing, put 0.207 ns at its input. The project's
  clock slew check read the flow's nominal extraction, 0.191 ns on the
  same pin, and the sign-off's electrical check does not hold that limit.
  The check now reads the sign-off's extraction of each corner. The ECO
  stage holds each sized-up tree driver in place, takes the farthest loads
  over 0.18 ns off each 16x clock hub with a 16x twin or repeater beside
  it, and runs a second repair round where the routed extraction misses
  the layout's setup aim, which only the compact layout does. The worst
  clock-path slew is now 0.179 ns on the 3:2 layout and 0.185 ns on the
  compact (``runs/clock_slew.rst``).
- Sign-off of both layouts. ``make signoff`` signs off each layout in
  turn with its own checks and prints a verdict line for each. CI places,
  stitches and proves both layouts.
- Checks. The floorplan check reads the ratio and utilization target from
  the layout's settings. The spare check finds ECO 1's registers and
  their fan-in by name in the checked layout. New own checks hold every
  final layout free of nets named like instances and its pin rows to
  release 1.2's, and the read-back holds each timing model's area to its
  abstract.
- Views. Every timing model carries the die's area, so that the two view
  sets cannot be mixed (fme Integration Notes, section 10).
- Threads. Every layout stage runs on 8 threads, fixed in
  ``tools/tools.mk``.
- Read-to-cost latency. The requirement of ten cycles from a window read
  to the updated partition cost holds only for a block issued to a lane
  without a wait. A queued block takes up to 37 cycles with two lanes and
  25 with three, and the documents now list this as a miss (fme
  Specification, section 5.2). The engine's check, which held only
  unqueued blocks, now measures every block against those figures in
  every run, and ``make monitor-lanes3`` runs it with three lanes in CI.
  The check is not synthesized, so the netlist is unchanged.
- Port rules. The interface description states the rules that a port-level
  test needs and that were missing or stale: the core clock's 160 MHz,
  the residual bits that may hold any value, no result record for a
  failed macroblock, when a slot is freed, the block's behaviour after
  two missing loads in a row on one port, distinct tags on consecutive
  commands, the free order of error records and ``ft_out_data`` while not
  valid. The specification gives the result latency bound and the
  functional bound of ``rst_n``, and the integration notes and the
  specification give each layout's scan chain lengths from its final
  layout.

Release 4.0's layout is the 3:2 layout of this release up to routing,
which the same sources build byte for byte; the ECO stage then adds the
clock-path slew repair. Release 4.0 (commit 32712be, tag v4.0) is rebuilt
from its own commit with ``make signoff handoff handoff-check``, as in run
release_check_40.

3. Changes in Release 4.0
=========================

Release 4.0 is release 3.0's function closed at 6.25 ns (160 MHz) on the
same outline and pins, and the same layout serves 140 MHz parts. It is a
new layout, so every mask may change. The RTL and the synthesized netlist
are release 3.0's. The changes are listed below, each with its reason.

- Core clock. The functional constraints clock ``clk`` at 6.25 ns, with
  the uncertainty, derates and port budgets in ns unchanged, and derive
  the bound on ``rst_n`` (half the period) again. A variable gives the
  period, so synthesis keeps its 7.142 ns setting and the 140 MHz grade is
  timed on the same layout. The design's clock target and a period goal
  hold 6.25 ns in the sign-off, and ``make signoff`` checks the 140 MHz
  grade's slack at every corner and its power (fme Specification,
  section 14).
- Layout sizing. The layout's repair meets the 6.25 ns clock without an
  RTL change. Setup is repaired in small timed steps, since the layout
  tool's default final sizing raised scan shift power over its bound
  (``runs/speed_grade_levers.rst``).
- Scan enable trees. ``scan_en`` and ``test_mode`` are built as designed
  buffer trees at placement, with every sink within 0.27 ns at the slow
  corner (``runs/scan_enable_tree.rst``).
- Timing models. They are written with each gate input timed alone, as
  the sign-off times it, so ``cmd_valid``'s hold and the shift models'
  ``res_ready`` setup equal the flat block's, and the read-back needs no
  allowance (``runs/handoff_views.rst``, section 13).
- Targets. Power at most 78.5 mW at 160 MHz and 490 cycles per macroblock
  are the sign-off configuration's goals; power at 140 MHz (68.7 mW) and
  scan shift power (54.40 mW) are own checks of ``make signoff``.

4. Changes in Release 3.0
=========================

Release 3.0 is a new base layout of release 2.1's function for the camera
chip's next tape-out, so every mask may change. It gives back about an
eighth of the block's power at the same function, clocks and throughput,
and keeps every data transition within 1.0 ns. The changes are listed
below, each with its reason.

- ECO 2 in the sources. The header fields ``tid`` and ``rp`` stand in the
  RTL, model, cases and testbench, which equal the locked testbench and
  workload. ECO 2's patch folder, its sign-off configuration and its CI
  step are gone; its steps stay as the generic metal-only change steps of
  ``eco/change.mk``.
- Power. The sign-off's power check on release 2.1 was broken down by
  group, unit and cell class, and the activity monitor counted the SRAM
  accesses and the clock gates' duty (fme Specification, section 13).
  Five levers were kept, each on the saving that its own layout showed:
  each window set captured on its own gate, no window macro read for a
  word that the row drops, registers gated on their writes, the
  interpolator's right columns and second half clocked only in wide
  passes, and the spare flops behind a clock gate per cluster. Two were
  tried and not kept (``runs/power_levers.rst``).
- Data transition limit. Every mode's constraints and the sign-off
  configuration set 1.0 ns, which the layout meets at every corner.
- Activity monitor. ``tb/monitor`` counts the SRAM accesses and gate duty
  and holds each lever's rule in every cycle; ``make monitor`` runs it in
  CI and in ``make signoff``, and a sign-off fault that reads a window
  macro for a dropped word is caught by it.
- Spare flops' clock gates. Each of the 113 clusters holds a clock gate
  for its two flops, enabled by a tie-low and by ``scan_en``; a change
  that uses a flop moves the enable to the cluster's tie-high and maps the
  partner as held at 0 (design review DR-31).

5. Changes in Release 2.1
=========================

Release 2.1 is release 2.0 with ECO 2, made in metal alone on release
2.0's spare cells, so that the camera chip keeps release 2.0's base masks.
The changes are listed below, each with its reason.

- Temporal layer and residual prediction flag in the result header. Mode
  decision keeps its settings by temporal layer and had to keep a table of
  layers by tag. Header bits 26:24 carry the command's ``tid`` and bit 27
  its ``rp``; error records keep bits 63:24 at 0 (fme Interface
  Description, section 6). The RTL, model, cases and testbench changes are
  patches in ``eco/temporal_layer``, applied to a copy, so ``rtl/`` stays
  equal to the lock; the bench adds the layers run.
- A metal-only change. No cell was added, removed, moved or resized: the
  change uses 28 spares (6 flops, 22 gates) chosen by a scripted mapping
  from the changed RTL's synthesis, and routes 70 nets on Metal1 to
  Metal4 while every other wire of release 2.0 is held. The masks that
  changed are Metal1 to Metal4 and Via1 to Via3 (fme Specification,
  section 12, and the integration notes, section 9).
- Its own sign-off. ``signoff/fme_eco2.toml`` includes the locked limits
  and holds base layers, clock tree, ports, pins, pin order, outline and
  the layers from Via4 up to release 2.0's final DEF, with zero cells
  added, removed, moved or resized and a bound on nets rerouted as goals.
  The change's own proof shows the ECO netlist equal to release 2.0's
  outside the new bits, and the spare check holds the used spares to the
  map of used spares. ``make signoff`` builds release 2.0, then the
  change, and signs off the change's layout.

6. Changes in Release 2.0
=========================

Release 2.0 is a new base of the block for the next tape-out of the
camera chip, after which a change should cost only metal masks. The
changes are listed below, each with its reason.

- ECO 1 in the sources. Release 1.2 changed every layer, so the chip takes
  a new base. The RTL is release 1.2's, bit for bit, and the lock holds
  it. The bench compares bits 59 and 60 in every run, and its seed source
  run resets the core inside the last macroblock on an event seen at the
  ports, not after a cycle count (``tb/README.rst``). The DR-12 fault stays
  as a sign-off fault that the bench must catch.
- Spare cells. 113 clusters of 17 spare cells and 5 ties (2,486 cells,
  226 spare flops) lie on grids of about 200 um over the core and 130 um
  over the control units, and one beside each feedthrough stage on
  ``fab_clk`` (fme Specification, section 11). They go in after global
  placement, so the floorplan's 48% still counts only the synthesized
  cells and macros. Spare flops are on the reset tree, the ungated clock
  tree and the chains, so a metal-only change never joins a tree or a
  chain. The own spare check gives the counts and the distance of every
  cell to its nearest cluster, and the proofs that pair registers take the
  spares out of their copy first.
- Same pins and outline. A new layout from synthesis keeps release 1.2's
  ports, pins, pin order and outline. They were compared once with release
  1.2's final DEF (run frozen_release12), and every sign-off compares a
  committed table of them, written from that DEF, with the layout's own.
- Repair at the sign-off's corner capacitance. The routed repair reads the
  extracted parasitics scaled by 1.12 at the slow corner and 0.88 at the
  fast one, as the sign-off does. On the nominal values the first layout
  missed setup at the sign-off by 38 ps (``runs/corner_capacitance.rst``).

7. Changes in Release 1.2
=========================

Release 1.2 is release 1.1 with ECO 1, made on its routed database. The
changes are listed below, each with its reason.

- Seed source bits. Mode decision asked where each partition's best vector
  came from, to try the SVC motion prediction flag only where the base
  layer seed won, and rate control asked for it to turn ``s1en`` and
  ``qen`` off on layers where they seldom win. Bits 59 (``bs``) and 60
  (``qp``) of every partition beat carry it (fme Interface Description,
  section 6, and fme Function Definition, section 6). Release 1.1 drives
  both bits 0, and nothing else in the records changed.
- An ECO, not a new layout. The block was released, so the change keeps
  every cell of release 1.1 that it does not replace in its place. The
  RTL, model and testbench of release 1.1 are locked, the changes are
  patches in ``eco/seed_source``, and the ECO is a scripted stage on the
  release's final database (fme Specification, section 10). It added 115
  cells, removed 2, moved none and rerouted 219 nets.
- Its own sign-off. ``signoff/fme_eco1.toml`` includes the locked limits
  and holds ports, pins, outline, placement and clock tree to release 1.1,
  with only the removed cells, the 18 new flops and the nine new clock
  leaf buffers let off. An own proof shows the ECO netlist equal to the
  release 1.1 netlist in operation outside the two bits and the scan
  outputs. ``make signoff`` runs both. The settings that both
  configurations share moved to ``signoff/fme_shared.toml``.
- A seed source run. The testbench compares the two bits with the model in
  every run, and the run ``+test=seed_source`` reaches each case of the
  definition. It took the place of the second core reset run, which moved
  to the extra bench, since the bench takes twelve runs at most.

8. Changes in Release 1.1
=========================

The RTL and the function did not change. The changes are listed below,
each with its reason.

- Scan capture mode. The capture edge runs with ``test_mode`` at 1 and
  ``scan_en`` at 0, where the clock gates take their test input and the
  reset pins reach the flops through the synchronizers' bypass. Release
  1.0 timed neither. ``constraints/fme_capture.sdc`` times it with the
  tester's budgets, the sign-off signs it off in all three modes, and the
  layout stages time it in scenes of its own, so that hold repair sees its
  ends (specification, section 6.4, and ``runs/capture_mode.rst``). No hold
  path of capture is missing from the functional mode.
- Test-mode timing models. The hand-off adds a model of the shift and of
  the capture mode at each corner, each written in a session of its own
  and read back against the flat block in its mode. The shift models'
  ``res_ready`` setup is pessimistic by up to 25.4 ps, which the read-back
  allows for that port alone (integration notes, section 2).
- Power by the sign-off. The power at the slow and fast corners and the
  power of scan shift come from the sign-off's own power check, run with
  its corner, mode and workload given as variables. Release 1.0 gave the
  layout tool's slow and fast power, 13% low (``runs/power_corners.rst``).
- One library release. Synthesis reads the libraries that the layout and
  the sign-off read, the flow platform's release 0.1.3, in place of the
  kit's 0.1.4. Their delay tables are the same, and the netlist has 55
  cells fewer (``runs/library_release.rst``).
- Clock gates beside their registers. On the new synthesis, gates placed by
  their enable logic drove their tree roots over 146 um and over the
  clock-path limit. The clock tree stage now moves each gate to the centre
  of its registers, which also cut the register skew from 0.346 to
  0.254 ns.

9. Contents
===========

The release holds the following parts.

====================== =====================================================
Part                   Files
====================== =====================================================
RTL                    ``rtl/``, listed in ``design.json``, with two SATD
                       lanes
Reference model        ``model/``, and the cases it generates in
                       ``tests/cases``
Testbench              ``tb/fme_tb.sv`` with seventeen runs and a scan
                       shift run for power, the scan and gate benches in
                       ``tb/scan`` and ``tb/gate``
Spare cells            ``flow/spares.tcl``, their check
                       ``scripts/check_spares.py`` and their generated
                       table ``doc/spare_cells.rst``
Change steps           ``eco/``: the generic steps of a later change on a
                       released layout, and ``flow/eco_route.tcl``
Metal-only changes     ``eco/change.mk``, ``flow/change_*.tcl``,
                       ``scripts/eco_spares.py``; release 2.1's map of used
                       spares ``doc/eco2_spares.csv``
Activity monitor       ``tb/monitor``, ``scripts/monitor_runs.py``, its
                       register table from ``scripts/gate_registers.py``
Power breakdown        ``scripts/power_breakdown.py``, the tables of
                       releases 2.1, 3.0 and 4.0 (``doc/power_release*.rst``)
Timing profile         ``scripts/timing_profile.tcl`` and ``.py``,
                       ``runs/timing_profile.rst``
Scan enable trees      ``flow/scan_enable_tree.tcl``,
                       ``scripts/scan_enable_report.tcl``
Compact layout         ``flow/settings_compact.tcl``,
                       ``signoff/fme_compact.toml`` and its pin and outline
                       table ``signoff/fme_compact_pins.csv``
Release 4.0 digests    ``signoff/release40_digests.txt`` and
                       ``scripts/release_digest.py``
Constraints            ``constraints/``, functional, scan shift and scan
                       capture modes
Flow                   ``flow/``, ``tools/``, ``Makefile``
Checks                 ``scripts/``, ``signoff/``
Documents              ``doc/``: specification, interface, function, units,
                       design review, integration notes, these releases
Run records            ``runs/``
====================== =====================================================

10. Views
=========

``make handoff`` writes the views below from the final layout into
``build/fme/handoff`` (``build/eco2/handoff`` in release 2.1,
``build/seed/handoff`` in release 1.2), and ``make LAYOUT=compact
handoff`` writes the compact layout's views under the same names into
``build/fme_compact/handoff`` (release 5.0). The
integration notes give their corners, pins, supplies, clocks and budgets.

======================== ==========================================================
File                     Contents
======================== ==========================================================
``fme.gds``              Layout, cells and SRAMs merged, top cell ``fme``
``fme.lef``              Abstract, 614 pins, obstructions on Metal1 to TopMetal1
``fme_slow.lib``         Timing model at slow_1p08V_125C, functional mode
``fme_typ.lib``          Timing model at typ_1p20V_25C, functional mode
``fme_fast.lib``         Timing model at fast_1p32V_m40C, functional mode
``fme_shift_*.lib``      Timing models of the scan shift mode, one a corner (1.1)
``fme_capture_*.lib``    Timing models of the scan capture mode, one a corner (1.1)
``fme.v``                Netlist with fill cells and antenna diodes
``fme_logic.v``          Netlist without physical-only cells
``fme_slow.spef``        Parasitics at slow_1p08V_125C
``fme_typ.spef``         Parasitics at typ_1p20V_25C
``fme_fast.spef``        Parasitics at fast_1p32V_m40C
``fme_func.sdc``         Functional mode constraints, stand-alone
``fme_shift.sdc``        Scan shift mode constraints, stand-alone
``fme_capture.sdc``      Scan capture mode constraints, stand-alone (1.1)
======================== ==========================================================

11. Figures
===========

The main figures of release 5.0 are given below, for its two layouts with
the clock-path ECO. Those of the 3:2 layout are from the whole sign-off of
the layout of commit 7e8acdf (run signoff_slew_fme) and its own checks;
and those of the compact layout from the whole sign-off of the layout of
commit 65063e3 (run signoff_slew_compact_b) and its own checks. The power
at the slow and fast corners is from runs power_corners_slew and
power_corners_compact_slew (``runs/signoff_slew.rst``).

================================ ========================= =========================
Figure                           Release 5.0, compact      Release 5.0, 3:2
================================ ========================= =========================
Die                              2,222.40 x 1,666.98 um    2,523.36 x 1,682.10 um
Core clock                       6.25 ns (160 MHz)         6.25 ns (160 MHz)
Power, typical, workload         74.65 mW at 160 MHz,      76.30 mW at 160 MHz,
                                 65.86 mW at 140 MHz       67.34 mW at 140 MHz
Power, slow / fast, workload     62.71 / 91.76 mW at       64.10 / 93.69 mW at
                                 160 MHz                   160 MHz
Power of scan shift, typical     53.65 mW                  54.26 mW
Setup slack, slow, ``clk``       +0.022 ns at 6.25 ns,     +0.067 ns at 6.25 ns,
                                 +0.914 ns at 7.142 ns     +0.959 ns at 7.142 ns
Setup slack, slow, ``fab_clk``   +3.154 ns                 +3.103 ns
Hold slack, fast                 +0.068 ns                 +0.071 ns
Scan shift mode, setup / hold    +14.421 / +0.068          +14.491 / +0.071
Scan capture mode, setup / hold  +7.808 / +0.068           +8.349 / +0.078
Worst data transition, slow      0.821 ns                  0.791 ns
Worst clock-path slew, slow      0.185 ns                  0.179 ns
Clock skew, insertion (own)      0.268 / 1.766 ns          0.274 / 2.029 ns
Synthesized cells                78,492, the same netlist  78,492
Utilization                      67.8%                     59.7%
Cell area, routed wire length    1,832,141 um2, 6.22 mm    1,854,525 um2, 6.91 mm
Spare cells, gates               2,398, 109 gates          2,486, 113 gates
Static drop, worst rail          0.12%                     0.11%
Masks changed from the last      all, new layout           all (the ECO stage's new
                                                           cells)
================================ ========================= =========================

The main figures of release 4.0 are given below beside release 3.0's.
Those of 4.0 are from the whole sign-off of the layout of commit a760531
and its power runs (runs signoff_release40, power_corners_40,
shift_power_40 and grade_140).

================================ ========================= =========================
Figure                           Release 4.0               Release 3.0
================================ ========================= =========================
Core clock                       6.25 ns (160 MHz)         7.142 ns (140 MHz)
Power, typical, workload         76.24 mW at 160 MHz,      66.60 mW
                                 67.29 mW at 140 MHz
Power, slow / fast, workload     64.06 / 93.62 mW at       56.01 / 81.74 mW
                                 160 MHz
Power of scan shift, typical     54.25 mW                  54.06 mW
Setup slack, slow, ``clk``       +0.067 ns at 6.25 ns,     +0.480 ns
                                 +0.959 ns at 7.142 ns
Setup slack, slow, ``fab_clk``   +3.103 ns                 +3.122 ns
Hold slack, fast                 +0.061 ns                 +0.047 ns
Scan shift mode, setup / hold    +14.491 / +0.061          +13.826 / +0.047
Scan capture mode, setup / hold  +8.349 / +0.061           +7.679 / +0.047
Worst data transition, slow      0.791 ns                  0.993 ns
Clock skew, insertion (own)      0.274 / 2.028 ns          0.305 / 2.007 ns
Synthesized cells                78,492, the same netlist  78,492
Utilization                      59.7%                     58.8%
Hold buffers                     320                       230
Static drop, worst rail          0.11%                     0.11%
Masks changed from the last      all, new layout           all, new layout
================================ ========================= =========================

The main figures of release 3.0 are given below beside release 2.1's.
Those of 3.0 are from the sign-off's slack, electrical, clock and power
checks on the layout of commit 4beae66 (runs signoff_release30,
power_corners_30 and shift_power_30) and from the clean-clone check.

================================ ========================= ==================
Figure                           Release 3.0               Release 2.1
================================ ========================= ==================
Power, typical, workload         66.60 mW                  76.41 mW
Power, slow / fast, workload     56.01 / 81.74 mW          64.29 / 93.69 mW
Power of scan shift, typical     54.06 mW                  54.40 mW
Setup slack, slow, ``clk``       +0.480 ns                 +0.098 ns
Setup slack, slow, ``fab_clk``   +3.122 ns                 +3.073 ns
Hold slack, fast                 +0.047 ns                 +0.040 ns
Scan shift mode, setup / hold    +13.826 / +0.047          +14.024 / +0.040
Scan capture mode, setup / hold  +7.679 / +0.047           +7.679 / +0.040
Worst data transition, slow      0.993 ns                  2.15 ns
Data pins above 1.0 / 0.8 ns,    0 / 0                     1,678 / 3,810
slow (own count)
Clock skew, insertion (own)      0.305 / 2.007 ns          0.289 / 1.745 ns
Synthesized cells                78,492                    78,217
Utilization                      58.8%                     58.1%
Clock gates, spare gates aside   105                       96
Spare cells, gates               2,486, 113 gates          2,486, none
Static drop, worst rail          0.11%                     0.15%
Masks changed from the last      all, new layout           Metal1 to Metal4,
                                                           Via1 to Via3
================================ ========================= ==================

The table below gives the earlier releases.

The main figures of the releases are given below. Those of 2.1 are from
run signoff_release21 on the layout of commit df6f683 and its power runs,
and the README lists them with their targets.

================================ ================== ================== ================== ================== ===================
Figure                           Release 2.1        Release 2.0        Release 1.2        Release 1.1        Release 1.0
================================ ================== ================== ================== ================== ===================
Setup slack, slow, ``clk``       +0.098 ns          +0.098 ns          +0.335 ns          +0.335 ns          +0.382 ns
Setup slack, slow, ``fab_clk``   +3.073 ns          +3.073 ns          +2.927 ns          +2.927 ns          +3.028 ns
Hold slack, fast                 +0.040 ns          +0.040 ns          +0.041 ns          +0.041 ns          +0.067 ns
Scan shift mode, setup / hold    +14.024 / +0.040   +14.024 / +0.040   +13.827 / +0.041   +13.827 / +0.041   +14.229 / +0.067
Scan capture mode, setup / hold  +7.679 / +0.040    +7.679 / +0.040    +7.592 / +0.041    +7.593 / +0.041    not timed
Clock skew, insertion (own)      0.289 / 1.745 ns   0.289 / 1.745 ns   0.254 / 2.159 ns   0.254 / 2.159 ns   0.226 / 1.778 ns
Throughput, cycles/MB            485                485                485                485                485
Synthesized cells                78,217, changed    78,076             78,076             78,017             78,072
                                 RTL
Placed cells, fill aside         97,151, of them    97,151, of them    94,222             94,109             not recorded
                                 28 spares used     2,486 spares
Die                              2,523.36 x         2,523.36 x         2,523.36 x         2,523.36 x         2,523.36 x
                                 1,682.10 um        1,682.10 um        1,682.10 um        1,682.10 um        1,682.10 um
Utilization                      58.1%              58.1%              57.1%              57.1%              57.0%
Hold buffers                     197                197                254                254                214
Scan chains, core                2,290 and 2,291    2,290 and 2,291    2,259 and 2,260    2,256 and 2,257    2,256 and 2,257
Power, slow / typ / fast (mW)    64.3 / 76.4 / 93.7 64.3 / 76.4 / 93.7 60.3 / 71.7 / 88.3 60.3 / 71.7 / 88.3 52.2 / 71.5 / 76.8
                                                                                                             (slow and fast by
                                                                                                             the layout tool)
Power of scan shift, typical     54.4 mW            54.4 mW            53.7 mW            53.6 mW            not given
Static drop, worst rail          0.15%              0.15%              0.09%              0.09%              0.10%
DRC, LVS, antennas               clean              clean              clean              clean              clean
Masks changed from the last      Metal1 to Metal4,  all, new layout    all, ECO with new  all, new layout    first release
                                 Via1 to Via3                          cells
================================ ================== ================== ================== ================== ===================

The slacks of release 1.1 are lower than those of 1.0 because its clock
tree is longer on the new placement. ECO 1 moved no slack of any mode or
corner by more than 1 ps. Release 2.0 is a new placement with 226 more
flops on the clock tree; its core clock keeps less setup slack, and its
power rises by 4.7 mW at the typical corner, 2.9 mW of it in the spare
flops' clock pins and the tree that reaches them. ECO 2 moved no worst
path of release 2.0 by more than 0.2 ps and its power by under 0.01 mW.
Every figure stays inside its limit.

12. Known Weaknesses
====================

- Release 5.0: the compact layout keeps +0.022 ns of setup at 6.25 ns on
  the scheduler's block select into a lane's residual, with the ECO
  stage's second repair round and the layout tool's higher price of area
  there, on one exact layout that small changes before the ECO stage
  moved by 0.1 to 0.3 ns. Three of its spare cells stand FIRM outside a
  channel mouth. The sign-off's electrical check does not hold the
  constraints' clock-path limit; the project's clock slew check stands in.
  The band's SRAM is 0.325 ns ahead of the registers' mean on the 3:2
  layout, 25 ps above its lower bound. The whole release has not yet been
  rebuilt from a clean clone in one piece.

- Release 4.0: setup keeps +0.067 ns at 6.25 ns and scan shift power
  0.15 mW under its bound, and the RTL levers that would give more were
  not tried. The metal-only change steps have not been run on a layout
  with the dont_touch scan enable trees.

- Release 3.0: the activity monitor runs in the project's own runs, since
  the sign-off's bench refuses a bench that binds into the design, so the
  sign-off's mutants do not reach it and one mutant of the capture enable
  survives there (caught by the monitor). The data transition limit is met
  with 7 ps in hand at a clock gate's ``SCE`` on ``test_mode``, and its
  slew repair added about 1,350 buffers. Its timing models ask up to
  37.9 ps more of the top than the block needs on ``cmd_valid`` and
  ``res_ready``. The metal-only steps with the spare gates were run
  once on a trial layout, not on the release layout.

- Release 2.1: two spare muxes under another net's Metal2 wire could not
  be reached while every other wire was held, so the mapping took others
  in a second round; other crowded spares may be out of reach for a later
  change in the same way. The ``rp`` select reads the slots' registers
  over about 780 um. The change's proof frees the six new registers, whose
  next state only the sign-off's own proof against the changed RTL covers.
- Release 2.0: the core clock keeps +0.098 ns of setup at the slow corner,
  on a path with one stage at 1.80 ns of slew. Spare flops end every chain
  and gather on a few chains.
- Release 1.2: 13 of the ECO's 18 new flops reach their chains by scan hops
  of 114 to 770 um, because the chains must end within one flop of each
  other and only two pass the cost unit. Its seed source run placed the
  mid-macroblock reset by a cycle count, which release 2.0's bench
  replaced by an event at the ports.
- Two mutants survive. A property check showed that neither changes an
  output for legal inputs, and no test can catch them (``tb/README.rst``,
  section 7).
- The four reset runs from a random start run in an extra bench of the
  sign-off, since the design takes twelve runs at most. A release counts
  them in neither coverage nor mutants. A random start draws one value for
  each SRAM array, so no SRAM starts with words that differ.
- The static drop was computed with ideal supplies at every TopMetal1 pin
  of the block, not at the chip's bumps.
- The sign-off's DRC treats the SRAMs as black boxes and runs no density
  rules, so the chip's fill must bring the density over the block into
  range.
- The reset pins' bound inside the block cannot be expressed in the timing
  models. The shift models' ``res_ready`` setup was pessimistic by up to
  25.4 ps up to release 1.2, and in release 2.0 every model's is, by up to
  16.2 ps.
- Scan shift power was taken at the typical corner only, from random data,
  and about 1% low because the chains start empty.
- Some code is repeated between the two load ports, and between the
  opening blocks of the back-end scripts.

13. Items Left Open
===================

The items below are open in releases 1.1, 1.2, 2.0 and 2.1, each with its
reason.

============================================ ===============================================
Item                                         Reason
============================================ ===============================================
Drop at the chip's bumps                     The bump plan is the chip's; the block gives
                                             its own drop with its pins fed
Crosstalk                                    Neither the flow nor the sign-off times it
Density and the SRAMs' insides in DRC        The sign-off's deck leaves them out
Shift power at the slow and fast corners     Not run; the typical corner was asked for
============================================ ===============================================
