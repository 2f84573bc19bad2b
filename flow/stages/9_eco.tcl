source [file dirname [info script]]/../lib/common.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/floorplan.tcl

# Timing repair on the routed design, timed on its own extraction. Only new and resized cells
# move, and only the nets they touch are routed again.
set ::clock_tree_built 1
flow::load 8_route flow {SS FF}
flow::test_scenes
flow::routing_layers
set_wire_rc -clock -layer M5
read_spef $flow::dir/8_route.spef
report::timing 9_eco_before "extracted parasitics before the repair, propagated clocks"

lassign [dict get [flow::block_plan] route_layers] bottom top
set passes [expr {[dict exists [flow::block_plan] droute_end_iter] ? [list -droute_end_iter [dict get [flow::block_plan] droute_end_iter]] : {}}]
# The flow's extraction reads up to 10 ps of setup and 5 ps of hold better than sign-off's on
# the top (doc/plan.rst, Flow timing against sign-off), so the top repairs with that margin.
set setup_margin 2
set hold_margin 2
if {[dict exists [flow::block_plan] routed_margins]} {
    lassign [dict get [flow::block_plan] routed_margins] setup_margin hold_margin
}
if {![flow::setting routed_repair]} {
    # On a route with thousands of markers, rounds of repair gained 16 ps in half an hour (run
    # F14, the top), so a level can turn the repair off and only save its route.
    flow::log "no repair on this level's routed design"
} elseif {[info commands flow::routed_repair] ne ""} {
    # The router's own round of repair, routing and extraction, from tools/
    flow::routed_repair $setup_margin $hold_margin $top {*}$passes
} else {
    remove_fillers
    set masters {}
    foreach inst [[flow::block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Unchanged cells stay where they are.
    set held {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    floorplan::fence_buffers
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Nets whose pins moved lose their wires, so the router lays them anew.
    set touched 0
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
        }
    }
    flow::log "$touched nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top -verbose 1 {*}$passes
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
}
flow::hook eco
check_placement -verbose
flow::save 9_eco

extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules {*}[flow::extraction_options]
write_spef $flow::dir/9_eco.spef
read_spef $flow::dir/9_eco.spef
report::timing 9_eco "extracted parasitics after the repair, propagated clocks"
