# Routing of fbs: global route and its repair, detailed route, antennas and fill
set corners {SS FF}
source flow/read.tcl
source flow/checks.tcl
source flow/report.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# Cells and layers
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only the supply.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Spare cells stay as placed
set_dont_touch [get_cells spare_*]

# Global route
# A route that ends with overflow stops the stage, so that detailed routing starts only from a clean one.
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
set_dont_use {HB*}
buffer_bare_ports
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
stage_report 5_1_grt
write_db $build/5_1_grt.odb

# Judgement of the global route
# Detailed routing starts only from a global route that is nearly met, within 2% of the core period,
# since the repair on extracted wires is meant for the last few picoseconds.
with_output_to_variable worst { report_worst_slack -max }
regexp {worst slack max (\S+)} $worst -> global_slack
if {$global_slack < -25} { error "route: global route misses setup by [expr {-$global_slack}] ps" }

# Detailed route
detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1

# Repair on extracted wires
source $::env(ROUTE_HOOKS)
repair_on_extracted_wires $build/5_2_route_drc.rpt

# Antennas
# The kit's LEF states no antenna rules, so the check must find nothing and no diode is needed.
set antennas [check_antennas -report_file $build/5_2_antenna.rpt]
if {$antennas} { error "route: $antennas antenna violations" }

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Checks
file delete $build/5_route_drc.rpt
drt::check_drc -output_file $build/5_route_drc.rpt
set report [open $build/5_route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
set opens [wiring_faults]
puts "route: $markers router violations, $opens wiring faults"
if {$markers || $opens} { error "route: $markers router violations and $opens wiring faults" }
check_constrained
check_macros
check_supplies

write_db $build/5_route.odb
