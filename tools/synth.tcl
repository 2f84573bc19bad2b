# gatesyn script: one level of bank_group at the slow corner (SS, 0.63 V, 100 C).
#   gatesyn tools/synth.tcl key=value ...
# keys: top      the level's module (bank_group, bank_pair, parity_bank)
#       rtl      the RTL files, package first (a Tcl list)
#       sdc      the level's SDC (read in the flow's mode)
#       out      folder for synth.v, stages/, reports
#       libs     Liberty files of the cells, slow corner (a Tcl list)
#       macros   Liberty files of the macros, read last (a Tcl list)
#       boxes    modules kept as black boxes, for the top without views (a Tcl list)
#       lefs     technology and cell LEF, for the wire estimate (a Tcl list)
#       dont_use patterns of cells not to use (a Tcl list)
#       threads  thread count (fixed, so runs are alike)
#       leak_price  price of the leakiest Vt twin (steers the SLVT share)
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: word '$word' is no key=value" }
    set opt($key) $value
}
foreach key {top rtl sdc out libs} {
    if {![info exists opt($key)]} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {macros {} boxes {} lefs {} dont_use {} threads 8 leak_price 0.04 mode flow} {
    if {![info exists opt($key)]} { set opt($key) $default }
}
file mkdir $opt(out)

set_thread_count $opt(threads)
# Libraries: the cells first (they set the units, ps and fF), the macros last.
foreach lib $opt(libs) { read_liberty $lib }
foreach lib $opt(macros) { read_liberty $lib }
foreach lef $opt(lefs) { read_lef $lef }
if {[llength $opt(dont_use)]} { set_dont_use -quiet $opt(dont_use) }

# Registers pair by name with the RTL (signoff's rtl check and eqcheck), each stores the
# RTL's value (ASAP7's scan flop has QN only; the swap keeps polarity), constant and equal
# registers stay (chip.md).
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_opts [list -top $opt(top)]
foreach box $opt(boxes) { lappend rtl_opts -blackbox $box }
read_rtl {*}$rtl_opts {*}$opt(rtl)

# Layout estimate: a price on the leakiest Vt keeps SLVT to the critical paths.
set_layout_estimate -figures [list leak_price $opt(leak_price)]

# Constraints in the layout flow's mode (func timing, scan_en free).
set ::SDC_MODE $opt(mode)
read_sdc -read_dir /opt/signoff $opt(sdc)

# Instantiated clock gates (module clock_gate, ICGx1) stay, also always-enabled ones.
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
