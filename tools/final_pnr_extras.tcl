# laypnr's own settings of the final revision, sourced by eco/final_flow.tcl after
# tools/pnr_extras.tcl.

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
