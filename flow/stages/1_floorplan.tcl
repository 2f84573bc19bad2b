# Stage 1: outline, the level's macros and bands (flow/LEVEL/floorplan.tcl), pins, taps, and
# the level's power grid (flow/LEVEL/pdn.tcl).
source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/report.tcl

flow::load synth
fp::outline
flow::hook floorplan 1
fp::place_pins
fp::taps
flow::hook pdn 1
report::floorplan
flow::save 1_floorplan
