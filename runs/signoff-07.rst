signoff-07: both revisions signed off with the merge order run
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 42bbe8f, after the bench gained
``test=merge_order`` and the ECO bench took it as the last part of ``test=upgrade``. No RTL,
constraint or layout script changed since ``signoff-05``, so every flow stage and the ECO
stage kept their results, and the run rebuilt nothing. It ran the own checks of both revisions
and both whole sign-offs, and took 42 minutes. Both ended in SIGNOFF PASS, and the record it
wrote equals ``runs/signoff.csv`` as committed, so every recorded figure equals release 1.0's.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      check_floorplan: 0 failed
   fbs      check-reset-x: no control output unknown after reset
   fbs_eco  scan: PASS, 8 chains of 953 954 954 954 954 954 954 279 flops shifted 970 cycles
   fbs_eco  check_floorplan: 0 failed
   fbs_eco  check-reset-x: no control output unknown after reset
   fbs_eco  loop: table 245.6 ps, to_scheduler 139.6 ps
   SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
   * - ECO cells added
     -
     - 274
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
     - 100% (718 of 718), 100% (301 of 301)
     - 100% (765 of 765), 100% (319 of 319)
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Only the mutant figures moved, as ``mutants-01`` had shown: the sort array's mutant (19 in
``fbs``, 21 in ``fbs_eco``) is caught by the merge order run, and every other mutant keeps its
verdict of ``signoff-05``.

.. code-block:: text

   fbs      19,all,caught,test=merge_order,"rtl/fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, ..."
   fbs      103,control,survived,,"rtl/fbs_ms.sv:118: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', ..."
   fbs_eco  21,all,caught,"test=upgrade,seed=1",".../fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, ..."
   fbs_eco  107,control,survived,,".../fbs_ms.sv:131: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', ..."

The control survivor is the scheduler's open-run end (``doc/verification.rst``, Sign-off
figures).
