module frd_seen
  import frd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               open,
  input  logic               open_parity,

  input  logic               sample_valid,
  input  logic [CHAN_BITS:0] sample_addr,
  output logic               sample_seen,

  input  logic [CHAN_BITS:0] lane_addr,
  output logic               lane_seen
);

  logic [2*CHANNELS-1:0] seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      for (int index = 0; index < 2*CHANNELS; index++) begin
        if (open && (index / CHANNELS == int'(open_parity))) begin
          seen[index] <= 1'b0;
        end else if (sample_valid && (index == int'(sample_addr))) begin
          seen[index] <= 1'b1;
        end
      end
    end
  end

  assign sample_seen = seen[sample_addr];
  assign lane_seen = seen[lane_addr];

endmodule
