`timescale 1ns/1ps

module frdemod_reset_tb;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic [6:0] smp_chan = '0;
  logic ramp_strobe = 1'b0;
  logic frm_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic frm_valid;
  logic [31:0] frm_flux;
  logic [6:0] frm_chan;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;
  int unknown = 0;
  int checked = 0;

  always #3.472 clk_core = ~clk_core;
  always #25 clk_ring = ~clk_ring;

  frdemod dut (.*);

  // control outputs after reset
  always @(posedge clk_core) begin
    if (rst_core_n && rst_ring_n) begin
      checked++;
      if ($isunknown({frm_valid, ring_out_valid, ring_out_sop})) begin
        unknown++;
        if (unknown < 10) $display("unknown control output at %t: frm_valid=%b ring_out_valid=%b ring_out_sop=%b", $time, frm_valid, ring_out_valid, ring_out_sop);
      end
    end
  end

  // strobes and a sample stream keep the datapath moving
  initial begin
    repeat (20) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (20000) begin
      @(negedge clk_core);
      smp_valid = ($urandom_range(0, 8) != 0);
      smp_chan = smp_chan + 7'd1;
      smp_data = 16'($urandom);
      ramp_strobe = ($urandom_range(0, 4999) == 0);
    end
    if (unknown == 0 && checked > 0) $display("XCHECK PASS %0d cycles", checked);
    else $error("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule
