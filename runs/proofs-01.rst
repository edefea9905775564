proofs-01: the scheduler's open-run mutant proved unobservable
===============================================================

The sign-off's control survivor in both revisions holds ``run_valid & !run_ending`` at 1 in the
next state of ``run_ending`` (mutant 103 of ``fbs``, 107 of ``fbs_eco``). Its own equivalence
attempt for it ends with an empty log at its time limit, so it stays a survivor in the
sign-off's count. ``tests/cases/mutants/open_run_end.patch`` makes the same change. In the
sign-off's mutated model of the base in ``signoff-07`` (``mutants/mutated.v``), the mutant's
select bit is ORed into one term, which passes through the OR with ``open`` and the AND with
``batch_end`` into the reset multiplexer of one flop, ``run_ending``, and into nothing else:

.. code-block:: text

   assign _2836_ = _3586_ | _2887_[103];
   assign _3587_ = _3578_ | _2836_;
   assign _3588_ = _3587_ & _3535_;
   assign _2615_ = _1078_ ? 1'h0 : _3588_;
       _1170_ <= _2615_;
 ``proofs/open_run.py`` builds a miter of
the top against that change with Yosys and decides it with ABC: the scheduler and the
in-flight table as RTL, the five other blocks, both reset synchronizers and the seven macros of
those two blocks cut, their outputs free inputs shared by both copies and their inputs compared
in every frame, from all flops at 0 with every input and the core reset free. It then checks
the induction step of the invariant from any pair of states that meets it: every flop equal,
except ``run_ending`` while ``run_valid`` is 1 and ``entry_last`` while ``entry_valid`` is 1.
The runs below were made on the files of the commit that adds this record.

.. code-block:: text

   make prove-open-run
   prove-open-run: mutant line 118: run_ending <= (open | 1'b1) & batch_end;
   prove-open-run: miter of 4366 flops, 1224 free input bits, built in 12.1 s
   prove-open-run: compared in every frame: 104 ports, 2141 bits that are not constant
   prove-open-run: ABC: the reduced miter has no flop and its output is UNSATISFIABLE (6.5 s)
   prove-open-run: induction step over 2181 flop pairs (2 guarded) and 4 merged flops: UNSATISFIABLE, the invariant holds (0.1 s)
   prove-open-run: PASS: no compared port can differ in any frame (19 s in all)

   make eco-prove-open-run
   eco-prove-open-run: mutant line 131: run_ending <= (open | 1'b1) & batch_end;
   eco-prove-open-run: ABC: the reduced miter has no flop and its output is UNSATISFIABLE (11.6 s)
   eco-prove-open-run: induction step over 2250 flop pairs (2 guarded) and 9 merged flops: UNSATISFIABLE, the invariant holds (0.1 s)
   eco-prove-open-run: PASS: no compared port can differ in any frame (21 s in all)

   make prove-open-run-bad
   open_run_end_bad (batch_end held at 1):  counterexample at frame 13 on the descriptor queue's write; PASS, 78 s
   open_run_end_unmasked (the mutant with an enqueue of run_ending | (run_valid & open)):
                                             counterexample at frame 5; invariant SATISFIABLE; PASS, 38 s

A first form of the script proved the whole top with no block cut equivalent in 675 s, but its
first bad input reached no verdict in 1,800 s, so that form was dropped: a check that cannot be
seen to fail is not kept.

The bench's ``test=limits_table`` gained directed cases of batches that end without an
allocation while every credit is used up (``tb/fbs_open_run.svh``). A throw-away copy of the
bench that printed the scheduler's ``run_valid`` and ``run_ending`` showed the run reaching the
mutated state in three cycles (edges 2962, 4554 and 4818), and the run passing on the original
and the mutant RTL with equal port traces over its 5,282 edges. With the cases in:

.. code-block:: text

   make bench           12 runs BENCH PASS, 2.50 s in all (limits_table 0.03 s)
   make eco-bench       12 runs BENCH PASS, 2.36 s in all
   make trace-compare   trace: PASS 12 runs, 157152 core cycles equal
   make eco-trace-compare
                        trace: PASS 12 runs and 218200 core cycles; 5 runs differ as listed and the others are equal
