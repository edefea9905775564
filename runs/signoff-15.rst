signoff-15: the metal-only revision signed off at both grades
==============================================================

``make signoff SIGNOFF_LEVELS="fbs_meco fbs_meco_1g" SIGNOFF_ARGS=--record SIGNOFF_JOBS=7
SIGNOFF_PARALLEL=2`` at commit ``b91b076``, in 33 min. The target rebuilt nothing of the base or
the ECO, whose layouts are ``signoff-14``'s, made the metal-only layout, and ran every own check of
the three revisions, the metal-only revision's scan shift, floorplan check, equivalence, loop and
new-path reports, bench and both trace comparisons among them. All passed, and both levels ended
in SIGNOFF PASS with their figures recorded:

::

    SIGNOFF PASS fbs_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs_meco_1g``
     - ``fbs_meco``
   * - Setup at SS (ps)
     - +31.6
     - +281.6
   * - Hold, worst of SS and FF (ps)
     - +13.0
     - +13.0
   * - Power at TT (mW)
     - 57.37
     - 53.04
   * - Leakage at TT (mW)
     - 1.527
     - 1.527
   * - IR drop (%)
     - 0.86
     - 0.79
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (goal: the stage's 52)
     - 52
     - 52
   * - Coverage, lines / branches (%)
     - 99.5 / 99.0
     - 99.5 / 99.0
   * - Mutants, all / control (%)
     - 100 / 95
     - 100 / 95

The frozen check compared the layout with ``fbs_eco``'s final DEF and found the base layers, fill
included, the clock tree, the pins, the outline and M7 to M9 with their vias unchanged. The
sign-off's own equivalence proved the routed netlist equal to the synthesized patched RTL with the
spare flops under their own names. The synthesized netlist of the patched RTL, which that check
reads, holds 31,060 cells. Cycles per fault stay 1.60 and map-done to replay 5 cycles, for the
upgrade's map-done too.
