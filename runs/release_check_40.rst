..
   ===========================================================================
   release_check_40.rst
   Clean-clone build and sign-off of release 4.0
   ===========================================================================

============================
Run: Release 4.0 Check
============================

1. Setup
========

A clean clone of the release commit (tag v4.0) is built in an empty
folder, with an empty build folder, ``HOME`` set to an empty folder of its
own and no other sign-off beside it, with

.. code-block:: sh

   make signoff handoff handoff-check

2. Result
=========

The run starts after the release commit, and its result is recorded here
by a later commit.
