hold-01: where the router and the sign-off part on fast-corner hold, and the hold buffers
=========================================================================================

Release 1.1 repaired hold on the extracted wires with a 14 ps margin. The margin was the ECO
revision's 9.9 ps floor plus about 4 ps by which the sign-off had read fast-corner hold under
the router's own figure (power-02). We looked for the cause of that gap on release 1.1's routed
base, rebuilt from 8db8946, where the router's final report read +14.10 ps at FF and the sign-off
(``signoff run signoff/fbs_1g.toml --only slack,clocks``) +13.5 ps.

``scripts/hold_compare.tcl`` lists the FF hold slack of every endpoint under 30 ps for one timing
set-up. We ran it four ways on the same layout and compared the lists endpoint by endpoint:

.. list-table::
   :header-rows: 1

   * - Set-up
     - Timer
     - Corners loaded
     - Parasitics
     - Worst endpoint
   * - A
     - OpenROAD's
     - FF
     - the sign-off's extraction
     - +12.4 ps
   * - B
     - OpenROAD's
     - FF
     - the router's extraction
     - +13.7 ps
   * - C, as in the router's repair
     - the router's
     - SS and FF
     - the router's extraction
     - +14.3 ps
   * - D
     - the router's
     - FF
     - the router's extraction
     - +14.3 ps

.. list-table:: Differences over the same endpoints (ps; negative where the first set-up reads less)
   :header-rows: 1

   * - Comparison
     - Cause tested
     - 200 worst endpoints, mean and largest
     - All endpoints, largest
   * - A - B
     - parasitics
     - -0.18, -1.31
     - -4.21
   * - B - D
     - timer
     - 0.00, -0.02
     - -0.77
   * - D - C
     - corners loaded together
     - -0.05, -1.01
     - -1.01
   * - A - C
     - all of them
     - -0.23, -2.31
     - -4.16

The parasitics make the difference. The sign-off's extraction gives the short nets around hold
buffers a little less capacitance, so data arrive earlier. On the worst endpoint (``fi_data[104]``
into ``u_fi.g_stream[1].g_entry[1].data[40]``) the data path read 161.3 ps against 162.7 ps and the
capture clock 136.1 ps against 136.2 ps. The gap is largest on the fault-ingress entries' data pins,
-1.65 ps on average and -2.88 ps at most over their 150 endpoints under 20 ps, and -0.2 to -0.5 ps on
average elsewhere. Loading both corners moves no endpoint by more than 1 ps, the timers agree, and
no SRAM pin is among the endpoints under 20 ps, so the SRAMs' typical-only view plays no part.

The margin therefore keeps the 9.9 ps floor plus the largest gap that we measured, 2.9 ps, which
makes 13 ps in the route stage's repair on extracted wires. The ECO stage repairs every endpoint
under 13 ps on its routed wires, so that the ECO's own loss is made good there rather than in the
base's margin (G2). The remaining 1 ps of the old 4 ps went.

Hold buffers by endpoint group
------------------------------

``scripts/hold_buffers.tcl`` counts the cells that hold repair inserted (named ``hold*``) and gives
each to the first register, SRAM pin, clock gate or port that its output reaches. Before is release
1.1's routed base at 800 MHz, after is release 1.2's at 1 GHz, with the SRAM clock gates fed one
tree level higher and the 13 ps margin.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Release 1.1 (``fbs`` / ``fbs_eco``)
     - Release 1.2 (``fbs`` / ``fbs_eco``)
   * - Scan inputs of every unit
     - 2,716 / 2,718
     - 2,737 / 2,741
   * - Fault buffer SRAM inputs
     - 738 / 738
     - 324 / 324
   * - Scheduler SRAM inputs (descriptor queue, tracker)
     - 623 / 631
     - 298 / 304
   * - Table way SRAM inputs
     - 201 / 201
     - 145 / 145
   * - Fault-ingress entries' data pins
     - 614 / 614
     - 584 / 584
   * - Other register data pins
     - 35 / 35
     - 82 / 81
   * - Clock gate enables
     - 2 / 2
     - 2 / 2
   * - All, of which HB delay cells
     - 4,929, 3,231 / 4,939, 3,241
     - 4,172, 2,966 / 4,181, 2,976

The SRAM inputs lost 795 of their 1,562 buffers, which is the part of the table's write paths that
S1 was about. The scan inputs did not move: a chain's hop from one flop's output to the next one's
scan input has no logic, and the repair pads it to the same 13 ps in every mode, although the
parasitic gap on those endpoints is only about 0.3 ps. A margin by endpoint group would save part
of them. It was not tried in this run; ``hold-02`` tried it.

The sign-off's figures on the new layouts are in speed-02.
