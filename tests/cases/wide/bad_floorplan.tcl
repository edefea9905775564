# Bad placed layout of the wide-memory derivative: the fault buffer turned to R90, one south pin lifted off the
# die edge, one west pin moved 2.16 um along its edge, and one cell moved into the notch. Environment: FLOW_BUILD, BAD_DEF_IN, BAD_DEF_OUT
source flow/read.tcl
source flow/checks.tcl
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The macro turns about its lower-left corner and stays fixed.
set macro [$block findInst u_fb.u_ram.u_mem]
set corner [list [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R90
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + [lindex $corner 0] - [[$macro getBBox] xMin]}] [expr {$y + [lindex $corner 1] - [[$macro getBBox] yMin]}]
$macro setPlacementStatus FIRM

set pin [lindex [[$block findBTerm "ce_credit\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set lift [expr {round(5.4 * $units)}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $lift}] $x1 [expr {$y1 + $lift}]

# The west pin stays on its edge and layer, so only the comparison with the pin table sees it.
set pin [lindex [[$block findBTerm "fi_data\[20\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(2.16 * $units)}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]

# The first movable standard cell goes to the middle of the notch.
set notch [notch_box]
foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} { set stray $inst; break }
}
$stray setLocation [expr {([$notch xMin] + [$notch xMax]) / 2}] [expr {([$notch yMin] + [$notch yMax]) / 2}]
puts "bad floorplan: [$macro getName] in R90, ce_credit\[0\] up 5.4 um, fi_data\[20\] moved, [$stray getName] in the notch"

write_def $::env(BAD_DEF_OUT)
