loop-groups-01: the group table's loop rows taken from the loop slack report
=============================================================================

The loop slack report (``scripts/loop_slack.tcl``) times each group of the table loop from its own
start registers to its own ends, and takes the worst path between the two sets. The slack-by-group
table (``scripts/path_groups.tcl``) took the worst path of each endpoint and filed it by where that
path starts. The two disagreed on the ECO revision at 1 GHz: the loop report gave ``to_scheduler``
+42.8 ps and ``to_replay`` +51.6 ps, while the group table gave the loop to the scheduler +271.6 ps
and to the replay FIFO +228.0 ps, and the README's targets row quoted the ``table`` group's +123.4
ps as the loop's figure.

Cause
-----

The decision's worst path to the scheduler ends at ``u_ms.free_map[68]``, but that endpoint's own
worst path comes from the sort array, so the group table filed the endpoint under other register
paths and never saw the path from the decision. The replay FIFO's ``u_rp.head[12]`` is hidden in the
same way. On the routed ECO at 1.0 ns:

.. code-block:: text

   loop: to_scheduler     42.8   20    0  u_pt.t2[66]$_DFF_P_/QN -> u_ms.free_map[68]$_SDFF_PP1_/D
   loop: to_replay        51.6   20    1  u_pt.t2[66]$_DFF_P_/QN -> u_rp.head[12]$_DFFE_PP_/D
   endpoint: u_ms.free_map[68]$_SDFF_PP1_/D worst 19.5 from u_sd.entry_key[0][2]$_DFFE_PP_/QN
   endpoint: u_rp.head[12]$_DFFE_PP_/D worst 26.1 from u_sd.entry_key[0][2]$_DFFE_PP_/QN

The group table's scheduler row then showed the worst of the endpoints left to it (``u_pt.p1_valid``
to ``u_ms.run_ending``), and its replay row a path from the retry buffer into the walk
(``u_rp.walk_vpn[15]``), which the loop report counts apart as ``clear_accept`` and leaves out of the
loop. Its table row joined four of the loop report's groups (table registers, pending updates, way
write pins and write clock gates) into one.

Fix
---

The group table now takes the loop report's six loop groups, ``way_write``, ``pending``, ``table``,
``write_gate``, ``to_scheduler`` and ``to_replay``, with the same start and end sets, and finds each
group's worst path with ``find_timing_paths -from -to``. Its rows are named ``loop_`` and the group.
An endpoint whose worst path lies in one of those groups is left out of the other rows, which keep
their rule: each endpoint's worst path, filed by its start and end. The loop report takes
``LOOP_DIR`` for its reports, so that it no longer has to write beside the database it reads, and
``make loop-groups`` runs both scripts on one layout into ``GROUPS_DIR``.

Layouts
-------

The base is the routed database of ``speed-02`` (router +73.3 ps at SS). The ECO build folder held no
ECO database, so the ECO stage was run again into a scratch folder on the same base database. Its
synthesized netlist was equal byte for byte to the one in the ECO build folder, and it counted 312
cells added, 33 removed, 0 moved and 27 resized and ended at +19.5 ps, as in ``speed-02``. Each loop group
that ``signoff-11`` printed has the same figure here.

Results
-------

Worst setup slack at SS in ps, each loop group from both reports on the same layout. Every group
also has the same start and end pin in both.

.. list-table::
   :header-rows: 1

   * - Group
     - Report
     - ``fbs_1g``
     - ``fbs``
     - ``fbs_eco_1g``
     - ``fbs_eco``
   * - ``table``
     - loop slack
     - +164.7
     - +414.7
     - +123.4
     - +373.4
   * -
     - group table
     - +164.7
     - +414.7
     - +123.4
     - +373.4
   * - ``pending``
     - loop slack
     - +407.1
     - +657.1
     - +281.8
     - +531.8
   * -
     - group table
     - +407.1
     - +657.1
     - +281.8
     - +531.8
   * - ``way_write``
     - loop slack
     - +538.4
     - +788.4
     - +538.3
     - +788.3
   * -
     - group table
     - +538.4
     - +788.4
     - +538.3
     - +788.3
   * - ``write_gate``
     - loop slack
     - +606.4
     - +856.4
     - +597.5
     - +847.5
   * -
     - group table
     - +606.4
     - +856.4
     - +597.5
     - +847.5
   * - ``to_scheduler``
     - loop slack
     - +274.3
     - +524.3
     - +42.8
     - +292.8
   * -
     - group table
     - +274.3
     - +524.3
     - +42.8
     - +292.8
   * - ``to_replay``
     - loop slack
     - +199.9
     - +449.9
     - +51.6
     - +301.6
   * -
     - group table
     - +199.9
     - +449.9
     - +51.6
     - +301.6
   * - Worst loop group
     - both
     - +164.7 (``table``)
     - +414.7 (``table``)
     - +42.8 (``to_scheduler``)
     - +292.8 (``to_scheduler``)

The group table's loop rows at 1.0 ns before and after the change, on the same layouts. The
script as committed before the change gave exactly the figures of ``speed-02``.

.. list-table::
   :header-rows: 1

   * - Row
     - ``fbs`` before
     - ``fbs`` after
     - ``fbs_eco`` before
     - ``fbs_eco`` after
   * - Table loop (after: ``table``; ``pending``, ``way_write`` and ``write_gate`` apart)
     - +164.7
     - +164.7
     - +123.4
     - +123.4
   * - Loop to the scheduler
     - +291.1
     - +274.3
     - +271.6
     - +42.8
   * - Loop to the replay FIFO
     - +239.2
     - +199.9
     - +228.0
     - +51.6

Every other row of the group table at 1.0 ns is unchanged at both revisions, other register paths
at +100.7 ps and +19.5 ps among them. No endpoint fails at either grade.

Not checked
-----------

The sign-off was not run. The decision's paths into the walk and the reserved slots
(``clear_accept``: +239.2 and +116.2 ps at 1 GHz) are in neither report's loop, and lie above the
loop's worst at every level. The loop report takes the first path that the timer returns for each
group without sorting by slack. That was the worst of the group in all 24 cases here, where every
loop path lies in the core clock's group.

Commands
--------

.. code-block:: text

   make -o build/flow/6_final.odb -o build/flow/6_final.def -o build/flow/6_final.v \
       ECO_DIR=build/s3/eco FLOW_THREADS=4 build/s3/eco/flow/7_eco.def
   make loop-groups ECO_DIR=build/s3/eco GROUPS_STAGE=final GROUPS_DIR=build/s3/fbs_1000 CORE_PERIOD_PS=1000 FLOW_THREADS=4
   make loop-groups ECO_DIR=build/s3/eco GROUPS_STAGE=eco GROUPS_DIR=build/s3/eco_1000 CORE_PERIOD_PS=1000 FLOW_THREADS=4
   make loop-groups ECO_DIR=build/s3/eco GROUPS_STAGE=final GROUPS_DIR=build/s3/fbs_1250 CORE_PERIOD_PS=1250 FLOW_THREADS=4
   make loop-groups ECO_DIR=build/s3/eco GROUPS_STAGE=eco GROUPS_DIR=build/s3/eco_1250 CORE_PERIOD_PS=1250 FLOW_THREADS=4

The ``-o`` options keep make from checking the base's stages, which it must not rebuild. The
figures before the change came from the committed ``scripts/path_groups.tcl`` of commit 430cdaa,
run by the router's shell on the same two layouts at 1.0 ns with ``PATH_REPORT`` in the scratch
folder, and the two endpoints' own worst paths from ``find_timing_paths -to`` on the ECO.
