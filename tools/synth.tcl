# Arguments
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: word '$word' is no key=value" }
    set opt($key) $value
}
foreach key {top rtl sdc out libs} {
    if {![info exists opt($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {extra_sdc {} macros {} boxes {} lefs {} dont_use {} threads 8 leak_price 0.04 mode flow} {
    if {![info exists opt($key)]} { set opt($key) $default }
}
file mkdir $opt(out)

set_thread_count $opt(threads)
# The cells are read first, so that they set the units.
foreach lib $opt(libs) { read_liberty $lib }
foreach lib $opt(macros) { read_liberty $lib }
foreach lef $opt(lefs) { read_lef $lef }
if {[llength $opt(dont_use)]} { set_dont_use -quiet $opt(dont_use) }

# Registers are kept by name and polarity, also constant and equal ones, because sign-off's
# rtl check and eqcheck pair them with the RTL's and the scan flop has QN only.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_opts [list -top $opt(top)]
foreach box $opt(boxes) { lappend rtl_opts -blackbox $box }
read_rtl {*}$rtl_opts {*}$opt(rtl)

# A price on the leakiest Vt keeps SLVT to the critical paths.
set_layout_estimate -figures [list leak_price $opt(leak_price)]

# Constraints in the layout flow's mode
set ::SDC_MODE $opt(mode)
read_sdc -read_dir /opt/signoff $opt(sdc)
# Constraints for synthesis alone, on top of the level's (extra_sdc=, empty for the base revision)
foreach file $opt(extra_sdc) { read_sdc -read_dir /opt/signoff $file }

# Instantiated clock gates stay, also always-enabled ones.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates kept"

synthesize -stages $opt(out)/stages
report_results
report_results > $opt(out)/synth_results.txt
report_cell_usage > $opt(out)/synth_cells.txt
report_checks -path_count 20 > $opt(out)/synth_paths.txt
report_estimate > $opt(out)/synth_estimate.txt
write_netlist $opt(out)/synth.v
