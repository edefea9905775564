signoff-25: every level with the end-of-batch case in the bench
===============================================================

The bench's ``test=limits_table`` gained the retry buffer's end-of-batch case (``mutants-04``),
and the sign-off of ``fbs`` now needs that run to fail on the planted mutant, so every level's
bench, gatesim, coverage and mutant checks were run again. Nothing else changed. The build
folder was empty at the start of the session, so the five layouts were made again from the
committed files at 4 threads (``make final views eco meco``, ``make compact-final`` and ``make
wide-final``, side by side, about 20 minutes), and each level was signed off with ``--record`` in
the working build of 44acb5e, three levels at a time::

    signoff run signoff/LEVEL.toml -j 4 --record --out build/signoff/LEVEL

``runs/signoff.csv`` came out of the ten runs unchanged, so every recorded figure is equal to
``signoff-22`` and ``signoff-23``, and so are the five layouts' timing, power and area.

The first run of ``fbs_meco`` failed its size, equivalence and gatesim checks, each on the
missing synthesized netlist ``build/meco/flow/1_synth.v``. ``make signoff`` builds that netlist
for the metal-only equivalence check, but the levels here were started without it. After
``make meco-synth`` both metal-only levels ran again; ``fbs_meco_1g``'s first run was stopped
before its end, since it read the same missing file. The verdict lines::

    SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS fbs_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_eco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_compact_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_wide_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of ``fbs``'s report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 812 s
    PASS  coverage     3 of 3 items passed, 1194 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  mutants      2 of 2 items passed, 2047 s
    PASS  faults       1 of 1 items passed, 156 s
      batch_end_to_t0: caught by bench:run/test=limits_table: BENCH FAIL 3 errors in limits_table,
      after: BENCH ERROR edge 4229: end of batch passed while the first slot leaves: descriptor
      tag=2 asid=c vpn=27040 pages=1 ...

The bench, coverage and mutant figures of each revision and derivative at 800 MHz:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - Lines / branches
     - Mutants all / control
   * - ``fbs``
     - 16 of 16
     - 99.45 / 99.00%
     - 96.7 / 90.0%
   * - ``fbs_eco``
     - 16 of 16
     - 99.48 / 99.05%
     - 96.7 / 95.0%
   * - ``fbs_meco``
     - 16 of 16
     - 99.49 / 99.06%
     - 96.7 / 95.0%
   * - ``fbs_compact``
     - 16 of 16
     - 99.49 / 99.06%
     - 96.7 / 95.0%
   * - ``fbs_wide``
     - 16 of 16
     - 99.24 / 98.76%
     - 96.7 / 95.0%

The survivors in ``fbs``'s run are the counter acknowledge synchronizer's inverted first stage
(all modules), and the scheduler's open-run end and the tracker's read enable (control).
