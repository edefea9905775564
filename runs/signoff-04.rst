signoff-04: the base under the corrected limits
===============================================

The locked limits changed after ``signoff-03``. ``cells`` is now 68,000, a ceiling at twice
the planned 34,000 synthesized cells, and the frozen outline's area is a goal of at most
26,720 um2. We copied the lock and ran ``make signoff SIGNOFF_ARGS=--record`` at commit 4e6598f,
whose RTL, constraints and flow scripts equal those of ``signoff-03``. The flow stages were
current, so the block was not rebuilt.

The own checks passed and the sign-off ended in SIGNOFF PASS with 28 checks passed. The record
check wrote the 19 figures to ``runs/signoff.csv``, and they equal those of ``signoff-02`` and
``signoff-03``, so the file did not change. The size check reads ``cells`` as the planned size
and reports 33,511 of 68,000 cells, so it would admit 1.5 times that setting.

.. code-block:: text

   scan: PASS, 8 chains of 952 952 952 952 952 952 952 279 flops shifted 968 cycles
   check_floorplan: 0 failed
   check-reset-x: no control output unknown after reset
   PASS  size         2 of 2 items passed, 55 s
           note: the design has 33511 of the 68000 cells planned
   PASS  slack        36 of 36 items passed, 245 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1002 s
   PASS  mutants      2 of 2 items passed, 1337 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03
     - signoff-04
   * - Setup slack at SS
     - +137.3 ps
     - +137.3 ps
   * - Hold slack at FF
     - +9.1 ps
     - +9.1 ps
   * - Power at TT
     - 81.06 mW
     - 81.06 mW
   * - Die area (goal at most 26,720 um2)
     - 26,720 um2
     - 26,720 um2
