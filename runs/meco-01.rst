meco-01: the upgrade switch as a metal-only change
===================================================

The metal-only revision ``fbs_meco`` adds ``UPGRADE_CTRL.DISABLE`` to the routed write-upgrade
layout of commit ``fb79a7a``, whose spares were fixed and signed off first (``signoff-14``). The
RTL patch (``meco/rtl.patch``) defines the function. The netlist change is the 22 point edits and
5 rewires of ``meco/edits.txt``, listed from the patch by hand, and ``make meco`` applies them on
free spares, routes the changed nets with every other net held, splices their wiring into the
layout and checks it. It is the first and only attempt.

Edits
-----

The register side needs two ``apb_clk`` flops (the register and its holding flop), the decode of
word 12, a new unmapped term for ``apb_pslverr``, the write enable, the set's dirty mark and the
read of bit 0. The core side needs one ``core_clk`` flop for the core's copy, loaded on the take
and cleared by the core reset as the other copies are. The decision takes one gate on each of the
two nets that the RTL patch qualifies: the write bit into the AND that forms ``needs_slot``, and
the reservation term into the OR that forms the complement of ``join_hold``. Both gates sit on
early inputs of their decision, away from the bypass select that sets the loop's worst path.

Every function came from the mix as it is. A NAND or NOR would have saved an inverter twice, and
the two muxes of the flops are ``AO32x1`` with one input given twice or with the reset in the third
input. The take, its complement, the start of a transfer and the two resets are taken ahead of
their buffer trees, where their nets have one load, so that only short nets are routed again.

Mapping
-------

Each edit takes the free spare of its master (and clock, for a flop) nearest to the mean place of
the connections known when its turn comes. The decision gates and the core copy come first, so
they take cluster 14 in the loop's channel. The distance is to the farthest load of the spare's
output, in um (``8_meco_mapping.txt``):

.. list-table::
   :header-rows: 1

   * - Edit
     - Spare
     - Farthest load
   * - ``needs_slot_gate``, ``join_hold_gate``
     - ``spare_14_02_AND2x2``, ``spare_14_07_OR2x2``
     - 16.6, 13.3
   * - ``upgrade_copy`` (core copy), ``upgrade_copy_q``
     - ``spare_14_17_SDFHx1``, ``spare_14_11_INVx1``
     - 1.9, 32.9
   * - ``upgrade_copy_next``, ``upgrade_hold_q``
     - ``spare_19_00_AO32x1``, ``spare_19_11_INVx1``
     - 34.9, 99.7
   * - ``upgrade_disable``, ``upgrade_hold`` (register, holding flop)
     - ``spare_30_19_SDFHx1``, ``spare_31_19_SDFHx1``
     - 11.6, 82.9
   * - decode, error, write, read and mux gates (12)
     - clusters 29, 30, 31 and 38 beside the register unit
     - 0.3 to 40.0

The holding flop's inverter drives both the holding mux beside the registers and the core copy's
mux in cluster 19, which is why it has the longest load. That path is the configuration crossing,
timed as a maximum delay of one core period.

Routing and masks
-----------------

52 nets changed their pins: the 22 new outputs, the existing nets that gained or lost a load,
and the tie nets of the six clusters used. In a scratch session from the patched DEF the other
40,920 nets became special nets with their shapes as they were, so the router could not move them.
The clock root nets' non-default spacing, which special nets lose, was kept by obstructions round
their 310 shapes. The changed nets were routed on M2 to M4 in 7 s with no violation, and spliced
into the patched DEF.

``scripts/def_wires_compare.py`` then compared the write-upgrade DEF with the result, net by net and
shape by shape:

::

    def-wires: 372784 cells before, 372784 after, 0 differ
    def-wires: 41064 nets, 52 differ, 0 of them outside the allowed list
    def-wires: layers with changed shapes: M1 (52 nets) M2 (52 nets) M3 (49 nets) M4 (39 nets) M5 (6 nets) M6 (1 nets) V1 (52 nets) V2 (49 nets) V3 (39 nets) V4 (6 nets) V5 (1 nets)
    def-wires: layers without a changed shape: M7 M8 M9 Pad V6 V7 V8 V9
    def-wires: 0 shapes of changed nets within the spacing of a non-default rule

The changed masks are M1 to M6 and V1 to V5. M5, M6, V4 and V5 change only because seven
rerouted nets had wires there, which the route replaced on M2 to M4. M7 to M9 and V6 to V9
keep their masks, and the sign-off configurations freeze them. The first route of this stage,
before the clock guards, put one wire of ``net12`` 24 nm from ``clknet_0_apb_clk`` on M4, against
the rule's 48 nm, and the comparison failed on it.

The final layout read in a session of its own has no router violation and no open, and the
frozen check of the sign-off counts no cell added, removed, moved or resized.

Equivalence
-----------

The equivalence check (``make meco-equivalence-layout``) proves the routed netlist equal to the
patched RTL with ``scan_en`` at 0. It found no pairing for the three spare flops under their own
names and ended without a proof. With the flops named after the RTL registers that they hold, in
the check's copy of the netlist only (``8_meco_registers.txt``), it proves the two equal. The
sign-off's own equivalence passes on the spare names. ``make meco-edits-bad`` shows the check
failing on edits that feed the inverted copy to the ``join_hold`` gate, and the stage stopping on
an edit that no spare serves (a NAND2) and on an unparsed line.

Timing of the new paths
-----------------------

Every endpoint behind a new net, 425 of them, in the router's timer on each layout's own
extraction (``make meco-paths``), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Period
     - Setup at SS before
     - Setup at SS after
     - Hold at FF after
   * - 1.0 ns
     - +42.1 (``u_ms.free_map[68]``)
     - +41.4 (same endpoint)
     - +20.7 (the new register)
   * - 1.25 ns
     - +292.1
     - +291.4
     - +20.7

The loop slack report, before (``fbs_eco``) and after, at SS in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 ns before
     - 1.0 ns after
     - 1.25 ns before
     - 1.25 ns after
   * - ``to_scheduler`` (worst loop group)
     - +59.8
     - +58.8
     - +309.8
     - +308.8
   * - ``to_replay``
     - +76.5
     - +74.8
     - +326.5
     - +324.8
   * - ``table``
     - +174.8
     - +173.2
     - +424.8
     - +423.2
   * - ``pending``
     - +305.8
     - +304.3
     - +555.8
     - +554.3

No timing repair was needed, so no spare buffer was used. At sign-off (``signoff-15``) the
revision passes at both grades: setup +31.6 ps at 1 GHz and +281.6 ps at 800 MHz at SS (``fbs_eco``:
+31.9 and +281.9 ps), hold +13.0 ps at FF against the 9.9 ps floor, 57.37 and 53.04 mW, no cell
added, removed, moved or resized, and 52 nets routed again, as the stage counts.

Not checked
-----------

The new register's behaviour is checked by the bench (``meco-bench-01``), not here. The clock
guards stand in for the router's own handling of non-default spacing, and the comparison script
measures only the changed nets' shapes against the clock root nets' own segments.
