signoff-17: the compact derivative's levels recorded
====================================================

``make signoff SIGNOFF_LEVELS="fbs_compact fbs_compact_1g" SIGNOFF_ARGS=--record SIGNOFF_PARALLEL=2
SIGNOFF_JOBS=7`` on the tree of commit ff16c97, the layout of ``compact-05``. Commits made while it ran
changed documents and pictures, and added the floorplan check's macro-placement item (822a049), which the
run's later floorplan checks read. It rebuilt
what had changed, ran every own check of the four layouts (the base's, the ECO's, the metal-only
revision's and the derivative's: scan shift, floorplan, spares, reset, SRAM duty, proofs, release and
trace comparisons, loop slack at 1.25 and 1.0 ns, clock arrivals), all of which passed, and then signed
off the derivative's two levels side by side with ``--record``, which wrote their figures into
``runs/signoff.csv``. The run took 41 minutes.

::

    SIGNOFF PASS fbs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_compact_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs_compact_1g`` (1.0 ns)
     - ``fbs_compact`` (1.25 ns)
   * - Setup at SS, ``func``
     - +106.6 ps
     - +356.6 ps
   * - Hold at SS / TT / FF
     - +31.8 / +21.2 / +13.3 ps
     - the same
   * - Clock skew (goal 20 ps) and port skew
     - 16.7 ps, 9.5 ps
     - the same
   * - Power at TT on the workload run (goal 65 mW)
     - 56.97 mW
     - 52.71 mW
   * - IR drop, VDD / VSS
     - 0.71% / 0.91%
     - 0.61% / 0.82%
   * - Die (goal 21,376 um2)
     - 160.002 x 133.11 um, 21,297.9 um2
     - the same
   * - Cells: synthesized, placed
     - 31,060, 39,190
     - the same
   * - Coverage, lines and branches
     - 99.5% (763 of 767), 99.0% (311 of 314)
     - the same
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - the same
   * - Cycles per fault, map-done to replay
     - 1.6, 5
     - the same

The loop report on the routed layout (``make compact-loop-slack-routed``, in the same run) gives the
loop groups at 1.0 ns: ``to_replay`` +143.5 ps, ``table`` +179.9, ``t0_stage`` +186.9,
``to_scheduler`` +187.4, ``set_compare`` +223.0, ``t1_stage`` +151.5 ps outside the loop. At 1.25 ns
each is 250 ps more. The lock check passed at both levels. The IR drop's worst VSS point lies over
``u_pt.u_way0``, the worst VDD point at a leaf buffer of the tree beside the queue.
