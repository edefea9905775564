base-def-01: the base's final DEF after the flow's scripts became shared with a derivative
==========================================================================================

Release 1.4 lets a derivative keep its own scripts and settings under ``flow/NAME/``, so the base's
scripts now source their settings, macro, pin, grid and spare scripts through ``flow_script`` in
``flow/read.tcl``, the tree builder's skew bound and leaf size moved into the settings, and the
floorplan check takes its utilization aim from the environment (0b83d2f, 975f2a1). None of this may
move a cell of the base, because the write-upgrade revision's frozen exceptions and the metal-only
revision's configuration name generated cells of the base's database.

We built the base twice from the same synthesized netlist, which is equal byte for byte in both
builds: once with ``make final`` in a clean checkout of 79f3519 (release 1.3, the tree of
``signoff-16``) with an empty build folder, and once with ``make final`` at 975f2a1, where every
stage from the floorplan on ran again because its scripts had changed. Both ran with the flow's
default of 8 threads.

.. list-table::
   :header-rows: 1

   * - File
     - 79f3519
     - 975f2a1
   * - ``build/flow/1_synth.v``
     - equal
     - equal
   * - ``build/flow/6_final.def`` (sha256)
     - 09cf3771c4d4...ac89
     - 09cf3771c4d4...ac89

``cmp`` finds the two final DEFs equal byte for byte. The GDS files differ in their header's
time stamp (byte 16), which the stream writes, and nothing else was compared. The six released
levels signed off on this DEF are recorded in the release run of 1.4.

Two later changes to the shared ``flow/cts.tcl`` gave the same result. After 2b0ecbf (a derivative's
balance step, sourced only where the derivative has one) ``make final`` rebuilt the base from the tree on,
and its final DEF was again equal to 79f3519's. After 369f9d1 (the tree's non-default rule taken from the
settings, where the base sets none) the tree stage's database came out equal byte for byte, so no later
stage ran again, and the final DEF stayed equal.
