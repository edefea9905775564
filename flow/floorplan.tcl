# Floorplan of fbs
source flow/read.tcl
source flow/checks.tcl
source [flow_script settings.tcl]

read_verilog $build/1_synth.v
link_design fbs
read_constraints constraints/fbs.sdc
check_constrained

# Die and core
# The die comes from the settings. The core keeps 1.35 um (five rows) from the die and from the notch, so
# that edge pins have room to escape. Every figure lies on the 0.054 um site and 0.27 um row grid.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Notch
# The north-east corner, 0.4 of the width by 0.45 of the height, belongs to the neighbour. It gets a hard
# placement blockage and an obstruction on every layer, and the rows stop short of it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die_top [expr {round($die_height * $units)}]
set die_right [expr {round($die_width * $units)}]
set notch_left [expr {round(0.6 * $die_right / $site_width) * $site_width}]
set notch_bottom [expr {$die_top - round(0.45 * $die_top / $row_height) * $row_height}]
set notch_x [expr {$notch_left / double($units)}]
set notch_y [expr {$notch_bottom / double($units)}]
set notch [list $notch_left $notch_bottom $die_right $die_top]
odb::dbBlockage_create $block {*}$notch

set row_end [expr {round(($notch_x - $margin) * $units)}]
set row_top [expr {round(($notch_y - $margin) * $units)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_top} continue
    set sites [expr {($row_end - [$box xMin]) / [$row getSpacing]}]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# Macros, pins, taps and grid
source [flow_script macros.tcl]
check_macros
source [flow_script pins.tcl]

# Notch obstructions
# Every routing layer is blocked over the notch. Pins on the notch edges touch it, and the router takes a pin
# that touches an obstruction for a short, so each pin gets an opening of 0.1 um round its end on its own
# layer. The block's abstract shows the whole notch as blocked.
set clearance [expr {round(0.1 * $units)}]
lassign [list $notch_left $notch_bottom $die_right $die_top] x0 y0 x1 y1
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set bottom_gaps {}
    set left_gaps {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                if {[$box yMax] == $y0 && [$box xMin] >= $x0} { lappend bottom_gaps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]] }
                if {[$box xMax] == $x0 && [$box yMin] >= $y0} { lappend left_gaps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]] }
            }
        }
    }
    odb::dbObstruction_create $block $layer [expr {$x0 + $clearance}] [expr {$y0 + $clearance}] $x1 $y1
    set from $x0
    foreach gap [lsort -integer -index 0 $bottom_gaps] {
        if {[lindex $gap 0] > $from} { odb::dbObstruction_create $block $layer $from $y0 [lindex $gap 0] [expr {$y0 + $clearance}] }
        set from [lindex $gap 1]
    }
    odb::dbObstruction_create $block $layer $from $y0 $x1 [expr {$y0 + $clearance}]
    set from [expr {$y0 + $clearance}]
    foreach gap [lsort -integer -index 0 $left_gaps] {
        if {[lindex $gap 0] > $from} { odb::dbObstruction_create $block $layer $x0 $from [expr {$x0 + $clearance}] [lindex $gap 0] }
        set from [lindex $gap 1]
    }
    odb::dbObstruction_create $block $layer $x0 $from [expr {$x0 + $clearance}] $y1
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0.54 -halo_width_y 0.27 -row_min_width 14
source [flow_script grid.tcl]
check_supplies

# Scan flops
source [flow_script scan_swap.tcl]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
