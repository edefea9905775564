loop-first, loop-new: the table loop restructured
=================================================

The table's decision closes a one-cycle loop. Each T2 decision forms the update that the next
lookup's T2 must see, and the first RTL also did the 37-bit page compares against both pending
updates, the 44-bit join compares against the lookups in T1 and T0 and the retry buffer, and the
way write in that same cycle. We restructured the loop without adding a cycle at any port, and
the port traces of every bench run are the same as with the first RTL. The first RTL's loop
files are kept in ``rtl/loop_first/`` under their module names.

Both variants were synthesized and placed with the same flow files (commit ``cb02fef``), in
``build/loop/first`` (``loop-first``, the first RTL with ``rtl/loop_first/`` in place of
``rtl/fbs_pt.sv`` and ``rtl/fbs_ms.sv``) and ``build/loop/new`` (``loop-new``). Slack is at SS
after placement, with ideal clocks and estimated wires, from ``make loop-slack``. The flow is
repeatable: placing ``loop-new`` twice gave the same figures.

What limited the first loop
---------------------------

In ``loop-first`` the decision's worst paths started at the T2 page bits, ran through the page
compares against p1 and p2, the cover and merge of the ways, hit and allocate, and then fanned
out to the way write pins, to the scheduler's open run (about 150 enable loads on ``allocate``
and its ``open``) and to the pending updates. The worst path of all was the join look-ahead:
from the retry buffer's valid bits through the T0 select, the 44-bit compare of the selected
entry with the clear's page, the joined engines and the replay FIFO's head in the replay unit.
Those paths had 16 to 21 levels.

What changed
------------

T0 compares each of its sources (drained entry, retry slots, clear) with the lookup in T1, page
and set, and selects the result with the same one-hot select as the lookup. Registered once,
the flag tells T2 whether a clear joins the lookup behind it. Registered again, it tells T2
whether the youngest pending update (p1) is in its set and has its page, because that update
is the one formed by the lookup ahead of it. The retry slots carry a registered flag that their
page is the page in T2, and the joined engines are taken from each source directly.

The way write moved one cycle later, from the p1 registers, so the decision now ends at flops.
A lookup then meets three pending updates. T1 lays the two older ones over the row that T0 read
(the oldest of them was written in the cycle the row was read, whose read data is unknown) and
registers the set as they leave it. T2 lays only p1 over that view, and forms hit and free both
with and without p1's way, selecting last by whether p1 is in the set. The tag compare for a
clear is taken per source in T1 and selected with the tag's own select, which needs the hit to
come from one source. An assertion checks that in every bench run. Initialization now writes
free entries with every other field at 0, and no lookup reads those fields.

The scheduler takes a decided lookup into its open run one cycle later: it copies the lookup and
the tag candidate in every cycle, and forms the run's fields from the copies, the registered
decision and the fields held from the cycle before. ``open`` and ``allocate`` now drive about 25
loads. T0 forms each source's set before the select, and compares it with T1's set per source.

Results
-------

Levels count the cells between the launching register and the endpoint, with the buffers and
inverters that repair put in.

.. list-table::
   :header-rows: 1

   * - Paths
     - ``loop-first`` slack (levels)
     - ``loop-new`` slack (levels)
   * - Decision to the way write pins
     - +341 ps (16), ``t2_set[5]`` to ``u_way2`` ``wen_in``
     - +880 ps (2), ``p1_entry[63]`` to ``u_way2`` ``wdata_in[63]``, no longer in the loop
   * - Decision to the pending updates
     - +415 ps (16), ``t2_set[5]`` to ``p1_valid``
     - +667 ps (9), ``t2_p1_same_set`` to ``p1_valid``
   * - Decision to the retry buffer and the other table registers
     - +473 ps (14), ``t2[43]`` to ``drain_enable``
     - +400 ps (12), ``u_ms.opened`` to ``t2_follows_run``
   * - Decision to the scheduler
     - +303 ps (18), ``t2_set[5]`` to ``u_ms.tag_candidate[2]``
     - +469 ps (14), ``t2_follows_run`` to ``u_ms.reserved[2]``
   * - Decision to the replay FIFO
     - +281 ps (21), ``retry_valid[0]`` to ``u_rp.head[14]``
     - +449 ps (12), ``t2[57]`` to ``u_rp.head[9]``
   * - **Loop, worst**
     - **+281 ps**
     - **+449 ps**
   * - T1 set compare, way read data to T2 registers
     - +499 ps (12)
     - +478 ps (9)
   * - T1 page increment, ``t1`` to ``t2_next_vpn[35]``
     - +190 ps (19)
     - +149 ps (21)
   * - T0 to the way read pins
     - +336 ps (12)
     - +430 ps (12)
   * - T0 clear accept to the walk
     - +341 ps (19)
     - +406 ps (17)
   * - Whole design, worst (sort array)
     - +117.7 ps
     - +88.8 ps
   * - Cells, registers and area at synthesis
     - 30,207, 6,298, 9,338.9 um2
     - 30,529, 6,439, 9,415.0 um2

The names are those of ``u_pt`` unless another unit is named. The new worst decision path to
the table's registers is a T1 path: the open run's next page, now selected from the held field
and the copy, through the compare with the lookup in T1. The worst loop path is now the join of
a drained entry with a clear in T2. Its 44-bit compare of the sort array's entry 0 with the page
in T2 stays in T2, since the entry that drains next is known only inside the sort array.

From ``build/loop/new/flow/loop_slack.rpt``::

    pending         667.3    9    0  u_pt.t2_p1_same_set$_DFF_P_/QN -> u_pt.p1_valid$_SDFF_PP0_/D
    to_scheduler    469.2   14    0  u_pt.t2_follows_run$_DFF_P_/QN -> u_ms.reserved[2]$_SDFFE_PP0P_/D
    to_replay       449.2   12    0  u_pt.t2[57]$_DFF_P_/QN -> u_rp.head[9]$_DFFE_PP_/D

Port traces
-----------

``make trace-compare`` builds the bench in Verilator with assertions on, once with the first
RTL and once with the restructured RTL, runs the eleven bench runs of ``design.json`` with
``+trace`` in both, and compares the core-port and APB lines. Every run passed the bench in
both variants, and all 128,822 core cycles and 16,100 APB cycles were equal.

``make trace-compare-bad`` runs the same comparison against ``tests/cases/trace/fbs_pt.sv``, in
which a clear joins the lookup behind it by the T0 compare, one cycle early. The random run with
seed 1 passed the bench but differed from trace line 4,245, the join run failed the bench, and
the comparison failed as it must.

``make trace-events`` counts how often the bench runs reach each case of the restructured loop.
Over all eleven runs, of 57,504 decisions:

.. list-table::
   :header-rows: 1

   * - Case
     - Count
   * - Attach from the read view, from p2, from p1
     - 10,167, 1, 0
   * - Clear from the read view, from p2, from p1
     - 21,002, 11, 15
   * - Allocate, of them right after an allocate
     - 21,068, 13,504
   * - Send back
     - 5,210
   * - Clear joins the lookup in T1, a drained entry in T0, a slot leaving, a slot staying
     - 2, 15, 19, 41
   * - Older update laid over a way in T1, with the lookup's page
     - 1,122, 32
   * - p1 in the set with another page
     - 934

The bench never makes a fault attach to the page that the lookup just ahead of it attached or
allocated, because the sort array merges a page's faults, and it reaches an attach through p2
once and the join with the lookup in T1 twice. Those cases rest on a few cycles of trace.

Bench sign-off
--------------

``signoff run signoff/fbs.toml --only design,bench`` on the restructured RTL passed design (14
of 14 items) and bench (15 of 15), with 2,560 sustained cycles for 1,568 faults and 5 cycles
from map-done to replay, as before.

Routed
------

Both variants were then taken through clock trees, routing and extraction at the frozen
outline and batch depth (commit 7ab78d6), the first RTL in ``build/loop/first40`` and the
restructured one in ``build/flow``, and timed with ``make loop-slack-routed``: the built trees
propagated, the extracted wires read, at SS with the 5% derates and 30 ps of uncertainty.

.. list-table:: Loop slack after routing, SS (ps, logic levels in brackets)
   :header-rows: 1

   * - Paths
     - first RTL (loop-first40)
     - restructured (route-04)
   * - Decision to way write pins
     - +253.5 (16)
     - +750.7 (6)
   * - Decision to pending updates
     - +357.3 (15)
     - +447.8 (9)
   * - Decision to other table registers
     - +387.8 (15)
     - +357.5 (11)
   * - Decision to scheduler
     - +305.2 (17)
     - +521.1 (13)
   * - Decision to replay FIFO
     - +250.8 (19)
     - +362.7 (15)
   * - **Loop worst**
     - **+250.8**
     - **+357.5**

.. code-block:: text

   loop: to_replay       250.8   19    0  u_pt.retry_valid[1]$_SDFF_PP0_/QN -> u_rp.head[5]$_DFFE_PP_/D
   loop: table           357.5   11    0  u_ms.opened$_SDFF_PP0_/QN -> u_pt.t2_follows_run$_DFF_P_/D

The routed loop keeps 357.5 ps of its 1.25 ns, well over the 62 ps that the base must leave
for the next revision's extra gates in T2. The whole design's worst routed setup path is in
the sort array's key broadcast (+127.8 ps in the flow, sign-off in ``signoff-02``), not in the
loop.

What was not checked
--------------------

The placed figures above have ideal clocks and estimated wires. The SRAM timing is
typical-only, so every figure, placed or routed, is an estimate. The variants were compared by their port traces over the
bench, not proved equal. The placement is sensitive to small netlist changes: a variant whose
only difference was the form of the T1 page increment placed the replay path at +335 ps and
the scheduler path at +595 ps. The T1 page increment is the worst endpoint in ``u_pt`` in both
variants. It is outside the loop and unchanged, and its start registers now also feed the T0
and T1 compares.

Routed loop slack by revision
-----------------------------

The write-upgrade ECO adds the hold decision to T2 and gates the tag release and the entry
registers' select with it, so its loop is measured on the ECO's routed database by the same
groups (``make eco-loop-slack``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Loop worst at SS, routed
     - Group and path
     - Run
   * - First RTL
     - +250.8 ps
     - to_replay, ``u_pt.retry_valid[1]`` to ``u_rp.head[5]``
     - loop-first40
   * - Restructured base
     - +357.5 ps
     - table, ``u_ms.opened`` to ``u_pt.t2_follows_run``
     - route-04
   * - ECO revision
     - +139.6 ps
     - to_scheduler, ``u_pt.drain_enable`` to ``u_ms.free_map[32]``
     - eco-05
