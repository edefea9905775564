Fault batcher and migration scheduler: integration notes
========================================================

``fbs`` is one hardened level with its own LEF, Liberty views, netlist and GDS. It sits in the
copy and fault partition next to the page-table update unit, which owns the north-east
corner of the block's bounding box. There are three revisions. The base revision ``fbs``, the
write-upgrade revision ``fbs_eco``, an ECO on the base's routed database, and ``fbs_meco``, a
metal-only change of ``fbs_eco`` that adds a register bit to turn the write upgrade off, have
the same outline, pins, clocks and port budgets, and any of them can be placed in the
partition without any change around it. The compact derivative ``fbs_compact`` has the function
of ``fbs_meco`` in a smaller L with the same ports on the same edges, and it needs a partition
plan of its own (see Compact derivative below). The wide-memory derivative ``fbs_wide`` can take
the place of ``fbs_compact`` in that plan (see Wide-memory derivative below).

Hand-off
--------

``make handoff`` writes each revision's views into ``build/handoff/fbs``,
``build/handoff/fbs_eco`` and ``build/handoff/fbs_meco``, and the derivatives' into
``build/handoff/fbs_compact`` and ``build/handoff/fbs_wide``:

==================  ===============================================================
View                Contents
==================  ===============================================================
GDS                 The routed block, SRAM macros as their cells
LEF                 Abstract with pins on their edges and the notch obstructed on
                    every layer
Liberty             One timing model each at SS, TT and FF, each written in a
                    session of its own from constraints without input drivers
Netlist             Verilog of the routed block, fill and taps left out
SPEF                One file for each corner, from the kit's one set of rules
SDC                 ``func`` and ``shift`` for each speed grade
Timing reports      Worst setup and hold by mode and corner, the table loop, and
                    the port slack by interface, for each speed grade
==================  ===============================================================

Both speed grades are signed off on the same routed layouts. The GDS, LEF, Liberty, netlist
and SPEF do not depend on the clock period and are written once into the revision's folder,
at the layout's own period. The constraints and timing reports of each grade go into a
folder of their own below it, ``1g`` for 1 GHz with ``core_clk`` at 1000 ps and ``800m`` for
800 MHz at 1250 ps, with the same file names in both. Scan shift runs at 10 ns in either
grade, so its SDC is the same file in both folders. Each revision's ``summary.txt`` gives both
grades' periods, worst slacks, loop groups and port tables, and the target fails if a grade's
SDC or report is missing or was timed at another period.

The target compares the LEF of ``fbs_eco`` and of ``fbs_meco`` with the base's and fails if the
outline or any pin differs. They differ only in the obstructions over the cells and wires that
the ECO added and the wires of the metal-only change. ``fbs_meco``'s folder also holds
``change/``: the masks that the change touched (M1 to M6 and V1 to V5), the spare that each edit
took with its distance, the nets routed again, the RTL register that each spare flop holds, and
the equivalence verdict of its routed netlist.

What differs between the revisions
----------------------------------

At the ports, only the write upgrade of the interface document differs.

- The copy engines receive upgrade descriptors (opcode 1), one page each, on the port of the
  original run, under that run's tag. Engines, access and batch fields of an upgrade are not
  specified. The copy-engine driver of the next stepping must handle them.
- A write or atomic fault on a read-only page in flight is replayed only after its page's
  upgrade is map-done, so its replay comes one round trip through a copy engine and the
  neighbour later than in the base revision, and a run with k such pages waits k round trips
  for the last of them.
- ``DESCRIPTORS`` counts upgrade descriptors with the others, and the neighbour sees one more
  map-done for each upgrade.
- A map-done for a tag whose upgrade has not issued yet is dropped and counted in
  ``DROPPED``, as for any unissued tag.

Pins, pin order, LEF outline, clocks, resets, the enable and every port budget are the same.

``fbs_meco`` differs from ``fbs_eco`` only in the register ``UPGRADE_CTRL`` at 0x30, where the
other revisions answer with ``apb_pslverr``. With its bit ``DISABLE`` at 0 the block behaves as
``fbs_eco``, and with it at 1 from the start its fault, copy-engine, map-done and replay ports
behave as in the base revision.

Clocks and latency
------------------

``core_clk`` runs at 1 GHz or at 800 MHz, by speed grade, and ``apb_clk`` at 100 MHz, and the two
are asynchronous. Both
run at 100 MHz in scan shift. The parent balances its trees to the block's mean register
clock arrival, which the sign-off measures from each clock pin:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - fbs (signoff-05)
     - fbs_eco (signoff-05)
   * - ``core_clk``
     - SS
     - 212.6 ps
     - 212.8 ps
   * - ``core_clk``
     - TT
     - 157.4 ps
     - 157.6 ps
   * - ``core_clk``
     - FF
     - 126.4 ps
     - 126.5 ps
   * - ``apb_clk``
     - SS
     - 115.0 ps
     - 115.0 ps
   * - ``apb_clk``
     - TT
     - 87.6 ps
     - 87.6 ps
   * - ``apb_clk``
     - FF
     - 72.4 ps
     - 72.4 ps

Hold inside the block
---------------------

The block closes hold at FF with 13.4 ps to spare in the base revision (``signoff-22``) and 12.8 ps in
the ECO and metal-only revisions (``signoff-23``, into a new flop's scan input), 10.4 ps in
``fbs_compact`` and 13.6 ps in ``fbs_wide`` (``signoff-22``). Flat timing in a parent can
read hold inside a block a few picoseconds worse than the block alone, because the parent's
tree and parasitics differ, so the parent should time the block flat once and may take no more
than that margin. The flat run was not made here.

Core reset and the enable
-------------------------

A core reset loses the block's record of descriptors still held by the copy engines and of
migrations still in the neighbour. After a core reset every credit count is zero and the
block issues nothing until software writes ``CTRL.ENABLE``. In the ECO revision this includes
upgrades that were queued, issued or held.

Software must write the enable only after the copy engines and the neighbour have drained,
or after they were reset together with the block. The block ignores credit pulses before
the enable and drops every map-done whose tag it has not issued since the reset, counting it
in ``DROPPED``. A stale map-done that arrives after the enable can still name a tag that
was issued again since, and would then clear the wrong run, which is why the drain comes
first.

Poll ``STATUS.CORE_READY`` before the enable write, and write ``CTRL.ENABLE`` only while
``STATUS.ENABLED`` reads 0. An enable written while the core is in reset or initializing is
taken when initialization ends, so an enable in transfer when a core reset asserts would
enable the core before the drain. Each reset input is synchronized inside the block for
assertion and release, so it may come from any domain, and it must stay low for at least
three cycles of its clock while that clock runs.

Register reset
--------------

A reset of the register side alone leaves the core running with the configuration it last
took. The registers then read their reset values, so software should write the
configuration again before it relies on a read-back.

The upgrade switch
------------------

In ``fbs_meco`` the core uses its own copy of ``UPGRADE_CTRL.DISABLE``, which it takes with the
rest of the configuration and which a core reset returns to 0. The interface document gives
every outcome (Upgrade switch revision). Software that wants the upgrade off writes
``DISABLE`` at these points:

- At power-up, before the first configuration write and the enable. A write of
  ``UPGRADE_CTRL`` sends the configuration without the enable command, and the core uses the
  new value once ``STATUS.BUSY`` reads 0 after it.
- At each core reset, while ``core_rst_n`` is still low, because the copy returns to 0. The
  write waits in the handshake and the core takes it when its table initialization ends,
  before it decides any fault. This write does not enable the core, so it need not wait for
  the copy engines and the neighbour to drain, and the later enable write carries the bit
  again. If the bit reaches the core only after faults are decided, a write fault in that
  window can still start an upgrade, which completes as in ``fbs_eco``.
- After a register reset, before any other configuration write. The register reads 0 again
  while the core keeps the value it had, and the next configuration transfer would send 0.

Software may also change the bit at any other time. Pages that were marked for upgrade
before the change finish their upgrades, so upgrade descriptors and their map-dones can
follow a write of 1 until the walks of those runs have ended.

Power grid and IR drop
----------------------

The block's supply pins are its M9 straps. The specification's static IR limit of 2% per
rail is measured from those pins, fed at the bump pitch of the settings, to every cell and
macro of the block. The sign-off read 1.10% on the worse rail in both revisions
(``signoff-05``). The partition grid above the block has a budget of its own, and the two
drops add.

Ports and timing
----------------

Every port is registered at the boundary, so the budgets are the interface figures of the
specification: fault ingress 600 ps, copy-engine ports 550 ps, map-done and replay 440 ps,
APB 4.0 ns, each in and out. The neighbour's ports face it across the two notch edges:
map-done on the vertical edge and replay on the horizontal edge. The hand-off's port report
gives each interface's slack in both revisions.

Compact derivative
------------------

``fbs_compact`` is the metal-only revision laid out afresh in a smaller L. Its RTL is that of
``fbs_meco``, so its ports and registers behave as described above for ``fbs_meco``,
``UPGRADE_CTRL`` included. It has the same 960 pins as the other revisions, with the same names,
directions and uses, and every pin stands on the same edge as in the base and on one of the two
layers that the base uses on that edge. The outline and the pin positions are its own, so it
cannot take the place of the other three in a partition, and it is placed from its own views.

The outline follows the base's rules on a smaller die. The notch takes the site and row grid
nearest to 0.4 of the width and 0.45 of the height, and the core keeps 1.35 um from the die and
from the notch. The figures below were read from the derivative's routed DEF (sha256
3af24ffce904...741f), which is the layout that its hand-off was tried on:

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
     - Size (um)
   * - Die
     - 0 to 160.002
     - 0 to 133.11
     - 160.002 x 133.11
   * - Core rectangle
     - 1.35 to 158.652
     - 1.35 to 131.76
     - 157.302 x 130.41
   * - Notch
     - 96.012 to 160.002
     - 73.17 to 133.11
     - 63.99 x 59.94
   * - Reflex corner of the core
     - 94.662
     - 71.82
     -

The base's die is 179.28 x 149.04 um with a notch of 71.712 x 66.96 um, so the partition has to
be planned again round the smaller L, and the neighbour's corner moves with it.

Pins
~~~~

Each interface keeps its edge and its pair of layers. The spans below are the extents of the pin
shapes along their edge, from the derivative's routed DEF named above and from the base's routed
DEF of release 1.3 (sha256 09cf3771c4d4...ac89, ``base-def-01``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
     - ``fbs_compact`` (um)
     - ``fbs`` (um)
   * - ``fi_*``
     - West
     - M4, M6
     - y = 53.5 to 131.6
     - y = 7.0 to 77.5
   * - ``core_clk``
     - West
     - M4, M6
     - y = 63.5
     - y = 61.0
   * - ``core_rst_n``
     - West
     - M4, M6
     - y = 11.1
     - y = 18.2
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - West
     - M4, M6
     - y = 4.2 to 118.8
     - y = 6.6 to 138.7
   * - ``ce_*``
     - South
     - M5, M7
     - x = 63.6 to 159.0
     - x = 89.6 to 170.1
   * - ``md_*``
     - Vertical notch edge
     - M4, M6
     - x = 96.012, y = 85.2 to 121.1
     - x = 107.568, y = 94.1 to 137.1
   * - ``rp_*``
     - Horizontal notch edge
     - M5, M7
     - y = 73.17, x = 100.0 to 156.0
     - y = 82.08, x = 111.6 to 175.3
   * - ``apb_*``
     - North edge of the west leg
     - M5, M7
     - x = 2.0 to 94.0
     - x = 2.0 to 82.2
   * - ``scan_in[7]``, ``scan_out[7]``
     - North edge of the west leg
     - M5, M7
     - x = 53.0 to 94.0
     - x = 6.7 to 94.4

The pin placer alternates the two layers of an edge from pin to pin, so a single pin can sit on
the other layer of its pair than in the base. In the layout above that is the case for 448 of
the 960 pins (``core_clk`` is on M6 here and on M4 in the base, for example). A parent that
routes to the block must therefore take each pin's layer from the derivative's LEF.

Supply
~~~~~~

The supply pins are the M9 straps, as in the base, and the bumps follow the base's lattice of
43.2 um, anchored for this die. The feed-point table ``signoff/fbs_compact.sources.toml``, which
``make compact-sources`` writes from the floorplan's straps, holds 35 VDD and 50 VSS points at
five points per bump, that is 7 VDD and 10 VSS bumps. The base has the same counts on its larger
die (run ``route-04``).

Hand-off and checks
~~~~~~~~~~~~~~~~~~~

``make handoff`` brings the derivative's layout up to date and writes its views and both grades'
constraints and reports into ``build/handoff/fbs_compact``, in the same form as the other
revisions. It has no ``change/`` folder, because every mask is new. Its LEF is not compared with
the base's. The target checks it against the die in the derivative's settings, the notch at 0.4 W
x 0.45 H on the grid on every routing layer, and the base's pins by name, direction, use, edge and
the edge's layers, and it fails on any difference. The check's line is in ``lef_check.txt`` and in
the derivative's ``summary.txt``. ``make handoff-compact-bad`` shows the check failing on four
faults of the derivative's abstract (``tests/cases/handoff/compact_faults.tsv``), a pin on the
wrong edge, a pin on a layer that its edge does not use, a wrong outline and a notch that is too
wide.

This section gives no timing, power, IR or clock arrival figures for the derivative. They come
from its sign-off levels ``fbs_compact`` (800 MHz) and ``fbs_compact_1g`` (1 GHz) and go into the
run records, where no sign-off run of the derivative was recorded when this section was written.
The hand-off's ``summary.txt`` gives the slacks and port tables of the layout it was made from.
The figures quoted above for ``fbs``, ``fbs_eco`` and ``fbs_meco`` do not apply to it.

Wide-memory derivative
----------------------

``fbs_wide`` is ``fbs_compact`` with the fault buffer's four 256x64 SRAMs replaced by one
``fakeram7_256x256``. A parent that was planned round ``fbs_compact`` can take it in the same
place with no change around it. These are the same as in ``fbs_compact``:

- The LEF outline, the notch and every pin's name, layer and shape. The derivative's pins are
  fixed from ``fbs_compact``'s final layout and are not placed again. ``make handoff`` compares
  the two abstracts and fails on any difference in outline, notch or pins. On the layout of run
  ``wide-01`` its line in ``lef_check.txt`` reads "same outline (160.002 BY 133.11), 960 pins with
  the same shapes, notch on 10 layers".
- The ports, the registers and the function, which are those of ``fbs_meco``, ``UPGRADE_CTRL``
  included, and the bench. The verification document gives the port trace comparisons
  with the metal-only RTL.
- The supply pins on the M9 straps, and the feed points, 7 VDD and 10 VSS bumps at five points
  each.

These differ:

- The block holds eight SRAM macros instead of eleven. Its GDS references ``fakeram7_256x256``
  beside ``fakeram_256x64`` and ``fakeregfile_128x64``, so a parent that merges or checks the GDS
  needs that macro's views in its library list as well.
- The timing views are the derivative's own. The Liberty models, the netlist, the SPEF, the clock
  arrivals and the slacks come from its own layout, and the figures of ``fbs_compact`` do not
  apply. The sign-off levels are ``fbs_wide`` (800 MHz) and ``fbs_wide_1g`` (1 GHz), and the
  hand-off writes both grades into ``build/handoff/fbs_wide`` in the same form as for the other
  revisions, without a ``change/`` folder.
- The SRAM part of the power figures is an estimate. The macro's Liberty carries the clock energy
  and leakage of one 256x64 macro, and the IR analysis adds 12 mW for it, which is the four banks'
  3 mW each. The derivative's power figures therefore claim no saving over ``fbs_compact``.

The static IR limit of 2% per rail holds for the derivative as for the others. Its sign-off reads
the drop per rail with its worst point, and the run records give it.
