# Hold buffers of a routed layout by endpoint group
# A hold buffer is a cell that hold repair inserted (named hold*). Each is counted once, at the group of the
# pin that its chain of hold buffers ends on: an SRAM input, a register's data or scan input by unit, or a
# port. Logic between the chain and its endpoint is followed breadth-first. HOLD_DEF names the layout and HOLD_REPORT the report.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Group of one sink pin
proc sink_group {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {![string match u_* $unit]} { set unit top }
    if {[string match fake* $master]} { return "sram $unit" }
    if {[string match ICG* $master]} { return "clock gate $unit" }
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin eq "SI" ? "scan input $unit" : "register $unit"}]
}

# Breadth-first from the buffer's output to the first register, SRAM, clock gate or port
proc chain_group {inst} {
    set seen [dict create [$inst getName] 1]
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { return port }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match fake* $master] || [string match ICG* $master] || [string match *DFF* $master] || [string match SDF* $master]} {
                    return [sink_group $iterm]
                }
                if {[dict exists $seen [$load getName]]} continue
                dict set seen [$load getName] 1
                lappend next [output_net $load]
            }
        }
        set nets $next
    }
    return unloaded
}

set groups [dict create]
set cells [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    dict incr groups [chain_group $inst]
    dict incr cells [[$inst getMaster] getName]
}
if {$total == 0} { error "hold-buffers: no hold buffer in $::env(HOLD_DEF)" }

set out [open $::env(HOLD_REPORT) w]
puts $out "hold-buffers: $total in $::env(HOLD_DEF)"
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $cells]] {
    puts $out [format "hold-buffers: cell  %-28s %5d" $cell $count]
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $groups]] {
    puts $out [format "hold-buffers: group %-28s %5d" $group $count]
}
close $out
set in [open $::env(HOLD_REPORT)]
puts -nonewline [read $in]
close $in
