# laypnr's own settings. The flow also runs in stock OpenROAD with FLOW_EXTRAS="".
if {[info commands set_effort] ne ""} {
    # The default effort: the figures in doc/flow_notes.rst were made with it.
    set_effort normal
}
if {[info commands set_opt_config] ne "" && ![catch {set_opt_config -close_reachable 1}]} {
    # Close the ends that can meet, also where others can't (laypnr's RSZ-9945).
}
