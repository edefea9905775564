signoff-08: release 1.0.1 from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 8d5ab9e with an empty
build folder. It synthesized and laid out the base, applied the ECO to its routed database, ran
the own checks of both revisions, the proofs of the open-run mutant included, and both whole
sign-offs at the release bars with nothing pending. Both ended in SIGNOFF PASS. The record
check compared every recorded figure with ``runs/signoff.csv`` (21 of 21 items in each
revision), and each equals the figure of ``signoff-05`` and ``signoff-07`` to the digits that
the record keeps, and so each figure that the README gives. The bench of this run is the final bench of release 1.0.1, with the
directed cases of the open-run end in ``test=limits_table``. The run took 41 minutes 33 seconds
beside a CI run in another clone.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      check_floorplan: 0 failed
   fbs      check-reset-x: no control output unknown after reset
   fbs      prove-open-run: PASS: no compared port can differ in any frame (19 s in all)
   fbs_eco  scan: PASS, 8 chains of 953 954 954 954 954 954 954 279 flops shifted 970 cycles
   fbs_eco  check_floorplan: 0 failed
   fbs_eco  check-reset-x: no control output unknown after reset
   fbs_eco  loop: table 245.6 ps, to_scheduler 139.6 ps
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (16 s in all)
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - fbs
     - fbs_eco
   * - Setup at SS, hold at FF
     - +137.3, +9.1 ps
     - +137.4, +9.9 ps
   * - Synthesized cells
     - 33,521
     - 34,049
   * - ECO cells added
     -
     - 274
   * - Power at TT
     - 81.06 mW
     - 81.10 mW
   * - Cycles per fault, map-done to replay, upgrade map-done to replay
     - 1.60, 5
     - 1.60, 5, 5
   * - Coverage of lines and branches
     - 100% (718 of 718), 100% (301 of 301)
     - 100% (765 of 765), 100% (319 of 319)
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

.. code-block:: text

   fbs      19,all,caught,test=merge_order,"rtl/fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, ..."
   fbs      103,control,survived,,"rtl/fbs_ms.sv:118: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', ..."
   fbs_eco  21,all,caught,"test=upgrade,seed=1","build/eco/src/rtl/fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, ..."
   fbs_eco  107,control,survived,,"build/eco/src/rtl/fbs_ms.sv:131: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', ..."

The control survivor in both is the open-run mutant that ``make prove-open-run`` and
``make eco-prove-open-run`` prove unobservable in this same run (``proofs-01``).

The same checkout then built both revisions' hand-off with ``make handoff`` in 16 seconds
(``lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers``).
CI (``.ci/run`` in another fresh clone of 8d5ab9e with an empty home folder) ended "ci: 17
passed, 0 failed" after 21 minutes 3 seconds.

Not judged here: flat timing in a parent, and the SRAMs beyond their typical-only views, so
every figure that rests on them is an estimate.
