# Bridge netlist of the revision check (equiv_revisions.sh)
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "equiv_bridge.tcl: word '$word' is no key=value" }
    set opt($key) $value
}
foreach {key default} {boxes {} threads 4} {
    if {![info exists opt($key)]} { set opt($key) $default }
}

set_thread_count $opt(threads)
foreach lib $opt(libs) { read_liberty $lib }

# Every register stays by name and polarity, constant ones and those without a reset too,
# so that the checker can pair the two revisions' registers one to one.
set_register_policy -unreset keep
set_keep_registers
set_design_rules -same_polarity

set rtl_opts [list -top $opt(top) -include $opt(include)]
foreach box $opt(boxes) { lappend rtl_opts -blackbox $box }
read_rtl {*}$rtl_opts {*}$opt(rtl)

synthesize -provable -effort low -stages $opt(out)/stages
write_netlist $opt(out)/bridge.v
