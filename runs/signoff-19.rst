signoff-19: the wide-memory derivative's levels recorded
========================================================

``make signoff SIGNOFF_LEVELS="fbs_wide fbs_wide_1g" SIGNOFF_ARGS=--record`` on the tree of commit
8b05bc8, the layout of ``wide-01``. Commits made while it ran changed documents, the power split script
and the tools README, and added the lookup check, none of which the run read. It rebuilt what had changed,
ran every own check of the five layouts, and signed off the derivative's two levels side by side with
``--record``, which wrote their figures into ``runs/signoff.csv``. The run took 55 minutes.

::

    SIGNOFF PASS fbs_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_wide_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

One own check of a released layout failed: ``eco-spare-check`` compared the base's and the ECO's spare
tables whole, and their header lines name their layouts since 69bac98, so the tables differed in their
first line only. The make target therefore ended with status 2. fedccf4 compares the tables without
their header lines, and the check then passed on the same layouts. Every other own check passed,
the derivative's among them (source check, pin table, bench, trace comparisons in two and four states,
scan shift, floorplan, spares, reset, track map, loop slack at both periods).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs_wide_1g`` (1.0 ns)
     - ``fbs_wide`` (1.25 ns)
     - ``fbs_compact`` (``signoff-17``)
   * - Setup at SS, ``func``
     - +77.3 ps
     - +327.3 ps
     - +106.6 / +356.6 ps
   * - Hold at SS / TT / FF
     - +31.4 / +20.9 / +13.3 ps
     - the same
     - +31.8 / +21.2 / +13.3 ps
   * - Clock skew (goal 20 ps) and port skew
     - 17.95 ps, 11.4 ps
     - the same
     - 16.7 ps, 9.5 ps
   * - Power at TT on the workload run (goal 65 mW)
     - 55.05 mW
     - 51.07 mW
     - 56.97 / 52.71 mW
   * - IR drop, VDD / VSS
     - 0.79% / 0.88%
     - 0.68% / 0.80%
     - 0.71% / 0.91%, 0.61% / 0.82%
   * - Die (goal 21,376 um2)
     - 160.002 x 133.11 um, 21,297.9 um2
     - the same
     - the same
   * - Cells: synthesized, routed
     - 31,003, 39,281
     - the same
     - 31,060, 39,190
   * - Coverage, lines and branches
     - 99.2% (769 of 775), 98.7% (313 of 317)
     - the same
     - 99.5%, 99.0%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - the same
     - the same
   * - Cycles per fault, map-done to replay
     - 1.6, 5
     - the same
     - the same

The worst setup path at 1.0 ns runs from ``fi_valid[3]`` to the enable of an ingress entry's clock gate,
a port path. The loop report on the routed layout (``make wide-loop-slack-routed``) gives the loop groups
at 1.0 ns: ``to_replay`` +149.2 ps, ``to_scheduler`` +154.6, ``clear_accept`` +172.9, ``table`` +191.4,
``t0_stage`` +215.5, ``set_compare`` +228.2, ``t1_stage`` +150.5 ps outside the loop. At 1.25 ns each is
250 ps more.

The IR drop's worst points (P3) lie away from the wide macro: on VSS over ``u_pt.u_way0`` at
(90.4, 98.6) um, 6.16 mV at 1 GHz, and on VDD at the tree buffer ``clkbuf_3_3__f_core_clk`` beside the
tracker at (127.5, 16.2) um, 5.54 mV. The wide macro's 12 mW did not make either rail worse than
``fbs_compact``'s (VSS 0.91%).

The lines and branches left uncovered are the SRAM models' idle branches, the wide macro's model among
them, as in the other levels.

Excerpts of ``build/signoff/fbs_wide_1g``
-----------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 799 s
    PASS  lvs          7 of 7 items passed, 140 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  sdc          21 of 21 items passed, 726 s
    PASS  bench        16 of 16 items passed, 734 s
    PASS  routing      6 of 6 items passed, 798 s
    PASS  power        4 of 4 items passed, 857 s
    PASS  macros       15 of 15 items passed, 899 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1490 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

    ir drop/VDD: 0.79114 % (at most 2), 5.54 mV at clkbuf_3_3__f_core_clk (127.548, 16.2)
    ir drop/VSS: 0.87929 % (at most 2), 6.16 mV at u_pt.u_way0.u_mem (90.418, 98.64)
    goals clock_skew_ns: 0.017952 (at most 0.02)
    slack setup/func/SS: 0.077292 ns (at least 0), fi_valid[3] to u_fi.g_stream[3].g_entry[1].u_clock_gate.u_icg/ENA
    slack hold/func/FF: 0.013321 ns (at least 0), fi_data[156] to u_fi.g_stream[2].g_entry[0].data[28]$_DFF_P_/D

The ``sdc`` check passed at both levels with ``SRAM_MASTERS`` naming the wide macro, so its read arcs
take the SRAMs' 10% derate (review item R5).
