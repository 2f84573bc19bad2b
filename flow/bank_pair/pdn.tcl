floorplan::pdn_partition
floorplan::edge_rail_blockages
