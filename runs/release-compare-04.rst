release-compare-04: the comparisons with earlier RTL over whole runs, each reference with the mends
====================================================================================================

The table loop comparison and the comparisons with release 1.1's RTL take earlier RTL as their
reference, and the current RTL holds the mends of the tag pool, the counter copy loop and the status
pair, whose tests the benches hold. Each reference is now built from a copy of the earlier files with
the patch of its mends in ``tests/cases/mends/`` applied (no fuzz), and the comparisons take no list
of differing runs: every run must pass the bench in both RTLs with equal TRACE and APB lines over its
whole length. The RTL, the constraints and the layouts are unchanged.

The targets below ran one after another on the tree of d5eaf69 with ``build/trace``,
``build/release``, ``build/release_x`` and ``build/trace_base`` removed first, so every reference was
patched and built afresh:

.. code-block:: text

   trace-compare            trace: PASS 12 runs, 180896 core cycles equal
   trace-compare-bad        trace comparison fails on the altered loop, as it must
   release-compare          trace: PASS 12 runs, 180896 core cycles equal
   release-compare-bad      release-compare-bad: a trace line differs in 12 runs
   eco-release-compare      trace: PASS 12 runs, 216528 core cycles equal
   release-compare-x        trace: PASS 12 runs, 180896 core cycles equal
   release-compare-x-bad    four-state release comparison fails all 12 runs on the read mux with unknown bits, as it must
   eco-release-compare-x    trace: PASS 12 runs, 216528 core cycles equal
   eco-trace-compare        trace: PASS 12 runs and 249392 core cycles; 5 runs differ as listed and the others are equal
   eco-trace-compare-bad    ECO trace comparison fails on a wrong list, as it must
   meco-trace-compare-base  trace: PASS 12 runs, 212920 core cycles equal
   release-reference-check  release-reference: 16 RTL files and the ECO patch are release 1.0.1's (8d5ab9e)
   release-reference-check  release-reference: 16 RTL files and the ECO patch are release 1.1's (8db8946)

The altered loop (``tests/cases/trace/fbs_pt.sv``) now takes the same mends as the first loop, so its
failure comes from the loop alone: ``test=random`` with seeds 1 and 2 differ from trace lines 4,245
and 9,311 with both benches passing, and the altered loop fails the bench in ``test=join``; the other
nine runs are equal. The bad register file of ``release-compare-bad`` fails the bench in every run, as
before.

``eco-trace-compare`` keeps its list of the five runs in which the write-upgrade RTL acts otherwise on
the base bench (``eco/trace_differ.txt``). With the rule that both variants pass every run, it failed
five runs, since the write-upgrade RTL fails the base bench in each of them (6,191, 6,228 and 5,411
errors in the three random runs, 98 in ``reset_core`` and 1,877 in ``reset_apb``). There the
candidate alone may fail the bench in a listed run, and the reference must pass every run.

Each patch was also seen to fail: ``release_1_1.patch`` on a copy of the current ``fbs_ms.sv`` and
``fbs_cfg.sv`` (already mended: every hunk skipped, exit 1), and on release 1.1's copy with one
context line of the tag pool changed (one hunk of three failed, exit 1). The make rules stop on that
exit.

The traces come from Verilator in two states and from the simulator in four; no gate-level netlist
was part of this run.
