# floorplan
# the outline is fixed from E's first synthesis, 618,847 um2 of cells and 691,766 um2 of macros at
# 52%, snapped to 4,677 sites by 297 rows; a later netlist must fit this die
set core_cell_area_frozen 618847
set core_sites 4677
set core_rows 297
set die_aspect_range {1.9 2.2}
set die_area_max 2594333

# clock tree
# each SRAM clock pin launched early against the earliest of its capture registers, 0.05 to 0.2 ns
# ahead of it where the reads have slack to spare; with A's rule the branch of sums_i1's clock pins
# took a delay buffer for its registers and left the pins 0.16 ns after their capture registers
set sram_early 1
set sram_early_need_floor 0.0
