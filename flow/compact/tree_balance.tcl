# Skew balance of the register leaves
# The tree builder balances the core clock's registers to about 13 ps by its own estimate, and the sign-off
# reads about 8 ps more on the routed layout, most of it from whole branches that come out late or early. So
# the leaves at either end are resized, one step at a time: the driver of the latest register's leaf gets a
# stronger buffer and that of the earliest a weaker one. A step is kept only where it moves that register
# towards the middle and leaves the spread of all core registers' arrivals at the slow corner no wider. Where the leaf's own driver can't move its end, its feed's
# driver is tried. The balance stops at the target of the settings, derived in the clocking document.
set leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The clock port that a net's tree starts from
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input getIoType] ne "INPUT" || ![$input isInputSignal]} continue
                set input_net [$input getNet]
                if {$input_net ne "NULL" && $input_net ne "" && [$input_net getSigType] eq "CLOCK"} { set next $input_net }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Core registers' clock pins, and the buffer that drives each one's leaf
set balance_pins {}
set balance_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[clock_root $net] ne "core_clk"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
    lappend balance_pins [get_pins "[$inst getName]/CLK"]
    lappend balance_drivers $driver
}
if {![llength $balance_pins]} { error "balance: no core register found" }

proc arrival_spread {} {
    set low ""
    set high ""
    foreach pin $::balance_pins driver $::balance_drivers {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival $driver $pin] }
        if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival $driver $pin] }
    }
    return [list $low $high]
}

# The buffer that drives a cell's clock input, if any
proc feed_driver {inst} {
    foreach input [$inst getITerms] {
        if {[$input getIoType] ne "INPUT" || ![$input isInputSignal]} continue
        set net [$input getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] } }
    }
    return ""
}

proc resize_step {driver step} {
    set index [lsearch -exact $::leaf_sizes [[$driver getMaster] getName]]
    if {$index < 0} { return "" }
    set next [expr {$index + $step}]
    if {$next < 0 || $next >= [llength $::leaf_sizes]} { return "" }
    set old [[$driver getMaster] getName]
    $driver swapMaster [[ord::get_db] findMaster [lindex $::leaf_sizes $next]]
    return $old
}

estimate_parasitics -placement
lassign [arrival_spread] low high
set first [expr {[lindex $high 0] - [lindex $low 0]}]
set frozen {}
set kept 0
for {set step 0} {$step < 120} {incr step} {
    lassign [arrival_spread] low high
    set spread [expr {[lindex $high 0] - [lindex $low 0]}]
    if {$spread <= $tree_balance_target} break
    set tried 0
    set improved 0
    foreach {end direction} [list $high 1 $low -1] {
        set leaf_driver [lindex $end 1]
        if {$leaf_driver eq ""} continue
        foreach driver [list $leaf_driver [feed_driver $leaf_driver]] {
            if {$driver eq "" || "$driver $direction" in $frozen} continue
            set old [resize_step $driver $direction]
            if {$old eq ""} { lappend frozen "$driver $direction"; continue }
            incr tried
            lassign [arrival_spread] new_low new_high
            set moved [expr {$direction * ([lindex $end 0] - [get_property [lindex $end 2] arrival_max_rise])}]
            if {[lindex $new_high 0] - [lindex $new_low 0] <= $spread + 0.01 && $moved > 0.3} {
                incr kept
                set improved 1
                break
            }
            $driver swapMaster [[ord::get_db] findMaster $old]
            lappend frozen "$driver $direction"
        }
        if {$improved} break
    }
    if {!$tried} break
}
lassign [arrival_spread] low high
puts [format "balance: core registers' arrivals spread %.1f ps before, %.1f ps after %d resized leaves" \
    $first [expr {[lindex $high 0] - [lindex $low 0]}] $kept]
