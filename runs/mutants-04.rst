mutants-04: the retry buffer's end-of-batch case in the bench's limits table run
================================================================================

The bench's ``test=limits_table`` holds the case ``batch_end_passes_over_leaving_entry`` after
the consecutive batch ends in the retry buffer. The mutant is the one of ``mutants-03``
(``tests/cases/mutants/batch_end_to_t0.patch``): ``!remain[0]`` read for ``!remain[1]`` in the
table's pass of an end of batch to T0, so that a last entry joining a clear from the third
retry slot also ends the batch at the entry leaving the first slot.

Results, on the tree of commit 44acb5e (bench and RTL as in 72b38be):

.. code-block:: text

   make bench            base RTL        12 of 12 BENCH PASS, 2.73 s
                         limits_table    checks 40069, errors 0, faults 2405, descriptors 2389,
                                         map-dones 597, replays 607
   make eco-bench        ECO RTL         12 of 12 BENCH PASS, 3.25 s (own build folder)
   make meco-bench       metal-only RTL  12 of 12 BENCH PASS, 2.98 s
   make wide-bench       wide RTL        12 of 12 BENCH PASS, 2.50 s
   mutant RTL, every run of the bench (the build of make bench-bad)
                         11 runs BENCH PASS; limits_table BENCH FAIL 3 errors in limits_table
     BENCH ERROR edge 4229: end of batch passed while the first slot leaves: descriptor ... vpn=27040
       pages=1 ... last=1 eng=0020 ..., expected ... vpn=27040 pages=2 ... last=1 eng=0060 ...
     BENCH ERROR edge 4230: descriptor of batch 35 after its last_of_batch
     BENCH ERROR edge 4269: end of batch passed while the first slot leaves: unexpected descriptor
       ... vpn=27041 pages=1 ... last=1 eng=0040 ...
   make bench-bad        exit 0: "bench fails on the four bad designs, as it must: the merge order
                         run at ranks 0, 19 and 37 and the limits table run in the case 'end of
                         batch passed while the first slot leaves'"
   make bench-bad        with the bench of c3f3f7d, whose limits table run lacks the case
                         (TB_DIR set to a copy of it): "bench-bad: the limits table run passes
                         the end-of-batch mutant", exit 2

The mutant's limits table run adds 14 checks and one descriptor and one map-done to the figures
of the RTL's run, from the split run of two pages. Its three errors all fall in the case, and
every other case and run passes on it.
