# Trial R37 (runs/exit_slew.rst), not kept and not sourced by make: the final top's place and
# route settings file in place of eco/final_flow.tcl, laid out from the scripts of 2254a10 with
# this file as the final top's FLOW_EXTRAS (the partitions keep eco/final_flow.tcl).
source [file dirname [info script]]/../../eco/final_flow.tcl

# The column round the registers' clock tap at (22, 235) um: the repair after the clock tree
# fills it to 92 to 100 % of its area, and the route's end-of-line and cut spacing items gather
# there. The placement that follows that repair keeps one site free on each side of every cell
# there, so the cells spread into the column round it.
if {$::env(FLOW_LEVEL) eq "bank_group" && $::env(FLOW_STAGE) eq "6_cts" && [info commands ::top_detailed_placement] eq ""} {
    rename ::detailed_placement ::top_detailed_placement
    proc ::detailed_placement {args} {
        set padded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
            if {$x > 16.0 && $x < 32.0 && $y > 218.0 && $y < 238.0} { lappend padded [$inst getName] }
        }
        set_placement_padding -instances [get_cells $padded] -left 1 -right 1
        ::top_detailed_placement {*}$args
        set_placement_padding -instances [get_cells $padded] -left 0 -right 0
        flow::log "[llength $padded] cells round the registers' clock tap placed with one free site on each side"
    }
}
