# Flat timing of bank_group with every partition copy in place, one mode and corner a session
source [file dirname [info script]]/lib/common.tcl
source [file dirname [info script]]/lib/report.tcl

namespace eval flat {
    variable mode        $::env(FLAT_MODE)
    variable corner      $::env(FLAT_CORNER)
    variable out         $::env(FLAT_OUT)
    variable tag         ${mode}_$corner
    variable development [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
    variable note        [expr {$development ? " \[top without parasitics: not a sign-off figure\]" : ""}]
    variable copies      {u_pair0 bank_pair u_pair1 bank_pair u_pair2 bank_pair u_pair3 bank_pair u_parity parity_bank}
}
set flow::stage flat_$flat::tag
file mkdir $flat::out

proc flat::summary {line} {
    variable out
    variable tag
    set channel [open $out/$tag.summary w]
    puts $channel "$flat::mode $flat::corner $line$flat::note"
    close $channel
}

proc flat::fail {kind message} {
    puts "FLAT-FAIL($flat::tag) $kind: $message"
    flat::summary "FAIL $kind: $message"
    exit 1
}

proc flat::input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { flat::fail input "$name is not set" }
    set file $::env($name)
    if {![file isfile $file] || [file size $file] == 0} { flat::fail input "$file ($name) is missing or empty" }
    return $file
}

# A SPEF cut short still reads without an error, so its design name and closing *END are
# checked before it is read.
proc flat::spef_check {file design} {
    set channel [open $file]
    set head [read $channel 4096]
    seek $channel -256 end
    set tail [string trim [read $channel]]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
        flat::fail spef "$file describes '[expr {[info exists found] ? $found : "nothing"}]', not $design"
    }
    if {[lindex [split $tail \n] end] ne "*END"} { flat::fail spef "$file does not end with *END (cut short?)" }
}

if {$flat::corner ni {SS FF}} { flat::fail input "corner '$flat::corner' is neither SS nor FF" }
if {$flat::mode ni {func shift capture}} { flat::fail input "mode '$flat::mode' is none of func, shift, capture" }

# Inputs
set top_netlist [flat::input FLAT_TOP_V]
set pair_netlist [flat::input FLAT_PAIR_V]
set parity_netlist [flat::input FLAT_PARITY_V]
set spef(bank_pair) [flat::input FLAT_PAIR_SPEF]
set spef(parity_bank) [flat::input FLAT_PARITY_SPEF]
flat::spef_check $spef(bank_pair) bank_pair
flat::spef_check $spef(parity_bank) parity_bank
if {!$flat::development} {
    set spef(bank_group) [flat::input FLAT_TOP_SPEF]
    flat::spef_check $spef(bank_group) bank_group
}

# Libraries of the corner
# One corner per session: with SS and FF loaded together the fast corner can get slow delays.
foreach lib [flow::lib_files $flat::corner] { read_liberty $lib }

# Netlists
read_verilog $pair_netlist
read_verilog $parity_netlist
read_verilog $top_netlist
link_design -hier bank_group
foreach {inst module} $flat::copies {
    set cell [get_cells -quiet $inst]
    if {![llength $cell] || [get_property $cell ref_name] ne $module || ![llength [get_cells -quiet $inst/*]]} {
        flat::fail link "$inst is not a linked $module"
    }
}

# Parasitics
# The router writes one SPEF a level from its single set of RC rules, so every corner reads
# the same files and only the cells change. A SPEF that does not fit its netlist only warns
# (a net without such a pin, say), so any warning of the reader stops the run.
proc flat::read_parasitics {file args} {
    if {[catch {with_output_to_variable text [list read_spef {*}$args $file]} message]} {
        flat::fail spef "$file [join $args]: $message"
    }
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
    if {[llength $warnings]} {
        flat::fail spef "$file [join $args]: [llength $warnings] warnings, first [lindex $warnings 0]"
    }
}

foreach {inst module} $flat::copies { flat::read_parasitics $spef($module) -path $inst }
if {!$flat::development} { flat::read_parasitics $spef(bank_group) }

# Constraints
# The port budgets count from the tree's mean arrival, so the parasitics must be in first.
set ::clock_tree_built 1
if {[catch {flow::constraints $flat::mode} message]} { flat::fail constraints $message }
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { flat::fail constraints "clock [get_name $clock] is not propagated" }
}

# Annotation coverage
# Drivers without parasitics are allowed only where no wire is timed: outputs left open
# (the adders' unused carries), tie cells and the clock ports. Without the top's SPEF the
# top's own drivers, and the partition drivers whose nets leave through a port, go too.
proc flat::partition_of {name} {
    foreach {inst module} $flat::copies {
        if {[string match $inst/* $name]} { return $inst }
    }
    return ""
}

proc flat::excused {name partial} {
    variable development
    set inst [flat::partition_of $name]
    if {$development && $inst eq ""} { return top }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} { flat::fail annotation "no pin or port '$name' in the design" }
        if {[get_name $port] in {clk ring_clk}} { return clock }
        return ""
    }
    set net [get_nets -quiet -of_objects $pin]
    set connected [expr {[llength $net] ? [sta::net_connected_pins_sorted $net] : {}}]
    if {$partial} {
        if {!$development} { return "" }
        foreach other $connected {
            if {![string match $inst/* [get_full_name $other]]} { return boundary }
        }
        return ""
    }
    if {[llength $connected] <= 1} { return open }
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { return tie }
    return ""
}

set annotation_file $flat::out/$flat::tag.annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set excused [dict create]
set offenders {}
set section ""
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        set expected($section) $count
        set listed($section) 0
        continue
    }
    if {$section eq "" || $line eq "" || [llength [split $line]] != 1} { flat::fail annotation "unparsed line '$line' in $annotation_file" }
    incr listed($section)
    set reason [flat::excused $line [expr {$section ne "unannotated"}]]
    if {$reason eq ""} { lappend offenders "$section $line" } else { dict incr excused $reason }
}
foreach section {unannotated {partially unannotated}} {
    if {![info exists expected($section)]} { flat::fail annotation "no count of $section drivers in $annotation_file" }
    if {$expected($section) != $listed($section)} {
        flat::fail annotation "$annotation_file lists $listed($section) $section drivers of $expected($section)"
    }
}
if {[llength $offenders]} {
    flat::fail annotation "[llength $offenders] drivers without full parasitics, first [lrange $offenders 0 4] (see $annotation_file)"
}

# Timing
proc flat::worst_paths {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set rows [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]
    lrange [lsort -real -index 0 $rows] 0 4
}

set figures [dict create]
foreach {side name} {max setup min hold} {
    dict set figures ${name}_wns [report::slack_ps $side]
    dict set figures ${name}_tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    dict set figures ${name}_failing [sta::endpoint_violation_count $side]
}
if {$flat::corner eq "SS"} {
    lassign {max setup hold} checked_side checked other
} else {
    lassign {min hold setup} checked_side checked other
}

# Report
set report $flat::out/$flat::tag.rpt
set channel [open $report w]
puts $channel "# bank_group flat, mode $flat::mode, corner $flat::corner: $checked checked, $other for information$flat::note"
puts $channel "# netlists $top_netlist, $pair_netlist, $parity_netlist"
puts $channel "# parasitics [join [lmap module {bank_group bank_pair parity_bank} { expr {[info exists spef($module)] ? $spef($module) : "none ($module)"} }] ", "]"
puts $channel "# drivers without parasitics, excused: [expr {[dict size $excused] ? $excused : "none"}]"
foreach name {setup hold} {
    puts $channel [format "%-6s worst %9.1f ps  TNS %10.1f ps  failing endpoints %d" $name \
        [dict get $figures ${name}_wns] [dict get $figures ${name}_tns] [dict get $figures ${name}_failing]]
}
set worst [flat::worst_paths $checked_side]
if {![llength $worst]} { flat::fail $checked "no constrained $checked path" }
puts $channel "\n# five worst $checked paths (slack ps, startpoint, endpoint)"
foreach row $worst {
    lassign $row slack start end
    puts $channel [format "%9.1f  %s  ->  %s" $slack $start $end]
}
puts $channel ""
close $channel
report_checks -path_delay $checked_side -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

set line [format "%s: worst %+.1f ps, TNS %.1f ps, %d failing; %s %+.1f ps (not checked at %s)" $checked \
    [dict get $figures ${checked}_wns] [dict get $figures ${checked}_tns] [dict get $figures ${checked}_failing] \
    $other [dict get $figures ${other}_wns] $flat::corner]
if {[dict get $figures ${checked}_wns] < 0 || [dict get $figures ${checked}_failing] > 0} {
    flat::fail $checked "negative slack. $line"
}
flat::summary "PASS $line"
puts "FLAT-PASS($flat::tag) $line$flat::note"
