signoff-10: release 1.1 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 8db8946 with an empty
build folder, beside a CI run in another clone. It synthesized and laid out the base, applied
the ECO to its routed database, ran the own checks of both revisions (scan shift, floorplan,
four-state reset, loop slack, clock arrivals at SS, TT and FF, the release trace comparisons,
the open-run proofs, and the ECO's equivalence and frozen exceptions) and both whole sign-offs
at the release bars with nothing pending. Both ended in SIGNOFF PASS. The record check compared
every recorded figure with ``runs/signoff.csv`` (21 of 21 items in ``fbs``, 23 of 23 in
``fbs_eco``), and each equals the figure of ``signoff-09``. The run took 67 minutes.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      prove-open-run: PASS: no compared port can differ in any frame (27 s in all)
   fbs      trace: PASS 12 runs, 157152 core cycles equal
   fbs_eco  scan: PASS, 8 chains of 954 954 954 954 954 953 954 279 flops shifted 970 cycles
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (26 s in all)
   fbs_eco  eco-except: PASS 13 flops and 28 removed cells, as the ECO stage lists them
   fbs_eco  trace: PASS 12 runs, 192704 core cycles equal
   PASS  record       21 of 21 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` in the same checkout then built both revisions' views and reports in 26 s, and
the two LEFs have the same outline, pins and notch (``handoff-1.1``):

.. code-block:: text

   lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers

``.ci/run`` in a fresh clone of the same commit with an empty ``HOME`` ended with
``ci: 21 passed, 0 failed`` in 30 minutes 44 seconds (``ci-1.1``).
