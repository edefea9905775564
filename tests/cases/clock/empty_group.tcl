# Bad case for the clock arrivals: every register behind the read line's clock gate of u_fb is moved to the
# gate's own clock net, so the gate drives no register. Environment: FLOW_BUILD, CLOCK_DEF_IN, CLOCK_DEF_OUT
source flow/read.tcl
read_def $::env(CLOCK_DEF_IN)
set block [ord::get_db_block]

set gate [$block findInst u_fb.u_read_line_clock_gate.u_icg]
if {$gate eq "NULL"} { error "clock case: u_fb.u_read_line_clock_gate.u_icg is missing" }
set free_net [[$gate findITerm CLK] getNet]

# Registers behind the gate, through the tree's buffers
set registers {}
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers $iterm
        }
    }
}
if {![llength $registers]} { error "clock case: the read line's gate drives no register" }

foreach iterm $registers {
    $iterm disconnect
    $iterm connect $free_net
}
puts "clock case: [llength $registers] registers moved to [$free_net getName]"
write_def $::env(CLOCK_DEF_OUT)
