Clocking
========

``fbs`` has two clocks, ``core_clk`` and ``apb_clk`` at 10 ns, which are asynchronous to each
other. ``core_clk`` runs at 1.0 ns in the layout and at the 1 GHz speed grade, and the same layout
is signed off at 1.25 ns for 800 MHz. Each is built as its own tree by ``flow/cts.tcl`` after placement. The figures below
come from run ``route-04`` (see the run records), the layout of the frozen RTL, and from its
sign-off ``signoff-02``, unless another run is named.

Trees
-----

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - Sinks
     - Root cell
     - Built latency at SS
     - Built skew at SS
   * - ``core_clk``
     - ``core_clk``, west edge
     - 6,664 scan flops, 18 register clock gates, 17 SRAM clock gates on eleven SRAMs
     - ``BUFx16f``
     - 222.2 to 235.8 ps
     - 13.5 ps
   * - ``apb_clk``
     - ``apb_clk``, north edge of the west leg
     - 279 scan flops
     - ``BUFx16f``
     - 122.3 to 127.9 ps
     - 5.6 ps

Both trees use LVT buffers only (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, ``BUFx16f``),
so that the clock network does not change with the Vt mix of the logic. The tree builder put 379
buffers into the two trees, 363 for ``core_clk`` and 16 for ``apb_clk``, and a leaf buffer drives
at most 20 registers. The leaves are built for a slew of 60 ps at the register clock pins, and on
the built tree the builder reports at most 58.3 ps for ``core_clk`` and 51.3 ps for ``apb_clk``
at the slow corner. On the routed design the sign-off measured 37.3 ps at the typical corner,
against the 60 ps that the specification allows. The tree builder is given a skew limit of 50 ps,
and it balanced ``core_clk`` to 13.5 ps on estimated wires. On the routed design the sign-off
measured a mean arrival of 212.6 ps for ``core_clk`` and 115.0 ps for ``apb_clk`` at the slow
corner, and a clock skew of 26.7 ps.

The clock wires are estimated as M5 wires, which have 19 ohm/um against the platform's default of
51 ohm/um, and they are routed on M4 to M7. The upper half of each tree's levels gets the
router's non-default rule for clock nets (double spacing).

Clock gates
-----------

Release 1.1 gates the clock wherever a group of registers or an SRAM port is idle for most of
the workload (the plan's power section gives the reasons and the savings). Every gate is the
kit's integrated clock gate behind ``fbs_clock_gate``, with ``scan_en`` on its test enable, so
every gate is open in scan shift.

.. list-table::
   :header-rows: 1

   * - Gates
     - Instances
     - Cell
     - Drives
   * - Sort array
     - ``u_sd.u_clock_gate``
     - as sized by repair
     - 2,480 flops
   * - Fault-ingress entries
     - ``u_fi.g_stream[*].g_entry[*].u_clock_gate``, 8
     - as sized by repair
     - 64 flops each
   * - Fault-buffer write slots and read line
     - ``u_fb.g_write_slot[*].u_clock_gate``, 4, and ``u_fb.u_read_line_clock_gate``
     - as sized by repair
     - 64 flops each, and 200 flops
   * - Descriptor registers
     - ``u_ms.g_descriptor[*].u_clock_gate``, 4
     - as sized by repair
     - 128 flops each
   * - SRAM clock pins
     - ``*.u_clock_gate``, ``*.u_read_clock_gate``, ``*.u_write_clock_gate`` in the eleven SRAM
       wrappers, 17
     - ``ICGx8DC``
     - one macro clock pin each

The register gates stay on the tree. The tree builder hangs each one near the top of the tree
and balances the branch behind it against the free registers, so the gated registers have the
same latency as the rest, and each gate's enable has less time than a register-to-register
path: at the slow corner the sort array's gate is clocked at 86.8 ps and the other register
gates at about 138 to 176 ps, against 220.6 to 240.5 ps at the registers. Their setup checks
are timed like any other path and close with the rest.

SRAM clock pins
---------------

The tree builder would put the eleven SRAMs and their gates on a branch of their own and clock
them well ahead of the registers that write and read them. We therefore take the SRAM gates'
clock pins off the clock net before the tree is built, and place each gate beside the macro
clock pin that it drives. Afterwards the gates of each SRAM get a buffer of their own
(``clkbuf_sram_*``, a ``BUFx4``) beside them, fed from the net that feeds the nearest register
leaf, so the gates are clocked inside the registers' span and the feed net takes no long spur.
A macro clock pin and its wire load about 30 fF. An ``ICGx2`` drove that in about 85 ps at the
slow corner, which left the SRAMs 76 ps after their registers (run ``power-03``), so the gates
are ``ICGx8DC``, which take about 33 ps.

``make clock-arrivals`` reports the rising-edge arrival at every sink kind on the routed design,
late arrivals with the 5% derate. On the layout of ``signoff-09`` it gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers of ``core_clk``
     - SRAM gates' clock pins
     - SRAM clock pins
     - Registers of ``apb_clk``
   * - SS
     - 220.6 to 240.5 ps (mean 232.3)
     - 217.7 to 235.8 ps
     - 255.1 to 275.6 ps (mean 270.2)
     - 93.7 to 97.2 ps
   * - TT
     - 164.8 to 181.2 ps (mean 172.4)
     -
     - 187.9 to 204.7 ps (mean 199.8)
     - 69.0 to 72.4 ps
   * - FF
     - 132.5 to 148.6 ps (mean 139.4)
     -
     - 150.1 to 165.2 ps (mean 160.5)
     - 54.9 to 58.5 ps

So the SRAMs are clocked about 38 ps after the mean of the registers at the slow corner and 21 ps
at the fast one. That helps setup into the SRAMs and costs hold: every SRAM input needs the
macro's 50 ps of hold plus that skew, which the hold repair provides with delay cells. The
release 1.0.1 tree clocked the SRAMs from a ``BUFx12f`` alone, inside the registers' span.

Port registers
--------------

Every port is registered, and the port budgets count from the mean clock arrival at the
registers (the constraints take it from a procedure of the sign-off). After the tree is built, the
flow sets ``clock_tree_built`` and reads the constraints again, so that repair and routing time
the ports against the built tree. The registers on port paths must lie within 5% of the period
(62.5 ps for ``core_clk``) of the mean arrival at every corner. The bounded skew of the tree keeps
them there without a tree of their own. The sign-off measured the 1,139 port registers of
``core_clk`` within 10.5 ps of the mean at the slow corner, and the 90 of ``apb_clk`` within
4.0 ps.

Repair and hold
---------------

After the tree, setup and hold are repaired with both corners loaded: the slow corner (SS
libraries) and the fast corner (FF libraries), the SRAMs' typical view serving both under its 10%
derate. Setup is repaired with 70 ps in hand for the routes to come, hold with 10 ps, and setup
again after hold, because the hold buffers in front of the SRAM inputs lie on the table
pipeline's write paths. On the routed design the repair works on extracted wires with 20 ps of
setup and 5 ps of hold in hand. Hold uses 8 ps of uncertainty and the 5% derates on cells and
wires at both corners. The delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair alone.

.. list-table:: Hold repair in run ``route-04``
   :header-rows: 1

   * - Step
     - Hold buffers added
   * - After the tree
     - 1,062
   * - On global routes
     - 732
   * - On extracted wires
     - none

On the extracted wires of run ``route-04`` the design kept 127.8 ps of setup slack and 9.4 ps of
hold slack, above the 5 ps in hand, and the repair there added no hold buffer.

Scan shift
----------

In the shift mode both clocks run at 10 ns through the same ports and every clock gate is open by
its test enable, so every scan flop shifts on every edge and every SRAM port is clocked. The shift simulation that checks the
chains is described with the floorplan's scan section.

Compact derivative
------------------

The compact derivative keeps the base's trees, clock gates and SRAM gate feeds. Its SRAM clock gates
are fed from one level above the nearest register leaf, as in the base. Its clock skew figure at the
sign-off, the spread of the core registers' arrivals at the worst corner, must be at most 20 ps, where
the base's is 37.9 ps (``signoff-14``).

On the derivative's first layout (``compact-01``) the tree builder reported 12.7 ps by its own
estimate, and the sign-off read 20.7 ps at SS. The builder's estimate does not see the offsets between
whole branches that the routed tree shows, and a tighter bound made its own figure worse (14.7 ps at a
bound of 8 ps, ``compact-02``). So the builder keeps the base's bound of 50 ps, and the derivative adds a
balance step after the SRAM gates are hung on the tree (``flow/compact/tree_balance.tcl``). It times every
core register's clock pin at the slow corner on the placement's wire estimate, with the clock wires taken
as M5 wires, and resizes the driver of each leaf whose mean lies more than a quarter of the target from
the mean of all core registers. Each such leaf tries every LVT buffer from ``BUFx3`` to ``BUFx16f`` and
keeps the one that brings it nearest the mean without widening the spread. A buffer's delay into a leaf
of 20 registers does not follow its drive strength. For the latest leaf of ``compact-01``'s tree the fast
``BUFx6f`` came 16.8 ps ahead of the ``BUFx4`` that the builder had chosen, and the larger ``BUFx8`` only
11.5 ps.

A register clock gate heads a branch of its own, with the builder's leaf buffers under it, and the
builder hangs the gate on one of its leaf nets, so that the gated registers sit two levels below a
leaf driver where the free registers sit one. On the mended RTL's first compact layout
(``mend-01``), read after its repairs, three ingress entries' gates and the first descriptor
slot's gate came out 12.7 to 14.4 ps after the mean of all core registers; resizing leaves could
not move those branches, and the step ended at 23.9 ps (``mend-02``). The step therefore
also treats each gate as a driver of every register below it: it tries the gate sizes of both
threshold voltages, and it tries lifting the gate one level, onto the net that feeds its present
driver, straight or through a buffer of its own of each leaf size. A level of the tree is about
30 ps at the slow corner, so a straight lift overshoots (the three ingress gates came out 18 ps
early); the buffer of its own lands the branch within a few picoseconds of the mean. Gates are
tried once their branch lies more than 1 ps from the mean, leaves outside a quarter of the target
as before. A buffer left driving nothing would be removed; none was.

The step is only as good as the estimate it reads. Register by register, the estimate after the tree
tracked the sign-off's arrivals with a correlation of 0.943 and one sigma of 1.41 ps (``compact-03``).
It knows no non-default rule, though, which the builder gives to the upper half of the tree's levels,
and its spread missed the sign-off's by 3.4 ps (17.8 against 21.2 ps). The derivative's tree therefore
keeps the default rule on every net (``-apply_ndr none``). With that, the sign-off read 18.8 ps at SS where the estimate read 17.9 ps
(``compact-04``).

The target of the step follows from the 20 ps and from what the estimate misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Allowance
     - From
   * - Sign-off's clock skew figure, worst corner
     - 20.0 ps
     - the derivative's targets
   * - Estimate against the sign-off at SS
     - 1.0 ps
     - ``compact-04`` (17.9 against 18.8 ps)
   * - Worst corner against SS (FF or TT)
     - 2.5 ps
     - ``compact-05`` (FF 16.7 against SS 14.2 ps)
   * - Margin
     - 0.5 ps
     -
   * - Target of the balance step at the flow's estimate
     - 16.0 ps
     - ``tree_balance_target`` in ``flow/compact/settings.tcl``

On the derivative's layout of release 1.4 (``compact-05``) the step took the estimate from 22.5 to
15.9 ps, resizing 51 of 342 core leaves, and the sign-off read 14.2 ps at SS, 14.9 ps at TT and 16.7 ps
at FF. On the present layout (``mend-02``) the step reads::

    balance: core registers' arrivals spread 24.4 ps before, 15.7 ps after 63 resized drivers and 9 lifted gates

and the sign-off's figure is 18.6 ps (``signoff-22``). The tree's nets on the default rule are exposed to more coupling than the base's, which the
sign-off does not judge, and the extracted wires carry it into every figure above.

Wide-memory derivative
----------------------

``fbs_wide`` keeps ``fbs_compact``'s trees, its settings for the tree builder and its balance step
with the target of 16.0 ps. It reads them through its chain of variant folders, the settings from
``flow/compact/settings.tcl`` by way of its own and the step from ``flow/compact/tree_balance.tcl``.
Because the settings give a balance target, the tree stage would stop if that script were not
found.

The fault buffer's one macro has one clock gate, so the tree serves 14 SRAM clock gates on eight
SRAMs where ``fbs_compact`` has 17 on eleven. As in the base, the gates are taken off the clock net
before the tree is built and fed afterwards through a buffer of their own from above the nearest
register leaf. In run ``wide-01`` the feed nets and the distances from each gate to that leaf's
driver are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Feed net
     - Distance (um)
   * - ``u_fb.u_ram.u_mem``
     - ``clknet_2_0__f_core_clk``
     - 18.0
   * - ``u_pt.u_way0.u_mem``, ``u_way2.u_mem``
     - ``clknet_2_0__f_core_clk``
     - 2.4 and 2.5
   * - ``u_pt.u_way1.u_mem``, ``u_way3.u_mem``
     - ``clknet_leaf_1_core_clk``
     - 2.9 and 9.7
   * - ``u_ms.u_dq_lo.u_mem``, ``u_dq_hi.u_mem``, ``u_trk.u_mem``
     - ``clknet_leaf_2_core_clk``
     - 4.9, 1.6 and 7.4

The wide macro's clock pin lies at the top of its pin edge, in the north-west corner of the core,
and its gate is fed from 18.0 um away. In ``fbs_compact`` the four banks' gates were fed from
10.0 to 38.4 um away (``compact-05``).

The tree builder gave ``core_clk`` 373 buffers for 6,581 sinks and ``apb_clk`` 20 for 297, and by
its own estimate ``core_clk`` arrives at its registers between 223.5 and 239.0 ps at the slow
corner (``wide-01``). On the present layout (``mend-02``) the flow's log reads::

    balance: core registers' arrivals spread 24.1 ps before, 16.0 ps after 95 resized drivers and 0 lifted gates

That is within the step's target of 16.0 ps. The sign-off holds the derivative's clock skew figure
to 20 ps, as for ``fbs_compact``, and reads 16.7 ps (``signoff-22``).
