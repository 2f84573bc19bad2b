source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/report.tcl

flow::load synth
floorplan::outline
flow::hook floorplan 1
floorplan::place_pins
floorplan::taps
flow::hook pdn 1

report::floorplan
flow::save 1_floorplan
