# Top grid: the column's rails and straps, M7 to M9 over the die, M7 onto the partitions' M6
# supply pins.
fp::pdn_top
