source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl

set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
flow::load 5_dplace $mode
flow::routing_layers
estimate_parasitics -placement
report::timing 5_dplace_$mode
