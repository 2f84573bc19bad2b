# Picture of a placed level: OpenROAD reads the DEF (it can't read the P&R tool's .odb) and draws it.
set level $::env(FLOW_LEVEL)
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set p $::env(FLOW_PLATFORM)
read_lef $p/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $p/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $p/lef/fakeram_256x128.lef
if {$level eq "bank_group"} { foreach b {bank_pair parity_bank} { read_lef $build/views/$b.lef } }
read_def $build/$level/5_dplace.def
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "placed"}]
# Cells and macros in front: the supply straps and obstructions would cover them.
set opts {}
foreach {control value} {"Nets/Power" false "Nets/Ground" false "Tracks/Pref" false "Tracks/Non Pref" false} { lappend opts -display_option [list $control $value] }
save_image -resolution 0.1 {*}$opts $build/$level/$stage.png
