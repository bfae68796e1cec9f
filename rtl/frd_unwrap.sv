module frd_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        res_valid,
  input  logic [15:0] res_phase,
  input  logic [8:0]  res_meta,
  output logic        fw_valid,
  output logic [7:0]  fw_addr,
  output logic [31:0] fw_data,
  output logic        missing_inc,
  output logic        us_men,
  output logic        us_wen,
  output logic        us_ren,
  output logic [7:0]  us_addr,
  output logic [47:0] us_din,
  input  logic [47:0] us_dout
);

  logic         valid_1;
  logic         valid_2;
  logic         valid_3;
  logic         valid_4;
  logic [15:0]  phase_1;
  logic [15:0]  phase_2;
  logic [15:0]  phase_3;
  logic [15:0]  phase_4;
  logic [8:0]   meta_1;
  logic [8:0]   meta_2;
  logic [8:0]   meta_3;
  logic [8:0]   meta_4;
  logic         known_2;
  logic         known_3;
  logic         known_4;
  logic [127:0] state_valid;
  logic [47:0]  state_q;

  logic [31:0]  flux_4;
  logic [15:0]  delta_4;
  logic [6:0]   chan_4;
  logic         seen_4;
  logic [31:0]  sum_4;
  logic [31:0]  frame_4;
  logic         store_4;

  logic         din_load;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  logic         stage4_clk;
  logic         frame_clk;
  logic         din_clk;

  // result pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= res_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  // clock gates
  // a stage is read only while its valid is set, so each stage loads only behind a result
  frd_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (res_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  frd_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (valid_1),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  frd_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid_2),
    .test_enable(scan_en),
    .gated_clk  (stage3_clk)
  );

  frd_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (valid_3),
    .test_enable(scan_en),
    .gated_clk  (stage4_clk)
  );

  always_ff @(posedge stage1_clk) begin
    phase_1 <= res_phase;
    meta_1 <= res_meta;
  end

  always_ff @(posedge stage2_clk) begin
    phase_2 <= phase_1;
    meta_2 <= meta_1;
    known_2 <= state_valid[meta_1[6:0]];
  end

  // read data straight into a register
  always_ff @(posedge stage3_clk) begin
    phase_3 <= phase_2;
    meta_3 <= meta_2;
    known_3 <= known_2;
    state_q <= us_dout;
  end

  // wrapped difference, then the new flux
  always_ff @(posedge stage4_clk) begin
    phase_4 <= phase_3;
    meta_4 <= meta_3;
    known_4 <= known_3;
    delta_4 <= phase_3 - state_q[47:32];
    flux_4 <= state_q[31:0];
  end

  assign chan_4 = meta_4[6:0];
  assign seen_4 = meta_4[7];
  assign sum_4 = flux_4 + {{16{delta_4[15]}}, delta_4};

  always_comb begin
    store_4 = 1'b1;
    frame_4 = sum_4;
    if (!seen_4) begin
      store_4 = 1'b0;
      frame_4 = known_4 ? flux_4 : 32'd0;
    end else if (!known_4) begin
      frame_4 = {16'd0, phase_4};
    end
  end

  // state-valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else if (valid_4 && seen_4) begin
      state_valid[chan_4] <= 1'b1;
    end
  end

  // unwrap_state port
  // the write data gate opens in reset too, because a simulation that starts in reset sees no
  // falling edge of rst_n, and the reset then acts only at a clock edge
  assign din_load = !rst_n || (!res_valid && valid_4 && store_4);

  frd_clock_gate u_din_gate (
    .clk        (clk),
    .enable     (din_load),
    .test_enable(scan_en),
    .gated_clk  (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      us_din <= 48'd0;
    end else begin
      us_din <= {phase_4, frame_4};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_men <= 1'b0;
      us_wen <= 1'b0;
      us_ren <= 1'b0;
      us_addr <= 8'd0;
    end else if (res_valid) begin
      us_men <= 1'b1;
      us_wen <= 1'b0;
      us_ren <= 1'b1;
      us_addr <= {1'b0, res_meta[6:0]};
    end else if (valid_4 && store_4) begin
      us_men <= 1'b1;
      us_wen <= 1'b1;
      us_ren <= 1'b0;
      us_addr <= {1'b0, chan_4};
    end else begin
      us_men <= 1'b0;
      us_wen <= 1'b0;
      us_ren <= 1'b0;
    end
  end

  // frame write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_valid <= 1'b0;
      missing_inc <= 1'b0;
    end else begin
      fw_valid <= valid_4;
      missing_inc <= valid_4 && !seen_4;
    end
  end

  frd_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (valid_4),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    fw_addr <= {meta_4[8], chan_4};
    fw_data <= frame_4;
  end

endmodule
