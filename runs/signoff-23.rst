signoff-23: the revisions on the low-effort write-upgrade layout
================================================================

The write-upgrade and metal-only layouts of ``eco-06`` were signed off level by level, each with
``--record``, in the working build at 42ea3a5 (the ECO levels) and 50d8a64 (the metal-only levels)::

    signoff run signoff/LEVEL.toml -j J --record --out build/signoff/LEVEL

Four levels started side by side took more memory than the machine has, and ``fbs_eco_1g`` was
killed (exit 137); it ran again once ``fbs_eco`` had ended. ``fbs_meco`` and ``fbs_meco_1g`` first
failed one goal alone, ``nets_rerouted`` 53 against the configuration's 52, which named the count of
the stage's list on the earlier layout; the goal now names the list's 53 (50d8a64), and both levels
ran again with the same figures. The verdict lines::

    SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_eco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of ``fbs_eco``'s report::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        10 of 10 items passed
        eco_cells 302 (at most 400)
        power_mw 53.328 (at most 65)
    hold/func/FF  0.012785 ns (at least 0), u_pt.p1_set[2]$_DFF_P_/QN to u_pt.t2_hit_state[0]$_DFF_P_/SI

and of ``fbs_meco``'s::

    PASS  frozen       11 of 11 items passed
    PASS  goals        15 of 15 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs_eco`` / ``fbs_eco_1g``
     - ``fbs_meco`` / ``fbs_meco_1g``
   * - Setup at SS
     - +299.2 / +49.2 ps
     - +298.7 / +48.7 ps
   * - Hold at FF
     - +12.8 ps
     - +12.8 ps
   * - Clock skew
     - 19.8 ps
     - 19.9 ps
   * - Power at TT, workload run
     - 53.33 / 57.77 mW
     - 53.20 / 57.57 mW
   * - Static IR drop, worse rail
     - 0.79% / 0.87%
     - 0.79% / 0.87%
   * - Cells added, removed, moved, resized
     - 302, 31, 0, 0
     - 0, 0, 0, 0; 53 nets routed again
   * - Synthesized cells
     - 30,906
     - 31,515

The own checks of these two layouts were run by hand before the sign-off (``eco-06``):
``eco-equivalence``, ``eco-checks``, ``eco-loop-slack``, ``eco-spare-check``, ``eco-except``,
``eco-early``, ``meco-equivalence``, ``meco-checks``, ``meco-loop-slack`` and ``meco-edits-bad``.
The base and the derivatives were not signed off again here. Of what builds them only the synthesis
script changed, and the base's netlist and final DEF from it are byte for byte the same (``eco-06``).
