# Constraints as the timer reads them: FLOW_BUILD (netlist folder), SDC_IN, SDC_OUT, and SIGNOFF_MODE
source flow/read.tcl
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design fbs
read_sdc $::env(SDC_IN)
write_sdc -digits 4 $::env(SDC_OUT)
