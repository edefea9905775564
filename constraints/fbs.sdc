# Constraints of fbs for the modes func and shift (times in ps, loads in fF)

# Mode
# Sign-off names the mode. Without one, as in synthesis and layout, we keep the functional clocks and leave
# scan_en free, so that shift paths get their hold repair along with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# Core clock
# The layout is built at the 1 GHz grade. The 800 MHz level sets CORE_PERIOD_PS to 1250 in its mode's
# variables, and scripts that time the design outside the sign-off set it in the environment.
set core_grade_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_grade_period $::env(CORE_PERIOD_PS) }
if {[info exists ::CORE_PERIOD_PS]} { set core_grade_period $::CORE_PERIOD_PS }
set core_period [expr {$mode eq "shift" ? 10000 : $core_grade_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models are typical only, so they carry twice the variation of the cells. A derivative with other
# memories names its masters in SRAM_MASTERS.
set sram_masters {fakeram_256x64 fakeregfile_128x64}
if {[info exists ::env(SRAM_MASTERS)]} { set sram_masters $::env(SRAM_MASTERS) }
if {[info exists ::SRAM_MASTERS]} { set sram_masters $::SRAM_MASTERS }
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable
# In func the scan multiplexers are held on their functional input.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# In shift every scan multiplexer passes the chain.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Budgets by interface, functional and shift
if {$mode eq "shift"} {
    set fault_budget 4000
    set copy_budget 4000
    set notch_budget 4000
} else {
    set fault_budget 600
    set copy_budget 550
    set notch_budget 440
}
set apb_budget 4000

# Fault ingress
set fault_inputs [get_ports {fi_valid[*] fi_data[*]}]
set_input_delay {*}$core -max $fault_budget $fault_inputs
set_input_delay {*}$core -min 0 $fault_inputs
set_output_delay {*}$core -max $fault_budget [get_ports {fi_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {fi_ready[*]}]

# Copy engines
set_input_delay {*}$core -max $copy_budget [get_ports {ce_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {ce_credit[*]}]
set copy_outputs [get_ports {ce_valid[*] ce_desc[*]}]
set_output_delay {*}$core -max $copy_budget $copy_outputs
set_output_delay {*}$core -min 0 $copy_outputs

# Map-done
set map_inputs [get_ports {md_valid md_tag[*]}]
set_input_delay {*}$core -max $notch_budget $map_inputs
set_input_delay {*}$core -min 0 $map_inputs
set_output_delay {*}$core -max $notch_budget [get_ports md_ready]
set_output_delay {*}$core -min 0 [get_ports md_ready]

# Replay
set_input_delay {*}$core -max $notch_budget [get_ports rp_ready]
set_input_delay {*}$core -min 0 [get_ports rp_ready]
set replay_outputs [get_ports {rp_valid rp_asid[*] rp_vpn[*] rp_engines[*]}]
set_output_delay {*}$core -max $notch_budget $replay_outputs
set_output_delay {*}$core -min 0 $replay_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains 0 to 6 on the core clock, chain 7 on the APB clock
# In func the chains' ends are timed like the notch ports, so that no endpoint is left open.
set scan_budget [expr {$mode eq "shift" ? 4000 : $notch_budget}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# The enable reaches every scan flop of both domains through one buffer tree, timed against the core clock.
if {$mode ne "func"} {
    set_input_delay {*}$core -max [expr {$mode eq "shift" ? 4000 : $notch_budget}] [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Resets
# Both resets are asynchronous at the pins and enter through a two-flop synchronizer, so we bound the wire
# to its first stage and drop the hold check, which has no meaning for an asynchronous input.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between the core and APB clocks
# Configuration and status cross through synchronized enables, so the data must settle within one period of
# the faster clock, and a hold check between unrelated edges means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
