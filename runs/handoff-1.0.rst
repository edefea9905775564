handoff-1.0: hand-off reports of both revisions
===============================================

``make handoff`` ran in the clean checkout of the release run ``signoff-06`` (commit d17ef4f),
after ``make signoff``, and took 27 s. These are short excerpts of the two summaries that it
writes. The full reports stay in ``build/handoff/``. Slacks are from the flow's own timing of
the routed databases, one session a mode and corner, so they differ from the sign-off's by a
few picoseconds.

Base revision ``fbs``:

.. code-block:: text

   Worst slack (ps) and failing endpoints
   mode   corner    setup  failing     hold  failing  worst setup endpoint | worst hold endpoint
   func   SS        127.8        0     28.5        0  u_cfg.count[3][30]$_SDFF_PP0_/D | u_fb.write_line[0][2]$_DFFE_PP_/SI
   func   FF        390.3        0      9.4        0  u_fi.entry[3][40]$_DFFE_PP_/D | u_ms.ce_desc[301]$_SDFFE_PP0P_/SI
   shift  SS       5266.9        0     28.5        0  u_cfg.apb_prdata[9]$_SDFF_PP0_/D | u_fb.write_line[0][2]$_DFFE_PP_/SI
   shift  FF       5587.9        0      9.4        0  u_cfg.apb_prdata[9]$_SDFF_PP0_/D | u_ms.ce_desc[301]$_SDFFE_PP0P_/SI
   
   Table loop, setup at SS in the functional mode (ps), worst of each group
   way_write       750.7    6    4  u_pt.p1_entry[51]$_DFF_P_/QN -> u_pt.u_way3.u_mem/wdata_in[51]
   pending         447.8    9    0  u_ms.opened$_SDFF_PP0_/QN -> u_pt.p1_entry[1]$_DFF_P_/D
   table           357.5   11    0  u_ms.opened$_SDFF_PP0_/QN -> u_pt.t2_follows_run$_DFF_P_/D
   to_scheduler    521.1   13    0  u_pt.p1_way[1]$_DFF_P_/QN -> u_ms.reserved[5]$_SDFFE_PP0P_/D
   to_replay       362.7   15    0  u_pt.t2[55]$_DFF_P_/QN -> u_rp.head[13]$_DFFE_PP_/D
   set_compare     432.4    8    0  u_pt.u_way0.u_mem/rdata_out[36] -> u_pt.t2_hit_tag[1]$_DFF_P_/D
   t1_stage        156.7   23    0  u_pt.t1[37]$_DFF_P_/QN -> u_pt.t2_next_vpn[35]$_DFF_P_/D
   t0_stage        361.5   14    2  u_pt.drain_enable$_SDFF_PP0_/QN -> u_pt.u_way2.u_mem/raddr_in[4]
   clear_accept    308.4   19    3  u_pt.drain_enable$_SDFF_PP0_/QN -> u_rp.walk_vpn[32]$_DFFE_PP_/D
   u_pt_any        156.7   23    0  u_pt.t1[37]$_DFF_P_/QN -> u_pt.t2_next_vpn[35]$_DFF_P_/D
   
   Port slack by interface (ps): setup at SS, hold at FF and SS
   mode   iface   in  out  in_setup in_hold_FF in_hold_SS out_setup out_hold_FF out_hold_SS
   func   fi     260    4     203.6       16.3       60.5     259.5        45.7       111.5
   func   ce       4  516     451.5       29.2       83.0     478.2        29.1        53.3
   func   md       9    1     320.2       20.9       60.1     460.4        59.4       112.5
   func   rp       1   61     260.5       31.1       90.1     486.7        33.1        59.0
   func   apb     47   34    5266.9       14.9       37.9    5763.3        37.3        82.9
   func   scan     9    8     567.1       16.0       41.3     603.4        32.2        60.6
   func   rst      2    0    1150.2       none       none      none        none        none
   none: no timed path. The resets have no outputs and no hold check.
   

Write-upgrade revision ``fbs_eco``:

.. code-block:: text

   Worst slack (ps) and failing endpoints
   mode   corner    setup  failing     hold  failing  worst setup endpoint | worst hold endpoint
   func   SS        127.6        0     29.0        0  u_cfg.count[3][30]$_SDFF_PP0_/D | u_cfg.count_snapshot[2][5]$_DFFE_PP_/SI
   func   FF        385.7        0     10.1        0  u_fi.entry[3][40]$_DFFE_PP_/D | u_ms.ce_desc[250]$_SDFFE_PP0P_/SI
   shift  SS       5265.3        0     29.0        0  u_cfg.apb_prdata[9]$_SDFF_PP0_/D | u_cfg.count_snapshot[2][5]$_DFFE_PP_/SI
   shift  FF       5587.1        0     10.1        0  u_cfg.apb_prdata[9]$_SDFF_PP0_/D | u_ms.ce_desc[250]$_SDFFE_PP0P_/SI
   
   Table loop, setup at SS in the functional mode (ps), worst of each group
   way_write       750.2    6    4  u_pt.p1_entry[51]$_DFF_P_/QN -> u_pt.u_way3.u_mem/wdata_in[51]
   pending         431.4    9    0  u_ms.opened$_SDFF_PP0_/QN -> u_pt.p1_entry[1]$_DFF_P_/D
   table           245.6   22    3  u_pt.drain_enable$_SDFF_PP0_/QN -> u_pt.retry_slot[1][17]$_DFF_P_/D
   to_scheduler    139.6   23    3  u_pt.drain_enable$_SDFF_PP0_/QN -> u_ms.free_map[32]$_SDFF_PP1_/D
   to_replay       152.1   20    5  u_pt.drain_enable$_SDFF_PP0_/QN -> u_rp.ring[1][45]$_DFFE_PP_/D
   set_compare     372.8    8    0  u_pt.u_way0.u_mem/rdata_out[36] -> u_pt.t2_hit_tag[1]$_DFF_P_/D
   t1_stage        155.9   23    0  u_pt.t1[37]$_DFF_P_/QN -> u_pt.t2_next_vpn[35]$_DFF_P_/D
   t0_stage        248.5   21    3  u_pt.drain_enable$_SDFF_PP0_/QN -> u_pt.t1[17]$_DFF_P_/D
   clear_accept    247.0   21    3  u_pt.drain_enable$_SDFF_PP0_/QN -> u_rp.reserved[2]$_SDFFE_PP0P_/D
   u_pt_any        155.9   23    0  u_pt.t1[37]$_DFF_P_/QN -> u_pt.t2_next_vpn[35]$_DFF_P_/D
   
   Port slack by interface (ps): setup at SS, hold at FF and SS
   mode   iface   in  out  in_setup in_hold_FF in_hold_SS out_setup out_hold_FF out_hold_SS
   func   fi     260    4     203.7       19.7       60.5     251.6        41.0       111.5
   func   ce       4  516     453.2       31.4       80.3     470.1        24.2        53.3
   func   md       9    1     320.0       24.6       60.5     452.4        59.3       112.7
   func   rp       1   61     257.0       36.5       93.5     478.7        33.0        59.1
   func   apb     47   34    5265.3       14.9       37.9    5763.4        37.3        82.9
   func   scan     9    8     567.1       16.0       41.3     603.4        27.5        60.7
   func   rst      2    0    1147.7       none       none      none        none        none
   none: no timed path. The resets have no outputs and no hold check.
   
   Abstracts of the two revisions
   lef: same outline (179.28 BY 149.04), 960 pins with the same shapes, notch on 10 layers

The shift mode's port lines are left out above. Their setup slack exceeds 5.2 ns on every
interface, and their hold columns equal the functional mode's. No mode or corner has a failing
endpoint in either revision, and the two abstracts have the same outline, pins and notch.
