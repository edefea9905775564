release-compare-02: release 1.2 RTL against release 1.1
=======================================================

The reference is a generated copy of 8db8946's RTL and ECO patch in ``rtl/release_1_1/`` and
``eco/release_1_1_rtl.patch`` (``make release-reference``). We ran ``make release-compare`` and
``make eco-release-compare`` on the RTL freeze of release 1.2 (d1a2e7d), which removes the
descriptor queue's holding register and its ``fetched`` flag and writes the replay ring's data on
every decided clear. The bad input and the loop comparison ran on the tree just before the
freeze, with the holding register already removed (``release-compare-bad``, ``trace-compare``,
``trace-compare-bad``, ``release-reference-check``).

Every run of both benches passed on release 1.1's RTL and on the current RTL, and every TRACE and
APB line was equal.

.. code-block:: text

   release-compare          trace: PASS 12 runs, 157152 core cycles equal
   eco-release-compare      trace: PASS 12 runs, 192704 core cycles equal
   release-compare-bad      release-compare-bad: a trace line differs in 12 runs
   trace-compare            trace: PASS 12 runs, 157152 core cycles equal
   trace-compare-bad        trace comparison fails on the altered loop, as it must
   release-reference-check  release-reference: 16 RTL files and the ECO patch are release 1.0.1's (8d5ab9e)
   release-reference-check  release-reference: 16 RTL files and the ECO patch are release 1.1's (8db8946)

The bad register file fails the bench in all 12 runs as well, so it shows the comparison failing
but not a slip that only the comparison finds. The loop comparison stays on release 1.0.1's copy,
since the first loop's scheduler and table have no ``scan_en`` port. The traces come from
Verilator, which has two states, and no gate-level netlist was part of this run.
