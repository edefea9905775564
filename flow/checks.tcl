# Checks that stop a stage

# Constraints are read with their messages captured, so that a name that matches nothing stops the flow.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    puts $messages
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|empty|no .* match)} $messages]
    if {$unmatched} { error "constraints: $unmatched names or lists in $file match nothing" }
}

# Once a port delay counts from a register's clock pin, the timer lists an input port that drives nothing as an
# endpoint of its own. Those lines alone are left out.
proc check_constrained {} {
    with_output_to_variable report { check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    puts $report
    set block [ord::get_db_block]
    set faults {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
        lappend faults $name
    }
    if {[llength $faults]} { error "constraints: check_setup is not clean: [lrange $faults 0 4]" }
}

# The notch is the placement blockage that reaches the die's north-east corner.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { return $box }
    }
    error "floorplan: no blockage covers the notch"
}

# Macros must lie on the placement grid, inside the L, in R0 or MY, and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set notch [notch_box]
    set core [$block getCoreArea]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set track_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getOrient] ni {R0 MY}} { lappend faults "$name is in [$macro getOrient]" }
        if {![$macro isFixed]} { lappend faults "$name is not fixed" }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} { lappend faults "$name is off the row grid" }
        if {[$box yMin] % $track_pitch} { lappend faults "$name has its pins off the M4 tracks" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} { lappend faults "$name reaches into the notch" }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < $name} continue
            set a [$other getBBox]
            if {[$a xMin] < [$box xMax] && [$box xMin] < [$a xMax] && [$a yMin] < [$box yMax] && [$box yMin] < [$a yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    set expected [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 11}]
    if {[llength $macros] != $expected} { lappend faults "[llength $macros] macros found, $expected expected" }
    if {[llength $faults]} { error "macros: [join $faults {; }]" }
    puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance is on VDD or VSS, and both nets pass check_power_grid.
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr faults }
        }
    }
    if {$faults} { error "supplies: $faults supply pins are not on VDD or VSS" }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} { error "supplies: $net fails check_power_grid: $message" }
    }
    puts "supplies: every supply pin connected"
}

# Every port that switches meets a buffer of its own. Repairs can put an inverter, or a rebuilt gate, on a
# port net, so a buffer goes back in front of such a port before the cells are legalized. On a routed design
# the same walk only checks.
proc buffer_bare_ports {{repair 1}} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm } else { lappend drivers $iterm }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            if {![llength $loads]} continue
            set bare [llength [lmap iterm $loads { expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]]
        } else {
            if {![llength $drivers]} continue
            set bare [expr {![regexp {^(BUF|HB)} [[[[lindex $drivers 0] getInst] getMaster] getName]]}]
        }
        if {!$bare} continue
        if {!$repair} { error "ports: [$bterm getName] meets logic with no buffer" }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr added
    }
    puts "ports: $added buffers put back"
}
