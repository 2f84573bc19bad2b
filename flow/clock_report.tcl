# Clock insertion delay and skew of a level's final layout, one corner a session
source [file dirname [info script]]/lib/common.tcl

set corner $::env(CLOCK_CORNER)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "9_eco"}]
set out $flow::dir/clock_$corner.rpt
foreach file [list $flow::dir/$stage.odb $flow::dir/$stage.spef] {
    if {![file exists $file]} { flow::fail "$file is missing" }
}
file delete $out

flow::extras
flow::read_libs $corner
read_db $flow::dir/$stage.odb
set ::clock_tree_built 1
flow::constraints func
source $flow::platform/setRC.tcl
read_spef $flow::dir/$stage.spef

# Partitions' clock pins count with the tree inside them, as their views give it.
set channel [open $out w]
puts $channel "# $flow::level $stage, corner $corner, mode func, extracted parasitics"
close $channel
set clocks [get_clocks *]
if {![llength $clocks]} { flow::fail "no clocks" }
foreach clock $clocks {
    set name [get_name $clock]
    foreach {title command} [list latency {report_clock_latency} "setup skew" {report_clock_skew} "hold skew" {report_clock_skew -hold}] {
        set channel [open $out a]
        puts $channel "## $title $name"
        close $channel
        {*}$command -clock $clock -include_internal_latency -digits 1 >> $out
    }
}
set channel [open $out]
set text [read $channel]
close $channel
foreach clock $clocks {
    if {![regexp "Clock [get_name $clock]\n" $text]} { flow::fail "no report for clock [get_name $clock]" }
}
flow::log "wrote $out"
