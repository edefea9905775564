compact-05: every leaf size tried
=================================

``compact-04``'s balance step stepped a leaf driver one size at a time through the tree builder's five
buffers and stopped at 17.9 ps with both ends of the spread frozen. Timing the latest leaf of
``compact-01``'s tree with each LVT buffer showed why: a buffer's delay into a leaf of 20 registers does
not follow its drive strength.

.. list-table::
   :header-rows: 1

   * - Driver of ``clknet_leaf_87_core_clk``
     - Leaf mean at the flow's estimate (ps)
   * - ``BUFx4`` (the builder's)
     - 261.2
   * - ``BUFx3``
     - 258.1
   * - ``BUFx5``
     - 253.7
   * - ``BUFx4f``
     - 251.5
   * - ``BUFx8``
     - 249.7
   * - ``BUFx6f``
     - 244.4
   * - ``BUFx12f``
     - 239.3

So the step now takes every leaf outside a band of a quarter of the target round the mean, farthest
first, tries every buffer from ``BUFx3`` to ``BUFx16f``, and keeps the one that brings the leaf nearest
the mean without widening the spread of all core registers by more than 0.05 ps. It makes up to three
passes and stops at the target of 16 ps (clocking document, "Compact derivative"). The floorplan,
placement and tree builder's settings are those of ``compact-04``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow estimate after the balance
     - Resized leaves
     - Sign-off skew, SS / TT / FF
     - Flow setup after the tree / on extracted wires
     - Flow hold at FF
   * - ``compact-04``
     - 17.9 ps
     - 7
     - 18.8 / 17.6 / 17.9 ps
     - +76.4 / +104.6 ps
     - +14.1 ps
   * - ``compact-05``
     - 15.9 ps
     - 51 of 342
     - 14.2 / 14.9 / 16.7 ps
     - +54.0 / +102.3 ps
     - +13.9 ps

The sign-off's clock skew figure is now 16.7 ps, at FF, against 20 ps. The step takes about
100 s of the tree stage. The router had 0 violations. This layout is the one that the derivative's
sign-off runs judge.

Figures are from ``signoff run signoff/fbs_compact_1g.toml --only slack,clocks`` on each layout and
from the flow's own reports (``4_cts_wns.rpt``, ``6_final_wns.rpt``).

Vt mix and spares of this layout
--------------------------------

SLVT cells by stage, counted in each stage's DEF without taps, fill and macros:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
   * - Floorplan (synthesized netlist with scan flops)
     - 31,060
     - 3,062 (9.9%)
   * - Placement, after its timing repair
     - 34,576
     - 4,937 (14.3%)
   * - Tree, after its repairs at both corners
     - 37,318
     - 3,437 (9.2%)
   * - Routed
     - 39,190
     - 3,634 (9.3%)

Synthesis maps about a tenth of the cells to SLVT, and placement's setup repair adds 1,875. The tree
stage ends with 1,500 fewer, since its repairs resize cells once the tree's real latencies replace the
ideal clock. We did not trace which. The routed base of release 1.3 has 11.8% (``spare-01``).

The layout holds 25 spare clusters with 458 spare cells, 1.2% of the routed cells, listed in
``doc/compact_spare_cells.csv`` (``make compact-spare-table``, whose spare check passes). From each logic
cell to the nearest cluster's centre, the table's script measures a median of 9.5 um, 95% within
33.5 um and a largest distance of 47.2 um. 8,135 logic cells (21%) lie more than 15 um from a cluster,
7,456 of them in macro pin channels (the fault buffer's, the loop's and the scheduler's), where the spare
plan bars clusters. Outside the channels the largest distance is 46.1 um, which we did not trace. In
the routed base 3,396 logic cells (8.6%) lie that far, 2,824 of them in pin channels (``spare-01``).
