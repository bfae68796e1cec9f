module frd_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wake,
  input  logic start,
  input  logic signed [31:0] sum_i1,
  input  logic signed [31:0] sum_q1,
  input  logic signed [31:0] sum_i2,
  input  logic signed [31:0] sum_q2,
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  input  logic signed [15:0] a2,
  input  logic signed [15:0] b2,
  input  logic [15:0] gain,
  input  logic [8:0] meta,
  output logic result_valid,
  output logic [15:0] result_phase,
  output logic [8:0] result_meta
);

  // schedule, in cycles after start
  localparam int CYCLE_SHIFT = 2;
  localparam int CYCLE_PASS = 3;
  localparam int CYCLE_STORE = CYCLE_PASS + 2;
  localparam int CYCLE_ESTIMATE = 18;
  localparam int NEWTON_CYCLES = 8;
  localparam int NEWTON_FIRST = CYCLE_ESTIMATE + 1;
  localparam int NEWTON_LAST = NEWTON_FIRST + frd_pkg::NEWTON_STEPS * NEWTON_CYCLES - 1;
  localparam int CYCLE_RESULT = frd_pkg::LANE_LATENCY - 1;

  // steps within one newton iteration
  localparam logic [2:0] STEP_DOUBLE = 3'd1;
  localparam logic [2:0] STEP_FIRST_HARMONIC = 3'd2;
  localparam logic [2:0] STEP_SECOND_HARMONIC = 3'd3;
  localparam logic [2:0] STEP_DIFFERENCE = 3'd4;
  localparam logic [2:0] STEP_GRADIENT = 3'd5;
  localparam logic [2:0] STEP_PARTIAL = 3'd6;
  localparam logic [2:0] STEP_UPDATE = 3'd7;

  logic [6:0] cycle;
  logic clock_enable;
  logic lane_clk;
  logic newton;
  logic [2:0] newton_step;

  logic signed [31:0] measured_i1;
  logic signed [31:0] measured_q1;
  logic signed [31:0] measured_i2;
  logic signed [31:0] measured_q2;
  logic [30:0] magnitude_bits;
  logic [4:0] next_scale;
  logic [4:0] scale;
  logic signed [15:0] i1_norm;
  logic signed [15:0] q1_norm;
  logic signed [15:0] i2_norm;
  logic signed [15:0] q2_norm;

  logic [15:0] gain_value;
  logic [8:0] meta_value;

  logic pass_active;
  logic [1:0] pass;
  logic signed [15:0] pass_i;
  logic signed [15:0] pass_q;
  logic store_active;
  logic [1:0] store;

  logic [3:0][15:0] coefficient;
  logic [3:0] harmonic_clk;
  logic [3:0][17:0] harmonic;
  logic operand_load;
  logic operand_clk;
  logic signed [17:0] operand_x0;
  logic signed [17:0] operand_x1;
  logic signed [15:0] operand_y0;
  logic signed [15:0] operand_y1;
  logic product_load;
  logic product_clk;
  logic signed [33:0] product0;
  logic signed [33:0] product1;

  logic difference_clk;
  logic gradient_clk;
  logic partial_clk;
  logic signed [34:0] difference;
  logic signed [34:0] difference_first;
  logic signed [34:0] derivative;
  logic signed [19:0] gradient;
  logic [25:0] partial_low;
  logic [21:0] partial_high;
  logic [15:0] phase_next;

  logic cordic_load;
  logic [15:0] estimate;
  logic [15:0] phase;
  logic phase_clk;
  logic [15:0] table_phase;
  logic table_clk;
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_value;

  logic measured_clk;
  logic start_clk;
  logic result_clk;

  // slot counter and clock enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (start) begin
      cycle <= 7'd1;
    end else if (cycle == 7'(CYCLE_RESULT)) begin
      cycle <= '0;
    end else if (cycle != '0) begin
      cycle <= cycle + 7'd1;
    end
  end

  // the gated clock must run through the last cordic step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= wake || start || (cycle != '0 && cycle < 7'(CYCLE_ESTIMATE));
    end
  end

  frd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  assign newton = cycle >= 7'(NEWTON_FIRST) && cycle <= 7'(NEWTON_LAST);
  assign newton_step = cycle[2:0] - 3'(NEWTON_FIRST);

  // operands and normalization
  always_comb begin
    magnitude_bits = (measured_i1[30:0] ^ {31{measured_i1[31]}})
                   | (measured_q1[30:0] ^ {31{measured_q1[31]}})
                   | (measured_i2[30:0] ^ {31{measured_i2[31]}})
                   | (measured_q2[30:0] ^ {31{measured_q2[31]}});
    next_scale = '0;
    for (int b = 15; b < 31; b++) begin
      if (magnitude_bits[b]) begin
        next_scale = 5'(b - 14);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    scale <= next_scale;
  end

  frd_clock_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    gain_value <= gain;
    meta_value <= meta;
  end

  frd_clock_gate u_measured_gate (
    .clk(clk),
    .enable(start || cycle == 7'(CYCLE_SHIFT)),
    .test_enable(scan_en),
    .gated_clk(measured_clk)
  );

  always_ff @(posedge measured_clk) begin
    if (start) begin
      measured_i1 <= sum_i1;
      measured_q1 <= sum_q1;
      measured_i2 <= sum_i2;
      measured_q2 <= sum_q2;
    end else begin
      measured_i1 <= measured_i1 >>> scale;
      measured_q1 <= measured_q1 >>> scale;
      measured_i2 <= measured_i2 >>> scale;
      measured_q2 <= measured_q2 >>> scale;
    end
  end

  assign i1_norm = measured_i1[15:0];
  assign q1_norm = measured_q1[15:0];
  assign i2_norm = measured_i2[15:0];
  assign q2_norm = measured_q2[15:0];

  // coarse estimate
  assign cordic_load = cycle == 7'(CYCLE_PASS);

  frd_cordic u_cordic (
    .clk(lane_clk),
    .rst_n(rst_n),
    .load(cordic_load),
    .x_in(i1_norm),
    .y_in(q1_norm),
    .angle(estimate)
  );

  // harmonics, replaced by the rotated ones
  assign store_active = cycle >= 7'(CYCLE_STORE) && cycle < 7'(CYCLE_STORE + 4);
  assign store = 2'(cycle - 7'(CYCLE_STORE));

  assign coefficient = {b2, a2, b1, a1};

  for (genvar k = 0; k < 4; k++) begin : gen_harmonic
    frd_clock_gate u_gate (
      .clk(clk),
      .enable(start || (store_active && store == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(harmonic_clk[k])
    );

    always_ff @(posedge harmonic_clk[k]) begin
      if (start) begin
        harmonic[k] <= 18'(signed'(coefficient[k]));
      end else begin
        harmonic[k] <= 18'(difference >>> 15);
      end
    end
  end

  // multiplier operands
  assign pass_active = cycle >= 7'(CYCLE_PASS) && cycle < 7'(CYCLE_PASS + 4);
  assign pass = 2'(cycle - 7'(CYCLE_PASS));
  assign pass_i = pass[1] ? i2_norm : i1_norm;
  assign pass_q = pass[1] ? q2_norm : q1_norm;

  assign operand_load = pass_active
                        || (newton && (newton_step == STEP_FIRST_HARMONIC || newton_step == STEP_SECOND_HARMONIC));

  frd_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (pass_active) begin
      operand_x0 <= pass[0] ? 18'(pass_i) : 18'(pass_q);
      operand_x1 <= pass[0] ? -18'(pass_q) : 18'(pass_i);
      operand_y0 <= 16'(harmonic[{pass[1], 1'b0}]);
      operand_y1 <= 16'(harmonic[{pass[1], 1'b1}]);
    end else if (newton_step == STEP_FIRST_HARMONIC) begin
      operand_x0 <= harmonic[0];
      operand_x1 <= harmonic[1];
      operand_y0 <= cos_value;
      operand_y1 <= sin_value;
    end else begin
      operand_x0 <= harmonic[2];
      operand_x1 <= harmonic[3];
      operand_y0 <= cos_value;
      operand_y1 <= sin_value;
    end
  end

  // products change only in the cycle after their operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_load <= 1'b0;
    end else begin
      product_load <= operand_load;
    end
  end

  frd_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product0 <= operand_x0 * operand_y0;
    product1 <= operand_x1 * operand_y1;
  end

  // rotated harmonics and derivative
  assign difference = 35'(product0) - 35'(product1);
  assign derivative = difference_first + (difference <<< 1);

  // each stage loads only in its own step of the iteration
  frd_clock_gate u_difference_gate (
    .clk(clk),
    .enable(newton && newton_step == STEP_DIFFERENCE),
    .test_enable(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_first <= difference;
  end

  frd_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(newton && newton_step == STEP_GRADIENT),
    .test_enable(scan_en),
    .gated_clk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient <= 20'(derivative >>> 15);
  end

  // step times gain, split in two halves
  frd_clock_gate u_partial_gate (
    .clk(clk),
    .enable(newton && newton_step == STEP_PARTIAL),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= 26'(gradient[9:0]) * 26'(gain_value);
    partial_high <= 22'(signed'(gradient[19:10]) * signed'({1'b0, gain_value}));
  end

  assign phase_next = 16'(({phase, 16'd0} + {partial_high, 10'd0} + {6'd0, partial_low}) >> 16);

  // phase register
  frd_clock_gate u_phase_gate (
    .clk(clk),
    .enable(cycle == 7'(CYCLE_ESTIMATE) || (newton && newton_step == STEP_UPDATE)),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (cycle == 7'(CYCLE_ESTIMATE)) begin
      phase <= estimate;
    end else begin
      phase <= phase_next;
    end
  end

  assign table_phase = (newton_step == STEP_DOUBLE) ? {phase[14:0], 1'b0} : phase;

  // the table feeds the operands only at the two harmonic steps, so its two stages clock in steps 0 to 2
  frd_clock_gate u_table_gate (
    .clk(clk),
    .enable(newton && newton_step < STEP_SECOND_HARMONIC),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  frd_sincos u_sincos (
    .clk(table_clk),
    .phase(table_phase),
    .sin_value(sin_value),
    .cos_value(cos_value)
  );

  // result, zero outside its cycle
  frd_clock_gate u_result_gate (
    .clk(clk),
    .enable(cycle == 7'(CYCLE_RESULT) || result_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_phase <= '0;
      result_meta <= '0;
    end else if (cycle == 7'(CYCLE_RESULT)) begin
      result_valid <= 1'b1;
      result_phase <= phase;
      result_meta <= meta_value;
    end else begin
      result_valid <= 1'b0;
      result_phase <= '0;
      result_meta <= '0;
    end
  end

endmodule
