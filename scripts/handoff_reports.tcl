# Timing reports of a routed revision at one corner (REPORT_CORNER) in one mode (SIGNOFF_MODE), on the database
# REPORT_DB with that corner's parasitics REPORT_SPEF, written to REPORT_DIR. The constraints take the core
# period from CORE_PERIOD_PS, and every report names the period it was timed at.
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set corners [list $corner]
source flow/read.tcl
source flow/checks.tcl
set reports $::env(REPORT_DIR)
set name ${mode}_$corner

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl
read_spef $::env(REPORT_SPEF)
set period [format "%.0f" [get_property [get_clocks core_clk] period]]

# Constraint check
# The first timing update prints a message of the wire estimator, which check_constrained would take for an
# unconstrained endpoint, so the worst slacks are reported first.
report_worst_slack -max
report_worst_slack -min
check_constrained

proc picoseconds {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Worst path of a kind, as slack and endpoint, or none where no path is timed
proc worst_path {delay args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} { return [list none -] }
    return [list [picoseconds [$worst slack]] [get_full_name [get_property $worst endpoint]]]
}

proc failing_endpoints {delay} {
    return [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# Path reports
# Setup is reported at the slow corner, hold at every corner timed.
set title "mode $mode, corner $corner, core_clk period $period ps, database $::env(REPORT_DB), parasitics $::env(REPORT_SPEF)"
if {$corner eq "SS"} {
    set out [open $reports/setup_$name.rpt w]
    puts $out "Worst setup paths by group, $title\n"
    close $out
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -format full_clock_expanded \
        >> $reports/setup_$name.rpt
}
set out [open $reports/hold_$name.rpt w]
puts $out "Worst hold paths by group, $title\n"
close $out
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -format full_clock_expanded \
    >> $reports/hold_$name.rpt

# Worst slack
lassign [worst_path max] setup setup_end
lassign [worst_path min] hold hold_end
if {$setup eq "none" || $hold eq "none"} { error "reports: no timed path in mode $mode at $corner" }
set out [open $reports/worst_$name.txt w]
puts $out [format "%-6s %-6s %6s %8s %8s %8s %8s  %s" $mode $corner $period $setup [failing_endpoints max] $hold [failing_endpoints min] \
    "$setup_end | $hold_end"]
close $out

# Interfaces
# Every port but the clocks and supplies belongs to one interface. The resets are listed too, for their bound to the
# synchronizer.
set interfaces {
    fi   {fi_*}
    ce   {ce_*}
    md   {md_*}
    rp   {rp_*}
    apb  {apb_p*}
    scan {scan_*}
    rst  {core_rst_n apb_rst_n}
}
set assigned [dict create core_clk clock apb_clk clock VDD supply VSS supply]
foreach {interface patterns} $interfaces {
    foreach port [get_ports $patterns] {
        set port_name [get_full_name $port]
        if {[dict exists $assigned $port_name]} { error "reports: $port_name is in [dict get $assigned $port_name] and $interface" }
        dict set assigned $port_name $interface
    }
}
foreach port [get_ports *] {
    if {![dict exists $assigned [get_full_name $port]]} { error "reports: port [get_full_name $port] is in no interface" }
}

# Port slack by interface
# Input paths start at the interface's inputs and output paths end at its outputs. An interface that has no
# timed setup path at all in this mode is an error, not a blank line.
set out [open $reports/ports_$name.rpt w]
puts $out [format "%-6s %-6s %6s %-6s %4s %4s %9s %9s %9s %9s" mode corner period iface in out in_setup in_hold out_setup out_hold]
foreach {interface patterns} $interfaces {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set figures {}
    foreach {ports direction} [list $inputs -from $outputs -to] {
        foreach delay {max min} {
            lappend figures [expr {[llength $ports] ? [lindex [worst_path $delay $direction $ports] 0] : "none"}]
        }
    }
    if {[lindex $figures 0] eq "none" && [lindex $figures 2] eq "none"} {
        error "reports: interface $interface has no timed setup path in mode $mode"
    }
    puts $out [format "%-6s %-6s %6s %-6s %4d %4d %9s %9s %9s %9s" $mode $corner $period $interface [llength $inputs] [llength $outputs] {*}$figures]
}
close $out
puts "reports: $mode $corner core_clk $period ps setup $setup hold $hold"
