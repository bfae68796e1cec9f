module frdemod
  import frd_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic [6:0]  smp_chan,
  input  logic        ramp_strobe,
  output logic        frm_valid,
  output logic [31:0] frm_flux,
  output logic [6:0]  frm_chan,
  input  logic        frm_ready,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic                     core_rst_n;
  logic                     ring_rst_n;

  // register file
  logic                     enable;
  logic [15:0]              ramp_period;
  logic [15:0]              blank_start;
  logic [15:0]              blank_stop;
  logic                     switch_req;
  logic                     cal_req;
  logic                     cal_mem;
  logic                     cal_write;
  logic [6:0]               cal_chan;
  logic [63:0]              cal_wdata;
  logic                     cal_done;
  logic [63:0]              cal_rdata;
  logic                     br_req;
  logic                     br_write;
  logic [7:0]               br_addr;
  logic [31:0]              br_wdata;
  logic                     br_ack;
  logic                     br_ok;
  logic [31:0]              br_rdata;

  // input
  logic                     take_valid;
  logic [6:0]               take_chan;
  logic                     take_set;
  logic                     sample_ok;
  logic [15:0]              sample_data;
  logic [6:0]               sample_chan;
  logic [15:0]              sample_position;
  logic                     sample_parity;
  logic                     sample_blanked;
  logic                     close;
  logic                     close_parity;
  logic                     close_set;
  logic                     open;
  logic                     open_parity;
  logic                     active_set;
  logic                     switch_pending;
  logic                     set_locked;
  logic                     ramp_open;
  logic                     early_inc;
  logic                     ramp_inc;
  logic                     drop_sample;
  logic                     collision_inc;

  // reference generator
  logic [39:0]              carrier_word;
  logic                     request_valid;
  logic [7:0]               request_addr;
  logic [15:0]              ref_sample;
  logic                     ref_blanked;
  logic signed [15:0]       ref_cos1;
  logic signed [15:0]       ref_sin1;
  logic signed [15:0]       ref_cos2;
  logic signed [15:0]       ref_sin2;
  logic                     seen_valid;
  logic [7:0]               seen_addr;
  logic                     sample_seen;

  // accumulate slices, index 0 to 3 = i1, q1, i2, q2
  logic [3:0]               sat_inc;
  logic [3:0][31:0]         lane_sum;
  logic [3:0]               sums_a_men;
  logic [3:0]               sums_a_ren;
  logic [3:0][7:0]          sums_a_addr;
  logic [3:0][31:0]         sums_a_dout;
  logic [3:0]               sums_b_men;
  logic [3:0]               sums_b_wen;
  logic [3:0][7:0]          sums_b_addr;
  logic [3:0][31:0]         sums_b_din;
  logic [3:0][15:0]         slice_reference;

  // scheduler
  logic                     lane_valid;
  logic [7:0]               lane_addr;
  logic                     lane_seen;
  logic [LANES-1:0]         lane_wake;
  logic [LANES-1:0]         lane_start;
  logic [LANES-1:0][31:0]   lane_sum_i1;
  logic [LANES-1:0][31:0]   lane_sum_q1;
  logic [LANES-1:0][31:0]   lane_sum_i2;
  logic [LANES-1:0][31:0]   lane_sum_q2;
  logic [LANES-1:0][15:0]   lane_a1;
  logic [LANES-1:0][15:0]   lane_b1;
  logic [LANES-1:0][15:0]   lane_a2;
  logic [LANES-1:0][15:0]   lane_b2;
  logic [LANES-1:0][15:0]   lane_gain;
  logic [LANES-1:0][8:0]    lane_meta;
  logic [LANES-1:0]         lane_result_valid;
  logic [LANES-1:0][15:0]   lane_result_phase;
  logic [LANES-1:0][8:0]    lane_result_meta;
  logic                     cc_men;
  logic                     cc_wen;
  logic                     cc_ren;
  logic [7:0]               cc_addr;
  logic [63:0]              cc_din;
  logic [63:0]              cc_dout;
  logic                     cv_men;
  logic                     cv_wen;
  logic                     cv_ren;
  logic [7:0]               cv_addr;
  logic [63:0]              cv_din;
  logic [63:0]              cv_dout;

  // unwrap and frames
  logic                     res_valid;
  logic [15:0]              res_phase;
  logic [8:0]               res_meta;
  logic                     fw_valid;
  logic [7:0]               fw_addr;
  logic [31:0]              fw_data;
  logic                     missing_inc;
  logic                     drop_inc;
  logic                     us_men;
  logic                     us_wen;
  logic                     us_ren;
  logic [7:0]               us_addr;
  logic [47:0]              us_din;
  logic [47:0]              us_dout;
  logic                     fb_men;
  logic                     fb_wen;
  logic                     fb_ren;
  logic [7:0]               fb_addr;
  logic [31:0]              fb_din;
  logic [31:0]              fb_dout;

  // resets
  frd_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  frd_reset_sync u_rst_ring (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_rst_n)
  );

  // register ring
  frd_ring_node u_ring (
    .clk           (clk_ring),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .ring_out_data (ring_out_data),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_ok         (br_ok),
    .br_rdata      (br_rdata)
  );

  frd_regfile #(
    .LANES(LANES)
  ) u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .br_req        (br_req),
    .br_write      (br_write),
    .br_addr       (br_addr),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_ok         (br_ok),
    .br_rdata      (br_rdata),
    .enable        (enable),
    .ramp_period   (ramp_period),
    .blank_start   (blank_start),
    .blank_stop    (blank_stop),
    .switch_req    (switch_req),
    .active_set    (active_set),
    .switch_pending(switch_pending),
    .set_locked    (set_locked),
    .ramp_open     (ramp_open),
    .cal_req       (cal_req),
    .cal_mem       (cal_mem),
    .cal_write     (cal_write),
    .cal_chan      (cal_chan),
    .cal_wdata     (cal_wdata),
    .cal_done      (cal_done),
    .cal_rdata     (cal_rdata),
    .sat_inc       (sat_inc),
    .missing_inc   (missing_inc),
    .drop_inc      (drop_inc),
    .early_inc     (early_inc),
    .collision_inc (collision_inc),
    .ramp_inc      (ramp_inc)
  );

  // sample path
  frd_input #(
    .LANES(LANES)
  ) u_input (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_chan       (smp_chan),
    .ramp_strobe    (ramp_strobe),
    .enable         (enable),
    .ramp_period    (ramp_period),
    .blank_start    (blank_start),
    .blank_stop     (blank_stop),
    .switch_req     (switch_req),
    .drop_sample    (drop_sample),
    .take_valid     (take_valid),
    .take_chan      (take_chan),
    .take_set       (take_set),
    .sample_ok      (sample_ok),
    .sample_data    (sample_data),
    .sample_chan    (sample_chan),
    .sample_position(sample_position),
    .sample_parity  (sample_parity),
    .sample_blanked (sample_blanked),
    .close          (close),
    .close_parity   (close_parity),
    .close_set      (close_set),
    .open           (open),
    .open_parity    (open_parity),
    .active_set     (active_set),
    .switch_pending (switch_pending),
    .set_locked     (set_locked),
    .ramp_open      (ramp_open),
    .early_inc      (early_inc),
    .ramp_inc       (ramp_inc)
  );

  frd_refgen u_refgen (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .sample_ok      (sample_ok),
    .sample_data    (sample_data),
    .sample_chan    (sample_chan),
    .sample_position(sample_position),
    .sample_parity  (sample_parity),
    .sample_blanked (sample_blanked),
    .carrier        (carrier_word[23:0]),
    .offset         (carrier_word[39:24]),
    .request_valid  (request_valid),
    .request_addr   (request_addr),
    .ref_sample     (ref_sample),
    .ref_blanked    (ref_blanked),
    .ref_cos1       (ref_cos1),
    .ref_sin1       (ref_sin1),
    .ref_cos2       (ref_cos2),
    .ref_sin2       (ref_sin2),
    .seen_valid     (seen_valid),
    .seen_addr      (seen_addr)
  );

  frd_seen u_seen (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .open        (open),
    .open_parity (open_parity),
    .sample_valid(seen_valid),
    .sample_addr (seen_addr),
    .sample_seen (sample_seen),
    .lane_addr   (lane_addr),
    .lane_seen   (lane_seen)
  );

  assign slice_reference[0] = ref_cos1;
  assign slice_reference[1] = ref_sin1;
  assign slice_reference[2] = ref_cos2;
  assign slice_reference[3] = ref_sin2;

  frd_accum u_accum_i1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request_valid(request_valid),
    .request_addr (request_addr),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .sample       (ref_sample),
    .reference_value(slice_reference[0]),
    .blanked      (ref_blanked),
    .seen         (sample_seen),
    .lane_sum     (lane_sum[0]),
    .sat_inc      (sat_inc[0]),
    .a_men        (sums_a_men[0]),
    .a_ren        (sums_a_ren[0]),
    .a_addr       (sums_a_addr[0]),
    .a_dout       (sums_a_dout[0]),
    .b_men        (sums_b_men[0]),
    .b_wen        (sums_b_wen[0]),
    .b_addr       (sums_b_addr[0]),
    .b_din        (sums_b_din[0])
  );

  frd_accum u_accum_q1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request_valid(request_valid),
    .request_addr (request_addr),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .sample       (ref_sample),
    .reference_value(slice_reference[1]),
    .blanked      (ref_blanked),
    .seen         (sample_seen),
    .lane_sum     (lane_sum[1]),
    .sat_inc      (sat_inc[1]),
    .a_men        (sums_a_men[1]),
    .a_ren        (sums_a_ren[1]),
    .a_addr       (sums_a_addr[1]),
    .a_dout       (sums_a_dout[1]),
    .b_men        (sums_b_men[1]),
    .b_wen        (sums_b_wen[1]),
    .b_addr       (sums_b_addr[1]),
    .b_din        (sums_b_din[1])
  );

  frd_accum u_accum_i2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request_valid(request_valid),
    .request_addr (request_addr),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .sample       (ref_sample),
    .reference_value(slice_reference[2]),
    .blanked      (ref_blanked),
    .seen         (sample_seen),
    .lane_sum     (lane_sum[2]),
    .sat_inc      (sat_inc[2]),
    .a_men        (sums_a_men[2]),
    .a_ren        (sums_a_ren[2]),
    .a_addr       (sums_a_addr[2]),
    .a_dout       (sums_a_dout[2]),
    .b_men        (sums_b_men[2]),
    .b_wen        (sums_b_wen[2]),
    .b_addr       (sums_b_addr[2]),
    .b_din        (sums_b_din[2])
  );

  frd_accum u_accum_q2 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .request_valid(request_valid),
    .request_addr (request_addr),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .sample       (ref_sample),
    .reference_value(slice_reference[3]),
    .blanked      (ref_blanked),
    .seen         (sample_seen),
    .lane_sum     (lane_sum[3]),
    .sat_inc      (sat_inc[3]),
    .a_men        (sums_a_men[3]),
    .a_ren        (sums_a_ren[3]),
    .a_addr       (sums_a_addr[3]),
    .a_dout       (sums_a_dout[3]),
    .b_men        (sums_b_men[3]),
    .b_wen        (sums_b_wen[3]),
    .b_addr       (sums_b_addr[3]),
    .b_din        (sums_b_din[3])
  );

  frd_sram_2p_256x32 sums_i1 (
    .clk   (clk_core),
    .a_men (sums_a_men[0]),
    .a_ren (sums_a_ren[0]),
    .a_addr(sums_a_addr[0]),
    .a_dout(sums_a_dout[0]),
    .b_men (sums_b_men[0]),
    .b_wen (sums_b_wen[0]),
    .b_addr(sums_b_addr[0]),
    .b_din (sums_b_din[0])
  );

  frd_sram_2p_256x32 sums_q1 (
    .clk   (clk_core),
    .a_men (sums_a_men[1]),
    .a_ren (sums_a_ren[1]),
    .a_addr(sums_a_addr[1]),
    .a_dout(sums_a_dout[1]),
    .b_men (sums_b_men[1]),
    .b_wen (sums_b_wen[1]),
    .b_addr(sums_b_addr[1]),
    .b_din (sums_b_din[1])
  );

  frd_sram_2p_256x32 sums_i2 (
    .clk   (clk_core),
    .a_men (sums_a_men[2]),
    .a_ren (sums_a_ren[2]),
    .a_addr(sums_a_addr[2]),
    .a_dout(sums_a_dout[2]),
    .b_men (sums_b_men[2]),
    .b_wen (sums_b_wen[2]),
    .b_addr(sums_b_addr[2]),
    .b_din (sums_b_din[2])
  );

  frd_sram_2p_256x32 sums_q2 (
    .clk   (clk_core),
    .a_men (sums_a_men[3]),
    .a_ren (sums_a_ren[3]),
    .a_addr(sums_a_addr[3]),
    .a_dout(sums_a_dout[3]),
    .b_men (sums_b_men[3]),
    .b_wen (sums_b_wen[3]),
    .b_addr(sums_b_addr[3]),
    .b_din (sums_b_din[3])
  );

  // lane scheduler and calibration memories
  frd_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .take_valid   (take_valid),
    .take_chan    (take_chan),
    .take_set     (take_set),
    .close        (close),
    .close_parity (close_parity),
    .close_set    (close_set),
    .active_set   (active_set),
    .drop_sample  (drop_sample),
    .collision_inc(collision_inc),
    .lane_valid   (lane_valid),
    .lane_addr    (lane_addr),
    .lane_sum_i1  (lane_sum[0]),
    .lane_sum_q1  (lane_sum[1]),
    .lane_sum_i2  (lane_sum[2]),
    .lane_sum_q2  (lane_sum[3]),
    .lane_seen    (lane_seen),
    .wake         (lane_wake),
    .start        (lane_start),
    .sum_i1       (lane_sum_i1),
    .sum_q1       (lane_sum_q1),
    .sum_i2       (lane_sum_i2),
    .sum_q2       (lane_sum_q2),
    .a1           (lane_a1),
    .b1           (lane_b1),
    .a2           (lane_a2),
    .b2           (lane_b2),
    .gain         (lane_gain),
    .meta         (lane_meta),
    .carrier_word (carrier_word),
    .cal_req      (cal_req),
    .cal_mem      (cal_mem),
    .cal_write    (cal_write),
    .cal_chan     (cal_chan),
    .cal_wdata    (cal_wdata),
    .cal_done     (cal_done),
    .cal_rdata    (cal_rdata),
    .cc_men       (cc_men),
    .cc_wen       (cc_wen),
    .cc_ren       (cc_ren),
    .cc_addr      (cc_addr),
    .cc_din       (cc_din),
    .cc_dout      (cc_dout),
    .cv_men       (cv_men),
    .cv_wen       (cv_wen),
    .cv_ren       (cv_ren),
    .cv_addr      (cv_addr),
    .cv_din       (cv_din),
    .cv_dout      (cv_dout)
  );

  frd_sram_1p_256x64 cal_carrier (
    .clk (clk_core),
    .men (cc_men),
    .wen (cc_wen),
    .ren (cc_ren),
    .addr(cc_addr),
    .din (cc_din),
    .dout(cc_dout)
  );

  frd_sram_1p_256x64 cal_curve (
    .clk (clk_core),
    .men (cv_men),
    .wen (cv_wen),
    .ren (cv_ren),
    .addr(cv_addr),
    .din (cv_din),
    .dout(cv_dout)
  );

  // refinement lanes
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    frd_lane u_lane (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .wake        (lane_wake[j]),
      .start       (lane_start[j]),
      .sum_i1      (lane_sum_i1[j]),
      .sum_q1      (lane_sum_q1[j]),
      .sum_i2      (lane_sum_i2[j]),
      .sum_q2      (lane_sum_q2[j]),
      .a1          (lane_a1[j]),
      .b1          (lane_b1[j]),
      .a2          (lane_a2[j]),
      .b2          (lane_b2[j]),
      .gain        (lane_gain[j]),
      .meta        (lane_meta[j]),
      .result_valid(lane_result_valid[j]),
      .result_phase(lane_result_phase[j]),
      .result_meta (lane_result_meta[j])
    );
  end

  // lane results never coincide
  always_comb begin
    res_valid = 1'b0;
    res_phase = '0;
    res_meta = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      res_valid = res_valid | lane_result_valid[lane];
      res_phase = res_phase | (lane_result_phase[lane] & {16{lane_result_valid[lane]}});
      res_meta = res_meta | (lane_result_meta[lane] & {9{lane_result_valid[lane]}});
    end
  end

  // unwrap and frame output
  frd_unwrap u_unwrap (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_phase  (res_phase),
    .res_meta   (res_meta),
    .fw_valid   (fw_valid),
    .fw_addr    (fw_addr),
    .fw_data    (fw_data),
    .missing_inc(missing_inc),
    .us_men     (us_men),
    .us_wen     (us_wen),
    .us_ren     (us_ren),
    .us_addr    (us_addr),
    .us_din     (us_din),
    .us_dout    (us_dout)
  );

  frd_sram_1p_256x48 unwrap_state (
    .clk (clk_core),
    .men (us_men),
    .wen (us_wen),
    .ren (us_ren),
    .addr(us_addr),
    .din (us_din),
    .dout(us_dout)
  );

  frd_frame_out #(
    .LANES(LANES)
  ) u_frame (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .close       (close),
    .close_parity(close_parity),
    .fw_valid    (fw_valid),
    .fw_addr     (fw_addr),
    .fw_data     (fw_data),
    .frm_valid   (frm_valid),
    .frm_flux    (frm_flux),
    .frm_chan    (frm_chan),
    .frm_ready   (frm_ready),
    .drop_inc    (drop_inc),
    .fb_men      (fb_men),
    .fb_wen      (fb_wen),
    .fb_ren      (fb_ren),
    .fb_addr     (fb_addr),
    .fb_din      (fb_din),
    .fb_dout     (fb_dout)
  );

  frd_sram_1p_256x32 frame_buffer (
    .clk (clk_core),
    .men (fb_men),
    .wen (fb_wen),
    .ren (fb_ren),
    .addr(fb_addr),
    .din (fb_din),
    .dout(fb_dout)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
