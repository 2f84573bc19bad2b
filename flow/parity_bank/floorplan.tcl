# Partition floorplan: the SRAMs found by query, in the plan's slots and orientations (R0/MY),
# then M6 obstructions over the reserved bands and the top's band.
fp::place_macros
fp::m6_bands
