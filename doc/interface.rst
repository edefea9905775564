Fault batcher and migration scheduler: interface
================================================

The block takes replayable page faults from four fault streams, batches and sorts them, merges
faults on the same page, tracks the pages under migration in the in-flight table, sends one
descriptor per run of contiguous pages to one of four copy engines, and replays the faulting
engines of each page once the page-table update unit reports the mapping done. This document
gives what is seen at the ports and registers, fully enough to verify the block from it. The
plan gives the structure behind it.

Figures below that depend on the batch depth are given for the depth of 40 that the block
is built with. They scale with ``BATCH_DEPTH`` in ``fbs_pkg``, which may be set from 24 to 40.

Ports
-----

Every output is driven from a flop, and every data input is captured in a flop before it is
used. Valid and ready inputs act only on their handshake through one gate. So each port has
the full budget of its interface.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1 GHz or 800 MHz by speed grade in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``fi_valid``
     - in
     - 4
     - core
     - Fault stream i offers ``fi_data[64i+63:64i]``
   * - ``fi_data``
     - in
     - 256
     - core
     - Four 64-bit faults, format below
   * - ``fi_ready``
     - out
     - 4
     - core
     - Stream i can take a fault
   * - ``ce_valid``
     - out
     - 4
     - core
     - One-cycle pulse: port i issues ``ce_desc[128i+127:128i]``
   * - ``ce_desc``
     - out
     - 512
     - core
     - Four 128-bit descriptors, format below
   * - ``ce_credit``
     - in
     - 4
     - core
     - One-cycle pulse: copy engine i returns one credit
   * - ``md_valid``
     - in
     - 1
     - core
     - The neighbour reports a mapping done for ``md_tag``
   * - ``md_tag``
     - in
     - 8
     - core
     - Migration tag of the finished descriptor
   * - ``md_ready``
     - out
     - 1
     - core
     - The block can take a map-done
   * - ``rp_valid``
     - out
     - 1
     - core
     - A replay is offered
   * - ``rp_asid``
     - out
     - 8
     - core
     - Address space of the replayed page
   * - ``rp_vpn``
     - out
     - 36
     - core
     - Virtual page number of the replayed page
   * - ``rp_engines``
     - out
     - 16
     - core
     - Engines to replay, one bit per engine
   * - ``rp_ready``
     - in
     - 1
     - core
     - The fault fabric takes the replay
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - AMBA APB control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Access to an unmapped address
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``apb_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - Chain outputs; 0 in the RTL, connected when the chains are stitched

A transfer on ``fi_*``, ``md_*``, ``rp_*`` and APB takes place at a rising edge of its clock
at which valid (``apb_psel`` and ``apb_penable`` for APB) and ready are both high. The sender
must hold valid and data until the transfer. The block holds ``rp_valid`` and the replay
fields until the replay is taken. Copy-engine ports have no ready: a descriptor is issued only
against a credit.

Formats
-------

Fault (each 64-bit slice of ``fi_data``):

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
63:56      asid    Address space ID
55:20      vpn     Virtual page number (4 KB pages)
19:16      engine  Faulting engine, 0 to 15
15:14      access  Prefetch (0), read (1), write (2), atomic (3)
13:0       info    Stored in the fault buffer and not interpreted
=========  ======  ===========================================================

The access types are ordered by strength, so prefetch < read < write < atomic, and a merge
keeps the largest code. A migration is writable when the strongest access of the faults that
started it is write or atomic.

Descriptor (each 128-bit slice of ``ce_desc``):

=========  ==============  =====================================================
Bits       Field           Meaning
=========  ==============  =====================================================
7:0        tag             Migration tag, 0 to 255
15:8       asid            Address space of the run
51:16      first_vpn       First page of the run
57:52      pages           Number of pages, 1 to 32
59:58      opcode          0 for a migration, 1 for a write upgrade (ECO revision)
60         writable        The pages are mapped writable
62:61      port            Copy-engine port that issued the descriptor
63         last_of_batch   The run ends at the end of its batch
79:64      engines         OR of the engine masks of the run's pages at allocation
81:80      access          Strongest access type among the run's pages at allocation
95:82      batch           Number of the batch, counted from 0 after core reset, modulo 2^14
127:96     sequence        Number of the descriptor, counted from 0 after core reset
=========  ==============  =====================================================

``sequence`` counts descriptors in the order they enter the descriptor queue, which is also
the order in which they are issued. ``ce_desc`` of a port holds the last descriptor issued
on that port and is 0 after a core reset. In the cycle in which a core reset closes the ports,
``ce_desc`` can hold a descriptor whose ``ce_valid`` the reset suppressed.

Normal operation
----------------

Ingress and the fault buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a two-entry skid buffer, so ``fi_ready[i]`` is high whenever that buffer has
room. An arbiter passes one fault per cycle from the skid buffers to the fault buffer. It
serves the streams round robin: after stream i is served, the search for the next fault starts
at stream i+1. After a core reset the search starts at stream 0. Faults of one stream keep
their order. The fault buffer holds 1,024 faults in arrival order. When it is full the arbiter
stops and the skid buffers fill, so ``fi_ready`` falls. A fault that was taken is never
dropped, except by a core reset.

Batches
~~~~~~~

The sort array takes faults from the head of the fault buffer, one per cycle, into the
current batch. The batch closes after the cycle in which its 40th fault is taken, or after
the cycle in which ``BATCH_TIMEOUT`` cycles have passed since its first fault was taken,
whichever comes first. A timeout of 0 therefore gives batches of one fault. The transfer
code and the timeout are captured when the first fault of the batch is taken, and the batch
keeps them until its last lookup is decided.

Faults with the same address space and page in one batch are merged into one entry. The
entry's engine mask is the OR of their engines and its access type is the strongest of
theirs. A closed batch drains in ascending order of {asid, vpn}, one entry per cycle, into
the in-flight table. The next batch starts to load in the same cycle as the last entry
drains. With faults always waiting and no entry sent back, a batch of 40 faults with no merges
therefore takes exactly 80 cycles, so the block sustains one fault every 2.0 cycles.

The limit case in the plan's "Sustained workload" is a scattered workload of distinct one-page
migrations at code 0, which needs a drain lookup and a clear for every fault. Its walks clear at
most one page every two cycles, so the table fills and sends entries back. In ``test=workload``
the bench takes 411 faults in the 1,600 cycles of its scattered window (``scattered_faults`` and
``scattered_cycles``), 3.9 cycles per fault.

The in-flight table
~~~~~~~~~~~~~~~~~~~

The table holds up to 512 pages under migration, four in each of 128 sets. The set of a
page is ``vpn[6:0] XOR asid[6:0]``. Each drained entry and each clear from a replay walk is
one lookup. At most one lookup enters the table per cycle, and the order in which lookups
enter defines every outcome below. Sorted entries have priority over clears. A clear uses a
cycle in which no entry drains.

A sorted entry has one of four outcomes:

1. **Join.** The entry entered the table in one of the two cycles directly after the cycle
   in which a clear of the same page entered. Both cycles count whether a lookup entered in
   them or not. The entry's engines are added to that clear's replay, and nothing else
   happens. An entry that waits for retry when a clear of its page is decided joins in the
   same way (see below).
2. **Attach.** The page is in the table. The entry's engines are ORed into the page's mask,
   and they are replayed with the page. No descriptor is sent.
3. **Allocate.** The page is not in the table. It takes a free way of its set with the
   entry's engines, and the page becomes part of the open run or opens a new run (see runs).
4. **Send back.** The page is not in the table and cannot be allocated, because its set is
   full, or because it needs a new run and no migration tag is free or no slot of the
   descriptor queue can be reserved. The entry, and the sorted entries that entered the
   table in the two cycles after it and have not joined, go to a retry buffer in their
   order. The drain pauses.

A paused drain leaves the table to clears. The waiting entries re-enter the table in their
order, ahead of the drain and of clears, on consecutive cycles from the cycle after the first
clear decision or descriptor issue at or after the cycle of the send-back. A tag is only freed
by a clear decision, so a freed tag also wakes them. The drain resumes after the last of them has
entered. Clears are never sent back, so a full table always drains.

An entry that follows the clear of its page by three cycles or more finds the page free and
starts a new migration. A fault whose page is cleared while it is still in the fault buffer
or the sort array is treated the same way.

Runs and the transfer split
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pages allocated by consecutive allocations of one batch form a run while each next page is
the next page of the same address space with the same writable bit. A run is cut:

- where the next allocated page starts an aligned block of 2^c pages, c being the batch's
  transfer code (``XFER_CODE``; codes 6 and 7 act as code 0),
- where the writable bit changes,
- at the end of the batch, after its last lookup is decided.

A last entry that joins a clear one or two cycles ahead of it ends its batch two edges after it
entered the table, as a decided entry would. One that joins from the retry buffer passes the end
to the nearest older entry still to be decided.

Attaches, joins and sends back between two allocations do not cut a run. A run therefore
holds 1 to 2^c pages within one aligned block. When a run opens it takes a free migration
tag and reserves a slot in the descriptor queue. Which free tag it takes is not specified. A
tag belongs to one run at a time, and a freed tag can be taken by the next run. When a run is
cut its descriptor enters the queue. All pages of a run carry its tag in the table.

Issue and credits
~~~~~~~~~~~~~~~~~

The descriptor queue holds 128 descriptors and issues them in order, at most one per cycle. How
many cycles pass between a run's cut and its issue is not specified beyond this order and the
credit rules. The head issues when the block is enabled and some port has a credit. Ports are
chosen round robin among those with credit: after port i issues, the search starts at port i+1.
After a core reset the search starts at port 0. Each issue pulses ``ce_valid`` of its port for
one cycle and takes one credit from that port. Each ``ce_credit`` pulse gives one back. A
port's credit count saturates at 255. A credit pulse and an issue on the same port in the same
cycle leave the count unchanged.

Map-done and replay
~~~~~~~~~~~~~~~~~~~

A map-done names a tag whose descriptor was issued. It enters a four-entry tag queue, and
``md_ready`` is low while that queue is full, counting a map-done that is still being checked,
which a dropped map-done is at the two edges after the edge that takes it. For each tag in turn
the replay unit reads the run and walks it in page order as clears. A clear frees the page's
entry and sends one replay with the page's mask, which also holds the engines of the entries
that joined it.
A clear enters the table only once a place in the four-entry replay FIFO is kept for its
replay, so ``rp_ready`` held low stalls the walk and never loses a replay. After the last
page's clear is decided the tag is free again. Replays leave in the order their clears
entered the table.

A map-done is dropped, and counted in ``DROPPED``, when its tag has not been issued since it
was last freed or since the core reset, or when a map-done for that issue was already taken.

Latency
~~~~~~~

For a one-page migration without contention, at most 6 ``core_clk`` cycles pass from the
edge that takes the map-done to the edge that takes the replay, with ``rp_ready`` high. No
contention means that no other walk is pending, no entry drains and the replay FIFO is
empty. The bench reports this as ``map_done_to_replay_cycles``. A draining batch delays a
clear by up to one batch depth of cycles.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

These figures let a test place a lookup at a chosen cycle. Edges of ``core_clk`` are counted
from the edge of a named transfer, and "at edge n" means that the state change takes effect
at that edge. A lookup "enters the table at edge n" when its first pipeline cycle ends at
edge n.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event, with nothing else in the way
     - Time
   * - A fault taken on a stream at edge e, with the skid buffers, the fault buffer and the
       sort array empty
     - Taken into a new batch at edge e+2
   * - A batch closes at edge c (its last fault taken, or the timeout reached)
     - Its first entry enters the table at edge c+2, the next ones one edge apart
   * - The last entry of a batch enters the table at edge d
     - A waiting fault can be taken into the next batch at edge d, so a batch of 40 faults
       with no merges starts 80 edges after the one before
   * - A map-done taken at edge m, with no walk pending and no entry draining
     - Its first clear enters the table at edge m+2
   * - A walk's last clear enters the table at edge x, and another tag waits in the tag queue
     - The next walk's first clear enters at edge x+2
   * - A clear enters the table at edge x, with an empty replay FIFO
     - ``rp_valid`` is high after edge x+2, and the replay is taken at edge x+3 if
       ``rp_ready`` is high
   * - A batch's timeout with its first fault taken at edge t
     - The batch holds the faults taken at edges t to t + ``BATCH_TIMEOUT``, at most 40

So a lone fault taken on a stream at edge e with a timeout of 0 enters the table at edge
e+4, and a map-done taken at edge m gives a replay taken at edge m+5.

An issue is decided in the cycle before its ``ce_valid`` pulse, and every rule of this document
counts it in that cycle. A ``ce_credit`` pulse taken at edge e counts in the cycle after e, so
the first issue that can use its credit pulses ``ce_valid`` after edge e+2. A map-done is checked
in the cycle after the edge that takes it, against the issues decided before that cycle.

Registers
---------

The registers sit on ``apb_clk``. Every access completes in its first access cycle, with
``apb_pready`` high. An access to an unmapped address sets ``apb_pslverr``, reads 0 and
writes nothing. A write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CTRL``
     - R/W1
     - 0
     - Bit 0 ``ENABLE``: writing 1 sends the enable command. Reads 1 while the core is
       enabled.
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``CORE_READY``: the core is out of reset and its table is initialized.
       Bit 1 ``ENABLED``: the core issues descriptors. Bit 2 ``BUSY``: a configuration
       transfer to the core is pending.
   * - 0x08
     - ``XFER_CODE``
     - R/W
     - 0
     - Bits 2:0, the maximum transfer, 2^code pages (4 KB to 128 KB)
   * - 0x0C
     - ``BATCH_TIMEOUT``
     - R/W
     - 64
     - Bits 15:0, cycles of ``core_clk`` from a batch's first fault to its close
   * - 0x10 to 0x1C
     - ``CREDITS0`` to ``CREDITS3``
     - R/W
     - 0
     - Bits 7:0, credits that the enable command loads into port 0 to 3
   * - 0x20
     - ``FAULTS``
     - R
     - 0
     - Faults passed from ingress to the fault buffer, modulo 2^32
   * - 0x24
     - ``DESCRIPTORS``
     - R
     - 0
     - Descriptors issued
   * - 0x28
     - ``REPLAYS``
     - R
     - 0
     - Replays taken by the fault fabric
   * - 0x2C
     - ``DROPPED``
     - R
     - 0
     - Map-dones dropped
   * - 0x30
     - ``UPGRADE_CTRL``
     - R/W
     - 0
     - Present in ``fbs_meco`` only, and unmapped in the other revisions. Bit 0
       ``DISABLE``: 1 turns the write upgrade off (see Upgrade switch revision).

Unused bits read 0. The core works from its own copy of the configuration registers. After each
write to ``CTRL``, ``XFER_CODE``, ``BATCH_TIMEOUT``, a ``CREDITS`` register or, in
``fbs_meco``, ``UPGRADE_CTRL``, the whole set is copied to the core by a request and
acknowledge handshake, which takes at most 4 ``apb_clk`` cycles plus 4 ``core_clk`` cycles.
Writes during a transfer are gathered into the next one. ``STATUS.BUSY`` is high from the write
until the register side sees the core's acknowledge, up to 3 ``apb_clk`` cycles after the core
took the copy. A set that the core took before a core reset is not taken again after it. A
batch uses the transfer code and timeout of the copy that the core holds when its first fault
is taken.

The counters are copied from the core to the register side continuously. A read returns a
value that the counter held no more than 16 ``apb_clk`` cycles before the read. ``CTRL``
bit 0 and ``STATUS`` bits 0 and 1 likewise follow the core within 4 ``apb_clk`` cycles.

Enable
~~~~~~

Writing 1 to ``CTRL.ENABLE`` sends the enable command to the core with the configuration.
When the core takes it while disabled, each port's credit count is loaded from its
``CREDITS`` register and issue starts. A command taken while enabled changes nothing. Only a
core reset disables the core. Credit pulses are ignored while the core is disabled. Faults
are taken, batched and allocated while the core is disabled, and their descriptors wait in
the queue.

Resets
------

Each domain has its own reset. Both reset inputs are synchronized with two flops on their
own clock, for assertion as well as release, and the synchronized reset resets the domain's
flops at the next clock edge. The ports of a domain close at the edge at which its
synchronized reset asserts, together with the logic. So a transfer taken at an edge before
that one is taken by logic that is not yet in reset, and it is then lost with the rest of the
domain's state. Each reset must be held low for at least 3 cycles of its clock while the clock
runs, and both must be applied at power-up, because the configuration handshake keeps some
flops out of the core reset.

Core reset
~~~~~~~~~~

While the core's synchronized reset is asserted, ``fi_ready``, ``md_ready``, ``ce_valid`` and
``rp_valid`` are low. When it is released, the table is written free, one set per cycle, for
128 cycles, and the ports stay closed. Then ``fi_ready`` and ``md_ready`` rise, and the core
takes faults and map-dones from the next edge on.

A core reset empties the skid buffers, the fault buffer, the sort array, the table, the
retry buffer, the descriptor queue, the tag queue and the replay FIFO. It frees every tag,
clears every record of an issued tag, sets every credit count to 0, disables issue, zeroes the
counters and returns the core's configuration copy to the register reset values. The register
side keeps its values, so the enable write after a core reset loads the credits that software
programmed before it.

The copy engines and the neighbour keep what they had, so credits, descriptors and map-dones
from before the reset can still arrive. Credit pulses are ignored until the enable, and a
map-done whose tag has not been issued since the reset is dropped and counted. Software must
wait until the copy engines and the neighbour have drained, or reset them with the block,
before it writes the enable (see the integration notes).

An enable command written while the core is in reset or initializing is taken when the
initialization ends. A command is only safe after the drain, so software writes ``CTRL.ENABLE``
only while ``STATUS.CORE_READY`` reads 1 and ``STATUS.ENABLED`` reads 0. A command written
while enabled and still in transfer when a core reset asserts would otherwise enable the core
again right after the reset, before the copy engines have drained.

Register reset
~~~~~~~~~~~~~~

While the register side's synchronized reset is asserted, ``apb_pready`` is low. An access held
through a register reset completes in the second cycle after the release, and a held write
takes effect. A register reset alone returns the registers to their reset values and does not
change the core's copy, so the core goes on with the configuration it last took. A
configuration transfer that the reset cuts short leaves the core with either the old copy or
the complete new one, never a mix. The core keeps running and counting. The register side's
counter copies read 0 until the next copy from the core arrives, within 16 ``apb_clk`` cycles
of the release.

Scan
----

In scan shift (``scan_en`` high) both clocks run at 100 MHz. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``apb_clk`` flops. Clock gates pass the clock while
``scan_en`` is high. No chain ends on the first flop of a synchronizer. Macros are not in the
chains.

Where requests meet
-------------------

This table collects the outcome of every case in which two requests meet on one page, tag,
register or port.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two faults on one page in one batch
     - One entry with the OR of the engines and the strongest access. One lookup.
   * - Two faults on one page in different batches, page in flight
     - The later one attaches, and its engine is in the page's replay.
   * - A sorted entry enters the table before the clear of its page
     - It attaches, and the clear's replay holds its engines.
   * - A sorted entry enters the table one or two cycles after the clear of its page
     - It joins that replay and starts no migration.
   * - A sorted entry enters the table three or more cycles after the clear of its page
     - It finds the page free and allocates a new migration.
   * - A sent-back entry waits while a clear of its page is decided
     - It joins that replay, leaves the retry buffer and starts no migration.
   * - Map-done for a tag that is free, allocated but not issued, or already map-done
     - Taken (``md_ready`` permitting), dropped and counted in ``DROPPED``.
   * - Map-done before the enable after a core reset
     - Dropped and counted, since no tag has been issued.
   * - APB write to ``XFER_CODE`` or ``BATCH_TIMEOUT`` while a batch loads or drains
     - The batch keeps the values captured at its first fault. A batch whose first fault is
       taken while the transfer is under way may take either value.
   * - ``CTRL.ENABLE`` written while enabled
     - No change to credits or issue.
   * - A run reaching an aligned block boundary of 2^c pages
     - The run is cut there, and the next page opens a new run.
   * - Transfer code changed in the middle of a batch
     - No effect on that batch. Its runs are cut by the code it captured.
   * - Credit pulse and issue on one port in one cycle
     - The credit count is unchanged.
   * - Credit pulse on a port at 255 credits
     - Ignored.
   * - Set full, no free tag or descriptor queue full
     - The entry and the younger unjoined sorted entries behind it wait for retry. Clears go on.
   * - ``rp_ready`` low through a walk
     - The walk stops when the replay FIFO is full and goes on without loss.
   * - Tag queue full
     - ``md_ready`` low until a walk starts.
   * - Core reset while descriptors are out
     - See the core reset section. Stale credits and map-dones are ignored or dropped.
   * - A clear that finds no entry of its page and tag
     - It still sends a replay with the engines that joined it, possibly none. This cannot
       happen while the neighbour reports only issued tags.

Write upgrade revision
----------------------

The ECO revision ``fbs_eco`` adds the write upgrade. Its ports, registers, formats and
timings are those of the base revision, except for the rules below. In the base revision a
write or atomic entry that finds its page in flight for a read-only migration attaches like
any other entry, so its engine is replayed onto a read-only mapping and faults again. In the
ECO revision such an entry marks the page for a write upgrade instead, the page's replay waits
for that upgrade, and the copy engine of the original run receives a single-page upgrade
descriptor under the run's tag.

Table entry states
~~~~~~~~~~~~~~~~~~

A page in the table is in one of three states:

===========  =============================================================================
State        Meaning
===========  =============================================================================
in flight    Under a migration that has not been map-done
upgrade      Under a read-only migration that has not been map-done, and a write or
             atomic entry has attached to it
held         Its run's migration is map-done, and it waits for its write upgrade
===========  =============================================================================

Sorted entries
~~~~~~~~~~~~~~

A write or atomic entry that attaches to a page in flight for a read-only migration puts the
page into the upgrade state and reserves one slot of the descriptor queue for the page's
upgrade descriptor. If no slot can be reserved, the entry is sent back like an entry that
cannot allocate, and it wakes and re-enters by the same rules. Any other entry that finds its
page attaches as in the base revision, whatever the page's state. Its engines are added to the
page's mask, and an upgrade or held page keeps its state. So a second write to a page in the
upgrade or held state reserves nothing, and a read or prefetch to such a page waits with it.

A sent-back entry in the first place of the retry buffer never joins a clear while it waits.
In the base revision no clear can meet it there. In the ECO revision a write that was sent
back for want of a slot can see its page cleared while it waits, and it then finds the page
free when it re-enters and allocates a new, writable migration.

A write or atomic entry that would join the clear of a read-only page in flight, in one of
the two cycles after it or from the retry buffer, holds the page instead. The clear then
reserves a slot for the page, leaves it held and sends no replay, and none of the entries that
would have joined it joins. Each of them later finds the held page and attaches to it. If no
slot can be reserved, the clear frees the page and every such entry joins its replay, as in
the base revision. Joins are otherwise unchanged for a clear that frees its page.

Walks and clears
~~~~~~~~~~~~~~~~

Each map-done that is taken walks the tag's whole run, as read from the tracker, one clear
per page. A clear finds its page only in an entry that has both the page and the walk's tag,
as in the base revision, so a released page that a newer migration has taken since is not
found. A clear that finds its page acts by the page's state, where in flight means state 1
alone:

===========================================  ==============================================
Page found                                   Outcome
===========================================  ==============================================
In flight                                    Freed and replayed, as in the base revision,
                                             except as held by a write that would join it
Upgrade                                      Held, and not replayed
Held, and no held page was freed earlier in  Freed and replayed
this walk
Held, and a held page was freed earlier in   Stays held, and not replayed
this walk
===========================================  ==============================================

A clear that does not find its page with the walk's tag sends no replay, takes no joins and
writes nothing. That happens to pages of a run that were released by an earlier walk of the
same tag. Only a clear that frees its page takes joins. A clear that holds a page writes the
page's entry back as held, so an entry that follows it one or two cycles behind sees the held
page and attaches to it.

The first clear of a walk that holds its page queues one upgrade descriptor for that page,
which enters the descriptor queue at the next edge. Later holds of the same walk queue nothing.
When the last clear of a walk is decided and no page stayed or became held in that walk,
that last clear included, the tag is freed as in the base revision. Otherwise the tag stays
allocated. The upgrade's
map-done starts a walk of the whole run again, which frees and replays that page and queues
the descriptor for the next held page, if any. Upgrades of one run therefore go one at a time
in ascending page order, each held page is replayed only after its own upgrade's map-done, and
the tag is freed only by the walk in which no held page remains. An upgrade's map-done can
arrive before the walk that queued it ends. It then waits in the tag queue like any other.
The k-th held page of a run is therefore replayed only after k upgrade round trips through a
copy engine and the neighbour, because a map-done names only the tag and one tag can have only
one upgrade outstanding.

A page that was released is never covered by an upgrade descriptor, so no page is in two
migrations at once. A fault that finds a released page of such a run allocates a new
migration under a new tag.

Upgrade descriptor
~~~~~~~~~~~~~~~~~~

An upgrade descriptor has the base format with these fields:

=========  ==============  ===================================================================
Bits       Field           Value
=========  ==============  ===================================================================
7:0        tag             The original run's tag
15:8       asid            The run's address space
51:16      first_vpn       The held page
57:52      pages           1
59:58      opcode          1
60         writable        1
62:61      port            The port that issued the original run
63         last_of_batch   0
95:64      engines,        Not specified
           access, batch
127:96     sequence        Counted with every other descriptor, in queue order
=========  ==============  ===================================================================

It uses the slot that its page reserved. It issues in queue order like any other descriptor,
but only on its own port, so while that port has no credit it waits at the head of the queue
and the descriptors behind it wait too. When it issues, the next round-robin search starts at
the port after its own, and it takes one credit. The tracker keeps the original run. The issued
record is set again by the upgrade's issue, so its map-done is taken and checked like any
other.

When a run's descriptor is due to enter the queue at the same edge as an upgrade descriptor,
the upgrade goes first and the run's descriptor follows at the next edge. That can only happen
to the run cut at the end of its batch.

The figure ``upgrade_map_done_to_replay_cycles`` counts from the edge that takes an upgrade's
map-done to the edge that takes the held page's replay, for a one-page run without contention.
That is the base revision's five cycles, since the walk's only clear is the held page. In a
longer run the walk first clears the run's pages below the held page, one cycle each.

Where upgrade requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome in the ECO revision
   * - Write or atomic entry attaches to a read-only page in flight, slot free
     - Page to upgrade, one slot reserved, no replay of the entry until the upgrade's map-done
   * - The same with no free slot
     - Sent back, re-enters on the next clear decision or issue, and tries again
   * - Write or atomic entry one or two cycles behind the clear of a read-only page in flight
     - The page is held with a slot reserved, no replay, and the entries behind attach to it;
       with no free slot, they join the replay as in the base revision
   * - Second write, read or prefetch entry to a page in upgrade or held state
     - Attaches, state unchanged, nothing reserved
   * - Several pages of one run in upgrade state at its map-done
     - Each held, one upgrade descriptor at a time in ascending page order, each page
       replayed after its own upgrade's map-done, tag freed after the last
   * - Write entry to a page of that run that was already released
     - Allocates a new migration
   * - Upgrade descriptor at the head, its port without credit
     - Waits, and the queue behind it waits, until that port has a credit
   * - Map-done for the tag of an upgrade not yet issued
     - Dropped and counted in ``DROPPED``
   * - Core reset with upgrades outstanding
     - Every page, tag, reservation and queued upgrade is dropped with the rest of the core's
       state, and stale map-dones are dropped as in the base revision

Upgrade switch revision
-----------------------

The metal-only revision ``fbs_meco`` is ``fbs_eco`` with one register bit that turns the write
upgrade off. Its ports, formats and timings are those of ``fbs_eco``. It adds ``UPGRADE_CTRL``
at 0x30, so an access to 0x30 there completes without ``apb_pslverr``, reads ``DISABLE`` in
bit 0 and 0 in the other bits, and a write to it stores bit 0 and ignores the rest.

Taking a new value
~~~~~~~~~~~~~~~~~~

``DISABLE`` belongs to the configuration set. A write to ``UPGRADE_CTRL`` starts a transfer
like any other configuration write, without the enable command, and the core takes the bit
into its copy together with the rest of the set. The core uses the new value from the cycle
after the edge at which it takes the set, so every lookup decided in that cycle or later
sees it. ``STATUS.BUSY`` reading 0 after the write therefore means that the core uses the new
value. Unlike the transfer code and the timeout, the bit is not captured per batch. The
core's copy is 0 after a core reset.

Behaviour
~~~~~~~~~

While the core's copy is 0, the revision behaves exactly as ``fbs_eco``. While it is 1, no
page enters the upgrade or held state:

- A write or atomic entry that finds its page in flight for a read-only migration attaches as
  in the base revision. The page stays in flight, no slot is reserved, the entry is never sent
  back for want of a slot, and its engines are replayed at the page's first map-done.
- A write or atomic entry one or two cycles behind the clear of a read-only page in flight,
  or waiting for retry when that clear is decided, joins the replay as in the base revision,
  and the clear frees the page.
- A page that is already in the upgrade or held state completes its upgrade as in
  ``fbs_eco``. Its clear holds it, the walk queues its upgrade descriptor into the slot that
  the page reserved, and the page is replayed after that upgrade's map-done. An entry of any
  access that finds such a page attaches to it with the state unchanged and is replayed with it.

With the core's copy at 1 from before the first fault, the fault-ingress, copy-engine,
map-done and replay ports therefore behave as in the base revision.

Where a change of ``DISABLE`` meets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome in ``fbs_meco``
   * - The core takes a new value while a batch loads or drains
     - Entries decided up to the cycle that ends with the take use the old value and later ones
       the new value, so one batch can see both. Which entry is the first to see the new
       value is not specified, because the transfer crosses from ``apb_clk``.
   * - The bit becomes 1 while pages are in the upgrade or held state
     - Each such page completes its upgrade, and each tag is freed after its run's last upgrade,
       as in ``fbs_eco``. Entries that attach to these pages in the meantime attach with the
       state unchanged and are replayed after the upgrade.
   * - The bit becomes 1 while a write entry waits for retry for want of a slot
     - It re-enters by the usual rules. If its page is still in flight it attaches as in the base
       revision, and if the page was cleared meanwhile it allocates a new migration.
   * - The bit becomes 0 while a read-only page in flight holds engines of write entries that
       attached while it was 1
     - Those engines are replayed at the page's first map-done. If a later write entry puts the
       page into the upgrade state first, all of the page's engines are replayed after the
       upgrade.
   * - ``UPGRADE_CTRL`` written while a configuration transfer is under way
     - The value goes with the next transfer, as any configuration write does. The core keeps
       the old value until it takes that set, and ``STATUS.BUSY`` falls only after the take.
   * - Core reset
     - The core's copy returns to 0 with the rest of its configuration, and the register keeps
       its value. The core uses 0 until it takes the next set. A set that is still to be taken
       when the table's initialization ends is taken at the first edge at which the core takes
       faults, before any lookup is decided. A set taken before the reset is not taken again,
       so otherwise the next set is the one that the next configuration write sends, usually
       the enable. An upgrade that starts before that set is taken completes as above.
   * - Register reset
     - The register returns to 0 and the core keeps the value it last took. A transfer that the
       reset cuts short leaves the core with the old set or the complete new one. The next
       configuration write of any register sends the register's value, so the core takes 0
       then unless ``UPGRADE_CTRL`` was written again.
