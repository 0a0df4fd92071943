..
   ===========================================================================
   power_corners.rst
   Sign-off power at each corner and in scan shift
   ===========================================================================

===============================
Run: Power by Corner and Mode
===============================

1. Corners
==========

Release 1.0 took the typical power from the sign-off and the slow and fast
power from the layout tool, which reads the registers' clock-pin internal
power lower and came out 13% below the sign-off at the typical corner. The
sign-off's ``[power]`` table now takes its corner, mode and workload from
variables of ``signoff/fme.toml`` (``power_corner``, ``power_mode``,
``power_workload``), whose defaults leave the whole sign-off as it was.
``make power-corners`` runs the power and drop checks alone at each corner,
each with its own output folder:

.. code-block:: sh

   signoff run signoff/fme.toml --only power,ir -D build=build/fme \
     -D power_corner=slow_1p08V_125C -j 4 --out build/fme/integration/power_slow

On the layout of release 1.0 (run power_first) the typical run gave the
whole sign-off's figures exactly. The three corners on the final layout
(run power_corners, three runs side by side, 12 minutes) are set against
release 1.0 in the following table.

=============== ========================== ================== ==================
Corner          Release 1.0, layout tool   Release 1.0,       Final layout,
                (sign-off scaled)          sign-off           sign-off
=============== ========================== ================== ==================
slow_1p08V_125C 52.23 mW (60.0)            60.17 mW           60.29 mW
typ_1p20V_25C   62.27 mW (71.5)            71.54 mW           71.71 mW
fast_1p32V_m40C 76.75 mW (88.2)            88.01 mW           88.28 mW
=============== ========================== ================== ==================

The scaled estimates of release 1.0 were within 0.3% of the sign-off's own
figures. The static drop stays under 0.1% of the supply at every corner
(0.095%, 0.087% and 0.085% from slow to fast, worst rail).

2. Scan Shift
=============

The design's testbench has a scan shift run that is not among its twelve
listed runs (``+test=scan_shift``). It resets the block, holds ``test_mode``
and ``scan_en`` at 1 and shifts pseudo-random data into all eight chains on
both clocks, with the functional inputs idle. ``make shift-power`` gives it
to the sign-off's power check in the shift mode at the typical corner, with
both clocks at 40 ns:

.. code-block:: sh

   signoff run signoff/fme.toml --only power,ir -D build=build/fme -D power_corner=typ_1p20V_25C \
     -D power_mode=shift -D power_workload="+test=scan_shift +seed=1 +shifts=50000 +period_ns=40 +fab_period_ns=40" \
     -j 4 --out build/fme/integration/shift

The check took the run, found activity on every pin of the final netlist
(343,423 pins) and passed (run shift_power, 12 minutes):

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed
   figures: power_mw=53.592

The scan shift draws 53.59 mW at typ_1p20V_25C and 25 MHz: 37.85 mW
internal, 15.72 mW switching and 0.023 mW leakage, of which the registers
take 33.65 mW and the clock trees 8.23 mW. The static drop at that power is
0.035% (0.42 mV) on the worst rail.

The sign-off starts every register at 0 and averages over the whole run, so
the shifts that fill the chains count at about half their activity. Trial
runs on the first layout of this release (run library_first) gave 44.02 mW
at 3,257 shifts, 52.51 mW at 20,000 and 53.52 mW at 50,000, which puts full chains near 54.2 mW, so the
figure of 50,000 shifts is about 1.2% low.

Before the sign-off could run it, the shift power was estimated on the
layout of release 1.0 with the layout tool, on the activity of the scan
shift check (42.92 mW), and the same script in OpenROAD read 53.6 mW. The
sign-off's own check read 52.88 mW on that layout. Both estimates are
superseded. The sign-off
refused the functional workload in the shift mode, since its clocks ran
faster than the mode's 40 ns:

.. code-block:: text

   fail period/fab_clk: the workload +test=workload +period_ns=40 runs fab_clk at 10 ns,
   and the mode shift signs it off at 40 ns; pass the bench that period in power.workload

3. Not Checked
==============

- Shift power was taken at the typical corner only. On the functional
  workload the fast corner reads 23% more.
- Random data toggles about half of the flops at every shift, near the
  worst case for scan patterns. Real patterns may draw less.
- The capture edge itself was not simulated for power.
