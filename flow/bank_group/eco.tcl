# Successive repairs stack single-fanout buffers at some input ports, each a few um from the
# next, ahead of the one that drives the long wire into the design (scan_in[2] on F39: four
# BUFx2 in front of a BUFx16f, about 80 ps at SS). Sign-off reads port paths up to 30 ps worse
# than the flow (S55), so at an input with less than 50 ps of setup slack here such a row is
# removed and its last buffer takes the port net. Hold must keep 20 ps for each buffer removed.
#
# Scan inputs 1 to 3 of u_pair0 come from the south channel (x 37 to 39 um, y 9 um) over
# 190 um of route, and reach the pair's west edge with about 190 ps of slew. A repeater in the
# middle channel ends each wire with a short hop. A buffer that the routed repair left in front
# of a pin within 20 um of the repeater is removed first, so that the repeater takes the long
# wire itself. A driver farther off is the long wire's own and stays (F40 removed one at the
# channel's far end, and scan input 2 read -4.8 ps at sign-off behind a BUFx2). Sign-off reads
# these paths 20 to 30 ps worse than the flow, because its extraction spreads a long wire's
# capacitance along the wire where the router's puts it at the pins. On F39 the clock reached
# the port's reference register 13 ps later there and the wire into the pair took 8 ps more,
# and R18, with a BUFx2 left before the repeater of scan input 1, read -11.7 ps in the flow
# and -23.4 ps at sign-off.
#
# The west pairs' scan outputs leave at the pairs' north edges and run 135 um down the column's
# edge to their ports in the south edge, through a repeater at each end and often one more 9 um
# from the port. A port whose path has less than 30 ps and runs through two or more repeaters
# keeps only the one at the partition's pin, as a BUFx16f that drives the wire to the port
# itself. Each repeater is removed by a call of its own, because a list given to one call lost
# only some of them, without a message.
#
# Both revisions run the two scan steps. In the base revision's layout F41 the repeaters cost
# scan inputs 2 and 3 their direct wire (-17.7 ps at sign-off at scan input 3, against -2.9 ps
# at scan input 2 without the step in F39, S55), but with the top's repair settings of both
# revisions (tools/pnr_extras.tcl) F52 meets its scan ports with the steps on. All steps run
# after the routed repair, and only the nets of new, kept and removed buffers are routed
# again.
set block [ord::get_db_block]
set scan_ports 1

# Buffer rows at input ports
proc flow::port_row {bterm} {
    set net [$bterm getNet]
    set row {}
    while {$net ne "NULL" && [llength [$net getBTerms]] <= 1} {
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} break
        set out NULL
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
        if {$out eq "NULL"} break
        set box [$out getTermBBox]
        set span [flow::to_um [expr {[$box dx] + [$box dy]}]]
        lappend row [list $inst $span]
        if {$span >= 10.0} break
        set net $out
    }
    return $row
}

set row_buffers {}
set row_ends {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [get_ports [$bterm getName]]
    if {[get_property $port slack_max] >= 50.0} continue
    set row [flow::port_row $bterm]
    if {[llength $row] < 2} continue
    set cut [lrange $row 0 end-1]
    if {[get_property $port slack_min] < 20.0 * [llength $cut] + 5.0} continue
    foreach entry $cut { lappend row_buffers [[lindex $entry 0] getName] }
    lappend row_ends [lindex $row end 0]
    flow::log "[$bterm getName]: [llength $cut] buffers in front of [[lindex $row end 0] getName]"
}

# Hold buffers at input ports. Sign-off read F44's pin registers in the front ends 9.4 ps worse
# for hold than the flow (lookup0_key[8] at +5.9 ps here and -3.5 ps in S68), and the flat
# timing check read F45's unswapped ones 20.6 ps or more worse (lookup0_key pins at -5.6 ps with
# 15 ps or more here). An input with less than 30 ps of hold and 100 ps of setup to spare,
# whose first cell is a BUFx2 a few um ahead of the next buffer, gets HB2xp67 in its place:
# the same footprint, and about 13 ps more at FF.
set hold_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set port [get_ports [$bterm getName]]
    if {[get_property $port slack_min] >= 30.0 || [get_property $port slack_max] < 100.0} continue
    set row [flow::port_row $bterm]
    if {[llength $row] < 2} continue
    set inst [lindex $row 0 0]
    if {![string match BUFx2_* [[$inst getMaster] getName]] || [$inst getName] in $row_buffers} continue
    lappend hold_buffers $inst
    flow::log "[$bterm getName]: hold [format %.1f [get_property $port slack_min]] ps, [$inst getName] to HB2xp67"
}

# Repeater chains that turn back. Legalization moves repeaters that repair put beside the
# fence out of it (only the fence's own cells stand there) into the nearest channel or band, and
# later repairs build the long wires' trees around them, so that a chain may run out along a
# band, back to the fence's edge and out again, or a load in the fence may hang off a repeater
# 100 um away. A load with less setup slack here than the gap to sign-off on such wires (25 ps,
# doc/plan.rst, Flow timing against sign-off), whose chain runs more than 100 um longer than the
# way from an earlier node of the same polarity, is moved onto that node's net. A repeater stands
# every 90 um on the new way (repair's longest wire is 100 um), which must keep clear of the
# partitions and the fence, and repeaters left without a load are removed.
proc flow::detour_center {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    list [flow::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flow::detour_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {![[$inst getMaster] isBlock] && ([string match BUF* $name] || [string match INV* $name])}
}

proc flow::detour_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# The chain from the first cell that is not a repeater down to the net of a load: a list of
# nodes {iterm x y length parity}, where iterm is the node's output pin, length the route
# through the chain's cells to it and parity the count of inverters after it, mod 2.
proc flow::detour_chain {load} {
    set nodes {}
    set net [$load getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return {} }
        set nodes [linsert $nodes 0 $driver]
        set inst [$driver getInst]
        if {![flow::detour_repeater $inst]} break
        set in NULL
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set in $iterm } }
        if {$in eq "NULL" || [$in getNet] eq "NULL"} { return {} }
        set net [$in getNet]
    }
    set chain {}
    set length 0.0
    set previous {}
    set inverters 0
    foreach node $nodes {
        if {[string match INV* [[[$node getInst] getMaster] getName]]} { incr inverters }
    }
    foreach node $nodes {
        lassign [flow::detour_center $node] x y
        if {$previous ne ""} { set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
        set inst [$node getInst]
        if {[string match INV* [[$inst getMaster] getName]] && $previous ne ""} { incr inverters -1 }
        lappend chain [list $node $x $y $length [expr {$inverters % 2}]]
        set previous [list $x $y]
    }
    return $chain
}

# 1 when the repeaters of a hop stand clear of the partitions and the fence
proc flow::detour_free {nx ny lx ly step} {
    set hops [expr {int(ceil((abs($lx - $nx) + abs($ly - $ny)) / $step))}]
    set boxes {}
    foreach inst [flow::macros] {
        set box [$inst getBBox]
        lappend boxes [list [flow::to_um [$box xMin]] [flow::to_um [$box yMin]] [flow::to_um [$box xMax]] [flow::to_um [$box yMax]]]
    }
    if {[dict exists [flow::block_plan] fence]} { lappend boxes [dict get [flow::block_plan] fence box] }
    for {set i 1} {$i < $hops} {incr i} {
        set x [expr {$nx + ($lx - $nx) * $i / double($hops)}]
        set y [expr {$ny + ($ly - $ny) * $i / double($hops)}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
        }
    }
    return 1
}

# Loads with less than `limit` ps of setup slack whose chain runs more than `excess` um longer
# than the way from one of its nodes of the same polarity. Each move is {load node}.
proc flow::detour_moves {limit excess step} {
    set moves {}
    foreach inst [[flow::block] getInsts] {
        if {[flow::detour_repeater $inst]} continue
        foreach load [$inst getITerms] {
            if {![$load isInputSignal] || [$load getNet] eq "NULL"} continue
            if {[[$load getNet] getSigType] ni {SIGNAL}} continue
            set pin [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin slack_max] >= $limit} continue
            set chain [flow::detour_chain $load]
            if {[llength $chain] < 2} continue
            lassign [flow::detour_center $load] lx ly
            lassign [lindex $chain end] last x y length parity
            set route [expr {$length + abs($lx - $x) + abs($ly - $y)}]
            set options {}
            foreach node [lrange $chain 0 end-1] {
                lassign $node iterm nx ny nlength nparity
                if {$nparity != $parity} continue
                lappend options [list [expr {$nlength + abs($lx - $nx) + abs($ly - $ny)}] $iterm $nx $ny]
            }
            set best ""
            foreach option [lsort -real -index 0 $options] {
                if {[lindex $option 0] > $route - $excess} break
                if {[flow::detour_free {*}[lrange $option 2 3] $lx $ly $step]} { set best $option; break }
            }
            if {$best eq ""} continue
            lassign $best way iterm nx ny
            flow::log [format "%s/%s: %.1f ps, chain of %d cells runs %.0f um, %.0f um from %s" [$inst getName] \
                [[$load getMTerm] getName] [get_property $pin slack_max] [expr {[llength $chain] - 1}] $route $way \
                [[$iterm getInst] getName]]
            lappend moves [list $load $iterm $nx $ny $lx $ly]
        }
    }
    return $moves
}

# Moves each load onto its node's net, with repeaters every `step` um on the way when it is
# longer than that, and removes the repeaters that no longer drive anything. Returns the new
# repeaters and the nets to route again.
proc flow::detour_apply {moves step cell} {
    set block [flow::block]
    set added {}
    set nets {}
    set count 0
    foreach move $moves {
        lassign $move load node nx ny lx ly
        set old [$load getNet]
        set new [$node getNet]
        lappend nets [$old getName] [$new getName]
        $load disconnect
        $load connect $new
        set distance [expr {abs($lx - $nx) + abs($ly - $ny)}]
        set hops [expr {int(ceil($distance / $step))}]
        set target $load
        for {set i [expr {$hops - 1}]} {$i >= 1} {incr i -1} {
            set x [expr {$nx + ($lx - $nx) * $i / double($hops)}]
            set y [expr {$ny + ($ly - $ny) * $i / double($hops)}]
            set pin [sta::find_pin "[[$target getInst] getName]/[[$target getMTerm] getName]"]
            set name detour_[incr count]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
            set inst [$block findInst [get_full_name $buffer]]
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set target $iterm }
                if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
            }
        }
    }
    # Repeaters left without a load
    set removed 0
    set more 1
    while {$more} {
        set more 0
        foreach inst [$block getInsts] {
            if {![flow::detour_repeater $inst] || $inst in $added} continue
            set out [flow::detour_output $inst]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            foreach iterm [$inst getITerms] {
                set n [$iterm getNet]
                if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { lappend nets [$n getName] }
                $iterm disconnect
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set more 1
        }
    }
    set live {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net; continue }
        lappend live $net
    }
    flow::log "[llength $moves] loads moved, [llength $added] repeaters added, $removed removed, [llength $live] nets to route again"
    list $added $live
}

set detour_moves [flow::detour_moves 25.0 100.0 90.0]

if {$scan_ports || [llength $row_buffers] > 0 || [llength $hold_buffers] > 0 || [llength $detour_moves] > 0} {
    remove_fillers
    global_route -start_incremental

    # One call a buffer, as below
    foreach name $row_buffers { remove_buffers $name }
    set rewired $row_ends

    set added {}
    foreach inst $hold_buffers {
        replace_cell [$inst getName] HB2xp67_ASAP7_75t_R
        lappend added $inst
    }

    # Scan output drivers
    set removed {}
    set kept {}
    for {set chain 0} {$chain < ($scan_ports ? 20 : 0)} {incr chain} {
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
        lappend kept [lindex $repeaters end]
    }
    if {[llength $removed] > 0} {
        foreach name $removed { remove_buffers $name }
        foreach inst $kept { replace_cell [$inst getName] BUFx16f_ASAP7_75t_SL }
    }
    lappend added {*}$kept
    flow::log "[llength $removed] repeaters removed from [llength $kept] scan outputs"

    # Scan input repeaters
    foreach {pin x} [expr {$scan_ports ? {1 42.5 2 38.5 3 40.5} : {}}] {
        set name u_pair0/scan_in\[$pin\]
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {[llength $cell] == 1 && [string match BUF* [get_property $cell ref_name]]} {
            lassign [[$block findInst [get_full_name $cell]] getLocation] cell_x cell_y
            if {hypot([flow::to_um $cell_x] - $x, [flow::to_um $cell_y] - 138.0) < 20.0} {
                remove_buffers [get_full_name $cell]
            }
        }
        set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [get_pins $name] \
            -location [list $x 138.0] -buffer_name scan_in${pin}_repeater -net_name scan_in${pin}_pair0]
        lappend added [$block findInst [get_full_name $buffer]]
    }

    # Chains that turn back
    set detour_nets {}
    if {[llength $detour_moves] > 0} {
        lassign [flow::detour_apply $detour_moves 90.0 BUFx12f_ASAP7_75t_SL] detour_added detour_nets
        lappend added {*}$detour_added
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
    foreach inst [concat $added $rewired] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr touched
        }
    }
    foreach net $detour_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
    }
    flow::log "[llength $added] repeaters and hold buffers placed or resized, $touched nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top -verbose 1 {*}$passes
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
}

# Threshold swaps on the paths that the routed repair left short. The three Vt flavours of a
# cell share one footprint and pin layout, so no wire changes. On F38 the repair's last rounds
# were undone for router markers and seven endpoints stayed short (-16.6 ps at
# u_commands.pair_row[40], -10.2 ps at u_pair1/rst_n). A trial of this step on F38's routed
# database swapped 35 cells and read +13.5 ps, hold unchanged at +4.8 ps.
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules {*}[flow::extraction_options]
write_spef $flow::dir/9_eco_swaps.spef
read_spef $flow::dir/9_eco_swaps.spef

lassign [dict get [flow::block_plan] routed_margins] setup_margin
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap"

# Slew at the far ends of long wires. The routed repair leaves out repair_design (tools/
# pnr_extras.tcl), and sign-off read F53's slew over the 320 ps limit on 97 pins, up to 620 ps
# (S98): the inputs of repeaters at the far ends of wires that run from the column's east edge
# down or up it and then along the south or north channel (220 to 350 um of wire from one
# BUFx12f), and the loads of weak drivers in the column (INVx1 and scan flops on 30 to 110 um).
# repair_design on those nets alone (trials on F53's routed database) inserted 153 to 167
# buffers at the wires' Steiner points, many over the partitions: with small buffers setup fell
# to -187 ps, and with only large ones the router ended with 749 markers against 161. This step
# works on the extracted parasitics of the routed design, with 10 % of the limit in hand (the
# flow reads these pins 10 to 25 ps worse than sign-off):
# 1. the driver of each such pin goes to the SLVT cell of its footprint, which moves no wire;
# 2. a wire of 150 um or more that still misses gets BUFx12f repeaters at most 100 um apart on
#    its way to the farthest load: first along the column, then along the channel, which keeps
#    them clear of the partitions, each driving the loads beyond it and the next repeater.
# Only the new repeaters move, and only their nets are routed again. On F53's routed database
# the step left 3 of 120 pins over the limit in the flow (up to 354 ps, the loads of INVx1 cells
# 110 um of wire up the column), setup and hold unchanged, and the router's count of markers went
# from 161 to 164. Larger cells in place of those INVx1 (a third step in a trial) cleared the
# last pins, but the column has no room for them: the router then ended with 784 markers.
set slew_target [expr {0.9 * 320.0}]
set_max_transition $slew_target [current_design]

proc flow::slew_pins {} {
    set file $flow::dir/9_eco_slew.rpt
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $channel
    file delete $file
    lsort -unique $pins
}

proc flow::slew_driver {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} { return NULL }
    [flow::block] findInst [get_full_name [get_cells -of_objects $driver]]
}

proc flow::pin_xy {iterm} {
    set average [$iterm getAvgXY]
    if {[lindex $average 0]} { return [list [flow::to_um [lindex $average 1]] [flow::to_um [lindex $average 2]]] }
    set box [[$iterm getInst] getBBox]
    list [flow::to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slew_first [flow::slew_pins]
set slew_swaps 0
foreach round {1 2} {
    set drivers {}
    foreach pin [flow::slew_pins] {
        set inst [flow::slew_driver $pin]
        if {$inst ne "NULL" && $inst ni $drivers} { lappend drivers $inst }
    }
    foreach inst [flow::sort_by_name $drivers] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
        if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
        replace_cell [$inst getName] ${base}_ASAP7_75t_SL
        incr slew_swaps
    }
}
set slew_left [flow::slew_pins]
flow::log "slew: [llength $slew_first] pins over [format %.0f $slew_target] ps, $slew_swaps drivers to SLVT, [llength $slew_left] pins left"

set slew_long {}
foreach pin $slew_left {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    if {[llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} continue
    if {[flow::to_um [[$net getWire] getLength]] >= 150.0 && $net ni $slew_long} { lappend slew_long $net }
}

if {[llength $slew_long] > 0} {
    set boxes {}
    foreach inst [flow::macros] {
        set box [$inst getBBox]
        lappend boxes [list [flow::to_um [$box xMin]] [flow::to_um [$box yMin]] [flow::to_um [$box xMax]] [flow::to_um [$box yMax]]]
    }
    set column_x1 [lindex [dict get [flow::block_plan] column] 2]
    remove_fillers
    global_route -start_incremental
    set added {}
    set count 0
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slew_long] {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "NULL"} continue
        lassign [flow::pin_xy $driver] dx dy
        set far -1
        set distances {}
        foreach load $loads {
            lassign [flow::pin_xy $load] lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            lappend distances [list $load $distance]
            if {$distance > $far} { set far $distance; set fx $lx; set fy $ly }
        }
        set hops [expr {int(ceil($far / 100.0))}]
        if {$hops < 2} continue
        set points {}
        for {set i 1} {$i < $hops} {incr i} {
            set s [expr {$far * $i / double($hops)}]
            if {$dx < $column_x1} {
                set v [expr {abs($fy - $dy)}]
                if {$s <= $v} {
                    set x $dx; set y [expr {$fy > $dy ? $dy + $s : $dy - $s}]
                } else {
                    set y $fy; set x [expr {$fx > $dx ? $dx + $s - $v : $dx - $s + $v}]
                }
            } else {
                set h [expr {abs($fx - $dx)}]
                if {$s <= $h} {
                    set y $dy; set x [expr {$fx > $dx ? $dx + $s : $dx - $s}]
                } else {
                    set x $fx; set y [expr {$fy > $dy ? $dy + $s - $h : $dy - $s + $h}]
                }
            }
            set clear 1
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set clear 0 }
            }
            if {!$clear} break
            lappend points [list $s $x $y]
        }
        if {[llength $points] != $hops - 1} {
            flow::log "slew: [$net getName] has a repeater point in a partition and is left"
            continue
        }
        # From the far end back: each repeater drives the loads beyond it and the next one.
        set next ""
        foreach point [lreverse $points] {
            lassign $point s x y
            set pins {}
            foreach entry $distances {
                lassign $entry load distance
                if {$distance > $s && [$load getNet] eq $net} {
                    lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            if {$next ne ""} { lappend pins $next }
            set name slew_repeater_[incr count]
            set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net]
            set inst [$block findInst [get_full_name $buffer]]
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set next [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] }
            }
        }
    }
    flow::log "slew: $count repeaters on [llength $slew_long] long wires"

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
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
        }
    }
    flow::log "slew: $touched nets to route again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top -verbose 1 {*}$passes
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
}
set_max_transition 320.0 [current_design]
