# Setup paths by group at the slow corner: failing endpoints, worst slack, total negative slack, and the
# worst path's make-up. PATH_STAGE is place or final in FLOW_BUILD, eco in ECO_BUILD or meco in MECO_BUILD.
# The loop's groups are those of the loop slack report. Every other group takes each endpoint's worst path,
# filed by its start and end.
source flow/read.tcl
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "final"}]
set design [dict get {place 3_place final 6_final eco 7_eco meco 8_meco} $stage]
if {$stage eq "eco"} { set build $::env(ECO_BUILD) }
if {$stage eq "meco"} { set build $::env(MECO_BUILD) }
set report [expr {[info exists ::env(PATH_REPORT)] ? $::env(PATH_REPORT) : "$build/path_groups.rpt"}]

# Placed: ideal clocks and estimated wires. Routed: the built trees and the extracted wires.
if {$stage eq "place"} {
    read_db $build/3_place.odb
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_db $build/$design.odb
    set ::clock_tree_built 1
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $build/$design.spef
}
set period [get_property [get_clocks core_clk] period]
if {$period <= 0} { error "groups: no core clock period" }

# Loop groups
# The loop slack report's groups, with its start and end sets: the decision registers and the scheduler's
# state to the table, the pending updates, the way write pins and write clock gates, and the decision to the
# scheduler and the replay FIFO. A path from the decision that is not its endpoint's worst still counts here.
proc registers_of {patterns {except {}}} {
    set cells {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        set take 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set take 1 }
        }
        if {!$take} continue
        set skip 0
        foreach other $except {
            if {[string match $other $name]} { set skip 1 }
        }
        if {!$skip} { lappend cells $cell }
    }
    return $cells
}

set t1_lookup {u_pt.t1\\\[* u_pt.t1_set*}
set decision [registers_of u_pt.* [concat $t1_lookup u_pt.init_* u_pt.u_way*]]
set scheduler_state [registers_of {u_ms.run_* u_ms.held_* u_ms.decided_* u_ms.opened* u_ms.extended* u_ms.tag_ready*
                                   u_ms.tag_candidate* u_ms.spare_* u_ms.reserved*}]
set loop_starts [concat $decision $scheduler_state]
set loop_groups [list \
    loop_way_write $loop_starts [get_pins {u_pt.u_way*.u_mem/wen_in u_pt.u_way*.u_mem/waddr_in* u_pt.u_way*.u_mem/wdata_in*}] \
    loop_pending $loop_starts [registers_of {u_pt.p[123]*}] \
    loop_table $loop_starts [registers_of u_pt.* [concat {u_pt.p[123]*} u_pt.u_way* $t1_lookup]] \
    loop_write_gate $loop_starts [get_pins {u_pt.u_way*.u_write_clock_gate.u_icg/ENA}] \
    loop_to_scheduler $decision [get_cells u_ms.*] \
    loop_to_replay $decision [registers_of u_rp.* {u_rp.walk* u_rp.reserved*}]]
foreach {group from to} $loop_groups {
    if {![llength $from] || ![llength $to]} { error "groups: $group has no start or no end in the design" }
}

# Names of a set's cells or pins, to tell whether an endpoint's worst path lies in a loop group
proc names_of {objects} {
    set names [dict create]
    foreach object $objects { dict set names [get_full_name $object] 1 }
    return $names
}

set loop_names {}
foreach {group from to} $loop_groups {
    lappend loop_names $group [names_of $from] [names_of $to]
}

proc loop_group_of {start_pin end_pin} {
    set start [get_full_name [get_property -quiet $start_pin instance]]
    set end_pin_name [get_full_name $end_pin]
    set end [get_full_name [get_property -quiet $end_pin instance]]
    foreach {group starts ends} $::loop_names {
        if {[dict exists $starts $start] && ([dict exists $ends $end_pin_name] || [dict exists $ends $end])} { return $group }
    }
    return ""
}

set ports_by_interface {fi fi_* ce ce_* md md_* rp rp_* apb apb_* scan scan_*}

proc interface_of {port} {
    foreach {interface pattern} $::ports_by_interface {
        if {[string match $pattern $port]} { return $interface }
    }
    return other
}

proc is_sram {instance_name} {
    return [string match {fake*} [get_property [get_cells $instance_name] ref_name]]
}

# Group of one path, from its start and end pins
proc group_of {start_pin end_pin} {
    set start_is_port [expr {[get_property -quiet $start_pin direction] ne "" && [llength [get_ports -quiet [get_full_name $start_pin]]]}]
    set end_is_port [llength [get_ports -quiet [get_full_name $end_pin]]]
    if {$start_is_port} { return "in_[interface_of [get_full_name $start_pin]]" }
    if {$end_is_port} { return "out_[interface_of [get_full_name $end_pin]]" }
    set start [get_full_name [get_property $start_pin instance]]
    set end [get_full_name [get_property $end_pin instance]]
    if {[is_sram $start]} { return sram_read }
    set wrapper [regsub {\.u_[a-z_]*clock_gate\.u_icg$} $end ""]
    if {[is_sram $end] || ($wrapper ne $end && [llength [get_cells -quiet $wrapper.u_mem]])} { return sram_write }
    if {[string match u_sd.* $end]} { return sort_array }
    if {[string match u_pt.* $end]} { return table_stages }
    return register
}

# Make-up of a path: levels, buffers, hold buffers, SLVT cells, largest fanout, wire share, span and skew
proc makeup {path_end} {
    set points [$path_end points]
    set levels 0
    set buffers 0
    set hold_buffers 0
    set slvt 0
    set fanout 0
    set wire 0.0
    set previous_arrival {}
    set previous_output 0
    foreach point $points {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous_arrival ne "" && [get_property $pin direction] eq "input" && $previous_output} {
            set wire [expr {$wire + $arrival - $previous_arrival}]
        }
        set previous_arrival $arrival
        set previous_output [expr {[get_property $pin direction] eq "output"}]
        if {!$previous_output} continue
        set instance [get_property -quiet $pin instance]
        if {$instance eq ""} continue
        set cell [get_property $instance ref_name]
        if {[string match {*DFF*} $cell] || [string match {fake*} $cell]} continue
        incr levels
        if {[string match {BUF*} $cell]} { incr buffers }
        if {[string match {HB*} $cell]} { incr hold_buffers }
        if {[string match {*_SL} $cell]} { incr slvt }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            if {$loads > $fanout} { set fanout $loads }
        }
    }
    set start_pin [[lindex $points 0] pin]
    set end_pin [[lindex $points end] pin]
    set span 0.0
    set start_instance [get_property -quiet $start_pin instance]
    set end_instance [get_property -quiet $end_pin instance]
    if {$start_instance ne "" && $end_instance ne ""} {
        set block [ord::get_db_block]
        set a [$block findInst [get_full_name $start_instance]]
        set b [$block findInst [get_full_name $end_instance]]
        if {$a ne "NULL" && $b ne "NULL"} {
            set span [expr {(abs([lindex [$a getLocation] 0] - [lindex [$b getLocation] 0])
                             + abs([lindex [$a getLocation] 1] - [lindex [$b getLocation] 1])) / 1000.0}]
        }
    }
    set launch [$path_end source_clk_latency]
    set capture [$path_end target_clk_delay]
    return [format "lvl %2d buf %2d hb %2d slvt %2d fo %3d wire %5.1f span %6.1f skew %+6.1f" \
                $levels $buffers $hold_buffers $slvt $fanout [expr {$wire * 1e12}] $span [expr {($capture - $launch) * 1e12}]]
}

# Other groups
# Every failing endpoint's worst path, then the worst path of each group whether failing or not. An endpoint
# whose worst path lies in a loop group is counted in that group's row below.
set failing [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
set count [dict create]
set total [dict create]
foreach path_end $failing {
    set start_pin [[lindex [$path_end points] 0] pin]
    set end_pin [[lindex [$path_end points] end] pin]
    if {[loop_group_of $start_pin $end_pin] ne ""} continue
    set group [group_of $start_pin $end_pin]
    dict incr count $group
    set slack [expr {[$path_end slack] * 1e12}]
    dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack}]
}

set worst [dict create]
set worst_path [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start_pin [[lindex [$path_end points] 0] pin]
    set end_pin [[lindex [$path_end points] end] pin]
    if {[loop_group_of $start_pin $end_pin] ne ""} continue
    set group [group_of $start_pin $end_pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $worst $group] && [dict get $worst $group] <= $slack} continue
    dict set worst $group $slack
    dict set worst_path $group $path_end
}

# Loop groups, from and to their own sets
foreach {group from to} $loop_groups {
    set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "groups: no path in $group" }
    dict set worst $group [expr {[[lindex $paths 0] slack] * 1e12}]
    dict set worst_path $group [lindex $paths 0]
    foreach path_end [find_timing_paths -path_delay max -from $from -to $to -group_path_count 200000 -endpoint_path_count 1 \
                          -unique_paths_to_endpoint -slack_max 0] {
        dict incr count $group
        dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + [$path_end slack] * 1e12}]
    }
}

set out [open $report w]
puts $out [format "groups: core_clk period %.0f ps, stage %s, %d failing endpoints" $period $stage [llength $failing]]
puts $out [format "%-18s %6s %9s %10s  %s" group failing worst_ps tns_ps "worst path make-up, start -> end"]
foreach group [lsort [dict keys $worst]] {
    set path_end [dict get $worst_path $group]
    set start [get_full_name [[lindex [$path_end points] 0] pin]]
    set end [get_full_name [[lindex [$path_end points] end] pin]]
    puts $out [format "%-18s %6d %9.1f %10.1f  %s  %s -> %s" $group \
                   [expr {[dict exists $count $group] ? [dict get $count $group] : 0}] [dict get $worst $group] \
                   [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}] [makeup $path_end] $start $end]
}
close $out

# Full reports of each group's worst path
set detail [open [file rootname $report]_paths.rpt w]
close $detail
foreach group [lsort [dict keys $worst]] {
    set path_end [dict get $worst_path $group]
    set start [[lindex [$path_end points] 0] pin]
    set end [[lindex [$path_end points] end] pin]
    with_output_to_variable text {
        report_checks -path_delay max -from $start -to $end -fields {slew cap fanout} -format full_clock_expanded
    }
    set detail [open [file rootname $report]_paths.rpt a]
    puts $detail "Group $group\n$text"
    close $detail
}
set in [open $report]
puts [read $in]
close $in
