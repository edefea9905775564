signoff-12: release 1.2 from a clean checkout
=============================================

The release run of release 1.2, in a fresh clone of commit 07b05ef with an empty build folder,
alone on the machine:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

with the Makefile's defaults: all four levels (``fbs``, ``fbs_eco``, ``fbs_1g``, ``fbs_eco_1g``),
two at a time, seven jobs each. Commit 07b05ef differs from e569081, the tree of the recorded run
``signoff-11``, only in documentation. The run synthesized and laid out the base at 1.0 ns,
applied the ECO to its routed database, ran the own checks of both revisions (scan shift,
floorplan, four-state reset, the open-run and descriptor-hold proofs, the release trace
comparisons, the ECO's equivalence and frozen exceptions, and the loop slack and clock arrivals
at SS, TT and FF for each grade) and the four whole sign-offs at the release bars with nothing
pending. All four ended in SIGNOFF PASS, and the record check found every recorded figure equal
to ``runs/signoff.csv``, the figures of ``signoff-11``. It took 87 min 7 s.

.. code-block:: text

   fbs      scan: PASS, 8 chains of 933 934 934 933 934 934 934 279 flops shifted 950 cycles
   fbs      prove-open-run: PASS: no compared port can differ in any frame (25 s in all)
   fbs      prove-descriptor-hold: PASS: no output of fbs_ms can differ in any frame, given that read
            data change only at an edge of the gated read clock, with scan_en = 0 (24 s in all)
   fbs      trace: PASS 12 runs, 157152 core cycles equal
   fbs      loop: core_clk period 1250 ps, stage final: table 414.7 ps
   fbs      loop: core_clk period 1000 ps, stage final: table 164.7 ps
   fbs_eco  eco: 312 cells added, 33 removed, 0 moved, 27 resized
   fbs_eco  scan: PASS, 8 chains of 935 935 936 936 935 935 935 279 flops shifted 952 cycles
   fbs_eco  equivalence: EQUIVALENT (exit 0), synthesized and routed netlists
   fbs_eco  eco-prove-open-run: PASS: no compared port can differ in any frame (24 s in all)
   fbs_eco  eco-prove-descriptor-hold: PASS (54 s in all)
   fbs_eco  eco-except: PASS 11 flops and 33 removed cells, as the ECO stage lists them
   fbs_eco  trace: PASS 12 runs, 192704 core cycles equal
   fbs_eco  loop: core_clk period 1250 ps, stage eco: table 373.4, to_scheduler 292.8, to_replay 301.6 ps
   fbs_eco  loop: core_clk period 1000 ps, stage eco: table 123.4, to_scheduler 42.8, to_replay 51.6 ps
   PASS  record       21 of 21 items passed (fbs, fbs_1g)
   PASS  record       23 of 23 items passed (fbs_eco, fbs_eco_1g)
   SIGNOFF PASS fbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbs_eco_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off's check list of ``fbs_1g``, with the seconds from the run's start at which each
check ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 220 s
   PASS  corners      11 of 11 items passed, 221 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 245 s
   PASS  placement    4 of 4 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  grid         7 of 7 items passed, 324 s
   PASS  crossings    7 of 7 items passed, 597 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  bench        16 of 16 items passed, 758 s
   PASS  macros       11 of 11 items passed, 759 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  power        4 of 4 items passed, 976 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  exceptions   3 of 3 items passed, 1236 s
   PASS  clocks       16 of 16 items passed, 1236 s
   PASS  constrained  19 of 19 items passed, 1237 s
   PASS  sdc          21 of 21 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s

The mutant runs drew the same survivors as ``signoff-11``: in ``fbs`` the open-run mutant (103)
and the tracker's enable held at 1 (106), in ``fbs_eco`` the open-run mutant. ``mutants-02``
reads mutant 106 in this run's mutated model.

Hand-off
--------

``make handoff handoff-compare-bad handoff-grade-bad HANDOFF_JOBS=3 HANDOFF_THREADS=4`` in the
same checkout took 45 s (``handoff-1.2``). The two LEFs have the same outline, pins and notch, the
LEF comparison fails on a moved pin, and the grade check fails on all 21 faulty copies:

.. code-block:: text

   lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers
   handoff-compare-bad: the comparison fails on the moved pin as it should
   handoff-grade-bad: the grade check fails on all 21 faults as it should

Worst slack of the base at each grade, from its summary, each grade, mode and corner timed in a
session of its own on that corner's extraction:

.. code-block:: text

   mode   corner period    setup  failing     hold  failing
   func   SS       1000     75.1        0     34.1        0
   func   FF       1000    205.0        0     14.1        0
   shift  SS      10000   5431.6        0     34.1        0
   shift  FF      10000   5685.3        0     14.1        0
   func   SS       1250    325.1        0     34.1        0
   func   FF       1250    455.0        0     14.1        0

and of the ECO revision:

.. code-block:: text

   mode   corner period    setup  failing     hold  failing
   func   SS       1000     19.5        0     33.8        0
   func   FF       1000    205.0        0     14.1        0
   func   SS       1250    269.5        0     33.8        0
   func   FF       1250    455.0        0     14.1        0
   shift  SS      10000   5431.6        0     33.8        0
   shift  FF      10000   5685.3        0     14.1        0

These are the router's timer on the hand-off's extraction; the sign-off's own figures are those of
``signoff-11``, which the record check found equal.
