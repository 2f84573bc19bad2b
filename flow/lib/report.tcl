namespace eval report {}

proc report::json_write {file figures} {
    set channel [open $file w]
    set items {}
    dict for {key value} $figures {
        if {[string is double -strict $value]} { lappend items "  \"$key\": $value" } else {
            lappend items "  \"$key\": \"[string map {\\ \\\\ \" \\\"} $value]\""
        }
    }
    puts $channel "\{\n[join $items ",\n"]\n\}"
    close $channel
}

proc report::add_line {file line} {
    set channel [open $file a]
    puts $channel $line
    close $channel
}

# Standard cells apart from taps, fill and macros; fill counts into the area.
proc report::cells {} {
    set count 0; set slvt 0; set lvt 0; set rvt 0; set area 0; set macro_area 0; set taps 0; set flops 0; set scan 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $cell_area}]; continue }
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            incr taps; set area [expr {$area + $cell_area}]; continue
        }
        incr count
        set area [expr {$area + $cell_area}]
        if {[string match *_SL $name]} { incr slvt } elseif {[string match *_L $name]} { incr lvt } else { incr rvt }
        if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
        if {[string match SDF* $name]} { incr scan }
    }
    set core [[flow::block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict create cells $count slvt $slvt lvt $lvt rvt $rvt \
        slvt_share [expr {$count ? double($slvt) / $count : 0}] \
        flops $flops scan_flops $scan taps $taps \
        cell_area_um2 [format %.1f $area] macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
        utilization [format %.4f [expr {($area + $macro_area) / $core_area}]] \
        std_utilization [format %.4f [expr {$area / ($core_area - $macro_area)}]]
}

proc report::floorplan {} {
    set figures [report::cells]
    report::json_write $flow::dir/1_floorplan.json $figures
    flow::log "floorplan: $figures"
}

# OpenSTA gives seconds.
proc report::slack_ps {kind} {
    set slack [sta::worst_slack_cmd $kind]
    expr {$slack > 1e20 ? 1e9 : $slack * 1e12}
}

proc report::timing {stage {setting "placement parasitics, ideal clocks"}} {
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set wns [report::slack_ps max]
    set figures [dict create wns_ps [format %.1f [expr {min(0, $wns)}]] worst_slack_ps [format %.1f $wns] tns_ps [format %.1f $tns]]
    set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {$tree} {
        dict set figures hold_slack_ps [format %.1f [report::slack_ps min]]
        dict set figures hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    }
    set figures [dict merge $figures [report::cells]]
    set file $flow::dir/$stage.rpt
    set channel [open $file w]
    puts $channel "# $flow::level $stage: [join $flow::corners /], $setting, derate 5% (SRAM 10%), setup uncertainty 30 ps"
    dict for {key value} $figures { puts $channel "$key $value" }
    close $channel
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $file
    if {$tree} {
        report_checks -path_delay min -group_path_count 10 -format end >> $file
        report_checks -path_delay min -group_path_count 2 -fields {slew cap input_pins fanout} -digits 1 >> $file
        report_clock_skew -digits 1 >> $file
        report_clock_min_period >> $file
    }
    report::level_paths $file
    report::json_write $flow::dir/$stage.json $figures
    flow::log "timing: WNS $wns ps, TNS $tns ps[expr {$tree ? ", hold [dict get $figures hold_slack_ps] ps" : ""}]"
}

proc report::level_paths {file} {
    if {$flow::level eq "bank_group"} {
        # Flags into the command registers
        foreach inst {u_pair1 u_pair3 u_pair0 u_pair2 u_parity} {
            set pins [get_pins -quiet "$inst/direct_flag* $inst/bank_flags* $inst/parity_flags*"]
            if {![llength $pins]} continue
            report::add_line $file "\n# flags of $inst into the top"
            report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1 >> $file
        }
    } elseif {$flow::level eq "bank_pair"} {
        report::add_line $file "\n# to the flag outputs"
        report_checks -path_delay max -to [get_ports {direct_flag* bank_flags*}] -digits 1 >> $file
        report::add_line $file "\n# to the pair bus"
        report_checks -path_delay max -to [get_ports pair_bus*] -digits 1 >> $file
    } else {
        report::add_line $file "\n# from the pair buses"
        report_checks -path_delay max -from [get_ports pair_bus*] -digits 1 >> $file
    }
}

proc report::placed {stage} {
    set file $flow::dir/$stage.rpt
    report::add_line $file "\n# cell usage"
    report_cell_usage >> $file
}
