source [file dirname [info script]]/../lib/common.tcl

set stage $::env(GATE_STAGE)
flow::extras
flow::read_libs SS
read_db $flow::dir/$stage.odb
source $flow::platform/setRC.tcl
set faults {}

# Constraints, one mode a session
set mode $::env(GATE_MODE)
set ::SDC_MODE $mode
set ::env(SDC_MODE) $mode
# Planted faults for the gates' own test
set sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : "$flow::root/constraints/$flow::level.sdc"}]
with_output_to_variable said { read_sdc $sdc }
foreach line [split $said "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA} $line] || [regexp -nocase {not found|matches nothing} $line]} {
        lappend faults "sdc/$mode: $line"
    }
}
with_output_to_variable open { check_setup -verbose -unconstrained_endpoints }
set n 0
foreach line [split $open "\n"] { if {[regexp {^\s+\S+} $line]} { incr n } }
if {$n} { lappend faults "constrained/$mode: $n unconstrained endpoints, e.g. [lrange [split [string trim $open] "\n"] 0 3]" }

set break [expr {[info exists ::env(GATE_BREAK)] ? $::env(GATE_BREAK) : ""}]
if {$break eq "macro"} {
    set m [lindex [flow::sort_by_name [flow::macros]] 0]
    $m setPlacementStatus PLACED
    $m setOrient R90
}
if {$break eq "supply"} {
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set it [$inst findITerm VDD]
        if {$it ne "NULL" && $it ne ""} { $it disconnect; break }
    }
}

# Macros
set p [flow::block_plan]
set die [[flow::block] getDieArea]
set boxes {}
foreach inst [flow::macros] {
    set bb [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro/$name: status [$inst getPlacementStatus]" }
    if {[$bb xMin] < [$die xMin] || [$bb yMin] < [$die yMin] || [$bb xMax] > [$die xMax] || [$bb yMax] > [$die yMax]} {
        lappend faults "macro/$name: outside the die"
    }
    if {$flow::level ne "bank_group" && [$inst getOrient] ni {R0 MY}} { lappend faults "macro/$name: orientation [$inst getOrient]" }
    foreach other $boxes {
        lassign $other oname ob
        if {[$bb xMin] < [$ob xMax] && [$ob xMin] < [$bb xMax] && [$bb yMin] < [$ob yMax] && [$ob yMin] < [$bb yMax]} {
            lappend faults "macro/$name: overlaps $oname"
        }
    }
    lappend boxes [list $name $bb]
}
if {[dict exists $p macro_count] && [llength $boxes] != [dict get $p macro_count]} {
    lappend faults "macro: [llength $boxes] found, [dict get $p macro_count] planned"
}

# Supplies
set open_pins 0
foreach inst [[flow::block] getInsts] {
    foreach it [$inst getITerms] {
        set t [[$it getMTerm] getSigType]
        if {$t ni {POWER GROUND}} continue
        set net [$it getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $t} {
            incr open_pins
            if {$open_pins <= 5} { lappend faults "supply/[$inst getName]/[[$it getMTerm] getName]: not on a $t net" }
        }
    }
}
if {$open_pins > 5} { lappend faults "supply: $open_pins supply pins open in all" }
# Cells are not on their rows before detailed placement, so only the grid and the macros are
# judged there.
set grid_opts [expr {$stage in {5_dplace} ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_opts} err]} { lappend faults "grid/$net: $err" }
}

set f [open $flow::dir/gates_${stage}_$mode.txt w]
foreach x $faults { puts $f $x }
close $f
if {[llength $faults]} {
    foreach x $faults { puts "GATE-FAIL $x" }
    flow::fail "[llength $faults] gate faults in $stage in mode $mode (see $flow::dir/gates_${stage}_$mode.txt)"
}
flow::log "gates of $stage in mode $mode: clean"
