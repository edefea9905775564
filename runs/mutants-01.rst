mutants-01: the merge order run against the sort array's surviving mutant
=========================================================================

Runs ``signoff-05`` and ``signoff-06`` left one mutant alive over all modules in both revisions:
bit 1 of an entry's stored access type held at 0 in the sort array's merge compare
(``rtl/fbs_sd.sv:136``, ``load_access > entry_access[i]``). The bench gained ``test=merge_order``
(``doc/verification.rst``, Testbench), and the ECO bench runs it as the last part of
``test=upgrade`` in place of its own merge part. This record holds the partial sign-off runs
of both revisions that followed, made with the tree of commit 9c38c5b except for the text of
one error message (the padding of the words "back to back"), which the run's messages below
still show.

.. code-block:: text

   signoff run signoff/fbs.toml     --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/mut-base
   signoff run signoff/fbs_eco.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/mut-eco

Where the mutation acts
-----------------------

The sign-off reads ``entry_access`` as a memory with one read port for each compare that the
generate loop makes, and draws the mutant on one port. Its mutated model
(``mutants/mutated.v`` of each run) holds the bit at the read of entry 37 (address 6'h25), and
feeds it to the compare with the broadcast access type. Base run (mutant 19); the ECO run's
mutant 21 has the same three lines with other net numbers:

.. code-block:: text

   assign _3087_ = \u_sd.entry_access [6'h25];
   assign _2742_ = _3087_[1] & ~(_2887_[19]);
   assign _3088_ = _1315_ > { _2742_, _3087_[0] };

So the mutant shows only when a weaker fault merges into a write or atomic entry at rank 37,
which needs 38 distinct pages in the batch before the merge. ``test=split`` merges into every
entry up to rank 38, but always a write into a read entry, which the mutation does not change;
the ECO bench's first merge part merged every pair on 16 pages, at ranks 0 to 15 only.

Results
-------

.. code-block:: text

   mut-base (fbs)
   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 82 s          lines 718 of 718, branches 301 of 301
   PASS  mutants      2 of 2 items passed, 604 s
         all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control   95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
   19,all,caught,test=merge_order,"rtl/fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, in the logic of u_sd.entry_access (Yosys's $memrd_v2, pin DATA, bit 1 of 2)"
   103,control,survived,,"rtl/fbs_ms.sv:118: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', in the logic of u_ms.run_ending"
   runs/19.log: BENCH ERROR edge 5524: merge order, 38 pages         , rank 37, access 2 then 1: descriptor ... w=0 ... acc=1 ..., expected ... w=1 ... acc=2 ...
                BENCH ERROR edge 11477: merge order, 38 pages         , rank 37, access 3 then 2: descriptor ... acc=2 ..., expected ... acc=3 ...

   mut-eco (fbs_eco)
   PASS  bench        16 of 16 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 129 s         lines 765 of 765, branches 319 of 319
   PASS  mutants      2 of 2 items passed, 677 s
         all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control   95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 1 set aside)
   21,all,caught,"test=upgrade,seed=1",".../eco/src/rtl/fbs_sd.sv:136: bit 1 of 'entry_access[i]' stuck at 0, in the logic of u_sd.entry_access (Yosys's $memrd_v2, pin DATA, bit 1 of 2)"
   107,control,survived,,".../eco/src/rtl/fbs_ms.sv:131: 'run_valid & !run_ending' stuck at 1 in 'open | (run_valid & !run_ending)', in the logic of u_ms.run_ending"
   runs/21.log: BENCH ERROR edge 38945: merge order, 38 pages         , rank 37, access 2 then 1: ...
                BENCH FAIL 3 errors in upgrade

Every other mutant of the draws kept its verdict of ``signoff-05``. The scheduler's open-run
mutant still survives in both revisions (``doc/verification.rst``, Sign-off figures). The
bench's own check of the same change, held at ranks 0, 19 and 37 by
``tests/cases/bench/merge_compare_weak.sed``, fails ``test=merge_order`` with errors at each of
the three ranks (``make bench-bad``).

Trace comparisons with the new run
----------------------------------

Both comparisons run every bench run of ``design.json``, now twelve, at commit 3385d7d:

.. code-block:: text

   make trace-compare        first against restructured loop RTL
   trace: run12 +test=merge_order            22234 core cycles  2779 APB cycles  same
   trace: PASS 12 runs, 156048 core cycles equal

   make eco-trace-compare    base against ECO RTL, base bench
   trace: run12 +test=merge_order            22234 core cycles  2779 APB cycles  same
   trace: PASS 12 runs and 217096 core cycles; 5 runs differ as listed and the others are equal
