# Clock trees of fbs, then timing repair at the slow and fast corners
set corners {SS FF}
source flow/read.tcl
source flow/checks.tcl
source flow/report.tcl
source [flow_script settings.tcl]

read_db $build/3_place.odb
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl

# Cells and layers
# The HB delay cells are freed for hold repair alone. They fall under the fractional sizes, which stay barred
# elsewhere.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The tree's wires are estimated as M5 wires, the middle of the clock's layers, whose resistance is under
# half of the platform's figure for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each SRAM clock pin has a clock gate of its own, enabled by its port. The tree builder would give the gates
# and macros a branch of their own, which clocks them well ahead of the registers that they talk to. We take
# the gates' clock pins off the net for the tree and place each gate beside the clock pin that it drives.
# Afterwards the gates of a macro get an x4 buffer beside them, fed from the net one level above the nearest
# register leaf's feed. The buffer and the gate then stand for the leaf's two levels, so that the macro's pins
# are clocked with its registers rather than after them, and the SRAM inputs need fewer hold buffers.
# A macro's clock pin and its wire load about 30 fF, which an ICGx8DC drives in about 33 ps at the slow
# corner, against 85 ps for an x2.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT"} { set gate [$driver getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "clock: [$inst getName] [[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        if {[[$gate_clock getNet] getName] ne "core_clk"} {
            error "clock: [$gate getName] is clocked by [[$gate_clock getNet] getName]"
        }
        set pin [$iterm getBBox]
        $gate swapMaster $gate_master
        $gate setLocation [expr {[$pin xMin] + $side * round(2.0 * $units)}] [$pin yMin]
        $gate setPlacementStatus PLACED
        $gate_clock disconnect
        dict lappend sram_gates $inst $gate
    }
}
puts "clock: [llength [concat {*}[dict values $sram_gates]]] SRAM clock gates of [dict size $sram_gates] SRAMs taken off the tree"

# Trees
# Both trees are built of LVT buffers. Skew is bounded, so that the port registers stay within the window of
# the mean arrival, and the sort array's gated branch is balanced against the free one.
# Leaves drive at most 20 registers, which keeps the slew at their clock pins under 60 ps at the typical corner.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew $tree_max_skew -max_slew 60 -max_sink_slew 75 -sink_clustering_size $tree_leaf_size \
    {*}[expr {[info exists tree_ndr] ? [list -apply_ndr $tree_ndr] : {}}]

# Spare cells
# With the tree built, the spare flops are kept from repair and resizing like the spare gates.
set_dont_touch [get_cells spare_*]

# Leaf nets of a clock: nets that drive register clock pins and come from the clock port through buffers alone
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

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

set leaves [register_leaves core_clk]
dict for {macro gates} $sram_gates {
    set first_gate [lindex $gates 0]
    lassign [$first_gate getLocation] gate_x gate_y
    set best ""
    foreach net $leaves {
        lassign [net_driver_location $net] x y
        if {$x eq ""} continue
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock: no register leaf found for [$macro getName]" }
    foreach iterm [$best getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set leaf_buffer [$iterm getInst] } }
    set feed [[$leaf_buffer findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }

    set name "clkbuf_sram_[string map {. _} [$macro getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set side [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {$gate_x + $side * round(3.0 * $units)}] $gate_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set sram_net [odb::dbNet_create $block "${name}_net"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    foreach gate $gates { [$gate findITerm CLK] connect $sram_net }
    puts [format "clock: %s gates fed from %s, %.1f um away" [$macro getName] [$feed getName] \
        [expr {$best_distance / double($units)}]]
}
global_connect
detailed_placement

# Constraints again
# With the tree built, the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/fbs.sdc
estimate_parasitics -placement

# A derivative's own balance of the register leaves
if {[info exists tree_balance_target]} { source [tree_balance_script] }
report_clock_skew > $build/4_cts_skew.rpt
report_clock_latency >> $build/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# Repair at both corners
# Setup is repaired with a margin for the routes to come, and hold with 10 ps, since a block's hold reads 4
# to 6 ps worse in flat timing of its parent. Setup is repaired again after hold, because the hold buffers
# in front of the SRAM inputs lie on the table pipeline's write paths.
repair_design
repair_timing -setup -setup_margin 70 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
set_dont_use {HB*}
repair_timing -setup -setup_margin 70 -repair_tns 100
buffer_bare_ports
detailed_placement
check_placement
global_connect

# Checks and reports
check_constrained
check_macros
check_supplies
estimate_parasitics -placement
report_cts -out_file $build/4_cts_tree.rpt
report_clock_skew >> $build/4_cts_skew.rpt
report_clock_latency >> $build/4_cts_skew.rpt
stage_report 4_cts

write_db $build/4_cts.odb
write_def $build/4_cts.def
