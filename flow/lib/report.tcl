# Reports of each stage: a text report (STAGE.rpt) and figures for the checks (STAGE.json).

namespace eval report {}

proc report::json_write {file figures} {
    set f [open $file w]
    set items {}
    dict for {k v} $figures {
        if {[string is double -strict $v]} { lappend items "  \"$k\": $v" } else {
            lappend items "  \"$k\": \"[string map {\\ \\\\ \" \\\"} $v]\""
        }
    }
    puts $f "\{\n[join $items ",\n"]\n\}"
    close $f
}

# Counts of the standard cells (no taps, fill or macros), their area and their Vt.
proc report::cells {} {
    set n 0; set slvt 0; set lvt 0; set rvt 0; set area 0; set macro_area 0; set taps 0; set flops 0; set scan 0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[flow::block] getInsts] {
        set m [$inst getMaster]
        set a [expr {double([$m getWidth]) * [$m getHeight] / $dbu / $dbu}]
        if {[$m isBlock]} { set macro_area [expr {$macro_area + $a}]; continue }
        set name [$m getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            incr taps; set area [expr {$area + $a}]; continue
        }
        incr n
        set area [expr {$area + $a}]
        if {[string match *_SL $name]} { incr slvt } elseif {[string match *_L $name]} { incr lvt } else { incr rvt }
        if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
        if {[string match SDF* $name]} { incr scan }
    }
    set core [[flow::block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict create cells $n slvt $slvt lvt $lvt rvt $rvt \
        slvt_share [expr {$n ? double($slvt) / $n : 0}] \
        flops $flops scan_flops $scan taps $taps \
        cell_area_um2 [format %.1f $area] macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
        utilization [format %.4f [expr {($area + $macro_area) / $core_area}]] \
        std_utilization [format %.4f [expr {$area / ($core_area - $macro_area)}]]
}

proc report::floorplan {} {
    set fig [report::cells]
    report::json_write $flow::dir/1_floorplan.json $fig
    flow::log "floorplan: $fig"
}

proc report::slack_ps {kind} {
    set v [sta::worst_slack_cmd $kind]
    # OpenSTA answers in seconds.
    expr {$v > 1e20 ? 1e9 : $v * 1e12}
}

proc report::timing {stage} {
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set wns [report::slack_ps max]
    set fig [dict create wns_ps [format %.1f [expr {min(0, $wns)}]] worst_slack_ps [format %.1f $wns] tns_ps [format %.1f $tns]]
    set fig [dict merge $fig [report::cells]]
    set f $flow::dir/$stage.rpt
    set ch [open $f w]
    puts $ch "# $flow::level $stage: SS corner, placement parasitics, ideal clocks, derate 5% (SRAM 10%), setup uncertainty 30 ps"
    dict for {k v} $fig { puts $ch "$k $v" }
    close $ch
    report_checks -path_delay max -group_path_count 10 -format end >> $f
    report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} -digits 1 >> $f
    report::level_paths $f
    report::json_write $flow::dir/$stage.json $fig
    flow::log "timing: WNS $wns ps, TNS $tns ps"
}

# Paths the floorplan cares about, per level.
proc report::level_paths {file} {
    if {$flow::level eq "bank_group"} {
        # The replay flag path: the east pairs' flags into the top's command registers.
        foreach inst {u_pair1 u_pair3 u_pair0 u_pair2 u_parity} {
            set pins [get_pins -quiet "$inst/direct_flag* $inst/bank_flags* $inst/parity_flags*"]
            if {![llength $pins]} continue
            set ch [open $file a]; puts $ch "\n# flags of $inst into the top"; close $ch
            report_checks -path_delay max -through $pins -format full_clock_expanded -digits 1 >> $file
        }
    } elseif {$flow::level eq "bank_pair"} {
        set ch [open $file a]; puts $ch "\n# to the flag outputs"; close $ch
        report_checks -path_delay max -to [get_ports {direct_flag* bank_flags*}] -digits 1 >> $file
        set ch [open $file a]; puts $ch "\n# to the pair bus"; close $ch
        report_checks -path_delay max -to [get_ports pair_bus*] -digits 1 >> $file
    } else {
        set ch [open $file a]; puts $ch "\n# from the pair buses"; close $ch
        report_checks -path_delay max -from [get_ports pair_bus*] -digits 1 >> $file
    }
}

proc report::placed {stage} {
    set f $flow::dir/$stage.rpt
    set ch [open $f a]
    puts $ch "\n# cell usage"
    close $ch
    report_cell_usage >> $f
}
