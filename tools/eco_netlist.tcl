# Netlist update of the ECO stage, sourced by flow/eco.tcl: the routed design takes on the resynthesized
# netlist, keeping every cell whose signal it still needs
set changed [update_netlist $::env(ECO_NETLIST)]
puts "eco: the netlist update gave $changed nets other pins"
