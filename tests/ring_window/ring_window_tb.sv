`timescale 1ns/1ps

module ring_window_tb;

  localparam longint RING_PERIOD_PS = 50000;
  localparam longint RING_PHASE_PS = 3217;
  localparam longint CORE_PHASE_PS = 1000;
  // the core reset moves at least this far from every rising clock edge, so that no edge sees it change
  localparam longint MARGIN_PS = 1000;
  localparam longint TIME_LIMIT_PS = 2_000_000_000;
  localparam int RESPONSE_LIMIT = 400;
  localparam int PACKET_GAP = 8;
  localparam logic [7:0] NODE_ADDRESS = 8'h3C;

  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] REFUSED = 8'h80;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] COMMAND = 8'h03;
  localparam logic [7:0] RAMP_PERIOD = 8'h04;
  localparam logic [7:0] BLANK = 8'h05;
  localparam logic [7:0] CAL_CTRL = 8'h10;
  localparam logic [7:0] CAL_DATA_LO = 8'h11;
  localparam logic [7:0] CAL_DATA_HI = 8'h12;

  // cal_curve, channel 37, in the inactive set
  localparam logic [31:0] CURVE_WRITE = 32'h0000_0325;
  localparam logic [31:0] CURVE_READ = 32'h0000_0125;
  localparam logic [63:0] CURVE_WORD = 64'h7E5D3C1B_2A4B6C8D;
  localparam logic [63:0] CURVE_OTHER = 64'h0F1E2D3C_4B5A6978;
  localparam logic [31:0] WINDOW_DATA = 32'h0E7D16D3;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic [6:0]  smp_chan = '0;
  logic        ramp_strobe = 1'b0;
  logic        frm_valid;
  logic [31:0] frm_flux;
  logic [6:0]  frm_chan;
  logic        frm_ready = 1'b1;
  logic        clk_ring = 1'b0;
  logic        rst_ring_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  frdemod dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_chan      (smp_chan),
    .ramp_strobe   (ramp_strobe),
    .frm_valid     (frm_valid),
    .frm_flux      (frm_flux),
    .frm_chan      (frm_chan),
    .frm_ready     (frm_ready),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  longint core_period_ps;
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("error: %s", message);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // clocks, each edge on a whole picosecond
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.944;
    core_period_ps = longint'(period_ns * 1000.0);
    #(CORE_PHASE_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #((core_period_ps / 2) / 1000.0);
      clk_core = 1'b0;
      #((core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #(RING_PHASE_PS / 1000.0);
    forever begin
      clk_ring = 1'b1;
      #((RING_PERIOD_PS / 2) / 1000.0);
      clk_ring = 1'b0;
      #((RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  // core edges
  function automatic longint core_edge_after(input longint t);
    if (t < CORE_PHASE_PS) return CORE_PHASE_PS;
    return CORE_PHASE_PS + ((t - CORE_PHASE_PS) / core_period_ps + 1) * core_period_ps;
  endfunction

  function automatic longint clear_of_core(input longint t);
    longint edge_ps;
    edge_ps = core_edge_after(t - MARGIN_PS - 1);
    return edge_ps <= t + MARGIN_PS ? edge_ps + MARGIN_PS : t;
  endfunction

  // reset samples
  int ring_low_edges = 0;
  longint ring_low_ps = 0;
  int core_high_edges = 0;
  longint core_edge4_ps = 0;

  always @(posedge clk_ring) begin
    if (rst_core_n !== 1'b1) begin
      ring_low_edges++;
      ring_low_ps = now_ps();
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      if (core_high_edges == 4) core_edge4_ps = now_ps();
    end
  end

  // no frame without samples and strobes
  always @(posedge clk_core) begin
    if (!finished && frm_valid !== 1'b0) fail($sformatf("frm_valid is %b at %0d ps", frm_valid, now_ps()));
  end

  // responses
  bit ring_live = 1'b0;
  int response_count = 0;
  int received = 0;
  logic [7:0] packet [0:6];
  logic [7:0] response [0:6];

  always @(posedge clk_ring) begin
    if (ring_live && !finished) begin
      if (ring_out_valid === 1'b1) begin
        if ($isunknown({ring_out_sop, ring_out_data})) begin
          fail($sformatf("ring_out sop %b data %02h unknown at %0d ps", ring_out_sop, ring_out_data, now_ps()));
        end else if (ring_out_sop) begin
          if (received != 0) fail($sformatf("response cut short after %0d bytes at %0d ps", received, now_ps()));
          packet[0] = ring_out_data;
          received = 1;
        end else if (received == 0) begin
          fail($sformatf("ring byte %02h outside a response at %0d ps", ring_out_data, now_ps()));
        end else begin
          packet[received] = ring_out_data;
          received++;
        end
        if (received == 7) begin
          response = packet;
          response_count++;
          received = 0;
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b at %0d ps", ring_out_valid, now_ps()));
      end else if (received != 0) begin
        fail($sformatf("response broken off after %0d bytes at %0d ps", received, now_ps()));
        received = 0;
      end
    end
  end

  // core reset placed against the request's last byte
  longint window_e_ps;
  longint window_fall_ps;
  longint window_rise_ps;
  longint window_edge4_ps;
  int window_low_edges;
  event window_armed;

  function automatic bit place_core_reset(input longint e_ps);
    longint edge1_ps;
    window_e_ps = e_ps;
    window_fall_ps = clear_of_core(e_ps + 2 * MARGIN_PS);
    window_rise_ps = clear_of_core(e_ps + RING_PERIOD_PS + MARGIN_PS);
    edge1_ps = core_edge_after(window_rise_ps);
    window_edge4_ps = edge1_ps + 3 * core_period_ps;
    window_low_edges = ring_low_edges;
    $display("placement: e %0d ps, e+1 %0d ps, e+2 %0d ps; rst_core_n falls %0d ps, rises %0d ps; core edge 1 %0d ps, core edge 4 %0d ps, %0d ps before e+2",
             e_ps, e_ps + RING_PERIOD_PS, e_ps + 2 * RING_PERIOD_PS, window_fall_ps, window_rise_ps,
             edge1_ps, window_edge4_ps, e_ps + 2 * RING_PERIOD_PS - window_edge4_ps);
    if (window_fall_ps > e_ps + RING_PERIOD_PS - MARGIN_PS ||
        window_rise_ps < e_ps + RING_PERIOD_PS + MARGIN_PS ||
        window_rise_ps > e_ps + 2 * RING_PERIOD_PS - MARGIN_PS ||
        window_edge4_ps > e_ps + 2 * RING_PERIOD_PS - MARGIN_PS) begin
      fail("no reset fits the window at this core period");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    forever begin
      @(window_armed);
      #((window_fall_ps - now_ps()) / 1000.0);
      rst_core_n = 1'b0;
      #((window_rise_ps - window_fall_ps) / 1000.0);
      rst_core_n = 1'b1;
    end
  end

  function automatic void check_placement(input string name);
    if (ring_low_edges != window_low_edges + 1 || ring_low_ps != window_e_ps + RING_PERIOD_PS)
      fail($sformatf("%s: rst_core_n sampled low by %0d ring edges, the last at %0d ps, expected only e+1 at %0d ps",
                     name, ring_low_edges - window_low_edges, ring_low_ps, window_e_ps + RING_PERIOD_PS));
    if (core_edge4_ps != window_edge4_ps)
      fail($sformatf("%s: core edge 4 at %0d ps, placed at %0d ps", name, core_edge4_ps, window_edge4_ps));
  endfunction

  // ring master, one request outstanding
  int request_count = 0;

  task automatic request(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                         input bit in_window, output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0] bytes [0:6];
    int responses_before;
    int waited;

    bytes = '{NODE_ADDRESS, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    responses_before = response_count;
    request_count++;
    for (int i = 0; i < 7; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_sop = i == 0;
      ring_in_data = bytes[i];
    end

    // the rising edge after this one samples the last byte
    if (in_window && place_core_reset(now_ps() + RING_PERIOD_PS / 2)) ->window_armed;

    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = 8'h00;

    waited = 0;
    while (response_count == responses_before && waited < RESPONSE_LIMIT) begin
      @(posedge clk_ring);
      waited++;
    end
    repeat (PACKET_GAP) @(posedge clk_ring);

    status = 8'hxx;
    read_data = 32'hxxxx_xxxx;
    if (response_count == responses_before) begin
      fail($sformatf("no response to command %02h at %02h within %0d ring cycles", command, address, RESPONSE_LIMIT));
      return;
    end
    if (response_count != responses_before + 1)
      fail($sformatf("%0d responses to command %02h at %02h", response_count - responses_before, command, address));
    status = response[1];
    read_data = {response[3], response[4], response[5], response[6]};
    if (response[0] !== 8'h00 || response[2] !== address)
      fail($sformatf("response to %02h at %02h starts %02h %02h %02h", command, address,
                     response[0], response[1], response[2]));
    if (status !== command && status !== (command | REFUSED))
      fail($sformatf("status %02h for command %02h at %02h", status, command, address));
    if (status !== READ && read_data !== 32'd0)
      fail($sformatf("data %08h with status %02h at %02h", read_data, status, address));
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] read_data;
    request(WRITE, address, data, 1'b0, status, read_data);
    if (status !== WRITE) fail($sformatf("set-up write of %08h to %02h answered %02h", data, address, status));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    request(READ, address, 32'd0, 1'b0, status, data);
    if (status !== READ) fail($sformatf("read of %02h answered %02h", address, status));
  endtask

  task automatic expect_read(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", name, address, data, expected));
  endtask

  task automatic window_write(input string name, input logic [7:0] address, input logic [31:0] data,
                              output logic [7:0] status);
    logic [31:0] read_data;
    request(WRITE, address, data, 1'b1, status, read_data);
    check_placement(name);
  endtask

  // the answer must agree with the effect, and this window must give accepted with effect
  function automatic void judge(input string name, input logic [7:0] status, input bit effect, input bit intact,
                                input string seen);
    bit accepted;
    accepted = status === WRITE;
    $display("%s: status %02h, %s", name, status, seen);
    if (!effect && !intact)
      fail($sformatf("%s: read-back is neither the request's effect nor the state after the reset", name));
    else if (accepted && !effect)
      fail($sformatf("%s: disagrees, answered accepted (%02h) but not executed", name, status));
    else if (!accepted && effect)
      fail($sformatf("%s: disagrees, answered not accepted (%02h) but executed after the reset", name, status));
    if (!accepted || !effect)
      fail($sformatf("%s: expected accepted (%02h) and executed, the request being raised after core edge 4", name, WRITE));
  endfunction

  initial begin
    #(TIME_LIMIT_PS / 1000.0);
    fail($sformatf("time limit of %0d ps reached", TIME_LIMIT_PS));
    $display("RING WINDOW FAIL");
    $error("ring window bench: time limit");
    $finish;
  end

  initial begin : control
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word_high;
    logic [31:0] word_low;

    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (6) @(posedge clk_ring);
    ring_live = 1'b1;

    read(ID, data);
    if (data[31:8] !== 24'h465244) fail($sformatf("ID reads %08h", data));
    $display("core period %0d ps, ring period %0d ps, LANES %0d", core_period_ps, RING_PERIOD_PS, data[7:0]);

    // case 1
    write(CTRL, 32'h1);
    write(RAMP_PERIOD, 32'h1234);
    write(BLANK, 32'h0040_0020);
    write(CAL_DATA_HI, 32'h3C3C_5A5A);
    write(CAL_DATA_LO, 32'h5A5A_3C3C);
    expect_read("case 1 set-up", CAL_DATA_LO, 32'h5A5A_3C3C);
    window_write("case 1 CAL_DATA_LO write", CAL_DATA_LO, WINDOW_DATA, status);
    read(CAL_DATA_LO, low);
    expect_read("case 1 after the reset", CAL_DATA_HI, 32'd0);
    expect_read("case 1 after the reset", CTRL, 32'd0);
    expect_read("case 1 after the reset", RAMP_PERIOD, 32'hFFFF);
    expect_read("case 1 after the reset", BLANK, 32'd0);
    expect_read("case 1 after the reset", STATUS, 32'd0);
    judge("case 1 CAL_DATA_LO write", status, low === WINDOW_DATA, low === 32'd0,
          $sformatf("CAL_DATA_LO %08h", low));

    // case 2
    write(CTRL, 32'h1);
    write(CAL_DATA_HI, CURVE_WORD[63:32]);
    write(CAL_DATA_LO, CURVE_WORD[31:0]);
    write(CAL_CTRL, CURVE_WRITE);
    write(CAL_DATA_HI, 32'd0);
    write(CAL_DATA_LO, 32'd0);
    write(CAL_CTRL, CURVE_READ);
    expect_read("case 2 set-up", CAL_DATA_HI, CURVE_WORD[63:32]);
    expect_read("case 2 set-up", CAL_DATA_LO, CURVE_WORD[31:0]);

    // a third value, so that a write executed without the reset's clear shows as well
    write(CAL_DATA_HI, CURVE_OTHER[63:32]);
    write(CAL_DATA_LO, CURVE_OTHER[31:0]);
    window_write("case 2 CAL_CTRL write access", CAL_CTRL, CURVE_WRITE, status);
    expect_read("case 2 after the reset", CAL_DATA_HI, 32'd0);
    expect_read("case 2 after the reset", CAL_DATA_LO, 32'd0);
    expect_read("case 2 after the reset", CTRL, 32'd0);
    write(CAL_CTRL, CURVE_READ);
    read(CAL_DATA_HI, word_high);
    read(CAL_DATA_LO, word_low);
    judge("case 2 CAL_CTRL write access", status, {word_high, word_low} === 64'd0,
          {word_high, word_low} === CURVE_WORD, $sformatf("cal_curve word %08h_%08h", word_high, word_low));

    // case 3
    write(CTRL, 32'h1);
    expect_read("case 3 set-up", STATUS, 32'd0);
    window_write("case 3 COMMAND.switch", COMMAND, 32'h1, status);
    read(STATUS, high);
    expect_read("case 3 after the reset", CTRL, 32'd0);
    judge("case 3 COMMAND.switch", status, high === 32'h2, high === 32'd0, $sformatf("STATUS %08h", high));

    repeat (4 * PACKET_GAP) @(posedge clk_ring);
    if (response_count != request_count)
      fail($sformatf("%0d responses to %0d requests", response_count, request_count));
    finished = 1'b1;
    $display("%0d requests, %0d responses, simulated %0d ps", request_count, response_count, now_ps());
    if (errors == 0) begin
      $display("RING WINDOW PASS");
    end else begin
      $display("RING WINDOW FAIL");
      $error("ring window bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
