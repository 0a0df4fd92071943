..
   ===========================================================================
   eco1_first.rst
   ECO 1 on the routed release 1.1 database
   ===========================================================================

===============================
Run: ECO 1, Seed Source
===============================

1. Setup
========

ECO 1 names bits 59 and 60 of the partition beat (fme Specification,
section 10). Its start is the final database of release 1.1, which ``make``
builds from the locked RTL and the release's scripts; the start DEF is
byte-identical to that of run signoff_release11. The RTL patch was
synthesized with the release's script and libraries in 6 s, and gave
16,074 flops against 16,056. The ECO steps ran on eight threads, each
saving a database (``make eco1-gds``), in about a minute together on a
quiet machine.

2. Result
=========

The sign-off's frozen check counts what changed against release 1.1. The
table gives each figure with the specification's bound.

======================== ======= ========= ===========================================
Figure                   Bound   Measured  Made of
======================== ======= ========= ===========================================
Cells added              146     115       53 copied gates, 18 flops, 18 tie cells,
                                           9 clock leaf buffers, 17 fanout buffers
Cells removed            4       2         the AND gates ``_073542_``, ``_073543_``
Cells resized            none    0
Cells moved              0       0
Nets rerouted            407     219
Hold buffers             none    0         the repair found no hold miss
======================== ======= ========= ===========================================

The seven core chains came out at 2,260 and six times 2,259 flops, and the
fabric chain kept its 260. Only chains 3 and 4 pass through the cost
unit, and they had room for five new flops, with hops of 4 to 7 um. The
quotas sent the other 13 to chains that run elsewhere, with hops of 114 to
770 um to flops of the scheduler, command unit, former, interpolator,
aligner and window load. Shift runs at 25 MHz, so these hops cost no
timing, only wire.
Seventeen of the new flops hang on nine new leaf buffers, one below each
clock gate that clocks new flops, at the depth of the gate's other leaves.
Only ``vector_base`` found a leaf with room within 60 um.

The repair buffered 16 nets over the fanout limit of eight (17 buffers),
all of them nets of release 1.1 that gained a load: the scan enable nets
of the chain flops ahead of which a new flop went, and the outputs of
``part_index``, ``record_active`` and ``out_valid`` in the result unit.
Setup and hold needed nothing.

.. code-block:: text

   eco edit: 53 gates copied
   eco edit: 18 new registers, 4 registers with a new input
   eco edit: 2 cells removed
   eco scan: new flops per core chain: 3 2 2 2 3 3 3
   [INFO RSZ-0038] Inserted 17 buffers in 16 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   router violations 0, antenna violations 0

3. New Paths
============

The worst new paths in the layout tool's timing after the route step run
from the result unit's partition index, through the copied select of the
five partitions' bits, to the output registers of bits 59 and 60.

.. code-block:: text

   u_result.res_data[60]$_DFF_P_/D      8.592    6.889    1.702 (MET)
   u_result.res_data[59]$_DFF_P_/D      8.596    6.705    1.891 (MET)
   u_result.out_entry1[60]$_DFF_P_/D    8.330    5.611    2.720 (MET)
   u_result.out_entry1[59]$_DFF_P_/D    8.334    5.490    2.845 (MET)
   u_engine.u_cost.g_best[3].stored_qp$_DFF_P_/SCD  8.246  3.550  4.697 (MET)

The copied select sits on a line from the cost unit to the result unit,
about 900 um apart, as the picture of the changed area shows
(``doc/images/eco1_area.png``, drawn by ``make eco1-picture``).

.. image:: ../doc/images/eco1_area.png
   :width: 600
   :alt: Cells and nets that ECO 1 added, over the cells of release 1.1

4. Timing and Power
===================

The whole sign-off of this layout (run signoff_release12) gives the slack
of each mode and corner beside release 1.1's. No new path is the worst of
any mode or corner, and every worst slack moved by 1 ps at most.

======== ================= ==================== ==================
Mode     Corner            Setup (ns)           Hold (ns)
======== ================= ==================== ==================
func     slow_1p08V_125C   +0.335 to +0.335     +0.202 to +0.202
func     fast_1p32V_m40C   +2.145 to +2.144     +0.041 to +0.041
shift    slow_1p08V_125C   +13.827 to +13.827   +0.202 to +0.202
shift    fast_1p32V_m40C   +15.247 to +15.247   +0.041 to +0.041
capture  slow_1p08V_125C   +7.593 to +7.592     +0.202 to +0.202
capture  fast_1p32V_m40C   +9.103 to +9.102     +0.041 to +0.041
======== ================= ==================== ==================

The sign-off's power on the workload rose by 0.03 mW at each corner, and
that of scan shift by 0.09 mW (runs power_corners_12 and shift_power_12).

================================ ============= =============
Power                            Release 1.1   Release 1.2
================================ ============= =============
slow_1p08V_125C, workload        60.29 mW      60.32 mW
typ_1p20V_25C, workload          71.71 mW      71.74 mW
fast_1p32V_m40C, workload        88.28 mW      88.31 mW
typ_1p20V_25C, scan shift        53.59 mW      53.68 mW
================================ ============= =============

5. Attempts That Failed
=======================

The first placement took out fill only within 12 by 8 um of each new
cell. Ten flops aimed at one spot, and the legalizer moved some of them up
to 556 um. A window of 30 by 20 um kept every move under 82 um. The chain
tracing in the same run stopped at inverter pairs that timing repair had
put on scan paths, and counted a chain of 22 flops. It now follows
inverters by their parity.

The first complete layout (run eco1_unrouted) failed the sign-off's
parasitics check on 51 nets. The new nets, made in the edit and place
steps, had no wire to destroy, so the router's incremental session never
took them up and left them unrouted. One pin of each touched net is now
joined to it again inside the session.

The second (run eco1_brackets) still left the same 51 nets unannotated.
The new flops had been created with plain brackets in their names
(``g_best[0].stored_bs``), which the timer reads as bus bits. The edit
step now escapes them as the release's registers have them. In that run
the sign-off read a hold slack of 0.025 ns on a new scan hop that had no
wire delay. A try that put delay cells on the new scan hops for it was
dropped, because the figure came from the missing parasitics.
