proofs-02: the open-run proof on the clock-gated RTL
====================================================

The power changes to the RTL put clock gates on every SRAM wrapper's macro clock pins and on the
scheduler's four copy-engine descriptor registers (``g_descriptor`` in ``fbs_ms``), each of
which now loads under ``reset || (issue && select[p])``. The fault interface and the fault
buffer gained gates as well, and ``scan_en`` became a port of ``fbs_fi``, ``fbs_fb``, ``fbs_ms``
and ``fbs_pt``. Every gate is the kit's clock gate cell. The proof read that cell through its
latch model, so the four descriptor gates left latches in the kept scheduler, and
``make prove-open-run`` stopped at its latch check:

.. code-block:: text

   ERROR: Assertion failed: selection is not empty: t:$*latch* t:$sr t:$ff t:$_FF_

The front end now keeps the gate cell as a black box, and ``proofs/open_run.py`` reads each
gate as a clock enable in the netlist of each copy. Every flop on a gate's output moves to the
gate's clock input, behind a multiplexer that holds its value while ``ENA | SE`` is 0, and the
gate is removed. This is exact because the gate passes a rising edge only when ``ENA | SE`` was
1 while the clock was low before it, and it keeps one frame to one core clock cycle, so the
checks, the invariant and the replay of a counterexample stay as they were. The 13 gates of the
SRAM wrappers drive only macro clock pins that the cut models ignore, so they are removed once a
check has confirmed that each one's ``ENA`` is a compared port and its ``SE`` a shared input.
Both copies' macros then see the same edges. A gate whose output reaches anything but the
rising-edge clock of a flop stops the run. The scope, the compared ports and the invariant are
unchanged. The descriptor registers (now ``u_ms.g_descriptor[p].descriptor``) pair by name
like every other flop, so the invariant does not need to name them. Two more ports are compared
than before. These are the ``scan_en`` inputs of the cut ``fbs_fi`` and ``fbs_fb``. The three
mutant patches still apply to the new ``fbs_ms.sv``, one line further down.

.. code-block:: text

   make prove-open-run
   prove-open-run: gold clock gates: 4 read as clock enables of 512 flop bits, 13 that clock nothing removed
   prove-open-run: miter of 4366 flops, 1224 free input bits, built in 10.4 s
   prove-open-run: compared in every frame: 106 ports, 2143 bits that are not constant
   prove-open-run: ABC: the reduced miter has no flop and its output is UNSATISFIABLE (10.2 s)
   prove-open-run: induction step over 2181 flop pairs (2 guarded) and 4 merged flops: UNSATISFIABLE, the invariant holds (0.1 s)
   prove-open-run: PASS: no compared port can differ in any frame (21 s in all)

   make eco-prove-open-run
   eco-prove-open-run: PASS: no compared port can differ in any frame (21 s in all)

   make prove-open-run-bad
   prove-open-run-bad open_run_end_bad: PASS: the proof fails on this mutant with a counterexample, as it must (75 s in all)
   prove-open-run-bad open_run_end_unmasked: PASS: the proof fails on this mutant with a counterexample, as it must (43 s in all)

=========================== ============================== ==============================
Run                         Release 1.0.1 (proofs-01)      Clock-gated RTL
=========================== ============================== ==============================
open-run mutant             PASS, 19 s                     PASS, 21 s
ECO open-run mutant         PASS, 21 s                     PASS, 21 s
``open_run_end_bad``        counterexample, frame 13, 78 s counterexample, frame 21, 75 s
``open_run_end_unmasked``   counterexample, frame 5, 38 s  counterexample, frame 5, 43 s
=========================== ============================== ==============================

The runs were made one at a time, each on a single thread. The frame that ABC's equivalence
check reports is not the shortest. A bounded check of 14 frames (``bmc3 -F 14``) on the same
miter of ``open_run_end_bad`` asserted its output at frame 6 in 2.0 s.

Each new or kept check was seen to fail on a throw-away input made for this run: a descriptor
register on the falling edge of its gated clock, the gated clock used as data, the gate's clock
input tied to ``reset`` (flop check), a latch in the issue logic (latch check), an instance of
an extra black-box cell (instance check), and a wrapper copy whose read gate takes
``read_enable | write_enable`` (the wrappers' gate check). These inputs are not yet kept as test
cases. The clock-enable reading assumes that the clock is low before every rising edge, the first
one included. The gates of the cut blocks are outside this proof, as those blocks are.
