# Fast-corner hold slack of every endpoint of a routed layout, for comparing one timing set-up with another
# HOLD_CORNERS lists the corners loaded in the session (FF alone as in sign-off, or SS FF as in the router's
# repair), HOLD_SPEF the parasitics read for each, HOLD_ODB or HOLD_DEF the layout and HOLD_OUT the endpoint list.
set corners $::env(HOLD_CORNERS)
source flow/read.tcl
if {[info exists ::env(HOLD_DEF)]} {
    read_def $::env(HOLD_DEF)
} else {
    read_db $::env(HOLD_ODB)
}
set ::clock_tree_built 1
read_sdc constraints/fbs.sdc
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $corner $::env(HOLD_SPEF)
    } else {
        read_spef $::env(HOLD_SPEF)
    }
}

set corner_option [expr {[llength $corners] > 1 ? [list -corner FF] : {}}]
set ends [find_timing_paths -path_delay min {*}$corner_option -group_path_count 100000 -endpoint_path_count 1 \
              -unique_paths_to_endpoint -slack_max 30]
if {![llength $ends]} { error "hold-compare: no hold path under 30 ps" }
set out [open $::env(HOLD_OUT) w]
foreach path_end $ends {
    set end [get_full_name [$path_end pin]]
    puts $out [format "%.2f %s" [expr {[$path_end slack] * 1e12}] $end]
}
close $out
puts "hold-compare: [llength $ends] endpoints under 30 ps at FF, corners $corners, worst [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]] ps"
