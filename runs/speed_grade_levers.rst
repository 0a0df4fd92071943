..
   ===========================================================================
   speed_grade_levers.rst
   Timing profile and levers of the 160 MHz grade
   ===========================================================================

==================================
Run: Levers of the 160 MHz Grade
==================================

1. Profile
==========

Release 3.0's routed layout (commit 4beae66) was timed with the core clock
at 6.25 ns by the sign-off's slack check with its own output folder (run
profile_625, ``signoff run signoff/fme.toml --only slack,sdc -D
build=...``, the constraints of commit 20c3afb). Setup at the slow corner
failed and every other item passed, the sdc check's clock target of
6.25 ns included:

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 352 s
         fail setup/func/slow_1p08V_125C: -0.41214 ns (at least 0),
         u_engine.u_sched.select_second_y[0]$_DFF_P_/Q to
         u_engine.u_former.g_lane[0].lane_residual[79]$_DFF_P_/D;
         298 of 32705 endpoints miss, by 29.67 ns in all
   PASS  sdc          33 of 33 items passed, 906 s

``make timing-profile`` read the same layout with the sign-off's slow
extraction (worst -0.412 ns, 295 failing endpoints without the SRAM clock
pins). Its tables are in ``runs/timing_profile.rst`` and the summary in the
specification, section 14.2. Every failing path is logic 23 to 40 cells
deep, with 0.02 to 0.13 ns of wire, and the SRAM reads kept +0.232 ns or
more.

2. Trials
=========

Each trial was built on the commit that ``runs/runs.csv`` names, with its
change in the working tree, from the synthesized netlist of release 3.0 (the
synthesis keeps its 7.142 ns setting and gave the same netlist byte for
byte) to the final layout in a folder of its own, with the slow and fast
corners, scan flops, clock gates, derates and uncertainty in every stage.
Each was judged at global route and then by the sign-off's slack and
electrical checks (``--only slack,electrical``) and, where the timing
passed, by its power checks. Trial layouts routed with up to two gcells
over capacity allowed (``ROUTE_OVERFLOW_ALLOWED``). Only lever40_clock had
one, a TopMetal1 edge over ``u_bres`` (2,246 to 2,254 um, 900 to 914 um)
one track over its adjusted capacity with free tracks left, which the
router cleared. The figures are given in the following table. Setup and
hold are the sign-off's worst at the slow and fast corners, and power is
the sign-off's power check at the typical corner, in the functional mode
at 160 MHz and in scan shift.

================== ============================= ======== ====== ====== ===== ===== ========
Run                Change against the row named  GRT (ns) Setup  Hold   Power Shift Area
                                                 repaired (ns)   (ns)   (mW)  (mW)  (um2)
================== ============================= ======== ====== ====== ===== ===== ========
signoff_release30  release 3.0 at 7.142 ns       \-       +0.480 +0.047 66.60 54.06 2,427,773
profile_625        release 3.0's layout timed at \-       -0.412 +0.047 \-    \-    2,427,773
                   6.25 ns
lever40_clock      the flow at 6.25 ns           +0.169   +0.097 +0.056 77.40 54.55 2,473,555
lever40_advance    lever40_clock, SRAM advance   +0.169   \-     \-     \-    \-    2,473,555
                   aimed at 0.6 ns
lever40_margin     lever40_clock, setup margin   +0.282   +0.139 +0.039 77.80 \-    \-       
                   0.15/0.10/0.05 ns
lever40_recover    lever40_clock, power recovery +0.168   +0.154 +0.059 \-    54.60 2,474,366
                   after the tree
lever40_skip_remap lever40_clock, no logic       +0.108   \-     \-     \-    54.81 2,485,213
                   rebuilt in setup repair
lever40_few_cells  lever40_clock, setup repair   +0.136   +0.033 +0.045 \-    54.12 2,461,430
                   in small timed steps
lever40_trees      lever40_clock, scan enable    \-       +0.042 +0.028 \-    \-    \-
                   trees
candidate40        lever40_few_cells and         +0.136   +0.067 +0.061 76.24 54.25 2,463,014
                   lever40_trees, a760531
================== ============================= ======== ====== ====== ===== ===== ========

Area is the cell and macro area of the ECO stage's database. The runs
lever40_recover, lever40_few_cells and lever40_trees without the trees of
``scan_en`` and ``test_mode`` failed the sign-off's electrical check on the
``SCE`` pins of clock gates on ``test_mode`` (7 pins at 1.028 ns and
8 pins at up to 1.447 ns, against 1.0 ns). The tree record is
``runs/scan_enable_tree.rst``.

3. Judgement
============

Kept:

- The flow at 6.25 ns (lever40_clock). With the clock in every stage's
  repair, the 298 failing endpoints met with +0.097 ns at the sign-off, as
  the profile's estimate of 0.5 to 0.8 ns from sizing expected, for 1.9%
  more cell area and 1.29 mW more than release 3.0's 66.60 mW scaled to
  160 MHz (76.11 mW). Scan shift power rose to 54.55 mW, above its bound of
  54.40 mW: remapped and rebuffered logic in the interpolator (+0.33 mW)
  and the former (+0.20 mW) toggles while scan shifts.
- Setup repair in small timed steps (lever40_few_cells, ``SETUP_HOOK``).
  The layout tool's default repair ends by sizing every cell together,
  also on paths that met, and that sizing was the shift power above. In
  small steps scan shift fell to 54.12 mW, at the cost of setup margin
  (+0.033 ns).
- The designed trees of ``scan_en`` and ``test_mode`` (lever40_trees),
  for the review's margin at the sinks (worst sink 0.231 and 0.253 ns), and
  because without them the generic repair left ``test_mode`` over the
  1.0 ns limit on three of the trials.

Not kept:

- The SRAM clock advance aimed at 0.6 ns. The delay cell in front of the
  SRAM branch moves it by 0.33 ns (0.826 to 0.499 ns ahead), so an aim of
  0.5 or 0.6 ns gives the same tree, and the trial was stopped at global
  route with the same database. The profile gives no reason to move it:
  the read kept +0.232 ns at 6.25 ns on release 3.0's layout and the
  paths into the SRAMs +0.575 ns, neither near the worst path.
- The setup margin (lever40_margin): +0.042 ns for 0.40 mW more at 160 MHz,
  with scan shift power already over its bound.
- Power recovery after the tree (lever40_recover) and setup repair without
  rebuilt logic (lever40_skip_remap): scan shift power 54.60 and 54.81 mW.
- Capture registers placed at the SRAM pins: already fenced there since
  release 1.0, with at most 0.01 ns of wire.
- The RTL levers (control a cycle ahead, stage balance, carry-save sums):
  not tried, since the layout met 6.25 ns without them and each would add
  registers against the shift power room (section 14.3 of the
  specification gives their estimates).

The candidate (commit a760531, run candidate40) met setup by +0.067 ns
and hold by +0.061 ns at the sign-off, passed the electrical check, drew
76.24 mW at 160 MHz and 54.25 mW in scan shift. Its global route had no
gcell over capacity.

No two trials were built from the same inputs, so the trials give no
spread between runs. The differences of about 0.05 ns of setup and 0.05 mW
between trials of one commit are those of the two pairs of runs in the
following table, and in each pair the second run carried a change of its
own. The synthesized netlist is equal byte for byte in every build folder,
and every trial's sign-off report lists the same digests of the three
constraint files.

================== ========== ========== ====================================
Run                Setup (ns) Shift (mW) Change against the run above
================== ========== ========== ====================================
lever40_clock      +0.097     54.552     \-
lever40_recover    +0.154     54.598     power recovery after the tree, which
                                         removed 2,559 buffers and resized
                                         12,330 cells
se_signoff_first   +0.051     \-         first draft of the tree script
se_signoff_second  +0.108     \-         second draft (Run: Scan Enable
                                         Trees, section 4)
================== ========== ========== ====================================

The clock tree stage of lever40_recover started from the placed database
of lever40_clock, which is equal byte for byte in both build folders, and
its log gives the same figures as that of lever40_clock up to the recovery
step, although it ran on 4 threads against 6. Where the inputs were equal,
the layouts were equal byte for byte, also at different thread counts, as
the following table shows. Release 3.0 was compared between the project
folder, whose ECO and final stages ran on 4 threads, and a second build in
a folder of its own on 8 threads.

=================== ====================================== ===========
Stage               Runs with equal DEFs                   Threads
=================== ====================================== ===========
Global placement    release 3.0, lever40_clock,            8, 6, 4, 8
                    lever40_trees, candidate40
Detailed placement  lever40_trees, candidate40             4, 8
Route               release 3.0, its second build          8, 8
ECO and final       release 3.0, its second build          4, 8
Every stage         candidate40, release_check_40          8, 8
=================== ====================================== ===========

A trial's figures are therefore exact for its own layout. A change before
the clock tree still moves the worst setup by tens of ps, as the three
tree drafts (+0.051, +0.108 and +0.042 ns) show, so the margins of the
small steps (+0.033 ns) and of the trees (+0.042 ns) are not added. The
candidate's +0.067 ns is measured on its own layout.

4. Unchecked
============

The trials were not taken through DRC, LVS, equivalence or the own checks.
The release's sign-off does that (Run: Release 4.0 Sign-off). Each trial
was built once in its final form, with its change in the working tree, and
the run table names only the commit. The build folders and logs of
lever40_advance, lever40_margin, lever40_skip_remap and lever40_few_cells
were not kept, so their thread counts and inputs could not be read and
their figures stand as recorded. The route stage was compared at 8 threads
only, so it was not shown to repeat at another thread count.

Every trial's layout stages must run with the thread count pinned, and at
the flow's default of 8 threads (``LAYOUT_THREADS`` in ``tools/tools.mk``)
where the trial is compared stage by stage with a release build. The
trials of this record ran with the thread counts in the following table,
read from the layout logs of each build.

================== ============== ==========================================
Run                Built as       Threads of the layout stages
================== ============== ==========================================
lever40_clock      t625           6 at every stage
lever40_advance    not kept       not known
lever40_margin     not kept       not known
lever40_recover    t_r            6 up to placement (those of lever40_clock),
                                  4 from the clock tree on
lever40_skip_remap not kept       not known
lever40_few_cells  not kept       not known
lever40_trees      scan_tree      4 at every stage, also in the two drafts
candidate40        project folder 8 at every stage
================== ============== ==========================================
