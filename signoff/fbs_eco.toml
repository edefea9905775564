# Sign-off of the write-upgrade revision fbs_eco, an ECO on the base's routed database, under the same
# locked limits
include = ["signoff/fbs.limits.toml", "signoff/fbs.sources.toml"]
name = "fbs_eco"
design = "eco/design.json"
patience = 2

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/7_eco.def"
gds = "build/eco/flow/7_eco.gds"

# The base's tree, pins, outline and cells stay where they are, and M8 and M9 carry only the grid.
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
    "_32832_", "_32856_", "_32857_", "_33038_", "_33039_", "_41900_", "_42885_", "_43685_", "_44111_",
    "_44152_", "_45712_", "_54837_", "_54838_", "_54839_", "_54840_", "_54841_", "_54842_", "_54843_",
    "_54844_", "_54845_", "_54846_", "_55589_", "_55632_", "_55633_", "u_ms.u_dq_lo.u_mem_3379",
    "u_ms.u_dq_lo.u_mem_3380", "u_ms.u_dq_lo.u_mem_3382", "u_pt.p1_entry[63]$_DFF_P__3383"
]
reason = "the ECO's new flops hang on existing leaves, and the dead gates of the changed cones are removed"

[[mode]]
name = "func"
sdc = ["constraints/fbs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbs.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Ports that the specification gives no functional budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.440]
load_ff = 5.0

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[inserted]]
ports = ["scan_en", "scan_in", "scan_out"]
stage = "layout"
hold = { scan_en = 0 }
reason = "scan chains are stitched after placement, and the RTL ties the chain outputs low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta"]
modes = ["func"]
reason = "the register reset pin is asynchronous and enters a two-flop synchronizer for assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.acknowledge", "u_cfg.count_request", "u_cfg.count_acknowledge", "u_cfg.core_ready_flop", "u_cfg.core_enabled_flop"]
reason = "four-phase request and acknowledge of the configuration and counter transfers, and the two status levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_xfer_code", "u_cfg.hold_timeout", "u_cfg.hold_credits", "u_cfg.hold_enable"]
reason = "the configuration holding register is stable while the request is high, and the core loads it only from its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.count_snapshot"]
reason = "the counter snapshot is stable while its request is high, and the register side loads it only from its synchronized request"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored, and no register is wider than 16 bits"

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
