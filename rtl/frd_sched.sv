module frd_sched
  import frd_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          take_valid,
  input  logic [CHAN_BITS-1:0]          take_chan,
  input  logic                          take_set,
  input  logic                          close,
  input  logic                          close_parity,
  input  logic                          close_set,
  input  logic                          active_set,
  output logic                          drop_sample,
  output logic                          collision_inc,

  output logic                          lane_valid,
  output logic [CHAN_BITS:0]            lane_addr,
  input  logic [SUM_BITS-1:0]           lane_sum_i1,
  input  logic [SUM_BITS-1:0]           lane_sum_q1,
  input  logic [SUM_BITS-1:0]           lane_sum_i2,
  input  logic [SUM_BITS-1:0]           lane_sum_q2,
  input  logic                          lane_seen,

  output logic [LANES-1:0]              wake,
  output logic [LANES-1:0]              start,
  output logic [LANES-1:0][SUM_BITS-1:0] sum_i1,
  output logic [LANES-1:0][SUM_BITS-1:0] sum_q1,
  output logic [LANES-1:0][SUM_BITS-1:0] sum_i2,
  output logic [LANES-1:0][SUM_BITS-1:0] sum_q2,
  output logic [LANES-1:0][15:0]        a1,
  output logic [LANES-1:0][15:0]        b1,
  output logic [LANES-1:0][15:0]        a2,
  output logic [LANES-1:0][15:0]        b2,
  output logic [LANES-1:0][15:0]        gain,
  output logic [LANES-1:0][8:0]         meta,

  output logic [39:0]                   carrier_word,

  input  logic                          cal_req,
  input  logic                          cal_mem,
  input  logic                          cal_write,
  input  logic [CHAN_BITS-1:0]          cal_chan,
  input  logic [CAL_BITS-1:0]           cal_wdata,
  output logic                          cal_done,
  output logic [CAL_BITS-1:0]           cal_rdata,

  output logic                          cc_men,
  output logic                          cc_wen,
  output logic                          cc_ren,
  output logic [CHAN_BITS:0]            cc_addr,
  output logic [CAL_BITS-1:0]           cc_din,
  input  logic [CAL_BITS-1:0]           cc_dout,
  output logic                          cv_men,
  output logic                          cv_wen,
  output logic                          cv_ren,
  output logic [CHAN_BITS:0]            cv_addr,
  output logic [CAL_BITS-1:0]           cv_din,
  input  logic [CAL_BITS-1:0]           cv_dout
);

  localparam int SPACING = slot_spacing(LANES);
  localparam int WINDOW_LAST = CLAIM_FIRST - CLAIM_LAST;
  localparam int LEAD = FIRST_SLOT - CLAIM_FIRST - 2;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WINDOW_PHASE_BITS = $clog2(SPACING);

  // latencies from the claim cycle
  localparam int CAL_READY = 3;
  localparam int SUMS_REQUEST = 6;
  localparam int SUMS_READY = 9;

  logic [2:0]               lead_count;
  logic                     running;
  logic [WINDOW_PHASE_BITS-1:0]  window_phase;
  logic [CHAN_BITS-1:0]     window_chan;
  logic [LANE_BITS-1:0]     window_lane;
  logic                     claimed;
  logic                     ramp_parity;
  logic                     ramp_set;

  logic                     in_window;
  logic                     claim;
  logic                     window_end;

  logic [SUMS_READY:1]      claim_pipe;
  logic [CHAN_BITS-1:0]     pending_chan;
  logic [LANE_BITS-1:0]     pending_lane;
  logic                     pending_parity;

  logic [LANES-1:0]         cal_clk;
  logic [LANES-1:0]         sums_clk;

  logic [LANES-1:0]         armed;
  logic [LANES-1:0][5:0]    countdown;

  logic                     ring_ready;
  logic                     ring_busy;
  logic                     ring_go_carrier;
  logic                     ring_go_curve;
  logic [3:1]               ring_pipe;
  logic                     ring_mem;
  logic [CAL_BITS-1:0]      cc_data;
  logic [CAL_BITS-1:0]      cv_data;
  logic                     carrier_din_clk;
  logic                     curve_din_clk;
  logic                     curve_read;
  logic                     curve_clk;

  // window timing from close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= '0;
      running <= 1'b0;
      window_phase <= '0;
      window_chan <= '0;
      window_lane <= '0;
      claimed <= 1'b0;
      ramp_parity <= 1'b0;
      ramp_set <= 1'b0;
    end else begin
      if (close) begin
        lead_count <= 3'(LEAD);
        ramp_parity <= close_parity;
        ramp_set <= close_set;
      end else if (lead_count != '0) begin
        lead_count <= lead_count - 1'b1;
      end

      if (lead_count == 3'd1) begin
        running <= 1'b1;
        window_phase <= '0;
        window_chan <= '0;
        window_lane <= '0;
        claimed <= 1'b0;
      end else if (running) begin
        if (claim) begin
          claimed <= 1'b1;
        end
        if (window_end && window_chan == CHAN_BITS'(CHANNELS - 1)) begin
          running <= 1'b0;
        end
        if (window_phase == WINDOW_PHASE_BITS'(SPACING - 1)) begin
          window_phase <= '0;
          window_chan <= window_chan + 1'b1;
          window_lane <= (window_lane == LANE_BITS'(LANES - 1)) ? '0 : window_lane + 1'b1;
          claimed <= 1'b0;
        end else begin
          window_phase <= window_phase + 1'b1;
        end
      end
    end
  end

  assign in_window = running & (window_phase <= WINDOW_PHASE_BITS'(WINDOW_LAST)) & ~claimed;
  assign window_end = window_phase == WINDOW_PHASE_BITS'(WINDOW_LAST);
  assign claim = in_window & (~take_valid | window_end);
  assign drop_sample = claim & take_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collision_inc <= 1'b0;
    end else begin
      collision_inc <= drop_sample;
    end
  end

  // slot starts, each lane counts from its window start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= '0;
      countdown <= '0;
      wake <= '0;
      start <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (running && window_phase == '0 && window_lane == LANE_BITS'(lane)) begin
          armed[lane] <= 1'b1;
          countdown[lane] <= 6'(CLAIM_FIRST - 1);
        end else if (armed[lane]) begin
          countdown[lane] <= countdown[lane] - 1'b1;
          if (countdown[lane] == 6'd1) begin
            armed[lane] <= 1'b0;
          end
        end
        wake[lane] <= armed[lane] & (countdown[lane] == 6'd2);
        start[lane] <= armed[lane] & (countdown[lane] == 6'd1);
      end
    end
  end

  // claimed channel in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pipe <= '0;
      pending_chan <= '0;
      pending_lane <= '0;
      pending_parity <= 1'b0;
    end else begin
      claim_pipe <= {claim_pipe[SUMS_READY-1:1], claim};
      if (claim) begin
        pending_chan <= window_chan;
        pending_lane <= window_lane;
        pending_parity <= ramp_parity;
      end
    end
  end

  assign lane_valid = claim_pipe[SUMS_REQUEST];
  assign lane_addr = {pending_parity, pending_chan};

  // calibration operands, each lane's behind its own gate
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_cal
    frd_clock_gate u_cal_gate (
      .clk(clk),
      .enable(claim_pipe[CAL_READY] && pending_lane == LANE_BITS'(lane)),
      .test_enable(scan_en),
      .gated_clk(cal_clk[lane])
    );

    always_ff @(posedge cal_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        a1[lane] <= '0;
        b1[lane] <= '0;
        a2[lane] <= '0;
        b2[lane] <= '0;
        gain[lane] <= '0;
      end else begin
        a1[lane] <= cv_data[15:0];
        b1[lane] <= cv_data[31:16];
        a2[lane] <= cv_data[47:32];
        b2[lane] <= cv_data[63:48];
        gain[lane] <= cc_data[55:40];
      end
    end
  end

  // sums, each lane's behind its own gate
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_sums
    frd_clock_gate u_sums_gate (
      .clk(clk),
      .enable(claim_pipe[SUMS_READY] && pending_lane == LANE_BITS'(lane)),
      .test_enable(scan_en),
      .gated_clk(sums_clk[lane])
    );

    always_ff @(posedge sums_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        sum_i1[lane] <= '0;
        sum_q1[lane] <= '0;
        sum_i2[lane] <= '0;
        sum_q2[lane] <= '0;
        meta[lane] <= '0;
      end else begin
        sum_i1[lane] <= lane_sum_i1;
        sum_q1[lane] <= lane_sum_q1;
        sum_i2[lane] <= lane_sum_i2;
        sum_q2[lane] <= lane_sum_q2;
        meta[lane] <= {pending_parity, lane_seen, pending_chan};
      end
    end
  end

  // calibration memory ports
  assign ring_ready = cal_req & ~ring_busy;
  assign ring_go_carrier = ring_ready & ~cal_mem & ~take_valid & ~claim;
  assign ring_go_curve = ring_ready & cal_mem & ~claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_men <= 1'b0;
      cc_wen <= 1'b0;
      cc_ren <= 1'b0;
      cc_addr <= '0;
      cv_men <= 1'b0;
      cv_wen <= 1'b0;
      cv_ren <= 1'b0;
      cv_addr <= '0;
    end else begin
      if (claim) begin
        cc_men <= 1'b1;
        cc_wen <= 1'b0;
        cc_ren <= 1'b1;
        cc_addr <= {ramp_set, window_chan};
      end else if (take_valid) begin
        cc_men <= 1'b1;
        cc_wen <= 1'b0;
        cc_ren <= 1'b1;
        cc_addr <= {take_set, take_chan};
      end else if (ring_go_carrier) begin
        cc_men <= 1'b1;
        cc_wen <= cal_write;
        cc_ren <= ~cal_write;
        cc_addr <= {~active_set, cal_chan};
      end else begin
        cc_men <= 1'b0;
        cc_wen <= 1'b0;
        cc_ren <= 1'b0;
      end

      if (claim) begin
        cv_men <= 1'b1;
        cv_wen <= 1'b0;
        cv_ren <= 1'b1;
        cv_addr <= {ramp_set, window_chan};
      end else if (ring_go_curve) begin
        cv_men <= 1'b1;
        cv_wen <= cal_write;
        cv_ren <= ~cal_write;
        cv_addr <= {~active_set, cal_chan};
      end else begin
        cv_men <= 1'b0;
        cv_wen <= 1'b0;
        cv_ren <= 1'b0;
      end
    end
  end

  // write data, loaded only for a register file access
  frd_clock_gate u_carrier_din_gate (
    .clk(clk),
    .enable(ring_go_carrier),
    .test_enable(scan_en),
    .gated_clk(carrier_din_clk)
  );

  always_ff @(posedge carrier_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_din <= '0;
    end else begin
      cc_din <= cal_wdata;
    end
  end

  frd_clock_gate u_curve_din_gate (
    .clk(clk),
    .enable(ring_go_curve),
    .test_enable(scan_en),
    .gated_clk(curve_din_clk)
  );

  always_ff @(posedge curve_din_clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_din <= '0;
    end else begin
      cv_din <= cal_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_data <= '0;
      curve_read <= 1'b0;
    end else begin
      cc_data <= cc_dout;
      curve_read <= cv_ren;
    end
  end

  // the curve memory's output changes only in a read, so its register loads only in the cycle after one
  frd_clock_gate u_curve_gate (
    .clk(clk),
    .enable(curve_read),
    .test_enable(scan_en),
    .gated_clk(curve_clk)
  );

  always_ff @(posedge curve_clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_data <= '0;
    end else begin
      cv_data <= cv_dout;
    end
  end

  assign carrier_word = cc_data[39:0];

  // register file handshake, held busy until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_pipe <= '0;
      ring_mem <= 1'b0;
    end else begin
      ring_pipe <= {ring_pipe[2:1], ring_go_carrier | ring_go_curve};
      if (ring_go_carrier | ring_go_curve) begin
        ring_busy <= 1'b1;
        ring_mem <= cal_mem;
      end else if (!cal_req && ring_pipe == '0) begin
        ring_busy <= 1'b0;
      end
    end
  end

  assign cal_done = ring_pipe[3];
  assign cal_rdata = ring_mem ? cv_data : cc_data;

endmodule
