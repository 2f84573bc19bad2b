# Top floorplan: the partitions found by query, each at its planned place and orientation;
# M6 obstructions over the reserved bands across the die and over the partitions outside the
# top's own band; the top's own cells fenced into the west column.
fp::place_blocks
fp::m6_bands
fp::m6_top_keepoff
fp::fence
