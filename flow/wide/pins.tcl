# Pins from the compact derivative's final layout
# A parent takes this block in place of fbs_compact, so every pin keeps its layer and shape, read from the pin
# table. The pins are fixed, and placement does not place them again.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open flow/wide/pins.txt]
set units ""
set placed 0
while {[gets $table line] >= 0} {
    if {[regexp {database units of (\d+) per um} $line -> units]} continue
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {$units ne [$block getDbUnitsPerMicron]} { error "pins: the table's units are not the layout's" }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: no port $name" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins: no layer $layer_name" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    incr placed
}
close $table

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: [llength $missing] ports have no pin in the table: [lrange $missing 0 4]" }
puts "pins: $placed pins fixed from the table"
