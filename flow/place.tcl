# Placement of fbs
source flow/read.tcl
source flow/checks.tcl

read_db $build/2_floorplan.odb
read_constraints constraints/fbs.sdc
source $platform/setRC.tcl

# Cells and layers
# The fractional sizes and the flops without a scan twin stay barred, as in synthesis. Signals use M2 to
# M7, and the clock M4 to M7. M8 and M9 carry only the supply.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# First placement and scan chains
global_placement -skip_io -density 0.60 -pad_left 1 -pad_right 1
source [flow_script settings.tcl]
source [flow_script spares.tcl]
source [flow_script scan_stitch.tcl]
source [flow_script edge_pins.tcl]

# Port buffers
# Every port that switches meets a buffer of its own, so that the logic behind it sees a known driver and load.
# The later repairs keep them, since a buffer alone behind an input is otherwise taken out. Repairs also
# keep the logic as synthesized, because a rebuilt cone was seen to take its input from the port itself and
# leave the port's buffer beside it.
set_opt_config -keep_port_buffers 1 -keep_logic 1
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Timing-driven placement and repair
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
global_connect

# Checks
check_constrained
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -format full_clock_expanded > $build/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/3_place_hold.rpt
report_worst_slack -max > $build/3_place_wns.rpt
report_tns >> $build/3_place_wns.rpt
report_worst_slack -min >> $build/3_place_wns.rpt
report_design_area >> $build/3_place_wns.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
