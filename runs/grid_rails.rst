..
   ===========================================================================
   grid_rails.rst
   Power grid run that lost the rail vias
   ===========================================================================

==========================
Run: Grid Without Rail Vias
==========================

1. Cause
========

The first power grid put the Metal1 rails, the Metal5 straps and the
TopMetal1 straps into one grid on the first full netlist (86,770 cells).
Metal1 and Metal5 both run east to west, so the rails can reach the grid
only through stacked vias to TopMetal1. The generator dropped every such
via that passed a Metal5 strap, and then stopped because most rails were
left unconnected.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (12.0000, 162.3200) - (2556.4800, 177.8800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (12.0000, 181.2200) - (2556.4800, 196.7800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The report held 88 such channels, which covered the window channel, the
band and the north strip.

2. Fix
======

The Metal5 straps were moved into a grid of their own, tied to the same
TopMetal1 straps. Each Metal5 strap now lies over a rail of its own net
(pitch 37.80 um, ten rows, offset 22.68 um from the core), so the rail vias
under it are of the same net. A first attempt with the straps at an offset
of 3.78 um put each strap over a rail of the other net, and the generator
reported the shorts.

.. code-block:: text

   [WARNING PDN-0252] The grid shorts to 4313 other shapes.

The residual macro was first placed upright at the east end of the band.
Its Metal4 supply bars then ran east to west beside the Metal5 straps, and
4 of its bars got no via (PDN-0110), so it now lies flat.

3. Result
=========

The table compares the grid before and after the fix.

====================== ==================== ====================
Figure                 One grid             Two grids
====================== ==================== ====================
Channels left          88                   0
Shorts reported        none                 none
Connectivity of VDD    not reached          all shapes connected
Connectivity of VSS    not reached          all shapes connected
====================== ==================== ====================

Static IR drop was not run at this stage.
