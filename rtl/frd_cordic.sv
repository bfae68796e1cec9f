module frd_cordic (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic [15:0] angle
);

  localparam int STEPS = frd_pkg::CORDIC_STEPS;

  // atan(2^-i) in turns scaled by 2^16
  localparam logic [15:0] ARCTANGENT [0:STEPS-1] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  logic [3:0] iteration;
  logic busy;
  logic signed [18:0] x_value;
  logic signed [18:0] y_value;
  logic signed [18:0] x_start;
  logic signed [18:0] y_start;
  logic signed [18:0] x_shifted;
  logic signed [18:0] y_shifted;
  logic [15:0] arctangent;

  assign busy = iteration != 4'(STEPS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= 4'(STEPS);
    end else if (load) begin
      iteration <= '0;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  assign x_start = 19'(x_in);
  assign y_start = 19'(y_in);

  assign x_shifted = x_value >>> iteration;
  assign y_shifted = y_value >>> iteration;

  always_comb begin
    arctangent = '0;
    for (int i = 0; i < STEPS; i++) begin
      if (iteration == 4'(i)) begin
        arctangent = ARCTANGENT[i];
      end
    end
  end

  // pre-rotation, then one iteration a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      if (x_in[15]) begin
        x_value <= -x_start;
        y_value <= -y_start;
        angle <= 16'd32768;
      end else begin
        x_value <= x_start;
        y_value <= y_start;
        angle <= '0;
      end
    end else if (busy) begin
      if (!y_value[18]) begin
        x_value <= x_value + y_shifted;
        y_value <= y_value - x_shifted;
        angle <= angle + arctangent;
      end else begin
        x_value <= x_value - y_shifted;
        y_value <= y_value + x_shifted;
        angle <= angle - arctangent;
      end
    end
  end

endmodule
