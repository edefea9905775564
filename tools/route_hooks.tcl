# Router steps of flow/route.tcl that use the router's own commands

# Repair on extracted wires
# Each round extracts, repairs setup and hold at both corners, and routes what changed. The sign-off's
# extraction reads fast-corner hold up to 2.9 ps under this one, on the fault-ingress entries' inputs, so the
# hold margin is the ECO revision's 9.9 ps floor plus that, 13 ps.
proc repair_on_extracted_wires {drc_report} {
    repair_routed_timing -rounds 3 -setup_margin 20 -hold_margin 13 \
        -route_args [list -output_drc $drc_report] \
        -hold_args {-hold_margin 13}
}

# Open or unrouted nets
proc wiring_faults {} {
    return [check_wiring]
}
