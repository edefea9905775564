# Bad case for the spare check on the wide-memory derivative's layout, with spares of its own clusters: one gate
# input leaves its tie net, one gate output drives a net, one spare flop moves to a gated clock leaf, one
# spare flop loses its scan input and one spare is no longer fixed. Environment: FLOW_BUILD, BAD_DEF_IN,
# BAD_DEF_OUT
source flow/read.tcl
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]

# A spare that the layout no longer has stops the case rather than weakening it.
proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "bad spares: $name is not in $::env(BAD_DEF_IN)" }
    return $inst
}

set gate [spare spare_18_05_AO221x1]
set logic_net [[[spare spare_18_17_SDFHx1] findITerm SI] getNet]
[$gate findITerm A1] disconnect
[$gate findITerm A1] connect $logic_net

[[spare spare_21_12_BUFx2] findITerm Y] connect [odb::dbNet_create $block spare_bad_output]

set gated ""
foreach inst [$block getInsts] {
    if {$gated eq "" && [string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { set gated $net }
    }
}
set flop [spare spare_23_19_SDFHx1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated

[[spare spare_24_17_SDFHx1] findITerm SI] disconnect

[spare spare_10_07_OAI22x1] setPlacementStatus PLACED
write_def $::env(BAD_DEF_OUT)
