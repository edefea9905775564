speed-02: the first 1 GHz layouts of both revisions
===================================================

This is the first layout of the RTL freeze of release 1.2 (d1a2e7d) and the only one that the
release needed. It took every fix that speed-01 and hold-01 planned at once:

- synthesis, placement, the trees and the routing at the constraints' own period of 1.0 ns;
- the descriptor queue without its holding register, and the replay ring's data written on
  every decided clear;
- the SRAM clock gates fed one tree level above their nearest register leaf (flow/cts.tcl);
- hold repaired to 13 ps on the extracted wires, in the route stage and the ECO stage;
- in the ECO stage, a last step on the routed wires that swaps the LVT logic cells of any setup
  path under 10 ps to their SLVT twins in place (flow/eco.tcl).

Synthesis used LVT and SLVT from the start, as in release 1.1, and spent SLVT where its timing
asked for it. The flow settings are otherwise release 1.1's.

.. list-table:: Repair and sizing settings
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Synthesis
     - LVT and SLVT mixed, fractional sizes and the flops without a scan twin barred
     - The tool puts SLVT on the paths that need it. Fractional sizes are barred as in the
       kit's own flow, and every flop must swap to a scan flop
   * - Trees and repair after them
     - ``-max_skew 50``, leaves of at most 20 registers, setup margin 70 ps, hold margin 10 ps,
       setup repaired again after hold
     - The port registers must stay within 30 ps of the mean arrival. The setup margin covers
       what the routes take, and the second setup pass undoes what hold buffers cost
   * - Global route
     - Setup margin 40 ps, hold margin 10 ps, detailed routing only within 25 ps of met
     - Detailed routing is slow to repair, so the global route must be nearly met
   * - Extracted wires
     - Three rounds, setup margin 20 ps, hold margin 13 ps
     - The ECO revision's 9.9 ps floor plus the 2.9 ps extraction gap (``hold-01``)
   * - ECO stage
     - Repair held to the ECO's own nets, setup margin 20 ps, hold to 13 ps on the routed
       wires, then SLVT swaps in place on setup paths under 10 ps
     - Base cells keep their places. A swap keeps the footprint and every wire, so it needs no
       routing

Results at SS, 1.0 ns, in the router's timer on each layout's own extraction (worst slack; no
group has a failing endpoint):

.. list-table::
   :header-rows: 1

   * - Group
     - ``fbs`` 1.1
     - ``fbs`` 1.2
     - ``fbs_eco`` 1.1
     - ``fbs_eco`` 1.2
   * - Table loop
     - +200.3
     - +164.7
     - +6.8
     - +123.4
   * - ECO loop to the replay FIFO
     - +181.3
     - +239.2
     - -145.6
     - +228.0
   * - ECO loop to the scheduler
     - +233.2
     - +291.1
     - -129.0
     - +271.6
   * - Table stages
     - -73.9
     - +95.3
     - -76.1
     - +94.9
   * - Sort array
     - -93.7
     - +86.2
     - -93.6
     - +82.7
   * - SRAM reads
     - +442.2
     - +110.3
     - -37.4
     - +110.2
   * - SRAM writes
     - -72.1
     - +134.8
     - -72.1
     - +25.6
   * - Fault-ingress inputs
     - +41.5
     - +75.1
     - +41.5
     - +75.1
   * - Replay inputs
     - -59.5
     - +92.7
     - -70.6
     - +90.6
   * - Other register paths
     - -97.5
     - +100.7
     - -99.8
     - +19.5
   * - Worst, router's final report
     - +152.5 at 1.25 ns
     - +73.3
     - 
     - +19.5

The ECO stage first ended at -6.1 ps on four endpoints, ``u_ms.credit`` through the descriptor
port's select and ``issue`` to ``u_ms.reserved``, 27 levels across 136 um. The launching leaf
clocks ``u_ms.credit`` 56 ps after the capturing one, and the base cells on the path are held.
The SLVT swap took 27 cells of those paths to SLVT in one round and the ECO to +19.5 ps, with
FF hold unchanged at +14.1 ps. The ECO then counted 312 cells added, 33 removed, 0 moved and 27
resized.

SRAM reads lost about 330 ps of their spare slack at the base, from the period and the SRAM clock,
which now comes earlier. The worst ECO write path is the descriptor read gate's enable from
``u_ms.credit``, +25.6 ps.

SLVT stands at 10.2% of 34,849 cells after the flow (``check-floorplan``), against 2.4% in
release 1.1.

The sign-off of the same layouts (``signoff-11``) read setup at SS of +71.0 ps (``fbs_1g``) and
+32.6 ps (``fbs_eco_1g``) at 1 GHz, and +321.0 ps and +282.6 ps at 800 MHz, with FF hold of
+13.8 ps and +13.6 ps at both grades. The power of the 1 GHz levels, on the workload run at 1.0 ns,
is 57.35 mW and 57.40 mW. SLVT takes 2,594 of the base's 39,428 routed cells (6.6%) and 2,728 of
the ECO's 39,707 (6.9%), and leaks 0.034 mW and 0.036 mW at TT, of 0.080 mW and 0.082 mW for all
standard cells (``power/instances.tsv`` of the sign-off).
