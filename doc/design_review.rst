Fault batcher and migration scheduler: design review
====================================================

The plan was reviewed against the requirements before design work, and again later, by
working concrete cases through it. Each finding below has the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench runs are named by
their plus-argument (``test=...``). Findings marked ECO apply to the write-upgrade revision,
whose rules are in the interface document, and are tested by that revision's bench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A read-only run under tag 7 covers four pages and two of them take write faults. The
       base walk frees tag 7 at map-done, so the upgrade's map-done walks the tag again, or
       a new run that took it, and held pages are never replayed.
     - high, ECO
     - One upgrade descriptor at a time under the same tag, which stays allocated until the
       last held page is replayed (tightened by S4).
     - ECO bench, ``upgrade_run``
   * - R2
     - A read page and a write page, contiguous and new in one batch, form one run with one
       writable bit.
     - medium
     - A run is cut where the writable bit changes.
     - ``test=split``
   * - R3
     - Defined by pending updates, a fault three lookups behind its page's clear joins in a
       pipeline with a third bypass entry and allocates in one without, so the port traces
       differ.
     - medium
     - The join is defined by lookup order: the two cycles after the clear's cycle.
     - ``test=join``, and the trace comparison of the first and restructured RTL
   * - R4
     - A write fault one lookup behind a read-only clear joins it and is replayed onto a
       read-only mapping.
     - low, ECO
     - In the ECO such a write holds the page, which then waits for its upgrade.
     - ECO bench, ``upgrade_join``
   * - R5
     - After a core reset with four descriptors out, credits come back twice and an old
       map-done clears a new run that reused the tag.
     - high
     - Credits are zero until the enable, credit pulses before it are ignored, unissued
       tags' map-dones are dropped and counted, and the integration notes require a drain
       first.
     - ``test=reset_core``
   * - R6
     - Ready and valid outputs stay high for one edge after reset asserts, so a sender
       counts a transfer that the block loses.
     - medium
     - Outputs are ANDed with the synchronized reset, so they close at the edge at which
       the logic enters reset (changed by S5).
     - ``test=reset_core``, ``test=reset_apb``
   * - R7
     - An upgrade met inside a walk finds the descriptor queue full, and the walk either
       drops it or waits while the neighbour waits for ``md_ready``.
     - high, ECO
     - A slot is reserved when a page enters the upgrade state, and a write fault that
       finds none is sent back.
     - ECO bench, ``upgrade_full``
   * - R8
     - Three clears are in flight when ``rp_ready`` falls, and the second one's mask has
       nowhere to go.
     - medium
     - A four-entry replay FIFO, and a clear enters T0 only with a place reserved.
     - ``test=limits_queue``
   * - R9
     - The transfer code changes in mid-run, and the run is cut only at the old code's
       boundary.
     - medium
     - Code and timeout are captured at the batch's first fault.
     - ``test=split``
   * - R10
     - At depth 32, code 0 and all-new pages, T0 and the tracker are booked at 100%, and
       one lost slot per batch exhausts the tags.
     - high
     - Tracker written once per run and read once per map-done, a four-entry tag queue,
       and a sustained mix that books T0 at 50% and the tracker at 9%.
     - ``test=workload`` and its scattered limit case
   * - R11
     - A map-done in the first drain cycle of a deep batch waits about a batch depth of
       cycles for T0.
     - medium
     - A draining batch counts as contention, and the latency figure is measured with the
       array loading or idle.
     - ``test=latency``
   * - R12
     - A loop closed with 20 ps of slack loses 30 to 90 ps to the ECO's extra gates with
       placement and tree frozen.
     - medium
     - The base closes the loop with at least 62 ps of setup slack at the slow corner after
       routing.
     - Routed timing of the loop, in the restructuring record
   * - R13
     - Layout, tree and hold repair add 10 to 25% to the cell count.
     - medium
     - The 48,000-cell target is judged on the synthesized netlist, with the routed count
       reported beside it.
     - First synthesis count and the batch depth chosen from it, in the runs table
   * - R14
     - Only one table way fits on the 64 um vertical notch edge, and ways need pin channels.
     - low
     - The floorplan derives the way cluster's arrangement and its channels.
     - Placed floorplan picture and its pin-escape congestion
   * - R15
     - The 2% IR limit is not split with the partition grid above.
     - medium, not taken
     - The block is one level and the limit is its own. The integration notes say that it
       is measured from the block's M9 supply pins.
     - Sign-off IR check from the block's pins

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - After a core reset alone, a new fault takes tag 0 and waits for credits, and the
       neighbour's old map-done for tag 0 is taken because the tag is in use. It clears the
       old run and frees tag 0, and the new fault is never replayed.
     - high
     - An issued record per tag, set at issue and cleared when a map-done is taken or by a
       core reset. A map-done for an unissued tag is dropped and counted.
     - ``test=reset_core``
   * - S2
     - Entries A (set full) and F (page P in flight) are followed by the clear of P. All
       are sent back, the clear runs first on retry, and F then starts a second migration
       of P.
     - medium
     - Clears are never sent back, and a clear also compares its page with the entries
       waiting for retry, which join it.
     - ``test=join``
   * - S3
     - The join window counted in lookups lets an entry join although the clear's replay
       was formed cycles before it, when the cycles between were empty.
     - medium
     - The window is the two cycles directly after the clear's own cycle, empty ones
       included.
     - ``test=join``
   * - S4
     - A run-wide upgrade descriptor covers pages that were already released and faulted
       again, so two copy engines work on one page.
     - high, ECO
     - Upgrade descriptors cover one held page each, queued one at a time under the tag.
     - ECO bench, ``upgrade_run``
   * - S5
     - Port outputs gated by an asynchronous reset fall inside the running neighbours' setup
       window, and a fabric that is not reset can be corrupted.
     - medium
     - Reset assertion is synchronized too, and the ports and logic change at one edge.
     - ``test=reset_core``, ``test=reset_apb``
   * - S6
     - A slot reservation per run needs a bit per tag that the one-cycle decision cannot
       read.
     - medium, ECO
     - Each page that enters the upgrade state reserves its own slot, so one counter does.
     - ECO bench, ``upgrade_full``

Review of the write-upgrade plan
--------------------------------

The write-upgrade revision changes the architecture, so its plan (the interface document's
and the plan's sections on the write upgrade, the floorplan's room for the ECO) was reviewed
in the same way before the patch was written. The review stopped after five findings. The
revision's bench runs are on the ECO's RTL (``make eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A run of pages V and V+1 under tag 5 holds V+1. V is released, faults again and is
       allocated under tag 9. The upgrade's map-done walks V again and, matched by page
       alone, frees tag 9's entry and replays it before its migration is done.
     - high, ECO
     - A clear finds its page only with the walk's tag as well, which the base's decision
       already compares. The plan and interface now say so, and a clear that finds nothing
       sends no replay, takes no joins and writes nothing.
     - ECO bench, ``upgrade_run`` (page 0 released and allocated again under another tag
       between two upgrades)
   * - E2
     - In a run of two pages where the first is held and the last is freed, reading "freed
       only without a hold" as the last clear's own hold frees the tag with a page still
       held. In a one-page run the walk's flags are set and cleared at the same edge with
       no stated priority.
     - high, ECO
     - The last clear frees the tag only if neither the walk's flag nor its own hold is set,
       and it leaves both walk flags at 0 whatever else it decides.
     - ECO bench, ``upgrade_run`` (held and freed pages in one run, both pages of a two-page
       run held) and ``upgrade_attach`` (one-page upgrades)
   * - E3
     - If the next walk's tracker read came one cycle earlier, the port captured for an
       upgrade would be the next run's, and two upgrade rows and a deferred run row could
       meet at one queue write.
     - medium, ECO
     - The upgrade row now takes the entry registers at the walk's first hold. The plan
       derives from the frozen walker's timing that the port is the walk's own and that
       upgrade rows are two edges apart, and an RTL assertion checks that a deferred row
       never meets another write.
     - The reference model checks every upgrade's port in every run; ``upgrade_issue`` sweeps
       a cut run around the hold. Two upgrades on consecutive walks are not directed.
   * - E4
     - 65 new flops, 36 of them for the held page, do not fit the free places of the clock
       leaves near the channels, and the estimate left out the enable multiplexers.
     - medium, ECO
     - The held page is no longer stored: 13 new flops in all, each hung on the least loaded
       leaf within 15 um. The cells added are counted by the ECO stage and the sign-off.
     - ECO records eco-01 to eco-05
   * - E5
     - Four held pages of one run are upgraded one round trip at a time, where the
       requirements queue an upgrade for each held page at map-done.
     - medium, ECO
     - Kept. A map-done names only a tag, so one tag can have one upgrade outstanding, and
       R1 and S4 rule out run-wide and released-page upgrades. The interface states that the
       k-th held page waits k round trips.
     - ECO bench, ``upgrade_run``

Review of the 1 GHz speed-grade plan
------------------------------------

Release 1.2 signs off both revisions at 1 GHz and at 800 MHz from one layout of each. Findings S1
and S2 come from release 1.1's records, S3 from reading the release's loop figures against each
other, and G1 to G5 from reading the grade's plan against its budgets. The runs are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Release 1.1 holds 3,288 HB cells against 1,980 in 1.0.1. The SRAM clock pins come about
       38 ps after their registers at SS, and hold repair keeps a blanket 14 ps margin, so at
       1 GHz the buffers in front of the SRAM inputs lie on the table's write paths.
     - medium
     - The gap between the router's and the sign-off's fast-corner hold comes from the
       parasitics, at most 2.9 ps, on the fault-ingress entries' inputs. The margin is now the
       9.9 ps floor plus that, 13 ps. The SRAM clock gates are fed one tree level higher, so
       the macros are clocked with their registers.
     - ``hold-01``: buffers by endpoint group before and after (the SRAM inputs' 1,562 down to
       767); FF hold of all four levels in ``signoff-11``; a margin by endpoint group tried in
       ``hold-02``, which saved 106 to 210 hold cells and was not kept
   * - S2
     - With the register files' read clocks gated by their enables, the descriptor queue's
       ``hold`` register (126 flops and a select in front of ``issue``) holds what the read
       data already hold.
     - medium
     - Proved redundant in both revisions, resting on the read clock being stopped whenever
       the read enable is low, and removed with ``fetched``. The ECO patch is rebased.
     - ``make prove-descriptor-hold``, ``eco-prove-descriptor-hold`` and
       ``prove-descriptor-hold-bad`` (three bad inputs), ``proofs-03``; the path report in
       ``speed-01``
   * - S3
     - The loop slack report gives ``fbs_eco_1g`` +42.8 ps to the scheduler and +51.6 ps to the
       replay FIFO, while the README quotes the ``table`` group's +123.4 ps as the loop's figure
       and its slack-by-group table gives the loop to the scheduler +271.6 ps. That table filed
       each endpoint under the start of its own worst path, so a path from the decision that is
       not its endpoint's worst was counted elsewhere.
     - medium
     - The group table takes the loop report's six loop groups with their start and end sets, and
       says that its other rows file endpoints. The README's loop row gives the worst loop group
       of each revision at each grade, ``table`` in ``fbs`` and ``to_scheduler`` in ``fbs_eco``.
     - ``make loop-groups`` on the routed base and ECO at each grade, every loop group equal in
       both reports (``loop-groups-01``)
   * - G1
     - The design file gives the bench a 1.25 ns period, so the 1 GHz power would come from an
       800 MHz workload.
     - high
     - The 1 GHz configurations pass ``+period_ns=1.0`` to their workload run in ``[power]``,
       ahead of the period that the sign-off appends. The design file stays at 1.25 ns.
     - The power check's period item at all four levels (``signoff-11``)
   * - G2
     - Removing the whole hold margin breaks the FF hold floors: at 5 ps the sign-off read
       +4.5 ps, and the ECO costs about 3 ps more.
     - high
     - Only the router-to-sign-off gap is taken out of the margin, and the ECO stage repairs
       its own endpoints to the same 13 ps on its routed wires.
     - FF hold at both grades and both revisions in ``signoff-11``
   * - G3
     - A period set only in the sign-off leaves the flow, the ECO stage's repair, the loop
       slack, the clock arrivals and the hand-off at 800 MHz.
     - high
     - The constraints' own period is 1.0 ns. The 800 MHz levels pass 1.25 ns through their
       modes' variables, and the own timing scripts run once per grade and print the period.
     - The loop slack at each grade in ``signoff-11``; ``make handoff`` checks each grade's
       period (``handoff-grade-bad``)
   * - G4
     - An RTL change after layout tuning wastes the runs.
     - medium
     - Every RTL change of the grade, S2 included, was settled from the analysis before the
       first 1.0 ns layout, in one freeze.
     - ``speed-01``; the freeze is commit d1a2e7d
   * - G5
     - ``--release`` counts every pending item as a failure, so a release run over all four
       levels can't pass while 1 GHz is open.
     - medium
     - ``make signoff`` takes the levels as ``SIGNOFF_LEVELS``. A release with 1 GHz open would
       name ``fbs fbs_eco`` with ``--release`` and run the 1 GHz levels without it.
     - The release run's command line in its record (``signoff-12``)

Review of the spare-cell and metal-only ECO plan
------------------------------------------------

Release 1.3 puts spare cells into the base layout and makes one metal-only change of the
write-upgrade layout, ``fbs_meco``. Findings M1 to M5 come from reading that plan against the
project as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - On a base with spares, the ECO's scan netlist step stops on a chain flop that the
       resynthesized netlist lacks, and its netlist update takes every cell whose output nobody
       reads for dead logic, so the spares would go and the frozen checks of ``fbs_eco`` fail.
     - high
     - The scan netlist step carries the spares, their tie nets and the spare flops' chain places
       over from the routed base. The ECO stage keeps the spares from the update and every repair,
       puts no new flop next to a spare's chain hop, and stops if any spare pin changed.
     - ``make eco-spare-check`` (every spare, place, net, leaf and hop cell as in the base) and the
       ``fbs_eco`` frozen check with no spare in its exceptions, in ``signoff-14``
   * - M2
     - A resynthesized patch rebuilds whole cones (311 cells for the write upgrade), far more
       than the loop channel's spares, and a decision routed through distant spares loses the
       loop's slack.
     - high
     - The change is 22 point edits and 5 rewires listed from the RTL patch, each on the nearest
       free spare of its master, with the decision gates and the core copy placed first in the
       loop's channel.
     - The stage's mapping with distances, the loop report at 1.0 ns before and after, and the
       routed netlist proved equal to the patched RTL (``meco-01``); ``fbs_meco_1g`` in
       ``signoff-15``
   * - M3
     - The bench's APB reset run writes 0x30 as an unmapped address, which sets ``DISABLE`` in
       ``fbs_meco``, and a ``DISABLE`` write before the enable gets an error from the older RTL
       and lengthens the ``BUSY`` polls, which draw the random stream.
     - high
     - The metal-only bench patch moves the probe off 0x30, writes ``DISABLE`` once before the
       first configuration with a fixed wait, and accepts the older RTL's error on that write, so
       both sides of a comparison run one stimulus.
     - ``make meco-trace-compare-eco`` and ``meco-trace-compare-base`` with their bad inputs
       (``meco-bench-01``)
   * - M4
     - The router moves neighbouring wires and clock trunks when it runs on the database, and the
       upgrade revision's 1 GHz setup and FF hold have little to spare.
     - medium
     - The changed nets are routed in a scratch session in which every other net is a special net
       with its own shapes, and spliced back. A comparison of the two DEFs proves that no other net
       or cell changed, and a goal holds the sign-off's rerouted nets to the stage's 52.
     - ``meco-01`` (the comparison, changed masks M1 to M6 and V1 to V5); setup and FF hold of
       ``fbs_meco_1g`` and ``nets_rerouted`` in ``signoff-15``
   * - M5
     - The chains are stitched right after the first global placement, before the tree exists,
       and the floorplan check fails on an unstitched scan flop. A hop to a spare flop needs a
       hold cell as other hops do.
     - medium
     - The spare flops are created as fixed cells before the stitch, which takes them by place.
       The tree builder hangs them on free-running leaves. Their 80 hop cells count in the spare
       budget.
     - ``make check-floorplan`` (chains with every spare flop), ``check-scan`` and
       ``spare-check`` in ``signoff-14``; FF hold at the floors (``spare-01``)

Review of the compact derivative plan
-------------------------------------

Release 1.4 adds ``fbs_compact``, the metal-only revision's function laid out afresh in an L of at most
80% of the base's bounding box. L1 and L2 come from reading release 1.3's records, D1 to D4 from reading
the derivative's plan against the project as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The release run of 1.3 ran in a clone placed where the locked files were not found, so its
       ``lock`` check was not applicable.
     - medium
     - The release run is made from a clean checkout beside the project's usual folder, where the
       lock check finds the locked files.
     - The release run ``signoff-18``, whose verdict lines show ``lock`` passed at every level
   * - L2
     - At 44,800 characters the README carried slack-by-group tables for five layouts, the power
       split and long notes, where a short README that opens with the design is asked for.
     - low
     - The README keeps the design, one picture, the targets table, the status with its runs, a
       brief weakness list and the build table. The rest moved to the results document, the
       verification document and the run records.
     - Read at the release (32c37ff and later)
   * - D1
     - The derivative cannot be sized at the base's 52%: its content asks for 99% of the base's box,
       against a cap of 80%, and the base's floorplan check fails it by 9 points.
     - high
     - The partition fixes the outline (160.002 x 133.11 um, 21,297.9 um2). About 65% is the
       derivative's target, held by its own floorplan check (``UTILIZATION_TARGET``); the base keeps
       52% and its check.
     - ``make compact-check-floorplan`` on the placement: 63.7% of the L's 16,678 um2
       (``compact-01``), and ``compact-check-floorplan-bad``
   * - D2
     - Changing the base's floorplan scripts moves repair cells and spares of the base, which breaks
       the frozen exceptions of ``fbs_eco`` and the rerouted-net goal of ``fbs_meco``.
     - high
     - The derivative reads its own settings and macro, bump and balance scripts from
       ``flow/compact/`` and shares the rest, which leave the base's final DEF unchanged.
     - ``base-def-01`` (the base's final DEF equal byte for byte to release 1.3's) and the six
       released levels with their records equal in ``signoff-18``
   * - D3
     - Under the notch the core is 64 um wide, and the base's row of tracker, channels and queue
       halves needs 65.8 um, so the queue's west half would overlap ``u_way1``.
     - high
     - The arrangement was derived again: the fault buffer faces one shared channel in the
       north-west, the sort array takes the south-west, the way cluster stands one stack gap above
       the queue at the reflex corner, and the scheduler row stays. The macro script stops on any
       overlap.
     - The floorplan document, "Compact derivative"; ``compact-01`` (both arrangements at
       placement), the floorplan check's macro and keep-out items
   * - D4
     - On a die 133 um high the base's bump anchor puts the lowest VSS row's pad under the core's
       edge, and that row would be left out: 6 of 10 VSS bumps.
     - medium
     - The derivative centres its six lattice rows between the core's south and north edges, so
       every row's pad lies on the straps: 7 VDD and 10 VSS bumps.
     - ``signoff/fbs_compact.sources.toml`` (``make compact-sources``) and the sign-off's IR drop on
       both rails in ``signoff-17``

Review of the wide-memory derivative plan
-----------------------------------------

Release 1.5 adds ``fbs_wide``, ``fbs_compact`` with the fault buffer's four 256x64 banks in one
256x256 macro, which a parent takes in the place of ``fbs_compact``. W1 and W2 come from reading
release 1.4's records and CI, P1 to P3 are the points that the plan itself had to show, and R1 to
R7 come from reading the derivative's plan against the project as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - A release record named the absolute folder of the clone that the release run was made in,
       which means nothing in another checkout.
     - low
     - Records name folders relative to the checkout.
     - Read at the release run ``signoff-20``
   * - W2
     - The compact lane of CI relied on the order of the lanes. Its floorplan check read the base's
       placement, which the base lane builds first, and its source check read the metal-only
       source that another lane patched, so the lane could not run alone.
     - medium
     - The compact and wide lanes make the metal-only source, the compact source and the base's
       placement again in folders of their own, as prerequisites of their make rules.
     - ``make ci-compact`` and ``make ci-wide`` from a clean checkout (``ci-1.5``)
   * - P1
     - One 256x256 macro must behave as the four banks together.
     - checked
     - The banks share enable, write and address, and every write carries a whole line, so one
       word per line holds the same data. The macro's Liberty has the same read and clock figures
       as a 256x64 bank.
     - The port trace comparisons with the metal-only RTL (28 runs, in two and in four states)
       and the bench
   * - P2
     - All 523 pins lie on M4 along one edge, and the channel in front of it must take the 256 + 256
       line flops and 523 nets.
     - checked, budget
     - The channel is sized on M5 and M7 (R2) and gets 27.07 um.
     - The global route of ``wide-01`` without overflow, and the track map
   * - P3
     - The wide macro's 12 mW for the IR analysis enter through the straps of one macro.
     - open
     - The SRAM grid covers the macro at the base's strap pitches, and nothing else was changed
       for it.
     - The sign-off's IR drop per rail with its worst point (``signoff-19``)
   * - R1
     - The abstract would differ from ``fbs_compact``'s, because the second pin placement after
       the first global placement moves the die edge pins next to their logic.
     - high
     - The pins are created from ``fbs_compact``'s final layout and fixed, the second placement
       is left out, and the floorplan check compares every pin with the table
       (``pin_reference``).
     - ``make wide-check-floorplan`` and ``wide-check-floorplan-bad`` (a pin moved along its
       edge), and the hand-off's comparison of the two abstracts
   * - R2
     - The fault buffer channel was budgeted on the wrong layers. Along a vertical channel the
       pins' nets run on M5 and M7.
     - high
     - The budget counts M5 and M7 tracks: 523 pins at the fill of ``fbs_compact``'s busiest
       channels plus the straps' tracks give about 20 um, and the macro script stops below that.
     - ``wide-01``: the channel is 27.07 um wide and 35% used at its worst cut
   * - R3
     - With clusters only at the ends of the pin channels, no cluster is near the channel logic,
       and the limit of 10% of the logic cells beyond 15 um cannot be met.
     - medium
     - Clusters stand inside the channels, clear of the pins' escape tracks: 3 um from a 256x64
       or 128x64 pin edge and 8 um from the wide macro's.
     - The spare table's reach: 3.0% of the logic cells beyond 15 um
   * - R4
     - The macro's model would show a power gain that is not real. Its Liberty carries the clock
       energy and leakage of one 256x64 macro.
     - medium
     - The SRAM part of the power figures is marked as an estimate, and no gain is claimed.
     - The power split in the results document
   * - R5
     - The new macro is named nowhere. The derate, the SRAM grid, the library read step, the
       synthesis filter, the black boxes of the equivalence check and the GDS merge's list all
       name the base's two masters.
     - high
     - Each variant names its SRAM masters in ``SRAM_MASTERS``.
     - The sign-off's constraint check at ``fbs_wide``, and the released final DEFs equal byte
       for byte to release 1.4's
   * - R6
     - A derivative of a derivative falls back to the base's scripts wherever it has none of its
       own, so it would take the base's die, bump anchor and an unbalanced tree.
     - high
     - The scripts are looked up in ``flow/wide/``, ``flow/compact/`` and then the base's, and a
       missing balance script stops the tree stage.
     - ``wide-01``: its die, its bump count and its balance line
   * - R7
     - M5 to M7 are not free over a macro. The SRAM grid's straps take part of them, so the
       ingress nets cannot count on crossing the wide macro anywhere.
     - low
     - The ingress nets cross the macro on M6, where about 840 of the 1,312 tracks are free.
     - The global route of ``wide-01`` without overflow, and the M6 count over the macro (259 of
       884 tracks at the worst cut)

Review of the RTL mends
-----------------------

The mends of the tag pool, the counter copy loop and the status pair change the register unit's
crossings, so they were read against the interface document and the project as it stood. C1 to C3 come
from the unit check of the register unit and C4 to C6 from working the mended RTL through the rest of the
project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - With ``ENABLED`` gated by ready and ``CORE_READY`` held low only in the cycle ``ENABLED`` falls,
       a register reset on an enabled core lets the ready synchronizer refill a cycle before the
       enabled one, and ``STATUS`` reads (1, 0) for one cycle.
     - medium
     - ``STATUS`` takes the synchronized pair once it has stood two samples, one cycle later than
       before and still within the interface's 4 cycles.
     - ``cfg-cdc-check`` at seeds 1 to 32
   * - C2
     - A late-resolving model that may hold a first stage at its reset value while it refills from a
       steady input shows pairs that no silicon gives, so the status check fails a correct design.
     - low
     - Only an input that changed since the last edge may be taken late.
     - ``cfg-cdc-check``, and ``cfg-cdc-check-bad`` still failing all three checks
   * - C3
     - If the core's acknowledge were reset by the core reset while the request is still high, the
       core would take a second snapshot at once, while the register side may still load the first.
     - high
     - Neither reset clears the core's half of the loop, as in the configuration handshake.
     - ``cfg-cdc-check`` (snapshot stability around every load)
   * - C4
     - The comparisons with earlier RTL (release 1.1's and the first table loop's) fail every run, since
       the status pair shows one cycle later and the earlier RTL fails the new tests.
     - low
     - Each comparison builds its earlier reference from a copy with the same mends applied by a patch
       (``tests/cases/mends/``), and every run must pass in both RTLs with equal traces over its whole
       length.
     - ``trace-compare``, ``release-compare``, ``eco-release-compare``, ``release-compare-x``,
       ``eco-release-compare-x`` (``release-compare-04``)
   * - C5
     - The metal-only edits name nets of the old write-upgrade layout, which synthesis numbers anew.
     - high
     - Each name is found again by its function over its cone (``scripts/meco_names.py``).
     - ``make meco``, ``meco-equivalence`` (``eco-06``)
   * - C6
     - ``fbs_wide``'s pins are fixed from a table of ``fbs_compact``'s old final layout, 865 of whose
       958 pins move with the new netlist.
     - high
     - The table is taken again from the new layout.
     - ``wide-pin-table-check``
