source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

set ::clock_tree_built 1
flow::load 6_cts flow {SS FF}
flow::test_scenes
flow::routing_layers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment * [dict get [flow::block_plan] route_adjustment]

# Exit repeaters into the fence. They move after the tree's repair, and at the top nothing
# repairs them before the routed design (9_eco).
if {[dict exists [flow::block_plan] band_exit_reach]} {
    floorplan::band_exits [dict get [flow::block_plan] band_exit_reach]
    detailed_placement
    check_placement -verbose
}

# The parity partition's first route ends with overflow on the derated capacity (1,644 nets
# across the lower edge of its upper SRAM row, 1,642 tracks counted there). The detailed
# router has cleared it without violations, so the flow may go on from there.
set congestion [expr {[flow::setting allow_congestion] ? "-allow_congestion" : ""}]
global_route -congestion_report_file $flow::dir/7_congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
report::timing 7_groute_first "global-route parasitics before repair, propagated clocks"

# Repair on the global routes. At the top, every repair here filled the channels with
# repeaters and delay cells until the route after it overflowed (runs F7, F9 and F10; the slew
# repair alone took the column's corner from 146% to 364% of its tracks), so there all repair
# waits for the routed design.
set repair [flow::setting groute_repair]
global_route -start_incremental
if {$repair} { repair_design }
set setup_repair [flow::setting groute_setup_repair]
if {$repair && $setup_repair} { repair_timing -setup -setup_margin [dict get [flow::plan] setup_margin] }
if {$repair && [flow::setting groute_hold_repair]} { repair_timing -hold -hold_margin [dict get [flow::plan] hold_margin] }
if {$repair && $setup_repair} { repair_timing -setup -setup_margin [dict get [flow::plan] setup_margin] -skip_buffer_removal }

# At the top, setup repair by sizing alone, which adds no cell to the crowded channels: the
# repeaters placed from placement estimates drive global-route wires too weakly (run F19).
# Hold repair there adds a few delay cells at the lookup ports. It runs before the sizing as
# well, because the sizing is taken back whole when it costs hold slack at ends that already
# miss hold (F37: -352 ps left unsized beside -20.8 ps of hold at the lookup key inputs).
if {[flow::setting groute_sizing]} {
    repair_timing -hold -hold_margin [dict get [flow::plan] hold_margin]
    repair_timing -setup -setup_margin [dict get [flow::plan] setup_margin] -sequence "size,swap,vt_swap"
    repair_timing -hold -hold_margin [dict get [flow::plan] hold_margin]
}

# Logic rebuilt by repair can take an input's load from its port buffer, so any input that
# meets logic again gets a buffer of its own.
set reopened 0
foreach bterm [[flow::block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk ring_clk test_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set open 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set open 1 }
    }
    if {!$open} continue
    insert_buffer -buffer_cell [dict get [flow::plan] port_buffer] -net [$net getName] -buffer_name input_again
    incr reopened
}
flow::log "$reopened inputs buffered again"
floorplan::fence_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $flow::dir/7_congestion.rpt

# Antennas. The kit's LEF has no antenna rules, so nothing is expected here.
repair_antennas
check_antennas -report_file $flow::dir/7_antenna.rpt
flow::hook groute

estimate_parasitics -global_routing
report::timing 7_groute "global-route parasitics, propagated clocks"
write_guides $flow::dir/7_groute.guide
flow::save 7_groute
