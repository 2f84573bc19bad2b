# Hand-off views that the partition views leave out: the top's abstract and timing model, and
# every level's constraints per mode
source [file dirname [info script]]/../lib/common.tcl

set kind $::env(HANDOFF_KIND)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
flow::extras

switch $kind {
    lef {
        flow::read_libs SS
        read_db $flow::dir/9_eco.odb
        set p [flow::block_plan]
        lassign [dict get $p size] w h

        # Supply pins on the M9 straps, where the switch grid feeds the top
        set pins 0
        foreach net [[flow::block] getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq ""} { flow::fail "supply net [$net getName] has no port" }
            set bpin [odb::dbBPin_create $bterm]
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr pins
                }
            }
            $bpin setPlacementStatus FIRM
        }
        if {!$pins} { flow::fail "no M9 supply straps found" }
        flow::log "$pins M9 strap shapes made supply pins"

        # The top's own keep-outs over the reserved bands go, or the abstract closes them to
        # the switch's packet buses.
        set opened 0
        foreach obstruction [[flow::block] getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "M6"} continue
            set y0 [flow::to_um [$box yMin]]
            set y1 [flow::to_um [$box yMax]]
            foreach band [dict get $p m6_reserved] {
                lassign $band b0 b1
                if {$y0 >= $b0 - 0.001 && $y1 <= $b1 + 0.001} { odb::dbObstruction_destroy $obstruction; incr opened; break }
            }
        }
        if {$opened < [llength [dict get $p m6_reserved]]} {
            flow::fail "$opened M6 band keep-outs found for [llength [dict get $p m6_reserved]] bands"
        }

        # Covers as in the partition views, 0.3 um inside the edge, but for the reserved bands
        set in 0.3
        foreach layer {M1 M2 M3 M4 M5 M7 M8} {
            create_obstruction -region [list $in $in [expr {$w - $in}] [expr {$h - $in}]] -layer $layer
        }
        set bands {}
        foreach band [lsort -real -index 0 [dict get $p m6_reserved]] {
            lassign $band b0 b1
            if {[llength $bands] && $b0 <= [lindex $bands end 1]} {
                lset bands end 1 [expr {max($b1, [lindex $bands end 1])}]
            } else {
                lappend bands [list $b0 $b1]
            }
        }
        set y $in
        foreach band $bands {
            lassign $band b0 b1
            if {$b0 > $y} { create_obstruction -region [list $in $y [expr {$w - $in}] $b0] -layer M6 }
            set y $b1
        }
        if {$y < $h - $in} { create_obstruction -region [list $in $y [expr {$w - $in}] [expr {$h - $in}]] -layer M6 }
        flow::log "[llength $bands] M6 bands left open"
        write_abstract_lef $out

        # The abstract also takes the partitions' own covers, which close M6 over each
        # partition. Neither level has M6 metal in the bands (make targets checks both), so
        # the bands are cut out of the M6 obstructions.
        set channel [open $out]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set layer ""
        set obs 0
        set cut 0
        foreach line $lines {
            if {$line eq "  OBS"} { set obs 1 } elseif {$line eq "  END"} { set obs 0 }
            if {!$obs || [regexp {^\s+LAYER (\S+) ;} $line -> layer] || $layer ne "M6"
                || ![regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
                lappend kept $line
                continue
            }
            set pieces [list [list $y0 $y1]]
            foreach band $bands {
                lassign $band b0 b1
                set left {}
                foreach piece $pieces {
                    lassign $piece p0 p1
                    if {$p1 <= $b0 || $p0 >= $b1} { lappend left $piece; continue }
                    if {$p0 < $b0} { lappend left [list $p0 $b0] }
                    if {$p1 > $b1} { lappend left [list $b1 $p1] }
                }
                set pieces $left
            }
            if {[llength $pieces] != 1 || $pieces ne [list [list $y0 $y1]]} { incr cut }
            foreach piece $pieces {
                lappend kept "${indent}RECT  $x0 [lindex $piece 0] $x1 [lindex $piece 1] ;"
            }
        }
        set channel [open $out w]
        puts -nonewline $channel [join $kept \n]
        close $channel
        flow::log "$cut M6 obstructions cut at the bands"
    }
    lib {
        # One corner a session, as for the partition views
        set corner $::env(HANDOFF_CORNER)
        flow::read_libs $corner
        read_db $flow::dir/9_eco.odb
        set ::SDC_VIEWS 1
        set ::env(SDC_VIEWS) 1
        set ::clock_tree_built 1
        flow::constraints func
        source $flow::platform/setRC.tcl
        read_spef $flow::dir/9_eco.spef
        write_timing_model -library_name ${flow::level}_$corner -cell_name $flow::level $out
    }
    sdc {
        # The port budgets count from the routed tree's mean arrival, so the parasitics go in
        # before the constraints.
        set mode $::env(HANDOFF_MODE)
        flow::read_libs SS
        read_db $flow::dir/9_eco.odb
        source $flow::platform/setRC.tcl
        read_spef $flow::dir/9_eco.spef
        set ::clock_tree_built 1
        flow::constraints $mode
        write_sdc -no_timestamp $out
    }
    default {
        flow::fail "unknown hand-off view '$kind'"
    }
}
if {![file exists $out] || [file size $out] == 0} { flow::fail "$out was not written" }
flow::log "wrote $out"
