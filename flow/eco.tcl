# Write-upgrade ECO on the base's routed database
# Environment: FLOW_BUILD (the base), ECO_BUILD, ECO_NETLIST (the resynthesized netlist with the base's scan),
# ECO_NETLIST_HOOK (the netlist update)
set corners {SS FF}
source flow/read.tcl
source flow/checks.tcl
source flow/report.tcl
set eco $::env(ECO_BUILD)

read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Base cells
# Every cell of the base is recorded with its master and place, so that the stage can tell what it added and
# prove that it moved nothing.
set base [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $base] base cells, fill aside"

# Spare cells
# The spares, their ties and their chain hops come over from the base as they are. They are kept from the
# netlist update and the repairs, which would take a cell whose output nobody reads for dead logic.
set spare_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set spare_pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}
set_dont_touch [get_cells spare_*]

# Netlist update
# The changed registers' input cones come from the resynthesized netlist. Cells that still serve stay where
# they are, and the dead ones go.
remove_fillers
source $::env(ECO_NETLIST_HOOK)

# The update can give a new cell the name of a removed one. Such a cell is counted as removed and added, and
# leaves the base record, so that it is placed like any new cell.
set added {}
set removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        lappend added $inst
    } elseif {[dict get $base $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend added $inst
        lappend removed $name
        dict unset base $name
    }
}
dict for {name record} $base {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# Scan flops
# Each new flop becomes the scan flop of its size and Vt before it is placed.
set added_names [lmap inst $added { $inst getName }]
set new_flops {}
foreach inst $added {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> edge size vt]} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus PLACED
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    lappend new_flops $scan
}
set added [lmap name $added_names { $block findInst $name }]

# Placement
# Base cells are locked, so legalization moves only the new ones into the free sites beside their logic.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
check_placement

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {inst candidates} {
    lassign [center $inst] x y
    set best ""
    foreach candidate $candidates {
        lassign [center $candidate] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Clock leaves
# The tree stays as built. Each new flop hangs on the least loaded register leaf whose buffer lies within
# 15 um, or on the nearest one, so that no leaf takes more than one or two new loads.
proc register_leaves {clock_port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                incr registers
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

set core_leaves [register_leaves core_clk]
set leaf_buffers {}
foreach net $core_leaves {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [dict exists $base [[$iterm getInst] getName]]} { lappend leaf_buffers [$iterm getInst] }
    }
}
set loaded_leaves [dict create]
proc leaf_loads {buffer} {
    return [llength [[[$buffer findITerm Y] getNet] getITerms]]
}

foreach flop $new_flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ni $core_leaves} {
        error "eco: [$flop getName] is clocked by [[$clock_pin getNet] getName], which is no leaf of core_clk"
    }
    lassign [nearest $flop $leaf_buffers] leaf distance
    lassign [center $flop] x y
    foreach buffer $leaf_buffers {
        lassign [center $buffer] bx by
        set reach [expr {abs($x - $bx) + abs($y - $by)}]
        if {$reach <= 15 * $units && [leaf_loads $buffer] < [leaf_loads $leaf]} {
            set leaf $buffer
            set distance $reach
        }
    }
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm Y] getNet]
    dict set loaded_leaves [[$leaf findITerm Y] getNet] 1
    puts [format "eco: %s clocked from %s, %.1f um away" [$flop getName] [$leaf getName] [expr {$distance / double($units)}]]
}

# Scan chains
# Each new flop joins one of the shortest core chains, just ahead of that chain's nearest flop, and takes
# that flop's shift input and scan enable net, so the core chains stay within one flop of each other. The
# base's chains come from its chain record (ECO_CHAINS).
# A spare flop's hops stay as they are, so no new flop goes in just ahead of a spare or just behind one.
set chain_of [dict create]
set chain_length [dict create]
set spare_hops [dict create]
set record [open $::env(ECO_CHAINS)]
set last ""
while {[gets $record line] >= 0} {
    lassign [split $line " "] kind index third name
    if {$kind eq "chain" && $index < 7} { dict set chain_length $index $third }
    if {$kind eq "chain"} { set last "" }
    if {$kind ne "flop"} continue
    if {[string match spare_* $name] || [string match spare_* $last]} { dict set spare_hops $name 1 }
    if {$index < 7} { dict set chain_of $name $index }
    set last $name
}
close $record
if {[dict size $chain_length] != 7} { error "eco: the chain record holds [dict size $chain_length] core chains" }

foreach flop $new_flops {
    set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
    set scan_flops {}
    dict for {name index} $chain_of {
        if {[dict exists $spare_hops $name]} continue
        if {[dict get $chain_length $index] == $shortest} { lappend scan_flops [$block findInst $name] }
    }
    lassign [nearest $flop $scan_flops] next distance
    set index [dict get $chain_of [$next getName]]
    dict incr chain_length $index
    dict set chain_of [$flop getName] $index
    set shift_in [[$next findITerm SI] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    [$flop findITerm SI] connect $shift_in
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    puts [format "eco: %s shifts into %s on chain %d, %.1f um away" [$flop getName] [$next getName] $index \
        [expr {$distance / double($units)}]]
}
global_connect

# Repair of the ECO's own cells and nets
# Every base cell and every net that the ECO left alone is held, so that repair only sizes and buffers what
# the ECO added. The clock nets stay as the tree built them.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set touched [dict create]
foreach name [lmap inst $added { $inst getName }] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
foreach leaf $core_leaves { dict unset touched [$leaf getName] }
set held_cells [lmap name [dict keys $base] { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} { lappend held_nets [$net getName] }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco: repair may change [dict size $touched] nets"

# Setup repair legalizes what it sizes and moves neighbours aside, held cells too, so base cells stay locked
# through every repair of this stage.
set repair_locked {}
foreach name $held_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend repair_locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

repair_design
repair_timing -setup -setup_margin 20
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10

# Hold on loaded leaves
# A new flop adds load to its leaf, which delays the clock of the leaf's base registers slightly, so a few
# base paths into them can lose hold margin. The nets into those endpoints are opened for hold repair too.
# Estimated wires read up to 1 ps more hold than extracted ones here, so the margin is 12 ps.
set hold_nets {}
foreach path [find_timing_paths -path_delay min -slack_max 12 -group_path_count 500 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cells [get_cells -quiet -of_objects $endpoint]
    if {![llength $cells]} continue
    set clock_pin [[$block findInst [get_full_name $cells]] findITerm CLK]
    if {$clock_pin eq "NULL" || ![dict exists $loaded_leaves [$clock_pin getNet]]} continue
    set net [get_nets -of_objects $endpoint]
    if {[lsearch -exact $held_nets [get_full_name $net]] >= 0} { lappend hold_nets $net }
}
puts "eco: [llength $hold_nets] held nets end in hold paths under 12 ps on loaded leaves"
if {[llength $hold_nets]} {
    unset_dont_touch $hold_nets
    repair_timing -hold -hold_margin 12
}
set_dont_use {HB*}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
check_placement
unset_dont_touch [get_cells $held_cells]
set_dont_touch [get_cells spare_*]
unset_dont_touch [get_nets $held_nets]

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Routing
# Only the nets that the update or the stage changed lost their wires, so the router completes those.
detailed_route -output_drc $eco/7_eco_drc.rpt -verbose 1

# Hold on the routed wires
# The new clock loads move every register's clock by a few femtoseconds, so the base's own tightest hold paths
# can end a little under the base's worst. Each endpoint under 13 ps at FF on the extracted wires gets hold
# repair on its own net, with base cells held, and the router then completes the nets that changed. The 13 ps
# are the ECO revision's floor of 9.9 ps and the 2.9 ps by which the sign-off's extraction reads hold lower.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/7_eco_routed.spef
foreach corner $corners { read_spef -corner $corner $eco/7_eco_routed.spef }
set late_nets {}
foreach path [find_timing_paths -path_delay min -slack_max 13 -group_path_count 500 -endpoint_path_count 1] {
    set net [get_nets -of_objects [get_property $path endpoint]]
    if {[lsearch -exact $late_nets $net] < 0} { lappend late_nets $net }
}
puts "eco: [llength $late_nets] endpoints under 13 ps of hold on the routed wires"
if {[llength $late_nets]} {
    set late_names [lmap net $late_nets { get_full_name $net }]
    set other_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $late_names} { lappend other_nets [$net getName] }
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $other_nets]
    global_route -start_incremental
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin 13
    set_dont_use {HB*}
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    unset_dont_touch [get_cells $held_cells]
    set_dont_touch [get_cells spare_*]
    unset_dont_touch [get_nets $other_nets]
    detailed_route -output_drc $eco/7_eco_drc.rpt -verbose 1
}

# Long wires on the routed paths
# The update can make a base path critical whose wires were long but harmless before, such as the credit
# logic near the registers feeding a descriptor clock gate at the south edge. The nets of paths that fail
# setup on the extracted wires are opened for buffering, with every cell held, and the router completes the
# nets that changed.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/7_eco_routed.spef
foreach corner $corners { read_spef -corner $corner $eco/7_eco_routed.spef }
set long_nets {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    foreach point [$path points] {
        set pin [$point pin]
        if {[get_property $pin direction] ne "output" || [get_property -quiet $pin instance] eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [[$block findNet [get_full_name $net]] getSigType] eq "SIGNAL" && [lsearch -exact $long_nets $net] < 0} {
            lappend long_nets $net
        }
    }
}
puts "eco: [llength $long_nets] nets on paths that fail setup on the routed wires"
if {[llength $long_nets]} {
    set long_names [lmap net $long_nets { get_full_name $net }]
    set other_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $long_names} { lappend other_nets [$net getName] }
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    set_dont_touch [get_cells [dict keys $before]]
    set_dont_touch [get_nets $other_nets]
    global_route -start_incremental
    repair_timing -setup -setup_margin 5
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    set buffers 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        incr buffers
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    unset_dont_touch [get_cells [dict keys $before]]
    unset_dont_touch [get_nets $other_nets]
    set_dont_touch [get_cells spare_*]
    puts "eco: $buffers buffers on long wires"
    detailed_route -output_drc $eco/7_eco_drc.rpt -verbose 1
}

# Setup on the routed wires
# With the base held, a path that the update lengthened can end a few picoseconds short. Its LVT logic cells
# change to their SLVT twins in place, which keeps every footprint and wire, and the round repeats on the new
# delays. Flops, clock gates and hold buffers keep their threshold.
set slvt_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco/7_eco_routed.spef
    foreach corner $corners { read_spef -corner $corner $eco/7_eco_routed.spef }
    set short [find_timing_paths -path_delay max -slack_max 10 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $short]} break
    set swaps 0
    foreach path $short {
        foreach point [$path points] {
            set pin [$point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_property -quiet $pin instance]
            if {$cell eq ""} continue
            set inst [$block findInst [get_full_name $cell]]
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master] || [string match {*DFF*} $master] || [string match SDF* $master]
                || [string match ICG* $master] || [string match HB* $master]} continue
            set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swaps
        }
    }
    puts "eco: round $round, [llength $short] endpoints under 10 ps of setup, $swaps cells to SLVT"
    incr slvt_swaps $swaps
    if {!$swaps} break
}
with_output_to_variable worst_hold { report_worst_slack -min }
regexp {worst slack min (\S+)} $worst_hold -> hold_after_swaps
if {$hold_after_swaps < 10} { error "eco: hold fell to $hold_after_swaps ps after the threshold swaps" }
puts "eco: $slvt_swaps cells to SLVT on setup paths, worst hold $hold_after_swaps ps"

set antennas [check_antennas -report_file $eco/7_eco_antenna.rpt]
if {$antennas} { error "eco: $antennas antenna violations" }

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

foreach entry $repair_locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }

# Frozen cells
set moved 0
set resized 0
dict for {name record} $base {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record master x y orient
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
        puts "eco: base cell $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        incr moved
    }
}
set added_now 0
foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} { incr added_now }
}
puts "eco: $added_now cells added, [llength $removed] removed, $moved moved, $resized resized"
set changes [open $eco/7_eco_changes.txt w]
foreach flop $new_flops { puts $changes "flop [$flop getName]" }
foreach name $removed { puts $changes "removed $name" }
close $changes
if {$moved} { error "eco: $moved base cells moved" }

# Every spare must be where the base put it, on the nets it had there
set changed_spares 0
dict for {key net} $spare_pins {
    lassign [split $key /] name pin
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "missing" : [$inst findITerm $pin]}]
    if {$now ne "missing"} { set now [expr {[$now getNet] eq "NULL" ? "" : [[$now getNet] getName]}] }
    if {$now ne $net} {
        puts "eco: spare pin $key was on '$net' and is on '$now'"
        incr changed_spares
    }
}
if {$changed_spares} { error "eco: $changed_spares spare pins changed" }
puts "eco: [dict size $spare_pins] spare pins as in the base"

# Checks
file delete $eco/7_eco_route_drc.rpt
drt::check_drc -output_file $eco/7_eco_route_drc.rpt
set report [open $eco/7_eco_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $markers router violations"
if {$markers} { error "eco: $markers router violations" }
check_constrained
check_macros
check_supplies

# Extraction and reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/7_eco.spef
foreach corner $corners { read_spef -corner $corner $eco/7_eco.spef }
set build $eco
stage_report 7_eco

write_db $eco/7_eco.odb
write_def $eco/7_eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $eco/7_eco.v
