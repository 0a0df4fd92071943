..
   ===========================================================================
   result_latency.rst
   Result latency bound in both load orders
   ===========================================================================

=========================
Run: Result Latency Bound
=========================

1. Finding
==========

Specification section 5.1 bounded the end of a result record, with
``res_ready`` at 1, at 487 cycles (two lanes) or 427 cycles (three lanes)
after the later of its macroblock's last command or load beat and the end
of the previous result record. That figure came from the twelve testbench
runs, in which no measured record had its original load end last. The two
loads arrive on separate ports and either may end last. When the original
load ends last, the record ends 489 or 429 cycles after its last beat,
because the original port writes its last residual beat into the 256 x 32
macro in two halves behind its two-entry buffer and hands the load to the
engine two cycles later, counted from the last beat, than the window port.
The bench checked every record in both orders and passed in 65 of 66 runs
at each lane count (section 4), so only the stated figure was short.

2. Probe
========

Run result_latency_39 applies ``runs/result_latency_probe.patch`` to a
scratch clone of commit cfe4a63 and runs the testbench through
``scripts/monitor_runs.py`` (as ``make monitor`` calls it, with ``--runs``),
at two lanes and on the three-lane RTL copy (``--lanes 3``). The patch
changes the testbench copy only. It measures, at the ports, every result
record that was taken with ``res_ready`` at 1 since the later of its
command's end, its two loads' ends and the previous result record's end,
and can hold each original load until its window load has ended
(``+org_after_win=D``, D cycles later) or until J beats of that window load
are taken (``+org_beat=J``). Loads and commands are matched to records by
tag. The runs were the twelve runs of the sign-off's bench, seven of them
again with ``+org_after_win=600``, the workload with D of 0, 1, 40 and 600,
and the workload with J from 180 to 222, which ends the original load from
12 cycles before to 30 cycles after the window load, 66 runs at each lane
count.

3. Results
==========

The worst latency of each group of runs is given below, in cycles.

=================================== ======== ========== ==========
Runs                                Records  Two lanes  Three lanes
=================================== ======== ========== ==========
Twelve bench runs, window ends last 188      487        427
Original held, D of 0 to 600        277      489        429
Original ends 12 to 2 cycles before 528      487        427
Original ends 1 cycle before        48       488        428
Original ends with the window       48       489        429
Original ends 1 to 30 cycles after  1,440    489        429
=================================== ======== ========== ==========

.. code-block:: text

   two lanes, +test=workload
   PROBE latency worst 487, tag 00 after the window (cmd 19 win 278 org 84 end 765); records 48, skipped 0, ...
   two lanes, +test=workload +org_after_win=600
   PROBE latency worst 489, tag 00 after the original (cmd 19 win 278 org 943 end 1432); records 48, skipped 0, ...
   two lanes, +test=workload +org_beat=191
   PROBE latency worst 488, tag 00 after the window (cmd 19 win 278 org 277 end 766); records 48, skipped 0, ...
   three lanes, +test=workload +org_after_win=600
   PROBE latency worst 429, tag 00 after the original (cmd 19 win 278 org 943 end 1372); records 48, skipped 0, ...
   FAIL  +test=order +org_after_win=600  read-to-cost worst 37 cycles  (no BENCH PASS)
   monitor runs: 1 of 66 runs failed

Nothing above 489 or 429 cycles was seen. The specification's sentence now
gives 489 and 429 cycles and says in which load order they are reached.

4. Not Done
===========

The figures are the worst seen over these runs and are not proved for
every input. No record of the mixed and framing runs and 12 of 18 records
of the layers run had ``res_ready`` at 1 throughout, so the bound was not
applied to them. The order run with ``+org_after_win=600`` fails its own
rule that a command waits for both loads at their headers, because the
probe holds the original load back; its latency figures are still in the
table. The probe is not a check: no make target or CI step applies it,
and the testbench does not hold the bound.
