source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

set ::clock_tree_built 1
flow::load 7_groute flow {SS FF}
flow::test_scenes
flow::routing_layers
set_wire_rc -clock -layer M5
read_guides $flow::dir/7_groute.guide

lassign [dict get [flow::block_plan] route_layers] bottom top
# The top's route ends after a set number of passes, with its markers in the report (run F12).
set passes [expr {[dict exists [flow::block_plan] droute_end_iter] ? [list -droute_end_iter [dict get [flow::block_plan] droute_end_iter]] : {}}]
detailed_route -output_drc $flow::dir/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top -verbose 1 {*}$passes
flow::hook route

# Fill
floorplan::remove_blockages
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
flow::save 8_route

# The database and DEF are written before extraction, which drops the router's patches.
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules {*}[flow::extraction_options]
write_spef $flow::dir/8_route.spef
read_spef $flow::dir/8_route.spef
report::timing 8_route "extracted parasitics, propagated clocks"
