# Partition grid: M1/M2 rails, M5 straps onto the SRAMs' M4 pins, M6 straps (outside the bands)
# as the supply pins.
fp::pdn_partition
