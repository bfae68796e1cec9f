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

  // idle reset case, filled in by the watchers of the gates and of the gated registers
  event window_open;
  event window_hold;
  event window_check;
  event windows_closed;
  bit in_window = 1'b0;
  realtime last_enabled = 0;
  int gates = 0;
  int gated_edges = 0;
  int gated_resets = -1;
  int registers_reset = 0;
  int registers_wrong = 0;
  int registers_unreset = 0;
  int failures = 0;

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

  function automatic void wrong_register(string name, string gate, logic value);
    registers_wrong++;
    if (registers_wrong < 10) $display("idle reset: %s behind %s holds %b", name, gate, value);
  endfunction

  function automatic void unreset_register(string name, string gate);
    registers_unreset++;
    if (registers_unreset < 10) $display("idle reset: %s behind %s saw no reset", name, gate);
  endfunction

  // a reset of one domain while every gate is closed, then a check of the registers behind the gates
  task automatic idle_reset(string name, ref logic reset_n, ref logic clock, input int hold);
    in_window = 1'b1;
    -> window_open;
    @(negedge clock);
    reset_n = 1'b0;
    repeat (hold) @(negedge clock);
    -> window_hold;
    #1;
    reset_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    -> window_check;
    #1;
    in_window = 1'b0;
    $display("idle %s reset: %0d gated edges, %0d gated registers reset so far, %0d wrong",
             name, gated_edges, registers_reset, registers_wrong);
  endtask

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

    // the stream stops, and the resets come once every gate has been closed for 16 cycles
    smp_valid = 1'b0;
    ramp_strobe = 1'b0;
    for (int cycle = 0; cycle < 5000 && $realtime - last_enabled <= 16 * 6.944; cycle++) @(posedge clk_core);
    if ($realtime - last_enabled <= 16 * 6.944) begin
      failures++;
      $display("idle reset: a clock gate was still enabled 5000 cycles after the stream stopped");
    end else begin
      idle_reset("core", rst_core_n, clk_core, 4);
      idle_reset("ring", rst_ring_n, clk_ring, 2);
      -> windows_closed;
      #1;
    end
    if (gated_edges > 0) begin
      failures++;
      $display("idle reset: %0d edges of a gated clock while the gates should be closed", gated_edges);
    end
    if (registers_wrong > 0) failures++;
    if (gated_resets >= 0 && registers_reset != gated_resets) begin
      failures++;
      $display("idle reset: %0d gated registers reset with their clock stopped, %0d expected", registers_reset, gated_resets);
    end
    $display("idle reset: %0d clock gates, %0d gated registers with a reset checked%s", gates, registers_reset,
             gated_resets >= 0 ? $sformatf(" of %0d", gated_resets) : ", none expected");

    // the stream again after the resets
    repeat (2000) begin
      @(negedge clk_core);
      smp_valid = ($urandom_range(0, 8) != 0);
      smp_chan = smp_chan + 7'd1;
      smp_data = 16'($urandom);
    end
    if (unknown == 0 && checked > 0 && failures == 0) $display("XCHECK PASS %0d cycles", checked);
    else $error("XCHECK FAIL %0d of %0d cycles with an unknown control output, %0d idle reset failures",
                unknown, checked, failures);
    $finish;
  end

endmodule

// a clock gate: the last time its enable was not low, and its output edges during the idle resets
module gate_watch (input logic enable, input logic clock, input logic gated_clock, inout wire latch_input);

  initial frdemod_reset_tb.gates++;

  always @(posedge clock)
    if (enable !== 1'b0) frdemod_reset_tb.last_enabled = $realtime;

  always @(posedge gated_clock)
    if (frdemod_reset_tb.in_window) frdemod_reset_tb.gated_edges++;

  // the gate is held closed through the idle resets at the latch input of the kit's cell model,
  // because some enables are raised by the reset itself
  always @(frdemod_reset_tb.window_open) force latch_input = 1'b0;
  always @(frdemod_reset_tb.window_check) release latch_input;

endmodule

bind sg13g2_slgcp_1 gate_watch gate_watch (.enable(GATE), .clock(CLK), .gated_clock(GCLK), .latch_input(int_fwire_test));
