mend-01: the RTL mended in every revision, and the layouts again
================================================================

Five faults of the base RTL reached every revision and derivative: an entry decided in the cycle after
the clear that freed the last tag was sent back and never woken, the counter copies did not survive a
reset of either domain (three faults of one loop), and ``STATUS`` could show a pair of levels that the
core never held. The mends are in ``rtl/fbs_ms.sv`` and ``rtl/fbs_cfg.sv`` (59cc481, cf38026), with
``eco/rtl.patch`` and ``meco/rtl.patch`` made again on the mended base. Their own deltas are unchanged but
for ``release_free`` in the write-upgrade revision's tag pool.

Mends
-----

- Tag pool. With the free map empty, a released tag becomes the candidate (or the spare) at once and does
  not enter the map, so the next decision sees ``tag_ready``. The candidate mux's select reads the free
  map's OR, so the late ``open`` decision gains no load.
- Counter copy loop. The register side raises the request, and the core answers with a fresh snapshot and
  its acknowledge. Neither reset clears the core's half, and the core answers in its own reset too.
- Status pair. ``STATUS`` takes the two synchronized levels once their pair has stood two samples. A first
  mend that gated ``ENABLED`` with ready and held ``CORE_READY`` low in the cycle ``ENABLED`` fell still
  failed the unit check below after a register reset on an enabled core (cf38026 replaced it).

Tests
-----

Each new test fails on the RTL before the mend and passes after it, in the base, write-upgrade and
metal-only benches. They stand at the ends of existing runs, since every design file already has the
twelve runs that the sign-off allows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Before the mend
   * - Freed tag, fault at edges m-4 to m+3
     - ``limits_table``
     - m-1: "no descriptor for 1:777 by edge 6540, 300 cycles after the credit on port 3, with tag 54
       free"; the other seven timings pass
   * - Counters after a register reset of 60 cycles
     - ``reset_apb``
     - "DESCRIPTORS reads 1287 ... 7 after the release, while the count was 1399 to 1437 over the 16
       apb_clk cycles before", and the same for ``REPLAYS``
   * - Counters through core resets at 16 moments
     - ``reset_core``
     - 32 errors, "FAULTS reads 8 ... expected 0 from 16 apb_clk cycles after the counters were zeroed"

The snapshot's stability and the status pair cannot be seen in zero-delay simulation, so
``cfg-cdc-check`` runs the register unit alone with a synchronizer model whose first stage may take a
change one edge late, 96 resets of each domain, and three checks (snapshot stable from two ``apb_clk``
periods before a load to one after, every status pair one that the core held, the 16-cycle rule). It
passes at seeds 1 to 32 in the base and metal-only units; ``cfg-cdc-check-bad`` finds 40 snapshot, 20
status and 424 counter errors on the unit before the mend. A first form of the model could hold a first
stage at its reset value while it refilled from a steady input, which silicon cannot do; it made the
check fail at seeds 4 and 9 and was held to inputs that changed in the last cycle (c8ca95b).

The bench takes 4.3 to 5.0 s for the base's twelve runs (3.8 s before), 5.2 to 7.2 s for the
write-upgrade revision's and 4.9 to 6.1 s for the metal-only revision's.

Trace comparisons
-----------------

The comparisons between current RTLs pass unchanged: ``eco-trace-compare`` (five runs differ as listed),
``meco-trace-compare-eco`` and ``-base`` (12 runs each) and ``wide-trace-compare`` (28 runs). The first
form of the ``reset_apb`` test broke ``meco-trace-compare-base``, because configuration writes earlier in
the run leave the metal-only core's write upgrade on; its traffic takes reads only (3a56e00).

The comparisons with earlier RTL differ where the mends act. Before the new tests went in, six of the
base's twelve runs differed from release 1.1's RTL: ``workload`` (cycle 9596, ``md_ready``), the three
random runs and ``limits_queue`` (``ce_valid`` or a counter read), and ``reset_apb`` (a counter read
under traffic). A port trace differs first on ``md_ready``, ``ce_valid`` or a replay where a freed tag now
serves the next decision, and on ``prdata`` of a counter read where the copy is fresher. The scattered
window of ``test=workload`` takes 411 faults in 1,600 cycles (400 before), since fewer entries are sent
back for want of a tag. With the new tests and the status mend (cf38026), every run of the base and write-upgrade
benches differs from release 1.1's RTL, first at a ``STATUS`` read where ``ENABLED`` now shows one
``apb_clk`` cycle later (line 453, cycle 404, in ten of the base's runs), and release 1.1's RTL fails the
new tests in ``limits_table``, ``reset_core`` and ``reset_apb``. ``tests/cases/differ/release_1_1.txt``
and ``eco_release_1_1.txt`` list each run with its first differing line and cycle, and
``release-compare`` and ``eco-release-compare`` pass with them ("12 runs differ as listed"). ``trace-compare`` (the first table loop's RTL) passes with
``loop_first.txt`` in the same way. ``release-compare-x`` passes with the base's list, since in four states the
same runs differ first at the same lines. ``eco-release-compare-x`` passes with the write-upgrade list in the same way.

Layouts
-------

Every layout was made again from the mended RTL, the write-upgrade ECO on the new base and the metal-only
edits on the new ECO. Synthesis counts and the flow's slack at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells (synthesis)
     - Flow setup, final
     - Before the mend
   * - ``fbs``
     - 31,264
     - +108.96 ps
     - +112.85 ps
   * - ``fbs_eco``
     - 
     - +24.98 ps
     - +24.98 ps
   * - ``fbs_meco``
     - 
     - +24.57 ps
     - 
   * - ``fbs_compact``
     - 31,526
     - +95.26 ps
     - 
   * - ``fbs_wide``
     - 30,978
     - +89.61 ps
     - 

A first base layout of 59cc481 came out at +44.6 ps, its worst path the 32-bit ripple of ``u_cfg.count``;
the layout of the final RTL (cf38026) gave +108.96 ps with the same flow, so we kept no change for it.

``meco/edits.txt`` names nets and cells of the write-upgrade layout, which synthesis numbers anew. Each
name was found again by function (``scripts/meco_names.py`` simulates each net's cone back to registers
and ports in both netlists). Two gates changed form with the new netlist: ``needs_slot`` is now an OR2 on
the OR4 that forms its complement, and ``join_hold`` goes on pin B of an OR5. ``make meco`` routes 52
nets, as before, and the metal-only netlists are proved equal to the patched RTL. The table loop has
180.7 ps at 1.0 ns after the change (181.1 ps on the ECO layout).

``fbs_compact`` was laid out again, and 865 of its 958 pins moved, so ``flow/wide/pins.txt`` was taken
again from its final layout before ``fbs_wide`` was laid out.

Timing at the sign-off, by ``--only slack,clocks`` at 1 GHz on these layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Clock skew
     - Port skew
   * - ``fbs_1g``
     - +110.0 ps
     - +13.4 ps
     - 19.4 ps
     - 11.2 ps
   * - ``fbs_eco_1g``
     - +59.5 ps
     - +11.3 ps
     - 19.9 ps
     - 11.2 ps
   * - ``fbs_meco_1g``
     - +58.8 ps
     - +11.3 ps
     - 20.0 ps
     - 11.2 ps
   * - ``fbs_compact_1g``
     - +100.4 ps
     - +12.7 ps
     - 23.3 ps
     - 16.2 ps
   * - ``fbs_wide_1g``
     - +94.0 ps
     - +13.7 ps
     - 20.8 ps
     - 8.5 ps

Skew in the derivatives
-----------------------

Both derivatives miss their own skew goal of 20 ps. The balance step moved ``fbs_compact``'s spread
only from 24.4 to 23.9 ps by its estimate (``fbs_wide``: 24.1 to 19.7 ps), against 22.5 to 15.9 ps on
the layout of release 1.4. The clock arrivals at FF show why: the registers behind
``u_ms.g_descriptor[0]``'s gate come out at 152.1 ps mean against 143.3 ps for the other three
descriptor gates, because the tree builder hung that gate one buffer below its siblings
(``clkbuf_leaf_35`` under ``clkbuf_leaf_2``), and three ingress gates on ``clknet_leaf_4`` are about
12 ps later than their neighbours on ``clknet_leaf_3``. Resizing leaves cannot make this up, since the
buffers before these gates are the fastest size already.

We tried a pass ahead of the leaf passes that moves a late gate onto a nearby clock net or its buffer's
feed, and resizes the gate. On the routed tree's database it moved one gate and gave 24.7 to 21.9 ps by
the estimate; with the gate sizes added it fixed the descriptor gate but left the spread at 24.7 ps, the
ingress gates then being the latest. Moving a gate onto its buffer's feed overshoots by about 30 ps at
SS. The pass was not kept, and the goal stays missed.

Sign-off of the revisions
-------------------------

``signoff run --record`` of ``fbs``, ``fbs_eco`` and ``fbs_meco`` at both grades started at 814f668's
layouts (three at a time, four jobs each). ``fbs`` ended in SIGNOFF PASS (28 checks, 58 min): bench and
gatesim (24 items, the new tests on both netlists), rtl, equiv, crossings, coverage, mutants 96.7% and
90.0% of control, setup +360 ps at 1.25 ns, hold +13.4 ps, clock skew 19.4 ps, power 53.29 mW, IR 0.79%,
31,253 synthesized and 40,396 placed cells, 1.6 cycles per fault, map-done to replay 5 cycles.
``fbs_meco`` ended in SIGNOFF FAIL: besides the two failures below, ``size``, ``equiv`` and ``gatesim``
could not run, because these direct runs did not build its synthesized netlist
(``build/meco/flow/1_synth.v``, which ``make signoff`` makes). The other four levels were still running. ``fbs_eco`` failed ``frozen`` on
exceptions that named the old layout's removed cells, and ``fbs_meco`` failed ``crossings`` on the old
spare flop's name. Both configurations were written again after these two runs had started (e85f900),
so their ``_1g`` runs read the new names. ``fbs_meco`` also failed ``frozen`` on its M7 and V6 layers::

    fail layer/M7: 1 changes: _06489_ (VIA67 gone from 98.256 57.04)

because the metal-only route rerouted ``_06489_``, which the renamed ``needs_slot`` edit reads and which
has a wire on M7 in the new ECO layout. That stays open.

What was not run
----------------

The sign-off of ``fbs_compact`` and ``fbs_wide`` in full;
CI; a release run from a clean checkout.
