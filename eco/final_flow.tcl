# Flow settings of the final revision, on top of the base revision's
source [file dirname [info script]]/../tools/pnr_extras.tcl

# The parity partition's scrub repair feeds the write entry to the data pins of all four
# macros. With the base's placement, the cells at the mouth of the strip east of way 1 (below
# the macro, beside the east pins) nearly doubled (1,061 against 573 in the base), global
# route left 16 edges short of tracks there and the route kept 9 shorts on M6. A lower
# density everywhere made it worse (68 edges short), so only the mouth is held to the cell
# density that the base had there, about a third.
if {$::env(FLOW_LEVEL) eq "parity_bank" && [info commands ::base_global_placement] eq ""} {
    rename ::global_placement ::base_global_placement
    proc ::global_placement {args} {
        create_blockage -region {62.0 150.0 80.352 168.72} -max_density 35
        ::base_global_placement {*}$args

        # Taps under it would fail the placement check, and only global placement reads it.
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage getMaxDensity] == 35} { odb::dbBlockage_destroy $blockage }
        }
    }
}
