signoff-05: both revisions signed off
=====================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 5e3c84e on the build folder of the earlier
runs. The base's stages were current, so only its views were written again. The ECO's patches
were applied to a fresh copy, the patched RTL's synthesis and the ECO stage were current, and
the own checks of both revisions, the ECO's equivalence jobs and its loop slack ran before the
two sign-offs. Both ended in SIGNOFF PASS, and the record check wrote the 19 figures of ``fbs``
(equal to ``signoff-04``) and the first 21 of ``fbs_eco`` to ``runs/signoff.csv``.

Own checks:

.. code-block:: text

   fbs      scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   fbs      check_floorplan: 0 failed
   fbs      check-reset-x: no control output unknown after reset
   fbs_eco  scan: PASS, 8 chains of 953 954 954 954 954 954 954 279 flops shifted 970 cycles
   fbs_eco  check_floorplan: 0 failed (SLVT 2.4%, 52.8% of the L)
   fbs_eco  check-reset-x: no control output unknown after reset
   fbs_eco  equivalence of the synthesized and the routed netlist with the patched RTL: equivalent
   fbs_eco  loop: to_scheduler 139.6 ps, table 245.6 ps (worst of the loop groups at SS, routed)

Sign-off of ``fbs_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 229 s
           note: clock_tree: frozen.except allows 13 changes
           note: placement: frozen.except allows 29 changes
   PASS  bench        16 of 16 items passed, 574 s
   PASS  coverage     3 of 3 items passed, 680 s
   PASS  rtl          6 of 6 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 1366 s
           note: survivor 21 (all): fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0
           note: survivor 107 (control): fbs_ms.sv:131: 'run_valid & !run_ending' stuck at 1
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - fbs
     - fbs_eco
   * - Setup slack at SS
     - +137.3 ps
     - +137.4 ps
   * - Hold slack at FF
     - +9.1 ps
     - +9.9 ps
   * - IR drop, VDD and VSS
     - 1.10%, 1.09%
     - 1.10%, 1.09%
   * - Power at TT (SRAMs)
     - 81.06 mW (71.15)
     - 81.10 mW (71.15)
   * - Synthesized cells
     - 33,521
     - 34,049
   * - Cells added, removed, moved, resized by the ECO
     -
     - 274, 29, 0, 0 (goal at most 400 added, moved and resized)
   * - Cycles per fault, map-done to replay
     - 1.60, 5
     - 1.60, 5 (upgrade map-done to replay 5)
   * - Coverage of lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Not judged here: flat timing in a parent, and the SRAMs' timing and power beyond their
typical-only views, so every figure that rests on them is an estimate. Both revisions leave a
mutant of the sort array's merge compare alive (survivor 19 in the base's run, 21 in the
ECO's), besides the known survivor in the scheduler. No test for it had been added.
