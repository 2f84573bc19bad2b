# Shared procs of the layout flow: settings, reading the design, saving stages, the plan.
# OpenROAD commands only; what only the P&R tool has lives in tools/ (FLOW_EXTRAS).
# tcllib's json; the P&R tool's auto_path is empty, so name the system's Tcl folders.
if {[catch {package require json}]} {
    foreach d {/usr/share/tcltk /usr/lib/tcltk /usr/share/tcltk/tcllib2.0} {
        if {[file isdirectory $d] && $d ni $::auto_path} { lappend ::auto_path $d }
    }
    package require json
}

namespace eval flow {
    variable level   $::env(FLOW_LEVEL)
    variable stage   [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : ""}]
    variable build   [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
    variable platform $::env(FLOW_PLATFORM)
    variable dir     $build/$level
    variable root    [file normalize [file dirname [info script]]/../..]
    variable partitions {bank_pair parity_bank}
    variable vts     {R L SL}
    variable t0      [clock seconds]
}

# --- settings ------------------------------------------------------------------------------

proc flow::plan {} {
    variable root
    variable plan_cache
    if {![info exists plan_cache]} {
        set f [open $root/flow/plan.json]
        set plan_cache [json::json2dict [read $f]]
        close $f
    }
    return $plan_cache
}
proc flow::block_plan {{level ""}} {
    if {$level eq ""} { set level $flow::level }
    dict get [flow::plan] blocks $level
}
proc flow::um {v} { expr {round($v * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc flow::to_um {v} { expr {double($v) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc flow::log {msg} { puts "flow($flow::level/$flow::stage): $msg" }
proc flow::fail {msg} { puts "FLOW-FAIL($flow::level/$flow::stage): $msg"; exit 1 }

# --- libraries -----------------------------------------------------------------------------

proc flow::lib_files {corner} {
    variable platform
    set d $platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs $d/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $d/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $d/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs {*}[glob $d/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_*.lib.gz]
        lappend libs $d/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs $d/fakeram_256x128.lib
    return $libs
}

proc flow::read_lefs {} {
    variable platform
    variable level
    variable build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $flow::vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    if {$level eq "bank_group"} {
        foreach p $flow::partitions { read_lef $build/views/$p.lef }
    }
}

proc flow::read_libs {{corner SS}} {
    variable level
    variable build
    foreach lib [flow::lib_files $corner] { read_liberty $lib }
    if {$level eq "bank_group"} {
        foreach p $flow::partitions { read_liberty $build/views/${p}_${corner}.lib }
    }
}

# Cells the layout steps may not use (the same list as synthesis, tools/tools.mk's DONT_USE).
proc flow::dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]
}

# --- design --------------------------------------------------------------------------------

# Liberty first, then the database (or the netlist), then the constraints and wire values.
proc flow::load {from {mode flow}} {
    variable level
    variable dir
    flow::extras
    flow::read_libs SS
    if {$from eq "synth"} {
        flow::read_lefs
        read_verilog $dir/synth.v
        link_design $level
    } else {
        read_db $dir/$from.odb
    }
    flow::constraints $mode
    source $flow::platform/setRC.tcl
    flow::dont_use
}

proc flow::constraints {mode} {
    variable root
    variable level
    set ::SDC_MODE $mode
    set ::env(SDC_MODE) $mode
    read_sdc $root/constraints/$level.sdc
}

# Commands that only the P&R tool has, kept in tools/ (see tools/README.rst).
proc flow::extras {} {
    if {[info exists ::env(FLOW_EXTRAS)] && [file exists $::env(FLOW_EXTRAS)]} { source $::env(FLOW_EXTRAS) }
}

# Each stage ends with a database, a DEF (OpenROAD can't read the P&R tool's .odb) and a netlist.
proc flow::save {stage} {
    variable dir
    file mkdir $dir
    write_def $dir/$stage.def
    write_verilog $dir/$stage.v
    # The .odb last: make follows it, so a stage that stopped half way reruns.
    write_db $dir/$stage.odb
    flow::log "saved $dir/$stage.{odb,def,v} after [expr {[clock seconds] - $flow::t0}] s"
}

proc flow::block {} { ord::get_db_block }

# Macros, by query: instances whose master is a block.
proc flow::macros {} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc flow::sort_by_name {insts} {
    set named {}
    foreach inst $insts { lappend named [list [$inst getName] $inst] }
    lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }
}

# Level hook: flow/LEVEL/NAME.tcl, if the level has one.
proc flow::hook {name {required 0}} {
    variable root
    variable level
    set f $root/flow/$level/$name.tcl
    if {[file exists $f]} {
        flow::log "hook $f"
        uplevel #0 [list source $f]
    } elseif {$required} {
        flow::fail "flow/$level/$name.tcl is missing"
    }
}

# Routing layers of the level (flow/plan.json): M1 carries the cells' pins, signals start at M2.
proc flow::routing_layers {} {
    lassign [dict get [flow::block_plan] route_layers] lo hi
    set_routing_layers -signal M2-$hi -clock M2-$hi
}
