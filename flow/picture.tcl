# Picture of a floorplanned, placed or routed DEF; environment: FLOW_BUILD, PICTURE_DEF, PICTURE_PNG and
# optionally PICTURE_RESOLUTION in um per pixel, PICTURE_WIDTH in pixels, PICTURE_UNITS and PICTURE_SPARES
source flow/read.tcl
source flow/checks.tcl
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch [notch_box]
proc microns {value} { return [expr {$value / double($::units)}] }

# Annotations
# Labels, rulers and highlights need the GUI, so the documents' pictures run in openroad -gui -exit. A batch
# session draws the plain picture.
if {[gui::enabled]} {
    # Faint routing
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            gui::set_display_controls "Layers/[$layer getName]" color "#80808018"
        }
    }
    gui::set_display_controls Misc/Instances/Names visible false

    # Registers by unit
    # The flat netlist keeps the unit in the names of registers and macros alone. Each unit's label stands on
    # the 10 um square that holds most of its registers.
    if {[info exists ::env(PICTURE_UNITS)]} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        set bin [expr {10 * $units}]
        set group 0
        foreach unit {u_fi u_fb u_sd u_pt u_ms u_rp u_cfg} {
            select -type Inst -name "$unit.*" -highlight $group
            array unset count
            foreach inst [$block getInsts] {
                if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
                    lassign [$inst getLocation] x y
                    incr count([expr {$x / $bin}],[expr {$y / $bin}])
                }
            }
            set densest [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get count]] 0]
            lassign [split $densest ,] column row
            add_label -position [list [microns [expr {($column + 0.5) * $bin}]] [microns [expr {($row + 0.5) * $bin}]]] \
                -color white -size 18 $unit
            incr group
        }
    }

    # Spare cells
    if {[info exists ::env(PICTURE_SPARES)]} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        select -type Inst -name "spare_*" -highlight 4
    }

    # Macros
    # Each macro is highlighted in its unit's colour and labelled with its wrapper's name, near its top where the
    # units' labels share the picture.
    set group 0
    foreach unit {u_fi u_fb u_sd u_pt u_ms u_rp u_cfg} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
                gui::highlight_inst [$inst getName] $group
                set box [$inst getBBox]
                set label_y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[info exists ::env(PICTURE_UNITS)]} { set label_y [expr {[$box yMax] - 4 * $units}] }
                add_label -position [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns $label_y]] \
                    -color white -size 14 [lindex [split [$inst getName] .] 1]
            }
        }
        incr group
    }

    # Notch and its two edges
    gui::add_ruler [microns [$notch xMin]] [microns [$notch yMin]] [microns [$notch xMax]] [microns [$notch yMin]]
    gui::add_ruler [microns [$notch xMin]] [microns [$notch yMin]] [microns [$notch xMin]] [microns [$notch yMax]]
    add_label -position [list [microns [expr {([$notch xMin] + [$notch xMax]) / 2}]] [microns [expr {([$notch yMin] + [$notch yMax]) / 2}]]] \
        -color white -size 16 "notch (neighbour)"
}

# Cells, macros, pins and the notch, without the supply nets
set margin 2.0
set area [list [expr {[microns [$die xMin]] - $margin}] [expr {[microns [$die yMin]] - $margin}] \
               [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]]
set size [list -resolution 0.08]
if {[info exists ::env(PICTURE_RESOLUTION)]} { set size [list -resolution $::env(PICTURE_RESOLUTION)] }
if {[info exists ::env(PICTURE_WIDTH)]} { set size [list -width $::env(PICTURE_WIDTH)] }
save_image -area $area {*}$size -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
