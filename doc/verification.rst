Fault batcher and migration scheduler: verification
===================================================

The block is verified by a self-checking top-level testbench written from the interface
document, by two protocol models of the replay and ordering rules, and by the sign-off's
checks of the RTL and the netlists. A few own checks cover what those do not.

Testbench
---------

The bench (``tb/fbs_tb.sv``) drives every port, plays the copy engines and the neighbour, and
checks the block against a reference model (``tb/fbs_model.sv``). The model predicts batches,
merges, runs and the transfer split, descriptor fields, credits and round-robin issue, map-done
drops, replays, counters and registers. Where the cycle of an outcome is not fixed at the
ports, the scoreboard checks what the specification states: every taken fault is replayed to
its engine exactly once after its page's map-done, no replay names an engine without a waiting
fault, no page is in two unreplayed migrations, no tag serves two runs, and issue follows the
descriptor sequence. Directed tests use the edge timings of the interface document to place a
lookup at a chosen cycle. The bench follows ``BATCH_DEPTH`` from the design's package and
passes at depths 24, 32 and 40.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - ``test=workload``
     - The sustained mix of the plan, with the figures ``sustained_cycles`` and
       ``sustained_faults`` over a window of 40 x 2 x ``BATCH_DEPTH`` cycles, and the scattered
       one-page limit case (R10). It fails above 2.0 cycles per fault or off the planned pace.
   * - ``test=latency``
     - Map-done to replay at exactly five cycles with the array idle and loading, the only
       run that prints ``map_done_to_replay_cycles``; a clear behind a draining batch; dropped
       map-dones (R11)
   * - ``test=random`` (seeds 1 to 3)
     - 20,000 cycles each with backpressure on every port, code and timeout changes, set
       conflicts, counter and status reads
   * - ``test=join``
     - A fault one cycle before and one, two and three cycles after its page's clear, with
       empty cycles, drained entries or clears between; a sent-back entry joining a clear;
       the next batch loading from the backlog (R3, S2, S3)
   * - ``test=split``
     - Codes 0 to 7, the writable cut, address-space cuts, merges into every entry, code and
       timeout written in mid-batch, timeout bounds, full batches (R2, R9)
   * - ``test=limits_table``
     - Every tag in use, the freed tag reused, five pages of one set, an open run across a
       send-back; batches that end in the retry buffer on consecutive cycles, and a batch's
       last entry joining a clear from the third retry slot as the first slot leaves
       (below); batches that end without an allocation, with no run open or in the cycle
       after a run's end, while every credit is used up, each queued descriptor checked in
       order; with every tag out on a fresh core, a fault taken at each edge from m-4 to m+3 of
       the map-done at edge m that frees the only tag, so that at m-1 its entry is decided in
       the cycle after that clear, each taking the freed tag on the port given a credit, and a
       later fault taking the next freed tag
   * - ``test=limits_queue``
     - Queue and fault buffer full, zero credits then the enable, the enable while enabled,
       credit saturation, credit pulses meeting issues, long replay backpressure, a full tag
       queue, the replay FIFO's depth (R8)
   * - ``test=reset_core``
     - Core reset in mid-traffic with a transfer offered on every port as it asserts, ports
       closing at the edge, stale credits and map-dones for all tags while new runs wait
       unissued, the enable after the reset, an access in the first cycle after the
       initialization; ``FAULTS`` reading 0 from 16 ``apb_clk`` cycles after a core reset
       zeroes it and after the release, with the reset placed at each of 16 core cycles
       (R5, R6, S1, S5)
   * - ``test=reset_apb``
     - The register map, an access held through a register reset, an access in the first
       cycle after the release, the core keeping its copy, a transfer cut short; ``FAULTS``,
       ``DESCRIPTORS`` and ``REPLAYS`` read across a register reset of 60 cycles under
       traffic, each a value held in the 16 ``apb_clk`` cycles before the read, or 0 in the
       first reads after the release (R6, S5)
   * - ``test=merge_order``
     - The merge rule of the interface document (Normal operation, Batches) at every entry
       rank that a merge can reach: each batch loads p distinct pages, then a second fault on
       each of the top pages, so that each merge finds its page at a known rank of the array.
       Sixteen rotations give every rank from 0 to ``BATCH_DEPTH`` - 2 all sixteen ordered
       pairs of access types (624 cases at depth 40, counted by the run), and sixteen more
       batches merge each page back to back. Every descriptor's engine mask, access type and
       writable bit is checked against the rule, not against the RTL. Rank ``BATCH_DEPTH`` - 1
       is never merged into: a batch closes at its ``BATCH_DEPTH``-th fault, so at most
       ``BATCH_DEPTH`` - 1 entries are loaded when a fault merges.

All twelve runs take about 2 s together in Verilator (1.75 s in the run of ``make bench`` at
the commit that added ``test=merge_order``). ``make bench`` runs them, ``make sim`` runs one in
the four-state simulator, and ``make bench-bad`` shows the bench failing on a design that never
opens its ports, on one that drops an engine from some replays, and on a sort array whose
merge compare reads bit 1 of the stored access type as 0 at ranks 0, 19 and 37
(``tests/cases/bench/merge_compare_weak.sed``), where ``test=merge_order`` must report an
error at each of the three ranks, and on a retry buffer that passes the end of batch to the
entry leaving its first slot (``tests/cases/mutants/batch_end_to_t0.patch``), where
``test=limits_table`` must report an error in the case below.

The retry buffer's end of batch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch's last entry that joins a clear while it waits in the retry buffer passes its end of
batch to the nearest older entry still to be decided (interface document, Normal operation, Runs
and the transfer split). With the last entry in the third slot, the middle slot staying and the
first slot leaving for T0 in that cycle, the end goes to the middle slot alone, and the pass to
T0 (``to_t0`` in ``rtl/fbs_pt.sv``) stays low. The case needs three entries of one batch sent
back together, the buffer woken by a clear decision or an issue in the cycle before, and a clear
of the last entry's page decided in the next cycle. Only the walk of a run of two pages or more
offers clears on consecutive cycles, and the other retry-buffer cases of ``test=limits_table``
send back one-fault batches, so only the case below reaches it: RTL that reads ``!remain[0]``
for ``!remain[1]`` in that term passes every other case and run.

In the case (``batch_end_passes_over_leaving_entry`` in ``test=limits_table``), three one-page
runs and the first page of a two-page run fill the set of the batch's first entry. The batch
holds that set's new page, the page after it and the two-page run's second page, which is its
last entry; all three are sent back together. The walk of the two-page run clears its first
page, which frees a way of the full set and wakes the buffer, and clears its second page in the
next cycle, as the first slot leaves; the last entry joins that clear, and its engine is
replayed with it, five and six cycles after the map-done. The first two pages must form one run
of two pages that ends the batch, one batch after the two-page run's. With the mutant, the
leaving entry ends the batch alone, the run splits in two, and ``test=limits_table`` fails with
three errors (run ``mutants-04``), which ``make bench-bad`` needs, and the sign-off of ``fbs``
plants the same patch as a fault of its own, which ``test=limits_table`` must fail on.

Protocol models
---------------

``make model`` runs the messages model and the pipeline model (``doc/protocol_models.rst``),
each in its base form and in its write-upgrade form. Their two counterexamples became rules. The ready tag is never handed out twice, which the
scoreboard's tag rule checks in every run with several runs per batch (``test=split``,
``test=random``). The enable is written only while the core is disabled and ready, a rule for
software; ``test=reset_core`` checks the hardware's side, an enable written during the reset
and taken after the initialization.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Check, and the bad input it is seen to fail on
   * - ``trace-compare``
     - Every bench run on the first and the restructured loop RTL, every output compared in
       every cycle, both with the later mends (below); fails on an altered loop in
       ``tests/cases/trace/``
   * - ``check-reset-x``
     - A four-state run from unknown flops: no control output is unknown once the resets act;
       fails on a replay head without its reset (``tests/cases/reset/``)
   * - ``check-scan``
     - A shift through every chain of the routed netlist; fails on swapped or skipped flops
       (``tests/cases/scan/``)
   * - ``check-floorplan``
     - Utilization of the L, the notch, pin sides, macro orientation, chains, routing layers
       and the Vt mix; fails on a bad floorplan (``tests/cases/floorplan/``)
   * - ``ir``
     - The flow's static IR drop with the sign-off's feed points; fails on feed points off
       their straps (``tests/cases/ir/``)
   * - ``prove-open-run``, ``eco-prove-open-run``
     - Sequential equivalence of the top against the scheduler's open-run mutant
       (``tests/cases/mutants/open_run_end.patch``), in the base and the ECO RTL: the scheduler
       and the in-flight table as RTL, the other blocks and the macros cut, every compared port
       equal in every cycle from the zero state, and the induction step of the invariant from
       any equal state. ``prove-open-run-bad`` fails it on ``batch_end`` held at 1 and on an
       enqueue that reads ``run_ending`` alone (``tests/cases/mutants/``). The clock gates of the
       kept blocks are read as clock enables of the flops behind them (``proofs-02``)
   * - ``clock-arrivals``
     - Clock arrival at the registers by gate, the clock gates and the SRAM clock pins of the
       routed base at one corner; fails on an SRAM clock pin that no gate drives, a gate that
       drives no register, or a missing file (``tests/cases/clock/``)
   * - ``power-breakdown``
     - The power of a sign-off run by group, unit, SRAM port and register group, the groups adding
       up to the sign-off's figure; ``power-breakdown-bad`` fails it on a missing enable, an
       unparsed line, a truncated table, a sum that differs and a missing file
       (``tests/cases/power/``)
   * - ``eco-except``
     - The frozen exceptions of ``fbs_eco`` against the ECO stage's own change list;
       ``eco-except-bad`` fails it on release 1.0.1's list (``tests/cases/eco/``)
   * - ``prove-descriptor-hold``, ``eco-prove-descriptor-hold``
     - Sequential equivalence of the scheduler without the descriptor queue's holding register
       against release 1.1's scheduler with it, in both revisions, every output compared in
       every cycle from the zero state. It rests on the register files' read clocks being
       stopped whenever their read enables are low, with ``scan_en`` at 0, which the script
       prints. ``prove-descriptor-hold-bad`` fails it on an ungated read clock, a read clock
       enabled on writes and a fetch while the head waits (``tests/cases/proofs/``, ``proofs-03``)
   * - ``sram-duty``, ``eco-sram-duty``
     - The share of core clock edges at which each of the 17 SRAM ports is enabled on the
       workload run of each revision's bench, which runs unchanged under a monitor
       (``scripts/sram_duty_tb.sv``), held to each port's duty on that run of the current RTL
       plus one point (``scripts/sram_duty.tsv``, ``duty-01``). ``sram-duty-bad`` fails it on
       the tracker's enable held at 1 (``tests/cases/mutants/tracker_enable.patch``), which
       reads 100% against 31.5%, and on six bad logs: a missing port, an unparsed line, a
       failed run, a port over its ceiling and a port given twice (``tests/cases/duty/``,
       ``mutants-02``, ``duty-01``)
   * - ``cfg-cdc-check``
     - A bench of the register unit alone (``tests/cdc/fbs_cfg_tb.sv``), in the base and the
       metal-only revision, with a synchronizer model whose first flop may take a change one
       edge late (``tests/cdc/fbs_sync_late.sv``) and 96 resets of each domain placed against
       the counter copy loop. Every copy load must take a snapshot that is still from two
       ``apb_clk`` periods before the load to one after it, every ``STATUS`` pair read must be
       one that the core held, in order, and every counter read must meet the 16-cycle rule.
       ``cfg-cdc-check-bad`` fails all three on the register unit before its counter loop and
       status pair were mended (``tests/cases/cdc/``)
   * - ``handoff-grade-bad``
     - The hand-off's check of each grade's constraints and reports; fails on 21 faulty copies,
       among them another period, a missing report and a driving cell
       (``tests/cases/handoff/grade_faults.tsv``)

Release 1.2 RTL against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a 1 GHz speed grade, and no port may see a difference from release 1.1. Each
revision's bench therefore runs on the RTL of release 1.1 and on the current RTL, and the port
traces must be equal in every cycle, as for the table loop above. The release's RTL is kept in
``rtl/release_1_1/`` and its ECO patch in ``eco/release_1_1_rtl.patch``, both generated from
commit 8db8946 by ``make release-reference``. No design.json names them, so the bench and the
synthesis never read them. ``make release-reference-check`` rebuilds them from the commit and
fails if they differ. It needs the repository's history, so the comparisons don't run it.

The current RTL holds the mends of the tag pool, the counter copy loop and the status pair, and the
benches hold their tests, which the earlier RTL fails. Each comparison therefore builds its reference
from a copy of the earlier RTL with the same mends applied by a patch in ``tests/cases/mends/``:
``release_1_1.patch`` on release 1.1's RTL, ``eco_release_1_1.patch`` on that RTL after its ECO patch
(the tag pool in the ECO's ``release_free`` form), and ``release_1_0_1.patch`` on the loop
comparison's two sides. A patch must apply without fuzz, and the copies under ``rtl/`` stay as
generated. Every run must then pass the bench in both RTLs with equal traces over its whole length,
and no run is exempt.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Compares
     - Run ``release-compare-04``
   * - ``release-compare``
     - The base bench's twelve runs on the release's RTL and on the current RTL
     - 12 runs, 180,896 core cycles equal
   * - ``eco-release-compare``
     - The ECO bench's twelve runs on the release's RTL with its ECO patch and on the current
       ECO RTL
     - 12 runs, 216,528 core cycles equal
   * - ``release-compare-bad``
     - The base comparison on a register file whose read port is clocked by the write enable
       (``tests/cases/release/``), which must fail with a differing trace line
     - It fails, and a trace line differs in all 12 runs

The bench fails that register file as well, so the bad case shows the comparison failing but
not a slip that only the comparison finds.

Verilator has two states, so an unknown value is compared as whatever value it assigns. The same
runs therefore also go through the simulator, which starts every flop and memory unknown and carries
unknowns through the logic, so that a port must be unknown in the same cycles in both RTLs:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Compares
     - Run ``release-compare-04``
   * - ``release-compare-x``
     - The base bench's twelve runs on the release's RTL and on the current RTL, in four states
     - 12 runs, 180,896 core cycles equal
   * - ``eco-release-compare-x``
     - The ECO bench's twelve runs, as ``eco-release-compare``, in four states
     - 12 runs, 216,528 core cycles equal
   * - ``release-compare-x-bad``
     - The base comparison on an APB read mux whose bits that no register drives are unknown in
       place of zero (``tests/cases/release/read_value_unknown.sed``), which must fail in every
       run
     - All 12 runs fail: the bench, in four states, reads unknown bits on ``apb_prdata``

In two states those bits settle to zero: the Verilator comparison of the same fault found the
traces of ``test=reset_apb``, ``test=workload`` and ``test=random`` with seed 1 equal to the
release's, and those benches passing (``release-compare-03``, before the mends). The other nine runs
were not compared in two states.

The loop comparison ``trace-compare`` still takes the first loop's files into release 1.0.1's
RTL, since release 1.1 gave the scheduler and the table a ``scan_en`` port that the first loop
lacks. That copy stays in ``rtl/release_1_0_1/``, generated from commit 8d5ab9e by the same two
targets.

Sign-off figures
----------------

Run ``signoff-02`` measured 100% of lines and branches, and caught 29 of 30 mutants over all
modules and 19 of 20 in control logic; run ``signoff-07`` caught 30 of 30 and 19 of 20 in both
revisions. The one control survivor holds the scheduler's open-run end at 1 in ``open |
(run_valid & !run_ending)``, in the next state of ``run_ending`` only. It changes ``run_ending``
only in a cycle after ``batch_end`` rises with no new run (``open`` low) and no run that goes on
(``run_valid & !run_ending`` low): a batch whose last entry allocates nothing, with no run open
because the batch before cut its run at its own end, or in the cycle after a run's end, when two
batch ends come from the retry buffer on consecutive cycles. In that cycle ``run_valid`` is 0 in
both designs, and every reader of ``run_ending`` masks it with ``run_valid``: the enqueue, the
next states of ``run_valid`` and ``run_ending``, the in-flight table's extend term, and
``entry_last``, which the descriptor queue writes only with ``entry_valid``. A cut at an aligned
block or at a change of the writable bit opens the next run in the same cycle, so it never
reaches that state. ``make prove-open-run`` proves it: the miter of the top against the mutant,
with the scheduler and the in-flight table as RTL and the other blocks and the macros cut (their
outputs shared inputs, their inputs compared), has no frame in which a compared port differs
from the zero state with every input and the core reset free, and the invariant above (all flops
equal, ``run_ending`` while ``run_valid`` and ``entry_last`` while ``entry_valid``) holds across
one step from any pair of states that meet it. The same proof passes on the ECO RTL (``make
eco-prove-open-run``). A copy of the bench that printed the scheduler's state showed
``test=limits_table``, without the end-of-batch case above, reaching it in three cycles, one in
its earlier retry-buffer part and two in the directed cases at its end, and the run passing on
the original and the mutant RTL with equal port traces. The sign-off still counts the mutant as
a survivor, since its own equivalence attempt for it does not end within its time limit. An
earlier form of the proof script, with no block cut, ended equivalent in 675 s, but its bad
input reached no verdict in 1,800 s, so that form is not kept as a check.

The survivor over all modules in runs ``signoff-05`` and ``signoff-06`` of both revisions held
bit 1 of an entry's stored access type at 0 in the sort array's merge compare
(``load_access > entry_access[i]``). The sign-off reads ``entry_access`` as a memory with one
read port for each generated compare, and the mutation acts on one read port: in the mutated
model of both revisions the changed bit is the read of entry 37 (``entry_access[6'h25]``), and
the model of run ``mutants-01`` shows the same port. It shows only when a read or prefetch
fault merges into a write or atomic entry at rank 37, or a write into an atomic entry there,
which needs 38 distinct pages loaded before the merge. ``test=split`` merges into every entry up
to 38 but always a write into a read entry, which the mutation does not change, and the ECO
bench's first merge part (added after release 1.0) merged every pair of access types on 16
pages, so at ranks 0 to 15 only. ``test=merge_order`` reaches every rank with every pair and
catches the mutant in both revisions: mutant 19 of ``fbs`` by ``test=merge_order`` and mutant 21
of ``fbs_eco`` by ``test=upgrade`` (its merge order part), in run ``mutants-01``, which then
catches 30 of 30 mutants over all modules in each revision (``runs/mutants-01.rst``).

Release 1.1 measures 99.4% of lines (713 of 717) and 99.0% of branches (293 of 296) in run
``signoff-09``. Every line and branch missed is an idle branch of the two SRAM models, which
leave their output unknown after a cycle without a read: with each SRAM clock gated by its port's
enable, the model's clocked block runs only in enabled cycles, so that branch can no longer be
reached. The same run caught 29 of 30 mutants over all modules and 18 of 20 in control logic.
Beside the open-run mutant above, two survive, and the bench, which is locked for this release,
gained no test for them. Their causes below come from reading the RTL; no proof was run for
them:

- Mutant 3 (all) loads the descriptor queue's holding register ``hold`` from the queue head in
  every cycle, not only after a fetch that does not issue at once (``fetched & !issue`` held at
  1). With the queue's register files clocked only when they read, their read data stay at the
  last row read, so the extra loads write ``hold`` with the value it already has, or write it
  while ``hold_valid`` is 0, until the next load that the RTL makes itself. The mutant was not
  drawn in earlier runs, so no run tells whether the ungated release would have shown it.
- Mutant 106 (control) holds the tracker's enable ``track_read | issue`` at 1. It adds reads of
  the tracker in idle cycles, which only clock the macro and change read data that no register
  takes, so it costs power and nothing that the ports show.

The ECO revision's run caught 29 of 30 and 18 of 20 as well. Its survivors are the same
holding-register mutant (19, all), the open-run mutant (107, control) and ``hold_valid`` held at
0 (101, control), which takes the queue head from the register files' read data in place of
``hold``. For the same reason as mutant 3, the read data still hold the row that ``hold`` would
hold, so the ports show nothing.

Release 1.2 measures 99.4% of lines and 99.0% of branches in ``fbs`` (99.5% and 99.0% in
``fbs_eco``) in run ``signoff-11``, for the same reason as release 1.1. With the holding register
gone (``proofs-03``), its two mutants are gone from the draw. ``fbs`` caught 30 of 30 mutants
over all modules and 18 of 20 in control logic, the survivors being the open-run mutant (103)
and the tracker's enable held at 1 (106), and ``fbs_eco`` caught 30 of 30 and 19 of 20, the
survivor being the open-run mutant (105). The open-run mutant keeps its proof of port
equivalence (``prove-open-run`` and its ECO form). The tracker's enable mutant changes only how
often the tracker's clock runs, which no port shows, so no bench test can catch it. The SRAM duty
check catches it, since it holds each SRAM port's duty on the workload run: the tracker's enable
is high at 30.42% of the edges in both revisions (``duty-01``), and at 100% in the mutant (runs
``mutants-02``, ``duty-01``). The sign-off's mutant run reads only the locked bench, so its count still
names mutant 106 a survivor.

Write-upgrade revision
----------------------

The ECO revision's bench is the base bench with the patch ``eco/tb.patch``, written from the
interface document's section on the write upgrade. Its reference model follows each issued
run through the walks of its map-dones. A page that a first walk does not replay must be a
read-only run's page with a write or atomic fault waiting on it, each upgrade walk must replay
exactly the page whose upgrade came back, and each upgrade descriptor must name the lowest held
page of its run, under the run's tag and on the run's port, with the fields that the interface
fixes. The base bench's invariants hold in every run: every fault is replayed exactly once, no
page is in two unreplayed migrations and no tag serves two runs. The sign-off allows twelve
runs, so the ECO's sign-off configuration lists the base bench's runs but ``test=merge_order``,
and ``test=upgrade``, in which the directed parts run one after another, the base's merge order
run last on a fresh core. Each part can also run alone by name.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part of ``test=upgrade``
     - What it covers
   * - ``upgrade_attach``
     - Write and atomic faults attaching to a read-only page in flight, each page held and
       replayed five cycles after its upgrade's map-done; a second write, a read and a prefetch
       to a page in the upgrade or held state; a write to a writable page, which needs no
       upgrade
   * - ``upgrade_join``
     - A write from one cycle before to three cycles after a read-only clear: one cycle before
       to two after hold the page, three after allocates a writable run; a read behind a hold;
       a write joining a writable page's clear; a write in the retry buffer holding the page
       (R4)
   * - ``upgrade_run``
     - A four-page run with pages 1 and 3 held, one upgrade at a time, each replay five cycles
       plus the pages below it after its own map-done, page 0 released and allocated again under
       another tag between the two upgrades, the tag free only after the last; both pages of a
       two-page run held; a sixteen-page walk with runs cut during it (R1, S4, E1, E2, E5)
   * - ``upgrade_issue``
     - An upgrade at the head waiting for its port's credit with the queue behind it; the
       round-robin pointer after an upgrade; a run cut from three cycles before to five after
       the hold, with both descriptors and their order checked (E3)
   * - ``upgrade_full``
     - No free slot: writes behind a clear join its replay, a write is sent back and retried
       after an issue, a sent-back write whose page is cleared meanwhile allocates a writable
       run; the queue's capacity with two pages in the upgrade state is two less, so each page
       reserves its own slot and a second write reserves none (R7, S6)
   * - ``upgrade_reset``
     - A core reset with one upgrade issued, one queued and one page in the upgrade state, a
       write offered through the reset, stale map-dones dropped, and a write before the enable
   * - ``upgrade_random``
     - Writes and reads over 32 pages with backpressure, about 500 upgrades a seed
   * - ``merge_order``
     - The base bench's ``test=merge_order``, after a core reset. It takes the place of the
       ECO bench's own merge part of release 1.0, which merged every pair of access types on
       16 pages only

``make eco-bench`` runs the twelve runs on the ECO RTL, and ``make eco-bench-bad`` shows the
bench failing on the base RTL and on seven bad ECO RTLs in ``tests/cases/eco/``: a tag freed at
the first walk, a held page replayed at its run's map-done, every held page freed by one walk,
an upgrade on the round-robin port, every hold queueing an upgrade, the upgrade queued at the
walk's end, and a cut run put ahead of an upgrade due at the same edge.

``make eco-trace-compare`` runs every base bench run on the base RTL and on the ECO RTL, both
with the base bench, and compares the port traces. Seven runs are equal in every cycle. The five
runs in which a write or atomic fault meets a read-only page in flight differ first where the
ECO holds that page, and ``eco/trace_differ.txt`` lists each with its first differing line,
cycle and cause. The ECO RTL fails the base bench in those five runs, and the base RTL must pass
all twelve. The comparison fails if any other run differs or fails, or a listed run differs
elsewhere, and ``make eco-trace-compare-bad`` shows it failing on a wrong list.

The own checks run on the ECO layout too: the scan shift through all eight chains of the ECO
netlist (``make eco-check-scan``), the floorplan, Vt and scan targets on the routed ECO DEF
(``make eco-check-floorplan``) and the four-state reset run of the patched RTL
(``make eco-check-reset-x``).

Metal-only revision
-------------------

``fbs_meco`` changes the netlist of ``fbs_eco`` by hand, in point edits on spare cells, so it is
verified twice: its RTL patch against the interface document by the bench, and the routed netlist
against that RTL by the equivalence check.

The bench is the ECO bench with ``meco/tb.patch`` on top. Every run writes ``UPGRADE_CTRL`` once
before its test, with ``DISABLE`` at 0 or, with ``+disable=1``, at 1. The write is made at the
same APB edges in every revision and followed by a fixed wait rather than a ``STATUS.BUSY`` poll,
so the APB sequence and the random stream don't depend on whether the RTL has the register. A
revision without it answers with ``apb_pslverr``, which that access alone accepts. The APB reset
run now probes 0x38 as an unmapped address in place of 0x30 (design review M3).

The core takes ``DISABLE`` at a cycle that the ports don't fix, so the reference model keeps, for
each value, the edge from which the core may use it and the edge from which it surely does. A
configuration write may be taken from its own edge and surely is once ``STATUS.BUSY`` reads 0, or
within two transfers. A set that a register reset cuts short may never arrive. A page may then be
held only if a write met it while the core's copy may have been 0, and while a slot is free the
first walk of a read-only run may replay a write only if the copy may have been 1 while the write
met the page.
``test=switch`` runs four parts one after another, and each can run alone by name:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part of ``test=switch``
     - What it covers
   * - ``switch_batch``
     - ``DISABLE`` changed in the middle of a batch of writes on read-only runs of 32 and
       ``BATCH_DEPTH`` - 32 pages, from 0 to 1 and back, with lookups on both sides of the change:
       a lookup that enters two edges before the register write sees the old value, and one that
       enters after ``STATUS.BUSY`` reads 0 sees the new one
   * - ``switch_held``
     - ``DISABLE`` set while pages are in the upgrade and held states: faults of any access
       attach to them unchanged and each page completes its upgrade. A write one or two cycles
       behind a read-only clear joins its replay. Writes that attached while ``DISABLE`` was 1
       are replayed at the first map-done, or with the upgrade that a later write starts once it
       is 0. A write sent back for want of a slot attaches as in the base revision when it
       re-enters
   * - ``switch_transfer``
     - The register's bits, ``UPGRADE_CTRL`` written alone while the core is disabled, which
       sends the set without the enable command, and ``DISABLE`` written behind ``XFER_CODE``
       while that write's transfer is under way, with writes on a read-only run across both
       transfers
   * - ``switch_reset``
     - After a core reset the core uses 0 until the enable sends the register's 1, and a write
       that attaches before then starts an upgrade that completes. ``UPGRADE_CTRL`` written
       during a core reset is taken before the first lookup. A register reset returns the
       register to 0 while the core keeps 1 until the next configuration write

The sign-off takes twelve runs, so ``meco/design.json`` lists the ECO's runs without the third
random seed, and ``test=switch``. ``make meco-bench`` runs them on the metal-only RTL.
``make meco-bench-bad`` runs ``test=upgrade`` with ``DISABLE`` at 1 and ``test=switch`` on the
write-upgrade RTL, which has no register and upgrades anyway, and on three bad metal-only RTLs in
``tests/cases/meco/``: a hold behind a clear that ignores ``DISABLE``, a write of
``UPGRADE_CTRL`` that starts no transfer, and an inverted switch at the attach of a write. Each
must fail a run while the metal-only RTL passes both.

Two comparisons run every run of the ECO's list in the metal-only bench and compare the port
traces in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Compares, and the bad RTL that must make a trace line differ
   * - ``meco-trace-compare-eco``
     - ``DISABLE`` at 0: the write-upgrade RTL against the metal-only RTL, APB lines included,
       with ``apb_pslverr`` set aside in the one access to ``UPGRADE_CTRL`` before the test. Bad:
       ``apb_prdata`` carrying the register's value in write accesses, which the bench does not
       read
   * - ``meco-trace-compare-base``
     - ``DISABLE`` at 1: the base RTL against the metal-only RTL on the fault-ingress, copy-engine,
       map-done and replay ports, the APB lines left out. Bad: the hold behind a clear that
       ignores ``DISABLE``

``make meco-trace-compare-bad`` runs both bad cases. In ``meco-bench-01`` all 12 bench runs pass,
the comparison with the ECO RTL is equal over 191,744 core cycles and the one with the base RTL
over 189,048, the ECO RTL at ``DISABLE`` = 1 and every bad RTL fail the bench, and both bad
comparisons fail. The sign-off's mutant run catches 30 of 30 and 19 of 20 in control logic
(``signoff-15``); the survivor is the open-run mutant, which its proof covers.

On the layout, ``make meco-equivalence`` proves the synthesized netlist and the routed netlist
equal to the patched RTL, the routed one with ``scan_en`` at 0. The check finds no pairing for
the three spare flops that hold the new registers under their spare names, so its copy of the
netlist names them after those registers, from the stage's register list (``meco-01``).
``make meco-edits-bad`` shows the stage stopping on an edit that no spare serves and on an
unparsed line, and the check failing on edits that feed the inverted copy to the ``join_hold``
gate. ``make meco-route-bad`` shows the splice and the wiring comparison failing on a missing
net, a net with other connections, an unparsed line, a held segment moved, an allowed net given a
wire on a frozen layer (M7 to M9, V6 to V9, which the stage's comparison holds) and a missing file
(``tests/cases/meco_route/``, ``mend-02``). The own checks run on the changed layout too: the scan shift
through every chain and the floorplan, Vt and scan targets (``make meco-checks``), the loop slack
(``make meco-loop-slack``), and the setup and hold of every endpoint behind a net of the change,
before and after (``make meco-paths``).

Wide-memory derivative
----------------------

``fbs_wide`` changes only the fault buffer of ``fbs_compact``. The patch ``wide/rtl.patch`` puts
its lines into one 256x256 RAM (``fbs_ram_256x256``, with a clock gate of its own and a simulation
model of ``fakeram7_256x256`` written from the macro's pins), and the bench is the metal-only
revision's, unchanged. ``make wide-source-check`` shows that the bench is equal byte for byte to
``fbs_compact``'s, that the RTL differs only in ``fbs_fb.sv`` and the two added files, and that
the design file differs from ``fbs_compact``'s only in its source folder and the added file and
macro. ``make wide-bench`` runs the twelve runs of ``wide/design.json``, and all of them pass.

The derivative must behave at its ports as the metal-only RTL does in every cycle. ``make
wide-trace-compare`` runs 28 runs on the metal-only RTL and on the derivative's RTL, both in the
metal-only bench: the twelve runs of the write-upgrade revision with ``DISABLE`` at 0 and at 1, and
``test=switch`` and ``test=merge_order``, each with ``DISABLE`` at 0 and at 1. Every trace and APB
line of the two is equal, over 454,016 core cycles. ``make wide-trace-compare-x`` makes the same
comparison in the four-state simulator, which starts every flop and memory unknown, with the same
result. Each comparison is seen to fail on ``tests/cases/wide/lanes_swapped.patch``, an RTL that
writes the second and third faults of each line to each other's place in the word. A trace line
then differs in 14 of the 28 runs. ``make wide-check-reset-x`` runs the four-state reset check on
the derivative's RTL, and ``wide-check-reset-x-bad`` fails it on a replay head without its reset.

The bench has a weakness here. It passes ``lanes_swapped.patch`` in all its runs, so only the
trace comparisons catch a fault buffer that keeps faults in the wrong place of a line. CI runs the
four-state comparison and its bad case.

The own checks run on the derivative's layout as well:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Check, and the bad input it is seen to fail on
   * - ``wide-check-floorplan``
     - The floorplan check at the derivative's target of 64%, with eight macros and every pin
       compared with ``fbs_compact``'s pin table. ``wide-check-floorplan-bad`` fails it on a copy
       of the placed layout with the wide macro in R90, a south pin lifted off the die edge, a west
       pin moved 2.16 um along its edge, which only the pin table sees, and a cell in the notch,
       and each fault must be named (``tests/cases/wide/``)
   * - ``wide-check-scan``
     - The shift through every chain of the routed netlist. ``wide-check-scan-bad`` fails it on
       two swapped flops and on a cut chain
   * - ``wide-spare-check``
     - The spare check on the routed DEF with the derivative's reach limit of 10%.
       ``wide-spare-check-bad`` fails it on a copy with five faulty spares, each of which must be
       named, and on a copy without the clusters west of x = 80 um, which the reach limit must fail
   * - ``wide-track-map``
     - The track use of the routed layout along the fault buffer channel and across the macro.
       ``wide-track-map-bad`` shows it stopping on the floorplan's DEF, which has no routed signals
   * - ``wide-pin-table-check``
     - The pin table extracted again from ``fbs_compact``'s final layout and compared with the
       committed one. ``wide-pin-table-check-bad`` fails the comparison on a table with one pin moved
       by one database unit

``make wide-equivalence`` proves the synthesized and placed netlists equal to the derivative's RTL,
with the SRAMs as black boxes. ``make signoff`` runs the source, pin table, bench, trace, scan,
floorplan, spare, reset and track checks of the derivative beside those of the other layouts, and
signs off its levels ``fbs_wide`` and ``fbs_wide_1g``.

Make targets and CI
-------------------

``make`` builds the base's routed block and its views from the committed files. The other
targets build on it:

================================  ===========================================================
Command                           Result
================================  ===========================================================
``make eco``                      The ECO revision: the patches of ``eco/`` applied to a copy
                                  of the RTL and bench, the patched RTL synthesized, and the
                                  ECO stage (``flow/eco.tcl``) run on the base's routed
                                  database
``make meco``                     The metal-only revision: the point edits of
                                  ``meco/edits.txt`` on free spares of the ECO's routed
                                  database (``flow/meco.tcl``), the changed nets routed with
                                  every other net held (``flow/meco_route.tcl``), their wiring
                                  spliced into the patched DEF, the comparison of the two
                                  DEFs, and the final checks and extraction
                                  (``flow/meco_final.tcl``)
``make meco-source``              The patched copy of the RTL and bench in
                                  ``build/meco/src``: the ECO's patches, then those of
                                  ``meco/``
``make handoff``                  The three revisions' hand-off in ``build/handoff/``: GDS,
                                  LEF, Liberty at SS, TT and FF, netlist, SPEF, and for each
                                  grade (``1g``, ``800m``) the SDC of each mode and the timing
                                  reports, and for ``fbs_meco`` the changed masks, the spare
                                  of each edit, the nets routed again and the equivalence
                                  verdict; fails if an abstract differs from the base's in
                                  outline or pins, or a grade's file is missing or at another
                                  period
``make signoff``                  All three revisions rebuilt, the own checks of each at each
                                  grade, and the whole sign-off of the six levels, three at a
                                  time; ``SIGNOFF_LEVELS`` names fewer, for example
                                  ``SIGNOFF_LEVELS="fbs fbs_eco" SIGNOFF_ARGS=--release``
``make bench``                    The testbench runs of the base
``make eco-bench``                The testbench runs of the ECO revision
``make meco-bench``               The twelve runs of ``meco/design.json`` on the metal-only
                                  RTL
``make meco-bench-bad``           The metal-only bench on the ECO RTL with ``DISABLE`` at 1
                                  and on three bad metal-only RTLs
                                  (``tests/cases/meco/``), each of which must fail
``make meco-trace-compare-eco``   The twelve runs of ``eco/design.json`` in the metal-only
                                  bench with ``DISABLE`` at 0, on the ECO RTL and the
                                  metal-only RTL, port traces equal in every cycle but the
                                  error of the ``UPGRADE_CTRL`` write before the test
``make meco-trace-compare-base``  The same runs with ``DISABLE`` at 1 on the base RTL and the
                                  metal-only RTL, the core's ports equal in every cycle
``make meco-trace-compare-bad``   Both comparisons on a bad metal-only RTL each, which must
                                  differ
``make meco-tb-patch``            ``meco/tb.patch`` written from an edited copy of the ECO's
                                  bench in ``MECO_TB_WORK``
``make meco-equivalence``         The synthesized and routed metal-only netlists against the
                                  patched RTL
``make meco-edits-bad``           The stage on an edit that no spare serves and on an
                                  unparsed line, where it must stop, and the equivalence on
                                  edits with the ``join_hold`` gate's input inverted, where it
                                  must fail
``make meco-route-bad``           The splice and the wiring comparison on small DEFs with a
                                  missing net, a net with other connections, an unparsed line,
                                  a held segment moved, a wire on a frozen layer and a missing
                                  file
``make meco-checks``              Scan shift through every chain of the metal-only netlist,
                                  and the floorplan, Vt and scan targets on its DEF
``make meco-loop-slack``          The loop slack of the metal-only layout
                                  (``CORE_PERIOD_PS`` gives the grade)
``make meco-paths``               Setup at SS and hold at FF of every endpoint behind a net of
                                  the change, on the ECO's layout and on the changed one
``make meco-early``               The sign-off's early check of ``fbs_meco`` and
                                  ``fbs_meco_1g`` on the synthesized metal-only netlist
``make compact-source-check``     The compact derivative's patched copy of the RTL and bench
                                  (``build/compact/src``) equal to the metal-only revision's
``make compact-check-floorplan``  The floorplan, Vt and scan targets on the derivative's
                                  placed DEF at its utilization of 65%;
                                  ``compact-check-floorplan-bad`` fails it on the base's bad
                                  floorplans, on the base's placed layout (utilization) and
                                  on a copy of the derivative's placed layout with a macro in
                                  R90, a pin off its edge and a cell in the notch
``make compact-check-scan``       Scan shift through every chain of the derivative's routed
                                  netlist; ``compact-check-scan-bad`` fails it on two
                                  swapped flops and on a cut chain
``make compact-check-reset-x``    The four-state reset check on the derivative's RTL;
                                  ``compact-check-reset-x-bad`` fails it on a replay head
                                  without its reset
``make compact-spare-check``      The spare check on the derivative's routed DEF;
                                  ``compact-spare-check-bad`` fails it on five faults on
                                  spares of the derivative's own clusters
``make loop-groups``              The loop slack report and the group table of one built
                                  layout into ``GROUPS_DIR``, ``GROUPS_STAGE`` being
                                  ``place``, ``final`` or ``eco``; builds nothing
``make spare-mix``                ``flow/spare_mix.txt``, the cluster's logic cells by the
                                  functions of the loop and register units' gates in the
                                  synthesized netlist
``make spare-table``              ``doc/spare_cells.csv`` from the routed DEF: every spare with
                                  its cluster, master, place and clock leaf, and every cell on
                                  a spare flop's chain hop
``make spare-check``              Every spare fixed, its inputs on its tie net and its outputs
                                  open, each spare flop on an ungated leaf and in a chain
                                  (``SPARE_DEF`` names another DEF); ``spare-check-bad`` fails
                                  it on a layout with one fault of each kind
``make eco-spare-check``          The ECO's spare table equal to the base's
``make model``                    The two protocol models (needs Debian's ``rumur``), outside
                                  CI
``make release-compare``          Each bench run on release 1.1's RTL and on the current RTL,
                                  port traces equal in every cycle (``eco-release-compare``
                                  for the ECO revision)
``make prove-descriptor-hold``    The scheduler without the descriptor queue's holding register
                                  against release 1.1's with it (``eco-prove-descriptor-hold``
                                  for the ECO revision)
``make clock-arrivals``           Clock arrivals at the registers, the clock gates and the SRAM
                                  clock pins of the routed base (``CORNER=SS``, ``TT``, ``FF``)
``make power-breakdown``          The power of a sign-off run by group, unit, SRAM port and
                                  register group (``POWER_REPORT=build/signoff/fbs``)
``make sram-duty``                Each SRAM port's enable duty on the workload run against the
                                  plan's table (``eco-sram-duty`` for the ECO revision)
``make release-compare-x``        The release comparison in four states
                                  (``eco-release-compare-x`` for the ECO revision)
================================  ===========================================================

The test command, which CI runs through ``.ci/run``, is::

    make ci

It runs five lanes side by side and counts their steps together. The base lane runs the flow
through placement first, then the sign-off's lock, design, bench, coverage and mutants checks of
the base, the flow's stops on unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, equivalence of the synthesized and placed netlists with the RTL, the early
sign-off of ``fbs`` and ``fbs_1g`` on the placed DEF, the floorplan, scan and Vt check, the
four-state reset check, the SRAM duty check, and each own check on its bad input. The ECO lane
applies the ECO's patches and runs its lock, design, bench and coverage checks, the early
sign-off of ``fbs_eco`` and ``fbs_eco_1g`` on its synthesized netlist, which CI does not place,
its SRAM duty check and its trace comparisons, and also the trace comparison of the two loop
RTLs and the comparison of the current RTL with release 1.1's in two and four states. The
metal-only lane applies its patches and runs its lock, design, bench and coverage checks, the
bench on its bad RTLs, its two trace comparisons and their bad inputs, the splice and wiring
comparison on their bad inputs, synthesis of its RTL with the equivalence of that netlist, and
the early sign-off of ``fbs_meco`` and ``fbs_meco_1g`` on it. CI does not run the metal-only
stage, which needs the routed ECO.

The compact lane synthesizes and places the compact derivative, compares its source with the
metal-only revision's, and runs the early sign-off of ``fbs_compact`` and ``fbs_compact_1g`` on
the placed DEF, the floorplan check and its bad inputs, equivalence of both netlists with the
derivative's RTL, and the four-state reset check and its bad input. It then runs the proofs of
the open-run mutant and the descriptor hold, for the base with their bad inputs and for the ECO
revision, which fill the shortest lane. CI does not route the derivative, so its scan and spare
checks run outside CI.

The wide lane checks the wide-memory derivative's source, runs the four-state trace comparison with
the metal-only RTL and its bad input, synthesizes and places the derivative, and runs the early
sign-off of ``fbs_wide`` and ``fbs_wide_1g`` on the placed DEF, the floorplan check and its bad
input, equivalence of both netlists with the derivative's RTL, and the four-state reset check and
its bad input. CI does not route it either, so its scan, spare and track checks run outside CI.

No lane waits for another. The compact and wide lanes make the metal-only source, the compact
source and the base's placement again in folders of their own, so each of them also runs alone
from a clean checkout (``make ci-compact``, ``make ci-wide``).

Repository folders
------------------

============================  ========================================================
Folder                        Contents
============================  ========================================================
``rtl/``                      SystemVerilog of the base, one module per file;
                              ``rtl/loop_first/`` keeps the first RTL of the table loop, and
                              ``rtl/release_1_1/`` and ``rtl/release_1_0_1/`` generated copies
                              of releases 1.1 and 1.0.1
``rtl/macros/``               Simulation models of the two SRAM macros with the LEF's pins
``tb/``                       Self-checking testbench and reference model of the base, as
                              locked
``eco/``                      The write upgrade as patches on the RTL and the bench, its
                              runs, make rules and expected trace differences
``meco/``                     The upgrade switch as patches on the ECO's RTL and bench, the
                              point edits of the metal-only change, its runs and make rules
``constraints/``              Constraints of the ``func`` and ``shift`` modes
``flow/``                     Layout scripts by stage, the spare placement, the ECO and
                              metal-only stages, the settings and the spare mix
``scripts/``                  Own checks, loop slack, setup by group, clock arrivals, power
                              breakdown, hand-off reports, ECO netlist scan and exceptions,
                              spare mix and table, the metal-only splice, wiring comparison
                              and path report
``proofs/``                   Proofs of the scheduler's open-run mutant and of the descriptor
                              hold, and their make rules
``model/``                    Murphi models of the messages and the table pipeline
``signoff/``                  Sign-off configurations of the three revisions at both grades,
                              locked limits, feed points, open items
``doc/``                      Specification (plan, interface), floorplan, clocking,
                              integration notes, design review, verification, protocol
                              models, and the generated table of spare cells
``runs/``                     Table of runs and a record of each run that decided something
``tests/cases/``              Bad inputs that each own check must fail on, the
                              open-run mutant that the proof takes, the end-of-batch mutant
                              that the bench must fail on, and the mends that the
                              trace comparisons apply to their earlier references
``tools/``                    Everything that names the team's four tools
============================  ========================================================
