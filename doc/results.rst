Results by release
==================

Every release of ``fbs`` is signed off in a recorded run and again from a clean checkout, and its
figures come from the sign-off runs named below. The run table (``runs/runs.csv``) gives each run's commit, and the run records
give the reports behind each figure. Every figure that rests on the SRAM models is an estimate,
since those models are typical only.

.. list-table::
   :header-rows: 1

   * - Release
     - Figures from
     - Release run, from a clean checkout
   * - 1.5
     - ``signoff-19`` (8b05bc8) for ``fbs_wide``; release 1.4's for the other layouts
     - ``signoff-20`` (3a091c6)
   * - 1.4
     - ``signoff-17`` (ff16c97) for ``fbs_compact``; release 1.3's for the other revisions
     - ``signoff-18`` (740b926)
   * - 1.3
     - ``signoff-14`` (fb79a7a), ``signoff-15`` (b91b076)
     - ``signoff-16`` (79f3519)
   * - 1.2
     - ``signoff-11`` (e569081)
     - ``signoff-12`` (07b05ef), ``signoff-13`` (75c1c3a)
   * - 1.1
     - ``signoff-09`` (e109ea7)
     - ``signoff-10`` (8db8946)
   * - 1.0.1
     - ``signoff-05`` (5e3c84e), ``signoff-07`` (42bbe8f)
     - ``signoff-08`` (8d5ab9e)
   * - 1.0
     - ``signoff-05`` (5e3c84e)
     - ``signoff-06`` (d17ef4f)

Release 1.5
-----------

Release 1.5 adds the wide-memory derivative ``fbs_wide``: ``fbs_compact`` with the fault buffer's four
256x64 banks in one ``fakeram7_256x256`` macro. Its RTL is ``fbs_compact``'s with ``wide/rtl.patch``,
whose port traces equal the metal-only RTL's over 28 runs (454,016 core cycles) in two and four states,
and its bench is the metal-only bench. It keeps ``fbs_compact``'s outline and pins, and the hand-off
compares the two abstracts equal. The released layouts are built as in release 1.4: their final DEFs are
equal byte for byte to those built from 740b926 after every script change of this release.

Sign-off
~~~~~~~~

``signoff-19`` signed off both of the derivative's levels with SIGNOFF PASS (28 checks each) and
recorded their figures. The release run ``signoff-20`` is described in its record.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - ``fbs_wide_1g`` (1.0 ns)
     - ``fbs_wide`` (1.25 ns)
   * - Setup at SS, at least +20 ps at 1.0 ns
     - +77.3 ps
     - +327.3 ps
   * - Hold at SS / TT / FF, FF at least +9.9 ps
     - +31.4 / +20.9 / +13.3 ps
     - the same
   * - Clock skew at most 20 ps; port skew
     - 17.95 ps, 11.4 ps
     - the same
   * - Outline and abstract of ``fbs_compact``; utilization about 64% of the L
     - 21,297.9 um2, abstract equal (hand-off); 63.7% of 16,678 um2 (``wide-01``)
     - the same
   * - Power at TT, at most 65.0 mW
     - 55.05 mW
     - 51.07 mW
   * - IR drop per rail, at most 2%, wide macro at 12 mW
     - VDD 0.79%, VSS 0.88%
     - VDD 0.68%, VSS 0.80%
   * - SLVT, at most 25%
     - 8.3% routed
     - the same
   * - Cells, synthesized and routed; macros
     - 31,003 and 39,281; eight
     - the same
   * - Throughput, map-done to replay
     - 1.6 cycles per fault, 5 cycles
     - the same
   * - Coverage, mutants
     - 99.2% / 98.7%; 30 of 30, 19 of 20
     - the same
   * - Spares: 1 to 2%; at most 10% of logic cells over 15 um
     - 1.73%; 3.0% (``wide-01``)
     - the same

The SLVT share by stage, counted in the stage's DEF without taps and macros: 7.7% of 31,003 cells
from synthesis, 6.5% of 34,936 after placement (124 fewer SLVT cells among 3,933 more cells), 8.8% of
37,107 after the tree and its repairs at both corners (1,002 more SLVT cells), and 8.3% of 39,281 after
routing, whose repair adds 2,174 cells, 3 of them SLVT. Which repairs chose SLVT at the tree stage was
not traced.

Table loop by group
~~~~~~~~~~~~~~~~~~~

The loop report on the derivative's routed layout (``make wide-loop-slack-routed`` in ``signoff-19``),
worst slack of each group at SS (ps), with ``fbs_compact``'s at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 ns
     - 1.25 ns
     - ``fbs_compact``, 1.0 ns
   * - ``to_replay``
     - +149.2
     - +399.2
     - +143.5
   * - ``to_scheduler``
     - +154.6
     - +404.6
     - +187.4
   * - ``clear_accept``
     - +172.9
     - +422.9
     - +241.1
   * - ``table``
     - +191.4
     - +441.4
     - +179.9
   * - ``t0_stage``
     - +215.5
     - +465.5
     - +186.9
   * - ``set_compare``
     - +228.2
     - +478.2
     - +223.0
   * - ``read_gate``
     - +250.5
     - +500.5
     - +275.5
   * - ``pending``
     - +301.0
     - +551.0
     - +314.2
   * - ``way_write``
     - +526.0
     - +776.0
     - +550.1
   * - ``write_gate``
     - +648.6
     - +898.6
     - +673.1
   * - ``t1_stage`` (outside the loop)
     - +150.5
     - +400.5
     - +151.5

Power
~~~~~

The sign-off's power at TT on the workload run, split by ``make power-breakdown`` with the wide macro's
12 mW (``--macro-mw-of fakeram7_256x256=12``), beside ``fbs_compact``'s from the same script on a power
and slack run of its layout (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - ``fbs_wide_1g``
     - ``fbs_wide``
     - ``fbs_compact_1g``
     - ``fbs_compact``
   * - SRAM fixed (specification's figure per macro)
     - 33.000
     - 33.000
     - 33.000
     - 33.000
   * - SRAM clock pins (estimate, Liberty)
     - 11.174
     - 9.082
     - 12.731
     - 10.347
   * - SRAM leakage (estimate, Liberty)
     - 1.031
     - 1.031
     - 1.418
     - 1.418
   * - SRAM pin switching
     - 0.078
     - 0.063
     - 0.090
     - 0.073
   * - Clock tree
     - 2.474
     - 1.995
     - 2.504
     - 2.019
   * - Registers
     - 5.748
     - 4.636
     - 5.738
     - 4.628
   * - Other logic and standard-cell leakage
     - 1.542
     - 1.262
     - 1.491
     - 1.223
   * - Total
     - 55.047
     - 51.068
     - 56.973
     - 52.708

The SRAM rows other than the fixed figure are estimates from the macros' Liberty. The wide macro's
Liberty gives it the clock energy per edge (1.345 pJ) and the leakage of one 256x64 macro, so its clock
pin draws 0.42 mW at 800 MHz where the four banks drew 1.69 mW, and it leaks 0.13 mW where they leaked
0.52 mW. That accounts for the 1.64 mW by which ``fbs_wide`` reads lower. We claim no power gain from
it: a macro with four banks' bits would draw more on each edge than this model says, and the IR analysis
takes it at the four banks' 12 mW. The logic, the tree and the registers draw the same within 0.05 mW.

Open points
~~~~~~~~~~~

- The locked bench passes a wide RTL whose faults are swapped within a line
  (``tests/cases/wide/lanes_swapped.patch``) in every run. Only the trace comparison with the metal-only
  RTL catches it, in 14 of 28 runs.
- The SRAM power split of the derivative rests on a model with one 256x64 macro's figures (above).
- Three places on VSS at the top of the wide macro get no M7 to M8 via, where the macro's grid straps
  meet an M8 strap over 0.018 um, besides the four of ``fbs_compact``. The supply check passes, and the
  worst IR points lie elsewhere.
- The derivative's skew (17.95 ps, 2.05 ps to spare) rests on ``fbs_compact``'s balance step, with the
  same limits as there.
- The derivative's pins are those of ``fbs_compact``, so 448 of them lie on the other layer of their
  edge's pair than in the base, as in ``fbs_compact``.
- Every open point of release 1.4 stays, but for the compact lane's reliance on lane order and the
  rowless strip, which the derivative takes back.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``FLOW_VARIANT`` names a chain of folders, nearest first (``wide compact``), and settings that give a
  balance target stop the tree stage when no balance script is found (``make wide-lookup-check``).
- ``SRAM_MASTERS`` names the SRAM masters of a layout for the read step, the grid, the constraints'
  derate, synthesis, the equivalence black boxes and the stream, the base's two by default.
  ``MACRO_COUNT`` gives the expected macro count to the flow's checks and the floorplan check.
- The floorplan check compares every pin with a table (``PIN_REFERENCE``), and the spare plan takes a
  keep-out per master and a reach limit.
- The compact and wide CI lanes make what they read of other builds again in their own folders, and CI
  has a fifth lane for the derivative.
- The ECO spare check compares the tables without their header lines.
- ``make handoff`` delivers five layouts and compares ``fbs_wide``'s abstract with ``fbs_compact``'s.
- A track map of a routed layout (``scripts/track_map.py``) and a power split with a figure per master.

Release 1.4
-----------

Release 1.4 adds the compact derivative ``fbs_compact``: the metal-only revision's RTL and bench
(the base RTL with the write-upgrade and metal-only patches, compared byte for byte with
``fbs_meco``'s by ``make compact-source-check``), synthesized on its own at ``BATCH_DEPTH`` 40 and laid
out afresh in an L of 160.002 x 133.11 um, 80% of the base's box. The three released revisions are
built as in release 1.3: the scripts that the derivative shares with the base leave the base's final
DEF equal byte for byte to 1.3's (``base-def-01``).

Sign-off
~~~~~~~~

``signoff-17`` (``make signoff SIGNOFF_LEVELS="fbs_compact fbs_compact_1g" SIGNOFF_ARGS=--record`` at
ff16c97) ran every own check of the four layouts and signed off both of the derivative's levels with
SIGNOFF PASS (28 checks each), which recorded their figures. The release run ``signoff-18`` is
described in its record.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - ``fbs_compact_1g`` (1.0 ns)
     - ``fbs_compact`` (1.25 ns)
   * - Setup at SS, at least +20 ps at 1.0 ns
     - +106.6 ps
     - +356.6 ps
   * - Hold at SS / TT / FF, FF at least +9.9 ps
     - +31.8 / +21.2 / +13.3 ps
     - the same
   * - Clock skew at most 20 ps; port skew
     - 16.7 ps (FF), 9.5 ps
     - the same
   * - Outline, utilization about 65% of the L
     - 21,297.9 um2; 63.7% of 16,678 um2 (``compact-01``)
     - the same
   * - Power at TT, at most 65.0 mW
     - 56.97 mW
     - 52.71 mW
   * - IR drop per rail, at most 2%
     - VDD 0.71%, VSS 0.91%
     - VDD 0.61%, VSS 0.82%
   * - SLVT, at most 25%
     - 9.3% routed (``compact-05``)
     - the same
   * - Cells, synthesized and placed
     - 31,060 and 39,190
     - the same
   * - Throughput, map-done to replay
     - 1.6 cycles per fault, 5 cycles
     - the same
   * - Coverage, mutants
     - 99.5% / 99.0%; 30 of 30, 19 of 20
     - the same

Table loop by group
~~~~~~~~~~~~~~~~~~~

The loop report on the derivative's routed layout (``make compact-loop-slack-routed`` in
``signoff-17``), worst slack of each group at SS (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 ns
     - 1.25 ns
   * - ``to_replay``
     - +143.5
     - +393.5
   * - ``table``
     - +179.9
     - +429.9
   * - ``t0_stage``
     - +186.9
     - +436.9
   * - ``to_scheduler``
     - +187.4
     - +437.4
   * - ``set_compare``
     - +223.0
     - +473.0
   * - ``clear_accept``
     - +241.1
     - +491.1
   * - ``read_gate``
     - +275.5
     - +525.5
   * - ``pending``
     - +314.2
     - +564.2
   * - ``way_write``
     - +550.1
     - +800.1
   * - ``write_gate``
     - +673.1
     - +923.1
   * - ``t1_stage`` (outside the loop)
     - +151.5
     - +401.5

The derivative's worst loop group has 85 ps more than ``fbs_meco``'s (``to_scheduler`` +58.8 ps at
1.0 ns, ``meco-01``). Its table pipeline was placed and repaired with the upgrade's logic in the
netlist, where ``fbs_meco`` carries the write-upgrade ECO on the base's placement.

Power
~~~~~

The sign-off's power at TT on the workload run, by group (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - ``fbs_compact_1g``
     - ``fbs_compact``
   * - SRAM macros
     - 47.24
     - 44.84
   * - Registers
     - 5.76
     - 4.65
   * - Clock tree
     - 2.51
     - 2.02
   * - Other logic
     - 1.47
     - 1.20
   * - Total
     - 56.97
     - 52.71

Leakage is 1.51 mW at both grades. Against ``fbs_meco`` (57.37 and 53.04 mW, ``signoff-15``) the
derivative draws 0.40 and 0.33 mW less, with 20% less wire (257,396 um against 323,700 um).

Floorplan and tree attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off skew, worst corner
   * - ``compact-01``
     - Macro plan derived from the data flow, the base's tree
     - 20.7 ps (SS)
   * - ``compact-02``
     - Tree builder bound 8 ps
     - not taken to sign-off (the builder's own skew grew from 12.7 to 14.7 ps)
   * - ``compact-03``
     - Balance step on leaf and feed drivers
     - 21.2 ps (SS)
   * - ``compact-04``
     - Tree on the default rule
     - 18.8 ps (SS)
   * - ``compact-05``
     - Balance step tries every leaf size
     - 16.7 ps (FF)

Open points
~~~~~~~~~~~

- The derivative's skew rests on a balance step that reads the placement's wire estimate (correlation
  0.943 with the sign-off's arrivals, ``compact-03``). Its tree runs on the default rule, with more
  coupling than the base's tree, which no check judges.
- 8,135 of the derivative's logic cells (21%) lie over 15 um from a spare cluster, 7,456 of them in pin
  channels (``compact-05``).
- A rowless 10.2 um strip (704 um2) lies between the fault buffer and the way cluster.
- 448 of the derivative's 960 pins lie on the other layer of their edge's pair than in the base, so a
  parent takes each pin's layer from the derivative's abstract (integration notes).
- The derivative's SLVT fell at the tree stage by 1,500 cells, and which repairs did it was not traced.
- CI's compact lane relies on the base lane having placed first and on the metal-only lane having
  patched its source, by their order and not by make.
- Every open point of release 1.3 below stays.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- A derivative's own scripts and settings stand in ``flow/NAME/`` and are taken wherever present
  (``flow_script`` in ``flow/read.tcl``). The derivative's are its settings, macro plan, bump anchor,
  balance step and spare mix.
- The tree builder's bound and leaf size moved into the settings. A derivative may add a balance step
  after the tree and a non-default-rule choice.
- The floorplan check takes its utilization aim from ``UTILIZATION_TARGET`` and checks that every macro
  lies in the core, off the notch and clear of the others.
- The hand-off delivers four layouts, and the derivative's abstract is checked against its own outline
  and the base's pins.
- CI has a fourth lane for the derivative.
- The README is short, and this document holds what it no longer does.

Release 1.3
-----------

Release 1.3 puts spare cells into the base layout and adds the metal-only revision ``fbs_meco``,
made on those spares. Each revision has one layout, signed off at 1 GHz and at 800 MHz, which
gives six levels: ``fbs_1g`` and ``fbs``, ``fbs_eco_1g`` and ``fbs_eco``, ``fbs_meco_1g`` and
``fbs_meco``. The RTL, constraints and bench of ``fbs`` and ``fbs_eco`` are release 1.2's, and
``fbs_meco`` patches the ECO's RTL and bench. The release's figures come from the sign-off runs
``signoff-14`` (commit fb79a7a, the spare base and its ECO) and ``signoff-15`` (commit b91b076,
the metal-only revision), and its release run ``signoff-16`` was made from a clean checkout of
commit 79f3519 (SIGNOFF PASS at all six levels with every recorded figure equal, 77 min 48 s).

Sign-off
~~~~~~~~

The spare base and its write-upgrade ECO are signed off at both grades.
``make signoff SIGNOFF_ARGS=--record`` on the tree of commit fb79a7a (``signoff-14``) rebuilt both,
ran the own checks of both, the spare checks among them, and ended in SIGNOFF PASS at ``fbs``
(28 checks), ``fbs_1g`` (28), ``fbs_eco`` (29) and ``fbs_eco_1g`` (29). ``spare-01`` compares its
layouts with release 1.2's, and every release 1.2 target still holds.

The metal-only change was made once, on the write-upgrade layout of ``signoff-14``, and needed no
timing repair (``meco-01``). Its bench passes all 12 runs, and its trace comparisons are equal in
every cycle with ``DISABLE`` at 0 and at 1 (``meco-bench-01``). ``make signoff`` with
``SIGNOFF_LEVELS="fbs_meco fbs_meco_1g"`` and ``--record`` at commit b91b076 (``signoff-15``)
made the change, ran every own check of the three revisions and ended in SIGNOFF PASS at
``fbs_meco`` (29 checks) and ``fbs_meco_1g`` (29). The release's figures at all six levels come
from ``signoff-14`` and ``signoff-15``. The release run ``signoff-16`` ran ``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone of commit 79f3519 with an empty build folder and ended
in SIGNOFF PASS at all six levels, every recorded figure equal, in 77 min 48 s. The clone stood
outside the project's usual folder, so that run found no lock to compare; ``signoff-14`` and
``signoff-15`` compared it. ``make handoff`` in the same checkout built the three revisions'
views, with the metal-only change's masks, mapping and equivalence verdict (``signoff-16``).
Commits after 79f3519 change CI, the spare checks that CI runs on the placed layout, the records
and the documents, and lock the limits of a derivative. None changes the flow, the stages or the
sign-off configurations of the six levels. Nothing is pending in ``signoff/pending``.

Targets
~~~~~~~

Where a cell gives two figures, the first is at 1 GHz and the second at 800 MHz, on the same
layout.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 20 18

   * - Target (specification)
     - ``fbs``
     - ``fbs_eco``
     - ``fbs_meco``
     - Runs
   * - Core clock 1.0 ns (1 GHz grade) and 1.25 ns (800 MHz) at SS, 5% OCV, 30 ps setup
       uncertainty
     - setup slack +110.1 / +360.1 ps (func, SS)
     - +31.9 / +281.9 ps
     - +31.6 / +281.6 ps
     - signoff-14, signoff-15
   * - Power at TT on the workload run at each grade's period, at most 65.0 mW
     - 57.52 / 53.13 mW (release 1.2: 57.35 / 52.98 mW)
     - 57.57 / 53.16 mW (57.40 / 53.02 mW)
     - 57.37 / 53.04 mW
     - signoff-14, signoff-15
   * - Hold met at SS and FF, 8 ps hold uncertainty, FF hold not below +9.1 ps (``fbs``) and
       +9.9 ps (``fbs_eco``)
     - +31.8 ps at SS, +13.7 ps at FF, at both grades
     - +31.8 ps at SS, +13.0 ps at FF, at both grades
     - +13.0 ps at FF, at both grades
     - spare-01, signoff-15
   * - APB clock and scan shift at 10 ns, every clock gate's test enable included
     - setup slack +5.45 ns (shift, SS); shift through all 8 chains
     - +5.45 ns; shift through all 8 chains
     - shift through all 8 chains, the three spare flops of the change among them
     - spare-01, signoff-15, ``make check-scan``, ``eco-checks``, ``meco-checks``
   * - Table loop in one cycle
     - +201.3 / +451.3 ps routed, the loop's worst group (``to_replay``)
     - +59.8 / +309.8 ps (``to_scheduler``)
     - +58.8 / +308.8 ps (``to_scheduler``)
     - signoff-14 (``loop-slack-routed``, ``eco-loop-slack`` at each grade), meco-01
   * - The RTL gives release 1.1's port traces
     - equal in every cycle over all 12 bench runs (157,152 cycles)
     - equal in every cycle over all 12 ECO bench runs (192,704 cycles)
     - not applicable
     - release-compare-02, signoff-14
   * - About 34,000 synthesized cells at batch depth 40, under the locked ceiling of 68,000; eleven macros
     - 31,079 cells, eleven macros
     - 31,055 cells, eleven macros
     - 31,060 cells of the patched RTL, eleven macros; the layout holds ``fbs_eco``'s
     - signoff-14, signoff-15
   * - A full batch every 2 x depth cycles, at most 2.0 cycles per fault
     - 1.60 cycles per fault (2,000 faults in 3,200 cycles)
     - 1.60
     - 1.60
     - signoff-14, signoff-15, ``test=workload``
   * - Map-done to replay at most 6 cycles
     - 5 cycles
     - 5 cycles; upgrade's map-done to replay 5 cycles
     - 5 cycles; 5 cycles
     - signoff-14, signoff-15, ``test=latency``, ``test=upgrade``
   * - SLVT at most 25% of cells
     - 11.8% of the routed cells (6.6% at placement)
     - 12.0%
     - 12.0%, the cells of ``fbs_eco``
     - spare-01 (power instances), meco-01
   * - Outline of the RTL freeze, 179.28 by 149.04 um
     - unchanged; cells, taps and macros fill 51.3% of the L
     - unchanged; 53.1%
     - unchanged; the cells of ``fbs_eco``
     - spare-01 (own floorplan check), meco-01
   * - Static IR drop 2% per rail, 3 mW per macro
     - 0.77% on VDD and 0.87% on VSS at 1 GHz, 0.72% and 0.79% at 800 MHz
     - 0.77% and 0.87% at 1 GHz, 0.72% and 0.79% at 800 MHz
     - 0.86% at 1 GHz, 0.79% at 800 MHz, the worse rail
     - spare-01, signoff-15
   * - Signals on M1 to M7, power on M8 and M9
     - no signal above M7
     - no signal above M7; M8 and M9 as the base's
     - M7 to M9 and V6 to V9 as ``fbs_eco``'s
     - signoff-14, meco-01
   * - DRC, LVS, antennas, routing
     - no marker beyond a stock block's rules, no open, short or router violation
     - the same
     - the same at sign-off; no open or router violation in the stage's final session
     - signoff-14, meco-01, signoff-15
   * - Coverage 90% of lines and branches
     - 99.4% and 99.0% (the SRAM models' idle branches, which gated clocks don't reach)
     - 99.5% and 99.0%
     - 99.5% and 99.0%
     - signoff-14, signoff-15
   * - Mutants: 85% of all, 70% of control
     - 30 of 30 and 18 of 20
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20 (the open-run mutant, proved equivalent, survives)
     - signoff-14, signoff-15
   * - ECO: at most 400 cells added or moved; tree, macros and grid frozen; new flops on existing leaves and chains
     - not applicable
     - 315 by the sign-off's count (the stage adds 314, removes 36, and moves and resizes
       none); 11 flops on existing free-running leaves; every spare as in the base; frozen check
       passes
     - not applicable
     - signoff-14, spare-01
   * - ECO: equivalence of the ECO netlist with the patched RTL
     - not applicable
     - equivalent (synthesized and routed netlists)
     - not applicable
     - signoff-14
   * - ECO: the base's port traces wherever no write meets a read-only page in flight
     - not applicable
     - 7 bench runs equal in every cycle, 5 differ from their listed cycle
     - not applicable
     - ``make eco-trace-compare`` in CI
   * - Metal-only: no cell added, removed, moved or resized; tree, pins, outline and M7 to M9 frozen
     - not applicable
     - not applicable
     - none added, removed, moved or resized, 52 nets routed again; changed masks M1 to M6 and
       V1 to V5; the sign-off counts the same, and its frozen check passes
     - meco-01, signoff-15
   * - Metal-only: equivalence of the routed netlist with the patched RTL
     - not applicable
     - not applicable
     - equivalent with ``scan_en`` at 0, the three spare flops paired with the registers they hold
     - meco-01
   * - Metal-only: ``UPGRADE_CTRL.DISABLE`` as the interface document gives it; the ECO's port
       traces with ``DISABLE`` at 0 and the base's core ports with it at 1
     - not applicable
     - not applicable
     - all 12 runs pass, the switch run among them; ``DISABLE`` at 0: 191,744 cycles equal
       to ``fbs_eco``'s; at 1: 189,048 cycles equal to the base's on those ports
     - ``make meco-bench``, ``meco-trace-compare-eco``, ``meco-trace-compare-base``

Spare cells and the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base carries 718 spare cells in 39 clusters on a staggered grid over the L, with more
clusters over the table loop and beside the register unit, and each cluster holds gates of the
loop's most used functions, repair buffers, ties and one core flop, plus two APB flops under the
registers. With the 80 cells on the spare flops' chain hops they take 1.98% of the routed cells,
and a logic cell lies 8.8 um from the nearest cluster's centre at the median (the floorplan
document, section Spare cells). The write-upgrade ECO carries every spare over as the base has it.

``fbs_meco`` is 22 point edits and 5 rewires on free spares of the routed ``fbs_eco``
(``meco/edits.txt``). Its 52 changed nets are routed again on M2 to M4 with every other net held,
and a comparison of the two DEFs shows that no other net and no cell changed (``meco-01``). The
changed masks are M1 to M6 and V1 to V5. M5, M6, V4 and V5 change only because seven of the
rerouted nets had wires there, and M7 to M9 and V6 to V9 keep the masks of ``fbs_eco``.

Worst setup slack by group
~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS and 1.0 ns, in the router's timer on each layout's own extraction (``scripts/path_groups.tcl``;
runs ``speed-02`` and ``loop-groups-01`` for release 1.2, and ``make loop-groups`` on the layouts
of ``signoff-14`` and ``meco-01`` for release 1.3).

The loop's rows are the loop slack report's groups under its names. Each is the worst path from the
group's start registers to its ends, whichever endpoint it reaches, so the rows equal
``make loop-slack-routed``, ``eco-loop-slack`` and ``meco-loop-slack``, and ``make loop-groups``
prints both for one layout. The loop starts at the decision registers and, for the table's own
ends, at the scheduler's state. Every other row takes the worst path of each endpoint and files it
by where that path starts and ends. An endpoint whose worst path lies in a loop group counts only in
that group.

.. list-table::
   :header-rows: 1

   * - Group (ps)
     - ``fbs`` 1.2
     - ``fbs`` 1.3
     - ``fbs_eco`` 1.2
     - ``fbs_eco`` 1.3
     - ``fbs_meco`` 1.3
   * - Loop to the table registers (``table``)
     - +164.7
     - +220.5
     - +123.4
     - +174.8
     - +173.2
   * - Loop to the pending updates (``pending``)
     - +407.1
     - +381.1
     - +281.8
     - +305.8
     - +304.3
   * - Loop to the way write pins (``way_write``)
     - +538.4
     - +523.9
     - +538.3
     - +522.1
     - +522.1
   * - Loop to the way write clock gates (``write_gate``)
     - +606.4
     - +589.0
     - +597.5
     - +587.2
     - +585.8
   * - Loop to the scheduler (``to_scheduler``)
     - +274.3
     - +265.7
     - +42.8
     - +59.8
     - +58.8
   * - Loop to the replay FIFO (``to_replay``)
     - +199.9
     - +201.3
     - +51.6
     - +76.5
     - +74.8
   * - Table stages T0 and T1
     - +95.3
     - +131.2
     - +94.9
     - +119.7
     - +119.0
   * - Sort array
     - +86.2
     - +120.0
     - +82.7
     - +114.8
     - +115.0
   * - SRAM reads
     - +110.3
     - +142.6
     - +110.2
     - +141.9
     - +141.9
   * - SRAM writes
     - +134.8
     - +157.8
     - +25.6
     - +49.8
     - +49.7
   * - Port inputs, worst
     - +75.1 (fault ingress)
     - +118.7 (fault ingress)
     - +75.1 (fault ingress)
     - +118.7 (fault ingress)
     - +118.7 (fault ingress)
   * - Other register paths
     - +100.7
     - +130.0
     - +19.5
     - +25.0
     - +24.5

On the spare base the worst loop group of ``fbs`` is ``to_replay``, 19.2 ps below ``table``, which
was the worst in release 1.2. The ECO's worst register path now runs from a credit register to the
enable of descriptor 0's clock gate.

Power
~~~~~

The sign-off's power at TT on the workload run of each level, at the level's own period, for
release 1.2 (``signoff-11``) and release 1.3:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Release 1.3 (mW)
     - Leakage, release 1.3 (mW)
   * - ``fbs``
     - 52.98
     - 53.13
     - 1.525
   * - ``fbs_1g``
     - 57.35
     - 57.52
     - 1.525
   * - ``fbs_eco``
     - 53.02
     - 53.16
     - 1.527
   * - ``fbs_eco_1g``
     - 57.40
     - 57.57
     - 1.527
   * - ``fbs_meco``
     -
     - 53.04
     - 1.527
   * - ``fbs_meco_1g``
     -
     - 57.37
     - 1.527

Release 1.3's figures of ``fbs`` and ``fbs_eco`` are those of ``signoff-14``. The spare base draws
0.14 to 0.17 mW more, 0.07 to 0.08 mW of it in the clock group and 0.027 mW in leakage
(``spare-01``). The spares themselves leak 0.7 uW, while the SLVT cells' leakage rose by
0.030 mW, more than the whole rise. The tree and route repairs added those cells on the new
placement: they are 4,748 of the base's 40,332 routed cells (11.8%, against 2,594 of 39,428 in
release 1.2) and leak 0.064 mW of the standard cells' 0.107 mW at TT.

The split by group below is release 1.2's (``make power-breakdown``, ``signoff-11``), with release
1.1's beside it (``signoff-09``). On ``signoff-14``'s reports the same script gives ``fbs`` at 1 GHz
the same SRAM figures, 2.69 mW in the tree, 5.75 mW in the flops and 1.70 mW in logic and
standard-cell leakage.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``fbs`` 1.1, 800 MHz
     - ``fbs`` 800 MHz
     - ``fbs`` 1 GHz
     - ``fbs_eco`` 800 MHz
     - ``fbs_eco`` 1 GHz
   * - SRAM clock pins
     - 10.44
     - 10.44
     - 12.87
     - 10.44
     - 12.87
   * - SRAM fixed, 3 mW per macro
     - 33.00
     - 33.00
     - 33.00
     - 33.00
     - 33.00
   * - SRAM leakage and pins
     - 1.49
     - 1.49
     - 1.51
     - 1.49
     - 1.51
   * - Clock tree
     - 2.14
     - 2.10
     - 2.60
     - 2.10
     - 2.61
   * - Flops
     - 4.69
     - 4.61
     - 5.72
     - 4.62
     - 5.74
   * - Logic and standard-cell leakage
     - 1.26
     - 1.35
     - 1.65
     - 1.36
     - 1.67
   * - Total
     - 53.02
     - 52.98
     - 57.35
     - 53.02
     - 57.40

The fixed 33 mW of the eleven macros doesn't scale with the clock, so the 1 GHz grade costs
4.37 mW more than the 800 MHz one, most of it in the SRAM clock pins (2.43 mW) and the flops
(1.11 mW).

Open points
~~~~~~~~~~~

These weaknesses stay in view after the release.

- 3,396 of the 39,614 logic cells (8.6%) lie more than 15 um from a spare cluster's centre, up to
  26.9 um. 2,824 of them sit in the macros' pin channels, where no cluster may stand, and the rest
  where a grid point fell on a macro. The only change made on spares so far is ``fbs_meco``, and it
  used no spare buffer.
- The spare base holds nearly twice as many SLVT cells as release 1.2 (11.8% of the routed cells
  against 6.6%) with the flow's settings unchanged. The tree and route repairs added them on the new
  placement, and their paths were not traced (``spare-01``).
- FF hold is +13.7 ps in ``fbs`` and +13.0 ps in ``fbs_eco``, whose worst endpoint is one of the
  ECO's own flops into the descriptor queue SRAM, 3.1 ps over the 9.9 ps floor. A parent that times
  the block flat can lose a few picoseconds of it. No flat run was made.
- The equivalence check pairs the three spare flops of ``fbs_meco`` with the RTL registers only
  when they are renamed after those registers in its own copy of the netlist, from the stage's
  register list. Under their spare names it ends without a proof. The sign-off's own equivalence
  passes on the spare names.
- The metal-only route holds every other net as special wiring, which loses the clock root nets'
  non-default spacing, so obstructions round their 310 shapes stand in for the router's own
  handling. The wiring comparison checks only the changed nets' shapes against those root nets.
- The inverter behind ``UPGRADE_CTRL``'s holding flop drives both the holding mux beside the
  registers and the core copy's mux in cluster 19, a load 99.7 um away. That path is the
  configuration crossing, timed as a maximum delay of one core period (``meco-01``).
- 2,557 of the base's 4,260 hold cells sit on the units' scan inputs, and 24 more on the spare
  flops'. In release 1.2, a margin of 10.5 ps for scan inputs and 13 ps for the rest saved only 106
  to 210 hold cells and was not kept (``hold-02``): most scan hops need a cell to meet the +9.9 ps
  FF hold floor at any margin.
- The clock tree's skew at the registers is 37.9 ps in ``fbs`` and 39.2 ps in ``fbs_eco``
  (35.5 ps in release 1.2 and 17.4 ps in release 1.1), within the sign-off's bars.
- Coverage of lines and branches is 99.4% and 99.0%: the SRAM models' idle branches can't be
  reached with gated clocks.
- The tracker's enable held at 1 survives every bench test in ``fbs``, and the sign-off still
  counts it: it costs power and nothing that the ports show. The SRAM duty check
  (``make sram-duty``) catches it, reading the tracker enabled at 100% of the edges against the
  plan's 29.3% (``mutants-02``). The sign-off's mutant run reads only the locked bench.
- One mutant of the scheduler's open-run end survives every test in both revisions and stays a
  survivor in the sign-off's count. ``make prove-open-run`` proves that no input can show it, in
  a miter that cuts the blocks other than the scheduler and the in-flight table.
- The descriptor-hold proof starts both copies from zero and says nothing about scan shift. It
  rests on the register files' read clocks being stopped whenever their read enables are low.
- The release trace comparisons run in two states (Verilator) and in four (the simulator,
  ``release-compare-03``), and the metal-only comparisons in two. None covers the gate-level
  netlists.
- The interface document gives the edge at which a lookup enters the table but not the one at
  which it is decided, no bound for a write gathered into the next transfer, and no outcome for a
  transfer under way when the core reset asserts. The metal-only bench allows two edges, two
  transfers and either outcome there. Its comparison with the ECO RTL sets ``apb_pslverr`` aside
  around the one ``UPGRADE_CTRL`` write, which the older RTL answers with an error (``meco-bench-01``).
- The protocol models do not include ``UPGRADE_CTRL.DISABLE``. Only the bench's ``test=switch``
  covers where a change of it meets a batch, a held page, a transfer or a reset.
- All SRAM timing and power rest on typical-only models, so the timing, power and IR figures
  are estimates.
- The sign-off reads the locked ``cells = 68000`` as the planned size, so its size check would
  admit 102,000 synthesized cells. The limit is a loose ceiling on purpose.
- Several held pages of one run are upgraded one round trip at a time, because a map-done
  names only a tag (design review E5). Bits 95:64 of an upgrade descriptor are not specified.
- The write-upgrade form of the pipeline model is cut down to fit its time limit, as the
  protocol models document says.
- CI runs three lanes side by side. It took 16 min 8 s with two (``ci-1.2``), and 26 min 0 s
  with three beside a sign-off run before the lanes were balanced, then 17 min 16 s beside the
  release run (``ci-1.3``). Each lane now takes 15 to 17 minutes, so there is little headroom
  under the 20-minute aim; the metal-only lane's bad-bench step builds six benches.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds spare cells to the base layout and the metal-only revision ``fbs_meco``. The
RTL, constraints and bench of ``fbs`` and ``fbs_eco`` are release 1.2's.

- Spares: ``flow/spares.tcl`` places 39 clusters of spare cells after the first global placement
  and fixes them before the chains are stitched, 718 cells with 55 flops. ``make spare-mix``
  derives their mix from the synthesized netlist. ``make spare-table`` writes
  ``doc/spare_cells.csv``, and ``spare-check`` and ``eco-spare-check`` check every spare in the
  base and the ECO. The floorplan document derives the grid and the mix (section Spare cells), and
  placement is redone when the settings, the spare script or the mix change.
- ECO stage: the scan netlist step carries the spares, their tie nets and the spare flops' chain
  places over from the base. The stage keeps every spare out of the netlist update and its repairs,
  puts no new flop beside a spare's chain hop, and stops if any spare pin changed. A new step
  buffers long wires on paths that fail setup on the routed wires. On the spare base it opened no
  net, and the SLVT swap was not needed, so the ECO counts 315 cells against 340. The frozen
  exceptions of ``fbs_eco`` are regenerated.
- Register: ``UPGRADE_CTRL`` at 0x30, whose bit ``DISABLE`` turns the write upgrade off in
  ``fbs_meco`` (the interface document and the plan, sections Upgrade switch revision, and the
  integration notes, section The upgrade switch). ``meco/rtl.patch`` adds the register, its
  holding flop, the core's copy and one gate on each of the two decisions that start an upgrade.
- Metal-only stage: ``make meco`` maps the 22 edits and 5 rewires of ``meco/edits.txt`` on the
  nearest free spares, routes the 52 changed nets in a session of their own with every other net
  held, splices their wiring into the patched DEF with ``scripts/def_splice.py``, and proves with
  ``scripts/def_wires_compare.py`` that no other net and no cell changed. The equivalence check
  pairs the spare flops by the registers that they hold. The sign-off levels ``fbs_meco`` and
  ``fbs_meco_1g`` freeze every cell, the tree, the pins, the outline and M7 to M9, and allow
  exactly the 52 rerouted nets.
- Bench: ``meco/tb.patch`` adds ``test=switch`` and its parts, and ``+disable`` for every run.
  Each run writes ``UPGRADE_CTRL`` once before its test, and the APB reset run probes 0x38 for an
  unmapped address in place of 0x30 (design review M3). ``meco/design.json`` lists the sign-off's
  twelve runs.
- S3: the slack-by-group table takes the loop report's six loop groups, with their start and end
  sets, and the targets table gives the worst loop group of each revision at each grade
  (``loop-groups-01``). The loop report writes to ``LOOP_DIR``, and ``make loop-groups`` runs both
  on one layout.
- ``make signoff`` signs off the six levels, three at a time, and runs the metal-only revision's
  own checks, equivalence, bench, trace comparisons, loop slack and path report.
- CI runs the metal-only revision in a third lane.
- ``make handoff`` hands off the three revisions, compares each abstract with the base's, and
  adds the metal-only change's masks, spare mapping, rerouted nets and equivalence verdict.
- The design review gains M1 to M5, from reading the spare and metal-only plan.

Release 1.2
-----------

Release 1.2 stays buildable from commit e569081, which its figures come from (``signoff-11``),
and its release runs were made from clean checkouts of 07b05ef (``signoff-12``) and 75c1c3a
(``signoff-13``). The tables of release 1.3 above give release 1.2's slack by group and power
beside release 1.3's.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 makes 1.0 ns the layout's own period and signs the same layouts off at both grades.
The bench and the ECO's bench patch are those of release 1.1.

- Levels: ``signoff/fbs_1g.limits.toml`` is the locked limits with ``core_clk`` at 1.0 ns.
  ``fbs_1g`` and ``fbs_eco_1g`` read the same builds as ``fbs`` and ``fbs_eco``, which pass
  ``CORE_PERIOD_PS = 1250`` through their functional mode's variables. The shared settings are in
  ``signoff/fbs.common.toml`` and ``signoff/fbs_eco.common.toml``. The 1 GHz levels run their
  power workload at 1.0 ns.
- RTL, frozen at d1a2e7d from the analysis ``speed-01``: the descriptor queue's holding register
  and its ``fetched`` flag are gone, proved redundant with the register files' read clocks gated
  (``make prove-descriptor-hold``, ``proofs-03``), and the replay ring's data are written on every
  decided clear, so the ECO's late replay valid loads only the ring's pointers. The ECO patch is
  rebased. Every bench run of both revisions gives release 1.1's port traces.
- Synthesis, the flow and the ECO stage work at 1.0 ns. Nothing else in synthesis changed: at the
  grade's period it closes the sort array, the table stages and the counters, which missed by up
  to 98 ps when release 1.1's layout was timed at 1.0 ns.
- The SRAM clock gates are fed one tree level above their nearest register leaf, so the macros
  are clocked about 9 ps after their registers' mean at SS instead of 38 ps, and the SRAM inputs
  need 767 hold cells instead of 1,562 (``hold-01``).
- The hold margin on extracted wires is 13 ps (was 14), the ECO revision's floor and the 2.9 ps by
  which the sign-off's extraction reads fast-corner hold lower, which ``hold-01`` traced to the
  parasitics. The ECO stage repairs its own endpoints to 13 ps on its routed wires.
- The ECO stage ends with an SLVT swap in place on setup paths under 10 ps, which took the ECO
  from -6.1 to +19.5 ps at 1 GHz with 27 cells.
- The loop slack, the clock arrivals and the hand-off run at each grade and print the period;
  ``make handoff`` writes each grade's constraints and reports in a folder of its own.
- New scripts: ``scripts/path_groups.tcl`` (setup by group), ``scripts/hold_buffers.tcl`` (hold
  cells by endpoint group), ``scripts/hold_compare.tcl`` (fast-corner hold by timing set-up). The
  design review gains S1, S2 and G1 to G5.
- New own checks, added after the release run and run by ``make signoff`` and CI: each SRAM
  port's enable duty on the workload run against the plan's table (``make sram-duty``, which
  catches the tracker's enable mutant, ``mutants-02``), and both release comparisons in four
  states (``make release-compare-x``, ``release-compare-03``).

Release 1.1
-----------

Release 1.1 stays buildable from its commit 8db8946, the commit of its release run
``signoff-10``. Its figures come from ``signoff-09``, and the plan gives its power by group
against release 1.0.1's (section Power).

Changes since release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the RTL, the clock tree and the ECO stage of both revisions for power. The
bench and the ECO's bench patch are those of release 1.0.1.

- ``power-01`` found that the 17 SRAM clock pins drew 36.58 mW of 81.06 mW, the same in every
  cycle, while their ports are enabled 0.8% to 66% of the workload run. Each SRAM wrapper now
  clocks its macro through ``fbs_clock_gate``: a RAM's ``clk`` by its enable, a register file's
  ``rclk`` and ``wclk`` by their own enables, with ``scan_en`` on each gate's test enable, which
  now reaches ``fbs_fi``, ``fbs_fb``, ``fbs_ms`` and ``fbs_pt``.
- Four register groups that load together and hold for many cycles are on gated clocks: the
  fault-ingress entries (8 gates of 64 flops), the fault buffer's write line slots (4 of 64) and
  read line (1 of 200), and the descriptor registers (4 of 128). Synthesis then gives 31,762
  cells, against 33,521, since their load multiplexers go.
- The clock tree places each SRAM gate, an ``ICGx8DC``, beside the macro clock pin that it
  drives, and feeds the gates of each macro from a ``BUFx4`` beside them, hung on the net that
  feeds the nearest register leaf. The register gates are balanced by the tree builder. The
  repair on extracted wires keeps a hold margin of 14 ps, against 5 ps, so that the fast
  corner's hold stays above release 1.0.1's.
- The ECO is applied to the new base by the same stage. It now counts a new cell that takes a
  removed cell's name as removed and added, and keeps base cells locked through its repairs,
  which had moved three of them on the new base. The sign-off counts 299 cells added, moved or
  resized (1.0.1: 274), and ``make eco-except`` checks the frozen exceptions against the stage's
  own list.
  The RTL patch is rebased on the gated base, with the same change.
- New checks: ``make release-compare`` and ``eco-release-compare`` run every bench run of each
  revision on release 1.0.1's RTL (a generated copy in ``rtl/release_1_0_1/``) and on the
  current RTL; ``make clock-arrivals`` reports the clock's arrival at every kind of sink;
  ``make power-breakdown`` splits a sign-off run's power. The loop slack now reports the table
  ways' clock gates, and the open-run proof reads the clock gates of the kept blocks as clock
  enables. Each fails on its bad input.
- The plan's power section and the clocking document describe the gates.

Release 1.0.1
-------------

Release 1.0.1 stays buildable from 8d5ab9e, the commit of its release run ``signoff-08``, whose
records equal ``signoff-05``'s and ``signoff-07``'s.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 changes the bench and its checks only; the RTL, constraints, layout scripts and
ECO stage of both revisions are release 1.0's.

- The bench's run ``test=merge_order`` merges every ordered pair of access types on one page at
  every entry rank that a merge can reach, and back to back, and checks each descriptor from
  the merge rule. It catches the sort array's mutant that survived release 1.0 in both
  revisions. The ECO bench runs it as the last part of ``test=upgrade``, in place of its own
  merge part. ``make bench-bad`` fails it on a weak merge compare at ranks 0, 19 and 37.
- The scheduler's open-run mutant, which the sign-off still counts as a survivor because its own
  equivalence attempt does not end in time, is proved unobservable by ``make prove-open-run``
  and ``make eco-prove-open-run`` (a sequential miter of the top with the scheduler and the
  in-flight table as RTL), which ``make prove-open-run-bad`` fails on two observable changes.
  ``test=limits_table`` gains directed cases of batches that end without an allocation while
  every credit is used up. ``make signoff`` and CI run the proofs.
- The verification document says where the sort array's mutant acts and why no earlier run
  reached it; the records ``mutants-01`` and ``signoff-07`` hold the runs.

Release 1.0
-----------

Release 1.0 stays buildable from d17ef4f, the commit of its release run ``signoff-06``, whose
records equal ``signoff-05``'s. ``handoff-1.0`` built its hand-off in the same checkout.

Changes since the base was frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked limits plan the block at about 34,000 synthesized cells with a ceiling of 68,000
  and hold the frozen outline's area as a goal. The plan gives the per-unit counts.
- The write-upgrade revision: its rules in the interface document, its plan and the plan's
  review (E1 to E5), both protocol models with the upgrade, the RTL and bench patches in
  ``eco/``, the ECO stage ``flow/eco.tcl``, the sign-off configuration ``fbs_eco`` with its
  frozen table, and the records ``eco-01`` to ``eco-05`` and ``signoff-05``.
- ``make handoff`` builds both revisions' hand-off and timing reports and compares their LEFs.
- The routing stage keeps to OpenROAD's commands, with the router's own steps as hooks in
  ``tools/``; its database, DEF and GDS are the same byte for byte.
- The floorplan check reads routed wires from the DEF, and fails on a wire in the notch.
- The README picture is drawn from the routed database with the macros labelled, and the
  floorplan document has a placement picture.
- CI runs the ECO revision's patches, lock, design, bench and coverage checks and its trace
  comparison beside the base's steps.
