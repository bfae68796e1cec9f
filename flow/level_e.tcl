# floorplan
# the outline is fixed from E's first synthesis, 618,847 um2 of cells and 691,766 um2 of macros at
# 52%, snapped to 4,677 sites by 297 rows; a later netlist must fit this die
set core_cell_area_frozen 618847
set core_sites 4677
set core_rows 297
set die_aspect_range {1.9 2.2}
set die_area_max 2594333

# clock tree
# with A's transition aims the gated branches reached 1.83 ns and a delay buffer left sums_i1's clock
# pins 0.16 ns after their capture registers; tighter aims take about 0.06 ns off each path, and the
# finer step of the balance brings the spread under 0.272 ns within the tree's buffer budget
set cts_leaf_slew_aim 0.10
set cts_branch_slew_aim 0.08
set cts_pad_step 0.125
