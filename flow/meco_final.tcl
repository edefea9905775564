# Final database of the metal-only revision: the spliced DEF checked, extracted and timed at both corners
# Environment: FLOW_BUILD, ROUTE_HOOKS, MECO_BUILD
set corners {SS FF}
source flow/read.tcl
source flow/checks.tcl
source flow/report.tcl
source $::env(ROUTE_HOOKS)
set meco $::env(MECO_BUILD)

read_def $meco/8_meco.def
set ::clock_tree_built 1
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Router checks without the guards of the route session
file delete $meco/8_meco_drc.rpt
drt::check_drc -output_file $meco/8_meco_drc.rpt
set report [open $meco/8_meco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set opens [wiring_faults]
puts "meco: $markers router violations, $opens wiring faults in the spliced layout"
if {$markers || $opens} { error "meco: $markers router violations and $opens wiring faults" }
check_constrained
check_macros
check_supplies

# Extraction and reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $meco/8_meco.spef
foreach corner $corners { read_spef -corner $corner $meco/8_meco.spef }
set build $meco
stage_report 8_meco

# New paths
# Every path through a net of the change, worst first, at the slow corner for setup and the fast one for hold
set new_nets [get_nets meco_*]
set new_pins [get_pins -of_objects $new_nets -filter "direction == input"]
report_checks -path_delay max -through $new_pins -group_path_count 40 -endpoint_path_count 1 -format end \
    -scenes SS > $meco/8_meco_new_paths.rpt
report_checks -path_delay min -through $new_pins -group_path_count 40 -endpoint_path_count 1 -format end \
    -scenes FF >> $meco/8_meco_new_paths.rpt

write_db $meco/8_meco.odb
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $meco/8_meco.v
