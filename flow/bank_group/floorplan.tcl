floorplan::place_blocks
floorplan::m6_bands
floorplan::m6_top_keepoff
floorplan::fence
