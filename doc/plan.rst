Fault batcher and migration scheduler: plan
===========================================

``fbs`` is one hardened level, laid out flat in ASAP7 with eleven SRAM macros. It takes
replayable page faults from the fault fabric, batches and sorts them, tracks which pages are
under migration, sends migration descriptors to four copy engines and replays the faulting
engines when the page-table update unit reports a mapping done. The interface document gives
the behaviour at the ports and registers. This plan gives the structure, the clocking and the
floorplan, and it is the specification together with the interface document.

We keep the level flat because the critical loop runs from the sort array through the table
ways to the replay unit, and a partition boundary would cut it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns at the 1 GHz grade and 1.25 ns at 800 MHz (``func``), 10 ns (``shift``)
     - everything but the register side of ``u_cfg``
   * - ``apb_clk``
     - ``apb_clk``
     - 10 ns
     - APB slave and its registers

The clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is
1 and both clocks run at 100 MHz through the same ports.

Each reset port goes through a two-flop synchronizer (``fbs_reset_sync``) on its own clock,
for assertion as well as release. Every other flop resets synchronously from the synchronizer
output, since no ASAP7 scan flop has an asynchronous reset. Port outputs that must be low in
reset (``fi_ready``, ``md_ready``, ``ce_valid``, ``rp_valid``, ``apb_pready``) are ANDed with
the inverse of the synchronized reset. So they close at the same edge at which the domain's
logic enters reset, and no receiver sees a change between edges. An asynchronous assertion
would pull them low inside the neighbours' setup window, and would gain nothing inside the
block, because its logic resets synchronously anyway.

Clock gates sit behind ``fbs_clock_gate``, a wrapper around the kit's integrated clock gate
with its test enable on ``scan_en``. Single-bit crossings use ``fbs_sync`` (two flops).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Module
     - Function
   * - Fault ingress
     - ``u_fi``
     - ``fbs_fi``
     - Four two-entry skid buffers, round-robin arbiter, one fault per cycle
   * - Fault buffer
     - ``u_fb``
     - ``fbs_fb``
     - 1,024 faults as 256 lines of four, one fault of a line per bank
   * - Sort and dedup
     - ``u_sd``
     - ``fbs_sd``
     - Insertion-sorted batch of ``BATCH_DEPTH`` entries, drained in key order
   * - In-flight table
     - ``u_pt``
     - ``fbs_pt``
     - Lookup pipeline T0 to T2 over four ways, retry buffer, table initialization
   * - Migration scheduler
     - ``u_ms``
     - ``fbs_ms``
     - Open run, tag pool, issued record, descriptor queue, credits, issue, tracker
   * - Replay unit
     - ``u_rp``
     - ``fbs_rp``
     - Map-done tag queue, walk, replay FIFO
   * - Registers
     - ``u_cfg``
     - ``fbs_cfg``
     - APB slave, configuration copy to the core, counters and status back

Fault buffer
~~~~~~~~~~~~

The write side collects four faults in a line register and writes all four banks in one
cycle. The read side reads a whole line into a line register and hands out its faults one
per cycle. Each side needs one bank cycle per four faults, so single-port macros keep one
fault per cycle each way, with the read side given the bank cycle when both want it in the
same cycle and the write side holding its line one cycle longer. The head can be taken from
the write line register, so a batch timeout never waits for a line to fill.

Sort and dedup
~~~~~~~~~~~~~~

Each of the ``BATCH_DEPTH`` entries holds the 44-bit key {asid, vpn}, a 16-bit engine mask,
the access type and a valid bit. A loaded fault's key is registered and broadcast to every
entry. Each entry compares it with its own key: an equal entry merges, entries above the
insertion point shift up by one, and the insertion point takes the fault. Drain shifts the
array down by one and hands entry 0 to the table. The array's flops sit behind one clock gate
that is enabled while the array loads or drains.

Table pipeline
~~~~~~~~~~~~~~

A lookup is a sorted entry or a clear. Each way is a two-port 128x64 register file, and a
table entry is 64 bits:

=====  ==========  ==========================================================================
Bits   Field       Meaning
=====  ==========  ==========================================================================
63:62  state       Free (0), in flight (1), and in the ECO revision upgrade (2) and held (3)
61     writable    The migration maps the page writable
60:24  page tag    asid and vpn bits 35 to 7
23:8   engines     Engines to replay
7:0    tag         Migration tag
=====  ==========  ==========================================================================

**T0** selects one lookup (retry buffer, then drain, then a clear), computes the set
``vpn[6:0] ^ asid[6:0]`` and presents it to the four ways' read ports.

**T1** receives the four entries, compares each with the lookup's page tag and registers the
set compare: which way holds the page, which ways are free, and the matching entry.

**T2** decides. The registered set compare misses the updates written in the two cycles
before, so the decision also compares the lookup with those two youngest pending updates,
which are kept in flops. From the three sources it picks join, attach, allocate, send back
or clear, forms the next update, and presents it to the way's write port in the same cycle.
A read of a row in the cycle in which that row is written returns unknown data from the
register file, and the decision never depends on it, because the row is then covered by a
pending update.

A clear in T2 also compares its page with the lookups in T1 and T0 and with the entries in
the retry buffer. Matching sorted entries join: their engines go into the replay and they
are marked as joined, so they make no decision of their own. Because the pipeline never
stalls, the lookups in T1 and T0 are exactly those that entered in the two cycles after the
clear, counting empty cycles.

A sorted entry that cannot allocate sends itself and the unjoined sorted entries in T1 and T0
back to a retry buffer of three entries, and the drain pauses. Clears in T1 and T0 go on.
The pending updates are the writes of the two cycles before a lookup's T2, attaches and clears
included, and a join or a send-back writes nothing. A clear in T2 also joins the lookup that
T0 selects in that cycle, even one just taken from the retry buffer. Joined entries stay in
their stage as empty slots and are never sent back. ``drain_enable`` is the registered state
"retry buffer empty", so a drained entry that T0 takes in the cycle of a send-back goes back
with the others. Woken entries re-enter on consecutive cycles. Slot 0 of the retry buffer always holds the
entry that could not allocate. When the last entry of a batch joins while it waits, the run is
cut after the nearest older entry still to be decided, which slot 0 always provides.

This decision is the loop that the requirements fix to one cycle. The first RTL follows the
structure above and is kept in ``rtl/loop_first/`` with its placed slack. The restructured RTL
moves work out of T2 without adding a cycle at any port:

- T0 compares each source (drained entry, retry slots, clear) with the lookup in T1 and
  registers the result. That one flag gives the join with the lookup behind a clear and, a
  cycle later, the compare with the youngest pending update.
- T1 lays the two older pending updates over the row it read, so T2 only lays the youngest
  one over that view and selects hit and free ways by whether it falls in the same set.
- The way write leaves from the youngest pending update's registers one cycle later, so the
  decision ends at flops.
- The scheduler copies the decided lookup and builds the open run one cycle later, so
  ``allocate`` drives a few loads instead of the whole run state.

``make trace-compare`` runs every bench run on both RTLs and compares every port in every
cycle. The restructuring record in ``runs/`` gives the slack before and after.

Scheduler
~~~~~~~~~

The open run is kept in flops: address space, next page, pages left to the aligned boundary,
writable bit and tag. T1 already compares the lookup's page with the page after the open run's
last one and with the page after the lookup in T2, so that T2 only selects. A new run takes
the next free tag and reserves a queue slot by counting reserved slots against 128. Up to two
candidate tags are held outside the 256-bit free map, and a search over the map refills them
from flops alone. T2 only takes the first candidate and moves the second up, so two new runs
decided in consecutive cycles never share a tag.

The descriptor queue is a FIFO in two 128x64 register files, low and high halves, with the
head read one cycle ahead. The issued record is one flop per tag: it is set when the tag's
descriptor issues and cleared when a map-done for it is taken or by a core reset. The tracker,
a 256x64 single-port RAM, is written once per run at issue with the run and its port, and read
once per map-done. A tracker read has priority, and an issue in the same cycle waits one cycle.

Replay unit
~~~~~~~~~~~

A map-done is registered at the port and checked against the issued record. A kept tag enters
the four-entry tag queue, an unissued one is counted and dropped. The walk reads the tag's run
from the tracker and issues one clear per page. A clear enters T0 only with a place in the
replay FIFO reserved for it. The replay FIFO has four entries and drives the replay ports
from its head register. After the last clear of a walk is decided, the tag returns to the
free map. Because each clear keeps its place, the ring behind the head has a free place at
every decided clear, so the ring's data are written on the decision (``replay_write``) and only
its pointers and count wait for the replay's valid. Two assertions in ``fbs_rp`` check that a
replay never comes without the decision and that the ring is never full at one.

Map-done to replay
~~~~~~~~~~~~~~~~~~

For a one-page migration without contention: the map-done is taken at edge 0, the tracker
read is presented in the next cycle, the run comes out of the tracker after edge 1 and the
clear enters T0 in the same cycle, T1 follows edge 2, T2 follows edge 3, the replay is in the
FIFO's head register after edge 4, and the fault fabric takes it at edge 5. That is five
cycles against the requirement of six.

Unit interfaces
---------------

All unit signals are on ``core_clk`` unless named otherwise, and ``reset`` is the synchronized
core reset, active high.

.. list-table:: Ingress to fault buffer
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``fault_valid``, ``fault_data[63:0]``
     - ``u_fi``
     - The arbiter offers a fault
   * - ``fault_ready``
     - ``u_fb``
     - From a flop. The buffer takes the offered fault at the edge where both are high

.. list-table:: Fault buffer to sort array
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``head_valid``, ``head_fault[63:0]``
     - ``u_fb``
     - The oldest fault in the buffer
   * - ``head_pop``
     - ``u_sd``
     - The array takes the head in this cycle

.. list-table:: Sort array to table
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``drain_valid``
     - ``u_sd``
     - Entry 0 of a closed batch is ready to drain
   * - ``drain_asid[7:0]``, ``drain_vpn[35:0]``, ``drain_engines[15:0]``, ``drain_access[1:0]``
     - ``u_sd``
     - The entry
   * - ``drain_last``
     - ``u_sd``
     - The entry is the last of its batch
   * - ``drain_code[2:0]``, ``drain_batch[13:0]``
     - ``u_sd``
     - The batch's captured transfer code and its number
   * - ``drain_enable``
     - ``u_pt``
     - From a flop. In a cycle with ``drain_enable`` and ``drain_valid`` high, T0 takes the
       entry and the array shifts

.. list-table:: Registers to core
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cfg_xfer_code[2:0]``, ``cfg_timeout[15:0]``, ``cfg_credits[31:0]``
     - ``u_cfg``
     - The core's configuration copy, port i's credits in bits 8i+7 to 8i
   * - ``cfg_enable``
     - ``u_cfg``
     - One-cycle pulse: the core takes the enable command
   * - ``cfg_upgrade_disable``
     - ``u_cfg``
     - ``fbs_meco`` only: the core's copy of ``UPGRADE_CTRL.DISABLE``, to ``u_pt``
   * - ``core_ready``
     - top
     - Not in reset and table initialized. The core takes no configuration without it
   * - ``core_enabled``
     - ``u_ms``
     - Issue is enabled
   * - ``count_fault``, ``count_descriptor``, ``count_replay``, ``count_drop``
     - ``u_fi``, ``u_ms``, ``u_rp``, ``u_rp``
     - One-cycle pulses that advance the counters

``fault_valid``, ``fault_data``, ``head_valid``, ``head_fault`` and ``head_pop`` come from logic
rather than flops, because a fault must reach the batch two edges after the port takes it and
the next batch must load in the cycle of the last drain. ``drain_enable`` therefore has to sit
close to the sort array's head.

``u_fi`` closes ``fi_ready`` with ``ports_open``, which the top forms from the synchronized
reset and ``init_busy`` of ``u_pt``. ``u_rp`` closes ``md_ready`` and ``rp_valid`` the same way,
and ``u_ms`` closes ``ce_valid`` with the synchronized reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fb/u_bank0`` to ``u_bank3``
     - ``fakeram_256x64``
     - Fault buffer, one fault of each line per bank
   * - ``u_pt/u_way0`` to ``u_way3``
     - ``fakeregfile_128x64``
     - Table ways
   * - ``u_ms/u_dq_lo``, ``u_ms/u_dq_hi``
     - ``fakeregfile_128x64``
     - Descriptor queue, low and high halves
   * - ``u_ms/u_trk``
     - ``fakeram_256x64``
     - Run tracker, one entry per migration tag

Each macro stands behind a wrapper (``fbs_ram_256x64``, ``fbs_regfile_128x64``), whose macro
instance is ``u_mem``. The kit's model of the 128x64 register file has the wrong ports, so we
keep our own model with the LEF's pins. Macro timing is typical-only and carries the 10%
derate, so every figure that rests on it is an estimate.

Sustained workload
------------------

The throughput target is one batch every 2 x ``BATCH_DEPTH`` cycles. The sustained workload
that measures it has this mix in every batch of ``BATCH_DEPTH`` faults:

- 8 faults on 8 pages of the previous batch that are still in flight, which attach,
- (``BATCH_DEPTH`` - 8) / 2 new pages, each faulted twice by different engines, so those faults
  merge in pairs,
- the new pages form runs of four contiguous pages of one address space, at transfer code 2,
  all reads.

The faults are spread over the four streams in turn and shuffled within the batch, and the
neighbour returns each map-done 200 cycles after its descriptor issues, with credits returned
at issue plus 50 cycles. At a depth of 40 a batch holds 16 new pages in four runs. T0 then
carries 24 drain lookups and 16 clears, 40 of the 80 slots (50%), and the tracker carries 4
writes and 4 reads, 8 of 80 cycles (10%). Both stay below 80%. A batch takes 40 load cycles and
24 drain cycles, so the block takes 40 faults every 64 cycles, 1.6 cycles per fault. At a
depth of 32 the same mix gives 12 new pages, 32 of 64 T0 slots and 1.63 cycles per fault.

As a limit case, a scattered workload of distinct one-page migrations at code 0 books T0 at
one drain lookup and one clear per fault, 100% of the 2 x ``BATCH_DEPTH`` slots, and any lost
slot lengthens the batch. The bench reports it as a figure and does not hold it to the target.

Contention, for the map-done to replay figure, is any other lookup that wants T0 (a draining
batch, a retry or another walk) or a replay FIFO that is not empty. The figure is measured
with the array idle or loading and the replay FIFO empty.

RTL freeze
----------

The RTL is frozen at commit 7ab78d6, with a batch depth of 40 and the restructured loop.
Later RTL changes need a reason from a report, a review or a failing test.

The requirements estimated the block at about 48,000 standard cells. We plan it at about
34,000 synthesized cells at a batch depth of 40, the deepest batch that the requirements
accept, and the locked sign-off limits hold twice that, 68,000 cells, as a ceiling. The
estimate is not a target, and nothing is added to reach it.

``make unit-counts`` synthesizes each unit of the frozen RTL alone, with the block's libraries,
cells left out and register policy, and its clock at the block's period. Cell counts include
the macros.

.. list-table:: Synthesized size by unit, batch depth 40
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Macros
   * - ``u_fi``
     - 1,957
     - 539
     - 0
   * - ``u_fb``
     - 2,404
     - 558
     - 4
   * - ``u_sd``
     - 16,766
     - 2,627
     - 0
   * - ``u_pt``
     - 3,367
     - 694
     - 4
   * - ``u_ms``
     - 6,857
     - 1,621
     - 3
   * - ``u_rp``
     - 1,566
     - 363
     - 0
   * - ``u_cfg``
     - 2,152
     - 593
     - 0
   * - Sum of the units
     - 35,069
     - 6,995
     - 11
   * - Whole block (``synth-02``)
     - 33,532
     - 6,943
     - 11

The sort array is half the block. The same synthesis of ``u_sd`` at a depth of 32 gives 13,131
cells, so each entry costs about 450 cells, 63 of them its registers, and the other six units
take about 18,300 cells together. Reaching 48,000 would take some 32 more entries, a depth of
about 72, which the requirements do not accept. The units alone sum to 1,537 cells more than
the whole block, because the block's synthesis works across unit borders. For example, it drops
the fault buffer's 56 read-line registers whose fault bits the sort array never reads.

The sign-off counts 33,521 logic cells, the whole block less its eleven macros, in both
``signoff-02`` and ``signoff-03``.

The frozen outline is a die of 179.28 x 149.04 um with the notch of 71.712 x 66.96 um in its
north-east corner, from (107.568, 82.08) to the die's corner. Placed cells, taps and macros
fill 51.9% of the L's core of 21,039 um2, as the floorplan check measures it. The sign-off
configuration holds the die's width and height as goals from here on, and coverage has joined
the checks that CI runs.

Write upgrade revision
----------------------

The ECO revision implements the write upgrade of the interface specification as a patch on
the frozen RTL. We keep the change inside the table's T2 decision, the scheduler's queue
write and issue, and the replay FIFO's place count, and add no state per tag. The table's
spare state code carries the upgrade, the tracker keeps the original run, and the walk of each
map-done covers the whole run again and works out from the states it finds which page to
release next.

Entry states
~~~~~~~~~~~~

The two state bits of a table entry had one unused code. The ECO uses both:

=====  ==========  ==============================================================
Code   State       Set by
=====  ==========  ==============================================================
0      free        Initialization, or a clear that frees the page
1      in flight   Allocation
2      upgrade     A write or atomic entry attaching to a read-only in-flight page
3      held        A clear that finds the page in the upgrade state, or a later
                   clear of the same walk that finds it held
=====  ==========  ==============================================================

Every existing test of a state is a test against free, so the added codes count as live
entries everywhere in the base logic.

Table pipeline
~~~~~~~~~~~~~~

T1 registers the matching entry's state beside its writable bit and engines
(``t2_hit_state``, 2 flops). T2 takes the hit's state from the same three sources as the
writable bit (the youngest pending update, the older one, or the registered view) and forms:

- ``needs_slot``: the lookup is a write or atomic, the hit is read-only and in flight.
- ``blocked``: ``needs_slot`` with no free queue slot. A blocked entry is sent back, so
  ``send_back`` and ``attach`` each gain one term.
- ``upgrade_reserve``: an attach with ``needs_slot``, to the scheduler's slot counter.
- ``join_write``: a write or atomic entry among those that the clear would join (T1, the
  entry entering T0, and the retry slots, slot 0 only in the cycle in which it leaves for
  T0), from the same page flags as the joins, before they are gated.
- ``hold``: a clear hit on a page in the upgrade state, on a held page once the walk has
  freed one held page, or on a read-only page in flight with ``join_write`` and a free slot.
  A clear hit needs the page and the walk's tag (``hit_tag_match``), as in the base revision,
  so a re-walk never touches a released page that a newer migration has taken.
  One flop, ``upgrade_cleared``, records the freed held page for the current walk. The
  walk's last clear leaves it at 0, whatever else that clear decides. A hold by ``join_write`` also raises
  ``upgrade_reserve``.
- ``clear_frees``: a clear hit that does not hold. It replaces the plain clear decision in
  the replay valid and in every join term, so the entries behind a held page stay in their
  stages and attach to it.

The next update takes the state upgrade for a reserving attach, the hit's own state for any
other attach, in flight for an allocation, and held or free for a clear. A held clear
rewrites the page's own entry, so a sorted lookup behind it sees the page through the
pending update and attaches. A clear that finds nothing writes nothing, as in the base
revision.

Replay unit
~~~~~~~~~~~

A clear still reserves a place in the replay FIFO when it enters T0. The table returns
``clear_skip`` for a clear decided without a replay, and the place count then drops by one,
so held and released pages do not use up the FIFO. The count can take a clear, a replay and a
skip in one cycle.

Scheduler and descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot counter counts ``open | upgrade_reserve`` where it counted ``open``, so a held page's
slot stays reserved from its upgrade state until its descriptor issues.

The scheduler keeps one flop for the walk being decided, ``pass_held``, set by the first
``hold``. The walk's last clear leaves it at 0, and frees the tag only if neither
``pass_held`` nor that clear's own ``hold`` is set. The first ``hold`` of a walk (``upgrade_now``) loads the entry registers with
the upgrade row, so the row is written at the next edge through the queue's usual write path,
and the row needs no storage of its own: its page, tag and address space are the clear's own
in T2. The port comes from the tracker word read at the start of the walk (``walk_port``,
loaded one cycle after the tracker read), and the opcode bit and the port have their own entry
flops (``entry_upgrade``, ``entry_port``).

``walk_port`` is loaded at the edge that ends the cycle after the next walk's tracker read.
The replay walk presents that read no earlier than the cycle after its last clear entered T0,
so the earliest reload is the edge that ends that clear's T2, and every hold of a walk sees the
walk's own port. For the same reason two walks' holds are at least two cycles apart, so two
upgrade rows are at least two edges apart, and a deferred run row takes only the edge between.
An assertion in the scheduler checks that a deferred row never meets another write.

A run can be cut in the cycle of that hold only at its batch's end, since the clear in T2 made
no allocation. That run's row is copied into the entry registers again one edge later and
written then (``deferred``), with its last-of-batch bit forced, because the open run's fields
cannot change before then. The head keeps the port bits of its row (``hold_port``) so that an
upgrade issues only on its own port, and an upgrade's issue skips the tracker write.

Added flops
~~~~~~~~~~~

=====================  =====  ==========  =========================================
Flop                   Bits   Unit        Purpose
=====================  =====  ==========  =========================================
``t2_hit_state``       2      table       State of the registered hit
``upgrade_cleared``    1      table       A held page was freed in this walk
``pass_held``          1      scheduler   A page was held in this walk
``deferred``           1      scheduler   A cut run's row waits one edge
``entry_upgrade``      1      scheduler   Opcode bit of the queue row
``entry_port``         2      scheduler   Port of an upgrade row
``walk_port``          2      scheduler   Port of the run being walked
``track_read_late``    1      scheduler   The tracker word is the walk's
``hold_port``          2      scheduler   Port bits of the held queue head
=====================  =====  ==========  =========================================

That is 13 flops. ``pass_held``, ``upgrade_cleared``, ``deferred`` and
``track_read_late`` are reset by the core reset, and the others hold data only. The requirements estimated 60 to 120 gates and a few flops. Most of our
gates are the entry registers' select between the open run and the upgrade row, which the
page (36 bits), tag and address space need at about three gates a bit, because every flop
has an inverted output. A first form that wrote the upgrade row at the walk's end needed the
held page in 36 more flops and a select in front of the queue's write data, and the netlist
update of that form added 327 cells and removed 29 hold buffers of the queue's inputs. The
form above adds 13 flops and 170 gates after synthesis, 227 cells in all with the constants
and the inverters (netlist update on the routed base, ``eco-01``), against the limit of 400
cells added or moved, which leaves about 170 for placement and repair.

Paths added to the loop
~~~~~~~~~~~~~~~~~~~~~~~

The loop's critical path runs from the registered set compare through the selection of the
hit's source to the decision. The hit's state joins that path at the same depth as the
writable bit, and ``needs_slot`` and ``blocked`` add two gates ahead of ``send_back``, which
drives the retry buffer's valid bits and the pipeline valids. ``join_write`` and ``hold`` add
about four gates ahead of the join terms, after the drained entry's page compare, which end at ``t1_joined``, ``t2_joined`` and the retry valids, and reaches
the 256 release gates of the free map through one more gate and a buffer tree. The base
decision routed with +357.5 ps at SS (route-04), so we expect these paths to keep well over
200 ps. The ECO record gives the routed figure.

Physical plan
~~~~~~~~~~~~~

The table's new cells belong in the loop channel between the four way macros and the notch,
and the scheduler's in the channel beside the descriptor queue halves, which the
floorplan keeps free for the ECO (Floorplan, Room for the ECO). Each new flop is clocked from an existing leaf
buffer of the core tree within reach, so the tree is not rebuilt, and joins the nearest scan
chain by location. Macros, the power grid on M8 and M9, the clock tree, pins and outline stay
as the base routed them.

Upgrade switch revision
-----------------------

The third revision, ``fbs_meco``, is a metal-only change of the routed ``fbs_eco`` that adds
``UPGRADE_CTRL.DISABLE`` (interface document, Upgrade switch revision). Its RTL is a small
patch on the ECO's, written so that the netlist change is a handful of point edits on spare
cells rather than a resynthesis:

- Register side: the register flop, a decode of word 12 that also extends the mapped term, so
  that 0x30 no longer sets ``apb_pslverr``, the read of bit 0, the dirty term of its write, and
  a holding flop loaded with the others when a transfer starts.
- Core side: one flop in the configuration copy, reset to 0 and loaded at the take, which
  ``u_cfg`` passes to ``u_pt`` as ``cfg_upgrade_disable``.
- In ``u_pt``, one AND with the inverted copy on each of the two decisions that start an
  upgrade. In the write-upgrade layout ``needs_slot`` is formed by a four-input AND and
  ``join_hold`` by a five-input AND; each takes the AND on a term whose net lies on M1 to M3
  alone, so that no frozen layer changes (``eco-06``), ``join_hold`` on the slot term.
  A hold of a page that is already in the upgrade or held state is left alone, so such a page
  finishes its upgrade.

Power
-----

Release 1.0.1 draws 81.06 mW in ``fbs`` and 81.10 mW in ``fbs_eco`` at TT on the workload run
(``power-01``). The next release must draw at most 65.0 mW at TT on the same run in both
revisions. The SRAMs take most of it, and their clock pins the larger part of theirs:

.. list-table:: Power at TT on the workload run, release 1.0.1 (``power-01``)
   :header-rows: 1

   * - Group
     - ``fbs`` (mW)
     - ``fbs_eco`` (mW)
   * - SRAM clock pins, 17 pins
     - 36.58
     - 36.58
   * - SRAM fixed, 3.0 mW per macro
     - 33.00
     - 33.00
   * - SRAM leakage
     - 1.42
     - 1.42
   * - SRAM single-bit pins and read data nets
     - 0.14
     - 0.14
   * - Clock tree
     - 2.55
     - 2.56
   * - Flops
     - 6.01
     - 6.03
   * - Logic
     - 1.30
     - 1.31
   * - Standard-cell leakage
     - 0.06
     - 0.06
   * - Total
     - 81.06
     - 81.10

The SRAM figures are estimates, because the SRAM models are typical only. Their Liberty views
put 1.345 pJ on every edge of a clock pin, whether the port is enabled or not, so each of the
17 clock pins draws 2.15 mW at 800 MHz while its port is idle most of the time.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM clock pin gets a clock gate of its own, enabled by its port's enable, so that the pin
sees edges only in cycles in which the port reads or writes. A single-port RAM's ``clk`` is
gated by ``ce_in``, a register file's ``rclk`` by ``ren_in`` and its ``wclk`` by ``wen_in``. A
pin's saving is its power times the fraction of the run in which its enable is low. The duties
are the same in both revisions:

.. list-table:: Expected saving by SRAM port on the workload run (``power-01``)
   :header-rows: 1

   * - Ports
     - Enable high
     - Saving (mW)
   * - Fault buffer banks, 4 ports
     - 19.8%
     - 6.91
   * - Descriptor queue halves, read and write, 4 ports
     - 14.7%
     - 7.35
   * - Tracker, 1 port
     - 29.3%
     - 1.52
   * - Table ways, read, 4 ports
     - 65.8%
     - 2.95
   * - Table ways, write, 4 ports
     - 40.9%, 12.3%, 0.9%, 0.8%
     - 7.43
   * - All 17 ports
     -
     - 26.15

The gate's own clock pin and the tree up to it keep drawing power. Each gate is an
``ICGx8DC`` placed beside the macro's clock pin, since an ``ICGx2`` takes about 85 ps at the slow
corner to drive the pin's 25 fF and its wire, and the x8 about 33 ps (see the clocking
document). The gates of a macro hang on a ``BUFx4`` beside them, which replaces the ``BUFx12f``
that drove the macro's clock pins in release 1.0.1. By the kit's Liberty at TT, a gate costs a
few microwatts, enabled or not, so the 17 gates take well under 0.1 mW of the saving. We
therefore expected about 55 mW in both revisions, about 10 mW below the target.

The nets into the macros' address and data buses toggle 0.01 to 0.23 times a cycle a bit, and
their drivers draw 0.06 mW of switching in all, other loads on those nets included. The macro
Liberty also puts 0.013 pJ on every edge of those pins, 0.46 mW over the run, which the
sign-off's power leaves out. Holding the buses still in idle cycles would save part of that
0.5 mW at most, which is not worth the added logic.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

After the SRAMs, the flops draw the most: 6.0 mW for 6,943 flops, about 1 uW each whatever their
data do, since nearly all of it is the clock pin. Register groups that load together and hold
for many cycles get a gate for each enable. The duties are those of the workload run
(``power-03``):

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
     - Gates
     - Flops
     - Enable high
     - Flop power before (mW)
     - Expected saving (mW)
   * - Fault-ingress entries
     - the stream accepts a fault into this entry
     - 8
     - 512
     - 5.0%
     - 0.506
     - 0.48
   * - Descriptor registers
     - core reset, or an issue to this port
     - 4
     - 512
     - 3.7%
     - 0.504
     - 0.49
   * - Fault-buffer write line slots
     - a fault is taken into this slot
     - 4
     - 256
     - 10.0%
     - 0.257
     - 0.23
   * - Fault-buffer read line
     - the write line moves, or bank data returns
     - 1
     - 200
     - 9.8%
     - 0.199
     - 0.18

The expected saving is the flops' power while the enable is low, 1.38 mW in all, and the leaves
behind the gates save a little more. The other large groups
do not pay. The tag bitmaps (``u_ms.free_map``, ``u_ms.issued``) have an enable for every bit,
the sort array already has its gate, and the counters and pipeline registers load in most cycles
or come in groups of a few dozen flops, whose gate and leaf would eat most of the saving.

Results
~~~~~~~

The sign-off's figures at TT on the workload run, before (``power-01``) and after
(``signoff-09``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``fbs`` before
     - ``fbs`` after
     - ``fbs_eco`` before
     - ``fbs_eco`` after
   * - SRAM clock pins
     - 36.58
     - 10.44
     - 36.58
     - 10.44
   * - SRAM fixed, leakage and pins
     - 34.56
     - 34.49
     - 34.56
     - 34.49
   * - Clock tree
     - 2.55
     - 2.14
     - 2.56
     - 2.14
   * - Flops
     - 6.01
     - 4.69
     - 6.03
     - 4.71
   * - Logic and standard-cell leakage
     - 1.36
     - 1.26
     - 1.37
     - 1.27
   * - Total
     - 81.06
     - 53.02
     - 81.10
     - 53.06

The SRAM clock pins saved what the duties predicted, and the register gates 1.3 mW in the flops
and 0.4 mW in the tree. Both revisions are 12 mW under the target. Of the rest, 33 mW is the
fixed figure of the eleven macros and 10.4 mW the SRAM ports' real accesses, 5.7 mW of it the
table ways' reads in 66% of the cycles.
