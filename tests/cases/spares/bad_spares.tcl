# Bad case for the spare check: one gate input leaves its tie net, one gate output drives a net, one spare
# flop moves to a gated clock leaf and one spare is no longer fixed. Environment: FLOW_BUILD, BAD_DEF_IN,
# BAD_DEF_OUT
source flow/read.tcl
read_def $::env(BAD_DEF_IN)
set block [ord::get_db_block]

set gate [$block findInst spare_03_00_AO32x1]
set logic_net [[[$block findInst spare_03_17_SDFHx1] findITerm SI] getNet]
[$gate findITerm A1] disconnect
[$gate findITerm A1] connect $logic_net

set other [$block findInst spare_04_02_AND2x2]
[$other findITerm Y] connect [odb::dbNet_create $block spare_bad_output]

set gated ""
foreach inst [$block getInsts] {
    if {$gated eq "" && [string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { set gated $net }
    }
}
set flop [$block findInst spare_05_17_SDFHx1]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated

[$block findInst spare_06_06_OA211x2] setPlacementStatus PLACED
write_def $::env(BAD_DEF_OUT)
