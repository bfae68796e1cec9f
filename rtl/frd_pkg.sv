package frd_pkg;

  // channels and banks
  localparam int CHANNELS = 128;
  localparam int CHAN_BITS = 7;

  // sample and product
  localparam int SAMPLE_BITS = 16;
  localparam int REF_BITS = 16;
  localparam int PRODUCT_SHIFT = 9;
  localparam int SUM_BITS = 32;
  localparam int POSITION_BITS = 16;

  // calibration words
  localparam int CAL_BITS = 64;

  // refinement
  localparam int PHASE_BITS = 16;
  localparam int CORDIC_STEPS = 14;
  localparam int NEWTON_STEPS = 6;
  localparam int SLOT_CYCLES = 72;
  localparam int FIRST_SLOT = 40;
  localparam int LANE_LATENCY = 70;
  localparam int CLAIM_FIRST = 32;
  localparam int CLAIM_LAST = 18;

  // frame buffer
  localparam int FLUX_BITS = 32;
  localparam int WRITE_WAIT = 3;

  // register ring
  localparam logic [7:0] NODE_ID = 8'h3C;
  localparam int PACKET_BYTES = 7;

  // counters
  localparam int COUNT_BITS = 16;

  // schedule for each lane count
  function automatic int slot_spacing(int lanes);
    return SLOT_CYCLES / lanes;
  endfunction

  function automatic int min_ramp(int lanes);
    return (lanes == 1) ? 9216 : 4608;
  endfunction

  function automatic int frame_offset(int lanes);
    return (lanes == 1) ? 9300 : (lanes == 2) ? 4712 : 3200;
  endfunction

endpackage
