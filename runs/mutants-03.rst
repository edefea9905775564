mutants-03: the retry buffer's end-of-batch mutant and the directed run
=======================================================================

The mutant reads ``!remain[0]`` for ``!remain[1]`` in the table's pass of an end of batch to T0
(``rtl/fbs_pt.sv``, ``to_t0``; ``tests/cases/mutants/batch_end_to_t0.patch``). It differs from
the RTL only when the third retry slot joins a clear with its end of batch while the second
slot stays and the first leaves for T0: the RTL passes the end to the second slot alone, the
mutant also to the leaving entry.

Results, on the tree of commit 269613f:

.. code-block:: text

   locked bench, 12 runs on the mutant RTL     every run BENCH PASS
   bench-directed        base RTL    checks 104, errors 0, faults 8, descriptors 5, map-dones 5, replays 7
   eco-bench-directed    ECO RTL     the same figures, BENCH PASS
   meco-bench-directed   metal-only  the same figures, BENCH PASS
   bench-directed-bad    mutant RTL  BENCH FAIL 3 errors in directed
     BENCH ERROR edge 797: end of batch passed while the first slot leaves: descriptor ... vpn=27040
       pages=1 ... last=1 eng=0020 ..., expected ... vpn=27040 pages=2 ... last=1 eng=0060 ...
     BENCH ERROR edge 798: descriptor of batch 4 after its last_of_batch
     BENCH ERROR edge 837: end of batch passed while the first slot leaves: unexpected descriptor
       ... vpn=27041 pages=1 ... last=1 eng=0040 ...
   bench-directed-bad    with the case left out of test=directed: "the directed run passes the
                         end-of-batch mutant", exit 2
   signoff run signoff/fbs.toml --only faults (faults-01)
     PASS  faults  1 of 1 items passed, 102 s
     batch_end_to_t0: the command exited with 2 and printed 'end of batch passed while the first
     slot leaves'

The locked bench's retry-buffer cases send back one-fault batches, and no run offers the clear
of a batch's last entry in the cycle after the buffer wakes, which only the walk of a run of two
pages or more does. The directed case makes that cycle: the mutant's leaving entry ends the
batch alone, its run of two pages splits into two one-page runs, and the model's own check of
``last_of_batch`` fails as well.
