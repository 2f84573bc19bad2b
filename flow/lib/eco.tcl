namespace eval eco {}

# Stronger cell of a driver, same function and flavour, or "" at the top of the ladder
proc eco::stronger {master} {
    set ladders {
        {BUFx2 BUFx3 BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
        {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    }
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} $master -> size flavour]} { return "" }
    foreach ladder $ladders {
        set at [lsearch -exact $ladder $size]
        if {$at >= 0 && $at + 2 < [llength $ladder]} { return [lindex $ladder [expr {$at + 2}]]$flavour }
        if {$at >= 0 && $at + 1 < [llength $ladder]} { return [lindex $ladder end]$flavour }
    }
    return ""
}

# Slew ECO on the routed design. Every net whose slew at a load exceeds the limit less the
# margin gets a driver two steps stronger where one exists, or else a buffer next to its
# driver (flops with only QN, partition pins, drivers at the top of their ladder). Only the
# changed cells move, and their nets lose their wires for the routed repair to lay again.
proc eco::slew_repair {margin} {
    set limit [expr {[dict get [flow::plan] slew_limit_ps] * (1.0 - $margin / 100.0)}]
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $limit} continue
        set net [get_nets -of_objects $pin]
        if {[llength $net]} { dict set nets [get_full_name $net] 1 }
    }
    flow::log "slew ECO: [dict size $nets] nets over [format %.0f $limit] ps"
    if {![dict size $nets]} return

    remove_fillers
    set masters {}
    foreach inst [[flow::block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    set sized 0
    set buffered 0
    foreach name [dict keys $nets] {
        set net [[flow::block] findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set stronger [eco::stronger [[$inst getMaster] getName]]
        set master [expr {$stronger eq "" ? "NULL" : [[ord::get_db] findMaster $stronger]}]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr sized
        } else {
            insert_buffer -buffer_cell [dict get [flow::plan] slew_buffer] -net $name -buffer_name slew_eco
            incr buffered
        }
    }
    flow::log "slew ECO: $sized drivers sized up, $buffered buffers added"

    # Unchanged cells stay where they are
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

    # The changed cells' nets lose their wires, so the next route lays them anew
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
    flow::log "slew ECO: $touched nets to route again"
}
