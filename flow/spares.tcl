# Spare cells
# Sourced by flow/place.tcl after the first global placement and before the chains are stitched, so that the
# stitch takes the spare flops by place. Clusters stand on a staggered grid over the L, with a second grid
# between its points over the table loop and beside the register unit. Each cluster's cells are packed into
# free sites of the rows nearest its point, fixed, and kept from every later repair. Gate inputs and flop data
# inputs are tied low, gate outputs stay open, and flops hang on their clock's root net, which the tree builder
# serves with free-running leaves.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Mix
set mix {}
set mix_path [flow_script spare_mix.txt]
set mix_file [open $mix_path]
while {[gets $mix_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line master count kind
    if {[$db findMaster $master] eq "NULL"} { error "spares: no master $master" }
    lappend mix [list $master $count $kind]
}
close $mix_file
if {![llength $mix]} { error "spares: empty mix in $mix_path" }

# Regions
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box {margin 0}} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

# The middle 80% of a set of cells in x and y
proc spread_box {insts} {
    set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
    set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] * 9 / 10}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A derivative may give some masters a pin-edge keep-out of their own (spare_channel_of).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set depth $spare_channel
    if {[info exists spare_channel_of] && [dict exists $spare_channel_of [[$inst getMaster] getName]]} {
        set depth [dict get $spare_channel_of [[$inst getMaster] getName]]
    }
    set channel [expr {round($depth * $units)}]
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {[$inst getOrient] eq "R0"} {
        lappend keepouts [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } else {
        lappend keepouts [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    }
}

set loop_flops {}
set register_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^u_(pt|ms|rp)\.} $name]} { lappend loop_flops $inst }
    if {[string match u_cfg.* $name]} { lappend register_flops $inst }
    if {[[[$inst findITerm CLK] getNet] getName] eq "apb_clk"} { lappend apb_flops $inst }
}
if {![llength $loop_flops] || ![llength $register_flops] || ![llength $apb_flops]} {
    error "spares: loop, register or APB flops not found"
}
set loop_box [spread_box $loop_flops]
set register_box [spread_box $register_flops]
set apb_box [spread_box $apb_flops]

# Rows and the sites that fixed cells, macros and blockages take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [lsort -integer -index 2 $rows]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend taken [box_of $inst] }
}
foreach box $keepouts { lappend taken $box }

proc free_span {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Grid points
# The staggered grid's points are spare_pitch_x apart along a line and its lines spare_pitch_y apart, every
# other line shifted by half a pitch. A second grid, shifted by half a pitch both ways, adds points over the
# table loop and the register unit.
set pitch_x [expr {round($spare_pitch_x * $units)}]
set pitch_y [expr {round($spare_pitch_y * $units)}]
set core [$block getCoreArea]
set points {}
set line 0
for {set y [expr {[$core yMin] + $pitch_y / 4}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 4 + ($line % 2) * $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        lappend points [list $x $y grid]
    }
    incr line
}
set line 0
for {set y [expr {[$core yMin] + $pitch_y / 4 + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 4 + (($line + 1) % 2) * $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
        if {[inside $x $y $loop_box]} { lappend points [list $x $y loop] }
        if {[inside $x $y $register_box [expr {$pitch_y / 2}]]} { lappend points [list $x $y registers] }
    }
    incr line
}

# Rows by height, for a quick test of whether a place lies in a row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lindex $rows 0] 2]
set rows_at [dict create]
foreach entry $rows {
    dict lappend rows_at [expr {([lindex $entry 2] - $row_base) / $row_height}] $entry
}

proc in_rows {x y} {
    set index [expr {($y - $::row_base) / $::row_height}]
    if {![dict exists $::rows_at $index]} { return 0 }
    foreach entry [dict get $::rows_at $index] {
        lassign $entry row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc usable {x y} {
    set reach [expr {round(2.0 * $::units)}]
    foreach dx [list 0 -$reach $reach] {
        foreach dy [list 0 -$reach $reach] {
            if {![in_rows [expr {$x + $dx}] [expr {$y + $dy}]]} { return 0 }
        }
    }
    foreach box $::keepouts {
        if {[inside $x $y $box $reach]} { return 0 }
    }
    return 1
}

# A point in a keep-out moves to the nearest usable place within half a pitch, or is dropped, as is a point
# that lands within half a pitch of one already taken.
set placed_points {}
set step [expr {round(1.08 * $units)}]
set spacing [expr {min($pitch_x, $pitch_y) / 2}]
foreach point $points {
    lassign $point x y kind
    set found ""
    for {set ring 0} {$ring * $step <= $spacing && $found eq ""} {incr ring} {
        foreach dx [list 0 [expr {-$ring * $step}] [expr {$ring * $step}]] {
            foreach dy [list 0 [expr {-$ring * $step}] [expr {$ring * $step}]] {
                if {$found eq "" && [usable [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    set found [list [expr {$x + $dx}] [expr {$y + $dy}] $kind]
                }
            }
        }
    }
    if {$found eq ""} continue
    set crowded 0
    foreach other $placed_points {
        if {hypot([lindex $other 0] - [lindex $found 0], [lindex $other 1] - [lindex $found 1]) < $spacing} { set crowded 1 }
    }
    if {!$crowded} { lappend placed_points $found }
}

# Nets the spares hang on
set tie_kinds {tie}
set core_clock [[$block findBTerm core_clk] getNet]
set apb_clock [[$block findBTerm apb_clk] getNet]
set scan_enable [$block findNet scan_en]
if {$core_clock eq "NULL" || $apb_clock eq "NULL" || $scan_enable eq "NULL"} { error "spares: clock or scan_en net not found" }

# Packing
# A cluster's cells fill the rows from the one nearest its point, centred on the point, each row up to
# spare_row_width. Sites held by taps, macros, blockages and earlier clusters are skipped.
set row_width [expr {round($spare_row_width * $units)}]
proc pack {master x y} {
    set width [$master getWidth]
    set nearest [lsort -integer -index 1 [lmap entry $::rows {
        lassign $entry row x0 y0 x1 y1
        list $entry [expr {abs(($y0 + $y1) / 2 - $y)}]
    }]]
    foreach reach [list [expr {$::row_width / 2}] $::row_width [expr {2 * $::row_width}]] {
        foreach pair [lrange $nearest 0 11] {
            lassign [lindex $pair 0] row x0 y0 x1 y1
            set site [[$row getSite] getWidth]
            set start [expr {max($x0, $x - $reach)}]
            set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
            for {set left $start} {$left + $width <= min($x1, $x + $reach)} {incr left $site} {
                if {[free_span $left $y0 [expr {$left + $width}] $y1]} {
                    lappend ::taken [list $left $y0 [expr {$left + $width}] $y1]
                    return [list $left $y0 [$row getOrient]]
                }
            }
        }
    }
    return {}
}

set cluster 0
set spares {}
foreach point $placed_points {
    lassign $point x y kind
    set apb [inside $x $y $apb_box $pitch_y]
    set prefix [format "spare_%02d" $cluster]
    set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
    set cells {}
    set index 0
    foreach entry $mix {
        lassign $entry master_name count cell_kind
        if {$cell_kind eq "apb_flop" && !$apb} continue
        set master [$db findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set place [pack $master $x $y]
            if {$place eq ""} { error "spares: no room for $master_name in cluster $cluster" }
            set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $index [string map {_ASAP7_75t_L ""} $master_name]]]
            $inst setOrient [lindex $place 2]
            $inst setLocation [lindex $place 0] [lindex $place 1]
            $inst setPlacementStatus FIRM
            incr index
            lappend cells [list $inst $cell_kind]
        }
    }

    foreach entry $cells {
        lassign $entry inst cell_kind
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            switch -glob -- "$cell_kind:[$mterm getIoType]:$pin" {
                tie:OUTPUT:L { $iterm connect $tie_net }
                *_flop:INPUT:CLK { $iterm connect [expr {$cell_kind eq "apb_flop" ? $apb_clock : $core_clock}] }
                *_flop:INPUT:SE { $iterm connect $scan_enable }
                *_flop:INPUT:SI { }
                *:INPUT:* { $iterm connect $tie_net }
            }
        }
        lappend spares $inst
    }
    puts [format "spares: cluster %d (%s%s) at %.2f %.2f, %d cells" $cluster $kind [expr {$apb ? ", APB" : ""}] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $cells]]
    incr cluster
}
global_connect

# Gates and ties are kept from repair and resizing here. Flops are kept after the tree is built, since the
# tree builder stops on a flop that may not be touched.
set kept_gates [lmap inst $spares { expr {[string match SDF* [[$inst getMaster] getName]] ? [continue] : [$inst getName]} }]
set_dont_touch [get_cells $kept_gates]
set_dont_touch [get_nets spare_*_tie_lo]
puts "spares: [llength $spares] cells in $cluster clusters"
