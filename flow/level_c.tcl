# floorplan
# the south row binds the width and the die must stay under 2,049,000 um2 after snapping, so the
# core is given in sites and rows; the west column keeps 427.36 um for its channels and band
set core_sites 4221
set core_rows 258
set die_aspect_range {1.9 2.2}
set die_area_max 2049000
set west_offset 20.0
set sum_channel 185.0
set carrier_gap 20.0
# the 42 south ports share the 62 um between cal_carrier and frame_buffer on both vertical layers
set pin_layers_v {Metal2 Metal4}

# power grid
# a TopMetal1 strap crosses the south port gap, so that its rows keep their supply and take the port buffers
set top_strap_offset 50.0

# placement
set utilization_range {0.55 0.65}
set tie_separation 2.0
