source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl

flow::load 2_scan
flow::routing_layers
global_placement -timing_driven -density [dict get [flow::block_plan] placement_density]
flow::hook gplace

report::timing 3_gplace
flow::save 3_gplace
