# Die that fills the L to 52% with cells, taps and macros; environment: FLOW_BUILD, DIE_SIZE_FROM (a stage's database)
source flow/read.tcl
source [flow_script settings.tcl]
set target 0.52
set aspect 1.2

# Core of the L: the core rectangle less the notch, which takes 0.4 W by 0.45 H out of its north-east corner.
# With W = 1.2 H this is 0.984 H^2 - 5.94 H + 7.29 for the margin of 1.35 um.
proc l_area {width height} {
    global margin
    return [expr {($width - 2 * $margin) * ($height - 2 * $margin) - 0.4 * $width * 0.45 * $height}]
}

# Die for a content area, rounded up to the 0.054 um site and 0.27 um row grid
proc die_for {area} {
    global aspect margin target
    set a [expr {$aspect - 0.4 * 0.45 * $aspect}]
    set b [expr {-2 * $margin * ($aspect + 1)}]
    set c [expr {4 * $margin * $margin - $area / $target}]
    set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set height [expr {ceil($height / 0.27) * 0.27}]
    set width [expr {ceil($aspect * $height / 0.054) * 0.054}]
    return [list $width $height]
}

proc area_of {insts} {
    set area 0.0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc report_die {label area} {
    global die_width die_height
    lassign [die_for $area] width height
    puts [format "die-size: %s: %.1f um2 of cells, taps and macros, %.1f%% of the present L (%.2f x %.2f), 52%% at %.2f x %.2f um" \
        $label $area [expr {100.0 * $area / [l_area $die_width $die_height]}] $die_width $die_height $width $height]
}

# The floorplan holds the synthesized netlist with its scan flops, the taps and the macros, and the placement
# adds the buffers of its repair.
read_db $build/$::env(DIE_SIZE_FROM).odb
set label [dict get {2_floorplan "netlist with scan flops" 3_place placement} $::env(DIE_SIZE_FROM)]
report_die $label [area_of [[ord::get_db_block] getInsts]]
