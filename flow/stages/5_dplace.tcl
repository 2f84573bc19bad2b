source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

flow::load 4_stitch
flow::routing_layers

# The fan-out bound is set here and not in the SDC, so that sign-off holds the design to the
# specification's limits alone. Repair then builds trees for scan_en and the other wide nets.
set_max_fanout [dict get [flow::plan] max_fanout] [current_design]

# Repeaters go in as LVT and RVT, so that SLVT is left to the critical paths that
# repair_timing sizes.
proc repair_round {} {
    estimate_parasitics -placement
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    repair_design -max_wire_length [dict get [flow::block_plan] max_wire_length]
    unset_dont_use $slvt
    flow::dont_use
    repair_timing -setup -setup_margin 0
    floorplan::fence_buffers
    detailed_placement
}
repair_round
# At the top, legalization moves the repeaters that repair put over the partitions into the
# channels, far from where they were timed, so a second round follows.
repair_round
check_placement -verbose
flow::hook dplace

estimate_parasitics -placement
report::timing 5_dplace
report::placed 5_dplace
flow::save 5_dplace
