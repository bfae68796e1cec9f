`timescale 1ns/1ps

// scan_en raised in the middle of the locked bench's traffic, one window at a time, each opened right after
// an edge at which a port not yet covered was enabled; a port is covered once it was enabled right before a
// window and its enable rose again inside one
module sram_scan_windows;

  localparam int ports = 12;
  localparam int gap_edges = 200;
  localparam int most_windows = 48;

  // a window is longer than a lane slot (72 cycles), so that it spans the next calibration read
  localparam int window_edges = 80;

  bit enabled_last [ports];
  bit opened_after [ports];
  bit requested [ports];
  int windows = 0;
  int failed = 0;
  event opening;
  event report;

  sram_pin_watch #(0, "sums_i1.u_macro A_MEN") sums_i1_a (
    .clock(frdemod_tb.dut.sums_i1.u_macro.A_CLK), .pin(frdemod_tb.dut.sums_i1.u_macro.A_MEN), .enable(frdemod_tb.dut.sums_i1.a_men));
  sram_pin_watch #(1, "sums_i1.u_macro B_MEN") sums_i1_b (
    .clock(frdemod_tb.dut.sums_i1.u_macro.B_CLK), .pin(frdemod_tb.dut.sums_i1.u_macro.B_MEN), .enable(frdemod_tb.dut.sums_i1.b_men));
  sram_pin_watch #(2, "sums_q1.u_macro A_MEN") sums_q1_a (
    .clock(frdemod_tb.dut.sums_q1.u_macro.A_CLK), .pin(frdemod_tb.dut.sums_q1.u_macro.A_MEN), .enable(frdemod_tb.dut.sums_q1.a_men));
  sram_pin_watch #(3, "sums_q1.u_macro B_MEN") sums_q1_b (
    .clock(frdemod_tb.dut.sums_q1.u_macro.B_CLK), .pin(frdemod_tb.dut.sums_q1.u_macro.B_MEN), .enable(frdemod_tb.dut.sums_q1.b_men));
  sram_pin_watch #(4, "sums_i2.u_macro A_MEN") sums_i2_a (
    .clock(frdemod_tb.dut.sums_i2.u_macro.A_CLK), .pin(frdemod_tb.dut.sums_i2.u_macro.A_MEN), .enable(frdemod_tb.dut.sums_i2.a_men));
  sram_pin_watch #(5, "sums_i2.u_macro B_MEN") sums_i2_b (
    .clock(frdemod_tb.dut.sums_i2.u_macro.B_CLK), .pin(frdemod_tb.dut.sums_i2.u_macro.B_MEN), .enable(frdemod_tb.dut.sums_i2.b_men));
  sram_pin_watch #(6, "sums_q2.u_macro A_MEN") sums_q2_a (
    .clock(frdemod_tb.dut.sums_q2.u_macro.A_CLK), .pin(frdemod_tb.dut.sums_q2.u_macro.A_MEN), .enable(frdemod_tb.dut.sums_q2.a_men));
  sram_pin_watch #(7, "sums_q2.u_macro B_MEN") sums_q2_b (
    .clock(frdemod_tb.dut.sums_q2.u_macro.B_CLK), .pin(frdemod_tb.dut.sums_q2.u_macro.B_MEN), .enable(frdemod_tb.dut.sums_q2.b_men));
  sram_pin_watch #(8, "cal_carrier.u_macro A_MEN") cal_carrier_a (
    .clock(frdemod_tb.dut.cal_carrier.u_macro.A_CLK), .pin(frdemod_tb.dut.cal_carrier.u_macro.A_MEN), .enable(frdemod_tb.dut.cal_carrier.men));
  sram_pin_watch #(9, "cal_curve.u_macro A_MEN") cal_curve_a (
    .clock(frdemod_tb.dut.cal_curve.u_macro.A_CLK), .pin(frdemod_tb.dut.cal_curve.u_macro.A_MEN), .enable(frdemod_tb.dut.cal_curve.men));
  sram_pin_watch #(10, "unwrap_state.u_macro A_MEN") unwrap_state_a (
    .clock(frdemod_tb.dut.unwrap_state.u_macro.A_CLK), .pin(frdemod_tb.dut.unwrap_state.u_macro.A_MEN), .enable(frdemod_tb.dut.unwrap_state.men));
  sram_pin_watch #(11, "frame_buffer.u_macro A_MEN") frame_buffer_a (
    .clock(frdemod_tb.dut.frame_buffer.u_macro.A_CLK), .pin(frdemod_tb.dut.frame_buffer.u_macro.A_MEN), .enable(frdemod_tb.dut.frame_buffer.men));

  function automatic int count_covered();
    int count = 0;
    foreach (opened_after[port]) count += opened_after[port] && requested[port];
    return count;
  endfunction

  function automatic bit wanted();
    foreach (opened_after[port]) if (enabled_last[port] && !(opened_after[port] && requested[port])) return 1'b1;
    return 1'b0;
  endfunction

  // the pins are read at the rising edges and the windows open and close at the falling ones
  initial begin
    wait (frdemod_tb.stimulus_on === 1'b1);
    while (count_covered() < ports && windows < most_windows && !frdemod_tb.stimulus_done) begin
      @(negedge frdemod_tb.clk_core);
      if (!wanted()) continue;
      -> opening;
      foreach (opened_after[port]) opened_after[port] |= enabled_last[port];
      frdemod_tb.scan_en = 1'b1;
      repeat (window_edges) @(negedge frdemod_tb.clk_core);
      frdemod_tb.scan_en = 1'b0;
      windows++;
      repeat (gap_edges) @(negedge frdemod_tb.clk_core);
    end

    -> report;
    #1;
    if (failed == 0)
      $display("SRAM PASS %0d enable pins low at every edge of %0d scan windows, each enabled right before one and inside one",
               ports, windows);
    else $error("SRAM FAIL %0d of %0d enable pins", failed, ports);
    $finish;
  end

endmodule

module sram_pin_watch #(parameter int index = 0, parameter string name = "")
  (input logic clock, input logic pin, input logic enable);

  int window_edges = 0;
  int not_low = 0;
  int first = -1;
  int requests = 0;
  int enabled_before = 0;

  always @(posedge clock) begin
    sram_scan_windows.enabled_last[index] = frdemod_tb.scan_en === 1'b0 && pin === 1'b1;
    if (frdemod_tb.scan_en === 1'b1) begin
      window_edges++;
      if (pin !== 1'b0) begin
        not_low++;
        if (first < 0) first = frdemod_tb.core_posedges;
      end
      if (enable === 1'b1) begin
        requests++;
        sram_scan_windows.requested[index] = 1'b1;
      end
    end
  end

  always @(sram_scan_windows.opening) enabled_before += sram_scan_windows.enabled_last[index];

  always @(sram_scan_windows.report) begin
    automatic int problems = 0;
    $display("sram enable %s: %0d edges with scan_en high, %0d with the enable high, %0d not low; enabled at the edge before %0d of %0d windows",
             name, window_edges, requests, not_low, enabled_before, sram_scan_windows.windows);
    if (window_edges == 0 || not_low > 0) begin
      problems++;
      $display("SRAM FAIL %s: not low at %0d of %0d edges with scan_en high, first at core edge %0d",
               name, not_low, window_edges, first);
    end
    if (enabled_before == 0 || requests == 0) begin
      problems++;
      $display("SRAM FAIL %s: not covered, enabled at the edge before %0d windows and at %0d edges inside them",
               name, enabled_before, requests);
    end
    if (problems > 0) sram_scan_windows.failed++;
  end

endmodule

bind frdemod_tb sram_scan_windows sram_scan_windows ();
