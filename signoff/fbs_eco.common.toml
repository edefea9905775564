# Sign-off settings of the write-upgrade revision fbs_eco that both grades share

# The base's tree, pins, outline and cells stay where they are, and M8 and M9 carry only the grid.
[frozen]
start = "build/flow/6_final.def"
keep = ["clock_tree", "pins", "outline", "placement"]
layers = ["M8", "M9"]
# The 11 flops of the ECO join existing clock leaves, and the removed cells are the gates, ties and buffers of
# the changed registers' old input cones, which the netlist update found dead. The ECO stage writes both lists
# (7_eco_changes.txt).
except = [
    "u_ms.deferred$_SDFF_PP0_", "u_ms.entry_port[0]$_DFF_P_", "u_ms.entry_port[1]$_DFF_P_",
    "u_ms.entry_upgrade$_SDFF_PP0_", "u_ms.pass_held$_SDFF_PP0_", "u_ms.track_read_late$_SDFF_PP0_",
    "u_ms.walk_port[0]$_DFFE_PP_", "u_ms.walk_port[1]$_DFFE_PP_", "u_pt.t2_hit_state[0]$_DFF_P_",
    "u_pt.t2_hit_state[1]$_DFF_P_", "u_pt.upgrade_cleared$_SDFFE_PP0P_",
    "_32475_", "_32478_", "_32480_", "_40013_", "_42122_", "_43129_", "_43130_", "_43291_", "_53625_",
    "_53626_", "_53627_", "_53628_", "_53629_", "_53630_", "_53632_", "_53633_", "_53634_", "_54003_",
    "_54004_", "_54005_", "_54007_", "_54048_", "_54049_", "_54396_", "_54420_", "_54421_", "hold8057",
    "hold8514", "hold8879", "hold8893", "hold9377", "load_slew4920", "u_ms.u_dq_lo.u_mem_4529",
    "u_ms.u_dq_lo.u_mem_4530", "u_ms.u_dq_lo.u_mem_4532", "u_pt.p1_entry[63]$_DFF_P__4533"
]
reason = "the ECO's new flops hang on existing leaves, and the dead gates of the changed cones are removed"

# Cells the ECO may add, move or resize
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 400

# Outline frozen at RTL freeze (commit 7ab78d6)
[[goal]]
figure = "die_width_um"
max = 179.28

[[goal]]
figure = "die_height_um"
max = 149.04

# Power at TT on the workload run, 20% below release 1.0.1
[[goal]]
figure = "power_mw"
max = 65.0
