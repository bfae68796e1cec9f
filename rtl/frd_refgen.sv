module frd_refgen
  import frd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        sample_ok,
  input  logic [SAMPLE_BITS-1:0]      sample_data,
  input  logic [CHAN_BITS-1:0]        sample_chan,
  input  logic [POSITION_BITS-1:0]    sample_position,
  input  logic                        sample_parity,
  input  logic                        sample_blanked,

  input  logic [23:0]                 carrier,
  input  logic [15:0]                 offset,

  output logic                        request_valid,
  output logic [CHAN_BITS:0]          request_addr,

  output logic [SAMPLE_BITS-1:0]      ref_sample,
  output logic                        ref_blanked,
  output logic signed [REF_BITS-1:0]  ref_cos1,
  output logic signed [REF_BITS-1:0]  ref_sin1,
  output logic signed [REF_BITS-1:0]  ref_cos2,
  output logic signed [REF_BITS-1:0]  ref_sin2,

  output logic                        seen_valid,
  output logic [CHAN_BITS:0]          seen_addr
);

  localparam int DEPTH = 8;

  logic                     ok_pipe      [2:DEPTH];
  logic [CHAN_BITS:0]       addr_pipe    [2:DEPTH];
  logic [SAMPLE_BITS-1:0]   data_pipe    [2:DEPTH-1];
  logic                     blanked_pipe [2:DEPTH-1];
  logic [POSITION_BITS-1:0] position_s2;
  logic [POSITION_BITS-1:0] position_s3;

  logic [15:0]              product_low;
  logic [19:0]              product_high;
  logic [15:0]              offset_s4;
  logic [16:0]              phase_s5;


  // tag and sample delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= DEPTH; stage++) begin
        ok_pipe[stage] <= 1'b0;
        addr_pipe[stage] <= '0;
      end
      for (int stage = 2; stage < DEPTH; stage++) begin
        data_pipe[stage] <= '0;
        blanked_pipe[stage] <= 1'b0;
      end
      position_s2 <= '0;
      position_s3 <= '0;
    end else begin
      ok_pipe[2] <= sample_ok;
      addr_pipe[2] <= {sample_parity, sample_chan};
      data_pipe[2] <= sample_data;
      blanked_pipe[2] <= sample_blanked;
      for (int stage = 3; stage <= DEPTH; stage++) begin
        ok_pipe[stage] <= ok_pipe[stage-1];
        addr_pipe[stage] <= addr_pipe[stage-1];
      end
      for (int stage = 3; stage < DEPTH; stage++) begin
        data_pipe[stage] <= data_pipe[stage-1];
        blanked_pipe[stage] <= blanked_pipe[stage-1];
      end
      position_s2 <= sample_position;
      position_s3 <= position_s2;
    end
  end

  // carrier phase, product in two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      offset_s4 <= '0;
    end else begin
      product_low <= 16'((28'(position_s3) * 28'(carrier[11:0])) >> 12);
      product_high <= 20'(position_s3 * carrier[23:12]);
      offset_s4 <= offset;
    end
  end

  // phase bits 11:0 come from the low product alone, so only bits 31:12 need the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_s5 <= '0;
    end else begin
      phase_s5 <= 17'((20'(product_low) + product_high + {offset_s4, 4'b0000}) >> 3);
    end
  end

  // references
  frd_sincos u_sincos_1 (
    .clk      (clk),
    .phase    (phase_s5[16:1]),
    .sin_value(ref_sin1),
    .cos_value(ref_cos1)
  );

  frd_sincos u_sincos_2 (
    .clk      (clk),
    .phase    (phase_s5[15:0]),
    .sin_value(ref_sin2),
    .cos_value(ref_cos2)
  );

  assign request_valid = ok_pipe[6];
  assign request_addr = addr_pipe[6];
  assign ref_sample = data_pipe[7];
  assign ref_blanked = blanked_pipe[7];
  assign seen_valid = ok_pipe[8];
  assign seen_addr = addr_pipe[8];

endmodule
