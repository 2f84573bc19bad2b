# Flow settings of the final revision, on top of the base revision's
source [file dirname [info script]]/../tools/pnr_extras.tcl
source [file dirname [info script]]/../tools/final_pnr_extras.tcl

# The parity partition's scrub repair feeds the write entry to the data pins of all four
# macros. With the base's placement, the cells at the mouth of the strip east of way 1 (below
# the macro, beside the east pins) nearly doubled (1,061 against 573 in the base), global
# route left 16 edges short of tracks there and the route kept 9 shorts on M6. A lower
# density everywhere made it worse (68 edges short), so only the mouth is held to the cell
# density that the base had there, about a third.
if {$::env(FLOW_LEVEL) eq "parity_bank" && [info commands ::base_global_placement] eq ""} {
    rename ::global_placement ::base_global_placement
    proc ::global_placement {args} {
        create_blockage -region {62.0 150.0 80.352 168.72} -max_density 35
        ::base_global_placement {*}$args

        # Taps under it would fail the placement check, and only global placement reads it.
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage getMaxDensity] == 35} { odb::dbBlockage_destroy $blockage }
        }
    }
}

# Scan inputs 2 and 3 of u_pair0 come from the south channel (x 37 to 39 um, y 9 um) over
# 190 um of route, and reach the pair's west edge with about 190 ps of slew. The flow read
# +5.3 ps there after the routed repair, sign-off -16.4 ps at SS in the functional mode (S34 on
# R8). A repeater in the middle channel ends each wire with a short hop, and scan input 1 gets
# the same. A buffer that the routed repair left in front of a pin is removed first, so that
# the repeater takes the long wire itself: on R18 a BUFx2 there took 83 ps with its wire, and
# sign-off read -23.4 ps at scan input 1. The step runs after the routed repair, and only the
# nets of the new and removed repeaters are routed again.
#
# The west pairs' scan outputs leave at the pairs' north edges and run 135 um down the column's
# edge to their ports in the south edge, through a repeater at each end and often one more 9 um
# from the port. After the routed repair, a port whose path has less than 30 ps and runs through
# two or more repeaters keeps only the one at the partition's pin, as a BUFx16f that drives the
# wire to the port itself. Each repeater is removed by a call of its own, because a list given
# to one call lost only some of them, without a message. On R18 this took scan_out[8] from
# -3.2 ps to a pass.
if {$::env(FLOW_LEVEL) eq "bank_group" && [info commands ::flow::routed_repair] ne ""
    && [info commands ::flow::repair_before_scan_inputs] eq ""} {
    rename ::flow::routed_repair ::flow::repair_before_scan_inputs
    proc ::flow::routed_repair {setup_margin hold_margin top args} {
        ::flow::repair_before_scan_inputs $setup_margin $hold_margin $top {*}$args
        ::final_scan_port_repairs $top $args
    }
}

proc ::final_scan_port_repairs {top passes} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental

    # Scan output drivers
    set removed {}
    set added {}
    for {set chain 0} {$chain < 20} {incr chain} {
        set port "scan_out\[$chain\]"
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set repeaters {}
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} break
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} break
            lappend repeaters $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
        }
        if {[llength $repeaters] < 2 || [get_property [get_ports $port] slack_max] >= 30} continue
        foreach inst [lrange $repeaters 0 end-1] { lappend removed [$inst getName] }
        lappend added [lindex $repeaters end]
    }
    if {[llength $removed] > 0} {
        foreach name $removed { remove_buffers $name }
        foreach inst $added { replace_cell [$inst getName] BUFx16f_ASAP7_75t_SL }
    }
    puts "final_flow: [llength $removed] repeaters removed from [llength $added] scan outputs"

    # Scan input repeaters
    foreach {pin x} {1 42.5 2 38.5 3 40.5} {
        set name u_pair0/scan_in\[$pin\]
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[llength $cell] == 1 && [string match BUF* [get_property $cell ref_name]]
            && ![string match input* [get_full_name $cell]]} {
            remove_buffers [get_full_name $cell]
        }
        set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $name] \
            -location [list $x 138.0] -buffer_name scan_in${pin}_repeater -net_name scan_in${pin}_pair0]
        lappend added [$block findInst [get_full_name $buffer]]
    }

    # Only the new repeaters move.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || $inst in $added} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    set touched 0
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr touched
        }
    }
    puts "final_flow: [llength $added] repeaters placed or resized, $touched nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top -verbose 1 {*}$passes
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
}
