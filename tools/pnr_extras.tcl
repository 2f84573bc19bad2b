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

# The top's repair on the routed design leaves out repair_design (-skip_design). In run R3 each
# of its rounds inserted about 2,500 buffers into the routed top, the route then ended with up to
# 6,400 markers, and rounds that lowered the count of pins near the slew limit were kept while
# setup went from -83.9 ps to -148.6 ps. The slew misses at the top come from exit wires over the
# partitions, which no repeater there can mend (doc/plan.rst, Long wires). -all_gains lets a
# narrow miss be closed by shortening late nets and moving the clocks of late registers.
#
# Its hold margin is at least 15 ps. In R7 the flow read +8.6 ps of hold at FF on the input ports'
# pin registers in the front ends, which the routed repair therefore left, where sign-off read
# -0.02 ps (S28) and flat timing -5.1 ps on 8 endpoints: a gap of up to 13.7 ps on those paths.
if {$::env(FLOW_LEVEL) eq "bank_group" && [info commands repair_routed_timing] ne ""} {
    proc ::flow::routed_repair {setup_margin hold_margin top args} {
        set hold_margin [expr {max($hold_margin, 15)}]
        remove_fillers
        repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design -all_gains \
            -extract_args [list -ext_model_file $::flow::platform/rcx_patterns.rules {*}[flow::extraction_options]] \
            -route_args [list -bottom_routing_layer M2 -top_routing_layer $top {*}$args]
        filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
        global_connect
    }
}

# The top's repairs, from detailed placement on, price 1 % of the period at 10 % of cell
# area (set_opt_config -area_per_period; laypnr's default is 1.2). The top has room (about
# 21,600 um^2 free), and at the default the routed repair and the threshold swaps after it stopped
# with RSZ-9933 while R26 still missed setup by 61.7 ps on 711 endpoints. The setting is stored in
# the design, so it is set again after each stage reads its database. Of five trials from R26's
# databases (runs R27 to R31 in runs/detour_chains.rst), 10 from detailed placement on came out
# best: -27.2 ps (TNS -762 ps) in the flow, against -31.6 and -27.9 ps for 10 and 30 in the routed
# stage alone, -46.5 ps for 10 from global placement on and -41.7 ps for 30 from detailed
# placement on.
#
# Both settings above hold for both revisions' tops. The base top with laypnr's defaults (F51)
# missed setup by 54.6 ps in the flow and 25.9 ps at sign-off (S89), and with these settings
# from F51's stitched placement read +10.2 ps in the flow (F52).
if {$::env(FLOW_LEVEL) eq "bank_group" && [info exists ::env(FLOW_STAGE)]
    && $::env(FLOW_STAGE) in {5_dplace 6_cts 7_groute 8_route 9_eco}
    && [info commands set_opt_config] ne "" && [info commands ::flow_read_db] eq ""} {
    rename ::read_db ::flow_read_db
    proc ::read_db {args} {
        ::flow_read_db {*}$args
        set_opt_config -area_per_period 10
    }
}
