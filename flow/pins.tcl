# Pins by interface
# Edges that face west or east take M4 and M6, edges that face south or north take M5 and M7.

# Notch edges
# The placer puts pins only on the die's edge, so the pins on the two notch edges are drawn here on tracks,
# spread evenly over the middle of each edge on alternate layers, just outside the notch.
proc place_notch_pins {names layers first last fixed side} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set step [expr {($last - $first) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % 2}]]]
        set half [expr {[$layer getWidth] / 2}]
        set pitch [$layer getPitch]
        set grid [$block findTrackGrid $layer]
        set first_track [lindex [expr {$side eq "east" ? [$grid getGridY] : [$grid getGridX]}] 0]
        set along [expr {$first_track + round((($first + $index * $step) * $units - $first_track) / $pitch) * $pitch}]
        set edge [expr {round($fixed * $units)}]
        set depth [expr {round(0.2 * $units)}]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: no port $name" }
        set pin [odb::dbBPin_create $bterm]
        if {$side eq "east"} {
            odb::dbBox_create $pin $layer [expr {$edge - $depth}] [expr {$along - $half}] $edge [expr {$along + $half}]
        } else {
            odb::dbBox_create $pin $layer [expr {$along - $half}] [expr {$edge - $depth}] [expr {$along + $half}] $edge
        }
        $pin setPlacementStatus FIRM
        incr index
    }
}

# Map-done on the vertical notch edge, replay on the horizontal one
place_notch_pins [lsort -dictionary [lmap port [get_ports {md_valid md_ready md_tag[*]}] { get_full_name $port }]] {M4 M6} \
    [expr {$notch_y + 12}] [expr {$die_height - 12}] $notch_x east
place_notch_pins [lsort -dictionary [lmap port [get_ports {rp_*}] { get_full_name $port }]] {M5 M7} \
    [expr {$notch_x + 4}] [expr {$die_width - 4}] $notch_y north

source [flow_script edge_pins.tcl]
