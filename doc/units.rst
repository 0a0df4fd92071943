..
   ===========================================================================
   units.rst
   Unit boundaries and memory maps of the fme block
   ===========================================================================

======================
fme Units and Memories
======================

1. Partition of the RTL
=======================

The top module ``fme`` instantiates the port units, the seven SRAM wrappers,
the reset synchronizers and ``fme_engine``, which holds the refinement
datapath (``fme_sched``, ``fme_align``, ``fme_interp``, ``fme_bilin``,
``fme_former``, ``fme_satd_lane``, ``fme_cost``). Types shared across the
boundary are in ``fme_pkg``.

================= ==========================================================
Module            Job
================= ==========================================================
fme_cmd           Packet decoder, configuration, two command slots, slot
                  failure and release, error requests for command faults
fme_win_load      Window port: header matching, writes into the idle set,
                  SRAM port mux for the four window macros
fme_org_load      Original port: header matching, writes into u_org0, u_org1
                  and u_bres in cycles that the engine does not read them
fme_result        Result and error records on ``res_*``
fme_feedthrough   Two ``fab_clk`` stages of the fabric bus
fme_engine        Refinement of one macroblock at a time
================= ==========================================================

2. Slots
========

Macroblock commands take slot 0 and slot 1 alternately, so the older of two
valid slots is the one that was allocated first, and slots are refined in
allocation order. Slot s uses window set s (A for 0, B for 1) and the slot s
regions of the original and residual macros.

3. Engine boundary
==================

``fme_engine`` has these ports besides ``clk``, the synchronized core reset
and ``test_mode``.

===================== ===== ===============================================
Signal                Dir   Meaning
===================== ===== ===============================================
slot                  in    ``slot_t [1:0]``, the two command slots
slot_ready[1:0]       in    Command valid, both loads complete and good
slot_org_ready[1:0]   in    Original load of the slot complete and good
slot_release[1:0]     in    Slot freed this cycle (done or failed)
win_rd_en             out   Window read of set ``win_rd_set``
win_rd_set            out   Window set of the read
win_rd_bank[1:0]      out   Banks of the read whose word the row keeps
win_rd_addr0, _addr1  out   Word address in bank 0 and bank 1
win_a0_dout ... b1    in    Read data of the four window macros
org_rd_en[1:0]        out   Read of u_org0, u_org1
org_rd_addr0, _addr1  out   Word address in u_org0, u_org1
org0_dout, org1_dout  in    Read data
bres_rd_en            out   Read slot of u_bres, which holds off the load
bres_rd_keep          out   The read slot reads, for residual prediction
bres_rd_addr          out   Word address in u_bres
bres_dout             in    Read data
result_valid          out   Result of the current macroblock is ready
result_slot           out   Its slot
result_tag            out   Its tag
result                out   ``part_result_t [4:0]``, P0 to P4
result_accept         in    The result unit took the result this cycle
===================== ===== ===============================================

The engine keeps its own pointer to the slot that it refines next. It starts
that slot when ``slot_ready`` is set for it, and moves the pointer on when
the slot's ``slot_release`` pulses, whether the macroblock completed or
failed. ``fme_cmd`` releases slots in allocation order, one a cycle, and
never releases the slot that the engine is refining before its result is
accepted. ``result_valid`` stays high with the payload stable until
``result_accept``; ``fme_cmd`` releases the slot in that cycle. The engine
reads the original and base residual of the slot that it refines, at the
start of the macroblock, so it does not use ``slot_org_ready``.

A window read spans two cycles per row, and each cycle reads one word of
each bank. The second cycle enables only the banks in ``win_rd_bank``: the
word of pixels 24 to 31 is read only in a wide pass with a rotation of 3 or
more, and in a narrow pass the word of pixels 16 to 23 only with a rotation
of 3 or more. ``u_bres`` is read only for a macroblock with residual
prediction, but its read slot still holds off the load's writes.

SRAM reads take effect at the rising edge at which the request is presented;
the macro's output is valid after that edge and is captured by the engine's
register at the next edge, with no logic before the register.

4. Memory maps
==============

Window set s, bank b (macros ``u_win_a0``, ``u_win_a1`` for set A and
``u_win_b0``, ``u_win_b1`` for set B) holds the 8-pixel column groups g of
the window with g mod 2 = b. Group g of row wy is at word address
wy * 4 + g / 2, pixel 8g + i in bits 8i + 7 to 8i. Data beat k of a window
load writes address k of both banks of its set: bits 63:0 to bank 0 and bits
127:64 to bank 1. Sixteen contiguous pixels starting at any group g are one
read of both banks.

Original row r (0 to 15) of slot s lies in macro ``u_org0`` if (r / 2) is
even, else in ``u_org1``, at word address s * 16 + (r / 4) * 4 + (r mod 2) * 2
+ h, where h = 0 holds columns 0 to 7 and h = 1 columns 8 to 15 (column
8h + i in bits 8i + 7 to 8i).

Base residual row m / 2 of slot s (the 16 base residual beats, m = 0 to 15)
lies in ``u_bres`` at word addresses s * 32 + m * 2 and s * 32 + m * 2 + 1.
Each word holds two samples sign-extended to 16 bits, the lower-numbered
column in bits 15:0. Word m * 2 holds base columns 4 (m mod 2) and
4 (m mod 2) + 1, word m * 2 + 1 the next two.
