source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

flow::load 4_stitch
flow::routing_layers

# The fan-out bound is set here and not in the SDC, so that sign-off holds the design to the
# specification's limits alone. Repair then builds trees for scan_en and the other wide nets.
set_max_fanout [dict get [flow::plan] max_fanout] [current_design]

# At the top, routed wires came out slower than placement estimates them (run S12: INVx1
# and scan flops on 50 to 80 um nets at 330 to 420 ps), so repair keeps part of the limit in hand.
set slew_margin {}
if {[dict exists [flow::block_plan] repair_slew_margin]} {
    set slew_margin [list -slew_margin [dict get [flow::block_plan] repair_slew_margin]]
}

# Repeaters go in as LVT and RVT, so that SLVT is left to the critical paths that
# repair_timing sizes.
proc repair_round {slew_margin} {
    estimate_parasitics -placement
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_design -max_wire_length [dict get [flow::block_plan] max_wire_length] {*}$slew_margin
    unset_dont_use $slvt
    flow::dont_use
    repair_timing -setup -setup_margin 0
    floorplan::fence_buffers
    detailed_placement
}
repair_round $slew_margin
# At the top, legalization moves the repeaters that repair put over the partitions into the
# channels, far from where they were timed, so a second round follows.
repair_round $slew_margin
check_placement -verbose
flow::hook dplace

estimate_parasitics -placement
report::timing 5_dplace
report::placed 5_dplace
flow::save 5_dplace
