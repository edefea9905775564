signoff-06: release 1.0 from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit d17ef4f with an empty
build folder, so it synthesized and laid out the base, applied the ECO to its routed database,
ran the own checks of both revisions and both whole sign-offs at the release bars, with
nothing pending. Both ended in SIGNOFF PASS, and the record check compared every recorded
figure with ``runs/signoff.csv``: each equals the figure of ``signoff-05`` to its last digit,
and so each figure that the README gives. The run took about 55 minutes beside a CI run in
another clone.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      check_floorplan: 0 failed (51.9% of the L, SLVT 1.8%)
   fbs      check-reset-x: no control output unknown after reset
   fbs_eco  scan: PASS, 8 chains of 953 954 954 954 954 954 954 279 flops shifted 970 cycles
   fbs_eco  check_floorplan: 0 failed (52.8% of the L, SLVT 2.4%)
   fbs_eco  check-reset-x: no control output unknown after reset
   fbs_eco  loop: to_scheduler 139.6 ps, table 245.6 ps
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - fbs
     - fbs_eco
   * - Setup at SS, hold at SS and FF
     - +137.3, +28.6, +9.1 ps
     - +137.4, +29.4, +9.9 ps
   * - Synthesized cells
     - 33,521
     - 34,049
   * - ECO cells added, removed, moved, resized
     -
     - 274, 29, 0, 0
   * - IR drop on VDD and VSS
     - 1.10%, 1.09%
     - 1.10%, 1.09%
   * - Power at TT
     - 81.06 mW
     - 81.10 mW
   * - Cycles per fault, map-done to replay, upgrade map-done to replay
     - 1.60, 5
     - 1.60, 5, 5
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The same checkout then built both revisions' hand-off with ``make handoff`` (``handoff-1.0``).
CI (``.ci/run`` in another fresh clone with an empty home folder) ended "ci: 14 passed, 0
failed" after 19 minutes 56 seconds.

Not judged here: flat timing in a parent, and the SRAMs beyond their typical-only views, so
every figure that rests on them is an estimate.
