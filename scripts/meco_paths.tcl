# Setup at SS and hold at FF of the endpoints that the metal-only change reaches, on the write-upgrade layout
# and on the changed one, at the period of CORE_PERIOD_PS
# Environment: FLOW_BUILD, ECO_BUILD, MECO_BUILD, MECO_PATHS_OUT, MECO_PATHS_STAGE (meco, then eco)
set corners {SS FF}
source flow/read.tcl
source flow/checks.tcl

# Endpoints: every register or port that a net of the change reaches on the changed layout
proc endpoints {} {
    set ends {}
    set pins [get_pins -of_objects [get_nets meco_*] -filter "direction == input"]
    foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $ends]
}

proc slacks {ends} {
    set result [dict create]
    foreach end $ends {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} { set pin [get_ports -quiet $end] }
        if {$pin eq ""} continue
        set setup [find_timing_paths -to $pin -path_delay max -scenes SS]
        set hold [find_timing_paths -to $pin -path_delay min -scenes FF]
        dict set result $end [list [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "none"}] \
            [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "none"}]]
    }
    return $result
}

proc load_layout {def spef} {
    read_def $def
    set ::clock_tree_built 1
    read_constraints constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    foreach corner $::corners { read_spef -corner $corner $spef }
}

# The changed layout first, in a session of its own; then the write-upgrade layout at the same endpoints
set out_file $::env(MECO_PATHS_OUT)
if {$::env(MECO_PATHS_STAGE) eq "meco"} {
    load_layout $::env(MECO_BUILD)/8_meco.def $::env(MECO_BUILD)/8_meco.spef
    set ends [endpoints]
    if {![llength $ends]} { error "meco-paths: no endpoint behind a net of the change" }
    set file [open $out_file.after w]
    dict for {end values} [slacks $ends] { puts $file "$end $values" }
    close $file
    exit
}

load_layout $::env(ECO_BUILD)/7_eco.def $::env(ECO_BUILD)/7_eco.spef
set period [get_property [get_clocks core_clk] period]
set after [dict create]
set file [open $out_file.after]
while {[gets $file line] >= 0} { dict set after [lindex $line 0] [lrange $line 1 2] }
close $file
if {![dict size $after]} { error "meco-paths: $out_file.after holds no endpoint" }
set ends [dict keys $after]
set before [slacks $ends]

set out [open $out_file w]
puts $out "# core_clk period $period ps; setup at SS and hold at FF in ps, before (write-upgrade layout) and after"
puts $out [format "%-48s %10s %10s %10s %10s" endpoint setup_before setup_after hold_before hold_after]
set worst_setup ""
set worst_hold ""
foreach end $ends {
    lassign [dict get $after $end] setup_after hold_after
    lassign [expr {[dict exists $before $end] ? [dict get $before $end] : {none none}}] setup_before hold_before
    puts $out [format "%-48s %10s %10s %10s %10s" $end $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after ne "none" && ($worst_setup eq "" || $setup_after < $worst_setup)} { set worst_setup $setup_after }
    if {$hold_after ne "none" && ($worst_hold eq "" || $hold_after < $worst_hold)} { set worst_hold $hold_after }
}
close $out
puts [format "meco-paths: %d endpoints at %.0f ps, worst setup %.1f ps at SS, worst hold %.1f ps at FF after the change" \
    [llength $ends] $period $worst_setup $worst_hold]
