# Metal-only ECO route of the changed nets, in a scratch session on the patched DEF
# Environment: FLOW_BUILD, ROUTE_HOOKS, MECO_PATCHED_DEF, MECO_NETS (one net a line), MECO_ROUTED_DEF,
# MECO_LAYERS (signal layers, M2-M7 by default)
set corners SS
source flow/read.tcl
source $::env(ROUTE_HOOKS)
set_thread_count 8
set routed_def $::env(MECO_ROUTED_DEF)
set drc_report [file rootname $routed_def]_drc.rpt

# The layout comes from the DEF, because reading the routed database crashes the router.
read_def $::env(MECO_PATCHED_DEF)
set block [ord::get_db_block]
set start [clock milliseconds]

# Changed nets
set list [open $::env(MECO_NETS)]
set changed [dict create]
foreach line [split [read $list] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "meco: $name is not a net of the patched layout" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "meco: $name is a supply net" }
    dict set changed $name $net
}
close $list
if {![dict size $changed]} { error "meco: $::env(MECO_NETS) names no net" }

# Wires left on the changed nets go, old guides too.
set cleared 0
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    $net clearGuides
}
puts "meco: [dict size $changed] changed nets, $cleared of them had wires"

# Held nets
# The router moves neighbouring wires and clock trunks to make way, even FIXED wires and dont_touch nets, but
# never the shapes of special nets. Every other net with wires therefore becomes special, each wire shape and
# via taken over as it is, NDR widths and patches included.
set held 0
set shapes 0
set vias 0
set guarded 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { error "meco: [$net getName] has no wires and is not listed" }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
            incr vias
        } else {
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            incr shapes
            # A special net's non-default spacing is lost, so a clock wire's is kept by an obstruction around it,
            # as much wider than the wire as the rule's spacing exceeds the layer's.
            set rule [$net getNonDefaultRule]
            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
                set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
                if {$extra > 0} {
                    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
                    incr guarded
                }
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "meco: $guarded clock wire shapes guarded for their non-default spacing"
puts [format "meco: %d nets held as special wires, %d wire shapes and %d vias, in %.1f s" $held $shapes $vias \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route
# Each layer that the new wires leave alone keeps its masks, so a narrower range is worth a try first.
set signal_layers [expr {[info exists ::env(MECO_LAYERS)] ? $::env(MECO_LAYERS) : "M2-M7"}]
set_routing_layers -signal $signal_layers -clock M4-M7
global_route -congestion_iterations 100
detailed_route -output_drc $drc_report -verbose 1
puts [format "meco: routed in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Checks
# Held nets are special now, so the wiring check sees the changed nets alone.
# The guards around clock wires overlap those wires and crowd their held neighbours, which the router reports
# too, so only markers that name a changed net count here. The final layout is checked again without guards.
set report [open $drc_report]
set markers 0
set guard_markers 0
foreach line [split [read $report] \n] {
    if {![string match *srcs:* $line]} continue
    set ours 0
    foreach source [regexp -all -inline {net:\S+} $line] {
        if {[dict exists $changed [string range $source 4 end]]} { set ours 1 }
    }
    if {$ours} { incr markers } else { incr guard_markers }
}
close $report
puts "meco: $guard_markers markers between held wires and the clock guards, not counted"
set opens [wiring_faults]
set unrouted {}
set used [dict create]
set used_vias [dict create]
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted $name }
        continue
    }
    set net_layers [dict create]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            dict incr used_vias [[$shape getTechVia] getName]
        } else {
            dict incr net_layers [[$shape getTechLayer] getName]
        }
    }
    puts [format "meco: %s on %s, %.2f um" $name [lsort [dict keys $net_layers]] \
        [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]]
    foreach layer [dict keys $net_layers] { dict incr used $layer }
}
puts "meco: wires on [lsort [dict keys $used]], vias [lsort [dict keys $used_vias]]"
puts "meco: $markers router violations, $opens wiring faults, [llength $unrouted] changed nets without wires"
if {$markers || $opens || [llength $unrouted]} {
    error "meco: $markers router violations, $opens wiring faults, unrouted: [lrange $unrouted 0 4]"
}

write_def $routed_def
