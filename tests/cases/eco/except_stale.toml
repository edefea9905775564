# Frozen table of release 1.0.1, whose except list no longer matches the ECO stage on the 1.1 base
[frozen]
start = "build/flow/6_final.def"
keep = ["clock_tree", "pins", "outline", "placement"]
layers = ["M8", "M9"]
# The 13 flops of the ECO join existing clock leaves, and the removed cells are the gates, ties and buffers of
# the changed registers' old input cones, which the netlist update found dead. The ECO stage writes both lists
# (7_eco_changes.txt).
except = [
    "u_ms.deferred$_SDFF_PP0_", "u_ms.entry_port[0]$_DFF_P_", "u_ms.entry_port[1]$_DFF_P_",
    "u_ms.entry_upgrade$_SDFF_PP0_", "u_ms.hold_port[0]$_DFFE_PP_", "u_ms.hold_port[1]$_DFFE_PP_",
    "u_ms.pass_held$_SDFF_PP0_", "u_ms.track_read_late$_SDFF_PP0_", "u_ms.walk_port[0]$_DFFE_PP_",
    "u_ms.walk_port[1]$_DFFE_PP_", "u_pt.t2_hit_state[0]$_DFF_P_", "u_pt.t2_hit_state[1]$_DFF_P_",
    "u_pt.upgrade_cleared$_SDFFE_PP0P_",
    "_34603_", "_34608_", "_34785_", "_35828_", "_44298_", "_47663_", "_58375_", "_58376_", "_58377_",
    "_58378_", "_58379_", "_58380_", "_58382_", "_58383_", "_58384_", "_58750_", "_58753_", "_58754_",
    "_59132_", "_59176_", "_59177_", "_60119_", "_60120_", "_60187_", "hold6254", "rebuffer1839",
    "u_ms.u_dq_lo.u_mem_3764", "u_ms.u_dq_lo.u_mem_3766", "u_pt.p1_entry[63]$_DFF_P__3779"
]
reason = "the ECO's new flops hang on existing leaves, and the dead gates of the changed cones are removed"
