# Sign-off settings of the compact derivative fbs_compact that both grades share: the base's macros, ports
# without a budget, scan, crossings and unread inputs, and the derivative's own goals
patience = 2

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
reason = "four-phase request and acknowledge of the configuration and counter transfers, and the two status levels, which STATUS takes once their pair has stood two samples"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_xfer_code", "u_cfg.hold_timeout", "u_cfg.hold_credits", "u_cfg.hold_enable"]
reason = "the configuration holding register is stable while the request is high, and the core loads it only from its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_upgrade_disable"]
reason = "the holding flop of UPGRADE_CTRL is stable while the request is high, and the core loads its copy only from its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.count_snapshot"]
reason = "the core loads the counter snapshot only when it takes a request and raises its acknowledge, neither reset touches it, and the register side loads it only from its synchronized acknowledge"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored, and no register is wider than 16 bits"

# Outline that the partition fixes: 2,963 sites by 493 rows
[[goal]]
figure = "die_width_um"
max = 160.002

[[goal]]
figure = "die_height_um"
max = 133.11

# Power at TT on the workload run, as for the released revisions
[[goal]]
figure = "power_mw"
max = 65.0

# Clock skew at the registers, the sign-off's figure, tighter than the released revisions' by the derivative's
# target
[[goal]]
figure = "clock_skew_ns"
max = 0.020
