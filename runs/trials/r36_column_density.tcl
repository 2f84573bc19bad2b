# Trial R36 (runs/exit_slew.rst), not kept and not sourced by make: the final top's place and
# route settings file in place of eco/final_flow.tcl, laid out from the scripts of 2254a10 with
# this file as the final top's FLOW_EXTRAS (the partitions keep eco/final_flow.tcl).
source [file dirname [info script]]/../../eco/final_flow.tcl

# The top's column north of the middle channel, round the registers' clock tap at (22, 235) um:
# in R34 the repair after the clock tree (remapping and sizing) took the cell area there from
# 55 to 75 % after placement to 92 to 100 % in 6 um windows between x 18 and 30 um and y 222 and
# 234 um, and 6 of the route's 15 failing rule items lay there (M2 and M3 end-of-line rules, V3
# cut spacing). Global placement holds that part of the column to half its area, so that the
# repair finds room.
if {$::env(FLOW_LEVEL) eq "bank_group" && [info commands ::top_global_placement] eq ""} {
    rename ::global_placement ::top_global_placement
    proc ::global_placement {args} {
        create_blockage -region {12.0 214.0 32.0 242.0} -max_density 50
        ::top_global_placement {*}$args
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage getMaxDensity] == 50} { odb::dbBlockage_destroy $blockage }
        }
    }
}
