# Setup slack of the table loop at the slow corner, placed or, with LOOP_STAGE=final, routed, or with
# LOOP_STAGE=eco, after the ECO in ECO_BUILD, or with LOOP_STAGE=meco, after the metal-only change in MECO_BUILD
source flow/read.tcl
set stage [expr {[info exists ::env(LOOP_STAGE)] ? $::env(LOOP_STAGE) : "place"}]

# Placed: ideal clocks and estimated wires
if {$stage eq "place"} {
    read_db $build/3_place.odb
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Routed: the built clock trees and the extracted wires
if {$stage eq "final"} {
    read_db $build/6_final.odb
    set ::clock_tree_built 1
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef
}

# After the ECO: its routed database and extracted wires
if {$stage eq "eco"} {
    set build $::env(ECO_BUILD)
    read_db $build/7_eco.odb
    set ::clock_tree_built 1
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $build/7_eco.spef
}

# After the metal-only change: its routed database and extracted wires
if {$stage eq "meco"} {
    set build $::env(MECO_BUILD)
    read_db $build/8_meco.odb
    set ::clock_tree_built 1
    read_sdc constraints/fbs.sdc
    set_case_analysis 0 [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef $build/8_meco.spef
}

puts [format "loop: core_clk period %.0f ps, stage %s" [get_property [get_clocks core_clk] period] $stage]

# Reports go to LOOP_DIR, or beside the database
set reports [expr {[info exists ::env(LOOP_DIR)] ? $::env(LOOP_DIR) : $build}]

# Loop registers
# The decision starts at the registers of T2, the pending updates and the retry buffer, that is every register
# of the table but the T1 lookup and the initialization counter, and at the scheduler's open run and tag pool.
# It ends at the same registers, the way write pins, the scheduler and the replay FIFO. Paths into the T1
# lookup, the way read pins and the walk are the T0 stage. Each way's write clock gate takes its enable from the
# decision and its read clock gate from T0, a latch setup ahead of the macro pins.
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
set ways [get_cells {u_pt.u_way*.u_mem}]
set way_write_pins [get_pins {u_pt.u_way*.u_mem/wen_in u_pt.u_way*.u_mem/waddr_in* u_pt.u_way*.u_mem/wdata_in*}]
set way_read_pins [get_pins {u_pt.u_way*.u_mem/ren_in u_pt.u_way*.u_mem/raddr_in*}]
set way_data [get_pins {u_pt.u_way*.u_mem/rdata_out*}]
set way_write_gates [get_pins {u_pt.u_way*.u_write_clock_gate.u_icg/ENA}]
set way_read_gates [get_pins {u_pt.u_way*.u_read_clock_gate.u_icg/ENA}]
if {![llength $decision] || ![llength $scheduler_state] || [llength $ways] != 4 || ![llength $way_write_pins]
    || [llength $way_write_gates] != 4 || [llength $way_read_gates] != 4} {
    error "loop: the loop's registers, the way pins or the way clock gates are missing from the design"
}

# One line per path: slack, levels, buffers among them, start and end
proc path_line {group path_end} {
    set points [$path_end points]
    set start [get_full_name [[lindex $points 0] pin]]
    set end [get_full_name [[lindex $points end] pin]]
    set levels 0
    set buffers 0
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_property [get_property $pin instance] ref_name]
        if {[string match {*DFF*} $name] || [string match {fake*} $name]} continue
        incr levels
        if {[string match {BUF*} $name] || [string match {HB*} $name]} { incr buffers }
    }
    return [format "%-12s %8.1f %4d %4d  %s -> %s" $group [expr {[$path_end slack] * 1e12}] $levels $buffers $start $end]
}

proc report_group {group count args} {
    global reports
    set ends [find_timing_paths -path_delay max -group_path_count $count -unique_paths_to_endpoint {*}$args]
    if {![llength $ends]} { error "loop: no path in group $group" }
    set lines {}
    foreach path_end $ends { lappend lines [path_line $group $path_end] }
    set out [open $reports/loop_slack.rpt a]
    puts $out [join $lines \n]
    close $out
    set out [open $reports/loop_paths.rpt a]
    puts $out "Group $group"
    close $out
    with_output_to_variable full { report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} {*}$args }
    set out [open $reports/loop_paths.rpt a]
    puts $out $full
    close $out
    return [lindex $lines 0]
}

# Groups
set out [open $reports/loop_slack.rpt w]
puts $out [format "%-12s %8s %4s %4s  %s" group slack_ps lvl buf "start -> end"]
close $out
set out [open $reports/loop_paths.rpt w]
close $out
set worst {}
set loop_starts [concat $decision $scheduler_state]
lappend worst [report_group way_write 5 -from $loop_starts -to $way_write_pins]
lappend worst [report_group pending 5 -from $loop_starts -to [registers_of {u_pt.p[123]*}]]
lappend worst [report_group table 5 -from $loop_starts -to [registers_of u_pt.* [concat {u_pt.p[123]*} u_pt.u_way* $t1_lookup]]]
lappend worst [report_group to_scheduler 5 -from $decision -to [get_cells u_ms.*]]
lappend worst [report_group to_replay 5 -from $decision -to [registers_of u_rp.* {u_rp.walk* u_rp.reserved*}]]
lappend worst [report_group set_compare 5 -from $way_data -to [get_cells u_pt.*]]
lappend worst [report_group t1_stage 5 -from [registers_of u_pt.* u_pt.init_*] -to [registers_of u_pt.t2*]]
lappend worst [report_group t0_stage 5 -to [concat $way_read_pins [registers_of u_pt.t1*]]]
lappend worst [report_group write_gate 5 -from $loop_starts -to $way_write_gates]
lappend worst [report_group read_gate 5 -to $way_read_gates]
lappend worst [report_group clear_accept 5 -from $decision -to [registers_of {u_rp.walk* u_rp.reserved*}]]
lappend worst [report_group u_pt_any 5 -to [get_cells u_pt.*]]

set out [open $reports/loop_slack.rpt a]
puts $out "\nWorst of each group"
puts $out [join $worst \n]
close $out
puts "loop: [join $worst "\nloop: "]"
