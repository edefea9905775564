eco-06: the write-upgrade netlist synthesized at low effort
===========================================================

On the mended RTL the ECO stage counted 528 cells added (the sign-off 525 added, 18 resized and 3
moved, 546 against the goal of 400; ``signoff-22``), where release 1.5 had 315. The netlist update
alone brought 375 cells: 245 gates of the new netlist, 105 inverters where a base net holds the
complement of the new netlist's signal, 11 ties and 11 flops; right after it the worst setup on the
global routes was -400.7 ps.

The worst path, read after the update (probe of ``flow/eco.tcl`` up to its first timing report, with
``report_checks``):

.. code-block:: text

   u_pt.t2[38]$_DFF_P_/QN ... _40799__eco10264/Y (NOR2x1, 12 loads)
      _44710__eco10221/Y (AND2x2, 50 loads)  130.2 ps
      eco10137/Y (INVx1, 58 loads)           308.1 ps   slew 618.6 ps
      _44766__eco10170/Y (OA332x1) ... u_ms.entry_first_vpn[14]$_DFF_P_/D    slack -400.7 ps

Repair then sized 104 cells and added 115 buffers for setup and 29 hold cells. No repair of the
update's output could come under 400, since the update and hold cells alone came to about 400. The
number of cells that the update brings depends on how many of the new netlist's nets the base's
routed netlist already holds, and that depends on how the synthesis builds the changed cones. The
patched RTL was synthesized with the base's script at each effort and goal, and each netlist was
given to the update and to the ECO stage's design repair on the same base database (``FLOW_THREADS``
2 for the probes, 4 for the full stages, at 202787a):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Register inputs with another signal
     - Cells the update brings (inverters)
     - Setup after design repair
     - Full ECO stage: cells added, setup at 1.0 ns, hold at FF
   * - default (medium, the base's)
     - 174
     - 375 (105)
     - -201.3 ps
     - 528, +24.98 ps, +13.94 ps
   * - area goal, medium effort
     - 174
     - 375 (105)
     - -201.3 ps
     - not run (same netlist)
   * - speed goal
     - 137
     - 310 (94)
     - -176.6 ps
     - not run
   * - low effort
     - 98
     - 204 (65)
     - -140.7 ps
     - 302, +24.77 ps, +13.26 ps
   * - low effort, speed goal
     - 104
     - 285 (81)
     - -137.8 ps
     - not run
   * - high effort
     - 96
     - 241 (68)
     - -76.1 ps
     - 326, +17.55 ps, +13.22 ps
   * - high effort, speed goal
     - 100
     - 254 (68)
     - -184.3 ps
     - not run
   * - maximum effort
     - 100
     - 280 (83)
     - -94.5 ps
     - 365, +22.54 ps, +13.94 ps

The operators were already built alike: a build told to follow the base's operator choices gave the
default netlist byte for byte. The ECO synthesis now runs at low effort (``ECO_SYNTH_EFFORT``); it
brings the fewest cells, and its full stage keeps the setup of the default build. The base's and the
derivatives' synthesis keep the default effort, and the base's netlist and final DEF are byte for
byte as before.

The rebuilt ECO layout
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow, 4 threads)
     - Default build (mend-02)
     - Low effort (035292b)
   * - Cells added, removed, moved, resized
     - 528, 66, 0, 15
     - 302, 31, 0, 0
   * - Setup buffers, hold cells, long-wire buffers
     - 115, 29, 8
     - 66, 27, 3
   * - Setup at SS, 1.0 ns
     - +24.98 ps
     - +24.77 ps
   * - Hold at FF
     - +13.94 ps
     - +13.26 ps
   * - Router violations
     - 0
     - 0

``eco-equivalence`` (synthesized and routed netlists against the patched RTL), ``eco-checks``,
``eco-loop-slack``, ``eco-spare-check`` and ``eco-except`` pass on the new layout; the frozen
exceptions now list its 11 flops and 31 removed cells (``make eco-except-write``).

The metal-only edits found again
--------------------------------

Four names of ``meco/edits.txt`` belong to the ECO layout. ``scripts/meco_names.py`` on the default
build's and the new routed netlists (3 min 9 s) found that ``needs_slot`` and ``join_hold`` are now
formed by an AND4 (``_40129__eco10149``) and an AND5 (``_33234__eco10141``) instead of the OR4 and OR5
of their complements. Each edit now feeds an input of that gate through an AND2 with DISABLE's
complement, the shift output of the core copy, so that the signal is 0 while DISABLE is 1. The inputs
were taken by their wiring in the new DEF:

.. code-block:: text

   _40129__eco10149 A eco_net10158  M1 M2           <- taken (one load)
   _40129__eco10149 B eco_net10125  M1 to M7
   _40129__eco10149 C net10238      M1 to M3
   _40129__eco10149 D net10218      M1 to M7
   _33234__eco10141 E net10199      M1 to M3        <- taken (the full reservation count term)

Every other name of the list is a base cell or net, with the same driver in both layouts. The
metal-only stage makes 22 edits on spares, moves 5 pins and routes 53 nets with 0 router violations
and 0 wiring faults; the wiring comparison reads 0 nets changed on M7 to M9 and V6 to V9, and no
changed shape on M6 or V5. ``meco-equivalence`` proves the synthesized and routed netlists against
the metal-only RTL, ``meco-checks`` and ``meco-loop-slack`` pass, and ``meco-edits-bad`` stops on
its two bad lists and fails on the inverted gate (as before, with an undecided proof, exit 2). Flow
setup at 1.0 ns +24.81 ps, hold +13.26 ps.

``meco-edits-bad`` had taken the real path of its folder before making it, so that in a fresh build
the inverted-gate case's checker ran in ``/join_inverted``; the folder is now made first.
