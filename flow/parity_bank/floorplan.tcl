floorplan::place_macros
floorplan::m6_bands
