# Macro placement of the wide-memory derivative by data flow
# The scheduler row and the way cluster stand as in the compact derivative. The fault buffer is one macro,
# twice a bank column's width, with all its pins on one long side. It stands in the north-west corner with its
# pins facing east into one channel that holds the write-line and read-line registers, and that channel runs
# on to the way cluster, so the compact's rowless strip becomes channel. Positions snap as in the base: left
# edges to the site grid with the M5 tracks clear of the pins, bottom edges to multiples of 2.16 um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notch [notch_box]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_grid [expr {round(2.16 * $units)}]

proc find_macro {pattern master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros: $pattern of $master_name matches [llength $found] instances" }
    return [lindex $found 0]
}

proc snap_x {x direction} {
    global core site_width
    set sites [expr {($x - [$core xMin]) / double($site_width)}]
    set sites [expr {$direction eq "up" ? ceil($sites) : floor($sites)}]
    return [expr {[$core xMin] + int($sites) * $site_width}]
}

# Where an M5 track crosses a macro pin, the router puts the pin's via on it and the M4 patch reaches the
# macro's supply stripes, so each macro moves by whole sites until the nearest M5 track lies outside its pins.
proc pins_clear {x master orient} {
    global m5_tracks m5_pitch pin_width
    set lower [expr {$orient eq "R0" ? $x : $x + [$master getWidth] - $pin_width}]
    set upper [expr {$lower + $pin_width}]
    set next [expr {$m5_tracks + int(ceil(($lower - $m5_tracks) / double($m5_pitch))) * $m5_pitch}]
    return [expr {$next > $upper}]
}

proc place_x {x direction master orient} {
    global site_width
    set x [snap_x $x $direction]
    set step [expr {$direction eq "up" ? $site_width : -$site_width}]
    for {set tries 0} {![pins_clear $x $master $orient]} {incr tries} {
        if {$tries > 16} { error "macros: no site near $x keeps the pins of [$master getName] off the M5 tracks" }
        incr x $step
    }
    return $x
}

proc snap_y {y direction} {
    global pin_grid
    set steps [expr {$y / double($pin_grid)}]
    set steps [expr {$direction eq "up" ? ceil($steps) : ($direction eq "down" ? floor($steps) : round($steps))}]
    return [expr {int($steps) * $pin_grid}]
}

# Sizes and spacings
# Every pin channel is 16.2 um wide, as in the base, whether one macro edge or two face it.
set ram [[ord::get_db] findMaster fakeram_256x64]
set file [[ord::get_db] findMaster fakeregfile_128x64]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set file_width [$file getWidth]
set file_height [$file getHeight]
set clock_pin [lindex [[$file findMTerm wclk] getMPins] 0]
set pin_width [[lindex [$clock_pin getGeometry] 0] getDX]
set channel [expr {round(16.2 * $units)}]
set m5_grid [lrange [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] 0 1]
set m5_tracks [lindex $m5_grid 0]
set m5_pitch [expr {[lindex $m5_grid 1] - $m5_tracks}]
set stack_gap [expr {round(0.54 * $units)}]

set margin [expr {[$core xMin] - [[$block getDieArea] xMin]}]
set reflex_x [expr {[$notch xMin] - $margin}]
set reflex_y [expr {[$notch yMin] - $margin}]

# Scheduler
# As in the base: the tracker flush with the core's east edge, the queue halves facing each other one and two
# channels west of it, all 11.6 um above the core's south edge for the copy-engine output registers.
set scheduler_y [snap_y [expr {[$core yMin] + round(11.6 * $units)}] up]
set tracker_x [place_x [expr {[$core xMax] - $ram_width}] down $ram R0]
set queue_high_x [place_x [expr {$tracker_x - $channel - $file_width}] down $file R0]
set queue_low_x [place_x [expr {$queue_high_x - $channel - $file_width}] down $file MY]

# Table ways
# Two columns facing the loop channel, the east one flush with the vertical notch edge. The queue's west half
# reaches under the corner, so the cluster stands one stack gap above the queue rather than at the corner's
# height.
set way_east_x [place_x [expr {$reflex_x - $file_width}] down $file R0]
set way_west_x [place_x [expr {$way_east_x - $channel - $file_width}] down $file MY]
set way_lower_y [snap_y [expr {$scheduler_y + $file_height + $stack_gap}] up]
set way_upper_y [snap_y [expr {$way_lower_y + $file_height + $stack_gap}] up]

# Fault buffer
# Flush with the core's west and north edges. Its bare west side faces the ingress pins, which reach the
# ingress logic round the macro or over it on M6. The channel must hold its 523 pins' vertical tracks.
set wide [[ord::get_db] findMaster fakeram7_256x256]
set buffer_x [place_x [$core xMin] up $wide MY]
set buffer_y [snap_y [expr {[$core yMax] - [$wide getHeight]}] down]
set buffer_channel [expr {($way_west_x - $buffer_x - [$wide getWidth]) / double($units)}]
puts [format "macros: fault buffer channel %.2f um wide" $buffer_channel]
if {$buffer_channel < 20.0} { error "macros: the fault buffer's channel is [format %.2f $buffer_channel] um, under 20 um" }

set macro_plan [list \
    [list *u_fb*u_ram* fakeram7_256x256 $buffer_x $buffer_y MY] \
    [list *u_pt*u_way0* fakeregfile_128x64 $way_east_x $way_upper_y R0] \
    [list *u_pt*u_way1* fakeregfile_128x64 $way_east_x $way_lower_y R0] \
    [list *u_pt*u_way2* fakeregfile_128x64 $way_west_x $way_upper_y MY] \
    [list *u_pt*u_way3* fakeregfile_128x64 $way_west_x $way_lower_y MY] \
    [list *u_ms*u_dq_lo* fakeregfile_128x64 $queue_low_x $scheduler_y MY] \
    [list *u_ms*u_dq_hi* fakeregfile_128x64 $queue_high_x $scheduler_y R0] \
    [list *u_ms*u_trk* fakeram_256x64 $tracker_x $scheduler_y R0]]

set placed {}
foreach entry $macro_plan {
    lassign $entry pattern master_name x y orient
    set macro [find_macro $pattern $master_name]
    $macro setOrient $orient
    $macro setLocation $x $y
    $macro setPlacementStatus FIRM
    puts [format "macro %s at %.2f %.2f %s" [$macro getName] [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]

    # Fit
    # Every macro lies in the core, off the notch and its margin, and clear of the others.
    set box [$macro getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        error "macros: [$macro getName] leaves the core"
    }
    if {$x1 > $reflex_x && $y1 > $reflex_y} { error "macros: [$macro getName] reaches into the notch's margin" }
    foreach other $placed {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { error "macros: [$macro getName] overlaps $name" }
    }
    lappend placed [list [$macro getName] $x0 $y0 $x1 $y1]

    # Pin face
    # A soft blockage keeps the global placer 2.16 um off the pin edge, where the pins climb from M4 to M5.
    if {$orient eq "R0"} {
        set keepout [odb::dbBlockage_create $block [expr {$x0 - $pin_grid}] $y0 $x0 $y1]
    } else {
        set keepout [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $pin_grid}] $y1]
    }
    $keepout setSoft
}
