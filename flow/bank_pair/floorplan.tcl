floorplan::place_macros
floorplan::m6_bands
floorplan::channel_blockages
