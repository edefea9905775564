speed-01: release 1.1's layouts timed at 1.0 ns
===============================================

We timed the routed layouts of release 1.1 (rebuilt from 8db8946's tree, router's setup +152.5 ps
at 1.25 ns) at the 1 GHz grade, to find what fails, why, and what has to change before the first
1.0 ns layout. The constraints are release 1.1's with the core period at 1000 ps. The port budgets
stay in absolute time, so every port path loses the whole 250 ps.

The sign-off (``signoff run signoff/fbs_1g.toml --only slack,clocks`` and the same for
``fbs_eco_1g``, each with its own ``--out``) read:

.. code-block:: text

   fbs_1g      fail setup/func/SS: -0.09198 ns, u_cfg.count[1][0] to u_cfg.count[1][31];
               2497 of 14754 endpoints miss, by 115.1 ns in all
   fbs_eco_1g  fail setup/func/SS: -0.11161 ns, u_pt.retry_valid[0] to u_rp.head[5];
               2761 of 14784 endpoints miss, by 125.5 ns in all

Every other slack item passed in both, hold included. ``scripts/path_groups.tcl`` sorts the
setup paths at SS into the groups below by their start and end. It reads the layout's own
parasitics, so its worst figures lie a few picoseconds from the sign-off's.

.. list-table:: Setup at SS, 1.0 ns, release 1.1's layouts (failing endpoints, worst slack, total negative slack)
   :header-rows: 1

   * - Group
     - ``fbs``
     - ``fbs_eco``
     - Worst path and its cause
   * - Table loop (decision and scheduler state to the table and the way write pins)
     - 0, +200.3 ps
     - 0, +6.8 ps
     - ``u_ms.opened`` to ``u_pt.t2_follows_run``, 15 levels. In the ECO, the retry slots' compare
       adds six levels
   * - ECO loop to the replay FIFO
     - 0, +181.3 ps
     - 144, -145.6 ps, -9.8 ns
     - ``u_pt.retry_valid[0]`` to ``u_rp.head``, 23 levels. The late ``clear_frees`` is the
       replay's valid and enables the ring's 186 data flops (fanout)
   * - ECO loop to the scheduler
     - 0, +233.2 ps
     - 113, -129.0 ps, -5.4 ns
     - ``u_pt.retry_valid[0]`` to ``u_ms.free_map``, 24 levels (logic depth)
   * - Table stages T0 and T1
     - 3, -73.9 ps, -0.2 ns
     - 4, -76.1 ps, -0.2 ns
     - ``u_pt.t1`` to ``u_pt.t2_next_vpn``: the next page's 36-bit increment as a 24-level ripple
       (logic depth, synthesized for 1.25 ns)
   * - Sort array, key broadcast to the entries
     - 2480, -93.7 ps, -143.4 ns
     - 2480, -93.6 ps, -143.4 ns
     - ``u_sd.entry_key[39]`` through the compare, the merge OR over 40 entries and the shift
       select to ``entry_engines``, 33 levels, 30 of them SLVT, 102 um (logic depth)
   * - SRAM reads
     - 0, +442.2 ps
     - 62, -37.4 ps, -1.6 ns
     - ``u_dq_lo`` read data through the head select to ``u_ms.read_row`` in the ECO, 16 levels
       across 38 um; the SRAM pins' late clock (+218 ps against about +196 ps) costs 22 ps
   * - SRAM writes
     - 27, -72.1 ps, -0.4 ns
     - 27, -72.1 ps, -0.4 ns
     - ``u_fi.start`` to the fault buffer's write data, 23 levels, fanout 31, 97 um, with four
       hold buffers on it (hold buffers on a setup path)
   * - Fault-ingress inputs
     - 0, +41.5 ps
     - 0, +41.5 ps
     - ``fi_valid`` to ``u_fi.room``, 7 levels after the 600 ps budget
   * - Replay inputs
     - 2, -59.5 ps
     - 3, -70.6 ps
     - ``rp_ready`` to ``u_rp.ring_count``, 12 levels with a fanout of 64
   * - Copy-engine, map-done and replay outputs, fault-ingress ready
     - 0, +28.4 ps worst
     - 0, +26.9 ps worst
     - ``u_pt.init_busy`` to ``fi_ready``
   * - Other register paths
     - 36, -97.5 ps, -1.5 ns
     - 55, -99.8 ps, -2.2 ns
     - ``u_cfg.count`` 32-bit event counters as 39-level ripple increments; in the ECO the
       descriptor gates' enable from ``u_ms.credit``, 176 um across the L's corner

The fault-ingress inputs read +41.5 ps at 1.0 ns, not the -46 ps that release 1.0's hand-off
suggested. Release 1.1 moved the entries behind their own clock gates, and the tree builder
balanced them near the mean arrival, so the inputs keep their budget. No change is planned there.

Most of the misses are paths that synthesis built for 1.25 ns: ripple increments, a magnitude
compare of low drive and a 40-wide OR. To separate that cause from the RTL's structure, we
resynthesized the RTL at 1.0 ns and ran it through the flow and the ECO stage in a build of its
own, with release 1.1's flow settings. The RTL was release 1.1's with one change, the descriptor
queue's holding register removed (S2 below), which was in the tree when the trial synthesized.
That trial read at SS:

.. list-table:: Release 1.1's RTL without the holding register, synthesized at 1.0 ns (trial)
   :header-rows: 1

   * - Group
     - ``fbs``, routed
     - ``fbs_eco``, routed
   * - Sort array
     - +79.9 ps
     - +79.9 ps
   * - Table stages
     - +150.1 ps
     - +24.7 ps
   * - SRAM reads
     - +100.2 ps
     - +43.5 ps
   * - SRAM writes
     - +114.5 ps
     - +72.0 ps
   * - Replay inputs
     - +143.6 ps
     - +229.3 ps
   * - Other register paths
     - +87.0 ps
     - 167 failing, -78.3 ps, -7.0 ns
   * - Worst, router's figure
     - +75.5 ps
     - -78.3 ps

Synthesis at the grade's period closes every group of the base with 75 ps to spare, so the base
needs no RTL change for speed. The ECO misses in one place. Its worst path runs from the drained
entry's key through the join compare of the retry slots (``join_write``), ``clear_hold`` and
``clear_frees``, which is the replay's valid, and then fans out to 46, 36 and 25 loads as the write
enable of the replay ring's three entries. The ECO added the compare in front of a signal that, in
the base, is the registered ``clear_decide``.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Fix at the cause
     - Expected gain
   * - Sort array, table stages, other register paths, replay inputs
     - Synthesis at 1.0 ns (the layout's own period). No RTL change
     - From -94 ps to about +80 ps, as in the trial
   * - ECO loop to the replay FIFO
     - The ring's data take every decided clear (``replay_write``, the registered
       ``clear_decide``), and only the ring's pointers, count and the head's valid wait for the
       late replay valid. The ring's write place is free whenever a clear is decided, since each
       clear keeps its FIFO place from T0, and the bench asserts it. The port traces stay those of
       release 1.1
     - The 167 failing ring endpoints leave the late signal. The valid then loads six flops, which
       should put the group near the +185 ps of the other replay paths
   * - SRAM reads in the ECO
     - The descriptor queue's holding register goes (finding S2, proofs-03), which takes its
       select off the read data's path to ``issue`` and the credits
     - One mux level on the read data's path to ``issue`` and the credits, which -37.4 ps on
       release 1.1's ECO layout ran through. The trial already had the change and read +43.5 ps
   * - SRAM writes, hold buffers on them
     - The SRAM gates are fed one tree level higher, so that the macros are clocked with their
       registers, and the hold margin drops from 14 to 13 ps (``hold-01``)
     - Fewer hold buffers at the SRAM inputs; reads gain what writes give up, both with margin
   * - ECO loop to the scheduler
     - None in the RTL. The trial reads +299.6 ps
     -

These two RTL changes, and nothing else, go into the RTL freeze of release 1.2. The ECO patch is
rebased onto them and keeps its function. What was not run: no trial on the frozen RTL is part of
this record. The trial's ECO patch was being rebased onto the descriptor change while the trial
ran, so its ECO figures show the loop's cause but are not a record of a finished patch.
