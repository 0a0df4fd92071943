..
   ===========================================================================
   frozen_release12.rst
   Pins and outline of release 2.0 against release 1.2
   ===========================================================================

========================================
Run: Frozen Pins Against Release 1.2
========================================

1. Setup
========

Release 2.0 is laid out again from synthesis, but keeps the ports, pins,
pin order and outline of release 1.2. The sign-off's ``[frozen]`` items
compared the final DEF of release 2.0 (the layout that commit 8e6c621
builds, run signoff_release20) with the final DEF of release 1.2, built by
a clean clone of commit 6e2d1c2 (md5 ec1ffa22bd8e07d8e3a7483f1f5cb502).
The configuration ``signoff/fme_frozen12.toml`` holds only these items,
and took 116 s:

.. code-block:: sh

   signoff run signoff/fme_frozen12.toml --only frozen \
       -D start=<release 1.2 build>/seed -j 4 -v --out build/r20_frozen12

2. Result
=========

Every item passed with no change.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 115 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes

The same comparison counted 20,312 cells added, 17,382 removed, 50,142
resized and 76,824 moved against release 1.2, as expected of a layout
built again from synthesis. Later sign-offs hold the pins through release
1.2's pin and outline table (``signoff/release12_pins.csv``), which the
block's configuration names under ``[[rebuilt]]``. That table is
byte-equal to the one written from the release 2.0 layout, and the
sign-off's fault with one pin moved by a track was caught by the rebuilt
check.
