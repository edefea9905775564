meco-bench-01: bench of the metal-only revision and its trace comparisons
==========================================================================

The metal-only revision ``fbs_meco`` adds ``UPGRADE_CTRL.DISABLE`` at 0x30 (the interface document,
section Upgrade switch revision). Its bench is the write-upgrade bench with ``meco/tb.patch`` on
top, and both sides of every comparison run that one patched bench. The runs below are in
Verilator at 1.25 ns, on the tree of commit fb79a7a with the metal-only files not yet committed.

What the patch changes
----------------------

Three changes keep the APB sequence and the random draws the same whatever RTL is under test, so
that two RTLs see the same stimulus. The APB reset run probes 0x38 in place of 0x30 as an
unmapped address, and 0x38 is unmapped in all three revisions. Before any test the bench writes
``UPGRADE_CTRL`` once with the value of ``+disable=`` (0 by default) and then waits 16 APB
cycles. We use a fixed wait rather than a ``STATUS.BUSY`` poll, because a poll takes as long as
the RTL's transfer, and the base and write-upgrade RTLs start none. That one access accepts
either answer on ``apb_pslverr``, since the older RTLs have no register. The bench prints a line
before and after it, and the write-upgrade comparison sets the pslverr field aside between them.
Every other access to 0x30 expects the register.

The reference model follows the core's copy of ``DISABLE`` over time. A configuration write gives
a value that the core may use from the write and surely uses from the ``STATUS.BUSY`` read of 0
after it, or else two transfers later. A core reset returns the copy to 0, a set written while the
core is closed is taken at the first open edge, and a register reset clears the register alone.
Two checks read this history:

- A page that its first walk holds needs a write that met it while the copy may have been 0.
- A write replayed by the first walk of a read-only run is an error only if the copy was surely 0
  from the write's arrival to the replay.

With ``+disable=1`` the model therefore expects the base revision's outcome for every write that
meets a read-only page in flight. The write-upgrade run ``test=upgrade`` keeps its stimulus under
``+disable=1`` and expects the base outcome in each directed part: the write replayed at the
page's first map-done, no upgrade descriptor, writes one or two cycles behind a clear joining it,
no queue slot taken (1,163 faults taken before ingress closes, with and without the writes), and
no upgrade in its random part, where 856 writes are replayed by a first walk.

New runs
--------

Each run checks the outcomes of the interface document's table "Where a change of ``DISABLE``
meets". A lookup enters the table at an edge the document gives, and we take it as decided within
two edges of that. One that enters two edges before the register write must see the old value,
and one that enters after ``STATUS.BUSY`` reads 0 the new one.

=====================  ==========================================================================
Run                    What changes DISABLE, and what is checked
=====================  ==========================================================================
``switch_batch``       0 to 1, then 1 to 0, while a batch of 40 writes on read-only pages drains.
                       The pages that saw the old value come first in page order, within the
                       bounds above. Held pages are upgraded one at a time, the others are
                       replayed by the walk. A lone write then gets the new outcome before any
                       other configuration write could carry the bit.
``switch_held``        1 with a page in upgrade, a held page and a page of another run in the
                       upgrade state: each completes its upgrade, faults of any access attach
                       unchanged and are replayed with it, and the tag is freed after the last.
                       Writes that attached at 1 are replayed at the first map-done after the bit
                       returns to 0, or with the upgrade that a later write starts. At 1, writes
                       one and two cycles behind a clear join it, and a write sent back for want
                       of a slot re-enters and attaches.
``switch_transfer``    Register bits (others read 0, byte address bits ignored). UPGRADE_CTRL
                       alone starts a transfer and no enable. Written behind XFER_CODE while its
                       transfer is under way, BUSY reads 1, 32 writes spread over both transfers
                       change outcome once, and the first transfer's code is in use.
``switch_reset``       After a core reset the core uses 0 until the enable sends the register's 1,
                       and an upgrade begun before then completes. A write in a core reset is
                       taken before the first lookup. A register reset clears the register and the
                       core keeps 1 until the next configuration write sends 0.
``switch``             The four in turn, as ``meco/design.json`` lists it.
=====================  ==========================================================================

In this RTL the take falls after 22 of the 40 lookups of the batch in both directions, and after
21 of the 32 writes of the transfer run, so each run sees both outcomes.

The sign-off takes twelve runs at most, so ``meco/design.json`` holds the write-upgrade runs
without ``test=random +seed=3``, plus ``test=switch``. Both comparisons still run all twelve
write-upgrade runs. No ``+disable=1`` run is needed for the bars.

Results
-------

.. code-block:: text

   meco-bench                12 runs BENCH PASS, 2.53 s of runs
   meco-trace-compare-eco    trace: PASS 12 runs, 191744 core cycles equal         (+disable=0, APB lines included)
   meco-trace-compare-base   trace: PASS 12 runs, 189048 core cycles equal         (+disable=1, core ports)
   meco-bench-bad            the bench fails on the write-upgrade RTL with DISABLE at 1 and on every bad RTL
   meco-trace-compare-bad    both comparisons fail on their bad RTL

In each run of the write-upgrade comparison 27 trace lines fall inside the UPGRADE_CTRL access,
and in 9 of them the write-upgrade RTL drives pslverr at 1. The base comparison keeps the TRACE
fields up to the replay port and leaves APB out, where the register and its transfer differ by
specification.

The sign-off's own run of ``meco/design.json`` (``--only design,bench,coverage,mutants``, 12 min):

==========================  =====================================================
Check                       Result
==========================  =====================================================
bench                       12 of 12 runs pass
coverage                    lines 763 of 767 (99.5%), branches 311 of 314 (99.0%)
mutants, all                30 of 30 caught
mutants, control            19 of 20 caught
==========================  =====================================================

The lines and branches not reached are in the two macro models. The control survivor is the
scheduler's open-run mutant of ``mutants-01``, proved by ``prove-open-run``. The mutant that
inverts the register's ``upgrade_disable`` is caught by ``test=switch``.

Bad inputs
----------

=================================  ==================================================================
Input                              How it failed
=================================  ==================================================================
write-upgrade RTL, +disable=1      ``test=upgrade`` holds pages and issues upgrades: 715 errors, 545
                                   of them from the model's hold check
``join_hold_ungated.patch``        A write 1 cycle behind a clear at DISABLE 1 holds the page:
                                   ``test=upgrade +disable=1`` and ``test=switch`` fail. The base
                                   comparison fails 4 runs (random seeds 1 to 3, upgrade).
``upgrade_ctrl_no_transfer.patch`` ``test=upgrade +disable=1`` passes, since each part configures
                                   after the write. ``test=switch`` fails (41 errors), first at the
                                   lone write after the batch, which finds DISABLE still 0.
``attach_switch_inverted.patch``   Both runs fail. ``switch_batch`` reports pages that saw the new
                                   value before the register was written.
``write_data_on_prdata.patch``     The bench passes, since it does not read prdata in writes. The
                                   write-upgrade comparison fails all 12 runs, from the first write
                                   to a register that reads nonzero.
=================================  ==================================================================

Time and what went unchecked
----------------------------

On the shared machine, with bench builds side by side at four threads each: ``meco-bench`` 121 s,
``meco-trace-compare-eco`` 309 s, ``meco-trace-compare-base`` 175 s, ``meco-bench-bad`` 429 s and
``meco-trace-compare-bad`` 175 s, nearly all of it Verilator builds. Each run of the four switch
tests alone also passes.

The switch runs run on the metal-only RTL only, since the other RTLs have no register. Only the
1.25 ns period was run, and the bench's window for a take scales with ``+period_ns``. The
comparisons are two-state; the four-state form was not tried for this revision. The interface
document does not say when a lookup is decided, so the bounds of ``switch_batch`` and
``switch_transfer`` rest on the two-edge figure above.
