spare-01: the spare base against release 1.2
============================================

Release 1.3 puts 718 spare cells in 39 clusters into the base after the first global placement,
before the scan chains are stitched, and the write-upgrade ECO carries them over unchanged
(1caf6ef, e4c6548, fb79a7a). The ECO stage also gained a step that buffers long wires on paths
that fail setup on the routed wires. The flow's settings and the constraints are otherwise release
1.2's. This run compares the layouts of fb79a7a with release 1.2's, for both
revisions at both grades. Both builds start from the same synthesized netlists, which are equal
byte for byte.

Before is the build of the release run at 75c1c3a (``signoff-13``), whose figures equal
those of ``signoff-11``, the record of release 1.2. After is ``signoff-14``,
``make signoff`` with ``--record`` on the tree of fb79a7a. All four levels passed there, and so did
every own check, ``spare-check`` and ``eco-spare-check`` among them. The only check that did not
pass was ``record``, which is not applicable in a ``--record`` run. Timing, power, leakage and IR
drop come from the sign-off's reports. Hold cells and utilization come from scripts run on both
builds' layouts.

Timing at sign-off
------------------

The table gives the worst slack of the slack check's items in mode ``func`` (ps). In mode
``shift``, hold equals ``func`` and setup at SS went from +5,441.6 to +5,449.7 ps at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - ``fbs``
     - 1.2
     - +321.0
     - +454.2
     - +33.7
     - +13.8
   * - ``fbs``
     - spares
     - +360.1
     - +464.4
     - +31.8
     - +13.7
   * - ``fbs_1g``
     - 1.2
     - +71.0
     - +204.2
     - +33.7
     - +13.8
   * - ``fbs_1g``
     - spares
     - +110.1
     - +214.4
     - +31.8
     - +13.7
   * - ``fbs_eco``
     - 1.2
     - +282.6
     - +454.2
     - +33.6
     - +13.6
   * - ``fbs_eco``
     - spares
     - +281.9
     - +464.6
     - +31.8
     - +13.0
   * - ``fbs_eco_1g``
     - 1.2
     - +32.6
     - +204.2
     - +33.6
     - +13.6
   * - ``fbs_eco_1g``
     - spares
     - +31.9
     - +214.6
     - +31.8
     - +13.0

The base gained 39.1 ps of setup at both grades. Its worst path is still a fault-ingress input
(``fi_valid[3]`` to ``u_fi.room[3]``). The ECO lost 0.7 ps. Its worst path still starts at a
credit register, now ``u_ms.credit[3][2]``, but it ends at the enable of descriptor 0's clock gate,
no longer at the descriptor queue's read clock gate. The ECO's worst FF hold endpoint is now one
of its own flops into the descriptor queue SRAM (``u_ms.entry_port[0]`` to
``u_ms.u_dq_lo.u_mem/wdata_in[61]``), at +13.0 ps. That is 3.1 ps over the 9.9 ps floor.

Power, leakage, IR drop and utilization
---------------------------------------

Power is the power check's total at TT on the workload at the level's period. The check also
reports leakage, which includes the SRAMs' 1.418 mW in both builds. The standard cells' share and
its SLVT part are summed from ``power/instances.tsv`` of the sign-off.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Power at TT
     - Leakage at TT
     - Standard cells' leakage, of it SLVT
     - IR drop, VDD and VSS
   * - ``fbs``
     - 1.2
     - 52.98 mW
     - 1.498 mW
     - 0.080, 0.034 mW
     - 0.718%, 0.786%
   * - ``fbs``
     - spares
     - 53.13 mW
     - 1.525 mW
     - 0.107, 0.064 mW
     - 0.723%, 0.788%
   * - ``fbs_1g``
     - 1.2
     - 57.35 mW
     - 1.498 mW
     - 0.080, 0.034 mW
     - 0.764%, 0.867%
   * - ``fbs_1g``
     - spares
     - 57.52 mW
     - 1.525 mW
     - 0.107, 0.064 mW
     - 0.769%, 0.868%
   * - ``fbs_eco``
     - 1.2
     - 53.02 mW
     - 1.500 mW
     - 0.082, 0.036 mW
     - 0.719%, 0.786%
   * - ``fbs_eco``
     - spares
     - 53.16 mW
     - 1.527 mW
     - 0.109, 0.065 mW
     - 0.723%, 0.788%
   * - ``fbs_eco_1g``
     - 1.2
     - 57.40 mW
     - 1.500 mW
     - 0.082, 0.036 mW
     - 0.765%, 0.867%
   * - ``fbs_eco_1g``
     - spares
     - 57.57 mW
     - 1.527 mW
     - 0.109, 0.065 mW
     - 0.770%, 0.869%

Power rose by 0.14 to 0.15 mW at 800 MHz and by 0.17 mW at 1 GHz. Of that, 0.07 to 0.08 mW is in
the clock group and 0.027 mW is leakage. The standard cells' leakage rose by a third, and the SLVT
cells' leakage alone rose by 0.030 mW, which is more than the whole rise. The spares themselves
leak 0.7 uW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fbs`` 1.2
     - ``fbs`` spares
     - ``fbs_eco`` 1.2
     - ``fbs_eco`` spares
   * - Floorplan check's utilization (placed DEF for ``fbs``, ECO DEF for ``fbs_eco``)
     - 50.8%
     - 51.3%
     - 52.7%
     - 53.1%
   * - Sign-off's utilization (placement check)
     - 42.8%
     - 43.1%
     - 42.9%
     - 43.2%
   * - Cell area
     - 5,754.8 um2
     - 5,837.8 um2
     - 5,784.9 um2
     - 5,867.4 um2
   * - Routed cells, of them SLVT
     - 39,428, 2,594 (6.6%)
     - 40,332, 4,748 (11.8%)
     - 39,707, 2,728 (6.9%)
     - 40,610, 4,853 (12.0%)

The spares take 79.8 um2 and their hop cells 5.3 um2, against 83.0 um2 of added cell area. The
flow's settings are unchanged, yet the routed base holds 2,154 more SLVT cells. At placement the
share was lower than in release 1.2 (6.6% of 35,708 cells against 10.2% of 34,849), so the SLVT
cells were added by the tree and route stages' repairs on the new placement. We did not trace
which paths took them.

Hold cells by endpoint group
----------------------------

``scripts/hold_buffers.tcl`` counts the cells that hold repair inserted (``hold*``), as in
``hold-01``. Spare cells are not counted, since their names do not match. A spare flop is named
outside every unit, so hold cells that end on its scan input fall in a group of their own.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Release 1.2 (``fbs`` / ``fbs_eco``)
     - Spares (``fbs`` / ``fbs_eco``)
   * - Scan inputs of the units
     - 2,737 / 2,741
     - 2,557 / 2,559
   * - Scan inputs of spare flops
     - 0 / 0
     - 24 / 24
   * - Fault buffer SRAM inputs
     - 324 / 324
     - 439 / 439
   * - Scheduler SRAM inputs (descriptor queue, tracker)
     - 298 / 304
     - 256 / 260
   * - Table way SRAM inputs
     - 145 / 145
     - 153 / 153
   * - Fault-ingress entries' data pins
     - 584 / 584
     - 619 / 619
   * - Fault buffer register data pins
     - 29 / 29
     - 148 / 148
   * - Other register data pins
     - 53 / 52
     - 62 / 60
   * - Clock gate enables
     - 2 / 2
     - 2 / 2
   * - All, of which HB delay cells
     - 4,172, 2,966 / 4,181, 2,976
     - 4,260, 2,910 / 4,264, 2,915

The spare base has 88 more hold cells, and its ECO 83 more. The units' scan inputs took 180 fewer,
while the fault buffer took 234 more across its SRAM inputs and its registers' data pins. The
repair used more ``BUFx2`` (1,339 against 1,195) and fewer HB cells.

The spare table lists 80 cells on the spare flops' chain hops. Of these, 72 are hold cells and 4
are repair buffers on the output net of the flop ahead of a spare (two ``BUFx2``, two ``INVx1``).
The other 4 are scan port buffers: chains 0 and 7 begin at a spare flop, and two chains end at one.

The spare plan
--------------

These figures come from the spare table's log on the routed base (``make spare-table``,
``make spare-check`` in ``signoff-14``) and from the placement log's cluster lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 39: 32 on the grid, 5 over the table loop, 2 beside the register unit
   * - Cells per cluster
     - 18, and 20 in the 8 clusters with APB flops
   * - Spare cells, of them flops
     - 718, 55 (39 on ``core_clk``, 16 on ``apb_clk``)
   * - Cells on spare chain hops
     - 80, of them 72 hold cells
   * - Spares and hop cells in the routed cells
     - 798 of 40,332 (1.98%)
   * - Logic cell to the nearest cluster's centre
     - median 8.8 um, 95% 17.4 um, 99% 22.3 um, largest 26.9 um
   * - Logic cells beyond 15 um
     - 3,396, of them 2,824 in macro pin channels, the rest at most 26.1 um away

``eco-spare-check`` found the ECO's spare table equal to the base's, and the ECO stage reported
4,090 spare pins on the nets that they had in the base.

The ECO stage
-------------

The table gives figures from each build's ``7_eco.log``, timed at 1.0 ns in the router's timer.
"Estimated" means before the incremental routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.2
     - Spares
   * - Base cells, fill aside
     - 43,144
     - 44,048
   * - Netlist update
     - 243 cells added, 33 removed
     - 237 cells added, 36 removed
   * - Worst setup and hold after the update, estimated
     - -241.03, -12.03 ps
     - -226.54, -3.53 ps
   * - After repair, estimated
     - -34.29, +11.69 ps
     - +1.14, +11.73 ps
   * - Hold endpoints under 13 ps on the routed wires
     - 1, repaired with 1 hold cell
     - 2, repaired with 2 hold cells
   * - Nets opened for long-wire buffering
     - (step not in 1.2)
     - 0
   * - SLVT swap on the routed wires
     - one round, 5 endpoints, 27 cells
     - none needed
   * - Cells added, removed, moved, resized
     - 312, 33, 0, 27
     - 314, 36, 0, 0
   * - Final setup at SS and hold at FF
     - +19.50, +14.14 ps
     - +24.98, +14.00 ps
   * - Design area
     - 11,089 um2
     - 11,172 um2
   * - ECO cells counted by the sign-off
     - 340
     - 315

On the new placement the update started less far off, and the repair before routing closed setup
without the SLVT swap. The base's own final report went from +73.25 to +112.85 ps at SS and from
+14.14 to +13.99 ps at FF.

Commands
--------

.. code-block:: text

   # after: signoff-14, whose own checks ran spare-check, check-floorplan and the ECO's checks
   make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

   # hold cells, on 6_final.def and eco/flow/7_eco.def of each build
   HOLD_DEF=<def> HOLD_REPORT=build/spare01/hold_<name>.txt \
       openroad -threads 4 -exit -no_init scripts/hold_buffers.tcl

   # utilization of release 1.2, on its 3_place.def and eco/flow/7_eco.def
   FLOW_BUILD=<build>/flow FLOW_THREADS=4 CHECK_DEF=<def> \
       openroad -exit -no_init scripts/check_floorplan.tcl

Not checked
-----------

The sign-off ran once on each layout, so the differences above include the change of placement
that the spares cause, not only the spares themselves. We did not trace the SLVT increase path by
path. No spare was used in a change, so this run does not show whether the clusters can reach a
real fix. The hold cells were counted on the final layouts only, not stage by stage as in
``hold-02``.
