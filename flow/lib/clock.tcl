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

# At the top, the tree crosses hundreds of microns of channel between hard partitions: its
# buffers stand closer, and its nets get no wider rule in the crowded channels.
proc clock::build {} {
    set settings [dict get [flow::plan] clock]
    set extra {}
    if {[dict exists [flow::block_plan] clock_options]} {
        dict for {name value} [dict get [flow::block_plan] clock_options] {
            lappend extra -$name $value
        }
    }
    clock_tree_synthesis -root_buf [dict get $settings root] -buf_list [dict get $settings buffers] \
        -max_skew [dict get $settings max_skew] {*}$extra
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
