# Picture of a placed or routed level, drawn from its DEF
set level $::env(FLOW_LEVEL)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set platform $::env(FLOW_PLATFORM)
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "5_dplace"}]
set name [dict get {5_dplace placed 8_route routed 9_eco routed} $stage]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "bank_group"} { foreach block {bank_pair parity_bank} { read_lef $build/views/$block.lef } }
read_def $build/$level/$stage.def

# Supply straps and tracks hidden, so cells and signal wires show
set options {}
foreach {control value} {"Nets/Power" false "Nets/Ground" false "Tracks/Pref" false "Tracks/Non Pref" false} {
    lappend options -display_option [list $control $value]
}
# A picture for the documents is drawn to a set width, in pixels, and may go elsewhere.
set out [expr {[info exists ::env(FLOW_PICTURE_OUT)] ? $::env(FLOW_PICTURE_OUT) : "$build/$level/$name.png"}]
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
    save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options $out
} else {
    save_image -resolution 0.1 {*}$options $out
}
