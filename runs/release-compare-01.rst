release-compare-01: release 1.1 RTL against release 1.0.1
=========================================================

The RTL of commit cdbe392 clocks every SRAM port, the fault-ingress entries, the fault-buffer line
registers and the descriptor registers through their own clock gates, and the ECO patch was
rebased on it. We ran ``make release-compare``, ``make eco-release-compare`` and
``make release-compare-bad`` one after another, each with ``make -j2``, in a working tree of
cdbe392 with the new reference copy and targets added and no other change to the RTL, the bench
or the ECO patches. The ECO bench and RTL came from ``make eco-source``'s copy, which equalled
a fresh application of both patches to that tree.

Every run of both benches passed on the release's RTL and on the new RTL, and every TRACE and APB
line was equal. The reference check found the 16 RTL files and the ECO patch equal to those of
commit 8d5ab9e in both comparisons.

.. code-block:: text

   release-compare      release-reference: 16 RTL files and the ECO patch are release 1.0.1's
   release-compare      trace: PASS 12 runs, 157152 core cycles equal
   eco-release-compare  trace: run12 +test=upgrade +seed=1        55650 core cycles  6956 APB cycles  same
   eco-release-compare  trace: PASS 12 runs, 192704 core cycles equal
   release-compare-bad  trace: FAIL
   release-compare-bad  release-compare-bad: a trace line differs in 12 runs
   release-compare-bad  release-reference: FAIL build/release/altered differs from release 1.0.1 (8d5ab9e)
   release-compare-bad  release comparison fails on the altered register file, as it must

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 16 20

   * - Target
     - Runs
     - Core cycles
     - Result
     - Time (two builds, then the runs)
   * - ``release-compare``
     - 12
     - 157,152 equal
     - PASS
     - 178 s
   * - ``eco-release-compare``
     - 12
     - 192,704 equal
     - PASS
     - 381 s
   * - ``release-compare-bad``
     - 12
     - a line differs in all 12
     - fails, as it must
     - 118 s (one build)

The bad register file (``tests/cases/release/fbs_regfile_128x64.sv``) clocks its read port with
the write enable, so the descriptor queue's reads are lost. In ``test=latency`` the traces first
differ at line 529, core cycle 472, where the first descriptor is issued. The release's RTL drives
``ce_desc`` with 100018010000070000300 (hexadecimal, leading zeros dropped) and the bad RTL
drives zero. The bench reports ``BENCH ERROR edge 472: page count 0`` at the same edge and fails
all 12 runs, so this case does not show a difference that only the trace comparison would catch.

The traces come from Verilator, which has two states, so an unknown value in either RTL is
compared as whatever value Verilator gives it. Traces from the four-state simulator were not
compared, and the gate-level netlists were not part of this run.
