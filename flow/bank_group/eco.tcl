# Threshold swaps on the paths that the routed repair left short. The three Vt flavours of a
# cell share one footprint and pin layout, so no wire changes. On F38 the repair's last rounds
# were undone for router markers and seven endpoints stayed short (-16.6 ps at
# u_commands.pair_row[40], -10.2 ps at u_pair1/rst_n). A trial of this step on F38's routed
# database swapped 35 cells and read +13.5 ps, hold unchanged at +4.8 ps.
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules {*}[flow::extraction_options]
write_spef $flow::dir/9_eco_swaps.spef
read_spef $flow::dir/9_eco_swaps.spef

lassign [dict get [flow::block_plan] routed_margins] setup_margin
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap"
