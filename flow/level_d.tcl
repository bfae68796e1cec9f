# A's floorplan, macro places, pins, power grid, spare clusters and chains: the block's settings

# clock tree
# each SRAM clock pin launched early against the earliest of its capture registers
set sram_early 1
