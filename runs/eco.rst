ECO record: the write upgrade on the frozen base
================================================

The write-upgrade revision ``fbs_eco`` is the base's routed database with a functional ECO.
The frozen RTL, bench and base scripts are unchanged, and ``make`` rebuilds the base exactly.
The change is kept as two patches, ``eco/rtl.patch`` (RTL) and ``eco/tb.patch`` (bench and
reference model), which ``make eco-source`` applies to a copy under ``build/eco/src``.

The ECO stage
-------------

``make eco`` synthesizes the patched RTL with the base's synthesis script (at low effort since
``eco-06``), gives that netlist the base's scan flops and chains (``scripts/eco_scan_netlist.py``),
and runs ``flow/eco.tcl`` on the base's ``6_final.odb``. The stage:

1. records every base cell with its master and place,
2. brings the changed registers' input cones in by a netlist update, which keeps every cell
   whose signal is still needed and removes the dead ones,
3. swaps the new flops to scan flops and legalizes the new cells with every base cell locked,
4. hangs each new flop on the least loaded register leaf of the built tree within 15 um, so no
   clock cell is added or moved,
5. puts each new flop into one of the shortest core chains, ahead of that chain's nearest flop,
6. repairs setup and hold with every base cell and every untouched net held, and hold on the
   endpoints of the loaded leaves,
7. routes the changed nets, repairs hold under 10 ps on the extracted wires and routes again,
8. fills, checks the routing, and writes the database, DEF, netlist and parasitics; the GDS is
   streamed from the DEF.

The decisions behind these steps are in ``eco-01`` to ``eco-05``.

What it changed
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Flops added
     - 13, on 12 leaves, no clock cell added or moved
     - signoff-05
   * - Cells added, removed, moved, resized
     - 274, 29, 0, 0 (goal: at most 400 added, moved and resized)
     - signoff-05
   * - Nets rerouted
     - 643
     - eco-05
   * - Synthesized cells of the patched RTL
     - 34,049 (33,521 in the base)
     - signoff-05
   * - Core chains
     - 953 or 954 flops (952 in the base)
     - signoff-05

The removed cells are the dead gates, ties and buffers of the changed cones, and they stand
with the new flops under the sign-off's frozen exceptions. M8 and M9, the macros, pins,
outline and clock tree are unchanged, as the frozen check confirms.

Equivalence
-----------

The equivalence tool proves the synthesized netlist of the patched RTL, and the routed ECO
netlist with ``scan_en`` held at 0, equal to the patched RTL (``make eco-equivalence``).
Both jobs end equivalent with no difference found, and their log lines are in
``tools/logs/eco-equivalence.txt``. The sign-off's equiv and rtl checks pass on the same
netlists (``signoff-05``).

Timing
------

Setup and hold slack of both revisions in each mode and corner, from the sign-off
(``signoff-05``), in ps. The FF hold margin is above the base's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, fbs
     - Setup, fbs_eco
     - Hold, fbs
     - Hold, fbs_eco
   * - func
     - SS
     - +137.3
     - +137.4
     - +28.6
     - +29.4
   * - func
     - TT
     - +331.4
     - +331.0
     - +16.8
     - +17.5
   * - func
     - FF
     - +390.8
     - +390.8
     - +9.1
     - +9.9
   * - shift
     - SS
     - +5257.1
     - +5255.8
     - +28.6
     - +29.4
   * - shift
     - TT
     - +5464.6
     - +5463.7
     - +16.8
     - +17.5
   * - shift
     - FF
     - +5581.6
     - +5580.8
     - +9.1
     - +9.9

Routed loop slack
-----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Loop worst at SS, routed
     - Run
   * - First RTL
     - +250.8 ps
     - loop-first40
   * - Restructured base
     - +357.5 ps
     - route-04
   * - ECO revision
     - +139.6 ps (table group +245.6 ps)
     - eco-05, signoff-05

The ECO's worst loop path runs from the drain's enable through the hold decision to the free
map's release gate, which the base's tag release did not pass through.
