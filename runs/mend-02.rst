mend-02: what mend-01 left open, and the sign-off of every level on the mended RTL
==================================================================================

mend-01 left three things open on the mended RTL's layouts: CI, which failed two steps; the metal-only
revision's frozen M7 and V6 layers; and the clock skew of both derivatives, over their goal of 20 ps.
This record covers the changes for each, the layouts they gave and the sign-off of all ten levels.

CI
--

CI of 053ba58 (the commits of mend-01) ran 64 steps, and two failed: ``sram-duty`` and
``eco-sram-duty``. On the mended RTL the tracker's enable is high at 30.42% of the workload run's
edges, over the check's ceiling of 30.3%. The mended tag pool issues 53 more descriptors on that run,
and the tracker is written once a run and read once a map-done. ``duty-01`` records both RTLs'
duties; the ceilings are now the mended RTL's duties plus one point (c39dc85).

The metal-only revision's frozen layers
---------------------------------------

``meco/edits.txt`` put ``needs_slot``'s OR2 on the OR4's input A, net ``_06489_``, which has a wire on
M7 in the write-upgrade layout. The metal-only route reroutes each net that gains a pin, so that net
lost its VIA67, and the sign-off's ``frozen`` check failed. The OR4 forms the complement of
``needs_slot`` as an OR of four terms, and DISABLE may be ORed into any of them, so the edit now takes
input C, net ``net10429``, which lies on M1 to M3 alone (6e81871). The route then changes no shape on
M6 to M9 or V5 to V9 (``build/meco/flow/8_meco_compare.txt``), ``meco-equivalence`` proves the routed
netlist equal to the patched RTL, and ``signoff run signoff/fbs_meco.toml --only frozen`` passes 11 of
11 items. The flow reads +24.54 ps setup and +13.94 ps hold at 1.0 ns after the change.

Our own wiring comparison had not caught this: it reported M7 and V6 among the changed layers and
passed, because it judged only nets outside the allowed list. It now takes ``--frozen-layers`` and
fails on any changed shape there, of any net; the metal-only stage names M7 to M9 and V6 to V9, and
``meco-route-bad`` has a case with an allowed net given an M7 wire, which fails as it must (3647f82).

Skew in the derivatives
-----------------------

The late branches that mend-01 found are those of register clock gates: the tree builder hangs each
gate on one of its leaf nets, and the builder's leaf buffers under the gate put the gated registers
two levels below a leaf driver. Read on ``fbs_compact``'s tree of mend-01 after its repairs, the
branches of three ingress entries' gates and of the first descriptor slot's gate lay 12.7 to 14.4 ps
after the mean of all core registers. Every one of these gates was already an ``ICGx8DC`` in SLVT.

The balance step now counts each gate as a driver of all the registers below it (8e6ee6b). It tries
the gate sizes of both threshold voltages, then lifts the gate one level, onto the net that feeds its
present driver, either straight or through a buffer of its own, of each leaf size, and keeps what
brings the branch nearest the mean without widening the spread. A straight lift overshoots: one
level of this tree is about 30 ps at SS, and on the same database the three ingress gates came out
about 18 ps early. With a buffer of its own a branch lands within a few picoseconds. Gates are
tried once their branch lies more than 1 ps from the mean, leaves outside a quarter of the target as
before.

.. list-table:: Balance step in the flow (estimate at SS on placement wires)
   :header-rows: 1

   * - Layout
     - Before
     - After
     - Resized drivers
     - Lifted gates
   * - ``fbs_compact``
     - 24.4 ps
     - 15.7 ps
     - 63
     - 9
   * - ``fbs_wide``
     - 24.1 ps
     - 16.0 ps
     - 95
     - 0

In ``fbs_compact`` the lifted gates are those of six ingress entries, the first descriptor slot, the
fault buffer's read line and one fault buffer write slot, each behind a buffer of its own (``BUFx6f``,
``BUFx10``, ``BUFx12`` or ``BUFx12f``). ``signoff run --only slack,clocks`` at 1 GHz then read:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Clock skew
     - Port skew
   * - ``fbs_compact_1g``
     - +103.1 ps
     - +10.4 ps
     - 18.6 ps
     - 10.9 ps
   * - ``fbs_wide_1g``
     - +87.7 ps
     - +13.6 ps
     - 16.7 ps
     - 6.5 ps

``fbs_compact``'s hold at FF fell from +12.7 to +10.4 ps, 0.5 ps over its floor of 9.9 ps, while the
flow's own figure is +13.91 ps. The lifted gates change which clock branches launch and capture the
ingress and fault buffer paths; the hold paths at FF were not traced.

Layouts
-------

The build cache was empty at the start, so every layout was made again from the committed files,
with four threads: the base and the write-upgrade ECO give the same flow figures as in mend-01
(+108.96 and +24.98 ps setup at 1.0 ns, +13.94 ps hold). ``fbs_compact`` gives +97.57 ps and
``fbs_wide`` +82.09 ps setup at 1.0 ns, with +13.91 and +13.92 ps hold.

The write-upgrade revision's cell count
---------------------------------------

The sign-off counts 546 cells that the ECO added, moved or resized on the base's routed database (525
added, 18 resized, 3 moved, 63 removed), over the goal of 400; release 1.5's ECO counted 315. The
stage's log gives the parts: the netlist update takes 375 cells from the synthesized write-upgrade
netlist (284 of its gates, where its cones depart from the mended base's, and 11 flops) and removes 66,
and repair then adds 123 buffers and 29 hold cells. Right after the update the worst setup path reads
-400.7 ps at 1.0 ns: it runs from ``u_pt.t2[38]`` through the new decision gates into
``u_ms.entry_first_vpn[14]``, and an inverter of the new netlist, ``eco10137``, drives 58 loads on it in
308 ps. Setup repair buffers that net and others (115 buffers at that step), and the stage ends at
+24.98 ps. We did not change the ECO for this; the count stays over its goal.

Sign-off
--------

The sign-off run ``signoff-22``: ``make signoff SIGNOFF_ARGS=--record`` at 8e6ee6b ran every own check of the five layouts at both
grades, all of which passed, and then the levels three at a time, five jobs each. ``fbs_eco_1g`` was
stopped as it started, since it times the same layout as ``fbs_eco``, whose ECO count fails at both
grades; stopping it ended the level list, so ``fbs_meco_1g``, ``fbs_compact_1g`` and ``fbs_wide_1g``
were run afterwards with the same command line, three side by side. The recorded figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Clock skew
     - Port skew
     - Power
     - Cells (synthesis / placed)
   * - ``fbs``
     - PASS (28)
     - +360.0 ps
     - +13.4 ps
     - 19.4 ps
     - 11.2 ps
     - 53.29 mW
     - 31,253 / 40,396
   * - ``fbs_1g``
     - PASS (28)
     - +110.0 ps
     - +13.4 ps
     - 19.4 ps
     - 11.2 ps
     - 57.72 mW
     - 31,253 / 40,396
   * - ``fbs_eco``
     - FAIL (28 passed; goals: ``eco_cells`` 546)
     - +309.5 ps
     - +11.3 ps
     - 19.9 ps
     - 11.2 ps
     - 53.33 mW
     - 31,038 / 40,858
   * - ``fbs_meco``
     - PASS (29)
     - +303.8 ps
     - +11.3 ps
     - 20.0 ps
     - 11.2 ps
     - 53.21 mW
     - 31,515 / 40,858
   * - ``fbs_compact``
     - PASS (28)
     - +353.1 ps
     - +10.4 ps
     - 18.6 ps
     - 10.9 ps
     - 53.07 mW
     - 31,515 / 40,056
   * - ``fbs_wide``
     - PASS (28)
     - +337.7 ps
     - +13.6 ps
     - 16.7 ps
     - 6.5 ps
     - 51.39 mW
     - 30,970 / 39,269
   * - ``fbs_meco_1g``
     - PASS (29)
     - +53.8 ps
     - +11.3 ps
     - 20.0 ps
     - 11.2 ps
     - 57.58 mW
     - 31,515 / 40,858
   * - ``fbs_compact_1g``
     - PASS (28)
     - +103.1 ps
     - +10.4 ps
     - 18.6 ps
     - 10.9 ps
     - 57.41 mW
     - 31,515 / 40,056
   * - ``fbs_wide_1g``
     - PASS (28)
     - +87.7 ps
     - +13.6 ps
     - 16.7 ps
     - 6.5 ps
     - 55.43 mW
     - 30,970 / 39,269

Every level reads 1.6 cycles per fault and 5 cycles from map-done to replay; mutants 96.7% of all
(``fbs``: 90.0% of control, the revisions and derivatives 95.0%); IR at most 0.91% of the rail
(``fbs_compact_1g``). ``fbs_meco`` reroutes 52 nets and adds no cell.

The last lines of each level's log (``build/signoff/LEVEL.log``)::

    SIGNOFF PASS fbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  goals        9 of 10 items passed, 0 s
            fail eco_cells: 546 (at most 400)
    SIGNOFF FAIL fbs_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_meco_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_compact_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fbs_wide_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

CI
--

``.ci/run`` in a fresh clone of c39dc85 with an empty HOME, beside the sign-off's layouts: 64 passed,
0 failed, in 27 min 34 s (``ci-mend-02``). The same in a fresh clone of 71302c0, which adds the
balance step (not in CI's steps), documents and records: 64 passed, 0 failed, in about 23 minutes.

What was not run
----------------

``fbs_eco_1g``; a release run from a clean checkout; ``make handoff``.
