# Metal-only change of the write-upgrade layout: the point edits of meco/edits.txt on free spares
# Environment: FLOW_BUILD (the base, for its libraries), ECO_BUILD (the write-upgrade layout), MECO_BUILD,
# MECO_EDITS
set corners SS
source flow/read.tcl
set eco $::env(ECO_BUILD)
set meco $::env(MECO_BUILD)

read_db $eco/7_eco.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Edits
set edits {}
set rewires {}
set registers [dict create]
set file [open $::env(MECO_EDITS)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {!($kind eq "gate" && [llength $line] >= 4) && !($kind eq "flop" && [llength $line] >= 6)
        && !($kind eq "rewire" && [llength $line] == 4)} {
        error "meco: unparsed edit line: $line"
    }
    foreach pin [lrange $line [expr {$kind eq "flop" ? 5 : 3}] end] {
        if {$kind ne "rewire" && ![regexp {^[A-Z0-9]+=\S+$} $pin]} { error "meco: unparsed pin $pin in: $line" }
    }
    switch $kind {
        gate { lappend edits [list gate [lindex $line 1] [lindex $line 2] "" [lrange $line 3 end]] }
        flop {
            lappend edits [list flop [lindex $line 1] [lindex $line 2] [lindex $line 3] [lrange $line 5 end]]
            dict set registers [lindex $line 1] [lindex $line 4]
        }
        rewire { lappend rewires [lrange $line 1 end] }
    }
}
close $file
if {![llength $edits]} { error "meco: no edits in $::env(MECO_EDITS)" }

# Free spares
# A spare is free while every input but a flop's clock, scan enable and shift input is on its cluster's tie net.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in {CLK SE SI}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_tie_lo"} { set tied 0 }
    }
    if {!$tied} continue
    set clock ""
    if {[string match SDF* $master]} { set clock [expr {[string match *apb_clk [[[$inst findITerm CLK] getNet] getName]] ? "apb_clk" : "core_clk"}] }
    lappend free [list $inst $master $clock]
}
puts "meco: [llength $free] free spares"

# Places of the existing nets that an edit connects to: their drivers and the pins moved onto edit outputs
proc net_place {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "meco: no net $name in the write-upgrade layout" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [center [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "meco: net $name has no driver"
}

set mapped [dict create]
proc edit_of {reference} {
    return [lindex [split [string range $reference 1 end] .] 0]
}

# Mapping
# Each edit takes the free spare of its master, and for a flop of its clock, nearest to the mean place of
# its connections that are known so far: existing nets, pins moved onto it, and edits already mapped.
# An edit with no known connection yet waits for a later pass.
set mapping {}
set waiting $edits
while {[llength $waiting]} {
  set next_waiting {}
  foreach edit $waiting {
    lassign $edit kind name master clock pins
    set places {}
    foreach pin $pins {
        lassign [split $pin =] pin_name net
        if {[string match @* $net]} {
            if {[dict exists $mapped [edit_of $net]]} { lappend places [center [dict get $mapped [edit_of $net]]] }
        } else {
            lappend places [net_place $net]
        }
    }
    foreach rewire $rewires {
        lassign $rewire inst_name pin_name target
        if {$target eq "@$name"} { lappend places [center [$block findInst $inst_name]] }
    }
    foreach other $edits {
        if {[lsearch -glob [lindex $other 4] "*=@$name*"] >= 0 && [dict exists $mapped [lindex $other 1]]} {
            lappend places [center [dict get $mapped [lindex $other 1]]]
        }
    }
    if {![llength $places]} {
        lappend next_waiting $edit
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]

    set best ""
    set index 0
    foreach entry $free {
        lassign $entry inst spare_master spare_clock
        if {$spare_master eq "${master}_ASAP7_75t_L" && $spare_clock eq $clock} {
            lassign [center $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best eq ""} { error "meco: no free $master spare [expr {$clock ne "" ? "on $clock " : ""}]for edit $name" }
    set spare [lindex [lindex $free $best] 0]
    set free [lreplace $free $best $best]
    dict set mapped $name $spare
    lappend mapping [list $name $spare $x $y]
  }
  if {[llength $next_waiting] == [llength $waiting]} {
      error "meco: edits [lmap edit $waiting { lindex $edit 1 }] have no known connection to place them by"
  }
  set waiting $next_waiting
}

# Nets
# Each edit's output gets a net of its own, named after the edit. A flop's output stays on its chain net.
# Spares and their tie nets are kept from repairs in the database, which stops any connection change, so the
# spares taken and their tie nets are released first and the spares kept again afterwards.
set changed [dict create]
dict for {name spare} $mapped {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}
proc edit_net {reference} {
    set spare [dict get $::mapped [edit_of $reference]]
    if {[string match *.QN $reference]} { return [[$spare findITerm QN] getNet] }
    return [[$spare findITerm Y] getNet]
}

foreach edit $edits {
    lassign $edit kind name master clock pins
    set spare [dict get $mapped $name]
    if {$kind eq "gate"} {
        set output [$spare findITerm Y]
        set net [odb::dbNet_create $block "meco_$name"]
        $output connect $net
        dict set changed [$net getName] 1
    }
}

foreach edit $edits {
    lassign $edit kind name master clock pins
    set spare [dict get $mapped $name]
    foreach pin $pins {
        lassign [split $pin =] pin_name net_name
        set iterm [$spare findITerm $pin_name]
        if {$iterm eq "NULL"} { error "meco: $master has no pin $pin_name (edit $name)" }
        dict set changed [[$iterm getNet] getName] 1
        $iterm disconnect
        set net [expr {[string match @* $net_name] ? [edit_net $net_name] : [$block findNet $net_name]}]
        $iterm connect $net
        dict set changed [$net getName] 1
    }
}

foreach rewire $rewires {
    lassign $rewire inst_name pin_name target
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "meco: no cell $inst_name to rewire" }
    set iterm [$inst findITerm $pin_name]
    dict set changed [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [edit_net $target]
}

dict for {name spare} $mapped { $spare setDoNotTouch 1 }

# Mapping with each spare's distance from its loads
set report [open $meco/8_meco_mapping.txt w]
puts $report "# edit spare master x_um y_um farthest_load_um"
foreach entry $mapping {
    lassign $entry name spare
    set output [expr {[string match SDF* [[$spare getMaster] getName]] ? [$spare findITerm QN] : [$spare findITerm Y]}]
    lassign [center $spare] sx sy
    set farthest 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [center [$iterm getInst]] lx ly
        set farthest [expr {max($farthest, abs($lx - $sx) + abs($ly - $sy))}]
    }
    puts $report [format "%s %s %s %.2f %.2f %.1f" $name [$spare getName] [[$spare getMaster] getName] \
        [expr {$sx / double($units)}] [expr {$sy / double($units)}] [expr {$farthest / double($units)}]]
}
close $report

# Register of the RTL that each spare flop now holds, for the equivalence check's pairing
set list [open $meco/8_meco_registers.txt w]
dict for {name register} $registers { puts $list "[[dict get $mapped $name] getName] $register" }
close $list

set list [open $meco/8_meco_nets.txt w]
foreach name [lsort [dict keys $changed]] { puts $list $name }
close $list
puts "meco: [llength $edits] edits on spares, [llength $rewires] pins moved, [dict size $changed] nets to route"
write_def $meco/8_meco_patched.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
    $meco/8_meco_patched.v
