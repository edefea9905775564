# Bad case for the clock arrivals: the read clock pin of u_pt.u_way1 is taken off its gate and put on the
# free-running net that feeds the gate's buffer. Environment: FLOW_BUILD, CLOCK_DEF_IN, CLOCK_DEF_OUT
source flow/read.tcl
read_def $::env(CLOCK_DEF_IN)
set block [ord::get_db_block]

set sram [$block findInst u_pt.u_way1.u_mem]
set buffer [$block findInst clkbuf_sram_u_pt_u_way1_u_mem]
if {$sram eq "NULL" || $buffer eq "NULL"} { error "clock case: u_pt.u_way1.u_mem or its clock buffer is missing" }
set free_net [[$buffer findITerm A] getNet]

set pin [$sram findITerm rclk]
$pin disconnect
$pin connect $free_net
write_def $::env(CLOCK_DEF_OUT)
