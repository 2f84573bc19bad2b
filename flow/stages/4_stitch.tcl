source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/scan.tcl

flow::load 3_gplace
scan::stitch
flow::hook stitch
flow::save 4_stitch
