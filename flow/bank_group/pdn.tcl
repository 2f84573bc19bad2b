floorplan::pdn_top
if {[dict exists [flow::block_plan] drop_nested_supply_vias] && [dict get [flow::block_plan] drop_nested_supply_vias]} {
    floorplan::drop_nested_vias
}
floorplan::edge_rail_blockages
