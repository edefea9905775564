Protocol models
===============

Two Murphi models check the replay and ordering rules of ``fbs`` and of its write upgrade
revision ``fbs_eco`` before the RTL is written or patched. The messages model follows the
transfers between the fault streams, the block, one copy-engine port and the neighbour, one
transfer at a time. The pipeline model follows the in-flight table's lookup pipeline cycle by
cycle, T0 to T2, with the table ways, the two pending updates, the join look-ahead and the retry
buffer. Both are written from the interface document and the plan ("Fault batcher and migration
scheduler: interface" and "Fault batcher and migration scheduler: plan"), including their
sections "Write upgrade revision", and each is kept at the smallest size at which requests
collide.

Each model has the switch ``UPGRADE``. With it set, the model is the ECO revision. With it
cleared, the same source is the base revision, at the base sizes, with the access types and the
upgrade's state unused. ``make model`` checks both forms of both models. It writes the base
form into ``build/model`` by setting ``UPGRADE`` to false and removing the cover points named
"upgrade:", which that form cannot reach. Each verifier is generated with rumur (Debian package
``rumur``, one thread, deadlock detection ``stuck``, unpacked state), compiled with
``-O2 -mcx16`` and run with a limit of 300 s. A run fails when the verifier reports an error, a
cover point that is never reached, or no result within the limit. ``make model-fail`` switches
each rule below to its rejected form and fails unless every such run gives its counterexample.
Neither runs in CI. The working files go to ``build/model``.

Results
-------

Figures are from one ``make model`` run on the development machine, one thread, with rumur
v2025.02.02. The whole target took 4 min 44 s, compilation included.

.. list-table::
   :header-rows: 1

   * - Model and form
     - States
     - Rules fired
     - Run time
     - Result
   * - Messages, ECO
     - 2,075,682
     - 8,925,309
     - 82 s
     - No error, every cover point reached
   * - Messages, base
     - 98,503
     - 479,371
     - 4 s
     - No error, every cover point reached
   * - Pipeline, ECO
     - 723,470
     - 2,846,390
     - 139 s
     - No error, every cover point reached
   * - Pipeline, base
     - 67,403
     - 556,193
     - 25 s
     - No error, every cover point reached

The totals include the liveness proofs, which take about as long as the search. The
pipeline model declares engines and pages as scalarsets, so states that differ only by their
names are stored once, and a drained entry always takes the first idle engine, since idle
engines are alike. The ECO form of the pipeline model at the base sizes (five engines, four
pages, both tag pools, stalled replays) did not finish its search in 15 minutes. At four
engines and three pages with the same options it found 3.2 million states in 320 s and did not
finish its liveness proof, so the ECO form is cut down further as the table in "Pipeline model"
shows.

``make model-fail`` ran its 17 rejected forms in 3 min 30 s, compilation included. Each stopped
at its first error after at most 20 s of search.

What the models found
---------------------

Neither model finds a counterexample to the rules of the write upgrade revision as the two
documents state them, at the sizes below. Each ECO rule that a rejected form in
"Counterexamples and rules" switches off is needed, since every such form breaks a check, and
each gives a test for the bench. Writing the models showed two points where the interface
document and the plan disagree, and one point that the plan leaves open.

**A hold must write the held state.** The interface document says that a clear that holds a
page "writes nothing that a later lookup of the page could see". The plan writes the state
held into the page's entry, and the model needs that write. Without it (``HOLD_WRITES_STATE``),
the pipeline model's counterexample is a page still in the upgrade state after its walk (eight
cycles), after which the upgrade issues for a page that is not held. Its map-done's walk would
find the page in the upgrade state and hold it again, so the page would never be replayed. A
page held by a write behind its clear would stay in flight and read-only, so a later write would
reserve a second slot and send a second upgrade. The interface sentence should say that a hold
changes only the page's state, so an entry that follows attaches to the held page. Test:
``BATCH_TIMEOUT`` 0, ``CREDITS0`` 1. A read fault on asid 0, vpn 0x100 by engine 0 issues a
descriptor with tag t. The map-done for t is taken at edge m, and a write fault on vpn 0x100 by
engine 1 is taken on an idle stream at edge m-1, so it enters the table at edge m+3, one cycle
after the clear. Ten cycles later a second write fault on 0x100 by engine 2 is taken. Exactly
one upgrade descriptor (opcode 1, first_vpn 0x100, pages 1, writable 1, tag t, port 0) may
issue, and its map-done gives one replay of 0x100 with engines 0, 1 and 2.

**The first retry place and the joins.** The interface document says that a sent-back entry
in the first place of the retry buffer never joins a clear while it waits, so a write sent back
for want of a slot finds its page free after the clear and allocates a new, writable migration.
The plan's ECO section keeps the base join terms over all retry slots and forms ``join_write``
from them, and does not say that slot 0 is left out. In the base revision no clear can meet slot
0 (the base form checks this), so the difference only shows in the ECO. Both readings pass the
pipeline model (a separate run of its ECO form with ``FIRST_PLACE_JOINS`` set to true found no
error in 739,034 states), but they differ at the ports, so the plan should name the
exclusion. Test: ``CREDITS0`` 1 and no credit returned. A read fault on vpn 0x100 by engine 0
issues with tag t. Read faults on 128 further pages that each open a run (vpn 0x200 + 2i) fill
the descriptor queue. A write fault on 0x100 by engine 1 is then sent back for want of a slot.
Take the map-done for t. By the interface document, the replay of 0x100 holds engine 0 alone,
and after a credit comes back, a new descriptor for 0x100 with opcode 0 and writable 1 is
queued and engine 1 is replayed after its map-done. With slot 0 in the join terms, engine 1
joins the read-only replay of 0x100 instead.

**Two upgrade rows on consecutive edges.** This point is outside the models, which write a
descriptor into the queue in one step. The plan defers a run's row by one edge when it meets an
upgrade row, and keeps one ``deferred`` flop. If the walks of two tags end in consecutive
cycles, both with a held page, and the first coincides with an end-of-batch cut, the deferred
run row and the second upgrade row want the queue's write port at the same edge. Whether two
walks can follow each other that closely depends on when the replay unit reads the tracker for
the next tag, which the plan does not give. One way for the cut to meet an upgrade row is a
walk whose last clear frees its page and joins the last entry of a batch while an earlier page
of the same run is held. Test: ``BATCH_TIMEOUT`` 4, a run of vpn 0x100 and 0x101 (tag t) with a
later write on 0x100, and a one-page run of 0x200 (tag u) with a later write on 0x200. The
map-dones for t and u are taken in consecutive cycles, and a batch of reads on 0x0F0 and 0x101
drains so that the entry for 0x101, its last, enters one cycle after the clear of 0x101. Every
descriptor must issue exactly once, with ``sequence`` counting up by one, and the run of 0x0F0
must keep its ``last_of_batch`` bit.

Messages model
--------------

The model holds the block at transaction level. A sorted entry is decided in one step, so the
joins of the table pipeline are not in this model (the pipeline model covers them). Idle fields
are undefined, so a model that reads one stops with an error.

.. list-table::
   :header-rows: 1

   * - Part
     - Held state
     - Size
   * - Fault streams
     - One fault per engine and page, idle or accepted, read or write
     - 2 engines, 2 pages
   * - Table
     - Entry per page: valid, tag, engine mask, state (in flight, upgrade, held), writable bit
     - 2 pages
   * - Scheduler
     - Open run with its writable bit, tag pool, issued record, tracker, descriptor queue with
       run and upgrade descriptors, reserved slots (one counter for runs and upgrades), credits
     - 2 tags, 2 queue slots, transfer code 1 (both pages in one aligned block)
   * - Replay unit
     - Tag queue, walk with its held page and its "held page freed" flag, replay FIFO
     - 2 tag queue entries, 2 FIFO entries
   * - Registers
     - Enable command crossing to the core
     - One pending command
   * - Copy engine
     - Descriptors held, credit pulses in flight
     - One port, 2 credits programmed
   * - Neighbour
     - Finished descriptors, the offered map-done, each page's mapping (read-only or writable)
     - Up to 4 held
   * - Resets
     - Core reset alone, or with the copy engine and neighbour, then the table initialization
     - At most 1 reset in the ECO form, 2 in the base form

A message that its receiver does not expect is an error: a descriptor at a copy engine that has
no room for it, a replay of an engine whose fault is not outstanding, and, in the base form, a
clear that finds no entry of its page under its tag. The model checks:

- ownership: no page is issued while an earlier migration of it is outside the block, no tag
  is issued while an earlier descriptor of that tag is outside the block, a run opens only on a
  free tag, every table entry's tag is in use and the entry lies in that tag's run, and an
  upgrade covers only a page held under its tag,
- data: every replay comes after the neighbour has mapped the page, every engine in a replay
  has exactly one outstanding fault on that page, and a write fault is replayed only onto a
  writable mapping,
- order: a map-done is kept only for an issued tag, every page of an issued run is in the table
  under that run's tag until its walk, every page of a run that waits for an upgrade is held,
  and a clear finds no entry only for a page released by an earlier walk of its tag,
- resources: the descriptor queue never overflows, and the reserved slots equal the queued
  descriptors, the open run and the pages that hold a slot for an upgrade,
- progress: from every state, a state can be reached in which every accepted fault has been
  replayed and every tag is free (liveness), and no state is without a next step.

The model leaves out the sort array's merge and order, the batch timeout, the configuration
other than the enable command, and the register reset. With one port, the rule that an upgrade
issues only on its original run's port, and waits at the head of the queue for that port's
credit, is not checked. Faults are reads or writes, since the rules treat an atomic as a write
and a prefetch as a read. With two engines, an attach to a held page needs a third fault on the
page, so only the pipeline model reaches it. With two tags and two slots each tag has at most one
descriptor queued, so the queue cannot overflow here, and the pipeline model's one-slot
configuration checks that rule. A fault lost to a core reset is taken as not outstanding, so
the engine may fault again.

Pipeline model
--------------

One rule is one ``core_clk`` cycle. Its inputs are the sort array's entry 0 (an engine, a page
and its access, or none), one scheduler event (the issue of a queued run or upgrade, or the
map-done of an issued tag, or none), ``rp_ready`` and whether an allocation in T2 continues the
open run. In each cycle the model selects the T0 lookup (retry buffer, then drain, then the next
clear of the walk), decides the T2 lookup from its registered set compare and the two pending
updates, reads the set for T0 and then writes the T2 update. A way written at the edge that ends
T0 is read as unknown.

.. list-table::
   :header-rows: 1

   * - Part
     - Held state
     - ECO form
     - Base form
   * - Table
     - Ways of one set: page, tag, engine mask, state, writable bit
     - 2 ways, 3 pages
     - 2 ways, 4 pages
   * - Pipeline
     - T1 lookup with its set compare (busy, holding the page, the matching entry), T2 lookup
       with its set compare, pending updates of the two cycles before
     - 3 stages, 2 pending updates
     - The same
   * - Retry buffer
     - Sent-back sorted entries in order, wake-up flag, ``drain_enable`` flop
     - 3 entries
     - 3 entries
   * - Scheduler
     - Tag pool, ready tag, open run, tracker runs, queued upgrade page, reserved slots
     - 2 tags, runs of up to 2 pages, 1 or 2 slots
     - 2 tags, runs of 1 page, 2 slots with 1 or 2 tags, or 1 slot with 2 tags
   * - Replay unit
     - Tag queue, walk, replay FIFO places reserved and filled
     - 2 entries, 2 places, each replay taken in the next cycle
     - 2 entries, 2 places, ``rp_ready`` free
   * - T2 flags
     - ``upgrade_cleared``, ``pass_held`` and the held page of the walk
     - Kept
     - Unused
   * - Sorted entries
     - One engine each, so that every entry can be followed to its replay
     - 4 engines
     - 5 engines

Each sorted entry carries one engine and its access, and the model follows every engine from
the drain to its replay. The model checks:

- no accepted fault is lost: every engine in a replay is held by the cleared page or joined its
  clear, a joined engine always goes into a replay that is sent, and from every state a state
  can be reached in which every engine has been replayed,
- a write fault is replayed onto a read-only mapping only by the fallback that the rules allow,
  a join to the clear of a read-only page when no slot can be reserved,
- a fault that joins a clear starts no migration and makes no decision,
- a tag is never in two runs, a page is never in two migrations (allocation to the clear that
  frees it, held pages included) or in two ways, a clear finds no entry only for a page that
  an earlier walk of its tag released, and an upgrade covers only a page held under its tag,
- each upgrade's map-done replays the page of that upgrade, and every page of a run that waits
  for an upgrade is held,
- the descriptor queue never overflows, the slot counter never goes below zero, and every
  reserved replay place belongs to a clear in the pipeline or to a replay in the FIFO,
- the decision never uses a way that was read in the cycle it was written unless a pending
  update covers that way,
- a full table always drains (the liveness above, with the retry buffer empty), the retry
  buffer never holds more than three entries, and in the base form no clear meets the first
  place of the retry buffer.

Cover points show that each of these cases is reached: joins in T1, in T0 and in the retry
buffer, send-backs for a full set, for want of a tag, for want of a queue slot and, in the ECO
form, of a write for want of a slot, a send-back of three entries, allocations and clears in
consecutive cycles, and decisions that use the older and the younger pending update. The ECO form
also reaches a write attaching to a read-only page, an attach to a held page, a run of two pages,
a write behind a clear that holds the page, the no-slot fallback, a walk that holds one page and
frees another, a held page freed after its upgrade while another stays held, clears of released
pages (free, and allocated anew under another tag), a clear of the page of a write waiting in the
first retry place, and an upgrade issued.

The model leaves out the sort array's order (any page can drain in any cycle), the batch end
(an open run is cut by its issue or by the next run), the open run's compare in T1 (any
allocation may continue a one-page open run with the same writable bit), the tracker's port
conflict with issue and the replay unit's tracker read (a walk may start in the cycle after the
previous walk's last clear), a second set, the table initialization and resets. All pages are
in one set, which the block never does for a run, so the model meets more full sets than the
block. In the ECO form a replay is taken in the cycle after it enters the FIFO, so the walk's
stall on a full FIFO is checked in the base form only, and the pool always has both tags.

Counterexamples and rules
-------------------------

Each rule below was checked in its rejected form by ``make model-fail`` on the ECO form of its
model. The first two are gaps in the base specification as written, and the rest confirm a
rule that the specification states and give it a test. Unless a test says otherwise, it runs
with ``BATCH_TIMEOUT`` 0, ``XFER_CODE`` 1, ``CREDITS0`` 2 and every other port without credits,
asid 0 and ``rp_ready`` high, and "later" means in a later batch after the named descriptor
issued. Timings use the figures of the interface document's "Timing at the ports", so a fault
taken at edge e enters the table at e+4 and a map-done taken at edge m gives a clear at m+2.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Rejected form (switch)
     - Counterexample
     - Rule and test
   * - An enable written while enabled is allowed (``ENABLE_WHILE_ENABLED``)
     - Enable, one descriptor issued on port 0 and held by the engine. Software writes
       ``CTRL.ENABLE`` again, and a core reset alone follows before the command reaches the
       core. The command is taken when the initialization ends. A new fault on the same page
       takes tag 0 again, and its descriptor issues while the old tag 0 is still in the copy
       engine, so the old map-done would clear the new run before its page is mapped. With
       one credit programmed, the same trace gives the engine a descriptor it has no room for.
     - Software writes ``CTRL.ENABLE`` only while ``STATUS.ENABLED`` reads 0, after the copy
       engines and the neighbour have drained. It is a rule for software, so it has no block
       test.
   * - The ready tag is searched over the free map at the start of the cycle
       (``SEARCH_AFTER_WRITE``)
     - Two new pages in one set drain in consecutive cycles. The first allocates tag 0 in its
       T2. The ready tag of the next cycle was searched before that allocation, so the second
       page also allocates tag 0.
     - The ready tag of a cycle never equals a tag taken in the cycle before (the search runs
       on the free map's next value, or a second ready tag is kept). Test: one batch of two
       new, non-contiguous pages (vpn 0x100 and 0x200); the two descriptors carry different
       tags, and each map-done replays only its own page.
   * - One pending update (``PENDING_UPDATES``)
     - A page allocates way 0 at cycle n. The lookup two behind it reads the set at the same
       edge and gets unknown data for way 0, which no pending update covers.
     - The decision sees the updates of both cycles before its own T2. Test: one batch of three
       new pages, the first and third in one set (vpn 0x000, 0x001 and 0x080); they take
       different ways and each is replayed once.
   * - Map-done checked against the tag pool instead of the issued record (``ISSUED_RECORD``)
     - Tag 0 issues and the neighbour offers its map-done. A core reset alone follows before
       the map-done is taken. After the initialization a new fault opens a run on tag 0, which
       has not issued, and the old map-done is taken for it.
     - A map-done is kept only for a tag issued since it was last freed. Test: core reset with
       tag 0 out and its map-done held on ``md_valid``, then a fault that opens a run on tag 0
       before the enable. ``DROPPED`` counts 1 and no replay leaves until the new run's own
       map-done.
   * - Enable before the copy engine and neighbour drain (``DRAIN_BEFORE_ENABLE``)
     - A descriptor with tag 0 issued before a core reset alone is still in the copy engine
       when the enable is taken. A new run takes tag 0 and issues while the old one is out.
     - The integration rule stands. It is a rule for software, so it has no block test.
   * - One queue slot (``QUEUE_SLOTS`` = 1)
     - A read on page 0 opens a run and holds the only slot. A write on page 1 cannot continue
       it, because the writable bit differs, and is sent back. The open run is cut only at the
       end of the batch, which waits for page 1, so nothing moves.
     - A send-back does not cut the open run, so every resource that a send-back waits for must
       exist at least twice (the block has 256 tags, 128 slots and 4 ways, and a run holds at
       most one way of a set). No test, since the sizes are fixed.
   * - The tag is freed at the end of the first walk although a page is held
       (``HELD_KEEPS_TAG``)
     - A read on page 0 opens a run on tag 0, and a later write puts page 0 into the upgrade
       state. The map-done's walk holds page 0 and frees tag 0, so the next run can take tag 0
       while page 0 waits in the table under it.
     - The tag stays allocated while a page of its run is held. Test: read fault on 0x100 by
       engine 0 (tag t), later a write fault on 0x100 by engine 1, map-done t. No replay of
       0x100 may leave, and an upgrade descriptor (opcode 1, first_vpn 0x100, pages 1,
       writable 1, tag t) issues. A read fault on 0x200 taken before the upgrade's map-done
       gets a tag other than t. The upgrade's map-done replays 0x100 with engines 0 and 1.
   * - An upgrade descriptor for every held page at once (``ONE_UPGRADE_AT_A_TIME``)
     - Reads on pages 0 and 1 form one run on tag 0, and later writes hold both. At the
       map-done both upgrades enter the queue under tag 0, and the second issues while the
       first is still in the copy engine.
     - Upgrades of one run go one at a time in page order. Test: ``BATCH_TIMEOUT`` 4, reads
       on 0x100 and 0x101 by engine 0 in one batch (one descriptor, pages 2, tag t), later
       writes on both by engine 1, map-done t. One upgrade (0x100) issues. The upgrade for
       0x101 issues only after the first upgrade's map-done, which replays 0x100 alone. The
       second upgrade's map-done replays 0x101, and t is then free.
   * - Every held page that a walk finds is freed (``FIRST_HELD_ONLY``)
     - The same two held pages. The map-done of the first upgrade walks the run and frees both
       pages, so the write on page 1 is replayed while page 1 is still read-only.
     - A walk frees only the first held page it finds. Test: as for the rule above; engine 1's
       replay of 0x101 waits for the second upgrade's map-done.
   * - The upgrade covers the whole run (``SINGLE_PAGE_UPGRADE``)
     - Reads on pages 0 and 1 form one run, and a later write puts page 0 into the upgrade
       state. The walk holds page 0 and releases page 1, and the upgrade then covers page 1,
       which a new fault may already have allocated to another migration.
     - An upgrade covers only its held page. Test: ``BATCH_TIMEOUT`` 4, reads on 0x100 and
       0x101 by engine 0 in one batch (tag t), later a write on 0x100 by engine 1, map-done t,
       then a read fault on 0x101 by engine 2. The upgrade has first_vpn 0x100 and pages 1,
       and 0x101 gets its own descriptor under a tag other than t.
   * - No slot is reserved at the upgrade state (``UPGRADE_SLOT``)
     - With one slot, a read on page A opens a run and issues. A later write puts A into the
       upgrade state without a slot, and a read on page B opens a run on the only slot. A's
       map-done holds A and its upgrade enters a full queue.
     - The upgrade state takes a slot of the descriptor queue. Test: ``CREDITS0`` 1 and no
       credit returned. A read fault on 0x100 by engine 0 issues (tag t), a later write on
       0x100 by engine 1, then read faults on 128 pages that each open a run (vpn 0x200 + 2i).
       Take the map-done for t, then return credits one at a time. Every descriptor issues
       exactly once, the upgrade of 0x100 among them, and every page is replayed once.
   * - A write behind a clear joins it instead of holding the page (``HOLD_ON_WRITE_JOIN``)
     - A read on page A opens a run and issues, and its map-done starts the walk. A write on A
       enters the table one cycle after A's clear, joins it and is replayed onto the read-only
       mapping, although a slot was free.
     - A write that would join the clear of a read-only page holds it. Test: ``CREDITS0`` 1,
       read fault on 0x100 by engine 0 (tag t), map-done t taken at edge m, and a write fault on
       0x100 by engine 1 taken on an idle stream at edge m-1 (and, in a second run, at m-2). No
       replay may leave at m+5. One upgrade for 0x100 under t issues after a credit returns,
       and its map-done replays 0x100 with engines 0 and 1.
   * - Joins are not gated by ``clear_frees`` (``CLEAR_FREES_JOINS``)
     - The same trace. The clear holds the page, and the write behind it still joins, so its
       engine goes into a replay that is never sent.
     - Only a clear that frees its page takes joins. Test: as for the rule above; engine 1 is
       replayed exactly once.
   * - The hit's state ignores the youngest pending update (``YOUNGEST_STATE``)
     - A write on page A attaches one cycle before A's clear and puts A into the upgrade state.
       The clear's set compare still shows A in flight, so the clear frees A and the write is
       replayed onto the read-only mapping.
     - T2 takes the hit's state from the same three sources as the writable bit. Test: as for
       ``HOLD_ON_WRITE_JOIN``, with the write fault taken at edge m-3, so that it enters the
       table one cycle before the clear.
   * - The held state is not written (``HOLD_WRITES_STATE``)
     - A write puts page A into the upgrade state. The walk holds A without writing the held
       state, and the upgrade issues for a page that is not held.
     - See "What the models found". Test: as given there.
   * - ``upgrade_cleared`` is not cleared at the end of a walk (``UPGRADE_CLEARED_PER_WALK``)
     - Pages A and B are one-page runs on tags 0 and 1, each with a write, so both are held.
       The walk after A's upgrade frees A and sets the flag. The walk after B's upgrade still
       sees the flag and keeps B held, so B's upgrade map-done does not replay B.
     - The flag belongs to one walk. Test: read faults on 0x100 (engine 0) and 0x200 (engine 1)
       in separate batches (tags t and u), later writes on both (engines 2 and 3), map-done t,
       then map-done u. Each tag sends one upgrade for its page, and the map-done of u's
       upgrade replays 0x200 with engines 1 and 3.
   * - A clear decided without a replay keeps its FIFO place (``CLEAR_SKIP_RETURNS``)
     - A held clear returns no place, so the places reserved exceed the clears in the pipeline
       and the replays in the FIFO, and the walk stops once all places leak.
     - ``clear_skip`` returns the place. Test: ``XFER_CODE`` 3, ``BATCH_TIMEOUT`` 8, reads on
       0x100 to 0x104 by engine 0 in one batch (one descriptor, pages 5, tag t), later writes
       on all five by engine 1, map-done t. The first walk holds all five pages. Five upgrades
       follow one at a time in page order, each map-done replays its own page, and t is free
       after the fifth.

Decisions
---------

The specification leaves these choices open. The models use the smallest choice that agrees
with it, and the RTL should do the same.

- The pending updates are the updates written in the two cycles before a lookup's T2, attaches,
  clears and holds included. A join, a send-back or a clear that finds no entry writes nothing
  and leaves no pending update.
- A clear in T2 joins the lookup that T0 selects in the same cycle, including one just taken
  from the retry buffer.
- ``drain_enable`` is the registered state "retry buffer empty". A drained entry taken into T0
  in the cycle of a send-back is sent back with the others.
- Sent-back entries re-enter on consecutive cycles once woken, and a descriptor issued in the
  cycle of the send-back wakes them, as the interface document states. The pipeline model leaves
  that wake out (``WAKE_IN_SEND_BACK_CYCLE``) and passes with either choice, because every
  issued descriptor, upgrades included, later gives a clear.
- Every clear decision wakes the retry buffer, whether it frees, holds or finds no entry.
- Joined entries stay in their stage as bubbles and are not sent back.
- A clear reserves its replay FIFO place when it enters T0 and fills or returns it in T2.
- An enable command is taken by the core only out of reset and initialization, as the interface
  document states. The model does not cover a register reset during a configuration transfer.
- The first retry place is left out of the joins and of ``join_write`` while it waits, as the
  interface document states, and joins as the T0 lookup in the cycle that T0 takes it.
- A hold writes the held state into the page's entry, as the plan states.
- ``needs_slot``, ``blocked`` and the hold by ``join_write`` use the slot count at the start of
  the cycle, so an issue in the same cycle frees its slot for the next cycle.
- A run's pages are walked in the order they were allocated, which the sort makes ascending, so
  the lowest held page is the first one that a walk holds.
- A write from a later batch that finds a page of the open run means that the run's batch has
  ended, so the messages model cuts the open run before the write attaches. A write in the same
  batch merges with the read that allocated the page, so the block never meets the open run's
  page with a write.
