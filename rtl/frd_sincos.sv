module frd_sincos (
  input  logic clk,
  input  logic [15:0] phase,
  output logic signed [15:0] sin_value,
  output logic signed [15:0] cos_value
);

  // quarter wave, 32767 * sin(2 * pi * k / 256)
  localparam logic [14:0] QUARTER_WAVE [0:64] = '{
    15'd0,     15'd804,   15'd1608,  15'd2410,  15'd3212,  15'd4011,  15'd4808,  15'd5602,
    15'd6393,  15'd7179,  15'd7962,  15'd8739,  15'd9512,  15'd10278, 15'd11039, 15'd11793,
    15'd12539, 15'd13279, 15'd14010, 15'd14732, 15'd15446, 15'd16151, 15'd16846, 15'd17530,
    15'd18204, 15'd18868, 15'd19519, 15'd20159, 15'd20787, 15'd21403, 15'd22005, 15'd22594,
    15'd23170, 15'd23731, 15'd24279, 15'd24811, 15'd25329, 15'd25832, 15'd26319, 15'd26790,
    15'd27245, 15'd27683, 15'd28105, 15'd28510, 15'd28898, 15'd29268, 15'd29621, 15'd29956,
    15'd30273, 15'd30571, 15'd30852, 15'd31113, 15'd31356, 15'd31580, 15'd31785, 15'd31971,
    15'd32137, 15'd32285, 15'd32412, 15'd32521, 15'd32609, 15'd32678, 15'd32728, 15'd32757,
    15'd32767
  };

  logic [14:0] direct_offset;
  logic [14:0] mirror_offset;
  logic [14:0] sin_offset;
  logic [14:0] cos_offset;
  logic [14:0] sin_base;
  logic [9:0] sin_slope;
  logic [14:0] cos_base;
  logic [9:0] cos_slope;

  logic [14:0] sin_base_q;
  logic [9:0] sin_slope_q;
  logic [7:0] sin_fraction_q;
  logic sin_negate_q;
  logic [14:0] cos_base_q;
  logic [9:0] cos_slope_q;
  logic [7:0] cos_fraction_q;
  logic cos_negate_q;

  logic [9:0] sin_ramp;
  logic [9:0] cos_ramp;
  logic signed [15:0] sin_magnitude;
  logic signed [15:0] cos_magnitude;

  // fold into the first quarter
  assign direct_offset = {1'b0, phase[13:0]};
  assign mirror_offset = 15'd16384 - direct_offset;
  assign sin_offset = phase[14] ? mirror_offset : direct_offset;
  assign cos_offset = phase[14] ? direct_offset : mirror_offset;

  // table entry and slope to the next one
  always_comb begin
    sin_base = QUARTER_WAVE[64];
    sin_slope = '0;
    cos_base = QUARTER_WAVE[64];
    cos_slope = '0;
    for (int k = 0; k < 64; k++) begin
      if (sin_offset[14:8] == 7'(k)) begin
        sin_base = QUARTER_WAVE[k];
        sin_slope = 10'(QUARTER_WAVE[k + 1] - QUARTER_WAVE[k]);
      end
      if (cos_offset[14:8] == 7'(k)) begin
        cos_base = QUARTER_WAVE[k];
        cos_slope = 10'(QUARTER_WAVE[k + 1] - QUARTER_WAVE[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sin_base_q <= sin_base;
    sin_slope_q <= sin_slope;
    sin_fraction_q <= sin_offset[7:0];
    sin_negate_q <= phase[15];
    cos_base_q <= cos_base;
    cos_slope_q <= cos_slope;
    cos_fraction_q <= cos_offset[7:0];
    cos_negate_q <= phase[15] ^ phase[14];
  end

  // interpolate and restore the sign
  assign sin_ramp = 10'((18'(sin_slope_q) * 18'(sin_fraction_q)) >> 8);
  assign cos_ramp = 10'((18'(cos_slope_q) * 18'(cos_fraction_q)) >> 8);
  assign sin_magnitude = signed'({1'b0, sin_base_q + {5'd0, sin_ramp}});
  assign cos_magnitude = signed'({1'b0, cos_base_q + {5'd0, cos_ramp}});

  always_ff @(posedge clk) begin
    sin_value <= sin_negate_q ? -sin_magnitude : sin_magnitude;
    cos_value <= cos_negate_q ? -cos_magnitude : cos_magnitude;
  end

endmodule
