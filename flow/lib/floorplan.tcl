namespace eval floorplan {}

# Die equals core, because the partitions abut their channels.
proc floorplan::outline {} {
    set p [flow::block_plan]
    lassign [dict get $p size] w h
    initialize_floorplan -die_area [list 0 0 $w $h] -core_area [list 0 0 $w $h] \
        -site [dict get [flow::plan] site name]
    source $flow::platform/openRoad/make_tracks.tcl
    flow::log "outline $w x $h um"
}

proc floorplan::snap {v pitch offset} {
    expr {$offset + $pitch * round(($v - $offset) / $pitch)}
}

# SRAMs are found by query and sorted by name, so the bank index varies slowest and macro i is
# bank i / ways, way i % ways. plan.json only gives the slots.
proc floorplan::place_macros {} {
    set p [flow::block_plan]
    set slots [dict get $p macro_slots]
    set master [dict get $p macro_master]
    set macros [flow::sort_by_name [flow::macros]]
    if {[llength $macros] != [llength $slots]} {
        flow::fail "[llength $macros] macros found for [llength $slots] slots"
    }
    set banks [llength [lsort -unique [lmap s $slots { expr {[dict exists $s bank] ? [dict get $s bank] : 0} }]]]
    set ways [expr {[llength $slots] / $banks}]
    set i 0
    foreach inst $macros {
        set bank [expr {$i / $ways}]
        set way [expr {$i % $ways}]
        incr i
        set slot ""
        foreach s $slots {
            if {([dict exists $s bank] ? [dict get $s bank] : 0) == $bank && [dict get $s way] == $way} { set slot $s }
        }
        if {[[$inst getMaster] getName] ne $master} { flow::fail "[$inst getName] is no $master" }
        set orient [dict get $slot orient]
        if {$orient ni {R0 MY}} { flow::fail "slot orientation $orient: partitions keep R0 and MY" }
        place_macro -macro_name [$inst getName] -location [list [dict get $slot x] [dict get $slot y]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        flow::log "macro [$inst getName] at [dict get $slot x] [dict get $slot y] $orient"
    }
}

# Partitions of the top, each by its instance name
proc floorplan::place_blocks {} {
    set p [flow::block_plan]
    set entries {}
    foreach e [dict get $p instances] { dict set entries [dict get $e name] $e }
    set placed 0
    foreach inst [flow::macros] {
        set name [$inst getName]
        if {![dict exists $entries $name]} { flow::fail "block instance $name has no place in flow/plan.json" }
        set e [dict get $entries $name]
        if {[[$inst getMaster] getName] ne [dict get $e block]} { flow::fail "$name is no [dict get $e block]" }
        place_macro -macro_name $name -location [dict get $e origin] -orientation [dict get $e orient] -exact
        $inst setPlacementStatus FIRM
        incr placed
        flow::log "block $name at [dict get $e origin] [dict get $e orient]"
    }
    if {$placed != [dict size $entries]} { flow::fail "$placed block instances found for [dict size $entries] places" }
}

# M6 bands over the full width
proc floorplan::m6_bands {} {
    set p [flow::block_plan]
    lassign [dict get $p size] w h
    set n 0
    foreach band [dict get $p m6_reserved] {
        lassign $band y0 y1
        create_obstruction -region [list 0 $y0 $w $y1] -layer M6
        incr n
    }
    # A partition keeps one pair of its supply straps through the middle of the top's band, so
    # that the cells and SRAMs under the band are fed from 8 um away and not from 17 um.
    if {$flow::level ne "bank_group"} {
        set gap [expr {[dict exists $p m6_band_strap_gap] ? [dict get $p m6_band_strap_gap] : 0.0}]
        foreach band [dict get $p m6_top_band] {
            lassign $band y0 y1
            set middle [expr {($y0 + $y1) / 2.0}]
            if {$gap > 0} {
                create_obstruction -region [list 0 $y0 $w [expr {$middle - $gap / 2.0}]] -layer M6
                create_obstruction -region [list 0 [expr {$middle + $gap / 2.0}] $w $y1] -layer M6
            } else {
                create_obstruction -region [list 0 $y0 $w $y1] -layer M6
            }
            incr n
        }
    }
    flow::log "$n M6 bands obstructed"
}

# Top's M6 keep-off over the partitions
proc floorplan::m6_top_keepoff {} {
    set p [flow::block_plan]
    set own [dict get $p m6_top_band]
    foreach inst [flow::macros] {
        set bb [$inst getBBox]
        set x0 [flow::to_um [$bb xMin]]; set x1 [flow::to_um [$bb xMax]]
        set y [flow::to_um [$bb yMin]]; set y1 [flow::to_um [$bb yMax]]
        foreach band [lsort -real -index 0 $own] {
            lassign $band b0 b1
            if {$b1 <= $y || $b0 >= $y1} continue
            if {$b0 > $y} { create_obstruction -region [list $x0 $y $x1 $b0] -layer M6 }
            set y $b1
        }
        if {$y < $y1} { create_obstruction -region [list $x0 $y $x1 $y1] -layer M6 }
    }
}

# Pins

proc floorplan::signal_bterms {} {
    set found {}
    foreach bt [[flow::block] getBTerms] {
        if {[$bt getSigType] in {POWER GROUND}} continue
        lappend found [$bt getName]
    }
    lsort -dictionary $found
}

# Only '*' is a wildcard here, and brackets belong to the bus bit.
proc floorplan::matches {name patterns} {
    foreach pat $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pat] $name]} { return 1 }
    }
    return 0
}

# One pin on a track of its layer
proc floorplan::pin_at {name edge layer along} {
    set p [flow::block_plan]
    lassign [dict get $p size] w h
    set tr [dict get [flow::plan] tracks $layer]
    set a [floorplan::snap $along [dict get $tr pitch] [dict get $tr offset]]
    switch $edge {
        N { set loc [list $a $h] }
        S { set loc [list $a 0] }
        W { set loc [list 0 $a] }
        E { set loc [list $w $a] }
    }
    place_pin -pin_name $name -layer $layer -location $loc -force_to_die_boundary
    return $a
}

proc floorplan::spread {names edge layer from to} {
    set n [llength $names]
    if {!$n} return
    set step [expr {($to - $from) / double($n)}]
    set pitch [dict get [flow::plan] tracks $layer pitch]
    if {$step < $pitch} { flow::fail "[llength $names] pins on $edge $from..$to: closer than the $layer pitch" }
    set i 0
    foreach name $names {
        floorplan::pin_at $name $edge $layer [expr {$from + ($i + 0.5) * $step}]
        incr i
    }
}

proc floorplan::stepped {names edge layer from step} {
    set i 0
    foreach name $names {
        floorplan::pin_at $name $edge $layer [expr {$from + $i * $step}]
        incr i
    }
}

# Pair bus bit i on the pair's east edge
proc floorplan::pair_bus_y {i} {
    foreach g [dict get [flow::block_plan bank_pair] pins] {
        if {"pair_bus*" in [dict get $g ports]} {
            set tr [dict get [flow::plan] tracks [dict get $g layer]]
            return [floorplan::snap [expr {[dict get $g from] + $i * [dict get $g step]}] [dict get $tr pitch] [dict get $tr offset]]
        }
    }
    error "no pair_bus group in flow/plan.json"
}

# Each pair bus pin of the parity partition faces its pair's pin across the channel. Slice s
# comes from the pair instance whose bus_slice is s, mirrored copies included.
proc floorplan::follow_pairs {names layer} {
    set top [flow::block_plan bank_group]
    set me {}
    foreach e [dict get $top instances] { if {[dict get $e block] eq $flow::level} { set me $e } }
    lassign [dict get $me origin] px py
    lassign [dict get [flow::block_plan bank_pair] size] pw ph
    set per [expr {[llength $names] / 4}]
    foreach e [dict get $top instances] {
        if {![dict exists $e bus_slice]} continue
        set s [dict get $e bus_slice]
        lassign [dict get $e origin] ix iy
        set edge [expr {$ix < $px ? "W" : "E"}]
        for {set i 0} {$i < $per} {incr i} {
            set y [floorplan::pair_bus_y $i]
            set die_y [expr {[dict get $e orient] in {R0 MY} ? $iy + $y : $iy + $ph - $y}]
            floorplan::pin_at "pair_bus\[[expr {$s * $per + $i}]\]" $edge $layer [expr {$die_y - $py}]
        }
    }
}

proc floorplan::place_pins {} {
    set left [floorplan::signal_bterms]
    foreach g [dict get [flow::block_plan] pins] {
        set names {}
        set rest {}
        foreach n $left {
            if {[floorplan::matches $n [dict get $g ports]]} { lappend names $n } else { lappend rest $n }
        }
        set left $rest
        set edge [dict get $g edge]
        set layer [dict get $g layer]
        if {[dict exists $g follow]} {
            floorplan::follow_pairs $names $layer
        } elseif {[dict exists $g at]} {
            foreach n $names { floorplan::pin_at $n $edge $layer [dict get $g at] }
        } elseif {[dict exists $g center]} {
            set step [dict get $g step]
            floorplan::stepped $names $edge $layer [expr {[dict get $g center] - $step * ([llength $names] - 1) / 2.0}] $step
        } elseif {[dict exists $g step]} {
            floorplan::stepped $names $edge $layer [dict get $g from] [dict get $g step]
        } else {
            floorplan::spread $names $edge $layer [dict get $g from] [dict get $g to]
        }
        flow::log "[llength $names] pins [dict get $g ports] on $edge/$layer"
    }
    if {[llength $left]} { flow::fail "pins with no place in flow/plan.json: [lrange $left 0 9]" }
}

# Taps

# The halo cuts the rows around each macro.
proc floorplan::taps {} {
    set p [flow::block_plan]
    set halo [expr {[dict exists $p macro_halo] ? [dict get $p macro_halo] : 1.08}]
    tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo -halo_width_y $halo
}

# Power

proc floorplan::connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Partition grid, with the M6 straps as supply pins
proc floorplan::pdn_partition {} {
    floorplan::connect_supplies
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.512
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
    pdngen
}

# Top grid. M8 and M9 get a resistance so that the tool's own drop analysis can run (PSM-0021),
# and the stacked vias above M6 get a cut pitch, without which they break the via spacing rules.
# A drop analysis in the same session takes these values, far below the kit's, and leaves out
# nearly all of the drop in M8 and M9, so judge the grid in a session of its own.
proc floorplan::pdn_top {} {
    floorplan::connect_supplies
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.512
    foreach layer {M7 M8 M9} {
        set strap [dict get [flow::block_plan] grid $layer]
        add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
    define_pdn_grid -name blocks -voltage_domains CORE -macro -cells {bank_pair parity_bank}
    add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
    pdngen
}

# The top's own cells are fenced into the west column, so that the channels stay free for the
# repeaters on the long wires. Buffers added later join no group.
proc floorplan::fence {} {
    set p [flow::block_plan]
    if {![dict exists $p fence]} return
    set f [dict get $p fence]
    set block [flow::block]
    set name [dict get $f name]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [dict get $f box] x0 y0 x1 y1
    odb::dbBox_create $region [flow::um $x0] [flow::um $y0] [flow::um $x1] [flow::um $y1]
    set group [odb::dbGroup_create $region $name]
    set n 0
    foreach inst [[flow::block] getInsts] {
        set m [$inst getMaster]
        if {[$m isBlock] || [$inst isFixed]} continue
        $group addInst $inst
        incr n
    }
    flow::log "fence $name: $n cells in $x0 $y0 $x1 $y1"
}

# Soft blockages in the channels between facing SRAMs, so global placement leaves them to the
# SRAM pins' escape routes and repair can still put buffers there.
proc floorplan::channel_blockages {} {
    set boxes {}
    foreach inst [flow::macros] {
        set box [$inst getBBox]
        lappend boxes [list [flow::to_um [$box xMin]] [flow::to_um [$box yMin]] [flow::to_um [$box xMax]] [flow::to_um [$box yMax]]]
    }
    set boxes [lsort -real -index 0 $boxes]
    set widest [dict get [flow::block_plan] channel_blockage_min]
    set count 0
    foreach left $boxes {
        lassign $left x0 y0 x1 y1
        set next ""
        foreach right $boxes {
            lassign $right u0 v0 u1 v1
            if {$u0 < $x1 || $v0 != $y0} continue
            if {$next eq "" || $u0 < [lindex $next 0]} { set next $right }
        }
        if {$next eq ""} continue
        set gap [expr {[lindex $next 0] - $x1}]
        if {$gap < $widest} continue
        create_blockage -region [list $x1 $y0 [lindex $next 0] $y1] -soft
        incr count
    }
    flow::log "$count soft placement blockages between SRAMs"
}

# The supply straps stop short of the die edge, so where M5 pins line an edge the outermost
# rail has no via of its own and feeds its cells from far along the row (1.4% drop at
# bank_pair's north pins). No cell is placed in that row under such pins. The blockages go
# before fill, which then closes the rows.
proc floorplan::edge_rail_blockages {} {
    set p [flow::block_plan]
    lassign [dict get $p size] w h
    set row [dict get [flow::plan] site height]
    set count 0
    foreach group [dict get $p pins] {
        set edge [dict get $group edge]
        if {[dict get $group layer] ne "M5" || $edge ni {N S}} continue
        if {[dict exists $group at]} {
            set x0 [expr {[dict get $group at] - 2.0}]
            set x1 [expr {[dict get $group at] + 2.0}]
        } else {
            set x0 [dict get $group from]
            set x1 [dict get $group to]
        }
        set x0 [expr {max(0.0, $x0 - 5.4)}]
        set x1 [expr {min($w, $x1 + 5.4)}]
        set y0 [expr {$edge eq "N" ? $h - $row : 0.0}]
        set y1 [expr {$y0 + $row}]
        # Taps and end caps of the row stay where they are, between the blockages.
        set fixed {}
        foreach inst [[flow::block] getInsts] {
            if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[flow::to_um [$box yMin]] >= $y1 || [flow::to_um [$box yMax]] <= $y0} continue
            lappend fixed [list [flow::to_um [$box xMin]] [flow::to_um [$box xMax]]]
        }
        set x $x0
        foreach span [lsort -real -index 0 $fixed] {
            lassign $span a b
            if {$b <= $x} continue
            if {$a >= $x1} break
            if {$a > $x} { create_blockage -region [list $x $y0 $a $y1]; incr count }
            set x $b
        }
        if {$x < $x1} { create_blockage -region [list $x $y0 $x1 $y1]; incr count }
    }
    flow::log "$count blockages keep the edge rows under M5 pins free of cells"
}

proc floorplan::remove_blockages {} {
    foreach blockage [[flow::block] getBlockages] { odb::dbBlockage_destroy $blockage }
}

# Repair and tree buffers join no group, so the placer may spread the trees of the top's own
# wide nets (scan_en, resets) over the channels, and each branch crosses the column's edge
# twice. A buffer or inverter joins the fence when the signal it repeats starts in the fence
# and every end it leads to lies there too. Repeaters of wires to or from the partitions stay
# free.
proc floorplan::is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name]}
}

proc floorplan::repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc floorplan::repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# 1 when the net's driver, followed back through repeaters, lies in the fence
proc floorplan::source_inside {net} {
    variable fence_inside
    variable fence_box
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [floorplan::bterm_inside $bterm] }
            return 0
        }
        if {[dict exists $fence_inside [$driver getName]]} { return 1 }
        if {![floorplan::is_repeater $driver]} { return 0 }
        set net [floorplan::repeater_input $driver]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc floorplan::bterm_inside {bterm} {
    variable fence_box
    lassign $fence_box x0 y0 x1 y1
    set x [flow::to_um [[$bterm getBBox] xMin]]
    expr {$x >= $x0 && $x <= $x1}
}

# 1 when every end that the net leads to, through repeaters, lies in the fence
proc floorplan::ends_inside {net} {
    variable fence_inside
    variable ends_memo
    set key [$net getName]
    if {[dict exists $ends_memo $key]} { return [dict get $ends_memo $key] }
    dict set ends_memo $key 0
    set result 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $fence_inside [$load getName]]} continue
        if {[floorplan::is_repeater $load] && ![[$load getMaster] isBlock]} {
            set out [floorplan::repeater_output $load]
            if {$out ne "NULL" && [floorplan::ends_inside $out]} continue
        }
        set result 0
        break
    }
    if {$result} {
        foreach bterm [$net getBTerms] {
            if {![floorplan::bterm_inside $bterm]} { set result 0 }
        }
    }
    dict set ends_memo $key $result
    return $result
}

proc floorplan::fence_buffers {} {
    variable fence_inside
    variable fence_box
    variable ends_memo
    set p [flow::block_plan]
    if {![dict exists $p fence]} return
    set fence_box [dict get $p fence box]
    set block [flow::block]
    set group [$block findGroup [dict get $p fence name]]
    set fence_inside {}
    set ends_memo {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" && ![floorplan::is_repeater $inst]} { dict set fence_inside [$inst getName] 1 }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        if {![floorplan::is_repeater $inst]} continue
        set in [floorplan::repeater_input $inst]
        set out [floorplan::repeater_output $inst]
        if {$in eq "NULL" || $out eq "NULL"} continue
        if {![floorplan::source_inside $in] || ![floorplan::ends_inside $out]} continue
        $group addInst $inst
        incr added
    }
    flow::log "$added repeaters of the fence's own nets joined it"
}

# The first repeater of a wire that leaves the fence is legalized into the channel right at the
# fence's corner. The wire's first hop then ends in the channel, and the M6 band over the pair
# row can only offer it a detour. Such repeaters in the north and south channels are moved into
# the fence, at its east edge and at the height of the nearest band, spread over the band's
# height. From there the band and the channel are equally short ways to the next repeater, and
# global route can share the wires between them (run E1).
# An exit repeater drives its wire across a partition, where no repeater can stand, so it
# gets the strongest buffer of its flavour (doc/plan.rst, Long wires).
proc floorplan::strengthen {inst} {
    set name [[$inst getMaster] getName]
    if {![string match BUF* $name] || ![dict exists [flow::block_plan] exit_repeater]} return
    set flavour [regsub {^BUF[^_]*} $name ""]
    set master [[ord::get_db] findMaster "[dict get [flow::block_plan] exit_repeater]$flavour"]
    if {$master eq "NULL"} { flow::fail "no master [dict get [flow::block_plan] exit_repeater]$flavour" }
    $inst swapMaster $master
}

proc floorplan::band_exits {reach} {
    set p [flow::block_plan]
    set block [flow::block]
    set group [$block findGroup [dict get $p fence name]]
    lassign [dict get $p fence box] fx0 fy0 fx1 fy1
    set middle [expr {($fy0 + $fy1) / 2.0}]

    set found {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![floorplan::is_repeater $inst]} continue
        lassign [$inst getLocation] x y
        set x [flow::to_um $x]
        set y [flow::to_um $y]
        if {$x < $fx1 || $x > $fx1 + $reach} continue
        set in [floorplan::repeater_input $inst]
        set out [floorplan::repeater_output $inst]
        if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} continue
        set driver ""
        foreach iterm [$in getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver getGroup] ne $group} continue
        set leaves 1
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getGroup] eq $group} { set leaves 0 }
        }
        if {!$leaves} continue

        set nearest ""
        foreach band [dict get $p m6_top_band] {
            lassign $band b0 b1
            set distance [expr {abs(($b0 + $b1) / 2.0 - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $b0 $b1] }
        }
        lassign $nearest distance b0 b1
        if {abs($y - $middle) < abs(($b0 + $b1) / 2.0 - $middle)} continue
        dict lappend found [list $b0 $b1] [list $x $inst]
    }

    # Those nearest the corner go nearest their channel
    set moved 0
    dict for {band entries} $found {
        lassign $band b0 b1
        set north [expr {($b0 + $b1) / 2.0 > $middle}]
        set count [llength $entries]
        set i 0
        foreach entry [lsort -real -index 0 $entries] {
            set inst [lindex $entry 1]
            set share [expr {($i + 0.5) / $count}]
            set y [expr {$north ? $b1 - $share * ($b1 - $b0) : $b0 + $share * ($b1 - $b0)}]
            set width [flow::to_um [[$inst getMaster] getWidth]]
            $inst setLocation [flow::um [expr {$fx1 - 1.0 - $width}]] [flow::um $y]
            floorplan::strengthen $inst
            $group addInst $inst
            incr i
            incr moved
        }
    }
    flow::log "$moved exit repeaters moved to the M6 bands' height in the fence"
}

# Where the top's M6 straps cross the M6 bands over the partitions, pdngen adds two one-row vias
# to M7 along the edges of each strap next to the strap's own via, and their cuts stand 0.008 um
# from its cuts (5,952 cut spacing faults in the route of run F17). A supply via that lies
# wholly inside another one of its net on the same layers is removed.
proc floorplan::drop_nested_vias {} {
    set removed 0
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set vias {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                dict lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin]] $box
            }
        }
        set nested {}
        dict for {key boxes} $vias {
            foreach box $boxes {
                foreach other $boxes {
                    if {$other eq $box} continue
                    if {[$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax] && [$other xMax] >= [$box xMax]
                        && [$other yMax] - [$other yMin] > [$box yMax] - [$box yMin]} {
                        lappend nested $box
                        break
                    }
                }
            }
        }
        foreach box $nested { odb::dbSBox_destroy $box }
        incr removed [llength $nested]
    }
    flow::log "$removed supply vias inside larger ones removed"
}
