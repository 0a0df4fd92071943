..
   ===========================================================================
   specification.rst
   Datasheet of the fme fractional motion refinement block
   ===========================================================================

=========================================
fme Fractional Motion Refinement Engine
=========================================

1. Description
==============

The fme block refines the integer motion vectors of one enhancement-layer
macroblock of a scalable H.264 encoder to quarter-pel precision. For each of
the five partitions of the macroblock (P0 is the 16x16 block, P1 to P4 are
its 8x8 quadrants in raster order) it returns the best quarter-pel vector and
its cost. The seeds are the motion search vectors S0(p) and the base layer
vector scaled by two (S1), which is common to all partitions. The cost is the
Hadamard SATD of the residual after prediction and residual prediction from
the upsampled base layer residual, plus lambda times the Exp-Golomb length of
the vector difference.

The block is one flat hard macro on IHP SG13G2 with seven single-port SRAM
macros. From release 2.0 it also holds clusters of spare cells, so that a
later change can be made in the metal and via layers alone (section 11).
Its core clock ``clk`` runs at 160 MHz from release 4.0, and the same
layout serves 140 MHz parts. The fabric clock ``fab_clk``
runs at 100 MHz and clocks only the two-stage feedthrough of the deblocking
filter's bus, which crosses the block from west to east. There are no paths
between the two clocks.

The main figures are given in the following table.

============================== =================================================
Figure                         Value
============================== =================================================
Core clock                     160 MHz (6.25 ns); 140 MHz (7.142 ns) parts
Fabric clock                   100 MHz (10.0 ns)
Throughput                     one macroblock per 560 cycles or fewer, sustained
                               (485 on the workload run)
Macroblock rate at 140 MHz     250,000 per second or more (244,800 required)
Macroblock rate at 160 MHz     326,400 per second (1080p40) at 490 cycles
Window                         64 x 64 integer pixels per macroblock
SATD lanes                     ``SATD_LANES``, 2 or 3
Datapath depth                 10 stages from window read to partition cost
Read-to-cost latency           10 cycles at most required; 10 for a block
                               issued without a wait, up to 37 with two lanes
                               and 25 with three for a queued block (missed,
                               section 5.2)
SRAM macros                    six 256 x 64 and one 256 x 32
Scan                           full scan, eight chains
============================== =================================================

The ports, packets and records are specified in the fme Interface
Description. The arithmetic is specified in the fme Function Definition, and
the unit boundaries and memory maps in the fme Units and Memories
description.

2. Function
===========

2.1 Candidates
--------------

Each partition is decided over the candidates listed below, in this order.
The cost of each candidate is J = SATD + lambda[tid] R, and a candidate
replaces the best so far only if its cost is strictly lower.

=================== ================================= ===========================================
Group               Candidates                        Shared
=================== ================================= ===========================================
S1 half-pel         S1 and its 8 half-pel neighbours  one pass for all five partitions, by 4x4 block
S0 half-pel         S0(p) and its 8 half-pel          per partition
                    neighbours
Quarter-pel         the 8 quarter-pel neighbours of   per partition
                    h*(p), the best of the 18 above
=================== ================================= ===========================================

Prediction uses the six-tap half-pel filter and the bilinear quarter-pel
average of ITU-T H.264, clause 8.4.2.2.1. The base residual is upsampled by
the dyadic residual resampling of ITU-T H.264 Annex G, clause G.8.6.3, which
does not filter across base transform block edges. The rate is the signed
Exp-Golomb length of clause 9.1.1. The exact arithmetic, the clamping of the
seeds and the tie-break order are given in the fme Function Definition.

2.2 Seed clamping
-----------------

Seeds are clamped first to the configured vector range shrunk by 3/4 pel and
rounded inward to the seed's own grid (whole pels for S0, half pels for S1),
then to the window centre plus or minus 20 pels. The seed therefore stays on
the grid that its pass can evaluate, every refined vector stays inside the
range, and every filter tap lies inside the 64 x 64 window.

2.3 Configuration
-----------------

The lambda table (eight entries by temporal layer), the enables and the
vector range are set by configuration packets. Each macroblock command
copies its lambda entry, the enables and the range into its command slot
when it is decoded, so a configuration packet takes effect from the next
command on and never inside a macroblock.

2.4 Result Header
-----------------

The header beat of every result record carries the temporal layer ``tid``
(bits 26:24) and the residual prediction flag ``rp`` (bit 27) of the
macroblock command that the record answers, so that mode decision needs no
table of layers by tag. The command decoder keeps ``tid`` in each command
slot beside the slot's lambda entry, and the engine takes ``tid`` and
``rp`` of the current slot into the header. Error records keep header bits
63:24 at 0. The fields are given in the fme Interface Description,
section 6.

3. Units
========

The block is built from the units below, one RTL module each. The port
units, their slot handling and the engine boundary are described in the fme
Units and Memories description.

================== ==============================================================
Module             Job
================== ==============================================================
fme_cmd            Command and configuration packets, lambda table, enables,
                   vector range, two command slots, slot failure and release
fme_win_load       Window load into the idle window set, window macro port mux
fme_org_load       Original and residual load, written in cycles that the
                   engine does not read
fme_result         Result and error records
fme_feedthrough    Two ``fab_clk`` stages of the 128-bit bus and its valid
fme_engine         Refinement of one macroblock, containing the units below
fme_sched          Pass order, seed clamping, read and issue sequencing, clock
                   gate enables
fme_align          SRAM capture registers, set select, rotation of a row
fme_interp         Six-tap H, V and HV filters, six-row line buffer, phase
                   buffer of nine half-line pairs
fme_bilin          Quarter-pel averages, base residual upsampling
fme_former         Store of original minus upsampled residual (256 x 10 bits),
                   candidate residual blocks, one a lane a cycle
fme_satd_lane      4x4 Hadamard and absolute sum, ``SATD_LANES`` copies
fme_cost           Partition accumulation, rate term, compare-and-update
fme_sram_256x64,   SRAM wrappers (bit masks tied high, BIST tied off, A_DLY
fme_sram_256x32    tied to 1)
fme_clock_gate     Clock gate with test enable (sg13g2_slgcp_1)
fme_reset_sync     Reset synchronizer with test bypass
================== ==============================================================

``SATD_LANES`` is 2. With three lanes the engine alone synthesizes to
89,709 cells, which would put the block above the cell limit, so two lanes
come nearest the planned size (section 8).

4. Memories
===========

Seven single-port macros of the kit are used. The word layouts are given in
the fme Units and Memories description, section 4.

=========================== ================================= =================================
Instance                    Macro                             Contents
=========================== ================================= =================================
u_win_a0, u_win_a1          RM_IHPSG13_1P_256x64_c2_bm_bist   window set A, column banks 0 and 1
u_win_b0, u_win_b1          RM_IHPSG13_1P_256x64_c2_bm_bist   window set B, column banks 0 and 1
u_org0, u_org1              RM_IHPSG13_1P_256x64_c2_bm_bist   original luma, split by row pair,
                                                              two slots
u_bres                      RM_IHPSG13_1P_256x32_c2_bm_bist   raw base residual, two slots
=========================== ================================= =================================

The engine reads one window set while the window port writes the other.
Original and residual writes go into cycles in which the engine does not
read that macro. The macro's clock-to-output is 5.15 to 5.45 ns at the slow
corner, so every read output is captured in a register beside the macro with
no logic before it.

The engine reads the original and the raw residual of the macroblock that it
refines at the start of that macroblock, over 40 cycles that overlap its
first pass. The upsampled residual is subtracted from the original as it is
stored, so the former holds 256 words of 10 bits and forms each candidate's
residual with one subtraction. This departs from the plan, which staged the
next macroblock's raw residual during the current one; the store covers the
whole macroblock in both cases, so the quarter-pel passes always have a
residual source (design review DR-3).

5. Throughput
=============

5.1 Schedule
------------

One window read returns 16 pixels and each lane takes one 4x4 block a
cycle. A 16x16 pass reads 22 rows of two reads and an 8x8 pass 14 rows of
two reads, since the window origin follows the half-pel phase of the pass
centre. The engine runs eleven passes a macroblock, interleaved so that a
quarter-pel pass of one partition follows the half-pel pass of the next, and
only the last partition's decision turnaround shows.

The cycle model of the schedule (``model/cycle_model.py``) steps the
scheduler's state machines with the pipeline latencies of the RTL. Its pass
table for two lanes is given below, in cycles from macroblock start.

===== ============= =========== ===========
Pass  Kind          Reads       Lane issues
===== ============= =========== ===========
0     S1, all       6 to 74     31 to 102
1     S0, P0        75 to 153   110 to 181
2     S0, P1        154 to 191  189 to 206
3     Quarter, P0   192 to 256  217 to 280
4     S0, P2        257 to 290  288 to 305
5     Quarter, P1   291 to 318  316 to 331
6     S0, P3        319 to 346  344 to 361
7     Quarter, P2   347 to 374  372 to 387
8     S0, P4        375 to 402  400 to 417
9     Quarter, P3   403 to 430  428 to 443
10    Quarter, P4   431 to 458  456 to 471
===== ============= =========== ===========

The model gives 481 cycles a macroblock back to back with two lanes, and 421
with three. The budget of the requirement is 560, and the plan's target 525.

With ``res_ready`` at 1, a result record ends at most 489 cycles (two lanes)
or 429 cycles (three lanes) after the later of its macroblock's last command
or load beat and the end of the previous result record. The bound is reached
when the original load ends last or in the same cycle as the window load
(run result_latency_39). The original port writes its last residual beat
into the 256 x 32 macro in two halves behind its two-entry buffer, so it
hands a load to the engine two cycles later, counted from the last beat,
than the window port does.

5.2 Latency
-----------

The datapath has ten pipeline stages from a window read to the updated
partition cost. The stages are listed below, in cycles after the read, for a
block that is issued to a lane with no wait.

===== ==============================================================
Cycle Stage
===== ==============================================================
0     Window read
1     Capture beside the macro
2     Set select, rotation, vertical six-tap of columns 0 to 13
3     Vertical six-tap of columns 14 to 21, horizontal b and j filters
4     Horizontal b and j filters, second half
5     Clip, lattice lines, phase buffer write
6     Candidate select, bilinear average, residual
7     Hadamard rows
8     Hadamard columns
9     Absolute sum
10    Partition accumulation
11    Compare-and-update of the partition's best vector and cost
===== ==============================================================

Compare-and-update takes one cycle for each partition. All nine candidates
of a block row are formed from the same reads, so a block that waits in the
phase buffer for a lane adds its wait to this latency. The requirement of at
most ten cycles from a window read to the updated partition cost is met only
by a block that is issued in the cycle after its block row's last pair is
written. For a queued block it is missed, as the following table gives.

============ =============== ================= ================= ============
Lanes        Block issued    Longest wait for  Worst read-to-    Requirement
             without a wait  a lane            cost latency
============ =============== ================= ================= ============
2            10 cycles       27 cycles         37 cycles         10 cycles
3            10 cycles       15 cycles         25 cycles         10 cycles
============ =============== ================= ================= ============

The cause is the ratio of reads to lane work. With two lanes a 16x16 block
row needs 18 issue cycles (4 block columns of 9 candidates, two a cycle)
while its reads take 8, so the lanes fall further behind the reads from one
block row to the next, until the phase buffer's nine pairs stop the reads.
For example, in a 16x16 pass with two lanes:

- Cycle t - 8: the second read of the last row of block row 0. Block row 0
  issues its 36 blocks from t - 2 to t + 15.
- Cycle t: the second read of the last row of block row 1. Its pairs are
  written by t + 5, but the lanes are busy with block row 0.
- Cycles t + 16 to t + 33: block row 1 issues. Its last block reaches the
  partition accumulation at t + 37.

No schedule with two or three lanes and 16-pixel reads keeps every sample
within ten cycles of its read and also meets 560 cycles a macroblock (design
review DR-2); meeting both would take a change of the schedule or the
architecture. The interleave of partitions hides the longer decision
turnaround of queued blocks from the throughput.

An RTL check in ``fme_engine`` measures every block, queued or not, from the
window read that completed its block row to its partition accumulation, and
fails any run in which a block takes longer than the table's worst case for
the built lane count. It runs in every run of the testbench, and the
activity monitor's runs (``make monitor`` and, on a copy of the RTL built
with three lanes, ``make monitor-lanes3``) report the worst figure of each
run: 37 and 25 cycles in each of the twelve runs (run read_to_cost_35,
``runs/read_to_cost.rst``). With the limit set one
cycle lower, the workload run fails (the sign-off's fault
``read_to_cost_one_below``). A second check holds a block issued without a
wait to exactly ten cycles.

6. Clocks, Resets and Scan
==========================

6.1 Clocks
----------

The clocks are listed in the following table. There are no paths between
them, so no exception joins or separates them.

========= ============ ============= ============= ====================================
Clock     Period (ns)  Setup unc.    Hold unc.     Loads
========= ============ ============= ============= ====================================
clk       6.25         0.21 ns       0.05 ns       every register but the feedthrough,
                                                   the seven SRAM macros
fab_clk   10.0         0.3 ns        0.05 ns       the feedthrough stages, their
                                                   reset synchronizer and the spare
                                                   flops of clusters ft1 and ft2
========= ============ ============= ============= ====================================

The core clock's period is 6.25 ns (160 MHz) since release 4.0, and the
same layout is timed at 7.142 ns (140 MHz) for the present chip's parts
(section 14). Both clocks run at 40 ns in the scan shift and capture modes. Timing is closed at
slow_1p08V_125C for setup and at slow_1p08V_125C and fast_1p32V_m40C for
hold, with 5% early and late derates on cells and nets. The ``clk`` pin sits
at the centre of the north edge and the ``fab_clk`` pin on the west edge.
The SRAM clock pins hang on an early branch of the ``clk`` tree, about
0.5 ns ahead of the register tree, which gives the read path its time. The
remaining SRAM input hold is met by delay cells in the channels (design
review DR-11).

Clock gates (``fme_clock_gate`` on sg13g2_slgcp_1) sit at every pipeline
stage group of the engine and at the wide port registers. They are enabled
by the scheduler and the port units, and their test enable is ``test_mode``,
so every gated register is clocked while scan shifts.

6.2 Resets
----------

``rst_n`` and ``fab_rst_n`` are asynchronous, act at once when they fall, and
are released through two-stage synchronizers in their own clock domains.
Each reset alone leaves the other domain alone. The effect of each reset and
its minimum length are given in the fme Interface Description, section 8,
and the feedthrough's release latency of three ``fab_clk`` edges in its
section 7. The minimum of two clock cycles covers the synchronizer's two
stages. Every pipeline valid and handshake flop has an asynchronous reset,
so a reset clears them without a clock, and the port readies and
``res_valid`` are held low from the synchronizer's output until the logic
behind them is out of reset.

6.3 Scan
--------

The block has full scan in eight chains. Plain flip-flops are swapped for
scan flip-flops after the floorplan and stitched after global placement,
once the spare flops are in (section 11).
Chain 7 holds only the ``fab_clk`` flops. Chains 0 to 6 share the ``clk``
flops, which they take clock gate by clock gate, so that a shift path
crosses from one gated branch of the tree to another only where a gate's
flops end. Skew between gated branches would otherwise need hold buffers on
the shift paths. Each chain ends on a flop that the reset clears, so that
every scan output is known after reset. Many gates hold no such flop, so
each chain's end is chosen first, as the nearest such flop to the end of a
trial cut, and the rest is cut into chains within one flop of each other.
Spare flops are cleared by the reset, so they may end a chain. No chain
ends on a synchronizer's first stage. Each layout is stitched after its own
placement, so each has its own chain lengths. The chains of the 3:2 layout
are given first, then those of the compact layout.

.. include:: integration_chains.rst

.. include:: integration_compact_chains.rst

The scan modes are set by ``test_mode`` and ``scan_en``, which are both 1
in the shift mode. In test modes the reset synchronizers pass the reset
pins straight through and the clock gates pass the clock.

6.4 Scan Capture
----------------

A scan pattern is shifted in, one capture edge is given on each clock with
``test_mode`` at 1 and ``scan_en`` at 0, and the result is shifted out. The
capture mode times that edge at the tester's rate of 25 MHz, so both clocks
run at 40 ns with their functional uncertainties. The flops take their
functional inputs, so the register-to-register paths are those of the
functional mode. ``test_mode`` changes three things, which the functional
mode does not time. They are listed in the following table.

=================== ================================ =================================
Item                Functional mode                  Capture mode
=================== ================================ =================================
Clock gates         test input at 0, each gate       test input held at 1, every
                    passes an edge when its enable   gated register is clocked on
                    was high, enable setup and hold  every edge, the enable no longer
                    timed                            decides
Reset pins          reach the synchronizers' first   reach every flop's asynchronous
                    stages only, bounded to 3.125 ns pin and the port readies through
                    (``rst_n``) and 5.0 ns           the bypass and the reset tree,
                    (``fab_rst_n``)                  bounded to 20 ns
Reset tree          timed from the second stage on   timed from the pins, recovery
                    its clock, recovery and removal  only
Port budgets        the neighbours' budgets (fme     the tester's, 10 ns from the
                    Integration Notes, section 6)    clock edge for inputs and outputs
=================== ================================ =================================

The test input of the clock gates is driven by a static pin that the timer
holds by case analysis, so no path ends on it. What it changes is that the
gated branches of the tree are clocked together on every capture edge. The
gates' clock-to-output arc is the same in both modes, so a path between
two gated branches has the same hold check as in operation, while in
operation the two registers may never be enabled in the same cycle. The
capture mode therefore times every register pair on the edge on which the
tester clocks it.

The tester changes ``rst_n`` and ``fab_rst_n`` only between capture edges,
with the clocks stopped. A release must reach every asynchronous pin a
recovery time before the next edge. With the change made at least 20 ns
before that edge, half the capture period, the reset tree and the recovery
time must fit in 20 ns, which the ``set_max_delay 20.0 -ignore_clock_latency``
from each pin bounds. The same bound covers the path from ``rst_n`` through
the bypass to the port readies, less the tester's 10 ns output budget.
Removal needs the change to come after the previous edge by more than the
removal time, so the tester must also wait 20 ns after a capture edge. With
both rules the change never falls near an edge, and the hold check from the
pins is dropped as in the shift mode.

The hold paths of the capture mode at fast_1p32V_m40C were compared with
those of the functional mode, up to five paths an end within 1 ns of slack.
Every capture path was found in the functional mode, so capture adds no
hold path of its own (run capture_mode). The layout stages still time the
capture mode beside the functional one, so that hold repair sees its ends.

7. Power Grid
=============

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which carry the block's supply pins. Metal5 straps cross every SRAM
macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!). TopMetal2 is left to
the chip, and carries no shape of the block. The static drop limit is 3% of
the supply on each rail.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 3:2 rectangle whose core is sized for 48% utilization
(standard cells and macros over the core) at synthesis. The frozen RTL with
two SATD lanes, the smallest count allowed, synthesized at slow_1p08V_125C
to 78,072 cells and 1,977,257 um2 with the kit's release of the cell
library (run record SATD Lane Count), and the outline was fixed from that
area. Synthesis now maps to the libraries that the layout and the sign-off
read, the flow platform's earlier release, and gives 78,017 cells and
1,977,036 um2 inside the same outline (run record One Library Release). The
cells include 16,056 registers, 96 clock gates and the seven SRAM macros,
which take 608,572 um2. The sign-off counts the cells without the macros.
The plan estimated about 30,000 cells and 850,000 um2 of standard cells,
which remain an estimate beside the measured size. The outline follows the
measured area.

Release 2.0's RTL, which holds ECO 1, synthesizes to 78,076 cells, 16,074
of them registers, and its floorplan in the same outline is at 47.9%
(layout of run signoff_release20). The sign-off counts 78,069 cells
without the SRAM macros. The spare cells are added after global placement,
so they are not part of these figures (section 11.3).

The area of each unit is given in the following table. It comes from a
second synthesis of the same RTL with the same libraries, constraints and
register rules, in which every unit is kept as a module (run record Area by
Unit). Gated registers are those clocked through a clock gate. The kept
borders add 1,891 cells and 17,615 um2 to the flat netlist, mostly buffers
and logic that the flat synthesis shares across the borders, so the rows add
up to 79,908 cells and 1,994,651 um2.

=================== ================================ ====== ========= ====== ==========
Unit                Module                           Cells  Registers Gated  Area (um2)
=================== ================================ ====== ========= ====== ==========
Command             fme_cmd                           2,193     1,505  1,332     79,582
Window load         fme_win_load                        359       166    129      9,936
Original load       fme_org_load                        529       167    130     11,312
Result              fme_result                          644       136    129     11,275
Feedthrough         fme_feedthrough                     258       258      0     12,639
Scheduler           fme_sched                         2,259       284    131     32,230
Aligner             fme_align                         2,029       412    410     34,481
Interpolator        fme_interp                       30,089     6,825  6,818    548,391
Bilinear stage      fme_bilin                        11,642       144    144    117,217
Former              fme_former                       11,823     3,862  3,830    265,282
SATD lane 0         fme_satd_lane                     4,393       437    434     61,775
SATD lane 1         fme_satd_lane                     4,478       437    434     62,428
Cost                fme_cost                          6,850     1,417  1,394    120,424
Engine glue         fme_engine                        1,257         0      0      9,979
Top glue            fme                                  21         0      0        156
Reset synchronizers fme_reset_sync                        9         6      0        348
Clock gates         fme_clock_gate                       96         0      0      2,961
SRAMs               fme_sram_256x64, fme_sram_256x32    979         0      0    614,233
Total                                                79,908    16,056 15,315  1,994,651
=================== ================================ ====== ========= ====== ==========

The interpolator holds 548,391 um2, which is 40% of the 1,386,079 um2 of
standard cells. Its phase buffer of nine half-line pairs takes 4,752
registers and its line buffer 880, and its 23,264 other cells are the
six-tap filters, the clipping and the selection that writes and shifts the
phase buffer. The former follows with its store of 256 residuals of 10 bits
(2,560 registers). The bilinear stage has only 144 registers, but it selects
a 9 x 9 patch and, for every pixel of both lanes, the two samples that it
averages. These three units hold two thirds of the standard cell area. The
plan's figures are set against each unit of the first synthesis in design
review DR-9 and DR-10.

The core at 48% is 1,977,257 / 0.48 = 4,119,285 um2. With rows of 3.78 um,
sites of 0.48 um and margins of 15.12 um and 12.00 um, 437 rows give the
sizes below.

================================ ===========================
Figure                           Value
================================ ===========================
Die                              2,523.36 x 1,682.10 um
Die area                         4,244,544 um2
Core                             2,499.36 x 1,651.86 um
Core area                        4,128,593 um2
Utilization at the floorplan     47.90%
================================ ===========================

8.2 Regions
-----------

The rows below run from south to north, following the data flow from the
window macros through the datapath to the result pins.

=================== ============ ================================================
Region              Height (um)  Contents
=================== ============ ================================================
Window row A        118.78       u_win_a0 flush west, u_win_a1 flush east,
                                 pins facing north
Window channel      100.00       capture registers of rows A and B in fences of
                                 15 um against each pin edge, window writes,
                                 aligner
Window row B        118.78       u_win_b0 west, u_win_b1 east, pins facing south
Datapath band       1,095.52     interpolator, bilinear stage, former, lanes,
                                 cost, scheduler; u_bres at the east end
Original row        118.78       u_org0 west, u_org1 east, pins facing south
North strip         100.00       command and result registers, decoder, result
                                 stream, feedthrough stages in fences
=================== ============ ================================================

The spine between the macros of each row is 930.08 um wide. The load pins
sit in the middle of the south edge, so the load registers sit in the spine
of row A, and the aligner's output climbs the spine of row B into the band.
Macros keep a 20 um halo, and the channel mouths carry soft blockages. The
capture fences were first 30 um deep and filled the window channel, which
left 629 global routing cells over capacity; at 15 um the middle 30 um of
the channel stays free for wires and hold cells.

The figure below shows the placed cells of the final layout coloured by
unit. It is drawn from the final DEF by ``scripts/unit_picture.py``
(``make unit-picture``). Logic cells with flat names take the unit of the
registers that they drive.

.. figure:: images/fme_units.png
   :width: 100%
   :alt: Placed cells of fme coloured by unit, window macros south, original macros north

   Placed cells of the final layout coloured by unit

9. Clock Tree Targets
=====================

The clock trees are held to the targets in the following table. Each figure
is read on the final layout at slow_1p08V_125C in the functional mode, with
the extracted parasitics and propagated clocks but without the 5% derates,
so that it describes the tree as built.

================================ ================= =================
Target                           ``clk``           ``fab_clk``
================================ ================= =================
Insertion delay                  2.5 ns at most    1.5 ns at most
Skew at the registers            0.40 ns at most   0.20 ns at most
SRAM clock advance               0.3 to 0.7 ns     no SRAM
================================ ================= =================

The insertion delay is the latest arrival of the rising clock edge at a
register clock pin, measured from the clock port. The skew is the latest
less the earliest of these arrivals. The SRAM clock pins are left out of the
``clk`` skew, since their branch is meant to run about 0.5 ns early (section
6.1). Instead, each SRAM clock pin must arrive ahead of the mean register
arrival by the advance given.

The derates of section 6.1 add to each check about 10% of the clock path
that its launch and capture registers do not share. At the insertion limits
this is at most 0.25 ns on ``clk``, 4.0% of its 6.25 ns period, and 0.15 ns on
``fab_clk``. The fabric clock drives only 264 registers (the feedthrough,
its synchronizer and four spare flops), so its tree is shallow and its
targets are tighter.

The floorplan is sized for 48% utilization. The buffers, hold delay cells
and clock trees that placement and routing add must leave the final
utilization at 70% or less. It is the area of the standard cells and SRAM
macros over the core area, with fill cells left out. The final layout of
release 2.0 is at 58.2% with the spare cells, as the project's clock tree
check reads it (run signoff_release20).

All three modes limit the transition on every clock path to 0.20 ns, at every
corner, with ``set_max_transition -clock_path``. The sign-off allows 150 ps
at the register clock pins at the typical corner. The kit's clock buffers
and clock gate drive the same load 1.54 times slower on a rising output
and 1.64 times slower on a falling one at slow_1p08V_125C than at
typ_1p20V_25C, while the wire's own share of a slew does not change with
the corner. On the first signed-off tree the worst clock pins were 1.34
times slower at the slow corner than at the typical one, so 150 ps at the
typical corner corresponds to 0.20 ns at the slow corner, where the limit
binds. The limit covers the pins of both trees: buffers, inverters, clock
gates, and the clock pins of the registers and SRAMs. The tree builder
aims at four fifths of it at the register clock pins.

10. ECO 1: Seed Source
======================

10.1 Request
------------

Release 1.2 tells mode decision where each partition's best vector came
from. Mode decision tries the SVC motion prediction flag only where the
base layer seed won, and rate control turns ``s1en`` and ``qen`` off on the
layers where S1 or the quarter-pel step seldom wins. Two reserved bits of
every partition beat are named for this, ``bs`` (bit 59) and ``qp`` (bit
60). They are defined in the fme Function Definition, section 6, and placed
as given in the fme Interface Description, section 6. Header and error
beats, every other bit and the record order are those of release 1.1,
which drives both bits as 0.

Release 1.2 made the change as an ECO on the routed database of release
1.1. The block had no spare cells, so the ECO added cells and routed on
every layer of the block, but every cell of release 1.1 that the change did
not replace kept its place. From release 2.0 the change is part of the RTL
and the testbench, and the block is laid out again from synthesis.

10.2 Change by Unit
-------------------

The pass descriptors already carry a base flag (a pass of S1) and a quarter
flag (a quarter-pel pass) to the lanes. In the cost unit (``fme_cost``) both
flags now travel with each candidate through the stages vector, difference,
rate and event to the compare stage. That takes two flops a stage, eight in
all, under the stages' existing clock gates. Each partition stores ``bs``
and ``qp`` beside its best vector and cost, clocked by the same best gate,
which adds ten flops. ``qp`` takes the quarter flag of every candidate that
is taken. ``bs`` takes the base flag only from a step 1 or 2 candidate and
holds its value when a quarter-pel candidate is taken (design review
DR-12). The hold is a select in front of the flop, so the gate's enable
path is unchanged.

The engine (``fme_engine``) and the top (``fme``) pass the stored bits to
the result unit on two 5-bit buses, ``result_bs`` and ``result_qp``. The
result unit (``fme_result``) selects ``part_bs`` and ``part_qp`` by the
partition index, as it selects the vector and cost, and places them in bits
59 and 60 of the partition beat. Release 1.1 already holds the output
registers of these bits as scan flops fed from constants. They are kept,
and only their input cones change (design review DR-13). No port is added.

The new and changed registers are listed in the following table. The new
ones sit under ``u_engine.u_cost``, and p is the partition index, 0 to 4.

==================================== ========== ============================ ===== ===========
Registers                            Unit       Clock gate                   Count Change
==================================== ========== ============================ ===== ===========
vector_base, vector_quarter          fme_cost   u_vector_gate                2     new
difference_base, difference_quarter  fme_cost   u_difference_gate            2     new
rate_base, rate_quarter              fme_cost   u_rate_gate                  2     new
event_base, event_quarter            fme_cost   u_event_gate                 2     new
g_best[p].stored_bs, stored_qp       fme_cost   g_best[p].u_best_gate        10    new
u_result.out_entry1[60:59]           fme_result u_out1_gate                  2     input cone
u_result.res_data[60:59]             fme_result u_out0_gate                  2     input cone
==================================== ========== ============================ ===== ===========

10.3 Method of Release 1.2
--------------------------

The released RTL, model and testbench stayed locked in release 1.2, and the
change was kept as patches on a copy of them. The ECO synthesized the
patched RTL with the release's script and libraries, copied the fan-in
cones of the 18 new and the 4 changed registers from that netlist into the
final database of release 1.1, placed the new cells, routed the touched
nets again and finished the layout with the release's final step.

The cones were traced back from the registers' data and reset pins to
register outputs of release 1.1, which became their inputs. Buffers that
synthesis added for fanout were left out, because the route step's repair
buffers the copied cones where they need it. This gave 53 gates. The new
flops were made as scan flops and have no reset, so each one's reset pin
got a tie cell of its own. The data pins of the four changed registers
moved to the copied cones, and their old input cells were removed from the
registers back, as far as they drove nothing else.

Each new flop was placed at the centre of the registers of its clock gate,
and each copied gate at the centre of the cells that it connects to, with
every other cell locked. A new flop joined the nearest leaf of its gate's
tree that drove fewer than eight sinks within 60 um. Where there was none,
the new flops of that gate shared a new leaf buffer driven from the branch
above the nearest leaf, so that the buffer sits at the leaves' depth
(design review DR-16). In run eco1_first only ``vector_base`` found such a
leaf, and the other 17 flops hang on nine new leaf buffers, one for each
clock gate of new flops. The new flops were spread over the seven core
chains, so that these end within one flop of each other (design review
DR-15), and no chain's last flop changed.

The route step routed again only the nets that the edits touched, repaired
slew, capacitance, fanout, setup and hold with every cell of release 1.1
locked, and routed again the nets that the repair changed. The ECO had a
sign-off configuration of its own, which included the locked limits
unchanged and held ports, pins, pin order, outline, placement and clock
tree to the final DEF of release 1.1, except for the removed cells, the
added flops and the new leaf buffers. The targets of section 10.4 were its
goals.

10.4 ECO Targets
----------------

The bound on added cells is built up as given in the following table.
There is one leaf buffer for each clock gate of new flops (the vector,
difference, rate and event gates and the five partition best gates). The
repair allowance is one buffer for each of the 12 release registers whose
outputs gain loads, each of the 18 scan enable nets that gain a flop and
each of the 18 new scan hops.

================================================ ======= ========
Added cells                                      Allowed Measured
================================================ ======= ========
Gates of the synthesized patch                        53       53
Flops of the synthesized patch                        18       18
Tie cells, one for each new flop's reset pin          18       18
Leaf buffers                                           9        9
Repair buffers                                        48       17
Total                                                146      115
================================================ ======= ========

Every net that is routed again has a pin on an added or removed cell. The
bound on rerouted nets is the count of those pins, given in the following
table.

========================================== =====
Cells                                      Pins
========================================== =====
53 gates of the synthesized patch            161
18 new flops                                 108
18 tie cells                                  18
9 leaf buffers                                18
48 repair buffers of the allowance            96
2 removed cells                                6
Total                                        407
========================================== =====

The targets are given in the following table, with the figures measured in
run eco1_first.

========================== ==================================== ====================================
Target                     Limit                                Measured
========================== ==================================== ====================================
Cells added                146 at most                          115
Cells removed              4 at most, one for each changed      2 (AND gates ``_073542_`` and
                           register's old constant input        ``_073543_``)
Cells moved                0                                    0
Cells resized              recorded                             0
Nets rerouted              407 at most                          219
Throughput                 560 cycles a macroblock at most      485, as in release 1.1
Core chains                within one flop of each other        six of 2,259 flops, one of 2,260
Fabric chain               unchanged                            260 flops
========================== ==================================== ====================================

10.5 Equivalence with Release 1.1
---------------------------------

The final netlist of the ECO was proved equal to that of release 1.1, with
``test_mode`` and ``scan_en`` held at 0 and the registers paired one to one
by name. Both netlists lost the ports of the following table, and the data
pins of its registers went to common inputs. The 18 new flops became free
inputs, so the proof fails where a compared point reads one. Glitches on
clocks and resets are not checked.

==================================================== ===================================
Left out of the proof                                Reason
==================================================== ===================================
Ports ``res_data[60:59]``                            Seed source bits
Registers ``res_data[60:59]``, ``out_entry1[60:59]`` Next state, input cones replaced
Ports ``scan_out[7:0]``, shift and capture           Scan shift test (fme Design Review
                                                     Findings, section 5)
==================================================== ===================================

The proof ran on eight threads, and also on a copy with one gate changed.
The results are given in the following table, with the time in the
equivalence checker.

====================================================== ============== ====
ECO netlist                                            Result         Time
====================================================== ============== ====
Final, 16,074 flip-flops (release 1.1: 16,056)         Equivalent     2 s
Same, AND ``_073544_`` before ``res_data[61]`` made OR Not equivalent 3 s
====================================================== ============== ====

11. Spare Cells
===============

11.1 Clusters
-------------

Release 2.0 holds clusters of spare cells, so that a later change can be
made on the existing cells in the metal and via layers alone. Every cluster
holds the 17 spare cells and 5 tie cells of the following table, 22 cells
in all.

===================== ===== ====== ====== =====================================
Cell                  Count Kind   Inputs Use in a change
                                   tied
===================== ===== ====== ====== =====================================
sg13g2_sdfrbpq_1      2     flop   low    a new register
sg13g2_mux2_1         2     mux    low    an enable or select in front of a
                                          flop
sg13g2_nand2_1        2     nand   high   logic
sg13g2_nor2_1         2     nor    low    logic
sg13g2_inv_2          2     inv    low    an inversion
sg13g2_xor2_1         1     xor    low    a compare
sg13g2_a21oi_1        1     aoi    low    an and-or term
sg13g2_o21ai_1        1     oai    low    an or-and term
sg13g2_and2_1         1     and    high   logic
sg13g2_or2_1          1     or     low    logic
sg13g2_buf_4          1     buf    low    a long wire or a fanout split
sg13g2_dlygate4sd3_1  1     dly    low    hold on a new short path
sg13g2_tielo          4     tielo         constant 0 for 26 inputs
sg13g2_tiehi          1     tiehi         constant 1 for 6 inputs
===================== ===== ====== ====== =====================================

From release 3.0 each cluster also holds one clock gate,
``sg13g2_slgcp_1`` (``spare_<cluster>_gate0``), which clocks the
cluster's two flops, so a cluster holds 23 cells and the 113 clusters
2,486 spare and tie cells and 113 gates.

Every cell is named ``spare_<cluster>_<kind><n>``, with n counted from 0
within the cluster, for example ``spare_c042_mux1`` or
``spare_ft1_tielo3``. The tie nets are ``spare_<cluster>_lo<n>`` and
``spare_<cluster>_hi0``. The grid clusters are ``c000`` to ``c110``,
numbered from south to north and, at equal height, from west to east. The
two clusters beside the feedthrough stages are ``ft1`` and ``ft2``.

11.2 Connections
----------------

Every gate input, the D pin of both flops and the enable of the clock gate
are tied, 33 pins a cluster.
NAND and AND inputs are tied high and all others low, so that a NAND, AND,
NOR, OR or XOR whose second input stays on its tie passes or inverts the
first. A tie drives at most seven spare inputs of its own cluster and no
other pin. Gate outputs are left open. The gates and ties are marked
dont_touch, so timing repair and resizing leave them as they are.

The spare flops are connected as given in the following table.

========== ====================================== ==============================
Pin        Clusters ``c000`` to ``c110``          Clusters ``ft1`` and ``ft2``
========== ====================================== ==============================
D          a tie-low of its cluster               a tie-low of its cluster
CLK        GCLK of the cluster's clock gate       GCLK of the cluster's clock
                                                  gate
RESET_B    core reset synchronizer's output,      fabric reset synchronizer's
           after its test bypass                  output
SCE        ``scan_en``                            ``scan_en``
SCD, Q     scan chains 0 to 6                     scan chain 7
========== ====================================== ==============================

The cluster's clock gate is connected as given in the following table.

========== ====================================== ==============================
Pin        Clusters ``c000`` to ``c110``          Clusters ``ft1`` and ``ft2``
========== ====================================== ==============================
GATE       a tie-low of its cluster               a tie-low of its cluster
SCE        ``scan_en``                            ``scan_en``
CLK        ``clk``, ungated tree                  ``fab_clk``
GCLK       CLK of the cluster's two flops only    the same
========== ====================================== ==============================

A free spare flop therefore gets no clock in operation and in capture, and
shifts with its chain while ``scan_en`` is high. The timer takes a gate
whose enable is tied low for a stopped clock and does not read its test
enable, so the shift constraints, the flow's timing sessions and the clock
tree check set the gates' enable to 1 by case analysis, as ``scan_en``
makes it. A change that uses a cluster's flops moves the gate's enable
from its tie-low to the cluster's tie-high and maps both flops, the unused
one as a register held at 0 (fme Netlist Change Steps, design review
DR-31).

The spare flops and the clock gates are not dont_touch, because the clock
tree builder must reach their clock pins. They are ordinary sinks of the clock and reset
trees, which are built and balanced with them, so a change never has to
join a tree whose leaves already drive eight loads (design review DR-18).
Their Q pins drive only the scan path. The reset tree walk of
the clock tree stage and the spare stage's search for the synchronized
reset stop at open outputs and at buffers whose input is open (design
review DR-19).

The equivalence proofs that pair registers by name (``make equiv``, and
CI's proof of the stitched netlist) take every ``spare_`` cell out of their
copy of the netlist first. Loads of a spare flop's Q on the scan path move
to the net on its SCD, so the chains stay whole. Any other load of a spare
is left undriven and printed, so the proof fails where a compared register
reads a spare (design review DR-17).

11.3 Placement and Counts
-------------------------

The spare stage runs after global placement and before the scan stitch.
The floorplan's utilization check (48.0% of the synthesized cells and
macros) does not count the spares.

The clusters lie on two grids over the core of 2,499.36 x 1,651.86 um. Each
grid divides the core evenly at the pitch nearest its set value, a coarse
one over the whole core and a fine one over the control units, where ECO 1
landed and later changes are likeliest. The grids are derived in the
following table.

======== ========== ================ ================== ====== ======
Grid     Set pitch  Columns x lines  Pitch (um)         Points Kept
======== ========== ================ ================== ====== ======
Coarse   200 um     12 x 8           208.3 x 206.5      96     79
Fine     130 um     19 x 13          131.5 x 127.1      247    32
======== ========== ================ ================== ====== ======

The fine grid keeps only its points inside the control area. Each control
unit's part of it is the box that holds the central 90% of the unit's
registers after global placement. The boxes of the layout of run
signoff_release20 are given in the following table, in um from the die's
lower left corner. From release 3.0 the flow's settings hold these boxes,
so the grid keeps release 2.0's 113 clusters while the units' registers
move with the RTL.

==================== ======================================
Unit                 Box (x, y of lower left to upper right)
==================== ======================================
``u_cmd``            44, 1127 to 805, 1405
``u_engine.u_sched`` 426, 860 to 852, 1178
``u_engine.u_cost``  167, 606 to 644, 1154
``u_result``         774, 1249 to 953, 1552
==================== ======================================

A coarse point gives way to a kept fine point closer than 130 um, so that no
gap opens where the grids meet. 17 coarse points gave way and 79 stayed.

A cluster is laid out in rows of at most 26 um and takes about 26 x 15 um.
With a margin of 2 um, this box must keep clear of every macro and its
20 um halo, the channel mouths (soft blockages), the fences and the core
edge. A point where it does not fit moves to the nearest place within
100 um where it does, and is dropped if there is none. In the layout of
run signoff_release20, 26 points moved and none was dropped. Of these, 16
moved out of the window SRAM rows into the window channel and above row B,
8 out of the original SRAM row into the north strip, and 2 beside the
residual SRAM.

One more cluster sits east of each feedthrough stage's fence, with its
flops on ``fab_clk``. The spare stage sets ``ft1`` at 961.1, 1627.0 um and
``ft2`` at 1794.2, 1627.0 um, before legalization. The counts add up as
given in the following table.

================================== ==========================
Item                               Count
================================== ==========================
Fine grid clusters                 32
Coarse grid clusters               79
Feedthrough clusters               2
Clusters                           113
Spare cells, 17 a cluster          1,921
Tie cells, 5 a cluster             565
Cells added                        2,486
Spare flops                        226 (222 on ``clk``, 4 on
                                   ``fab_clk``)
================================== ==========================

The 2,486 added cells are 3.2% of the 78,076 synthesized cells. The 222
spare flops on ``clk`` lengthen the core chains from at most 2,260 flops in
release 1.2 to at most 2,291, and the four on ``fab_clk`` take chain 7 from
260 to 264 flops (section 6.3).

11.4 Reach
----------

Every standard cell must lie within 200 um of the nearest cluster centre.
On the coarse grid a cell is at most half the grid's diagonal, 146.6 um,
from a grid point, and the bound adds about 53 um for the points that
moved. These moved up to about 65 um, but out of SRAM rows and halos,
which hold no standard cells, so a moved point comes nearer to most of the
cells that it serves. A cluster's centre is the mean of its cells'
centres. The distances in the final layout of run signoff_release20 are
given in the following table, over the 94,662 standard cells that are
neither spares nor physical cells.

======== ======== ======== ======== ========
Median   90%      99%      99.9%    Max
======== ======== ======== ======== ========
74.0 um  112.2 um 136.3 um 149.6 um 167.5 um
======== ======== ======== ======== ========

The farthest cell is ``u_cmd.g_body[4].stored[56]`` at the west edge.

A change of ECO 1's size, 18 flops, 53 gates and 17 buffers, must find its
spares within 300 um of the 115 cells that ECO 1 added, which are listed
from the final DEFs of releases 1.1 and 1.2. Buffers are the buf_4 and
delay cells. The spares within 300 um in the same layout are given in the
following table. The centroid of ECO 1's cells lies at 504.4, 1059.0 um.

=================================== ===== ===== ======= ========
Within 300 um of                    Flops Gates Buffers Clusters
=================================== ===== ===== ======= ========
Needed for a change of ECO 1's size 18    53    17
Any cell of ECO 1                   104   673   104     52
The centroid of ECO 1's cells       33    223   34
=================================== ===== ===== ======= ========

The project's spare check (``make signoff-spares``) runs in the sign-off on
the final DEF. It fails unless all of the following hold:

- the counts by cell and by cluster and the names match the mix
- each tie drives only spare inputs of its own cluster, eight at most
- every gate input is on a tie of its level, and every gate output is open
- each flop's D is on a tie-low, and its CLK and RESET_B are on nets
  without a tie
- no spare lies in a macro or a blockage
- every standard cell lies within 200 um of a cluster centre, and the
  spares within 300 um of ECO 1's cells cover the needs above

The check was seen to fail on a copy of the DEF with one mux removed and on
one with a tie driving a functional pin.

From release 5.0 the check takes ECO 1's cells from the layout that it
checks, since the compact layout places the units elsewhere and the 3:2
layout was laid out again from synthesis in release 2.0. It finds the 22
registers of section 10.2 by their RTL names in the final DEF
(``doc/eco1_registers.txt``) and follows their data and scan inputs back
through combinational cells to the first register, port or macro pin. That
gives 89 cells on the 3:2 layout and 98 on the compact, under the 146 of
section 10.4, and the 300 um reach is measured from them. Within 300 um
of them the 3:2 layout has 68 flops, 453 gates and 68 buffers, the compact
80, 514 and 79.

11.5 Use in a Change
--------------------

A change that must keep the base layers builds its logic from the spares
nearest the loads, as given in the following table.

=========================== ===============================================
Need                        Spare cells
=========================== ===============================================
A new register              A flop, its D taken off the tie-low and joined
                            to the new logic, with clock, reset and scan
                            already connected
A register with an enable   A flop and a mux in front of it, with Q fed
                            back to one mux input and the enable on the
                            select
Logic                       nand, nor, inv, xor, aoi, oai, and, or
Hold on a new short path    dly in series with the path
A long wire or a fanout     buf
=========================== ===============================================

An input taken off a tie leaves the tie driving its other loads, and the
inputs that a change does not use stay tied. A spare flop is always on the
ungated tree and is cleared by its domain's reset, so a new register that
would sit under a clock gate in the RTL takes its enable through a mux. The
steps of such a change are given in the fme Netlist Change Steps, section
4, and the masks that it touches in the fme Integration Notes, section 9.

12. ECO 2: Temporal Layer
=========================

The header fields of section 2.4 were added to release 2.0 as a metal-only
change, which made release 2.1. From release 3.0 they are part of the
block's RTL, model, cases and testbench, and this section keeps the change
as it was made. Release 2.1 is rebuilt from its own tag (the fme Release
Notes).

12.1 Request
------------

Mode decision keeps its own lambda and thresholds for each temporal layer.
With release 2.0 it must keep a table of layers by tag to know the layer of
each result. Release 2.1 carries the layer, and whether residual prediction
was on, in the header of every result record. The camera chip's base masks
are made from release 2.0, so the change costs metal masks only: it is made
from release 2.0's spare cells, with no cell added, removed, moved or
resized, and routed on Metal1 to Metal4 alone.

12.2 Function
-------------

Four reserved bits of the result header get names, as given in the
following table. Partition beats, error records, every other bit and the
record order are those of release 2.0.

===== ======= ================================================================
Bits  Field   Value
===== ======= ================================================================
26:24 ``tid`` The temporal layer of the macroblock command, header bits 18:16,
              the layer that selected its lambda
27    ``rp``  The command's residual prediction flag, header bit 20
63:28         Reserved, 0
===== ======= ================================================================

An error record keeps bits 63:24 at 0. Release 2.0 drives header bits 27:24
as 0, so a receiver written for release 2.0 that ignores reserved bits is
unaffected. The fields are placed in the fme Interface Description, section
6.

12.3 Change by Unit
-------------------

The command slots hold ``rp`` already, and ``current.rp`` reaches the
engine. They do not hold ``tid``: the decoder copies only the lambda that
``tid`` selects. The command decoder (``fme_cmd``) therefore gives each of
the two slots a 3-bit ``tid`` register, loaded from ``header_tid`` when the
slot is allocated. A spare flop sits on the ungated tree and is cleared by
the core's synchronized reset, so the register takes that reset and a hold
mux rather than the slot's clock gate; the RTL describes what is built. The
engine (``fme_engine``) selects the current slot's ``tid`` and ``rp`` as it
selects the slot's other fields, and the result unit (``fme_result``) ORs
them into bits 27:24 of the header beat that enters the output buffer. The
registers of the change are listed in the following table.

====================================== ========== ===== =================================
Registers                              Unit       Count Change
====================================== ========== ===== =================================
``g_slot[s].tid[2:0]``                 fme_cmd    6     new, on spare flops
``u_result.out_entry1[27:24]``         fme_result 4     input cone
``u_result.res_data[27:24]``           fme_result 4     input cone
====================================== ========== ===== =================================

The RTL keeps four nets of the change under their names, so that synthesis
leaves them in place and the cones of section 12.4 end there: each slot's
load enable ``slot_load``, the selected ``current_tid`` and ``current_rp``,
and ``layer_base``, bits 27:24 of the beat without the new fields.

12.4 Method
-----------

The ECO starts from the final database that the unchanged sources of
release 2.0 build in the same checkout. The RTL, model, cases and testbench
changes are patches in ``eco/temporal_layer`` that ``make`` applies to a
copy, so ``rtl/`` stays equal to the lock. The patched RTL is synthesized
with the flow's script and libraries. The steps that follow are targets of
``eco/eco2.mk``.

The mapping step (``scripts/eco_spares.py``) simulates the release's final
netlist and the changed netlist together on 1,024 random values of their
common sources: input ports, registers paired by name and macro outputs.
A net of the changed netlist whose values equal those of a release net, or
their complement, keeps its function, and the cones of the change end there
(design review DR-27). Registers whose next state differs and registers
that only the changed netlist holds are the change: the 6 new and 8
changed registers of section 12.3, and nothing else. The new registers'
clock is ``clk`` straight from the port and their reset has the values of
the spare flops' reset, so they go onto spare flops whose clock, reset and
scan pins stay as they are (DR-22).

For each changed release register the step finds the release net whose
loads move to a new term, by substituting the changed netlist's values
into the release cone. For bit 24 that is the old beat bit, whose two
loads, ``out_entry1[24]``'s D and the output mux's input, move to the new
term. The old beat bits 25 to 27 have shapes on Via4 and above, so their
route must stay: one input of each one's driver (a nand3) takes a new term
instead, whose values are found where the driver's output depends on that
input. The new logic is split at the named nets of section 12.3, and each
term is built from one spare or a pair of spares of the cluster nearest to
the pins that it joins, with a Metal2 wire over a spare counting as 20 um
of distance. Every input joins the nearest copy of its signal (the net or
a buffered copy of it, in the polarity that the term needs) that has fewer
than eight loads and no shape on Via4 or above. A signal whose copies have
no room is built again from its own cone (slot 1's load enable), and one
that more inputs need than its copies can take is taken once by a spare
buf_4 (the header beat's start, for 7 inputs). The step reports each tap's
load count and stops when no copy has room (DR-25). It then simulates the
edited release netlist against the changed one at every register and
output, and writes the edits, the nets to route and the map of used spares
(``doc/eco2_spares.csv``).

The edit step clears dont_touch on the used spares and on the ties whose
nets change, rewires their pins and takes the wires off every touched net
but those that only gain pins. The route runs in a scratch session from the
edited DEF, in which every other net keeps its wires as fixed shapes, so
that the router moves nothing of the release. A net that only gains pins
(a tapped signal, or a used flop's output, which is its scan path) keeps
its wires: its new pins join a branch that ends on its nearest segment.
The change's nets are routed with Metal4 as the top layer, and their wires
are put into the edited DEF; a net with a shape on Via4 or above is never
touched (DR-24). Router violations on a used spare send the mapping to
other spares, up to eight rounds. The finish step reads the spliced DEF,
sets dont_touch again as the release had it (DR-23), cures antenna
violations with metal bridges on Metal1 to Metal4, since no diode can be
added, and writes the layout. Fill stays as the release placed it.

The spare check of section 11.4 reads the map (DR-26): a used spare must
be in the map with its cell and cluster, keep release 2.0's place, clock,
reset and scan nets, and have its output and inputs on driven nets; a
free spare keeps every rule of section 11.4, and the reach and the sizing
rule count free spares only. On the layout of run signoff_release21 every
cell lies within 167.5 um of a cluster, and the free spares within 300 um
of ECO 1's cells are 98 flops, 652 gates and 103 buffers.

12.5 Spares Used
----------------

The plan estimated 6 flops, 6 hold muxes, 3 slot selects and 4 and-or
terms. The cells that the map uses are given in the following table by
type, with the reasons for the difference.

===================== ========= ==== ==================================================
Cell                  Plan      Used Terms
===================== ========= ==== ==================================================
sg13g2_sdfrbpq_1      6         6    the slot ``tid`` registers
sg13g2_mux2_1         9         9    4 hold muxes, 3 ``tid`` selects, 1 ``rp`` select,
                                     1 half of bit 24's and-or term
sg13g2_nand2_1        \-        4    halves of bits 25 to 27's terms and of slot 0's
                                     hold mux of bit 2
sg13g2_o21ai_1        \-        4    the other halves of the same four terms
sg13g2_nor2_1         \-        3    half of bit 24's term, half of slot 1's hold mux
                                     of bit 2, slot 1's load enable
sg13g2_a21oi_1        \-        1    the other half of that hold mux
sg13g2_buf_4          \-        1    the header beat's start for 7 inputs
Total                 19        28
===================== ========= ==== ==================================================

The plan counted the and-or terms as single cells; no cluster holds an
and-or cell, so each is a pair. The release has no net with the ``rp`` of
the current slot, so it has its own select. ``header_tid[2]`` has room for
a load only on its inverted copy, so the two hold muxes of bit 2 are pairs.
The copies of slot 1's load enable have no room, so it is built again with
one nor from the inverted allocation pointer and the inverted allocation,
nets that the release holds.

12.6 ECO Targets
----------------

The change's own targets follow from the request: no cell added, removed,
moved or resized, and no route touched but the change's. The bound on the
nets routed again was set from the mapping step's own count, before the
first route, as given in the following table. The nets that lose a pin
are bit 24's old beat and the three driver inputs of bits 25 to 27. The
allowance is for a hold repair with spare delay cells, each of which makes
one new net and changes one more.

============================================================ =====
Nets routed again                                            Count
============================================================ =====
New nets, one on each used spare gate's output                  22
Release nets that gain a branch (taps, used flops' outputs)     18
Tie nets whose loads move                                       26
Release nets that lose a pin                                     4
Allowance for four spare delay cells                             8
Bound                                                           78
============================================================ =====

The targets are given in the following table, with the figures of run
signoff_release21.

========================== ==================================== ====================================
Target                     Limit                                Measured
========================== ==================================== ====================================
Cells added                0                                    0
Cells removed              0                                    0
Cells moved                0                                    0
Cells resized              0                                    0
Nets rerouted              78 at most                           70
Base layers                unchanged                            0 changes
Clock tree                 unchanged                            0 changes
Ports, pins, pin order     unchanged                            0 changes
Outline                    unchanged                            0 changes
Layers Via4 and above      unchanged                            0 changes
Masks changed              Metal1 to Metal4, Via1 to Via3       Metal1 to Metal4, Via1 to Via3
Throughput                 560 cycles a macroblock at most      485, as in release 2.0
Chains                     unchanged                            six of 2,291 flops, one of 2,290,
                                                                264 on chain 7
========================== ==================================== ====================================

Every limit and goal of release 2.0 holds as well (section 11 and the
sign-off's configuration).

12.7 Equivalence with Release 2.0
---------------------------------

The final netlist of the ECO was proved equal to that of release 2.0 with
``test_mode`` and ``scan_en`` held at 0 (``make eco2-equiv``). Both copies
lose every spare that the map does not name, with the scan path joined
around each removed spare flop, and the ECO's copy keeps the 28 used spares,
the six flops renamed to the registers that they stand for. The registers
are paired by name. The points left out are given in the following table;
the six new registers are free inputs, so the proof fails wherever a
compared point reads one.

==================================================== ===================================
Left out of the proof                                Reason
==================================================== ===================================
Ports ``res_data[27:24]``                            The new header fields
Registers ``res_data[27:24]``, ``out_entry1[27:24]`` Next state, input cones changed
Ports ``scan_out[7:0]``                              Scan shift test
==================================================== ===================================

The results are given in the following table.

============================================================ ============== ====
ECO netlist                                                  Result         Time
============================================================ ============== ====
Final netlist of run signoff_release21                       Equivalent     2 s
Same, an AND before ``res_data[61]`` made OR                 Not equivalent 3 s
Same, with a map that omits a used spare                     Refused        \-
============================================================ ============== ====

13. Power
=========

13.1 Target
-----------

Release 3.0 gives back a tenth of the block's power at the same function,
clock and throughput. The figure is the sign-off's power check on the
workload run (``test=workload``) at the typical corner (1.20 V, 25 C) in
the functional mode, with extracted parasitics and without glitches. The
targets of release 3.0 are given in the following table. The power and
throughput targets are goals of the block's sign-off configuration, and
scan shift power is checked by ``make signoff`` from the shift run's
report.

================================= ================== ==================
Figure                            Release 2.1        Release 3.0
================================= ================== ==================
Power, func, typ, workload        76.41 mW           68.7 mW at most
Throughput of the workload run    485 cycles per MB  485 at most
Power, scan shift at 25 MHz, typ  54.40 mW           54.40 mW at most
Data transition, every mode and   library's 2.507 ns 1.0 ns at most
corner
================================= ================== ==================

13.2 Breakdown of Release 2.1
-----------------------------

The power check was run on release 2.1's layout before any change (run
power_breakdown_21, 76.41 mW, equal to run power_corners_21). Its groups
are given in the following table.

=================== ========== =====
Group               Power (mW) Share
=================== ========== =====
Clock network       10.31      13.5%
Registers           30.34      39.7%
Combinational logic 23.48      30.7%
SRAM macros         12.28      16.1%
Leakage (in all)    0.02       0.0%
Total               76.41      100%
=================== ========== =====

``scripts/power_breakdown.py`` sums the check's instance table by unit
and by cell class (``make power-breakdown``). A flat-named cell takes the
unit of the named cells that it drives. The classes are given in the
following table, and every table of the run is in the generated
``doc/power_release21.rst``.

=========================== ======= ========== =====
Class                       Cells   Power (mW) Share
=========================== ======= ========== =====
Flops                       16,074  28.99      37.9%
SRAM macros                 7       12.28      16.1%
Logic                       59,566  14.32      18.7%
Clock buffers and inverters 3,081   10.00      13.1%
Repair and hold cells       15,659  9.16       12.0%
Spare cells (flops)         2,486   1.35       1.8%
Clock gates                 96      0.31       0.4%
Reset tree buffers          186     0.00       0.0%
=========================== ======= ========== =====

The units that take the most are given in the following table.

====================== ======= ========== =====
Unit                   Cells   Power (mW) Share
====================== ======= ========== =====
Interpolator           35,083  18.08      23.7%
SRAM macros            1,365   12.28      16.1%
Residual former        23,136  11.06      14.5%
Clock trees and resets 3,297   10.04      13.1%
SATD lanes (two)       9,199   8.68       11.4%
Feedthrough            677     3.88       5.1%
Aligner                1,572   3.49       4.6%
Cost and decision      7,963   2.45       3.2%
Window load            917     1.75       2.3%
Spare cell clusters    2,486   1.35       1.8%
Scheduler              2,692   1.29       1.7%
Command decoder        2,736   1.07       1.4%
Original load          927     0.84       1.1%
Others                 5,087   0.16       0.2%
====================== ======= ========== =====

A flop costs about 5.9 uW when its clock runs in every cycle (the spare
flops, 1.35 mW for 226, with no data activity), so the registers' power
follows the share of cycles in which their clocks run. Each window macro
costs about 3.0 mW. The check takes a macro's clock-pin energy (49.6 pJ a
read, 63.4 pJ a write) from the product of its enable duties, so fewer
enabled cycles and fewer reads both count.

13.3 Activity
-------------

The activity monitor (fme Testbench, section 11) was run on the workload
with release 2.1's RTL (``make monitor``). Its SRAM counts per macroblock
are given in the following table. Every write is a stored beat and every
enabled cycle reads or writes.

===================================== ====== ======= =======
Macro                                 Reads  Writes  Neither
===================================== ====== ======= =======
``u_win_a0`` to ``u_win_b1``, each    178    128     0
``u_org0`` and ``u_org1``, each       16     16      0
``u_bres``                            32     32      0
===================================== ====== ======= =======

Of the 16,080 registers of the synthesized RTL, 15,333 sit behind 96 clock
gates and 747 run in every cycle. An average cycle clocks 3,067 registers
(19%). The groups that the levers below act on are given in the following
table.

=========================================== ========= ===============
Gate or group                               Registers Share of cycles
=========================================== ========= ===============
``u_interp.u_line_gate`` (line buffer)      944       35.7%
``u_align.u_capture_gate`` (capture)        269       71.3%
``u_interp`` left, first and second half    1,002     24.6%
``u_org_load.u_entry0_gate``                65        96.6%
``u_sched.u_select_gate``                   37        93.6%
SATD lanes and former lanes                 1,088     68.9%
``u_cmd`` lambda table and enables          128       100% (ungated)
``u_sched`` centre and staged fields        79        100% (ungated)
``u_former`` row-ready                      16        100% (ungated)
Spare flops                                 226       100% (ungated)
=========================================== ========= ===============

The rows that the aligner reads are two cycles of two 64-bit words each,
of which the row keeps pixels ``rotate`` to ``rotate`` + 21 of 32, and a
narrow pass only the first 14. In the second read the word of pixels 24
to 31 is therefore never used by a narrow pass nor below ``rotate`` 3,
and that of pixels 16 to 23 not by a narrow pass below ``rotate`` 3, while
release 2.1 read both words of both macros of the set and captured all
four macros' outputs.

13.4 Levers and Estimates
-------------------------

Each lever's saving was estimated from the figures above before a layout
was changed, from the registers and the share of cycles that a gate takes
away (5.9 uW a register at full duty, plus its part of the tree) or the
macro accesses that it saves. The estimates are given in the following
table, and add up to 9.3 mW, which leaves 67.1 mW, below the target of
68.7 mW.

=============================================================== =========
Lever                                                           Estimate
=============================================================== =========
Data transition limit and ECO 2 in the RTL (new base)           0.5 mW
Aligner: each window set captured on its own gate               0.8 mW
Window macros: no read of a dropped word, capture by macro      2.3 mW
Registers gated on their writes (configuration, original entry
0, scheduler setup, row-ready)                                  1.9 mW
Interpolator: right columns and second half only in wide passes 1.75 mW
Load ports: header fields held while data beats flow            0.1 mW
Spare flops behind a clock gate per cluster                     1.7 mW
Power recovery of repair (cells sized down with slack to spare) 0.3 mW
Total                                                           9.3 mW
=============================================================== =========

The datapath lever of the plan, operands held by a gate enabled by the
stage before, was already in place: the SATD lanes' and the former's lane
gates open only with a valid operand (344 issues per macroblock), so it
saves nothing more. An operand hold by a D-input mux is never used, since
the kit has no enable flop and stages 5 and 9 have no slack for a mux.

13.5 Data Transition Limit
--------------------------

Every mode's constraints set a data transition limit of 1.0 ns, and the
sign-off configuration sets the same limit (``max_slew_ns``). The
libraries' delay tables have their last two points at 1.263 and 2.507 ns,
so above 1.263 ns a delay is taken from the last, widest step of the
table. A limit of 1.0 ns keeps every data arc inside the range below
1.263 ns with a fifth in hand. It is 16% of the core period of 6.25 ns
of release 4.0 (14% of 7.142 ns), and no data arc of the release layout
needs more.
Release 2.0 had 1,669 pins above 1.0 ns at the slow corner, the worst an
``sg13g2_o21ai_1`` at 1.80 ns on the critical path.

13.6 Results
------------

Each lever was tried on a layout of its own and kept only where the
sign-off's power figure showed its saving (``runs/power_levers.rst``).
The measured savings are given in the following table beside the
estimates of section 13.4.

=============================================================== ========= ==========
Lever                                                           Estimate  Measured
=============================================================== ========= ==========
Data transition limit and ECO 2 in the RTL (new base)           0.5 mW    0.46 mW
Aligner: each window set captured on its own gate               0.8 mW    0.82 mW
Window macros: no read of a dropped word, capture by macro      2.3 mW    2.81 mW
Registers gated on their writes                                 1.9 mW    1.81 mW
Interpolator: right columns and second half only in wide passes 1.75 mW   2.29 mW
Load ports: header fields held while data beats flow            0.1 mW    not kept
Spare flops behind a clock gate per cluster                     1.7 mW    1.68 mW
Power recovery of repair                                        0.3 mW    not kept
=============================================================== ========= ==========

The release layout draws 66.60 mW at the typical corner (run
power_corners_30), 9.81 mW or 12.8% less than release 2.1, and 54.06 mW
in scan shift. Its tables by unit and class are generated into
``doc/power_release30.rst``. The slew repair of the 1.0 ns limit added
1.74 mW of buffers, which the new base's figure already contains.

14. Speed Grade of 160 MHz
==========================

14.1 Target
-----------

Release 4.0 closes release 3.0's function at 6.25 ns (160 MHz) on the same
outline and pins, for a derivative of the camera chip with a 1080p40
traffic mode. 1080p40 is 8,160 macroblocks a frame and 326,400 a second,
so at 160 MHz the block may take 490 cycles a macroblock. The same layout
serves the 140 MHz parts of the present chip. The targets of release 4.0
are given in the following table, at the slow corner for setup and the
fast corner for hold unless named.

============================== ======================== ==========================
Figure                         Release 3.0              Release 4.0
============================== ======================== ==========================
``clk`` period in ``func``     7.142 ns                 6.25 ns at most
Uncertainty, derates           0.21 / 0.05 ns, 5%       unchanged
Setup and hold, 3 modes,       +0.480 / +0.047 ns       at least 0 at 6.25 ns;
3 corners                                               shift and capture at 40 ns
Throughput, workload run       485 cycles per MB        490 at most
Read-to-cost latency           10 cycles required; 37   unchanged (missed for
                               with two lanes and 25    queued blocks, section
                               with three for a queued  5.2)
                               block; compare-and-
                               update in 1 cycle
Power, func, typ, workload     66.60 mW at 140 MHz      78.5 mW at most at 160 MHz
Power of the same layout at    66.60 mW                 68.7 mW at most
140 MHz, typ
Scan shift power, typ          54.06 mW                 54.40 mW at most
Port budgets                   win 3.9, org/res 3.2,    unchanged in ns
                               cmd 2.9, ft 5.0 ns
============================== ======================== ==========================

78.5 mW is release 3.0's target of 68.7 mW at the same energy a cycle
(68.7 x 160 / 140). The port budgets stay in ns, since the wires outside
the block do not get faster with its clock. The data transition limit, the
clock-path slew, skew and insertion targets, the outline, the die area
goal, the pins, the static drop, scan, the spare grid and TopMetal2 keep
release 3.0's values. The specification's limit on the core clock is the
longest period that the functional constraints may give (7.142 ns), so
the 6.25 ns clock is held by the design's clock target and a period goal
in the block's sign-off configuration, and the 140 MHz figures come from
the sign-off's slack and power checks on the same layout with the core
clock at 7.142 ns (``make signoff``, step ``signoff-grade``).

14.2 Timing Profile of Release 3.0
----------------------------------

Release 3.0's routed layout was timed with the core clock at 6.25 ns by
the sign-off's slack check (run profile_625), and the endpoints were
sorted by unit and pipeline stage of section 5.2 with ``make
timing-profile`` on the sign-off's extracted parasitics of the slow
corner. The sign-off found the setup of 298 of 32,705 endpoints missed, by
0.412 ns at worst and 29.67 ns in all. Every other mode and corner, hold
included, passed. The failing endpoints are counted by stage in the
following table (the profile's own count, 295 endpoints, leaves out the
SRAM clock pins).

============================================== ========= ======= ==========
Stage (unit)                                   Endpoints Failing Worst (ns)
============================================== ========= ======= ==========
0 Read issue (``fme_sched``)                   561       7       -0.040
0 Inputs of the SRAMs                          485       0       +0.575
1 Capture beside the window SRAMs              509       0       +0.232
1 Capture beside the original and residual     290       0       +0.311
SRAMs
2-3 Vertical six-tap (``fme_interp``)          2,699     57      -0.294
3-4 Horizontal b and j filters                 1,310     114     -0.239
5 Clip, lattice lines, phase buffer write      9,641     0       +0.253
6 Candidate select, residual (``fme_former``)  7,430     75      -0.412
6 Bilinear average (``fme_bilin``)             288       15      -0.160
7 Hadamard rows                                772       0       +0.405
8 Hadamard columns                             899       9       -0.118
9 Absolute sum                                 74        5       -0.137
10 Partition accumulation                      1,096     0       +0.022
10-11 Cost pipeline (vector, difference, rate) 1,169     13      -0.127
11 Compare-and-update                          579       0       +0.327
Interfaces, resets and output ports            4,288     0       +0.049
============================================== ========= ======= ==========

The slack of the 32,740 endpoints is spread as follows: 1 below -0.4 ns, 2
from -0.4 to -0.3 ns, 20 from -0.3 to -0.2 ns, 110 from -0.2 to -0.1 ns,
162 from -0.1 to 0, 180 from 0 to +0.1 ns, 222 from +0.1 to +0.2 ns and
31,043 above +0.2 ns. The worst paths of the failing stages are given in
the following table. Depth counts the cells of the data path, and the
data path is the clock-to-output of the first register and the cells and
wires after it.

========================= ==================================== ======= ===== =========== =========
Stage                     Worst path                           Slack   Depth Cells (ns)  Wires (ns)
========================= ==================================== ======= ===== =========== =========
6 residual                ``select_second_y`` to a lane's      -0.412  40    5.89        0.10
                          ``lane_residual``
2-3 vertical six-tap      ``vertical_valid`` to ``left_sum``   -0.294  29    5.64        0.05
3-4 horizontal filters    ``second_half`` to ``centre_second`` -0.239  38    5.75        0.08
9 absolute sum            ``column_magnitude`` to ``satd``     -0.137  26    5.59        0.02
10-11 cost pipeline       ``pointer`` to ``difference_y``      -0.127  37    5.69        0.05
8 Hadamard columns        ``row_transform`` to                 -0.118  23    5.72        0.04
                          ``column_magnitude``
0 read issue              ``pass_index`` to ``centre``         -0.040  32    5.64        0.04
========================= ==================================== ======= ===== =========== =========

Every failing path is logic, 23 to 40 cells deep with at most 0.13 ns of
wire, and starts at a control register (the scheduler's block select, the
interpolator's ``vertical_valid`` and ``second_half``, the scheduler's
``pointer``) or a Hadamard register. None runs across the die. The read
paths have between +0.232 and +0.346 ns and the paths into the SRAMs
+0.575 ns or more, so the read is not what limits 6.25 ns, and the read
budget of about 0.25 to 0.30 ns for the wire from the macro pin holds with
the capture registers fenced at the pins (section 8.2), where the wire
takes at most 0.01 ns. The full tables are kept in
``runs/timing_profile.rst``.

14.3 Levers and Estimates
-------------------------

Release 3.0's layout was sized for 7.142 ns, so the repair stopped once
every path had its 0.05 ns margin at that period, and the paths above were
left 0.4 to 0.9 ns inside the old period with small cells. The levers and
the gain that the profile gives each are listed in the following table,
in the order of their cost. The area room is the 25,000 um2 of synthesized
area that the outline leaves at 48% (about 390 scan flops), and the shift
power room the 0.34 mW under 54.40 mW (about 225 scan flops at about
1.5 uW each).

=============================================== ================================ ============================
Lever                                           Estimate from the profile        Cost against the room
=============================================== ================================ ============================
Layout sized at 6.25 ns (the clock in every     every failing path, -0.41 ns at  no register, no synthesized
stage's repair)                                 worst, met with about 0.1 ns:    area; about 0.5% more cell
                                                the repair gains 0.5 to 0.8 ns   area after placement and
                                                on 23 to 40 cells of small       1 to 2 mW at 160 MHz
                                                gates                            (about 0.1 mW in shift)
Setup margin in the repair (0.15 ns at the      0.1 ns more at the worst paths   about 0.5 mW, no register
tree, 0.10 ns at global route)
SRAM clock advance within 0.3 to 0.7 ns         none on the worst path; read     none
                                                and input slack both positive
Capture registers at the SRAM pins              none; already fenced, wire       none
                                                0.01 ns
Scheduler's block select decoded a cycle early  0.3 to 0.4 ns on stage 6         about 40 flops, 2,500 um2
``second_half`` duplicated by interpolator half 0.1 to 0.2 ns on stages 3-4      about 8 flops, 500 um2
Cost unit's predictor selected a cycle early    0.1 to 0.2 ns on stages 10-11    about 34 flops, 2,100 um2
(DR-36)
Carry-save filter sums                          0.1 to 0.2 ns on stages 2-4      none
=============================================== ================================ ============================

The first lever alone was estimated to reach 6.25 ns, since no failing
path needs more than 0.41 ns and none is bound by wire, and the RTL
levers were kept in hand in case it did not. The layout sized at 6.25 ns
was built beside the profile's reading (run lever_clock), so its result
was not predicted without knowing it.

14.4 Results
------------

Each lever was tried on a layout of its own and judged at global route
and by the sign-off's slack, electrical and power checks
(``runs/speed_grade_levers.rst``). The layout built with the 6.25 ns clock
met every path, 0.1 ns above the profile's worst miss of 0.41 ns, and the
RTL levers were not needed. The layout tool's default setup repair ends
by sizing every cell together, which put 0.5 mW of remapped and
rebuffered logic into the interpolator and the former, where it toggles
while scan shifts, and took scan shift power to 54.55 mW. Setup repair in
small timed steps brought it to 54.12 mW. The designed trees of
``scan_en`` and ``test_mode`` hold every sink within 0.27 ns at the slow
corner, where repair had built chains 23 and 10 cells deep and left a
clock gate's ``SCE`` at 0.993 ns. The release layout's figures are given
in the following table beside release 3.0's.

============================== ======================== ========================
Figure                         Release 3.0              Release 4.0
============================== ======================== ========================
Setup, ``func``, slow          +0.480 ns at 7.142 ns    +0.067 ns at 6.25 ns
Hold, every mode, fast         +0.047 ns                +0.061 ns
Setup at 7.142 ns, slow        +0.480 ns                +0.959 ns
Worst stage at 6.25 ns         -0.412 ns (residual)     +0.067 ns (residual)
SRAM read, worst               +0.232 ns at 6.25 ns     +0.222 ns
Power, typ, 160 MHz            \-                       76.24 mW
Power, typ, 140 MHz            66.60 mW                 67.29 mW
Scan shift power, typ          54.06 mW                 54.25 mW
Synthesized cells, registers   78,492, 16,086 flops     78,492, 16,086 flops
Cell area                      1,819,201 um2             1,854,442 um2
Worst data transition, slow    0.993 ns                 0.791 ns
============================== ======================== ========================

No register was added, so the area and shift power rooms of section 14.3
were spent by the layout alone: 35,241 um2 more cell area after
placement and repair, and 0.19 mW of scan shift power. The worst path at
6.25 ns runs from the scheduler's block select into a lane's residual in
the former, 25 cells deep (40 in release 3.0), the path that the profile
put first.

15. Compact Outline
===================

15.1 Target
-----------

The 1080p40 chip places the encoder beside a second image pipe, and its
floorplan gives this block a slot of exactly 2,222.40 x 1,666.98 um (4:3,
3,704,696 um2, 12.7% less than the 3:2 outline's 4,244,544 um2). Release
5.0 adds a second layout of the same synthesized netlist for that slot,
``fme_compact``, beside the unchanged 3:2 layout ``fme``. The 3:2 layout
alone carries this specification's outline (3:2 at 48% starting
utilization). The compact outline is the slot's own target and is
reported beside it. A chip uses one of the two view sets, and both carry
the cell name ``fme``. Every other target of release 4.0 holds for the
compact layout (section 14.1), and the lock's limits hold both layouts.

15.2 Outline
------------

The slot was drawn for 55% starting utilization of the synthesized area
with the seven macros (1,977,600 um2). With the 3:2 layout's margins of
12.00 um across and 15.12 um up, 4,580 sites by 433 rows give a core of
2,198.40 x 1,636.74 um (3,598,211 um2) at 54.96%. The floorplan check read
55.10% on the compact floorplan, where tie cells already stand. The 70%
limit on final utilization sets the 55%. Release 4.0 added about
485,400 um2 after synthesis, which is 13.5 points of the compact core, so
the compact starts with about 1.5 points in hand. The outline is fixed: a
miss of the 70% limit is met by cells, never by the die, which the
compact's pin and outline table holds.

15.3 Regions
------------

The rows keep the order and heights of section 7 (row A 118.78 um, channel
100 um, row B 118.78 um, original row 118.78 um, north strip 100 um), so
the datapath band is 1,080.40 um tall (1,095.52 um in the 3:2 layout). The
width shrinks: the spine between the west and east macros is 629.12 um
wide after the east macros snap to the sites (930.08 um). The macros stay
flush west and east with the same orientations and halo, ``u_bres`` at the
east end of the band, and the capture fences, the channel mouths' soft
blockages and the feedthrough fences at a third of the width from each
edge are kept. The rows left after the halos fall to about 2,779,000 um2,
so global placement starts at 57.7% of them (48.4% in the 3:2 layout).
The placement density is 0.80 in place of 0.60, since at 0.60 the placer
spread cells into the window channel, the north strip and the die's
margin, global routing overflowed and repair moved channel cells across
row B (``runs/compact_layout.rst``).

15.4 Pins
---------

Each edge keeps release 1.2's pin order, layers, pitch and sizes, placed
by the same rules: ``clk`` at the centre of the north edge, the load row
centred on the south edge and the feedthrough rows centred on the north
strip on the west and east edges. The north and south rows therefore move
by half the width difference (150.48 um, within a track) and the west and
east rows by the height difference (15.12 um). The TopMetal1 supply pins
come from the grid stage (58 shapes against 66). The compact pin and
outline table is ``signoff/fme_compact_pins.csv``, and the integration
notes give it in full.

15.5 Results
------------

The compact layout took ten attempts, each judged at placement and global
route (``runs/compact_layout.rst``). Its settings over the 3:2 layout's
are the die, the utilization target and ratio, a placement density of
0.80 and a setup margin of 0.05 ns in the ECO stage, and its spare
control areas come from its own placement (109 clusters). The ECO stage
also moves spare cells that legalizing left in a channel mouth out of it.
In both layouts the ECO stage also holds the clock-path slew within the
constraints' 0.20 ns at the sign-off's slow corner: it keeps each sized-up
clock tree driver in place, takes the farthest loads over 0.18 ns off each
16x clock hub of the SRAM branch with a 16x twin or repeater beside the
hub, and, where the routed extraction misses the layout's setup aim, runs
a second repair round, which the compact layout needs
(``runs/clock_slew.rst``). The figures are given in the following table
beside the 3:2 layout's (``runs/signoff_slew.rst``).

============================== ======================== ========================
Figure                         3:2 layout               Compact layout
============================== ======================== ========================
Die                            2,523.36 x 1,682.10 um   2,222.40 x 1,666.98 um
Utilization at the floorplan   47.90%                   55.10%
Final utilization              59.7%                    67.8%
Cell area                      1,854,525 um2            1,832,141 um2
Routed wire length             6.91 mm                  6.22 mm
Setup, ``func``, slow, 6.25 ns +0.067 ns                +0.022 ns
Setup at 7.142 ns, slow        +0.959 ns                +0.914 ns
Hold, every mode, fast         +0.071 ns                +0.068 ns
Power, typ, 160 MHz            76.30 mW                 74.65 mW
Power, typ, 140 MHz            67.34 mW                 65.86 mW
Scan shift power, typ          54.26 mW                 53.65 mW
Worst data transition, slow    0.791 ns                 0.821 ns
Worst clock-path slew, slow    0.179 ns                 0.185 ns
Spare clusters and cells       113, 2,486               109, 2,398
============================== ======================== ========================

Both layouts passed the whole sign-off (runs signoff_slew_fme and
signoff_slew_compact_b). Both are limited by the same path, from the
scheduler's block select into a lane's residual in the former. The
compact's shorter wires save 1.65 mW at 160 MHz, and its denser band takes
margin from the long datapath stages.
