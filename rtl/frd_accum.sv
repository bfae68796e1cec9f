module frd_accum
  import frd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       request_valid,
  input  logic [CHAN_BITS:0]         request_addr,
  input  logic                       lane_valid,
  input  logic [CHAN_BITS:0]         lane_addr,

  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic signed [REF_BITS-1:0] reference_value,
  input  logic                       blanked,
  input  logic                       seen,

  output logic signed [SUM_BITS-1:0] lane_sum,
  output logic                       sat_inc,

  output logic                       a_men,
  output logic                       a_ren,
  output logic [CHAN_BITS:0]         a_addr,
  input  logic [SUM_BITS-1:0]        a_dout,
  output logic                       b_men,
  output logic                       b_wen,
  output logic [CHAN_BITS:0]         b_addr,
  output logic [SUM_BITS-1:0]        b_din
);

  localparam int PRODUCT_BITS = SAMPLE_BITS + REF_BITS;
  localparam int SHIFTED_BITS = PRODUCT_BITS - PRODUCT_SHIFT;
  localparam logic signed [SUM_BITS:0] SUM_MAX = {2'b00, {(SUM_BITS-1){1'b1}}};
  localparam logic signed [SUM_BITS:0] SUM_MIN = {2'b11, {(SUM_BITS-1){1'b0}}};

  logic                              gate_enable;
  logic [3:0]                        request_history;
  logic                              gated_clk;

  logic                              valid_s7;
  logic [CHAN_BITS:0]                addr_s7;
  logic                              valid_s8;
  logic [CHAN_BITS:0]                addr_s8;
  logic                              valid_s9;
  logic [CHAN_BITS:0]                addr_s9;
  logic                              valid_s10;
  logic [CHAN_BITS:0]                addr_s10;
  logic                              valid_s11;
  logic [CHAN_BITS:0]                addr_s11;

  logic signed [SAMPLE_BITS-1:0]     sample_s8;
  logic signed [REF_BITS-1:0]        reference_s8;
  logic signed [SHIFTED_BITS-1:0]    product_s9;
  logic signed [SUM_BITS-1:0]        read_s9;
  logic                              seen_s9;
  logic                              forward1_s9;
  logic                              forward2_s9;
  logic                              forward3_s9;
  logic signed [SUM_BITS-1:0]        sum_s11;
  logic signed [SUM_BITS-1:0]        sum_s12;

  logic signed [PRODUCT_BITS-1:0]    product;
  logic signed [SUM_BITS-1:0]        old_sum;
  logic signed [SUM_BITS:0]          new_sum;
  logic                              saturate_high;
  logic                              saturate_low;

  // clock gate, open from the request until the last stage has drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_history <= '0;
      gate_enable <= 1'b0;
    end else begin
      request_history <= {request_history[2:0], request_valid | lane_valid};
      gate_enable <= request_valid | lane_valid | (|request_history);
    end
  end

  frd_clock_gate u_cg (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // port A request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= '0;
      valid_s7 <= 1'b0;
      addr_s7 <= '0;
    end else begin
      a_men <= request_valid | lane_valid;
      a_ren <= request_valid | lane_valid;
      a_addr <= lane_valid ? lane_addr : request_addr;
      valid_s7 <= request_valid;
      addr_s7 <= request_addr;
    end
  end

  // operands and forwarding matches
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s8 <= 1'b0;
      addr_s8 <= '0;
      sample_s8 <= '0;
      reference_s8 <= '0;
      forward1_s9 <= 1'b0;
      forward2_s9 <= 1'b0;
      forward3_s9 <= 1'b0;
    end else begin
      valid_s8 <= valid_s7;
      addr_s8 <= addr_s7;
      sample_s8 <= sample;
      reference_s8 <= blanked ? '0 : reference_value;
      forward1_s9 <= valid_s9 & (addr_s9 == addr_s8);
      forward2_s9 <= valid_s10 & (addr_s10 == addr_s8);
      forward3_s9 <= valid_s11 & (addr_s11 == addr_s8);
    end
  end

  // product
  assign product = sample_s8 * reference_s8;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_s9 <= '0;
      read_s9 <= '0;
      seen_s9 <= 1'b0;
      valid_s9 <= 1'b0;
      addr_s9 <= '0;
    end else begin
      product_s9 <= SHIFTED_BITS'(product >>> PRODUCT_SHIFT);
      read_s9 <= a_dout;
      seen_s9 <= seen;
      valid_s9 <= valid_s8;
      addr_s9 <= addr_s8;
    end
  end

  assign lane_sum = read_s9;

  // sum with forwarding of the three sums not yet readable
  always_comb begin
    if (forward1_s9) begin
      old_sum = b_din;
    end else if (forward2_s9) begin
      old_sum = sum_s11;
    end else if (forward3_s9) begin
      old_sum = sum_s12;
    end else if (seen_s9) begin
      old_sum = read_s9;
    end else begin
      old_sum = '0;
    end
  end

  assign new_sum = (SUM_BITS+1)'(old_sum) + (SUM_BITS+1)'(product_s9);
  assign saturate_high = new_sum > SUM_MAX;
  assign saturate_low = new_sum < SUM_MIN;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_din <= '0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_addr <= '0;
      sat_inc <= 1'b0;
      valid_s10 <= 1'b0;
      addr_s10 <= '0;
      sum_s11 <= '0;
      valid_s11 <= 1'b0;
      addr_s11 <= '0;
      sum_s12 <= '0;
    end else begin
      if (saturate_high) begin
        b_din <= SUM_MAX[SUM_BITS-1:0];
      end else if (saturate_low) begin
        b_din <= SUM_MIN[SUM_BITS-1:0];
      end else begin
        b_din <= new_sum[SUM_BITS-1:0];
      end
      b_men <= valid_s9;
      b_wen <= valid_s9;
      b_addr <= addr_s9;
      sat_inc <= valid_s9 & (saturate_high | saturate_low);
      valid_s10 <= valid_s9;
      addr_s10 <= addr_s9;
      sum_s11 <= b_din;
      valid_s11 <= valid_s10;
      addr_s11 <= addr_s10;
      sum_s12 <= sum_s11;
    end
  end

endmodule
