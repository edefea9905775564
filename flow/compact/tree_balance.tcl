# Skew balance of the register leaves
# The tree builder balances the core clock's registers to about 13 ps by its own estimate, and the sign-off
# reads 6 to 8 ps more on the routed layout, most of it from whole branches that come out late or early. So
# each register leaf's driver is resized towards the mean arrival of all core registers at the slow corner,
# a late leaf to a stronger buffer and an early one to a weaker, until the spread meets the target of the
# settings, which the clocking document derives.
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

# Arrivals of the core registers: the earliest and latest, and the mean of each leaf
proc arrivals {} {
    set low ""
    set high ""
    set sums [dict create]
    foreach pin $::balance_pins driver $::balance_drivers {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        dict set sums $driver [expr {[dict exists $sums $driver] ? [dict get $sums $driver] + $arrival : $arrival}]
    }
    set means [dict create]
    dict for {driver sum} $sums { dict set means $driver [expr {$sum / [dict get $::leaf_counts $driver]}] }
    return [list $low $high $means]
}

# Passes over the leaves, farthest from the mean first
# The buffers' delays into a leaf's load do not follow their drive strengths (the fast x4f, x6f, x12f and
# x16f come out ahead of larger plain ones), so a leaf outside the band round the mean of all core
# registers tries every size. It takes the one that brings its mean nearest the mean of all, provided that
# the spread of all core registers grows by no more than 0.05 ps.
set leaf_counts [dict create]
foreach driver $balance_drivers { dict incr leaf_counts $driver }
set band [expr {$tree_balance_target / 4.0}]
estimate_parasitics -placement
lassign [arrivals] low high means
set first [expr {$high - $low}]
set kept 0
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [arrivals] low high means
    set spread [expr {$high - $low}]
    if {$spread <= $tree_balance_target} break
    set mean [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
    set order {}
    dict for {driver leaf_mean} $means {
        if {abs($leaf_mean - $mean) > $band} { lappend order [list [expr {abs($leaf_mean - $mean)}] $driver] }
    }
    set changed 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry distance driver
        set old [[$driver getMaster] getName]
        if {$old ni $leaf_sizes} continue
        set best $old
        set best_distance $distance
        set best_spread $spread
        foreach size $leaf_sizes {
            if {$size eq $old} continue
            $driver swapMaster [[ord::get_db] findMaster $size]
            lassign [arrivals] new_low new_high new_means
            set new_distance [expr {abs([dict get $new_means $driver] - $mean)}]
            if {$new_distance < $best_distance - 0.2 && $new_high - $new_low <= $spread + 0.05} {
                set best $size
                set best_distance $new_distance
                set best_spread [expr {$new_high - $new_low}]
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $old} {
            set spread $best_spread
            incr kept
            incr changed
        }
    }
    if {!$changed} break
}
lassign [arrivals] low high means
puts [format "balance: core registers' arrivals spread %.1f ps before, %.1f ps after %d resized leaves" \
    $first [expr {$high - $low}] $kept]
