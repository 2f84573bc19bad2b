# Partition views for the top, from the routed partition
source [file dirname [info script]]/../lib/common.tcl

set kind $::env(VIEW_KIND)
set out $flow::build/views
file mkdir $out
flow::extras

if {$kind eq "lef"} {
    flow::read_libs SS
    read_db $flow::dir/9_eco.odb

    # M1 to M5 are covered whole and M6 but for the top's own band, so the top routes nothing
    # over the partition elsewhere. The covers stay 0.3 um inside the edge, where the pins are
    # reached from outside.
    set p [flow::block_plan]
    lassign [dict get $p size] w h

    # The partition's own keep-out over the top's band goes, or the abstract closes the band.
    set opened 0
    foreach obstruction [[flow::block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y0 [flow::to_um [$box yMin]]
        set y1 [flow::to_um [$box yMax]]
        foreach band [dict get $p m6_top_band] {
            lassign $band b0 b1
            if {$y0 >= $b0 - 0.001 && $y1 <= $b1 + 0.001} { odb::dbObstruction_destroy $obstruction; incr opened; break }
        }
    }
    if {$opened < [llength [dict get $p m6_top_band]]} {
        flow::fail "$opened M6 band keep-outs found for [llength [dict get $p m6_top_band]] bands"
    }
    set in 0.3
    foreach layer {M1 M2 M3 M4 M5} {
        create_obstruction -region [list $in $in [expr {$w - $in}] [expr {$h - $in}]] -layer $layer
    }
    # The partitions have no M6 pins, so M6 is covered out to the edge but for the bands, and
    # the top keeps its M6 in the bands over a partition (run F25 against F23).
    set y 0
    foreach band [lsort -real -index 0 [dict get $p m6_top_band]] {
        lassign $band b0 b1
        if {$b0 > $y} { create_obstruction -region [list 0 $y $w $b0] -layer M6 }
        set y $b1
    }
    if {$y < $h} { create_obstruction -region [list 0 $y $w $h] -layer M6 }
    write_abstract_lef $out/$flow::level.lef
    flow::log "wrote $out/$flow::level.lef"
} else {
    # One corner a session: with several loaded, every view would get the slow clock-to-output.
    set corner $::env(VIEW_CORNER)
    flow::read_libs $corner
    read_db $flow::dir/9_eco.odb
    set ::SDC_VIEWS 1
    set ::env(SDC_VIEWS) 1
    set ::clock_tree_built 1
    flow::constraints func
    source $flow::platform/setRC.tcl
    read_spef $flow::dir/9_eco.spef
    write_timing_model -library_name ${flow::level}_$corner -cell_name $flow::level $out/${flow::level}_$corner.lib
    flow::log "wrote $out/${flow::level}_$corner.lib"
}
