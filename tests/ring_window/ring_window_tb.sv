`timescale 1ns/1ps

module ring_window_tb;

  localparam longint RING_PERIOD_PS = 50000;
  localparam longint RING_PHASE_PS = 3217;
  localparam longint CORE_PHASE_PS = 1000;
  // the core reset moves at least this far from every rising clock edge, so that no edge sees it change
  localparam longint MARGIN_PS = 1000;
  localparam longint TIME_LIMIT_PS = 2_000_000_000;
  localparam longint SWEEP_TIME_LIMIT_PS = 400_000_000_000;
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
  bit sweep_mode = $test$plusargs("sweep");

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
  longint response_sop_ps = 0;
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
          response_sop_ps = now_ps();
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
      if (in_window && sweep_mode && i == 0) arm_sweep();
      ring_in_valid = 1'b1;
      ring_in_sop = i == 0;
      ring_in_data = bytes[i];
    end

    // the rising edge after this one samples the last byte
    if (in_window && !sweep_mode && place_core_reset(now_ps() + RING_PERIOD_PS / 2)) ->window_armed;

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

  // sweep of the core reset around a request
  localparam longint SWEEP_MARGIN_PS = 300;
  localparam longint MIN_WIDTH_PS = 2000;
  localparam longint MAX_WIDTH_PS = 200_000;
  localparam longint LONG_WIDTH_PS = 2_000_000;
  localparam int FIRST_CYCLE = -2;
  localparam int FALL_CYCLES = 6;
  localparam int RISE_CYCLES = 5;
  localparam int LONG_COUNT = 2 * FALL_CYCLES;
  localparam int RESPONSE_BOUND = 16;
  localparam logic [31:0] MARKER = 32'h3C3C_5A5A;
  localparam logic [7:0] CURVE_ADDRESS = {1'b1, CURVE_WRITE[6:0]};

  localparam int PLACED = 0;
  localparam int NO_SLOT = 1;
  localparam int REVERSED = 2;
  localparam int PHASE_LIMIT = 500;

  localparam int SEEN_NONE = 0;
  localparam int SEEN_AFTER = 1;
  localparam int SEEN_BEFORE = 2;
  localparam int SEEN_OTHER = 3;

  localparam int ACCEPTED = 0;
  localparam int ACCEPTED_EARLY = 1;
  localparam int NOT_ACCEPTED = 2;
  localparam int NOT_ACCEPTED_EARLY = 3;
  localparam int EXCEPTION = 4;
  localparam int INCONSISTENT = 5;
  localparam int BROKEN = 6;
  localparam int CLASSES = 7;
  localparam int ANSWERED_FIRST = 7;

  int slot_count;
  int sweep_case = 0;
  bit sweep_watch = 1'b0;
  longint sweep_e_ps;
  longint raise_ps;
  longint drop_ps;
  longint ack_ps;
  longint answer_ps;
  bit low_any;
  int low_first;
  int low_last;
  int effects_before;
  int effects_after;
  int effects_within;
  logic [63:0] effect_data;
  int short_count;
  int phase_count;
  int missing = 0;
  int worst_response = 0;
  string worst_where = "";

  typedef struct {
    string label;
    int counts [CLASSES];
  } row_t;

  typedef struct {
    string text;
    int count;
    longint fall_min;
    longint fall_max;
    longint width_min;
    longint width_max;
  } group_t;

  row_t rows [int];
  group_t groups [int];

  function automatic longint ring_edge_after(input longint t);
    if (t < RING_PHASE_PS) return RING_PHASE_PS;
    return RING_PHASE_PS + ((t - RING_PHASE_PS) / RING_PERIOD_PS + 1) * RING_PERIOD_PS;
  endfunction

  function automatic longint clear_of_clocks(input longint t);
    longint core_ps;
    longint ring_ps;
    for (int pass = 0; pass < 4; pass++) begin
      core_ps = core_edge_after(t - SWEEP_MARGIN_PS - 1);
      ring_ps = ring_edge_after(t - SWEEP_MARGIN_PS - 1);
      if (core_ps <= t + SWEEP_MARGIN_PS) t = core_ps + SWEEP_MARGIN_PS;
      else if (ring_ps <= t + SWEEP_MARGIN_PS) t = ring_ps + SWEEP_MARGIN_PS;
      else break;
    end
    return t;
  endfunction

  // the last slot stands for the interval that ends at the next ring edge, because a ring cycle
  // holds one core edge more at some phases. The slot before it then does not exist.
  function automatic bit slot_interval(input longint e_ps, input int cycle, input int slot,
                                       output longint start_ps, output longint stop_ps);
    longint edges [$];
    longint t;
    int last;
    edges.push_back(e_ps + cycle * RING_PERIOD_PS);
    for (t = core_edge_after(edges[0]); t < e_ps + (cycle + 1) * RING_PERIOD_PS; t += core_period_ps)
      edges.push_back(t);
    edges.push_back(e_ps + (cycle + 1) * RING_PERIOD_PS);
    last = edges.size() - 2;
    if (slot == slot_count - 1) slot = last;
    else if (slot >= last) return 1'b0;
    start_ps = edges[slot];
    stop_ps = edges[slot + 1];
    return 1'b1;
  endfunction

  // index over the short placements, then the long ones
  function automatic int placement(input longint e_ps, input int index, output longint fall_ps,
                                   output longint rise_ps);
    int fall_cycle;
    int fall_slot;
    int rise_cycle;
    int rise_slot;
    longint fall_start;
    longint fall_stop;
    longint rise_start;
    longint rise_stop;

    if (index >= short_count) begin
      index -= short_count;
      if (!slot_interval(e_ps, FIRST_CYCLE + index / 2, index % 2 ? slot_count - 1 : 0, fall_start, fall_stop) ||
          fall_stop - fall_start < 2 * SWEEP_MARGIN_PS)
        return NO_SLOT;
      fall_ps = (fall_start + fall_stop) / 2;
      rise_ps = clear_of_clocks(fall_ps + LONG_WIDTH_PS);
      return PLACED;
    end

    rise_slot = index % slot_count;
    rise_cycle = index / slot_count % RISE_CYCLES;
    fall_slot = index / (slot_count * RISE_CYCLES) % slot_count;
    fall_cycle = FIRST_CYCLE + index / (slot_count * RISE_CYCLES * slot_count);
    rise_cycle += fall_cycle;
    if (!slot_interval(e_ps, fall_cycle, fall_slot, fall_start, fall_stop) ||
        !slot_interval(e_ps, rise_cycle, rise_slot, rise_start, rise_stop) ||
        fall_stop - fall_start < 2 * SWEEP_MARGIN_PS || rise_stop - rise_start < 2 * SWEEP_MARGIN_PS)
      return NO_SLOT;
    if (rise_start < fall_start) return REVERSED;

    if (rise_start == fall_start) begin
      fall_ps = fall_start + SWEEP_MARGIN_PS;
      rise_ps = fall_stop - SWEEP_MARGIN_PS;
    end else begin
      fall_ps = (fall_start + fall_stop) / 2;
      rise_ps = (rise_start + rise_stop) / 2;
      if (rise_ps - fall_ps < MIN_WIDTH_PS) begin
        fall_ps = fall_start + SWEEP_MARGIN_PS;
        rise_ps = rise_stop - SWEEP_MARGIN_PS;
      end
    end
    return rise_ps - fall_ps >= MIN_WIDTH_PS && rise_ps - fall_ps <= MAX_WIDTH_PS ? PLACED : NO_SLOT;
  endfunction

  // called with the request's first byte
  function automatic void arm_sweep();
    if (now_ps() + 6 * RING_PERIOD_PS + RING_PERIOD_PS / 2 != sweep_e_ps)
      fail($sformatf("sweep: last byte at %0d ps, placed for e at %0d ps",
                     now_ps() + 6 * RING_PERIOD_PS + RING_PERIOD_PS / 2, sweep_e_ps));
    raise_ps = 0;
    drop_ps = 0;
    ack_ps = 0;
    low_any = 1'b0;
    effects_before = 0;
    effects_after = 0;
    effects_within = 0;
    sweep_watch = 1'b1;
    ->window_armed;
  endfunction

  // ring edges that sample the core reset
  always @(posedge clk_ring) begin
    if (sweep_watch && rst_core_n !== 1'b1) begin
      if (!low_any) low_first = (now_ps() - sweep_e_ps) / RING_PERIOD_PS;
      low_last = (now_ps() - sweep_e_ps) / RING_PERIOD_PS;
      low_any = 1'b1;
    end
  end

  // bridge handshake
  always @(posedge dut.br_req) if (sweep_watch && raise_ps == 0) raise_ps = now_ps();
  always @(negedge dut.br_req) if (sweep_watch && raise_ps != 0 && drop_ps == 0) drop_ps = now_ps();
  always @(posedge dut.br_ack) if (sweep_watch && ack_ps == 0) ack_ps = now_ps();

  // the effect is observed inside the top, because the reset clears CAL_DATA_LO and the switch
  // state, so that a read-back alone cannot tell an execution before the reset from none.
  function automatic void note_effect(input logic [63:0] data);
    if (now_ps() < window_fall_ps) effects_before++;
    else if (now_ps() > window_rise_ps) effects_after++;
    else effects_within++;
    effect_data = data;
  endfunction

  always @(dut.cal_wdata) begin
    if (sweep_watch && sweep_case == 1 && dut.cal_wdata[31:0] === WINDOW_DATA) note_effect(dut.cal_wdata);
  end

  always @(posedge clk_core) begin
    if (sweep_watch && sweep_case == 2 && dut.cv_men === 1'b1 && dut.cv_wen === 1'b1) begin
      if (dut.cv_addr !== CURVE_ADDRESS) fail($sformatf("sweep: cal_curve written at %02h", dut.cv_addr));
      note_effect(dut.cv_din);
    end
    if (sweep_watch && sweep_case == 3 && dut.switch_req === 1'b1) note_effect(64'd1);
  end

  function automatic string edge_name(input int offset);
    if (offset == 0) return "e";
    return $sformatf("e%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  function automatic string ns(input longint ps);
    longint size;
    size = ps < 0 ? -ps : ps;
    return $sformatf("%s%0d.%0d", ps < 0 ? "-" : "", size / 1000, size % 1000 / 100);
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic string after_e(input longint ps);
    return $sformatf("e%s%s ns", ps < 0 ? "" : "+", ns(ps));
  endfunction

  function automatic void count_group(input int outcome, input int number, input int set_key, input string text,
                                      input longint fall_ps, input longint width_ps);
    int key;
    group_t group;
    key = (outcome * 4 + number) * 1_000_000 + set_key;
    if (!groups.exists(key)) begin
      group.text = text;
      group.count = 0;
      group.fall_min = fall_ps;
      group.fall_max = fall_ps;
      group.width_min = width_ps;
      group.width_max = width_ps;
      groups[key] = group;
    end
    group = groups[key];
    group.count++;
    if (fall_ps < group.fall_min) group.fall_min = fall_ps;
    if (fall_ps > group.fall_max) group.fall_max = fall_ps;
    if (width_ps < group.width_min) group.width_min = width_ps;
    if (width_ps > group.width_max) group.width_max = width_ps;
    groups[key] = group;
  endfunction

  // the answer against the effect and against the rules of the ring edges that saw the reset
  function automatic void judge_sweep(input int number, input int placement, input logic [7:0] status,
                                      input int seen, input string readback);
    string name;
    string set_label;
    string effect;
    string expected;
    int set_key;
    int outcome;
    int response_edge;
    int raise_edge;
    int drop_edge;
    int first_held;
    int last_held;
    longint edge4_ps;
    bit accepted;
    bit refused;
    bit broken;
    row_t row;

    name = $sformatf("sweep case %0d #%0d", number, placement);
    accepted = status === WRITE;
    refused = status === (WRITE | REFUSED);
    broken = 1'b0;

    if (!low_any) begin
      set_label = "not sampled low";
      set_key = 0;
    end else begin
      set_label = low_first == low_last ? {edge_name(low_first), " only"} :
                  {edge_name(low_first), " to ", edge_name(low_last)};
      set_key = (low_first + 100) * 1000 + low_last + 100;
    end

    // the core's execution against the read-back
    effect = effects_after != 0 ? "executed after the reset" : effects_before != 0 ? "executed before the reset" :
             "not executed";
    if (effects_within != 0) fail($sformatf("%s: executed while rst_core_n was low", name));
    if (effects_before + effects_after > 1)
      fail($sformatf("%s: executed %0d times", name, effects_before + effects_after));
    if ((effects_after != 0) != (seen == SEEN_AFTER) || (effects_before != 0 && seen == SEEN_AFTER) ||
        (number == 2 && (effects_before != 0) != (seen == SEEN_BEFORE)) || seen == SEEN_OTHER)
      fail($sformatf("%s: read-back %s does not match the core, %s", name, readback, effect));
    if (number == 2 && effects_before + effects_after == 1 &&
        effect_data !== (effects_after != 0 ? 64'd0 : CURVE_OTHER))
      fail($sformatf("%s: cal_curve written with %016h", name, effect_data));

    if (accepted) outcome = effects_after != 0 ? ACCEPTED : effects_before != 0 ? ACCEPTED_EARLY : INCONSISTENT;
    else if (refused) outcome = effects_after != 0 ? INCONSISTENT : effects_before == 0 ? NOT_ACCEPTED :
                                number == 2 ? EXCEPTION : NOT_ACCEPTED_EARLY;
    else outcome = INCONSISTENT;
    if (outcome == INCONSISTENT)
      fail($sformatf("%s: disagrees, status %02h, %s, read-back %s (low at %s, falls %s, width %s ns)",
                     name, status, effect, readback, set_label, after_e(window_fall_ps - sweep_e_ps),
                     ns(window_rise_ps - window_fall_ps)));

    // every response within its bound
    response_edge = (answer_ps - RING_PERIOD_PS - sweep_e_ps) / RING_PERIOD_PS;
    if (response_edge > worst_response) begin
      worst_response = response_edge;
      worst_where = $sformatf("%s, low at %s", name, set_label);
    end
    if (response_edge > RESPONSE_BOUND)
      fail($sformatf("%s: first byte driven at %s, later than e+%0d", name, edge_name(response_edge), RESPONSE_BOUND));

    // the rule that applies first, with core edges counted from the release even where no core
    // edge sampled the reset
    edge4_ps = core_edge_after(window_rise_ps) + 3 * core_period_ps;
    raise_edge = raise_ps == 0 ? 0 : (raise_ps - sweep_e_ps) / RING_PERIOD_PS;
    drop_edge = drop_ps == 0 ? 1000 : (drop_ps - sweep_e_ps) / RING_PERIOD_PS;
    first_held = low_first > 2 ? low_first : 2;
    last_held = low_last < drop_edge - 1 ? low_last : drop_edge - 1;
    if (low_any && low_first <= 0 && low_last >= -1) begin
      expected = "refused at once";
      broken = !refused || raise_ps != 0 || response_edge > 3;
    end else if (raise_ps != sweep_e_ps + 2 * RING_PERIOD_PS) begin
      expected = "raised at e+2";
      broken = 1'b1;
    end else if (ack_ps != 0 && ack_ps < window_fall_ps) begin
      expected = "answered by the core before the reset";
      if (accepted && low_any && first_held <= last_held)
        count_group(ANSWERED_FIRST, number, set_key, set_label, window_fall_ps - sweep_e_ps,
                    window_rise_ps - window_fall_ps);
    end else if (low_any && first_held <= last_held) begin
      expected = "refused, reset seen while raised";
      broken = !refused;
    end else if (edge4_ps > raise_ps) begin
      expected = "refused by the core, raised before core edge 4";
      broken = !refused || answer_ps != ring_edge_after(edge4_ps + 31 * core_period_ps) + 4 * RING_PERIOD_PS;
    end else begin
      expected = "accepted, raised after core edge 4";
      broken = !accepted;
    end
    if (broken)
      fail($sformatf("%s: breaks the rule, expected %s, status %02h, %s, raised at %s, first byte at %s (low at %s, falls %s, width %s ns)",
                     name, expected, status, effect, raise_ps == 0 ? "none" : edge_name(raise_edge),
                     edge_name(response_edge), set_label, after_e(window_fall_ps - sweep_e_ps),
                     ns(window_rise_ps - window_fall_ps)));

    $display("%s: falls %s, width %s ns, low at %s, raised at %s, status %02h, %s, first byte at %s, %s",
             name, after_e(window_fall_ps - sweep_e_ps), ns(window_rise_ps - window_fall_ps), set_label,
             raise_ps == 0 ? "none" : edge_name(raise_edge), status, effect, edge_name(response_edge), expected);

    if (!rows.exists(set_key)) begin
      row.label = set_label;
      foreach (row.counts[i]) row.counts[i] = 0;
      rows[set_key] = row;
    end
    row = rows[set_key];
    row.counts[outcome]++;
    if (broken) row.counts[BROKEN]++;
    rows[set_key] = row;
    if (outcome == ACCEPTED_EARLY || outcome == NOT_ACCEPTED_EARLY || outcome == EXCEPTION)
      count_group(outcome, number, set_key, set_label, window_fall_ps - sweep_e_ps, window_rise_ps - window_fall_ps);
  endfunction

  // a core reset between requests, to clear a pending switch
  task automatic core_reset();
    longint fall_ps;
    longint rise_ps;
    @(posedge clk_ring);
    fall_ps = clear_of_clocks(now_ps() + RING_PERIOD_PS / 4);
    rise_ps = clear_of_clocks(fall_ps + 2 * RING_PERIOD_PS);
    #((fall_ps - now_ps()) / 1000.0);
    rst_core_n = 1'b0;
    #((rise_ps - fall_ps) / 1000.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_ring);
  endtask

  task automatic sweep_case_run(input int number, inout int placements, inout int long_placements);
    int index;
    int shift;
    int fit;
    bit found;
    bit stored;
    bit pending;
    longint fall_ps;
    longint rise_ps;
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] high;
    logic [31:0] low;
    int seen;
    string readback;

    sweep_case = number;
    index = 0;
    stored = 1'b0;
    pending = 1'b0;
    forever begin
      // set-up
      case (number)
        1: begin
          write(CAL_DATA_HI, MARKER);
          write(CAL_DATA_LO, 32'h5A5A_3C3C);
        end
        2: begin
          if (!stored) begin
            write(CAL_DATA_HI, CURVE_WORD[63:32]);
            write(CAL_DATA_LO, CURVE_WORD[31:0]);
            write(CAL_CTRL, CURVE_WRITE);
          end
          write(CAL_DATA_HI, CURVE_OTHER[63:32]);
          write(CAL_DATA_LO, CURVE_OTHER[31:0]);
        end
        default: begin
          if (pending) core_reset();
          write(CAL_DATA_HI, MARKER);
        end
      endcase

      // the next placement that exists at this request's e or, where a slot is missing, too short
      // or out of the widths at that core phase, at the first later ring edge that has it.
      @(posedge clk_ring);
      found = 1'b0;
      while (!found && index < short_count + LONG_COUNT) begin
        shift = 0;
        fit = placement(now_ps() + 7 * RING_PERIOD_PS, index, fall_ps, rise_ps);
        while (fit == NO_SLOT && shift < phase_count - 1) begin
          shift++;
          fit = placement(now_ps() + (7 + shift) * RING_PERIOD_PS, index, fall_ps, rise_ps);
        end
        found = fit == PLACED;
        if (fit == NO_SLOT) missing++;
        if (found && index >= short_count) long_placements++;
        index++;
      end
      if (!found) break;
      repeat (shift) @(posedge clk_ring);
      sweep_e_ps = now_ps() + 7 * RING_PERIOD_PS;
      window_fall_ps = fall_ps;
      window_rise_ps = rise_ps;

      case (number)
        1: request(WRITE, CAL_DATA_LO, WINDOW_DATA, 1'b1, status, data);
        2: request(WRITE, CAL_CTRL, CURVE_WRITE, 1'b1, status, data);
        default: request(WRITE, COMMAND, 32'h1, 1'b1, status, data);
      endcase
      answer_ps = response_sop_ps;
      while (now_ps() < rise_ps + 3 * RING_PERIOD_PS) @(posedge clk_ring);
      sweep_watch = 1'b0;
      placements++;

      // read-backs
      case (number)
        1: begin
          read(CAL_DATA_LO, low);
          expect_read($sformatf("sweep case 1 #%0d", placements), CAL_DATA_HI, 32'd0);
          seen = low === WINDOW_DATA ? SEEN_AFTER : low === 32'd0 ? SEEN_NONE : SEEN_OTHER;
          readback = $sformatf("CAL_DATA_LO %08h", low);
        end
        2: begin
          expect_read($sformatf("sweep case 2 #%0d", placements), CAL_DATA_HI, 32'd0);
          write(CAL_CTRL, CURVE_READ);
          read(CAL_DATA_HI, high);
          read(CAL_DATA_LO, low);
          seen = {high, low} === 64'd0 ? SEEN_AFTER : {high, low} === CURVE_WORD ? SEEN_NONE :
                 {high, low} === CURVE_OTHER ? SEEN_BEFORE : SEEN_OTHER;
          stored = seen == SEEN_NONE;
          readback = $sformatf("cal_curve word %08h_%08h", high, low);
        end
        default: begin
          read(STATUS, high);
          expect_read($sformatf("sweep case 3 #%0d", placements), CAL_DATA_HI, 32'd0);
          seen = high === 32'h2 ? SEEN_AFTER : high === 32'd0 ? SEEN_NONE : SEEN_OTHER;
          pending = high !== 32'd0;
          readback = $sformatf("STATUS %08h", high);
        end
      endcase
      judge_sweep(number, placements, status, seen, readback);
    end
  endtask

  task automatic sweep();
    int placements;
    int long_placements;
    string names [ANSWERED_FIRST + 1];
    int total [CLASSES];
    group_t group;

    slot_count = int'(RING_PERIOD_PS / core_period_ps) + 2;
    short_count = FALL_CYCLES * slot_count * RISE_CYCLES * slot_count;

    // ring edges until the core phase repeats
    phase_count = 1;
    while (phase_count < PHASE_LIMIT && phase_count * RING_PERIOD_PS % core_period_ps != 0) phase_count++;
    placements = 0;
    long_placements = 0;
    for (int number = 1; number <= 3; number++) sweep_case_run(number, placements, long_placements);
    if (placements == 0) fail("sweep: no placement ran");

    $display("sweep: %0d placements, %0d of them %0d ns long, %0d slot pairs without a placement at %0d core phases",
             placements, long_placements, LONG_WIDTH_PS / 1000, missing, phase_count);
    $display("sweep: response bound e+%0d, latest first byte at e+%0d (%s)", RESPONSE_BOUND, worst_response,
             worst_where);
    $display("table: %s placements  accepted  acc.early  refused  ref.early  exception  inconsistent  broken",
             padded("low at", 22));
    foreach (total[i]) total[i] = 0;
    foreach (rows[key]) begin
      int sum;
      sum = 0;
      for (int i = 0; i < BROKEN; i++) sum += rows[key].counts[i];
      $display("table: %s %10d %9d %10d %8d %10d %10d %13d %7d", padded(rows[key].label, 22), sum, rows[key].counts[ACCEPTED],
               rows[key].counts[ACCEPTED_EARLY], rows[key].counts[NOT_ACCEPTED], rows[key].counts[NOT_ACCEPTED_EARLY],
               rows[key].counts[EXCEPTION], rows[key].counts[INCONSISTENT], rows[key].counts[BROKEN]);
      foreach (total[i]) total[i] += rows[key].counts[i];
    end
    $display("table: %s %10d %9d %10d %8d %10d %10d %13d %7d", padded("all", 22), placements, total[ACCEPTED],
             total[ACCEPTED_EARLY], total[NOT_ACCEPTED], total[NOT_ACCEPTED_EARLY], total[EXCEPTION], total[INCONSISTENT],
             total[BROKEN]);
    $display("table: early, executed before the reset, whose clear removed the effect");

    names[ACCEPTED_EARLY] = "accepted, executed before the reset";
    names[NOT_ACCEPTED_EARLY] = "not accepted, executed before the reset and cleared by it";
    names[EXCEPTION] = "exception: not accepted, cal_curve written before the reset";
    names[ANSWERED_FIRST] = "accepted, sampled low from e+2 while raised, acknowledged before the fall";
    foreach (groups[key]) begin
      group = groups[key];
      $display("%s: case %0d, low at %s, %0d placements, falls %s to %s, widths %s to %s ns",
               names[key / 4_000_000], key / 1_000_000 % 4, group.text, group.count, after_e(group.fall_min),
               after_e(group.fall_max), ns(group.width_min), ns(group.width_max));
    end
  endtask

  initial begin
    longint limit_ps;
    limit_ps = sweep_mode ? SWEEP_TIME_LIMIT_PS : TIME_LIMIT_PS;
    #(limit_ps / 1000.0);
    fail($sformatf("time limit of %0d ps reached", limit_ps));
    $display(sweep_mode ? "RING SWEEP FAIL" : "RING WINDOW FAIL");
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

    if (sweep_mode) begin
      sweep();
    end else begin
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
    end

    repeat (4 * PACKET_GAP) @(posedge clk_ring);
    if (response_count != request_count)
      fail($sformatf("%0d responses to %0d requests", response_count, request_count));
    finished = 1'b1;
    $display("%0d requests, %0d responses, simulated %0d ps", request_count, response_count, now_ps());
    if (errors == 0) begin
      $display("%s PASS", sweep_mode ? "RING SWEEP" : "RING WINDOW");
    end else begin
      $display("%s FAIL", sweep_mode ? "RING SWEEP" : "RING WINDOW");
      $error("ring window bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
