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
