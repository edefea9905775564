signoff-14: the spare base signed off at all four levels
=========================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on the tree of commit ``fb79a7a``, the first
layout with the spares fixed, in 58 min. The working tree also held the metal-only work in
progress and a change of ``scripts/loop_slack.tcl`` that only lets its reports go to another folder;
neither is read by the flow, the ECO stage or the sign-off. Every own check passed, the spare
checks among them (``spare-check``, ``eco-spare-check``), and all four levels ended in SIGNOFF PASS
with their figures recorded in ``runs/signoff.csv``:

::

    SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_eco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs_1g``
     - ``fbs``
     - ``fbs_eco_1g``
     - ``fbs_eco``
   * - Setup at SS (ps)
     - +110.1
     - +360.1
     - +31.9
     - +281.9
   * - Hold, worst of SS and FF (ps)
     - +13.7
     - +13.7
     - +13.0
     - +13.0
   * - Power at TT (mW)
     - 57.52
     - 53.13
     - 57.57
     - 53.16
   * - Leakage at TT (mW)
     - 1.525
     - 1.525
     - 1.527
     - 1.527
   * - IR drop (%)
     - 0.87
     - 0.79
     - 0.87
     - 0.79
   * - Utilization (%)
     - 43.1
     - 43.1
     - 43.2
     - 43.2
   * - Clock skew (ps)
     - 37.9
     - 37.9
     - 39.2
     - 39.2
   * - ECO cells (of 400)
     -
     -
     - 315
     - 315
   * - Coverage, lines / branches (%)
     - 99.4 / 99.0
     - 99.4 / 99.0
     - 99.5 / 99.0
     - 99.5 / 99.0
   * - Mutants, all / control (%)
     - 100 / 90
     - 100 / 90
     - 100 / 95
     - 100 / 95

The record check is not applicable in a ``--record`` run. The synthesized netlist holds 31,079
cells (31,055 for the ECO). The comparison with release 1.2 is in ``spare-01``.
