floorplan::pdn_top
floorplan::edge_rail_blockages
