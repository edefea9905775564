# Skew balance of the register leaves
# The tree builder balances the core clock's registers to about 13 ps by its own estimate, and the sign-off
# reads 6 to 8 ps more on the routed layout, most of it from whole branches that come out late or early. So
# each register leaf's driver is resized towards the mean arrival of all core registers at the slow corner,
# a late leaf to a stronger buffer and an early one to a weaker, until the spread meets the target of the
# settings, which the clocking document derives.
# A register clock gate heads a branch of its own, with the builder's leaf buffers under it. The builder
# hangs the gate on one of its leaf nets, so the gate's leaves sit two levels deeper than the free
# registers' and its whole branch comes out late, or, under a gate that feeds many leaves, early. Such a
# branch has the gate as a second driver, which the step resizes among the gate sizes of both threshold
# voltages or lifts one level, onto the net that feeds its present driver, straight or through a buffer of
# its own. One level of the tree is about 30 ps at the slow corner, so a buffer of the right size lands the
# branch nearer the mean than either level. A buffer left driving nothing by the lifts goes.
set leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set gate_sizes {}
foreach vt {L SL} {
    foreach size {x1 x2 x3 x4 x5 x2p67DC x4DC x5p33DC x6p67DC x8DC} { lappend gate_sizes ICG${size}_ASAP7_75t_$vt }
}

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

# The cell that drives a net, or "" for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] } }
    return ""
}

# Core registers' clock pins, and the drivers that set each one's arrival: the buffer or gate that drives its
# leaf, and the gate above that leaf, if any
set balance_pins {}
set balance_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[clock_root $net] ne "core_clk"} continue
    set driver [net_driver $net]
    set drivers [list $driver]
    # The first clock gate above the leaf, through buffers alone
    set above $driver
    for {set depth 0} {$depth < 6 && $above ne ""} {incr depth} {
        set above_master [[$above getMaster] getName]
        if {$above_master in $gate_sizes} {
            if {$above ne $driver} { lappend drivers $above }
            break
        }
        if {![string match BUF* $above_master]} break
        set above [net_driver [[$above findITerm A] getNet]]
    }
    lappend balance_pins [get_pins "[$inst getName]/CLK"]
    lappend balance_drivers $drivers
}
if {![llength $balance_pins]} { error "balance: no core register found" }

# Arrivals of the core registers: the earliest and latest, and the mean of each leaf
proc arrivals {} {
    set low ""
    set high ""
    set sums [dict create]
    foreach pin $::balance_pins drivers $::balance_drivers {
        set arrival [get_property $pin arrival_max_rise]
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
        foreach driver $drivers {
            dict set sums $driver [expr {[dict exists $sums $driver] ? [dict get $sums $driver] + $arrival : $arrival}]
        }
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
set leaf_drivers {}
foreach drivers $balance_drivers {
    foreach driver $drivers { dict incr leaf_counts $driver }
    lappend leaf_drivers [lindex $drivers 0]
}
set leaf_drivers [lsort -unique $leaf_drivers]
set band [expr {$tree_balance_target / 4.0}]
set gate_band 1.0
estimate_parasitics -placement
lassign [arrivals] low high means
set first [expr {$high - $low}]
set kept 0
set lifted 0
set removed 0
set own_feeds 0
set block [ord::get_db_block]
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [arrivals] low high means
    set spread [expr {$high - $low}]
    if {$spread <= $tree_balance_target} break
    set leaf_means {}
    foreach driver $leaf_drivers { lappend leaf_means [dict get $means $driver] }
    set mean [expr {[tcl::mathop::+ {*}$leaf_means] / [llength $leaf_means]}]
    set order {}
    dict for {driver leaf_mean} $means {
        set driver_band [expr {[[$driver getMaster] getName] in $gate_sizes ? $gate_band : $band}]
        if {abs($leaf_mean - $mean) > $driver_band} { lappend order [list [expr {abs($leaf_mean - $mean)}] $driver] }
    }
    set changed 0
    foreach entry [lsort -real -decreasing -index 0 $order] {
        lassign $entry distance driver
        set old [[$driver getMaster] getName]
        if {$old in $leaf_sizes} {
            set sizes $leaf_sizes
        } elseif {$old in $gate_sizes} {
            set sizes $gate_sizes
        } else {
            continue
        }
        set best $old
        set best_distance $distance
        set best_spread $spread
        foreach size $sizes {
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

        # A gate may also move one level up the tree, onto the net that feeds the buffer that drives it, either
        # straight or through a buffer of its own, whose size sets the delay between the two levels.
        if {$old ni $gate_sizes} continue
        set clock_pin [$driver findITerm CLK]
        set here [$clock_pin getNet]
        set feed [net_driver $here]
        if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} continue
        set up [[$feed findITerm A] getNet]
        incr own_feeds
        set own_name "clkbuf_balance_$own_feeds"
        set own [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $own_name]
        lassign [$driver getLocation] gate_x gate_y
        $own setLocation $gate_x $gate_y
        $own setPlacementStatus PLACED
        set own_net [odb::dbNet_create $block "${own_name}_net"]
        $own_net setSigType CLOCK
        [$own findITerm Y] connect $own_net
        set best_move ""
        foreach move [concat straight $leaf_sizes] {
            $clock_pin disconnect
            if {$move eq "straight"} {
                [$own findITerm A] disconnect
                $clock_pin connect $up
            } else {
                $own swapMaster [[ord::get_db] findMaster $move]
                [$own findITerm A] connect $up
                $clock_pin connect $own_net
            }
            estimate_parasitics -placement
            lassign [arrivals] new_low new_high new_means
            set new_distance [expr {abs([dict get $new_means $driver] - $mean)}]
            if {$new_distance < $best_distance - 0.2 && $new_high - $new_low <= $spread + 0.05} {
                set best_move $move
                set best_distance $new_distance
                set best_spread [expr {$new_high - $new_low}]
            }
        }
        $clock_pin disconnect
        [$own findITerm A] disconnect
        if {$best_move eq ""} {
            $clock_pin connect $here
            odb::dbInst_destroy $own
            odb::dbNet_destroy $own_net
            incr own_feeds -1
        } else {
            if {$best_move eq "straight"} {
                $clock_pin connect $up
                odb::dbInst_destroy $own
                odb::dbNet_destroy $own_net
                incr own_feeds -1
            } else {
                $own swapMaster [[ord::get_db] findMaster $best_move]
                [$own findITerm A] connect $up
                $clock_pin connect $own_net
            }
            set spread $best_spread
            incr lifted
            incr changed
            puts [format "balance: %s lifted from %s to %s (%s), its mean %.1f ps from the mean of all" \
                [$driver getName] [$here getName] [$up getName] $best_move $best_distance]
            if {[llength [$here getITerms]] == 1} {
                odb::dbInst_destroy $feed
                odb::dbNet_destroy $here
                incr removed
            }
        }
        estimate_parasitics -placement
    }
    if {!$changed} break
}
lassign [arrivals] low high means
puts [format "balance: core registers' arrivals spread %.1f ps before, %.1f ps after %d resized drivers and %d lifted gates" \
    $first [expr {$high - $low}] $kept $lifted]
puts "balance: $removed buffers left without a load removed"
