..
   ===========================================================================
   interface.rst
   Ports, packets and records of the fme block
   ===========================================================================

=========================
fme Interface Description
=========================

1. Ports
========

The block has four valid/ready streams on the core clock ``clk``, one
feedthrough on the fabric clock ``fab_clk``, two asynchronous resets and the
scan ports. Every port is registered inside the block. A transfer takes
place on a rising edge of ``clk`` at which both valid and ready are 1. A
sender must hold valid, data and last stable until the transfer; ``ready``
may change in any cycle. The table lists every port.

============== ===== ======= ======= ============================================
Port           Width Dir     Clock   Function
============== ===== ======= ======= ============================================
clk            1     in              Core clock, 160 MHz (140 MHz parts)
rst_n          1     in              Core reset, asynchronous, active low
fab_clk        1     in              Fabric clock, 100 MHz, feedthrough only
fab_rst_n      1     in              Fabric reset, asynchronous, active low
cmd_valid      1     in      clk     Command stream valid
cmd_ready      1     out     clk     Command stream ready
cmd_data       64    in      clk     Command stream beat
cmd_last       1     in      clk     Last beat of a packet
win_valid      1     in      clk     Window load valid
win_ready      1     out     clk     Window load ready
win_data       128   in      clk     Window load beat
win_last       1     in      clk     Last beat of a window load
org_valid      1     in      clk     Original and residual load valid
org_ready      1     out     clk     Original and residual load ready
org_data       64    in      clk     Original and residual load beat
org_last       1     in      clk     Last beat of an original load
res_valid      1     out     clk     Result stream valid
res_ready      1     in      clk     Result stream ready
res_data       64    out     clk     Result stream beat
res_last       1     out     clk     Last beat of a record
ft_in_valid    1     in      fab_clk Feedthrough input valid
ft_in_data     128   in      fab_clk Feedthrough input data
ft_out_valid   1     out     fab_clk Feedthrough output valid
ft_out_data    128   out     fab_clk Feedthrough output data
test_mode      1     in              1 in every test mode, 0 in operation
scan_en        1     in              Scan shift enable
scan_in        8     in              Scan chain inputs, chain 7 on ``fab_clk``
scan_out       8     out             Scan chain outputs, chain 7 on ``fab_clk``
============== ===== ======= ======= ============================================

All signed fields below are two's complement. Vectors are given as an
(x, y) pair. Bits not named in a table are reserved: the sender must drive
them to 0, and the block ignores them.

2. Command stream
=================

2.1 Packets
-----------

The command stream carries two kinds of packet, told apart by the type field
of the first beat. A packet is a run of beats whose final beat has
``cmd_last`` set.

=========== ================ ==========================================
Type        Length (beats)   Packet
=========== ================ ==========================================
1           7                Macroblock command
2           3                Configuration
=========== ================ ==========================================

The header beat of both packets has this layout.

======= ===== ================================================================
Bits    Field Meaning
======= ===== ================================================================
3:0     type  Packet type
15:8    tag   Macroblock tag (macroblock command only)
18:16   tid   Temporal layer, selects the lambda entry (macroblock command)
20      rp    Residual prediction on (macroblock command)
21      bt8   Base layer transform is 8x8, else 4x4 (macroblock command)
32      s1en  Base layer seed enable (configuration)
33      qen   Quarter-pel refinement enable (configuration)
======= ===== ================================================================

2.2 Macroblock command
----------------------

Beats 1 to 6 of a macroblock command have the layouts below. ``wc`` is the
window centre and each ``S0(p)`` is a motion search vector, both in integer
pels. ``vb`` is the base layer vector in base layer quarter-pel units.
``mvp(p)`` is the vector predictor of partition p in quarter-pel units.
Partition 0 is the 16x16 block and partitions 1 to 4 are its 8x8 quadrants
in raster order.

===== ====== ============ ==========================================
Beat  Bits   Field        Legal range
===== ====== ============ ==========================================
1     15:0   wc.x         -2048 to 2047
1     31:16  wc.y         -512 to 511
1     47:32  vb.x         -4096 to 4095
1     63:48  vb.y         -1024 to 1023
2+p   15:0   S0(p).x      -2048 to 2047
2+p   31:16  S0(p).y      -512 to 511
2+p   47:32  mvp(p).x     -8192 to 8191
2+p   63:48  mvp(p).y     -2048 to 2047
===== ====== ============ ==========================================

Each field is a 16-bit signed value. Results for values outside the legal
range are not specified.

2.3 Configuration packet
------------------------

A configuration packet sets the lambda table, the enables and the vector
range. Its settings apply to every macroblock command decoded after it and
to none decoded before it, because each command copies its lambda entry,
the enables and the vector range into its command slot at decode.

===== ======== ============ ================================================
Beat  Bits     Field        Meaning
===== ======== ============ ================================================
0     32       s1en         Base layer seed candidates take part
0     33       qen          Quarter-pel candidates take part
1     8t+7:8t  lambda[t]    Lambda of temporal layer t, unsigned, t = 0 to 7
2     15:0     xmin         Least horizontal vector, quarter-pel
2     31:16    xmax         Greatest horizontal vector, quarter-pel
2     47:32    ymin         Least vertical vector, quarter-pel
2     63:48    ymax         Greatest vertical vector, quarter-pel
===== ======== ============ ================================================

The range must satisfy xmax - xmin >= 12 and ymax - ymin >= 12. After a core
reset the settings are as follows.

============= =====================
Setting       Value after reset
============= =====================
lambda[0..7]  0
s1en, qen     1, 1
xmin, xmax    -8192, 8191
ymin, ymax    -2048, 2047
============= =====================

2.4 Framing faults
------------------

A packet whose type is neither 1 nor 2 gives error code 2. A packet whose
``cmd_last`` does not fall on its last beat gives error code 1: an early
``cmd_last`` ends the packet at once, and a missing one makes the block
discard beats up to and including the next ``cmd_last``. In both cases the
packet is dropped whole, the error record carries the tag field of its first
beat, and the next beat is taken as a header. A dropped configuration packet
changes no setting.

3. Window load
==============

A window load is one header beat and 256 data beats. The header carries type
3 in bits 3:0 and the macroblock tag in bits 15:8. The window is 64 x 64
integer pixels. Window pixel (wx, wy) is the reference pixel at displacement
(wc.x - 24 + wx, wc.y - 24 + wy) from the macroblock's top-left pixel, so
the 16x16 block at displacement ``wc`` covers window columns and rows 24 to
39. Data beat k (k = 0 to 255) carries row wy = k / 4 and columns
wx = 16 (k mod 4) to 16 (k mod 4) + 15, with column 16 (k mod 4) + i in bits
8i + 7 to 8i. Pixels are unsigned 8-bit. ``win_last`` must be set on data
beat 255 and on no other beat of the load.

4. Original and residual load
=============================

An original load is one header beat and 48 data beats, 49 in all. The header
carries type 4 in bits 3:0 and the macroblock tag in bits 15:8. Data beats 0
to 31 carry the 16 x 16 original luma of the macroblock: beat k holds row
k / 2, columns 8 (k mod 2) to 8 (k mod 2) + 7, column 8 (k mod 2) + i in bits
8i + 7 to 8i. Data beats 32 to 47 carry the 8 x 8 base layer residual that
lies under the macroblock: beat 32 + m holds base row m / 2, base columns
4 (m mod 2) to 4 (m mod 2) + 3, sample 4 (m mod 2) + i in bits 16i + 8 to
16i as a 9-bit signed value (bits 16i + 15 to 16i + 9 may hold any value
and are ignored). The
residual beats are always sent, and ignored when the command's ``rp`` is 0.
``org_last`` must be set on data beat 47 and on no other beat of the load.

5. Matching loads to commands
=============================

Each macroblock command takes one of two command slots at decode. A slot is
freed once at most the last two beats of its result record remain to be
taken, or when the macroblock has failed and both load ports have passed
it. ``cmd_ready`` is low while a decoded macroblock command waits for a free
slot, so with ``res_ready`` low from reset the block takes three macroblock
commands.

Each load port serves the slots in command order. The slot that a port
serves next is the oldest one that the port has not yet passed; it is the
port's due slot, and the slot allocated after it is the port's next slot.
Loads and commands come from different units, and a load may arrive before
its command. A load header is held, with ready low, until the port has a
due slot, and is then compared with the due slot's tag. A header that does
not match is held further until the port also has a next slot, so that the
outcome never depends on arrival times. Consecutive macroblock commands
must carry different tags, since a load is matched by its tag alone. The
table gives the outcomes.

========================================== =====================================================
Case                                       Outcome
========================================== =====================================================
Tag equals the due slot's                  The load is taken for that macroblock
Tag equals the next slot's                 The due slot fails (code 5 or 8), the port passes it,
                                           and the load is taken for the next macroblock
Tag equals neither                         Error (code 4 or 7) with the load's tag; the load is
                                           discarded up to its last beat
Header type wrong                          Error (code 4 or 7) with the header's tag field; the
                                           load is discarded up to its last beat, with no wait
Length wrong                               The macroblock fails (code 3 or 6); an early last beat
                                           ends the load, a missing one makes the port discard
                                           up to its next last beat
Load for a macroblock that already failed  Taken and discarded without an error record
========================================== =====================================================

A macroblock fails at most once and gives exactly one error record. A
failed macroblock gives no result record. Where
both ports fault the same macroblock, the record carries the code of the
fault that is seen first, and which of the two codes it carries is free. Its
other load is still passed in order, and discarded when it arrives, so every
later macroblock keeps its own loads. A port that passes a slot moves on to
the next command's tag. The block recovers from one missing load at a time
on a port. After two in a row it discards later loads on that port (code 4
or 7) and takes no command until one of the missing loads arrives or a core
reset.

A window load writes the window set of its slot (set A for slot 0, set B for
slot 1). The engine reads only the set of the macroblock that it is
refining, so a window load never meets an engine read in one set. Original
and residual writes share their macros with the engine's reads; the
engine's read always wins the cycle, and the write waits, holding
``org_ready`` low when its buffer is full. The order of the two is
therefore free and does not change any result.

6. Result stream
================

Records go out on ``res_*``. A result record is a header beat and five
partition beats, with ``res_last`` on the sixth. An error record is a single
beat with ``res_last`` set.

=========== ====== ============ ============================================
Beat        Bits   Field        Meaning
=========== ====== ============ ============================================
header      3:0    type         1 result, 2 error
header      15:8   tag          Macroblock tag (for code 4 and 7: the load's)
header      23:16  code         Error code (error record), else 0
header      26:24  tid          Result record: the command's temporal layer
                                (command header bits 18:16), the layer that
                                selected its lambda; error record: 0
header      27     rp           Result record: the command's residual
                                prediction flag (command header bit 20);
                                error record: 0
header      63:28               Reserved, 0
partition   15:0   mv.x         Best vector, quarter-pel, signed
partition   31:16  mv.y         Best vector, quarter-pel, signed
partition   55:32  cost         Its cost J, unsigned
partition   58:56  p            Partition index, 0 to 4
partition   59     bs           1 when h*(p) is a step 1 candidate
partition   60     qp           1 when the best is a quarter-pel candidate
partition   63:61               Reserved, 0
=========== ====== ============ ============================================

The seed source bits ``bs`` and ``qp`` are defined in the fme Function
Definition, section 6. Release 1.1 drives bits 59 and 60 as 0, so a receiver
written for release 1.1 that ignores them is unaffected. From release 2.1
the header of a result record carries ``tid`` and ``rp`` of its command, so
that mode decision needs no table of layers by tag; an error record keeps
bits 63:24 at 0. Release 2.0 drives header bits 27:24 as 0, so a receiver
written for release 2.0 that ignores reserved bits is unaffected. Partition beats
come in the order P0 to P4. The error codes are these.

===== =================================================================
Code  Fault
===== =================================================================
1     Command packet length
2     Command packet type
3     Window load length
4     Window load header type, or tag of no queued command
5     Window load skipped: a younger command's window came first
6     Original load length
7     Original load header type, or tag of no queued command
8     Original load skipped: a younger command's load came first
===== =================================================================

Result records come out in command order. The position of an error record
among result records depends on when the fault is seen, and is free, and
so is the order of error records among themselves. A receiver must match
records by tag. Result backpressure holds the engine at
the end of its macroblock; it never drops a record or a load beat.

7. Feedthrough
==============

The feedthrough carries the deblocking filter's bus across the block in two
``fab_clk`` stages. A beat sampled at rising edge k of ``fab_clk`` is driven
on ``ft_out_*`` after edge k + 1. The data flops carry no reset. The valid
flops are cleared by ``fab_rst_n`` through a two-stage synchronizer, so they
hold 0 while ``fab_rst_n`` is low and for two edges after it rises. Let edge
1 be the first rising edge of ``fab_clk`` after ``fab_rst_n`` rises. A beat
sampled at edge 3 or later is passed; a beat sampled at edge 2 or earlier is
dropped. The release latency is therefore three ``fab_clk`` edges, and the
deblocking filter must not send before it. ``ft_out_data`` is free while
``ft_out_valid`` is 0.

8. Resets
=========

Both resets act at once when they fall and are released through two-stage
synchronizers in their own clock domains. While ``rst_n`` is low, and for
two ``clk`` edges after it rises, ``cmd_ready``, ``win_ready``, ``org_ready``
and ``res_valid`` are 0. A core reset empties the command slots, both load
ports (each then takes its next beat as a header), the engine and the result
stream, and restores the configuration of section 2.3. It does not touch the
feedthrough. A fabric reset clears only the feedthrough's valid flops. The
command source, reference fetch and mode decision must be reset with
``rst_n``.

============ =========================================================
Reset        Minimum low time
============ =========================================================
rst_n        2 cycles of ``clk``
fab_rst_n    2 cycles of ``fab_clk``
both         each for its own minimum, in any order or overlap
============ =========================================================

9. Pin order
============

The pins are placed in the following order. Each bus runs from bit 0 to its
highest bit in the direction given.

====== ============== ===========================================================
Edge   Direction      Pins
====== ============== ===========================================================
north  west to east   test_mode, scan_en, scan_in[0..6], res_valid, res_ready,
                      res_last, res_data, clk, rst_n, cmd_valid, cmd_ready,
                      cmd_last, cmd_data, scan_out[0..6]
south  west to east   win_valid, win_ready, win_last, win_data, org_valid,
                      org_ready, org_last, org_data
west   south to north fab_clk, fab_rst_n, ft_in_valid, ft_in_data, scan_in[7]
east   south to north ft_out_valid, ft_out_data, scan_out[7]
====== ============== ===========================================================

The north and south groups are centred on their edges, and ``clk`` sits at
the centre of the north edge. The north order is the pin order of mode
decision.
