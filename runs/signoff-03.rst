signoff-03: make signoff from a clean checkout
==============================================

``make signoff`` ran in a fresh checkout of commit 0d74792 with an empty build folder. It
synthesized, laid out and streamed the block, wrote the views, ran the project's own checks and
then the whole sign-off, which ended in SIGNOFF PASS with 29 checks passed. The figures equal
those of ``signoff-02`` to the last digit, so the record check passed against
``runs/signoff.csv`` and the build repeats exactly. The two goals on the frozen die's width and
height passed as well.

Own checks:

.. code-block:: text

   scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   PASS notch_size: notch is 0.400 of the width and 0.449 of the height
   PASS notch_obstructions: layers not blocked over the notch: 0 
   PASS notch_blockage: placement blockage over the notch is hard
   PASS notch_keepout: 0 objects in the notch 
   PASS utilization: cells, taps and macros fill 51.9% of the L's 21039 um2 (52% within 4 points)
   PASS macro_orientation: 11 macros, faults: 0 
   PASS pin_sides: 958 pins, 0 off their edge 
   PASS routing_layers: 0 faults 
   PASS vt_mix: SLVT is 1.8% of 37371 cells (at most 25%)
   PASS scan_chains: 8 chains hold 6943 of 6943 scan flops, lengths 952 952 952 952 952 952 952 279
   PASS scan_balance: core chains differ by 0 flops
   PASS scan_chain_ends: chains that end on a synchronizer: 0 
   PASS scan_enable_tree: scan_en drives 1 pins before its buffer tree
   check_floorplan: 0 failed
   check-reset-x: no control output unknown after reset

Sign-off:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  grid         7 of 7 items passed, 392 s
   PASS  placement    4 of 4 items passed, 543 s
   PASS  crossings    7 of 7 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 754 s
   PASS  electrical   13 of 13 items passed, 754 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  corners      11 of 11 items passed, 756 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  macros       11 of 11 items passed, 758 s
   PASS  bench        15 of 15 items passed, 758 s
   PASS  coverage     3 of 3 items passed, 809 s
   PASS  rtl          6 of 6 items passed, 898 s
   PASS  constrained  19 of 19 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1056 s
   PASS  clocks       16 of 16 items passed, 1056 s
   PASS  sdc          21 of 21 items passed, 1056 s
   PASS  power        4 of 4 items passed, 1140 s
   PASS  gatesim      22 of 22 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1999 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
