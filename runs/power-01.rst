power-01: where release 1.0.1 draws its power
==============================================

The sign-off puts release 1.0.1 at 81.06 mW (``fbs``) and 81.10 mW (``fbs_eco``) at TT, with
the activity of the bench's ``test=workload`` run over 21,443 ns. This run splits those figures
by group, by unit, by SRAM port and by register group, to size the clock gating of the next
release. Its inputs are the sign-off outputs of ``signoff-07`` at commit 42bbe8f for both
revisions (``signoff-08``, the release run, gave the same figures), copied to
``build/power-01/full`` and ``build/power-01/eco`` before any later sign-off could overwrite
them. Nothing was rebuilt or signed off again.

.. code-block:: text

   make -f scripts/power.mk power-breakdown POWER_REPORT=build/power-01/full
   make -f scripts/power.mk power-breakdown POWER_REPORT=build/power-01/eco
   PASS: groups and units add up to 81.060 mW against power_mw 81.060 mW
   PASS: groups and units add up to 81.098 mW against power_mw 81.098 mW

``scripts/power_breakdown.py`` reads the report, the instance power table, the activity, the
routed netlist and the two SRAM Liberty views that the sign-off used, and takes the fixed
3.0 mW per macro of the specification as an argument. Every figure that rests on the SRAM
models is an estimate, since those models are typical only.

How the groups are formed
-------------------------

The SRAM Liberty views put an internal energy of 1.345 pJ on every edge of a clock pin
(``clk``, ``rclk``, ``wclk``), with no condition on the enable, and 0.013 pJ on every edge of
each other input pin, buses included. So the internal power is not on the clock pins only. The
script takes each clock pin's power as its energy per edge times its edges per second from the
activity, 2.152 mW for each of the 17 pins at 800 MHz. The macros' internal power in the
instance table is exactly that plus the single-bit pins (``ce_in``, ``we_in``, ``ren_in``,
``wen_in``), 0.042 mW in all. The buses' energy is missing from it: the power analysis gives
the address, data and mask buses nothing, where the Liberty with the activity gives 0.46 mW.

The clock tree is traced in the routed netlist from the ``core_clk`` and ``apb_clk`` ports
through every cell up to the clock pins of flops and macros. It holds 390 buffers and the
sort array's clock gate, and no inverter. These are the cells named ``clkbuf_*`` plus the
gate, so the names would have given the same set. The sequential group is every other cell
with a clock pin, 6,943 flops in ``fbs`` and 6,956 in ``fbs_eco`` (the report's register
counts), and the combinational group is the rest. Leakage of the standard cells is a group of
its own. The SRAM pin switching group is what remains of the macros' power in the instance
table after the clock pins and leakage: the single-bit pins' internal power and the switching
of the read data nets.

With each group's leakage added back, the macro, clock, sequential and combinational groups
equal the report's own groups to 0.001 mW in both revisions.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - ``fbs`` (mW)
     - ``fbs_eco`` (mW)
     - Share
   * - SRAM clock pins (estimate)
     - 36.584
     - 36.584
     - 45.1%
   * - SRAM fixed, 11 x 3.0 mW
     - 33.000
     - 33.000
     - 40.7%
   * - SRAM leakage (estimate)
     - 1.418
     - 1.418
     - 1.7%
   * - SRAM pin switching (estimate)
     - 0.143
     - 0.144
     - 0.2%
   * - Clock tree
     - 2.548
     - 2.556
     - 3.1%
   * - Sequential
     - 6.012
     - 6.029
     - 7.4%
   * - Combinational
     - 1.301
     - 1.312
     - 1.6%
   * - Standard-cell leakage
     - 0.055
     - 0.056
     - 0.1%
   * - Sum, equal to the report's ``power_mw``
     - 81.060
     - 81.098
     - 100%

Power by unit
-------------

Flops keep their unit's name in the netlist, but synthesis and repair leave the logic cells
unnamed. The script gives each unnamed cell the unit that most of the cells it drives belong
to, working back from the flops and macros, and a cell that drives only ports goes to the top
glue. The SRAM row holds the macros with their fixed figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - ``fbs`` (mW)
     - ``fbs_eco`` (mW)
   * - ``u_fi``
     - 2,450
     - 539
     - 0.652
     - 0.652
   * - ``u_fb``
     - 2,614
     - 502
     - 0.639
     - 0.640
   * - ``u_sd``
     - 17,512
     - 2,627
     - 2.627
     - 2.628
   * - ``u_pt``
     - 3,958
     - 694
     - 0.938
     - 0.947
   * - ``u_ms``
     - 7,666
     - 1,621
     - 1.709
     - 1.727
   * - ``u_rp``
     - 1,672
     - 363
     - 0.426
     - 0.428
   * - ``u_cfg``
     - 2,287
     - 593
     - 0.363
     - 0.363
   * - Top glue (output buffers, reset synchronizers, gates at the ports)
     - 672
     - 4
     - 0.012
     - 0.012
   * - Clock tree
     - 391
     - 0
     - 2.548
     - 2.556
   * - SRAMs (estimate)
     - 11
     - 0
     - 71.145
     - 71.146
   * - Sum
     - 39,233
     - 6,943
     - 81.060
     - 81.098

Cells and flops are those of ``fbs``. The netlist of ``fbs_eco`` holds 245 cells more, 211 of
them in ``u_ms`` and 27 in ``u_pt``, and its 13 added flops are 10 in ``u_ms`` and 3 in
``u_pt``.

SRAM ports
----------

Each enable's duty is the fraction of the run in which it is high. The enables' activity is
the same in both revisions, as it should be with a workload of reads only, so one table serves
both. The saving is the clock pin's power times one minus the
duty, the power the pin would not draw if its clock ran only while its port is enabled.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock pin
     - Enable
     - Duty
     - Pin (mW)
     - Saving (mW)
   * - ``u_fb.u_bank0`` to ``u_bank3``, each
     - ``clk``
     - ``ce_in``
     - 0.198
     - 2.152
     - 1.726
   * - ``u_ms.u_dq_hi``, ``u_dq_lo``, each
     - ``rclk``
     - ``ren_in``
     - 0.147
     - 2.152
     - 1.836
   * - ``u_ms.u_dq_hi``, ``u_dq_lo``, each
     - ``wclk``
     - ``wen_in``
     - 0.147
     - 2.152
     - 1.836
   * - ``u_ms.u_trk``
     - ``clk``
     - ``ce_in``
     - 0.293
     - 2.152
     - 1.521
   * - ``u_pt.u_way0`` to ``u_way3``, each
     - ``rclk``
     - ``ren_in``
     - 0.658
     - 2.152
     - 0.737
   * - ``u_pt.u_way0``
     - ``wclk``
     - ``wen_in``
     - 0.409
     - 2.152
     - 1.272
   * - ``u_pt.u_way1``
     - ``wclk``
     - ``wen_in``
     - 0.123
     - 2.152
     - 1.887
   * - ``u_pt.u_way2``
     - ``wclk``
     - ``wen_in``
     - 0.009
     - 2.152
     - 2.134
   * - ``u_pt.u_way3``
     - ``wclk``
     - ``wen_in``
     - 0.008
     - 2.152
     - 2.135
   * - All 17 clock pins
     -
     -
     -
     - 36.584
     - 26.145

.. code-block:: text

   Power with every SRAM clock pin gated by its enable, before the gates' own power: 54.915 mW   (fbs)
   Power with every SRAM clock pin gated by its enable, before the gates' own power: 54.952 mW   (fbs_eco)

The gates themselves were not in this run. We read their cost from the Liberty of
``ICGx1_ASAP7_75t_L`` at TT, at the 40 ps row of its tables (the report gives 37 ps for the
clock slew) and the 23 fF column, which a macro's 25 fF clock pin and a short wire reach. In an
enabled cycle the clock pin takes 0.94 fJ (0.71 and 0.23 fJ from VDD and VSS at the falling
edge) and the output 0.73 fJ. In a disabled cycle the clock pin takes 0.47 fJ, and the output's
arcs for that state add 1.26 fJ if they are counted. At most 1.8 fJ a cycle is 1.4 uW at
800 MHz, and the gate's 2.3 fF clock pin adds 0.9 uW of switching on the tree, so 17 gates
draw about 0.04 mW. The cell's leakage is 3 nW. The eleven ``clkbuf_sram_*`` buffers that
drive the SRAM clock pins today draw 0.223 mW, and keep running in front of the gates.

The nets into the macros' address and data buses toggle 0.01 to 0.23 times a cycle a bit, and
the mask buses not at all. The drivers of those nets draw 0.059 mW of switching power in
``fbs`` and 0.060 mW in ``fbs_eco``, other loads on the same nets included.

Register groups
---------------

Flops are grouped by their register's name with the bit indices removed. The toggle rate is
the output's toggles per cycle of the flop's own clock, the mean over the group. These are the
largest twenty of 193 groups in ``fbs``. The ECO's table is the same to 0.001 mW a group, with
nine small groups more.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - mW
     - Toggles per cycle
     - Clock
   * - ``u_sd.entry_key``
     - 1,760
     - 1.226
     - 0.0093
     - ``core_clk``, gated
   * - ``u_sd.entry_engines``
     - 640
     - 0.475
     - 0.0258
     - ``core_clk``, gated
   * - ``u_fi.entry``
     - 512
     - 0.506
     - 0.0094
     - ``core_clk``
   * - ``u_ms.ce_desc``
     - 512
     - 0.504
     - 0.0029
     - ``core_clk``
   * - ``u_fb.write_line``
     - 256
     - 0.257
     - 0.0186
     - ``core_clk``
   * - ``u_ms.free_map``
     - 256
     - 0.239
     - 0.0012
     - ``core_clk``
   * - ``u_ms.issued``
     - 256
     - 0.238
     - 0.0011
     - ``core_clk``
   * - ``u_pt.retry_slot``
     - 240
     - 0.247
     - 0.0231
     - ``core_clk``
   * - ``u_fb.read_line``
     - 200
     - 0.199
     - 0.0098
     - ``core_clk``
   * - ``u_rp.ring``
     - 180
     - 0.183
     - 0.0064
     - ``core_clk``
   * - ``u_cfg.count``
     - 128
     - 0.130
     - 0.0121
     - ``core_clk``
   * - ``u_cfg.count_copy``
     - 128
     - 0.016
     - 0.0093
     - ``apb_clk``
   * - ``u_cfg.count_snapshot``
     - 128
     - 0.127
     - 0.0012
     - ``core_clk``
   * - ``u_ms.hold``
     - 126
     - 0.125
     - 0.0019
     - ``core_clk``
   * - ``u_pt.t1``
     - 89
     - 0.096
     - 0.0433
     - ``core_clk``
   * - ``u_pt.t2``
     - 89
     - 0.095
     - 0.0433
     - ``core_clk``
   * - ``u_sd.entry_access``
     - 80
     - 0.055
     - 0.0042
     - ``core_clk``, gated
   * - ``u_pt.p1_entry``
     - 64
     - 0.069
     - 0.0549
     - ``core_clk``
   * - ``u_pt.p2_entry``
     - 64
     - 0.069
     - 0.0549
     - ``core_clk``
   * - ``u_rp.head``
     - 60
     - 0.063
     - 0.0368
     - ``core_clk``

What draws the power
--------------------

The SRAMs draw 71.1 of the 81.1 mW. Apart from the fixed 33 mW of the specification, nearly
all of it is their 17 clock pins, which draw 2.15 mW each on every edge of ``core_clk``
whether the port is used or not. The ports are idle most of the time: the fault buffer's banks
are enabled for a fifth of the run, the descriptor queue's ports for a seventh, and only the
table ways' read ports for more than half. Clocking each pin only while its port is enabled
would save about 26.15 mW in both revisions.

The standard cells draw 9.9 mW. Flops take 6.0 mW of it, about 1.0 uW each on an ungated
clock and 0.7 uW behind the sort array's gate, which is open 68% of the run. That figure hardly
depends on the data, since the flops' outputs toggle 0.017 times a cycle on average and those
of the twenty largest groups at most once in 18 cycles, so the flops' power is mostly their
clock pins. The clock tree adds 2.5 mW, the logic 1.3 mW, and leakage of the standard cells is
0.06 mW.

Checks and what went unchecked
-------------------------------

The script stops with one line on a missing file, a missing macro pin in the activity, a line
it cannot parse, or groups or units that do not add up to ``power_mw`` within 0.01 mW.
``make -f scripts/power.mk power-breakdown-bad`` runs it on a small design in
``tests/cases/power`` that passes, and then on five bad inputs, each of which must fail for
its own reason. On this run's copies, an activity without the tracker's ``ce_in`` line and a
fixed figure of 2.9 mW per macro failed as they must:

.. code-block:: text

   power_breakdown: FAIL: no activity for pin u_ms.u_trk.u_mem.ce_in in build/power-01/bad/activity-no-trk-ce.tcl
   power_breakdown: FAIL: groups add up to 79.960 mW, the report gives 81.060 mW

The SRAM figures rest on typical-only models whose clock energy does not depend on slew,
load or enable. The unit split of unnamed logic follows the fanout and is not a synthesis of
each unit alone, so it differs from the plan's per-unit cell counts. The duties are averages
over the whole run, reset and the scattered part included, like the power itself. Nothing
here was measured on gated netlists.
