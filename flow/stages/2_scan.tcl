source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl

flow::load 1_floorplan
scan::swap
flow::hook scan
flow::save 2_scan
