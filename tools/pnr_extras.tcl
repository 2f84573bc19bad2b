# laypnr's own settings. The flow also runs in stock OpenROAD with FLOW_EXTRAS="".
if {[info commands set_effort] ne ""} {
    # The partitions keep the default effort. At the top, high effort runs more rounds of
    # repair: setup after routing -5.7 ps against -55.3 ps at normal effort (run F21).
    set_effort [flow::setting effort]
}
if {[info commands set_opt_config] ne "" && ![catch {set_opt_config -close_reachable 1}]} {
    # Close the ends that can meet, also where others can't (laypnr's RSZ-9945).
}

# Extraction of a layout that still has shorts or opens, for the top's first routes
set ::flow::extraction_with_faults {-allow_connection_faults}

# Repair on the routed design: the router's own rounds of repair, routing and extraction,
# each taken back if it loses.
if {[info commands repair_routed_timing] ne ""} {
    proc ::flow::routed_repair {setup_margin hold_margin top args} {
        remove_fillers
        repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
            -extract_args [list -ext_model_file $::flow::platform/rcx_patterns.rules {*}[flow::extraction_options]] \
            -route_args [list -bottom_routing_layer M2 -top_routing_layer $top {*}$args]
        filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
        global_connect
    }
}
