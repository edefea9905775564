Floorplan and clocking
======================

The block is an L. Its die is the bounding box, 179.28 um wide and 149.04 um high, and the
north-east corner belongs to the neighbouring page-table update unit. The die is set in one
place, the flow's settings, and the macros, pins, power grid and supply feed points follow it.
Data enters on the west edge, runs east through the fault buffer and the sort array to the table
ways at the reflex corner, and leaves south to the copy engines and north-east to the neighbour.
The figures below come from run ``route-04`` (see the run records), the layout of the frozen RTL,
and from its sign-off ``signoff-02``. Earlier runs are named where their results explain a decision.

Outline
-------

The die and every edge of the core lie on the 0.054 um site grid and the 0.27 um row grid. The
core keeps 1.35 um (five rows) from the die and from the notch, so that pins on every edge have
room to reach the first row.

.. list-table::
   :header-rows: 1

   * - Item
     - x (um)
     - y (um)
     - Size (um)
   * - Die
     - 0 to 179.28
     - 0 to 149.04
     - 179.28 x 149.04
   * - Core rectangle
     - 1.35 to 177.93
     - 1.35 to 147.69
     - 176.58 x 146.34
   * - Notch
     - 107.568 to 179.28
     - 82.08 to 149.04
     - 71.712 x 66.96
   * - Reflex corner of the core
     - 106.218
     - 80.73
     -

The notch is 0.400 of the width and 0.449 of the height (248 rows of 0.27 um stand for 0.45 x
149.04 = 67.07 um), as the floorplan check measures it on the placement of run ``route-04``. It
carries a hard placement blockage and an obstruction on every routing layer, M1 to M9. The pins
on the notch edges touch it, and the router takes a pin that touches an obstruction for a short,
so the obstruction on a pin's own layer leaves an opening of 0.1 um round the pin's end (run
``route-01`` had 144 markers there). The block's abstract shows the whole notch as one
obstruction on every layer. The rows above the corner end at x = 106.218 um, so no cell, tap or
grid strap lies in it. The floorplan check finds no object in the notch in run ``route-04``.

Utilization
-----------

The core of the L is the core rectangle less the notch and its margin::

    L = (W - 2.7)(H - 2.7) - 0.4 W x 0.45 H = 25,840.7 - 4,801.8 = 21,038.9 um2

Here 0.45 H is the notch's height on the row grid, 66.96 um, which is what the floorplan check
measures. ``make die-size`` takes 0.45 H as it is and counts 21,031.1 um2, which changes no
percentage below by more than 0.1 point. With W = 1.2 H the formula is
0.984 H\ :sup:`2` - 5.94 H + 7.29. The synthesis of the frozen RTL in run ``synth-02`` gave
33,532 cells, 6,943 of them registers. After the scan flops replace the plain ones and the taps
are inserted, the floorplan of run ``route-04`` holds:

.. list-table::
   :header-rows: 1

   * - Content
     - Instances
     - Area (um2)
   * - SRAM macros
     - 11
     - 5,196.6
   * - Scan flops
     - 6,943
     - 2,531.6
   * - Other cells
     - 26,578
     - 2,750.8
   * - Taps and end caps
     - 3,705
     - 108.0
   * - Total
     - 37,237
     - 10,587.0

That fills 50.3% of the L. The repair during placement adds 3,850 cells, and the placed design
holds 10,910.6 um2, which fills 51.9% of the L's 21,039 um2 in the floorplan check of run
``route-04``. The check accepts 52% within 4 points.

Until the RTL was frozen we kept a die of 170.10 x 141.75 um, because the sort array's depth was
still open and moved the count by about 400 cells per entry. On that die the design placed in run
``place-02`` filled 54.7% of the L, and the placement of run ``ir-02`` asked for a die of
174.96 x 145.80 um. A depth of 40 was expected to add about 3,500 cells, some 530 um2 once
placed, which called for a die of about 179.2 x 149.3 um. The frozen netlist then set the die of
179.28 x 149.04 um.

``make die-size`` solves the formula above for 52%, once with the floorplan's content (the
synthesized netlist with its scan flops, the taps and the macros) and once with the placed
design, which adds the buffers of placement. It rounds W up to the site grid and H to the row
grid. On run ``route-04`` it gives:

.. list-table::
   :header-rows: 1

   * - From
     - Cells, taps and macros (um2)
     - Share of the present L
     - Die for 52% (um)
   * - Synthesized netlist with scan flops and taps
     - 10,587.0
     - 50.3%
     - 176.26 x 146.88
   * - Placed design
     - 10,910.6
     - 51.9%
     - 179.17 x 149.31

We size the die from the placed figure, since that is the design whose utilization is checked,
and set it in ``flow/settings.tcl``. The die of 179.28 x 149.04 um is 0.11 um wider and one row
lower than the die that the placement of run ``route-04`` asks for, and it holds the placed
design at 51.9%.

Macros
------

The macros are placed by ``flow/macros.tcl``, which finds each one by its master and an instance
pattern and derives its position from the core, the notch and the macros' sizes, so that a new die
needs no edit. Every macro is in R0 or MY, so that its M4 pins keep the horizontal track direction.
Pins are on the west edge in R0 and on the east edge in MY. Left edges lie on the site grid. Bottom
edges lie on multiples of 2.16 um, where the rows and the M4 tracks (0.048 um pitch) meet, so that
every macro pin sits on a track.

The rules are these. Facing pin edges are one channel of 16.2 um apart, and macros stacked in a
column keep 0.54 um apart. The fault buffer's two columns are stacked round the middle of the core's
height, the first column flush with the core's west edge. The first column of table ways is flush
with the vertical notch edge of the core, ``u_way0`` starting at the reflex corner's height. The
tracker is flush with the core's east edge, the queue halves stand one channel and two channels west
of it, and all three stand 11.6 um above the core's south edge. Each left edge is then moved by whole
sites, away from the macro's pins, until no M5 track crosses a pin. A pin is 0.024 um wide, and where
an M5 track crossed it the router put the pin's via on that track, whose M4 patch reached the macro's
supply stripes 0.048 um inside its edge (run ``route-01``). In run ``route-04`` this moved the
tracker by four sites (0.22 um) and no other macro by more than three (0.16 um). The origins below
are those of run ``route-04``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
     - Pins face
   * - ``u_fb/u_bank0``, ``u_bank1``
     - ``fakeram_256x64``
     - 1.51, 75.60 and 1.51, 32.40
     - MY
     - the fault buffer channel
   * - ``u_fb/u_bank2``, ``u_bank3``
     - ``fakeram_256x64``
     - 34.45, 75.60 and 34.45, 32.40
     - MY
     - the sort array
   * - ``u_pt/u_way2``, ``u_way3``
     - ``fakeregfile_128x64``
     - 73.28, 79.92 and 73.28, 45.36
     - MY
     - the loop channel
   * - ``u_pt/u_way0``, ``u_way1``
     - ``fakeregfile_128x64``
     - 97.85, 79.92 and 97.85, 45.36
     - R0
     - the loop channel
   * - ``u_ms/u_dq_lo``
     - ``fakeregfile_128x64``
     - 111.78, 12.96
     - MY
     - the scheduler channel
   * - ``u_ms/u_dq_hi``
     - ``fakeregfile_128x64``
     - 136.35, 12.96
     - R0
     - the scheduler channel
   * - ``u_ms/u_trk``
     - ``fakeram_256x64``
     - 160.97, 12.96
     - R0
     - the scheduler

The fault buffer banks stand in two columns of two in the west leg. The first column stands
0.16 um from the west edge of the core, where the M5 tracks clear its pins, and the second stands
16.22 um east of it. Both face east, so the
second column's pins face the sort array. The array sits in the middle of the west leg, between
the fault buffer and the way cluster. In the placement of run ``route-04`` nine in ten of its
2,627 flops lie between x = 34 and 95 um, and nine in ten between y = 24 and 142 um.

The table ways form a cluster of four around the reflex corner. The vertical notch edge is 66.96
um long and two ways stacked need 67.2 um, so only ``u_way0`` stands beside the edge, flush with
it, and ``u_way1`` stands below it, reaching 35.4 um under the corner. ``u_way2`` and ``u_way3``
form a second column in MY, so that all four ways face one channel between the columns, and every
way pin lies within 35.0 um of the channel's centre (run ``route-04``). The channel takes the
table pipeline's compare and decision logic. In the placement of run ``route-04`` the placer drew
the pipeline's 694 flops from the channel towards the replay unit, from x = 77 to 143 um, nine in
ten of them east of the channel between x = 96 and 131 um. On the routed design of that run the
decision loop's worst path has 358 ps of slack, and the worst path of the table pipeline, the T1
page increment outside the loop, has 157 ps.

The descriptor queue halves face each other across the scheduler channel in the south leg, and
the tracker is flush with the east edge of the core, its pins facing the scheduler. All three
stand 11.6 um above the south edge of the core, so that the copy-engine output registers can lie
in full rows beneath them, next to their pins.

.. image:: images/fbs_placement.png
   :width: 640
   :alt: Placement of fbs with the registers of each unit

The picture shows the placement that ``signoff-02`` signed off, with the registers of each unit
in a colour of their own and each macro in the colour of its unit. The flat netlist keeps the
unit only in the names of registers and macros, so the other cells are left out, and the notch
is the hatched corner with the lengths of its two edges. ``make doc-pictures`` draws it from the
placed DEF.

Pin channels
~~~~~~~~~~~~

Each 128x64 way has 210 signal pins on its 33.6 um edge, at a pitch of 0.16 um. The loop channel
is 16.21 um wide (x = 81.64 to 97.85 um) and takes the pins of all four ways, 840 in all. The
rows in it are cut 0.54 um from each macro, which leaves 15.12 um of row. That is more than the
14 um below which a row beside a macro gets no tap (the kit's tap distance is 30 um), so the
channel holds taps and logic. The same width serves the fault buffer channel (16.22 um, x = 18.23
to 34.45 um), the scheduler channel (16.21 um, x = 120.14 to 136.35 um) and the tracker's channel
(16.26 um, x = 144.71 to 160.97 um). These positions are those of run ``route-04``.

A 16.2 um channel offers 337 M5 tracks and 253 M7 tracks, less three pairs of M5 supply straps.
The way pins leave on M4, climb to M5 in the channel, and cross the macros on M5 to M7, which the
macros leave free. A soft placement blockage 2.16 um wide lies along the pin edge of every macro.
It keeps the global placer off the strip where the pins climb, and still lets buffers and
legalized cells use it. Without it the first global route of run ``place-01`` was two M6 tracks
short in front of ``u_fb/u_bank3``, and with it the route had no overflow.

Room for the ECO
~~~~~~~~~~~~~~~~

The write-upgrade ECO adds up to 400 cells in the table pipeline and the scheduler. The layout
leaves room for them in the loop channel and in the scheduler channel, each taken between the
macro edges that face it and over the height of its macros. The table gives the rows in each and
what fills them in run ``route-04``, fill cells aside.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - y (um)
     - Rows (um2)
     - Cells placed (um2)
     - Cells routed (um2)
     - Taps (um2)
     - Free after routing (um2)
   * - Loop
     - 81.64 to 97.85
     - 45.36 to 113.52
     - 1,030.6
     - 424.2
     - 439.9
     - 14.7
     - 576.0
   * - Scheduler
     - 120.14 to 136.35
     - 12.96 to 46.56
     - 508.0
     - 175.6
     - 201.7
     - 7.3
     - 299.1

That leaves about 875 um2 free beside the logic that the ECO changes, against some 60 um2 that
it needs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - ``fi_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - West
     - M4, M6
   * - ``ce_*``
     - South
     - M5, M7
   * - ``md_*``
     - Vertical notch edge (x = 107.568 um), y = 94.1 to 137.1 um
     - M4, M6
   * - ``rp_*``
     - Horizontal notch edge (y = 82.08 um), x = 111.6 to 175.3 um
     - M5, M7
   * - ``apb_*``, ``scan_in[7]``, ``scan_out[7]``
     - North edge of the west leg, x = 2.0 to 105.5 um
     - M5, M7

The pins on the two notch edges are drawn by ``flow/pins.tcl``, evenly spaced on alternating
layers, because the pin placer works only on the die's edge. The die edge pins are placed again
after the first global placement, next to the logic that they serve. The extents in the table are
those of run ``route-04``, where the floorplan check finds all 958 pin shapes on their edges and
layers.

Power grid
----------

The eleven SRAMs draw most of the block's power. In the sign-off's workload at the typical corner
the block takes 81.1 mW in ``signoff-02``, of which 71.1 mW is in the SRAMs: their models' own
figures and the 3 mW for each that the specification adds for the IR analysis. A table way then
draws 10.6 mA from each rail through a footprint of 8.36 x 33.6 um. So the grid brings each
SRAM's current straight down from the mesh over its own footprint, and the mesh spreads it from
the bumps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of each rail (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
   * - M5
     - Straps
     - 0.12
     - 5.4
   * - M6
     - Straps
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 10.8
   * - M8
     - Mesh, supply only
     - 2.0
     - 6.48
   * - M9
     - Mesh, supply only, block supply pins
     - 4.0
     - 10.8
   * - M5 over each SRAM
     - Straps that reach the SRAM's M4 supply
     - 0.216
     - 2.16
   * - M6 over each SRAM
     - Straps
     - 0.288
     - 2.16
   * - M7 over each SRAM
     - Straps up to the M8 mesh
     - 0.544
     - 4.32

Each SRAM gets a grid of its own on M5, M6 and M7, drawn from the macro's origin. Over a table way
it puts four M5, sixteen M6 and two M7 straps of each rail, so that the current of the M4 pins
runs at most about 2 um sideways on a thin strap before it meets the next layer up. The M8 straps
are as wide as the kit allows (2.0 um), and the M9 straps 4.0 um, because M9 carries the current
away from each bump. The core straps on M5 and M6 repeat every 5.4 um, so that the rails meet a
strap of their rail every 5.4 um. Vias between M6 and M7 use a cut pitch of 0.078 um and between
M8 and M9 of 0.114 um, because the default arrays break the kit's cut spacing there. The grid
generator respects the notch's obstructions, so no strap enters the notch, and the mesh stops
at the two notch edges.

Against the former grid, the straps take 7%, 13% and 12% more of the M5, M6 and M7 tracks. On
the clock tree's placement of run ``ir-02`` the global route used 15.2% of the tracks, against
14.1% with the former grid, and ended with no overflow.

Supply bumps
~~~~~~~~~~~~

The block is fed from bumps on a square lattice of 43.2 um for each rail, the VSS lattice half a
pitch off the VDD lattice in both directions. The VDD lattice is anchored beside the reflex
corner, with one pad a pad's width west of the vertical notch edge at the height of the
horizontal one, because the four table ways there draw a third of the block's current. A bump
stands on the M9 strap of its rail nearest to its lattice site. The M9 straps of a rail repeat
every 10.8 um, a quarter of the bump pitch, so the bumps keep their pitch. Each bump's 16 um pad
feeds its strap at five points 3.2 um apart. A bump whose pad would reach over the notch or over the
die's edge is left out, which leaves 7 VDD and 10 VSS bumps on the present die (run ``route-04``).

``make sources`` writes these points into the sign-off's table of feed points from the
floorplan's straps and the bump settings, so that they follow the die. The IR stage stops when a
point no longer lies on an M9 strap of its rail, and ``make ir-bad`` shows that on a table whose
points were moved onto the other rail's straps.

Static IR drop
~~~~~~~~~~~~~~

``make ir`` analyses the routed design at the typical corner with the same feed points, in under a
minute. Every net toggles in 5% of the cycles, which gives about the workload's power, and every
SRAM takes 3 mW on top of its model's figure. M8 and M9 take 0.4 ohm a square, as in the
sign-off. On the former grid this analysis read 66.3 mV where the sign-off read 52.9 mV at the
same macro, with the sign-off's own power and feed points, so its figure errs on the safe side.

.. list-table:: Worst static drop, percent of 0.7 V
   :header-rows: 1

   * - Run
     - Grid
     - Analysis
     - VDD
     - VSS
   * - ``ir-01``
     - former
     - sign-off
     - 7.55% (52.9 mV)
     - 8.06% (56.4 mV)
   * - ``ir-02``
     - present
     - flow
     - 0.96% (6.7 mV)
     - 1.17% (8.2 mV)
   * - ``ir-02``
     - present
     - sign-off
     - 0.90% (6.3 mV)
     - 1.15% (8.0 mV)
   * - ``route-04``
     - present, frozen die
     - flow
     - 1.15% (8.1 mV)
     - 1.19% (8.3 mV)
   * - ``signoff-02``
     - present, frozen die
     - sign-off
     - 1.10% (7.7 mV)
     - 1.09% (7.6 mV)

The runs ``ir-01`` and ``ir-02`` were made on the die of 170.10 x 141.75 um and chose the grid.
On the frozen die the worst VSS spot is still the table way beside the reflex corner,
``u_pt.u_way0.u_mem``, in both analyses. On VDD the sign-off finds it at the tracker,
``u_ms.u_trk.u_mem``, about 36 um east of the nearest VDD bump, whose eastern neighbour would
reach over the die's edge and is left out. In run ``ir-02`` the VDD spot was ``u_fb.u_bank0.u_mem``
in the west leg, and there, with the bump lattice anchored at the die's corner instead, the flow
read 1.33% on VDD and 0.95% on VSS, so the grid does not depend on where the lattice falls. The
specification's limit of 2% is this block's alone. The integration notes say that the partition
grid above it has its own budget.

Clocking
--------

``core_clk`` enters on the west edge and ``apb_clk`` on the north edge of the west leg. Both are
ideal through placement. The constraints time the core at 1.0 ns (1.25 ns for the 800 MHz levels
of the sign-off) and the APB side at 10 ns, with
30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets and 10% on the SRAMs,
whose models are typical only. Crossings between the two clocks are bounded to one core period
and have no hold check. During layout ``scan_en`` is left free, so that the shift paths are
repaired with the functional ones. Sign-off holds it at 0 in ``func`` and at 1 in ``shift``. The
trees are described in the document *Clocking*.

Scan
----

After the floorplan every flop is replaced by the scan flop of the same size and Vt, with its
enable on ``scan_en``. After the first global placement the chains are stitched by location.
Chains 0 to 6 take the core clock's 6,664 flops, 952 each in run ``route-04``, and chain 7 takes
the APB clock's 279. A core chain takes one horizontal band of flops, crosses it eastward in the
lower half and returns westward in the upper half, so that both ends lie near the west edge. No
chain ends on a synchronizer flop. The repair step then builds a buffer tree on ``scan_en``. The
ASAP7 scan flop has only an inverted output, so every chain inverts at each stage.

``make check-scan`` traces every chain in the routed DEF, from its scan input through buffers,
inverters and scan flops to its scan output, and writes the order and the inversions on the way.
The simulator then shifts a random pattern through all eight chains at once on the final netlist
with the kit's cell models, and compares every flop and every scan output with the expected value
at every edge once the pattern has reached it. A chain that is open, forks, loops or holds its flops
in another order fails. ``make check-scan-bad`` shows both kinds of failure: a chain record with two
flops exchanged, and a layout in which one flop of chain 3 is skipped.

Spare cells
-----------

The base layout carries spare cells, so that a change after tapeout costs only metal and via masks.
Both revisions carry them, since the write-upgrade ECO starts from the routed base. The mix and the
places are settled from the base alone. The figures below come from the layout of commit
``fb79a7a`` and its spare table.

Each cluster holds the same 18 cells, and a cluster under the APB registers holds two ``apb_clk``
flops more. ``make spare-mix`` derives the logic part from the synthesized netlist: it walks back
from every register of the table loop's units (``u_pt``, ``u_ms``, ``u_rp``) and of the register
unit (``u_cfg``) to the registers in front of it, counts the 9,109 gates found on the way by
function, and takes the nine most used functions in their most used drive. Inverters, buffers and a
hold cell are added for timing repair, and a low tie cell ties every spare input.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
     - Why
   * - ``AO32x1``
     - 2
     - 1,566 gates of the loop and register units, the most used function
   * - ``AND2x2``, ``AND4x1``, ``AND3x1``, ``AO221x1``, ``OA211x2``, ``OR2x2``, ``OAI22x1``, ``AND5x1``
     - 1 each
     - the next eight functions, 549 to 246 gates
   * - ``INVx1``, ``BUFx2``, ``BUFx4``, ``HB1xp67``
     - 2, 1, 1, 1
     - polarity, long wires and hold
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ties the spare inputs low, and gives a new constant 1
   * - ``SDFHx1`` on ``core_clk``
     - 1
     - a register of the core, in every cluster
   * - ``SDFHx1`` on ``apb_clk``
     - 2
     - clusters within 22 um of the middle 80% of the APB flops only

.. image:: images/fbs_spares.png
   :width: 640
   :alt: The 39 spare clusters of the routed base, with the macros and the notch

The clusters stand on a staggered grid, 28 um apart along a line and 22 um between lines, with
every other line shifted by half a pitch. The farthest place from such a grid is the centre of
one of its triangles, sqrt(14\ :sup:`2` + 6.5\ :sup:`2`) = 15.5 um away. A second grid, shifted
by half a pitch both ways, adds clusters over the middle 80% of the loop units' flops and within
11 um of the register unit's, where late changes are most likely. A point that falls in the
notch, on a macro or in a macro's pin channel (8 um in front of its pin edge) moves by up to
11 um to a place with rows all round it, or is dropped. ``flow/spares.tcl`` finds the rows,
macros, blockages and register groups by query after the first global placement, packs each
cluster's cells into free sites of the nearest rows, at most 4.32 um each side of its point, and
fixes them. This gives 39 clusters: 32 on the grid, 5 over the loop and 2 beside the register unit. Eight of
them, six on the grid and both beside the register unit, hold APB flops.

Spare gates have their inputs on the cluster's tie net and their outputs open. They, their tie
nets and, once the tree is built, the spare flops may not be touched by any repair. The spare flops
are created before the chains are stitched, with their data on the tie net, so the stitch takes
them by place like any other scan flop, and the tree builder hangs them on free-running leaves of
their own clock. Their chain hops need hold cells like other hops, and these count as spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spare cells (55 of them flops)
     - 718
   * - Buffers and hold cells on the spare flops' chain hops
     - 80
   * - Share of the 40,332 routed cells
     - 1.98%
   * - Distance from a logic cell to the nearest cluster's centre: median, 95%, largest
     - 8.8 um, 17.4 um, 26.9 um
   * - Logic cells more than 15 um from a cluster (of 39,614)
     - 3,396, 2,824 of them in macro pin channels

The grid meets 15 um in the open L, but the pin channels between facing macros are up to 16 um
wide and 32 um long, and no cluster may stand in them, so their cells lie up to about 27 um from
one. The other 572 cells beyond 15 um lie where a grid point fell on a macro and could not move.

``make spare-table`` writes ``doc/spare_cells.csv`` from the routed DEF: every spare with its
cluster, master, place and clock leaf, and every cell on a spare flop's chain hop. The same script
checks that every spare is fixed, that its inputs are on its tie net and its outputs open, and that
each spare flop is on an ungated leaf with its shift input and output in a chain. ``make
spare-check-bad`` shows it failing on a layout with one fault of each kind, and ``make
eco-spare-check`` proves that the write-upgrade layout holds every spare as the base does.

Compact derivative
------------------

Release 1.4 adds ``fbs_compact``, the metal-only revision's function laid out afresh in a smaller
L. The partition caps its box at 21,376 um2. The flow takes the derivative's own scripts from
``flow/compact/`` where they differ from the base's, namely the outline (``settings.tcl``), the
macro plan (``macros.tcl``), the bump anchor (``sources.tcl``), the spare mix from its own netlist
(``spare_mix.txt``) and the balance of its clock tree (``tree_balance.tcl``, see the clocking
document). The figures below come from run ``compact-01``, the derivative's first layout. Later runs
changed only the clock tree, and their placement is the same, so the macro, pin and placement
figures of ``compact-01`` stand for the derivative that ``signoff-17`` signed off (``compact-05``).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The die is 2,963 sites by 493 rows, 160.002 x 133.11 um or 21,297.9 um2. The notch takes 0.4 W by
0.45 H of the north-east corner, which on the grids is 1,185 sites (63.99 um) by 222 rows
(59.94 um). The core keeps 1.35 um from the die and from the notch, as in the base.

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

By the formula under Utilization above, the derivative's core L is::

    L = (W - 2.7)(H - 2.7) - 0.4 W x 0.45 H = 20,513.8 - 3,835.6 = 16,678.2 um2

Synthesis of run ``compact-01`` gave 31,071 cells, 6,829 of them registers. The floorplan and the
placement of that run hold:

.. list-table::
   :header-rows: 1

   * - Content
     - Floorplan instances
     - Floorplan area (um2)
     - Placed instances
     - Placed area (um2)
   * - SRAM macros
     - 11
     - 5,196.6
     - 11
     - 5,196.6
   * - Scan flops
     - 6,829
     - 2,489.7
     - 6,862
     - 2,506.2
   * - Other cells
     - 24,231
     - 2,559.7
     - 27,714
     - 2,840.1
   * - Taps and end caps
     - 2,728
     - 79.5
     - 2,728
     - 79.5
   * - Total
     - 33,799
     - 10,325.4
     - 37,315
     - 10,622.4

That is 61.9% of the L after the floorplan and 63.7% after placement, which adds the repair
buffers and 458 spare cells (33 of them flops). The floorplan check measures 63.7% on the
placement of run ``compact-01`` and accepts the derivative's target of 65% within 4 points. The
base keeps its 52%.

Why the base's arrangement does not fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both legs of the L are too narrow for the base's macro rules. The west leg is 96.0 um wide, and
its core 93.3 um. In the base it holds, from west to east, the fault buffer's two columns with
their channel (49.6 um), the sort array (22.1 um in run ``route-04``) and the four ways with the
loop channel between them (32.9 um). On this die the macros and channels alone take 82.6 um, which
leaves 10.8 um for the sort array, too little for rows with taps.

The south leg under the notch is 63.99 um wide, from the reflex corner to the core's east edge.
The base's scheduler row of tracker, channel, queue half, channel and queue half needs
16.72 + 16.2 + 8.36 + 16.2 + 8.36 = 65.8 um. With the tracker flush with the core's east edge, the
queue's west half starts at x = 92.77 um, 1.9 um west of the reflex corner. The base's rules put
the first way column flush with the vertical notch edge (x = 86.24 to 94.60 um on this die) and
``u_way1`` below the corner's height, so the queue's west half would overlap ``u_way1``.

Macro plan
~~~~~~~~~~

We arrange the macros along the data flow instead. Faults enter on the west edge and are written
into the fault buffer, whose head entry loads the sort array's key. The sorted batch goes to the
table ways at the reflex corner, and the scheduler in the south leg drives the copy engines on the
south edge. ``flow/compact/macros.tcl`` places:

* the fault buffer's four banks in the north-west, in two columns that face one shared channel,
  the first column flush with the core's west edge and both stacked down from the core's north
  edge,
* the sort array in the south-west below them, with no macro of its own,
* the way cluster at the reflex corner as in the base, its east column flush with the vertical
  notch edge, but lifted so that ``u_way1`` stands one stack gap (0.54 um, rounded up to the
  2.16 um grid) above the descriptor queue,
* the scheduler row as in the base, the tracker flush with the core's east edge and the queue
  halves one and two channels west of it, all 11.6 um above the core's south edge.

Orientations, grids, the 0.54 um stack gap, the 16.2 um channel, the move by whole sites off the
M5 tracks and the 2.16 um soft blockage along every pin edge follow the base's rules. In run
``compact-01`` the M5 tracks moved the first fault buffer column by three sites (0.16 um), the
second by five (0.27 um) and the ways' east column by one (0.05 um). The origins are those of run
``compact-01``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
     - Pins face
   * - ``u_fb/u_bank0``, ``u_bank1``
     - ``fakeram_256x64``
     - 1.51, 88.56 and 1.51, 45.36
     - MY
     - the fault buffer channel
   * - ``u_fb/u_bank2``, ``u_bank3``
     - ``fakeram_256x64``
     - 34.72, 88.56 and 34.72, 45.36
     - R0
     - the fault buffer channel
   * - ``u_pt/u_way2``, ``u_way3``
     - ``fakeregfile_128x64``
     - 61.67, 82.08 and 61.67, 47.52
     - MY
     - the loop channel
   * - ``u_pt/u_way0``, ``u_way1``
     - ``fakeregfile_128x64``
     - 86.24, 82.08 and 86.24, 47.52
     - R0
     - the loop channel
   * - ``u_ms/u_dq_lo``
     - ``fakeregfile_128x64``
     - 92.77, 12.96
     - MY
     - the scheduler channel
   * - ``u_ms/u_dq_hi``
     - ``fakeregfile_128x64``
     - 117.34, 12.96
     - R0
     - the scheduler channel
   * - ``u_ms/u_trk``
     - ``fakeram_256x64``
     - 141.91, 12.96
     - R0
     - the tracker channel

The fault buffer banks reach from y = 45.36 to 130.56 um. ``u_way0`` stands beside the vertical
notch edge from y = 82.08 to 115.68 um, and ``u_way1`` reaches 24.3 um below the corner, its foot
0.96 um above the queue's west half. The decision loop runs in the loop channel between the two
way columns (x = 70.03 to 86.24 um), which all four ways face, as in the base.

Placement of the sort array and the table pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the placement of run ``compact-01`` nine in ten of the sort array's 2,627 flops lie between
x = 6 and 93 um, and nine in ten between y = 2 and 56 um. The array thus fills the south-west below
the fault buffer and the ways and reaches east to the queue's west half. Its 40 entries of 63 bits
account for 2,520 of these flops.

The key register (``u_sd.load_key``, 44 flops) is loaded from the fault buffer's head entry and
compared with every entry. The placer put it at the south end of the fault buffer channel. Nine in
ten of its flops lie between x = 25 and 53 um and between y = 26 and 55 um, 32 of them within the
channel's x range and 17 inside the channel itself. Their median position is x = 31.0, y = 44.7 um,
against x = 53.2, y = 22.8 um for the entry flops. The broadcast to the entries runs through 485
buffers and inverters, nine in ten of them between x = 26 and 77 um and y = 16 and 51 um, to 8,638
cell inputs.

Nine in ten of the table pipeline's 697 flops lie between x = 75 and 124 um, and nine in ten
between y = 18 and 98 um. 230 of them stand in the loop channel and the other 467 east of the way
cluster, under the horizontal notch edge, towards the replay unit, whose 363 flops have their
median at x = 129, y = 65 um.

Pin channels of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its signal pins on one edge, on M4. The 256x64 RAM has 139 of them on its 42.0 um
edge and the 128x64 register file 210 on its 33.6 um edge, as their LEF views give them. A pin's net
climbs to M5 in the channel and runs along it on M5 or M7. At the most crowded height of a channel
every pin of the edges that face each other there may need a vertical track of its own, and each
micron of width gives 20.8 M5 tracks (0.048 um pitch) and 15.6 M7 tracks (0.064 um pitch). The
free tracks in the table are counted between the macro edges at the channel's mid-height in the
floorplan of run ``compact-01``, less the tracks within spacing of a core supply strap. The straps
take 16 or 24 M5 tracks and 20 M7 tracks in each channel.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - Edges facing it
     - Pins
     - Pins at one height
     - Width for them on M5, on M5 and M7 (um)
     - Free M5 and M7 tracks
   * - Fault buffer
     - 18.23 to 34.72
     - 4 RAM, 2 at each height
     - 556
     - 278
     - 13.3, 7.6
     - 327 and 238
   * - Loop
     - 70.03 to 86.24
     - 4 way, 2 at each height
     - 840
     - 420
     - 20.2, 11.5
     - 314 and 232
   * - Scheduler
     - 101.13 to 117.34
     - 2 queue
     - 420
     - 420
     - 20.2, 11.5
     - 314 and 232
   * - Tracker
     - 125.70 to 141.91
     - 1 RAM
     - 139
     - 139
     - 6.7, 3.8
     - 321 and 232

On M5 and M7 together the pins ask for 3.8 to 11.5 um, so the width is set by the rows. Every
channel holds logic, and a row under 14 um long beside a macro gets no tap. Every channel keeps
the base's 16.2 um, which leaves 15.12 um of row after the 0.54 um cut at each macro. The fault
buffer channel is 16.49 um wide with 15.39 um of row, because its second column moved five sites
off the M5 tracks. The busiest channels, loop and scheduler, need 420 of their 546 free tracks at
the worst height.

Between the fault buffer's second column and the way cluster lies a strip 10.23 um wide
(x = 51.44 to 61.67 um). Both sides turn their backs to it, so it carries no pins. Its rows would be
9.15 um long and get no taps, so the strip has no rows from y = 47.25 to 116.10 um. That is
704 um2, or 4.2% of the L, which the floorplan check still counts in the L (run ``compact-01``).

Power grid and supply bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative uses the base's grid with its widths and pitches unchanged. In the floorplan of run
``compact-01`` the M9 straps of each rail repeat every 10.8 um (VDD from x = 4.35 um, VSS from
x = 9.75 um) and run from the core's south edge to its north edge, or east of the reflex corner
up to y = 72.17 um, below the notch.

The bumps keep the base's lattice of 43.2 um for each rail and the 16 um pad, and each bump feeds
its M9 strap at five points 3.2 um apart. The base's anchor would lose a row on this die. With the
VDD lattice at the height of the horizontal notch edge (y = 73.17 um), the VSS rows would fall at
y = 8.37, 51.57 and 94.77 um. The lowest row's pads would start at y = 0.37 um, under the core's
edge where the M9 straps begin, so its four VSS bumps would be left out and 6 VSS bumps would
remain.

``flow/compact/sources.tcl`` therefore centres the rows of the two lattices, half a pitch (21.6 um)
apart, between the core's south and north edges, so that every row's pad lies on the straps. A pad
centre may range from y = 9.35 to 123.76 um, which holds six rows with 3.2 um to spare at each
end. The VDD lattice keeps the base's column one pad's width west of the vertical notch edge, on
the strap at x = 79.95 um over the loop channel between the table ways. ``make compact-sources``
writes the points into the derivative's table of feed points from the floorplan. For run
``compact-01`` it gives 35 VDD and 50 VSS points, five for each bump:

.. list-table::
   :header-rows: 1

   * - Rail
     - Row (y, um)
     - Bumps at x (um)
     - Bumps
   * - VSS
     - 12.555
     - 20.55, 63.75, 106.95, 150.15
     - 4
   * - VDD
     - 34.155
     - 36.75, 79.95, 123.15
     - 3
   * - VSS
     - 55.755
     - 20.55, 63.75, 106.95, 150.15
     - 4
   * - VDD
     - 77.355
     - 36.75, 79.95
     - 2
   * - VSS
     - 98.955
     - 20.55, 63.75
     - 2
   * - VDD
     - 120.555
     - 36.75, 79.95
     - 2

That makes 7 VDD and 10 VSS bumps. In the upper three rows the lattice sites east of the way
cluster fall over the notch, where no M9 strap runs, and are left out. The partial sign-off of run
``compact-01`` did not run the IR stage, so this section gives no IR drop for the derivative.

Wide-memory derivative
----------------------

Release 1.5 adds ``fbs_wide``, which is ``fbs_compact`` with the fault buffer's four 256x64 banks
replaced by one ``fakeram7_256x256`` macro. A parent takes it in place of ``fbs_compact``, so the
outline, the pins and their layers stay as they are, and only the inside is laid out again. The
macro is 33.25 x 84.0 um. Its 523 signal pins lie on M4 along one long side at a pitch of
0.144 um, the read data from 0.05 to 36.8 um along the edge, the write data from 39.7 to 76.5 um
and the address and control pins from 79.4 to 83.7 um. The other three sides carry no pins. The
figures below come from run ``wide-01``, the derivative's first layout, from placement through
routing.

Scripts of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow looks for each script in ``flow/wide/``, then in ``flow/compact/``, then among the base's
scripts (``FLOW_VARIANT="wide compact"``). The derivative thus takes what it shares with
``fbs_compact`` from there and not from the base:

.. list-table::
   :header-rows: 1

   * - Script
     - Taken from
     - Content
   * - ``settings.tcl``
     - ``flow/wide/``
     - ``fbs_compact``'s settings, read first, then the utilization target of 64% and the spare
       keep-outs in the pin channels
   * - ``macros.tcl``
     - ``flow/wide/``
     - The macro plan below
   * - ``pins.tcl``, ``edge_pins.tcl``
     - ``flow/wide/``
     - Every pin fixed where ``fbs_compact``'s final layout has it, and no second pin placement
   * - ``spare_mix.txt``
     - ``flow/wide/``
     - The spare mix from the derivative's own netlist
   * - ``sources.tcl``
     - ``flow/compact/``
     - The bump lattice centred on the core
   * - ``tree_balance.tcl``
     - ``flow/compact/``
     - The balance step of the clock tree (see the clocking document)
   * - All other scripts
     - ``flow/``
     -

The SRAM masters are one setting, ``SRAM_MASTERS``, which for this derivative names
``fakeram7_256x256`` beside the base's two masters. The library read step, the SRAM grid, the
SRAMs' derate in the constraints, synthesis, the equivalence check's black boxes and the GDS
merge all take their list of masters from it. ``MACRO_COUNT`` tells the floorplan check to expect
eight macros. When the settings give a balance target and no ``tree_balance.tcl`` is found, the
tree stage stops, so a missing script cannot leave the tree unbalanced without notice. With these
changes the final DEFs of the base, the ECO, the metal-only revision and ``fbs_compact`` are still
equal byte for byte to those of release 1.4.

Outline and pins
~~~~~~~~~~~~~~~~

The die, the notch and the core are those of ``fbs_compact``: 160.002 x 133.11 um, a notch of
63.99 x 59.94 um and the core's reflex corner at x = 94.662, y = 71.82 um. The pins are not
placed again. ``make wide-pin-table`` writes the name, layer and shape of each of the 958 signal
pins of ``fbs_compact``'s final layout into ``flow/wide/pins.txt``, and the floorplan creates
every pin from that table and fixes it. The base and ``fbs_compact`` place their die edge pins a
second time after the first global placement, next to the logic that they serve. That would move
pins off ``fbs_compact``'s places and change the abstract, so the derivative leaves the step out.

The floorplan check has an item for this, ``pin_reference``, which compares every pin's layer and
shape with the table and fails on any pin that differs, is missing or is not in the table. On the
placement of run ``wide-01`` all 958 pins are equal to it. ``make wide-pin-table-check`` extracts
the table again from ``fbs_compact``'s final layout and compares the two, and the hand-off
compares the two abstracts (see the integration notes).

Macro plan
~~~~~~~~~~

The scheduler row and the way cluster stand where they stand in ``fbs_compact``, placed by the
same rules. Only the west leg is arranged anew.

We followed a fault's way through the buffer. Faults enter at the ``fi_*`` pins on the west edge
and reach the ingress logic, and the fault buffer gathers four of them in its write line register.
A full line goes into the macro through its write data pins in one cycle. A read returns a whole
line through the read data pins into the read line register, and the head fault loads the key of
the sort array, which fills the south-west. So the macro stands in the north-west corner, flush
with the core's west edge and 0.24 um below its north edge (its foot on the 2.16 um grid), in MY,
with its pins facing east into one channel. That channel holds the ingress logic, both line
registers and the escapes of all 523 pins. Along the pin edge the read data pins come lowest,
nearest the sort array, the write data pins above them and the address and control pins at the
top.

No pin edge faces a die edge or another macro. In R0 the pins would face the west edge 1.35 um
away, with the ingress pins in front of them and no room for the line registers. To the east the
channel ends at the back of the west way column, whose pins face the loop channel, so the channel
carries the wide macro's pins alone. A pin edge facing it would put its own pins on the same
vertical tracks.

The macro's bare west side faces 270 of the 281 west edge pins, the ones between
y = 47.52 and 131.52 um. Their nets reach the ingress logic in the channel over the macro on M6,
or round its south end. The macro blocks M1 to M4, and over it the SRAM grid's straps take part
of M5 to M7 (M5 and M6 every 2.16 um and M7 every 4.32 um for each rail). We counted about 840 of
the 1,312 M6 tracks across the macro's 84 um height as clear of those straps, for 281 nets. The
routed count is in the track use table below.

``flow/wide/macros.tcl`` places the macros as follows. The wide macro needed no move off the M5
tracks, and the other origins equal ``fbs_compact``'s. The origins are those of run ``wide-01``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (um)
     - Orientation
     - Pins face
   * - ``u_fb/u_ram``
     - ``fakeram7_256x256``
     - 1.35, 47.52
     - MY
     - the fault buffer channel
   * - ``u_pt/u_way2``, ``u_way3``
     - ``fakeregfile_128x64``
     - 61.67, 82.08 and 61.67, 47.52
     - MY
     - the loop channel
   * - ``u_pt/u_way0``, ``u_way1``
     - ``fakeregfile_128x64``
     - 86.24, 82.08 and 86.24, 47.52
     - R0
     - the loop channel
   * - ``u_ms/u_dq_lo``
     - ``fakeregfile_128x64``
     - 92.77, 12.96
     - MY
     - the scheduler channel
   * - ``u_ms/u_dq_hi``
     - ``fakeregfile_128x64``
     - 117.34, 12.96
     - R0
     - the scheduler channel
   * - ``u_ms/u_trk``
     - ``fakeram_256x64``
     - 141.91, 12.96
     - R0
     - the tracker channel

The macro reaches from y = 47.52 to 131.52 um. Its read data pins lie between y = 47.6 and
84.3 um, the write data pins between 87.3 and 124.0 um and the address and control pins between
127.0 and 131.3 um. In the placement of run ``wide-01`` the placer kept 534 of the ingress unit's
539 flops and all 502 of the fault buffer's in the channel. Nine in ten of the write line's 256
flops lie between y = 84 and 114 um, in front of the write pins. The read line's 200 flops lie
beside them, nine in ten between y = 81 and 110 um, at the upper end of the read pins. Nine in ten
of the sort array's 2,520 entry flops lie between x = 6 and 84 um and between y = 3 and 74 um,
below the macro and the ways. 41 of the 44 flops of the sort key stand in the channel, with their
median at x = 51.2, y = 78.2 um. The placement met setup at 1.0 ns with 107.6 ps to spare, where
``fbs_compact``'s plan had 80.2 ps in run ``compact-01``.

Fault buffer channel
~~~~~~~~~~~~~~~~~~~~

The channel runs from the macro's pin edge at x = 34.60 um to the back of the west way column at
x = 61.67 um, 27.07 um wide. As in ``fbs_compact``, a pin's net climbs from M4 to M5 in front of
the pin edge and runs along the channel on M5 or M7. All 523 pins lie on one edge that spans the
channel's height, so at one height every one of them may need a vertical track. We sized the
channel so that the pins fill its free tracks no more than the busiest channels of
``fbs_compact`` are filled at their worst height (420 of 546 tracks, 0.77), and added the 44
tracks that the core straps take in a 16.2 um channel (24 on M5, 20 on M7). With 20.8 M5 and
15.6 M7 tracks to the micron::

    width = (523 / 0.77 + 44) / 36.4 = (679 + 44) / 36.4 = 19.9 um

The macro script stops when the channel comes out under 20 um. The channel gets 27.07 um, the
room that is left between the macro flush with the core's west edge and the way cluster in its
place from ``fbs_compact``. At its mid-height the channel has 536 free M5 tracks and 367 free M7 tracks,
903 in all, against the 679 that the budget asks for. The other channels stand where they stand
in ``fbs_compact``, with the same macros facing them, so the table repeats their figures from Pin
channels of the derivative above.

.. list-table::
   :header-rows: 1

   * - Channel
     - x (um)
     - Edges facing it
     - Pins
     - Pins at one height
     - Width for them on M5, on M5 and M7 (um)
     - Free M5 and M7 tracks
   * - Fault buffer
     - 34.60 to 61.67
     - 1 wide RAM
     - 523
     - 523
     - 25.1, 14.4
     - 536 and 367
   * - Loop
     - 70.03 to 86.24
     - 4 way, 2 at each height
     - 840
     - 420
     - 20.2, 11.5
     - 314 and 232
   * - Scheduler
     - 101.13 to 117.34
     - 2 queue
     - 420
     - 420
     - 20.2, 11.5
     - 314 and 232
   * - Tracker
     - 125.70 to 141.91
     - 1 RAM
     - 139
     - 139
     - 6.7, 3.8
     - 321 and 232

The free tracks of the fault buffer channel are counted as the track map below counts them, at
y = 89.52 um.

Rows and utilization
~~~~~~~~~~~~~~~~~~~~

The channel's rows run from x = 35.15 to 61.13 um. At 25.97 um they are well over the 14 um below
which a row beside a macro gets no tap, so they hold taps and logic. ``fbs_compact``'s rowless
strip, 10.23 um wide between its second bank column and the way cluster (704 um2), is now part of
the channel and holds rows.

The die is ``fbs_compact``'s, so the L is the same 16,678.2 um2 by the formula under Utilization
above. Synthesis gave 31,011 cells, 6,829 of them registers, against 31,071 for ``fbs_compact``.
The floorplan and the placement of run ``wide-01`` hold:

.. list-table::
   :header-rows: 1

   * - Content
     - Floorplan instances
     - Floorplan area (um2)
     - Placed instances
     - Placed area (um2)
   * - SRAM macros
     - 8
     - 5,180.6
     - 8
     - 5,180.6
   * - Scan flops
     - 6,829
     - 2,490.2
     - 6,878
     - 2,511.2
   * - Other cells
     - 24,174
     - 2,555.8
     - 28,058
     - 2,857.6
   * - Taps and end caps
     - 2,761
     - 80.5
     - 2,761
     - 80.5
   * - Total
     - 33,772
     - 10,307.2
     - 37,705
     - 10,629.9

The wide macro takes 2,793 um2 where the four banks took 2,809 um2. That is 61.8% of the L after
the floorplan and 63.7% after placement, which adds the repair buffers and 610 spare cells (49 of
them flops). The floorplan check measures 63.7% on the placement and accepts the derivative's
target of 64% within 4 points. It also finds the eight macros in R0 or MY, and SLVT cells make up
6.5% of the placed cells.

Power grid and supply bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative uses ``fbs_compact``'s grid. The SRAM grid covers the wide macro because
``SRAM_MASTERS`` names it, with straps of each rail every 2.16 um on M5 and M6 and every 4.32 um
on M7 up to the M8 mesh. The grid generator reports no via between M7 and M8 at three places on
VSS along the top of the wide macro (x = 4.2 to 26.3 um, y = 131.69 to 131.71 um), where the ends
of the macro's M7 straps overlap an M8 strap by 0.018 um, too little for a via. It reports the
same at four places on VDD along the top of the lower ways (y = 81.11 um), as in ``fbs_compact``.
The floorplan, placement and routing logs find every shape of both nets connected.

For the IR analysis the sign-off adds 12 mW for the wide macro, the four banks' 3 mW each on the
same area. That current now enters through the straps of one macro. This section gives no IR
drop for the derivative. It comes from the sign-off of the derivative's levels.

The bumps follow from ``fbs_compact``'s bump script through the chain of variant folders. On the
same die it gives the same six lattice rows, 7 VDD and 10 VSS bumps with 35 and 50 feed points,
and the derivative's table of feed points holds the same points as ``fbs_compact``'s.

Spare cells
~~~~~~~~~~~

The base and ``fbs_compact`` keep every cluster 8 um from any macro's pin edge, which keeps the
clusters out of the 16.2 um channels. In ``fbs_compact`` that left 21% of the logic cells more
than 15 um from a cluster, most of them in the pin channels. The derivative lets clusters stand in
the channels, 3 um from the pin edge of a 256x64 or 128x64 macro and 8 um from the wide macro's,
whose channel carries the line registers and the escapes of all its pins (``spare_channel`` and
``spare_channel_of`` in the settings). For this derivative the spare check also fails when more
than 10% of the logic cells lie over 15 um from a cluster (``spare_reach_limit``). The mix comes
from the derivative's netlist, where 8,994 gates feed the registers of the loop and register
units, and it differs from ``fbs_compact``'s in one function (``AO21x1`` in place of
``AND5x1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 33, 13 of them in pin channels: 6 in the fault buffer channel, 2 in the loop channel, 3 in
       the scheduler channel and 2 in the tracker's
   * - Spare cells (49 of them flops)
     - 610
   * - Buffers and hold cells on the spare flops' chain hops
     - 70
   * - Share of the 39,281 routed cells
     - 1.73%
   * - Distance from a logic cell to the nearest cluster's centre: median, 95%, largest
     - 8.2 um, 14.3 um, 20.5 um
   * - Logic cells more than 15 um from a cluster
     - 1,176 (3.0%), 333 of them in the keep-out in front of a pin edge

The cells of the clusters in the fault buffer channel start 8.3 um from the macro's pin edge. The
reach of 3.0% compares with 21% in ``fbs_compact`` and 8.6% in the base.

Track use
~~~~~~~~~

``make wide-track-map`` counts the tracks that the routed signals take. It cuts each tile of
2.16 um through its middle, across the layer's direction. A signal segment that crosses the cut
takes one track, a supply strap takes every track within half a pitch of its edges, and use is
the share of the free tracks. Along the fault buffer channel it counts M5 and M7 at cuts 2.16 um
apart, and across the macro M6. On the routed layout of run ``wide-01``:

.. list-table::
   :header-rows: 1

   * - Where
     - Layers
     - Cuts
     - Free tracks
     - Taken, mean
     - Taken at the worst cut
   * - Fault buffer channel, x = 34.60 to 61.67 um
     - M5 and M7
     - 39
     - 902
     - 212
     - 320 of 903 (35%) at y = 74.52 um
   * - The same cut, M5 alone
     - M5
     - 1
     - 536
     -
     - 231 (43%)
   * - The same cut, M7 alone
     - M7
     - 1
     - 367
     -
     - 89 (24%)
   * - Across the macro, y = 47.52 to 131.52 um
     - M6
     - 15
     - 884
     - 249
     - 259 (29%) at x = 32.67 um
   * - Whole block, busiest layer per tile
     - M4 to M7
     - 74 x 61 tiles
     -
     -
     - 82%, on M5 in the loop channel in front of ``u_way1`` (x = 84.2 to 86.4 um,
       y = 64.8 to 67.0 um)

The worst cut of the fault buffer channel lies in front of the read data pins. The channel
uses about a third of its tracks where the budget allowed 77%, and 884 M6 tracks are free across
the macro where we had counted about 840. The global route of run ``wide-01`` had no overflow, and
the detailed route ended with no violation. ``make wide-track-map-bad`` shows the map stopping on
the floorplan's DEF, which has no routed signals.
