`timescale 1ns/1ps

// switches the dump of the bench's design on and off, beside the bench as a second top
module power_window;

  string activity;
  string window;
  int first_sample;
  int last_sample;
  int edges;
  bit dumping = 1'b0;

  initial begin
    if (!$value$plusargs("activity=%s", activity)) activity = "";
    if (!$value$plusargs("window=%s", window)) window = "run";
    if (activity == "") begin
      $display("POWER WINDOW FAIL: no +activity=FILE");
      $finish;
    end
    if (window == "run") begin
      $dumpfile(activity);
      $dumpvars(1, frdemod_tb.dut);
      dumping = 1'b1;
      $display("activity: %s over the whole run from %0t", activity, $realtime);
    end else if (window != "samples") begin
      $display("POWER WINDOW FAIL: +window=%s is neither run nor samples", window);
      $finish;
    end
  end

  // the first and last sample of the case, counted in stimulus edges; reset lines carry none
  initial begin
    if (window == "samples") begin
      wait (frdemod_tb.case_loaded);
      first_sample = -1;
      last_sample = -1;
      for (int line = 0; line < frdemod_tb.line_total; line++) begin
        if (frdemod_tb.core_lines[line][23] && !frdemod_tb.core_lines[line][26]) begin
          if (first_sample < 0) first_sample = line;
          last_sample = line;
        end
      end
      if (first_sample < 0) begin
        $display("POWER WINDOW FAIL: the case has no sample");
        $finish;
      end

      // the bench raises stimulus_on at the falling edge before stimulus edge 0
      wait (frdemod_tb.stimulus_on);
      repeat (first_sample) @(negedge frdemod_tb.clk_core);
      $dumpfile(activity);
      $dumpvars(1, frdemod_tb.dut);
      dumping = 1'b1;
      $display("activity: %s from stimulus edge %0d at %0t", activity, first_sample, $realtime);
      edges = last_sample - first_sample + 1;
      repeat (edges) @(negedge frdemod_tb.clk_core);
      $dumpflush;
      dumping = 1'b0;
      $display("activity: window of %0d core cycles, stimulus edges %0d to %0d, ends at %0t",
               edges, first_sample, last_sample, $realtime);
      $display("POWER WINDOW DONE");
      $finish;
    end
  end

endmodule

// reads and writes of one SRAM port while the activity is dumped
module sram_port_access (input logic clock, input logic enable, input logic read, input logic write);

  int cycles = 0;
  int reads = 0;
  int writes = 0;
  int both = 0;

  always @(posedge clock)
    if (power_window.dumping) begin
      cycles++;
      if (enable === 1'b1)
        case ({read, write})
          2'b11: both++;
          2'b10: reads++;
          2'b01: writes++;
          default: ;
        endcase
    end

  final $display("sram port %m: %0d reads %0d writes %0d write-through in %0d cycles", reads, writes, both, cycles);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_access port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_access port_b (.clock(B_CLK), .enable(B_MEN), .read(B_REN), .write(B_WEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_port_access port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_port_access port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_port_access port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
