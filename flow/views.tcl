# Hand-off views of fbs at one corner (VIEW_CORNER): Liberty, parasitics, and at the slow corner the block's
# LEF, netlist and SDC. VIEW_DB and VIEW_DIR name another routed database and output folder than the base's,
# and VIEW_SDC the SDC's name in that folder, or with an empty name no SDC.
set corners [list $::env(VIEW_CORNER)]
source flow/read.tcl
source flow/checks.tcl

set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/6_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set sdc_name [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "fbs.sdc"}]

read_db $database
set ::clock_tree_built 1
read_constraints $views/fbs_views.sdc
source $platform/setRC.tcl

# Constraints of a second mode
# A mode other than the one of the timing models needs only its SDC, which VIEW_SDC_ONLY asks for.
if {[info exists ::env(VIEW_SDC_ONLY)]} {
    write_sdc $views/$sdc_name
    exit
}

# Parasitics
# The kit has one set of extraction rules, so every corner's parasitics are the same extraction. The corner
# loaded still moves a few hundred coupling capacitances in their fifth digit, the same way on every run, so
# each corner keeps the file of its own session.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fbs_$::env(VIEW_CORNER).spef
read_spef $views/fbs_$::env(VIEW_CORNER).spef

# Timing model
# Each corner is written in a session of its own. With several corners loaded, the fast model took the slow
# clock-to-output delays.
write_timing_model -library_name fbs_$::env(VIEW_CORNER) -cell_name fbs $views/fbs_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef $views/fbs_abstract.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $views/fbs.v
    if {$sdc_name ne ""} { write_sdc $views/$sdc_name }
}
