namespace eval clock {}

# Each SRAM clock pin is taken off the clock net and given a buffer of its own beside the pin.
# The tree builder then balances the buffer's input with the register clock pins, where it
# would otherwise put the SRAMs on a macro tree of their own, clocked well before the
# registers. Hanging the pins on a finished tree gave no better place: most register leaves
# are behind clock gates, and the nearest free leaf was up to 100 um away.
proc clock::buffer_macros {} {
    if {![dict exists [flow::block_plan] macro_master]} return
    set master [dict get [flow::block_plan] macro_master]
    set buffer_cell [dict get [flow::plan] clock sram_buffer]
    set count 0
    foreach inst [flow::macros] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [[$inst findITerm clk] getBBox]
        set x [flow::to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [flow::to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/clk] \
            -location [list $x $y] -buffer_name clkbuf_sram -net_name clknet_sram
        incr count
    }
    detailed_placement
    flow::log "$count SRAM clock pins behind their own buffers"
}

proc clock::driver {net} {
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { return [$it getInst] }
    }
    return ""
}

# At the top, the tree's buffers stand closer, and its nets get no wider rule in the crowded
# column and channels.
proc clock::build {} {
    variable tree_nets
    set settings [dict get [flow::plan] clock]
    set extra {}
    if {[dict exists [flow::block_plan] clock_options]} {
        dict for {name value} [dict get [flow::block_plan] clock_options] {
            lappend extra -$name $value
        }
    }
    set options [list -root_buf [dict get $settings root] -buf_list [dict get $settings buffers] \
        -max_skew [dict get $settings max_skew] {*}$extra]
    if {![info exists tree_nets]} {
        clock_tree_synthesis {*}$options
        return
    }

    # Below a planned trunk, the trees behind the clock gates are built first. The tree above
    # them then counts their delay and balances the gates against the plain registers.
    clock_tree_synthesis {*}$options -clk_nets [get_nets [lrange $tree_nets 1 end]]
    clock_tree_synthesis {*}$options -clk_nets [get_nets [lindex $tree_nets 0]]
}

# A planned trunk for the top, whose clock pin lies far from most of its sinks. Each partition
# clock pin gets a chain of buffers at the given points, and the registers get one that ends
# above their own tree. The tree builder then builds only below that chain, so its balancing
# against the partitions' views cannot add delay to the trunk.
proc clock::trunk {} {
    variable tree_nets
    if {![dict exists [flow::block_plan] clock_trunk]} return
    set trunk [dict get [flow::block_plan] clock_trunk]
    set cell [dict get $trunk cell]
    set block [flow::block]

    # Register sinks
    set registers {}
    foreach iterm [[[$block findBTerm [dict get $trunk port]] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend registers $iterm
    }

    # Chains, each built from its far end back
    set heads {}
    set added {}
    dict for {name points} [dict get $trunk pins] {
        set cells [clock::chain $name $cell [list [$block findITerm $name/clk]] $points]
        lappend heads [[lindex $cells end] findITerm A]
        lappend added {*}$cells
    }
    set cells [clock::chain registers $cell $registers [dict get $trunk registers]]
    lappend heads [[lindex $cells end] findITerm A]
    lappend added {*}$cells
    set tree_net [[[lindex $cells 0] findITerm Y] getNet]

    # Root under the pin
    lappend added {*}[clock::chain root [dict get $trunk root_cell] $heads [list [dict get $trunk root]]]
    set_dont_touch [get_cells [lmap inst $added { $inst getName }]]

    set tree_nets [clock::gated_nets $tree_net]
    foreach port [dict get $trunk other_clocks] { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
    flow::log "clock trunk of [llength $added] buffers, registers below [$tree_net getName]"
}

# The net and the nets behind its clock gates
proc clock::gated_nets {net} {
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets {*}[clock::gated_nets [$out getNet]] }
        }
    }
    return $nets
}

# Buffers at the points, the last one driving the loads; returned from the loads back
proc clock::chain {name cell loads points} {
    set cells {}
    set index [llength $points]
    foreach point [lreverse $points] {
        set pins [get_pins [lmap it $loads { string cat [[$it getInst] getName] / [[$it getMTerm] getName] }]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $point \
            -buffer_name clktrunk_${name}_$index -net_name clktrunk_${name}_$index
        set inst [clock::driver [[lindex $loads 0] getNet]]
        lappend cells $inst
        set loads [list [$inst findITerm A]]
        incr index -1
    }
    return $cells
}

# Each partition clock pin of the trunk is delayed until the partition's own tree, as its SS
# view gives it, ends with the mean register of the top. A pin that comes later stays as it is.
proc clock::balance_partitions {} {
    if {![dict exists [flow::block_plan] clock_trunk]} return
    set trunk [dict get [flow::block_plan] clock_trunk]
    set clock [dict get $trunk port]
    set cell [dict get $trunk delay_cell]
    estimate_parasitics -placement

    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} { lappend arrivals [clock::arrival $clock $pin] }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    flow::log [format "mean register clock arrival %.1f ps" $mean]

    # Cells are added while the pin stays early by more than half a cell's delay.
    dict for {name points} [dict get $trunk pins] {
        set pin [get_pins $name/clk]
        set inside [clock::view_delay [get_name [[$pin instance] cell]] [clock::slew $pin]]
        set arrival [clock::arrival $clock $pin]
        set step 20.0
        set count 0
        while {$arrival + $inside + $step / 2 < $mean && $count < 16} {
            incr count
            insert_buffer -buffer_cell $cell -load_pins $pin -location [lindex $points end] \
                -buffer_name clktrunk_${name}_delay$count -net_name clktrunk_${name}_delay$count
            set_dont_touch [get_cells [[clock::driver [[[flow::block] findITerm $name/clk] getNet]] getName]]
            estimate_parasitics -placement
            set step [expr {[clock::arrival $clock $pin] - $arrival}]
            set arrival [expr {$arrival + $step}]
        }
        flow::log [format "%s/clk at %.1f ps behind %d delay cells, %.1f ps inside" $name $arrival $count $inside]
    }
}

# Late rising arrival at SS, in ps
proc clock::arrival {clock pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    regexp [format {\(%s \^\) r [0-9.-]+:([0-9.-]+)} $clock] $text all late
    return $late
}

proc clock::slew {pin} {
    with_output_to_variable text { report_slews $pin }
    regexp {\^ [0-9.]+:([0-9.]+)} $text all late
    return $late
}

# max_clock_tree_path of the block's clock pin in its SS view, at the given slew
proc clock::view_delay {block slew} {
    set channel [open $flow::build/views/${block}_SS.lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set section [string range $text $start [string first "pin(" $text $start+5]]
    set at [string first max_clock_tree_path $section]
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $section $at end] all template values
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
    regexp $pattern $text all index
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    lassign [lrange $slews $i-1 $i] s0 s1
    lassign [lrange $delays $i-1 $i] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# Registers that launch onto the level's tightest output ports skip their leaf buffer and
# take the clock from the net above it, about one buffer earlier than the other registers.
# Those ports are budgeted from the mean clock arrival, and OCV on the tree otherwise leaves
# them short.
proc clock::advance_launch {} {
    set patterns [dict get [flow::block_plan] early_ports]
    if {![llength $patterns]} return
    set count 0
    foreach bterm [[flow::block] getBTerms] {
        if {![floorplan::matches [$bterm getName] $patterns]} continue
        set inst [clock::driver [$bterm getNet]]
        while {$inst ne "" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set inst [clock::driver [[$inst findITerm A] getNet]]
        }
        if {$inst eq "" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        set leaf [clock::driver [$pin getNet]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        $pin disconnect
        $pin connect [[$leaf findITerm A] getNet]
        incr count
    }
    flow::log "$count launch registers of [join $patterns {, }] clocked one buffer early"
}
