# Floorplan and scan targets of fbs on a placed DEF; environment: FLOW_BUILD, CHECK_DEF, UTILIZATION_TARGET,
# MACRO_COUNT, PIN_REFERENCE
source flow/read.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc result {name passed text} {
    global failures
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

# Each check runs alone, and one that cannot run fails.
proc check {name body} {
    if {[catch { uplevel 1 $body } message]} { result $name 0 "could not run: $message" }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
        set notch_blockage $blockage
    }
}

# Outline and notch
check notch {
    if {$notch eq ""} { error "no blockage reaches the north-east corner of the die" }
    set width_share [expr {double([$notch xMax] - [$notch xMin]) / [$die dx]}]
    set height_share [expr {double([$notch yMax] - [$notch yMin]) / [$die dy]}]
    result notch_size [expr {abs($width_share - 0.40) < 0.01 && abs($height_share - 0.45) < 0.01}] \
        [format "notch is %.3f of the width and %.3f of the height" $width_share $height_share]
    # Each routing layer's obstructions cover the notch but for an opening of at most 0.1 um round the end of
    # each of that layer's pins on the notch edges.
    set clearance [expr {round(0.1 * $units)}]
    set routing [lmap layer [[ord::get_db_tech] getLayers] { expr {[$layer getType] eq "ROUTING" ? $layer : [continue]} }]
    set open {}
    foreach layer $routing {
        set covered 0.0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            set width [expr {min([$box xMax], [$notch xMax]) - max([$box xMin], [$notch xMin])}]
            set height [expr {min([$box yMax], [$notch yMax]) - max([$box yMin], [$notch yMin])}]
            if {$width > 0 && $height > 0} { set covered [expr {$covered + double($width) * $height}] }
        }
        set openings 0.0
        foreach bterm [$block getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    if {[$box yMax] == [$notch yMin]} { set openings [expr {$openings + double([$box getDX] + 2 * $clearance) * $clearance}] }
                    if {[$box xMax] == [$notch xMin]} { set openings [expr {$openings + double([$box getDY] + 2 * $clearance) * $clearance}] }
                }
            }
        }
        set area [expr {double([$notch getDX]) * [$notch getDY]}]
        if {$covered > $area + 1 || $covered < $area - $openings - 1} { lappend open [$layer getName] }
    }
    result notch_obstructions [expr {[llength $routing] && ![llength $open]}] "layers not blocked over the notch: [llength $open] [lrange $open 0 4]"
    result notch_blockage [expr {![$notch_blockage isSoft] && [$notch_blockage getMaxDensity] == 0}] "placement blockage over the notch is hard"

    lassign [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] x0 y0 x1 y1
    set inside {}
    foreach inst [$block getInsts] { if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] } }
    foreach row [$block getRows] { if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} { lappend inside "row [$row getName]" } }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { if {[overlaps $box $x0 $y0 $x1 $y1]} { lappend inside "pin [$bterm getName]" } }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { if {[overlaps $box $x0 $y0 $x1 $y1]} { lappend inside "strap of [$net getName]" } }
        }
    }
    # Signal wires are read from the DEF's routing statements, since the database gives a wire's extent only as
    # a type that Tcl cannot read. A segment runs between two consecutive points of one statement.
    set definition [open $::env(CHECK_DEF)]
    set in_nets 0
    set last {}
    set net_name ""
    while {[gets $definition line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1; continue }
        if {!$in_nets} continue
        if {[regexp {^END NETS} $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
        if {[regexp {(ROUTED|NEW) } $line]} { set last {} }
        foreach {-> x y} [regexp -all -inline {\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)} $line] {
            if {![llength $last]} { set last [list $x $y]; continue }
            if {$x eq "*"} { set x [lindex $last 0] }
            if {$y eq "*"} { set y [lindex $last 1] }
            lassign $last lx ly
            if {max($x, $lx) > $x0 && min($x, $lx) < $x1 && max($y, $ly) > $y0 && min($y, $ly) < $y1} {
                lappend inside "wire of $net_name"
            }
            set last [list $x $y]
        }
    }
    close $definition
    result notch_keepout [expr {![llength $inside]}] "[llength $inside] objects in the notch [lrange $inside 0 4]"
}

# Utilization of the L
# The L's core is the core less the notch and the margin that the core keeps from it. The base aims at 52%,
# and a derivative at its own figure (UTILIZATION_TARGET).
set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : 52.0}]
check utilization {
    set margin [expr {[$core xMin] - [$die xMin]}]
    set cut_width [expr {[$core xMax] - ([$notch xMin] - $margin)}]
    set cut_height [expr {[$core yMax] - ([$notch yMin] - $margin)}]
    set l_area [expr {(double([$core dx]) * [$core dy] - double($cut_width) * $cut_height) / $units / $units}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set share [expr {100.0 * $used / $l_area}]
    result utilization [expr {abs($share - $target) <= 4.0}] \
        [format "cells, taps and macros fill %.1f%% of the L's %.0f um2 (%.0f%% within 4 points)" $share $l_area $target]
}

# Macros
check macros {
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr count
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "[$inst getName] in [$inst getOrient]" }
        if {![$inst isFixed]} { lappend faults "[$inst getName] not fixed" }
    }
    set expected [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 11}]
    result macro_orientation [expr {$count == $expected && ![llength $faults]}] "$count macros, faults: [llength $faults] [lrange $faults 0 3]"

    # Each macro lies in the core, off the notch and clear of every other macro.
    set faults {}
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] leaves the core"
        }
        if {[overlaps $box [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]]} { lappend faults "[$inst getName] in the notch" }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
            set other_box [$other getBBox]
            if {[overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    result macro_placement [expr {[llength $macros] && ![llength $faults]}] \
        "[llength $macros] macros in the core, faults: [llength $faults] [lrange $faults 0 3]"
}

# Pin sides by interface
check pins {
    set faults {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -regexp -- $name {
            {^(fi_|core_|scan_en$|scan_(in|out)\[[0-6]\])} { set side west }
            {^ce_} { set side south }
            {^md_} { set side notch_east }
            {^rp_} { set side notch_north }
            {^(apb_|scan_(in|out)\[7\])} { set side north }
            default { set side none }
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend faults "$name has no pin"; continue }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set good [switch $side {
                    west { expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}} }
                    south { expr {[$box yMin] == [$die yMin] && $layer in {M5 M7}} }
                    north { expr {[$box yMax] == [$die yMax] && [$box xMax] <= [$notch xMin] && $layer in {M5 M7}} }
                    notch_east { expr {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin] && $layer in {M4 M6}} }
                    notch_north { expr {[$box yMax] == [$notch yMin] && [$box xMin] >= [$notch xMin] && $layer in {M5 M7}} }
                    default { expr 0 }
                }]
                if {!$good} { lappend faults "$name on $layer not on its $side edge" }
                incr checked
            }
        }
    }
    result pin_sides [expr {$checked > 0 && ![llength $faults]}] "$checked pins, [llength $faults] off their edge [lrange $faults 0 3]"
}

# Pins against a reference table (PIN_REFERENCE)
# A drop-in derivative keeps every pin's layer and shape from the layout that it replaces.
if {[info exists ::env(PIN_REFERENCE)]} {
    check pin_reference {
        set reference [dict create]
        set table [open $::env(PIN_REFERENCE)]
        set table_units ""
        while {[gets $table line] >= 0} {
            if {[regexp {database units of (\d+) per um} $line -> table_units]} continue
            if {[string match #* $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 6} { error "unparsed line in $::env(PIN_REFERENCE): $line" }
            dict set reference [lindex $line 0] [lrange $line 1 end]
        }
        close $table
        if {$table_units ne $units} { error "the table's units are not the layout's" }
        set faults {}
        set checked 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set shapes {}
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {![dict exists $reference $name]} {
                lappend faults "$name not in the table"
            } elseif {[llength $shapes] != 1 || [lindex $shapes 0] ne [dict get $reference $name]} {
                lappend faults "$name at [join $shapes {, }], not [dict get $reference $name]"
            }
            dict unset reference $name
            incr checked
        }
        foreach name [dict keys $reference] { lappend faults "$name missing" }
        result pin_reference [expr {$checked > 0 && ![llength $faults]}] \
            "$checked pins against [file tail $::env(PIN_REFERENCE)], [llength $faults] differ [lrange $faults 0 3]"
    }
}

# Routing layers
# Signals stop at M7, M8 and M9 carry only the supply, and the flow asks the router for nothing higher.
check layers {
    set faults {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in {M8 M9} && !$supply} { lappend faults "[$net getName] on [$layer getName]" }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend faults "pin [$bterm getName] above M7" }
            }
        }
    }
    set settings [exec grep -h -o {set_routing_layers .*} {*}[glob flow/*.tcl flow/*/*.tcl]]
    foreach line [split $settings \n] {
        foreach {option range} [lrange $line 1 end] {
            if {[regexp {M(\d+)-M(\d+)} $range -> low high] && $high > 7} { lappend faults "flow routes $option up to M$high" }
        }
    }
    if {$settings eq ""} { lappend faults "the flow sets no routing layers" }
    result routing_layers [expr {![llength $faults]}] "[llength $faults] faults [lrange $faults 0 3]"
}

# Vt mix
check vt {
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
    result vt_mix [expr {$total > 0 && $share <= 25.0}] [format "SLVT is %.1f%% of %d cells (at most 25%%)" $share $total]
}

# Scan chains
# A chain is followed from its scan input through scan flops and any buffers or inverters to its scan output.
# The next scan flops and ports after a net, through buffers and inverters
proc chain_next {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return [list $flops $ports]
}

proc follow_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        lassign [chain_next $net] next ports
        if {"scan_out\[$index\]" in $ports} { return $flops }
        if {[llength $next] != 1} { error "chain $index reaches [llength $next] scan flops from [$net getName]" }
        set flop [lindex $next 0]
        if {$flop in $flops} { error "chain $index loops at [$flop getName]" }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    error "chain $index ends on no scan output"
}

check scan {
    set lengths {}
    set stitched {}
    for {set index 0} {$index < 8} {incr index} {
        set flops [follow_chain $index]
        lappend lengths [llength $flops]
        lappend stitched {*}$flops
    }
    set core [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]
    set scan_flops 0
    foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops } }
    result scan_chains [expr {[llength $stitched] == $scan_flops && [llength [lsort -unique $stitched]] == $scan_flops}] \
        "8 chains hold [llength $stitched] of $scan_flops scan flops, lengths $lengths"
    result scan_balance [expr {$spread <= 1}] "core chains differ by $spread flops"
    set ends {}
    for {set index 0} {$index < 8} {incr index} {
        set last [lindex [follow_chain $index] end]
        if {[string match -nocase *sync* [$last getName]]} { lappend ends [$last getName] }
    }
    result scan_chain_ends [expr {![llength $ends]}] "chains that end on a synchronizer: [llength $ends] $ends"
    set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
    result scan_enable_tree [expr {$fanout <= 32}] "scan_en drives $fanout pins before its buffer tree"
}

puts "check_floorplan: $failures failed"
if {$failures} { exit 1 }
