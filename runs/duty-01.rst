duty-01: SRAM port duties on the workload run, release 1.5's RTL and the mended RTL
==================================================================================

What was run: ``make sram-duty`` in a checkout of 65f3786 (release 1.5) and in the working tree at
3647f82, whose RTL is the mended one (tag pool, counter copy loop, status pair); ``make
eco-sram-duty`` at 3647f82 as well. Each runs the bench's workload test at 1.25 ns under the duty
monitor (``scripts/sram_duty_tb.sv``), seed 1.

.. list-table:: Core clock edges with the port enabled, of all edges of the run
   :header-rows: 1

   * - Port
     - Release 1.5
     - Mended RTL
   * - Fault buffer banks (each)
     - 3,395 of 17,155 (19.79%)
     - 3,422 of 16,899 (20.25%)
   * - Descriptor queue halves, read and write (each)
     - 2,519 (14.68%)
     - 2,572 (15.22%)
   * - Tracker
     - 5,035 (29.35%)
     - 5,141 (30.42%)
   * - Table ways, read (each)
     - 11,285 (65.78%)
     - 11,047 (65.37%)
   * - Table way 0 to 3, write
     - 7,021 / 2,118 / 150 / 142
     - 7,069 / 2,184 / 142 / 142
       (41.83% / 12.92% / 0.84% / 0.84%)

The write-upgrade revision reads the same figures on the mended RTL.

On the mended RTL the workload issues 53 more descriptors (2,572 against 2,519), and the tracker,
written once a run and read once a map-done, is enabled at 106 more edges, while the run ends
256 edges sooner. A tag freed by a clear now serves the next decision, so fewer entries are sent
back to wait and join later runs, and more runs open. The tracker's duty of 30.42% was over the
check's former ceiling, 30.3% (the plan's 29.3% of release 1.0.1, plus one point), so
``sram-duty`` and ``eco-sram-duty`` failed on the mended RTL.

The ceilings (``scripts/sram_duty.tsv``) are now each port's duty on the mended RTL, rounded up to
a tenth, plus one point: 21.3, 16.3, 31.5, 66.4, 42.9, 14.0, 1.9 and 1.9%. The tracker's ceiling
rose by 1.2 points and the table ways' read ceiling fell by 0.4. The tracker's enable mutant still
reads 100.00% against 31.5%, and the over-ceiling case (``tests/cases/duty/over.log``) now sets
the queue's high read port at 16.90% against 16.3%, since its former 16.03% is within the new
ceiling. All seven bad inputs of ``sram-duty-bad`` fail for their own reasons.
