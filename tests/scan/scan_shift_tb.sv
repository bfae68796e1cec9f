`timescale 1ns/1ps

module scan_shift_tb;

  localparam int chains = 9;
  localparam real period = 40.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic [6:0] smp_chan = '0;
  logic ramp_strobe = 1'b0;
  logic frm_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [8:0] scan_in = '0;
  logic frm_valid;
  logic [31:0] frm_flux;
  logic [6:0] frm_chan;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;
  logic [8:0] scan_out;

  int length [chains];
  int gated [chains];
  bit invert [chains];
  int arrival [chains];
  int mismatches [chains];
  int unknowns [chains];
  bit [chains-1:0] pattern [];
  int longest = 0;
  int failed = 0;
  bit random_pattern = 1'b0;
  int unsigned seed = 1;
  int margin = 100;
  string activity;
  bit dumping = 1'b0;
  bit enables_low = 1'b0;
  int gates = -1;
  int gates_seen = 0;
  int enabled_edges = 0;
  int captures = 0;
  int edges = 0;
  int sram_ports = 0;
  int sram_pins_listed = -1;
  int sram_failed = 0;
  event sram_report;

  always #(period / 2) clk_core = ~clk_core;
  always #(period / 2) clk_ring = ~clk_ring;

  frdemod dut (.*);

  always @(posedge clk_core) edges++;

  // a walking one, a walking zero, then alternating bits
  function automatic bit pattern_bit(int index);
    if (index < 32) return index == 0;
    if (index < 64) return index != 40;
    return index[0];
  endfunction

  // bits that follow the pattern are not checked
  function automatic bit [chains-1:0] tail_bits();
    return random_pattern ? chains'($urandom) : '0;
  endfunction

  initial begin
    random_pattern = $test$plusargs("random_pattern");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("activity=%s", activity));
    enables_low = $test$plusargs("enables_low");
    void'($value$plusargs("gates=%d", gates));
    void'($value$plusargs("captures=%d", captures));
    void'($urandom(seed));

    for (int chain = 0; chain < chains; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      invert[chain] = value != 0;
      if (!$value$plusargs($sformatf("gated%0d=%%d", chain), gated[chain])) gated[chain] = 0;
      arrival[chain] = -1;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern = new[longest + margin];
    foreach (pattern[index]) pattern[index] = random_pattern ? chains'($urandom) : {chains{pattern_bit(index)}};
    // an all-zero draw would leave the chains idle
    if (random_pattern && pattern.or() == '0) pattern[0] = '1;

    // reset with the clocks running; scan_mode bypasses the synchronizers
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;

    // the netlist ties every clock gate's functional enable low, so only scan_en can open them
    if (enables_low) begin
      $display("clock gates: %0d in the netlist, %0d expected", gates_seen, gates);
      if (gates_seen != gates) begin
        $error("SCAN FAIL %0d clock gates, %0d expected", gates_seen, gates);
        $finish;
      end
    end

    // after edge cycle, the last flop of a chain holds the bit pushed length - 1 edges earlier
    for (int cycle = 0; cycle < longest + pattern.size(); cycle++) begin
      // the dump starts once the longest chain is full, so it holds steady shifting only
      if (activity != "" && cycle == longest) begin
        $dumpfile(activity);
        $dumpvars(1, dut);
        dumping = 1'b1;
        $display("activity: %s from %0t, %0d cycles", activity, $realtime, pattern.size());
      end
      scan_in = cycle < pattern.size() ? pattern[cycle] : tail_bits();
      @(negedge clk_core);
      for (int chain = 0; chain < chains; chain++) begin
        automatic int index = cycle - length[chain] + 1;
        automatic logic seen = scan_out[chain] ^ invert[chain];
        if (seen === 1'b1 && arrival[chain] < 0) arrival[chain] = cycle + 1;
        if (index >= pattern.size()) continue;
        if (index >= 0 && $isunknown(seen)) unknowns[chain]++;
        else if (index >= 0 ? seen !== pattern[index][chain] : seen === 1'b1) mismatches[chain]++;
      end
    end

    // each capture is one clock with scan_en low after a full load of random bits
    for (int capture = 0; capture < captures; capture++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        scan_in = chains'($urandom);
        @(negedge clk_core);
      end
      scan_en = 1'b0;
      @(negedge clk_core);
      scan_en = 1'b1;
    end

    for (int chain = 0; chain < chains; chain++) begin
      if (unknowns[chain] == 0 && mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d behind clock gates, flushed %0d bits",
                 chain, length[chain], gated[chain], pattern.size());
      end else begin
        failed++;
        $display("chain %0d: %0d flops expected, %0d behind clock gates, head seen after %0d, %0d unknown, %0d wrong of %0d bits",
                 chain, length[chain], gated[chain], arrival[chain], unknowns[chain], mismatches[chain], pattern.size());
      end
    end
    if (enables_low && enabled_edges > 0) begin
      failed++;
      $display("clock gates: GATE not low at %0d clock edges", enabled_edges);
    end
    if (failed == 0) $display("SCAN PASS %0d chains, longest %0d flops", chains, longest);
    else $error("SCAN FAIL %0d of %0d chains", failed, chains);

    // the SRAM enable pins listed from the netlist, against the ports of the macro models
    if (sram_pins_listed >= 0) begin
      -> sram_report;
      #1;
      if (sram_pins_listed != sram_ports) begin
        sram_failed++;
        $display("SRAM FAIL %0d enable pins watched, %0d ports in the macros", sram_pins_listed, sram_ports);
      end
      if (sram_failed == 0)
        $display("SRAM PASS %0d enable pins low in every shift cycle, each following its enable at %0d captures",
                 sram_ports, captures);
      else $error("SRAM FAIL %0d of %0d enable pins", sram_failed, sram_ports);
    end
    $finish;
  end

endmodule

// every clock gate, with the edges at which its functional enable was not low
module gate_watch (input logic enable, input logic clock);

  initial scan_shift_tb.gates_seen++;

  always @(posedge clock)
    if (scan_shift_tb.enables_low && enable !== 1'b0) scan_shift_tb.enabled_edges++;

endmodule

bind sg13g2_slgcp_1 gate_watch gate_watch (.enable(GATE), .clock(CLK));

// an SRAM enable pin in shift and at each capture, sampled at the clock port ahead of the tree's delta cycles
module sram_enable_watch #(parameter string name = "") (input logic clock, input logic pin, input logic enable);

  int shift_cycles = 0;
  int clock_edges = 0;
  int not_low = 0;
  int unknown = 0;
  int first = -1;
  int captured = 0;
  int enabled = 0;
  int wrong = 0;

  always @(posedge scan_shift_tb.clk_core)
    if (scan_shift_tb.scan_en === 1'b1) begin
      shift_cycles++;
      if (pin !== 1'b0) begin
        not_low++;
        unknown += $isunknown(pin);
        if (first < 0) first = scan_shift_tb.edges;
      end
    end else if (scan_shift_tb.scan_en === 1'b0) begin
      captured++;
      if ($isunknown(enable) || pin !== enable) wrong++;
      else enabled += enable;
    end

  always @(posedge clock)
    if (scan_shift_tb.scan_en === 1'b1) clock_edges++;

  always @(scan_shift_tb.sram_report) begin
    automatic int problems = 0;
    $display("sram enable %s: %0d shift cycles, %0d clock edges, %0d not low; %0d captures, %0d with the enable high, %0d not following it",
             name, shift_cycles, clock_edges, not_low, captured, enabled, wrong);
    if (shift_cycles == 0 || clock_edges != shift_cycles) begin
      problems++;
      $display("SRAM FAIL %s: %0d clock edges in %0d shift cycles", name, clock_edges, shift_cycles);
    end
    if (not_low > 0) begin
      problems++;
      $display("SRAM FAIL %s: not low in %0d of %0d shift cycles (%0d unknown), first at clock edge %0d",
               name, not_low, shift_cycles, unknown, first);
    end
    if (captured != scan_shift_tb.captures || wrong > 0) begin
      problems++;
      $display("SRAM FAIL %s: %0d of %0d captures do not follow the enable, %0d captures made",
               name, wrong, captured, scan_shift_tb.captures);
    end
    // a capture that saw only one value of the enable cannot tell a stuck pin from a following one
    if (captured > 0 && wrong == 0 && (enabled == 0 || enabled == captured)) begin
      problems++;
      $display("SRAM FAIL %s: the enable was high at %0d of %0d captures", name, enabled, captured);
    end
    if (problems > 0) scan_shift_tb.sram_failed++;
  end

endmodule

// accesses of one SRAM port while the activity is dumped
module sram_port_count (input logic clock, input logic enable, input logic read, input logic write);

  int cycles = 0;
  int accesses = 0;

  initial scan_shift_tb.sram_ports++;

  always @(posedge clock)
    if (scan_shift_tb.dumping) begin
      cycles++;
      if (enable === 1'b1 && (read === 1'b1 || write === 1'b1)) accesses++;
    end

  final
    if (scan_shift_tb.dumping) $display("sram port %m: %0d accesses in %0d cycles", accesses, cycles);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_count port_b (.clock(B_CLK), .enable(B_MEN), .read(B_REN), .write(B_WEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_port_count port_a (.clock(A_CLK), .enable(A_MEN), .read(A_REN), .write(A_WEN));
