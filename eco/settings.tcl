# transition
# signoff times the slow corner with 1.12 times the nominal wire capacitance that the router's
# extraction gives, so the ECO aims that share under the B limit of 0.8 ns
set eco_slew_target 0.70

# hold
# the target covers the hold uncertainty of B and a little of the difference between the
# router's extraction and signoff's minimum RC
set eco_hold_target 0.02
set eco_hold_rounds 3
set eco_setup_margin 0.2
# each cell with its delay at light load: fast corner, then slow corner, from the kit's Liberty
set eco_hold_cells {
  sg13g2_buf_1          0.04 0.20
  sg13g2_dlygate4sd1_1  0.12 0.45
}

# b1
# a cluster's first inverter takes scan_en from the nearest tree net that still has a load free
# under the library's fan-out of 8, within reach on Metal2 or Metal3 (a new Via3 would change a
# frozen mask), and whose transition leaves room for the added wire under the aim of the B ECO
set b1_tap_fanout 8
set b1_tap_reach 80.0
set b1_tap_layers {Metal2 Metal3}
set b1_tap_slew 0.60
set b1_route_layers Metal2-Metal3
