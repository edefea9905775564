# Router steps of flow/route.tcl that use the router's own commands

# Repair on extracted wires
# Each round extracts, repairs setup and hold at both corners, and routes what changed. Hold at the fast
# corner reads about 4 ps worse in the sign-off's extraction than in this one, so the hold margin is 14 ps.
proc repair_on_extracted_wires {drc_report} {
    repair_routed_timing -rounds 3 -setup_margin 20 -hold_margin 14 \
        -route_args [list -output_drc $drc_report] \
        -hold_args {-hold_margin 14}
}

# Open or unrouted nets
proc wiring_faults {} {
    return [check_wiring]
}
