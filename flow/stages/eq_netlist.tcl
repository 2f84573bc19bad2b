source [file dirname [info script]]/../lib/common.tcl

# The RTL ties scan_out low, so the chains' ends have no counterpart there and come off this
# copy of the netlist, as do the taps. The database itself is not changed.
flow::extras
flow::read_libs SS
set eq_stage 5_dplace
if {[info exists ::env(EQ_STAGE)]} { set eq_stage $::env(EQ_STAGE) }
read_db $flow::dir/$eq_stage.odb
set block [flow::block]
set gone 0
foreach bt [$block getBTerms] {
    if {[string match {scan_out*} [$bt getName]]} {
        $bt disconnect
        odb::dbBTerm_destroy $bt
        incr gone
    }
}
set phys {}
foreach lib [[ord::get_db] getLibs] {
    foreach m [$lib getMasters] {
        if {[string match TAPCELL* [$m getName]] || [string match FILLER* [$m getName]]} { lappend phys [$m getName] }
    }
}
write_verilog -remove_cells $phys $::env(EQ_OUT)
flow::log "netlist for the equivalence check: $gone scan_out ports taken off, wrote $::env(EQ_OUT)"
