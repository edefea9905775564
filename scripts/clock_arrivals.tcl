# Clock arrivals at the registers, clock gates and SRAM clock pins of a routed DEF at one corner
# Environment: CHECK_DEF, CHECK_SPEF, CORNER (SS, TT or FF), FLOW_BUILD, FLOW_THREADS
set clocks {core_clk apb_clk}
set sram_pins_expected 17

# Register gates by family, each of which must gate at least one register
set register_gate_families {
    u_sd.u_clock_gate.u_icg
    u_fi.g_stream*.g_entry*.u_clock_gate.u_icg
    u_fb.g_write_slot*.u_clock_gate.u_icg
    u_fb.u_read_line_clock_gate.u_icg
    u_ms.g_descriptor*.u_clock_gate.u_icg
}

proc fail {reason} {
    puts "clock-arrivals: FAIL [string map {\n { }} [string trim $reason]]"
    exit 1
}

# Inputs
foreach name {CORNER CHECK_DEF CHECK_SPEF FLOW_HOME FLOW_BUILD} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { fail "CORNER is $corner, not SS, TT or FF" }
set kit_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) constraints/fbs.sdc \
                  $kit_libraries/fakeram_256x64.lib $kit_libraries/fakeregfile_128x64.lib] {
    if {![file isfile $file]} { fail "missing file $file" }
}
foreach vt {LVT SLVT} {
    if {![llength [glob -nocomplain $kit_libraries/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]} {
        fail "missing file: no $vt Liberty at $corner in $kit_libraries"
    }
}

# Design
set corners [list $corner]
if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 4 }
if {[catch { source flow/read.tcl } message]} { fail "kit views: $message" }
if {[catch { read_def $::env(CHECK_DEF) } message]} { fail "DEF $::env(CHECK_DEF): $message" }
set block [ord::get_db_block]

proc display_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc pin_name {iterm} {
    return "[display_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# Clock sinks
# Every input pin reached from a clock port through buffers, with the clock gate passed last (or free). Behind a
# gate the trace goes on from its GCLK, so a gate's CLK pin is a sink of the group that feeds it.
proc clock_sinks {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no net at the clock port $port" }
    set sinks {}
    set seen {}
    set pending [list [list [$bterm getNet] free]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net group
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [list [[$inst findITerm Y] getNet] $group]
                continue
            }
            dict set sinks $iterm $group
            if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [list [[$inst findITerm GCLK] getNet] [display_name $inst]]
            }
        }
    }
    return $sinks
}

# Register clock pins, macros left out
set register_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set register_pins $iterm $pin
}

# SRAM clock pins, from the macros' Liberty
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} { fail "no timing pin for [pin_name $iterm]" }
        if {[get_property [$pin liberty_port] is_clock]} { lappend sram_pins $iterm }
    }
}

# Sinks by clock and kind
set groups {}
set sram_sinks {}
set gates {}
set others {}
foreach clock $clocks {
    dict for {iterm group} [clock_sinks $clock] {
        set inst [$iterm getInst]
        if {[dict exists $register_pins $iterm]} {
            dict lappend groups [list $clock $group] [dict get $register_pins $iterm]
            dict unset register_pins $iterm
        } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set gates [display_name $inst] [list $clock $group $iterm]
        } elseif {$iterm in $sram_pins} {
            dict set sram_sinks $iterm [list $clock $group]
        } else {
            lappend others [pin_name $iterm]
        }
    }
}
if {[llength $others]} { fail "[llength $others] pins on the clocks are no register, gate or SRAM clock pins: [lrange $others 0 2]" }
if {[dict size $register_pins]} {
    fail "[dict size $register_pins] registers are on no clock: [lmap iterm [lrange [dict keys $register_pins] 0 2] { pin_name $iterm }]"
}

# SRAM clock pins
# Each must be driven straight from the GCLK of a clock gate that drives no other SRAM pin, and that gate must be
# on a clock.
set sram_gates {}
foreach iterm $sram_pins {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![is_clock_gate [$driver getInst]] || [[$driver getMTerm] getName] ne "GCLK"} {
        set source [expr {$driver eq "" ? "nothing" : "[display_name [$driver getInst]] ([[[$driver getInst] getMaster] getName])"}]
        fail "SRAM clock pin [pin_name $iterm] is not driven by a clock gate but by $source"
    }
    set gate [display_name [$driver getInst]]
    if {[dict exists $sram_gates $gate]} { fail "SRAM clock pins [pin_name $iterm] and [dict get $sram_gates $gate] share the gate $gate" }
    if {![dict exists $gates $gate]} { fail "the gate $gate of SRAM clock pin [pin_name $iterm] is on no clock" }
    if {![dict exists $sram_sinks $iterm]} { fail "SRAM clock pin [pin_name $iterm] is on no clock" }
    dict set sram_gates $gate [pin_name $iterm]
}
if {[llength $sram_pins] != $sram_pins_expected} { fail "[llength $sram_pins] SRAM clock pins, expected $sram_pins_expected" }

# Register groups
# Every clock has free-running registers, every gate that drives no SRAM pin at least one register, and every
# family of register gates has a gate.
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && ![dict exists $gates [display_name $inst]]} { fail "clock gate [display_name $inst] is on no clock" }
}
foreach clock $clocks {
    if {![dict exists $groups [list $clock free]]} { fail "no free-running register on $clock" }
}
dict for {gate place} $gates {
    lassign $place clock
    if {![dict exists $sram_gates $gate] && ![dict exists $groups [list $clock $gate]]} { fail "empty group: clock gate $gate drives no register" }
}
foreach family $register_gate_families {
    set found 0
    foreach gate [dict keys $gates] {
        if {[string match $family $gate] && ![dict exists $sram_gates $gate]} { incr found }
    }
    if {!$found} { fail "empty group: no register gate matches $family" }
}

# Timing
# Clock arrivals are taken on the extracted wires with the built trees propagated. We call read_sdc directly,
# because the flow's read_constraints reads nothing in OpenROAD, whose with_output_to_variable runs the body in
# a frame of its own, where the file name is unknown.
set ::clock_tree_built 1
if {[catch { read_sdc constraints/fbs.sdc } message]} { fail "constraints: $message" }
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} { fail "the constraints define no clock $clock" }
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[catch { read_spef $::env(CHECK_SPEF) } message]} { fail "SPEF $::env(CHECK_SPEF): $message" }
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { fail "the timing unit is not 1 ps" }

# Early and late arrival of the clock's rising edge as a rise at a pin
proc rise_arrival {pin clock} {
    with_output_to_variable report [list report_arrival -digits 2 $pin]
    set number {-?[0-9]+(?:\.[0-9]+)?}
    if {![regexp "\\($clock \\^\\) r ($number):($number) " $report -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $pin]: [string trim $report]"
    }
    return [list $early $late]
}

proc iterm_arrival {iterm clock} {
    return [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
}

proc pair_text {pair} {
    lassign $pair early late
    return [format "%6.1f (%.1f)" $late $early]
}

# Count, least, mean and largest late arrival and their spread
proc late_figures {arrivals} {
    set late [lmap pair $arrivals { lindex $pair 1 }]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    return [list [llength $late] $low $mean $high [expr {$high - $low}]]
}

proc figures_text {figures} {
    return [format "%5d %7.1f %7.1f %7.1f %7.1f" {*}$figures]
}

puts [format "clock-arrivals: corner %s, core_clk period %.0f ps, DEF %s, SPEF %s" $corner \
          [get_property [get_clocks core_clk] period] $::env(CHECK_DEF) $::env(CHECK_SPEF)]
puts "clock-arrivals: rising edge in ps, late arrival (cells and wires derated by 1.05), early arrival in brackets"

foreach clock $clocks {
    # Registers by group
    puts [format "clock-arrivals: %-8s %-48s %5s %7s %7s %7s %7s  %s" $clock "register group" count min mean max spread "gate CLK"]
    set clock_groups {}
    foreach key [dict keys $groups] {
        lassign $key group_clock group
        if {$group_clock eq $clock && $group ne "free"} { lappend clock_groups $group }
    }
    set clock_groups [concat free [lsort $clock_groups]]
    set all {}
    foreach group $clock_groups {
        set arrivals [lmap pin [dict get $groups [list $clock $group]] { rise_arrival $pin $clock }]
        lappend all {*}$arrivals
        if {$group eq "free"} {
            set label free-running
            set gate_text ""
        } else {
            set label $group
            set gate_text [pair_text [iterm_arrival [lindex [dict get $gates $group] 2] $clock]]
        }
        puts [string trimright [format "clock-arrivals: %-8s %-48s %s  %s" $clock $label [figures_text [late_figures $arrivals]] $gate_text]]
    }
    set register_figures [late_figures $all]
    puts [format "clock-arrivals: %-8s %-48s %s" $clock "all registers" [figures_text $register_figures]]

    # SRAM clock pins and their gates
    set sram_arrivals {}
    foreach iterm $sram_pins {
        if {[lindex [dict get $sram_sinks $iterm] 0] ne $clock} continue
        set gate [display_name [[driver_of [$iterm getNet]] getInst]]
        set arrival [iterm_arrival $iterm $clock]
        lappend sram_arrivals $arrival
        puts [format "clock-arrivals: %-8s SRAM %-20s %-4s %s  gate %s CLK %s" $clock [display_name [$iterm getInst]] \
            [[$iterm getMTerm] getName] [pair_text $arrival] $gate [pair_text [iterm_arrival [lindex [dict get $gates $gate] 2] $clock]]]
    }
    if {[llength $sram_arrivals]} {
        set sram_figures [late_figures $sram_arrivals]
        puts [format "clock-arrivals: %-8s %-48s %s" $clock "SRAM clock pins" [figures_text $sram_figures]]
        puts [format "clock-arrivals: %-8s SRAM clock pins %.1f to %.1f (spread %.1f), all registers %.1f to %.1f (spread %.1f)" $clock \
            {*}[lrange $sram_figures 1 1] {*}[lrange $sram_figures 3 4] {*}[lrange $register_figures 1 1] {*}[lrange $register_figures 3 4]]
    }

    # Clock gates, the timing reference of their latches
    set gate_arrivals {}
    dict for {gate place} $gates {
        lassign $place gate_clock group iterm
        if {$gate_clock eq $clock} { lappend gate_arrivals [iterm_arrival $iterm $clock] }
    }
    if {[llength $gate_arrivals]} {
        puts [format "clock-arrivals: %-8s %-48s %s" $clock "clock gate CLK pins" [figures_text [late_figures $gate_arrivals]]]
    } else {
        puts "clock-arrivals: $clock has no clock gate and no SRAM clock pin"
    }
}
puts "clock-arrivals: PASS"
