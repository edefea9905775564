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

Excerpts of ``build/signoff/fbs_compact_1g``
--------------------------------------------

The checks in the order they ended (``fbs_compact_1g.log``), and some items of ``report.json``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 123 s
    PASS  bench        16 of 16 items passed, 319 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  power        4 of 4 items passed, 589 s
    PASS  drc          3 of 3 items passed, 663 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  clocks       16 of 16 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared

    slack: setup/func/SS: 0.1066 ns (at least 0), fi_valid[1] to u_fi.room[1]$_SDFF_PP0_/D
    slack: hold/func/FF: 0.013344 ns (at least 0), u_cfg.hold_credits[23]$_DFFE_PP_/QN to u_cfg.apb_prdata[7]$_SDFF_PP0_/SI
    clocks: port_skew/func/SS/core_clk: 0.0068408 ns (at most 0.05), u_rp.count_replay$_SDFF_PP0_/CLK at 0.2267, mean 0.2198
    clocks: slew/func/TT: 44.635 ps (at most 60), u_sd.entry_key[0][29]$_DFFE_PP_/CLK; 0 of 6862 pins over
    ir: drop/VDD: 0.71129 % (at most 2), 4.98 mV at clkbuf_leaf_26_core_clk (95.796, 52.38)
    ir: drop/VSS: 0.90671 % (at most 2), 6.35 mV at u_pt.u_way0.u_mem (90.418, 98.64)
    goals: die_area_um2: 21298 (at most 21376)
    goals: clock_skew_ns: 0.01667 (at most 0.02)
    lock: files: 0 of 10 locked files are missing or changed
    routing: rules: 0 violations
    routing: top_layer: 0 nets above M7

The worst setup path at 1.0 ns is a fault-ingress input into its skid buffer, not the table loop, whose
worst group has 143.5 ps.
