proofs-03: the descriptor queue's holding register proved redundant and removed
===============================================================================

Since release 1.1 each descriptor queue register file in ``fbs_ms`` has its read clock gated by
its read enable, ``fetch``. The read data therefore keep the last fetched row until the next
fetch, which is what the 126-bit ``hold`` register with ``hold_valid`` was kept for. We proved
the scheduler with and without the register equal and then took the register, ``hold_valid``
and the head select out of ``rtl/fbs_ms.sv``. ``head`` is now ``queue_head``, ``head_valid`` is
unchanged, and the ECO patch takes ``hold_port`` out the same way, so ``head_port`` is
``queue_port``.

``proofs/descriptor_hold.py`` builds a miter of ``fbs_ms`` against its reference form with
Yosys and decides it with ABC (``scorr -F 1`` then ``dprove``). The reference is the current
RTL with ``proofs/descriptor_hold_reference.patch`` applied, which turns it back into release
1.1's ``fbs_ms.sv``: the register, ``hold_valid``, the head select and ``fetched``, the flag that
loaded the register and has no other reader, so it went with it. The ECO revision's reference
has ``proofs/descriptor_hold_eco_reference.patch``, which gives release 1.1's ECO scheduler and
so also adds ``hold_port``. Both copies start at zero with every input free in every frame, reset
included. Every output port of ``fbs_ms`` is compared in every frame, and so are the masked
inputs of the three cut macros.

The proof rests on one assumption, which the script prints on its first line. The read data
change only at an edge of the gated read clock, and ``scan_en`` is 0. The macro proof model
(``proofs/descriptor_hold_macros.sv``) keeps the register file's read register on the macro's
read clock pin and loads it at every edge of that pin, so it does not lean on the macro model's
X. Whether an edge comes without a read is left to the wrapper's own clock gate, which the
script reads as a clock enable with ``SE`` tied to 0. A wrapper that lets an edge through
without a read must therefore fail, and the bad inputs show it does.

.. code-block:: text

   make prove-descriptor-hold
   prove-descriptor-hold: assumption: read data change only at an edge of the gated read clock, with scan_en = 0
   prove-descriptor-hold: miter of 3066 flops, 373 free input bits, built in 8.9 s
   prove-descriptor-hold: ABC: Networks are equivalent.  Time =    11.86 sec (32.8 s)
   prove-descriptor-hold: PASS: no output of fbs_ms can differ in any frame, given that read data change only at an edge of the gated read clock, with scan_en = 0 (42 s in all)

   make eco-prove-descriptor-hold
   eco-prove-descriptor-hold: miter of 3201 flops, 375 free input bits, built in 9.7 s
   eco-prove-descriptor-hold: ABC: Networks are equivalent.  Time =    53.31 sec (70.4 s)
   eco-prove-descriptor-hold: PASS: no output of fbs_ms can differ in any frame, ... (80 s in all)

   make prove-descriptor-hold-bad
   ... fetch_while_waiting: ABC: counterexample at frame 4: u_dq_hi.u_mem.u_cut.read_address (1 bit), u_dq_hi.u_mem.u_cut.read_enable (1 bit), u_dq_lo.u_mem.u_cut.read_address (1 bit), u_dq_lo.u_mem.u_cut.read_enable (1 bit) (21.1 s)
   ... read_clock_on_write: ABC: counterexample at frame 5: u_trk.u_mem.u_cut.address (1 bit), u_trk.u_mem.u_cut.write_data (24 bits) (14.5 s)
   ... read_clock_ungated: ABC: counterexample at frame 5: u_trk.u_mem.u_cut.write_data (1 bit) (19.2 s)

These are the runs on the RTL freeze of release 1.2 (d1a2e7d), after ``fetched`` went as well.
Before the RTL change we ran the same script on the old RTL, with a patch that took the register
out of the design copy. It passed both revisions, in 30 s for the base (3066 flops, ABC 7.5 s)
and 93 s for the ECO (3201 flops, ABC 65.9 s). The three bad inputs gave the same counterexample
frames on it. ``scorr`` cuts the base miter from 3066 flops to 1825 before ``dprove``. The
three runs of the table were made side by side, one thread each.

The bad inputs are in ``tests/cases/proofs/``. Two of them change the register file wrapper,
which both copies share. One takes the read clock straight from the core clock, and the other
enables the read gate on a write as well. In both the head of the copy without the register
changes while it waits, and the first port to differ is the tracker write of the next issue.
The third fetches whenever a row is unfetched, so the register files' read port differs at once.

=========================== ======================= =======================
Run                         With ``hold`` (before)  Without ``hold`` (after)
=========================== ======================= =======================
base proof                  PASS, 30 s              PASS, 42 s
ECO proof                   PASS, 93 s              PASS, 80 s
``fetch_while_waiting``     counterexample, frame 4 counterexample, frame 4
``read_clock_on_write``     counterexample, frame 5 counterexample, frame 5
``read_clock_ungated``      counterexample, frame 5 counterexample, frame 5
=========================== ======================= =======================

With the register removed, the base's sign-off of lock, design and bench passed (bench 16 of 16
items, 94 s). The port traces of every bench run are equal against the first loop and against
release 1.1 in both revisions, apart from the five ECO runs that ``eco/trace_differ.txt`` lists.

.. code-block:: text

   trace-compare        trace: PASS 12 runs, 157152 core cycles equal
   eco-trace-compare    trace: PASS 12 runs and 218200 core cycles; 5 runs differ as listed and the others are equal
   release-compare      trace: PASS 12 runs, 157152 core cycles equal
   eco-release-compare  trace: PASS 12 runs, 192704 core cycles equal

Not checked here. Both copies start from the zero state, and unlike the open-run proof this one
has no induction step for other equal start states. The proof says nothing about scan shift. The
ECO revision's sign-off bench was not run, because its design file names the patched copy in the
main build folder, but its bench runs pass in ``eco-release-compare``. We made no timing run on
the new head path.

The register went for two reasons, the proof and the path report of speed-01. At 1.0 ns on
release 1.1's ECO layout, the descriptor queue's read data ran through the head select to the
scheduler's read pointer and credits at -37.4 ps, 62 endpoints short. Without the register, 126
flops and their select are gone from that path.
