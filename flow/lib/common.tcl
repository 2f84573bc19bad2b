# The place and route tool has an empty auto_path, so tcllib's json is looked for in the
# system's Tcl folders.
if {[catch {package require json}]} {
    foreach folder {/usr/share/tcltk /usr/lib/tcltk /usr/share/tcltk/tcllib2.0} {
        if {[file isdirectory $folder] && $folder ni $::auto_path} { lappend ::auto_path $folder }
    }
    package require json
}

namespace eval flow {
    variable level      $::env(FLOW_LEVEL)
    variable stage      [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : ""}]
    variable build      [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
    variable platform   $::env(FLOW_PLATFORM)
    variable dir        $build/$level
    variable root       [file normalize [file dirname [info script]]/../..]
    variable partitions {bank_pair parity_bank}
    variable thresholds {R L SL}
    variable start_time [clock seconds]
    variable corners    SS
}

# Settings

proc flow::plan {} {
    variable root
    variable plan_cache
    if {![info exists plan_cache]} {
        set channel [open $root/flow/plan.json]
        set plan_cache [json::json2dict [read $channel]]
        close $channel
    }
    return $plan_cache
}

proc flow::block_plan {{level ""}} {
    if {$level eq ""} { set level $flow::level }
    dict get [flow::plan] blocks $level
}

# A block's own setting, else the common one
proc flow::setting {name} {
    if {[dict exists [flow::block_plan] $name]} { return [dict get [flow::block_plan] $name] }
    dict get [flow::plan] $name
}

proc flow::um {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc flow::to_um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc flow::log {message} { puts "flow($flow::level/$flow::stage): $message" }
proc flow::fail {message} { puts "FLOW-FAIL($flow::level/$flow::stage): $message"; exit 1 }

# Libraries

# The platform's own release of each library; FF RVT also has a later SIMPLE file, which
# would take the delays of the cells that both hold.
proc flow::lib_files {corner} {
    variable platform
    set folder $platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs $folder/fakeram_256x128.lib
    return $libs
}

proc flow::read_lefs {} {
    variable platform
    variable level
    variable build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $flow::thresholds { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    if {$level eq "bank_group"} {
        foreach partition $flow::partitions { read_lef $build/views/$partition.lef }
    }
}

proc flow::corner_files {corner} {
    variable level
    variable build
    set files [flow::lib_files $corner]
    if {$level eq "bank_group"} {
        foreach partition $flow::partitions { lappend files $build/views/${partition}_${corner}.lib }
    }
    return $files
}

proc flow::read_libs {{corner SS} {scene ""}} {
    foreach lib [flow::corner_files $corner] {
        if {$scene eq ""} { read_liberty $lib } else { read_liberty -corner $scene $lib }
    }
}

# Same list as synthesis
proc flow::dont_use {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}]
}

# Design

# SS is read first, so that it sets the units.
proc flow::load {from {mode flow} {corners SS}} {
    variable level
    variable dir
    set flow::corners $corners
    flow::extras
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners { flow::read_libs $corner $corner }
    } else {
        flow::read_libs $corners
    }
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
    if {[llength $flow::corners] > 1} {
        read_sdc -mode $mode $root/constraints/$level.sdc
    } else {
        read_sdc $root/constraints/$level.sdc
    }
}

# Hold repair must see the test modes too: their inputs may change right at the clock, where
# the functional mode allows 20 ps. The scenes are added after the last read of the flow's
# own SDC, because every read takes the mean clock arrival over all scenes there are.
proc flow::test_scenes {} {
    variable test_modes_read
    foreach mode [flow::setting hold_modes] {
        flow::constraints $mode
        if {[info exists test_modes_read]} continue
        foreach corner $flow::corners {
            define_scene ${corner}_$mode -mode $mode -liberty [flow::corner_files $corner]
        }
    }
    set test_modes_read 1
    set ::SDC_MODE flow
    set ::env(SDC_MODE) flow
}

# Commands of the place and route tool's own, kept in tools/
proc flow::extras {} {
    if {[info exists ::env(FLOW_EXTRAS)] && [file exists $::env(FLOW_EXTRAS)]} { source $::env(FLOW_EXTRAS) }
}

# The .odb is written last, because make follows it: a stage that stopped half way reruns.
proc flow::save {stage} {
    variable dir
    file mkdir $dir
    write_def $dir/$stage.def
    write_verilog $dir/$stage.v
    write_db $dir/$stage.odb
    flow::log "saved $dir/$stage.{odb,def,v} after [expr {[clock seconds] - $flow::start_time}] s"
}

proc flow::block {} { ord::get_db_block }

# A level whose route still has markers is extracted despite its shorts and opens, where the
# tool can, so that its timing is reported; sign-off judges the layout itself.
# The top keeps each straight wire as one resistor (extract_max_res), as sign-off's extraction
# does. Split at the default 50 ohm, the top's long wires read 6 ps faster on its worst path.
proc flow::extraction_options {} {
    flow::check_cut_resistance
    set options {}
    if {[flow::setting extract_with_faults] && [info exists ::flow::extraction_with_faults]} {
        set options $::flow::extraction_with_faults
    }
    if {[dict exists [flow::block_plan] extract_max_res]} {
        lappend options -max_res [dict get [flow::block_plan] extract_max_res]
    }
    return $options
}

# The cut resistances come from the platform's set_layer_rc, which counts in the Liberty's
# kilohm. Sourced before any Liberty is read, the same lines give a thousandth of the
# resistance and the top's setup reads 22 ps better, so extraction stops there.
proc flow::check_cut_resistance {} {
    foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
        set ohms [[[ord::get_db_tech] findLayer $name] getResistance]
        if {$ohms < 1.0} { flow::fail "cut layer $name has $ohms ohm a cut: Liberty must be read before the platform's RC settings" }
    }
}

# Instances whose master is a block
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

# Level hook flow/LEVEL/NAME.tcl
proc flow::hook {name {required 0}} {
    variable root
    variable level
    set file $root/flow/$level/$name.tcl
    if {[file exists $file]} {
        flow::log "hook $file"
        uplevel #0 [list source $file]
    } elseif {$required} {
        flow::fail "flow/$level/$name.tcl is missing"
    }
}

# M1 holds the cells' pins, so signals start at M2.
# At the top, clock wires keep off M2 and M3, where the crowded column and channels would send
# them round and add skew.
proc flow::routing_layers {} {
    lassign [dict get [flow::block_plan] route_layers] bottom top
    set clock_layers [list M2 $top]
    if {[dict exists [flow::block_plan] clock_layers]} { set clock_layers [dict get [flow::block_plan] clock_layers] }
    set_routing_layers -signal M2-$top -clock [join $clock_layers -]
}
