source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl
source [file dirname [info script]]/../lib/clock.tcl

flow::load 5_dplace flow {SS FF}
flow::routing_layers
set_wire_rc -clock -layer M5

# Port buffers. In the parity partition, setup repair took 15 of the 2,048 pair bus buffers
# out again, so there they are kept from repair.
set before [lmap inst [[flow::block] getInsts] { $inst getName }]
buffer_ports -inputs -buffer_cell [dict get [flow::plan] port_buffer]
if {[flow::setting keep_port_buffers]} {
    set known [dict create {*}[concat {*}[lmap name $before { list $name 1 }]]]
    set added {}
    foreach inst [[flow::block] getInsts] {
        if {![dict exists $known [$inst getName]]} { lappend added [$inst getName] }
    }
    set_dont_touch [get_cells $added]
    flow::log "[llength $added] port buffers kept from repair"
}

# Outputs that a partition's pin drives straight get a buffer of their own, so that the
# port's load and the partition's view meet at a cell of the top (run S12: scan_out[16]
# to scan_out[19] of the parity partition had none).
set straight {}
foreach bterm [[flow::block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend straight $net }
    }
}
foreach net $straight {
    set buffer [insert_buffer -buffer_cell [dict get [flow::plan] port_buffer] -net [$net getName] -buffer_name output_port]
    set_dont_touch $buffer
}
flow::log "[llength $straight] outputs driven by a partition buffered"

# Clock tree
clock::buffer_macros
clock::trunk
clock::build
clock::balance_partitions
clock::advance_launch
flow::hook cts

# The SDC is read again behind the tree, so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
flow::constraints flow
flow::test_scenes
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair at both corners
repair_timing -setup -setup_margin [dict get [flow::plan] setup_margin]
repair_timing -hold -hold_margin [dict get [flow::plan] hold_margin]
repair_timing -setup -setup_margin 0
floorplan::fence_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report::timing 6_cts "placement parasitics, propagated clocks"
flow::save 6_cts
