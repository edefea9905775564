# Script lookup of the derivatives: the chain must find each script in the nearest folder that has it, and a
# variant whose settings give a balance target without a balance script must stop. Environment: FLOW_BUILD
source flow/read.tcl
set failures 0
foreach {variant name expected} {
    {wide compact} settings.tcl flow/wide/settings.tcl
    {wide compact} sources.tcl flow/compact/sources.tcl
    {wide compact} tree_balance.tcl flow/compact/tree_balance.tcl
    {wide compact} grid.tcl flow/grid.tcl
    compact settings.tcl flow/compact/settings.tcl
    {} settings.tcl flow/settings.tcl
} {
    set ::env(FLOW_VARIANT) $variant
    set found [flow_script $name]
    if {$found ne $expected} { puts "lookup: FAIL $name for '$variant' is $found, not $expected"; incr failures }
}
set ::env(FLOW_VARIANT) "../tests/cases/wide/balance_missing"
source [flow_script settings.tcl]
if {![catch { tree_balance_script } message]} {
    puts "lookup: FAIL a balance target without its script did not stop"; incr failures
} else {
    puts "lookup: the bad variant stops: $message"
}
if {$failures} { error "lookup: $failures faults" }
puts "lookup: PASS"
