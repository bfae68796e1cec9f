module frd_regfile #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        br_req,
  input  logic        br_write,
  input  logic [7:0]  br_addr,
  input  logic [31:0] br_wdata,
  output logic        br_ack,
  output logic        br_ok,
  output logic [31:0] br_rdata,
  output logic        enable,
  output logic [15:0] ramp_period,
  output logic [15:0] blank_start,
  output logic [15:0] blank_stop,
  output logic        switch_req,
  input  logic        active_set,
  input  logic        switch_pending,
  input  logic        set_locked,
  input  logic        ramp_open,
  output logic        cal_req,
  output logic        cal_mem,
  output logic        cal_write,
  output logic [6:0]  cal_chan,
  output logic [63:0] cal_wdata,
  input  logic        cal_done,
  input  logic [63:0] cal_rdata,
  input  logic [3:0]  sat_inc,
  input  logic        missing_inc,
  input  logic        drop_inc,
  input  logic        early_inc,
  input  logic        collision_inc,
  input  logic        ramp_inc
);

  localparam int COUNTERS = 9;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    CALIBRATE,
    ANSWER,
    RELEASE
  } state_t;

  state_t state;

  logic        req_seen;
  logic [4:0]  settle;
  logic        trusted;
  logic        quiet;
  logic        low_seen;
  logic        dropped;

  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;

  logic [31:0] cal_lo;
  logic [31:0] cal_hi;
  logic [15:0] count [COUNTERS];
  logic [COUNTERS-1:0] count_inc;
  logic        count_clear;

  logic        response_load;
  logic        command_load;
  logic        config_write;
  logic        cal_read_done;
  logic        period_load;
  logic        blank_load;
  logic        cal_lo_load;
  logic        cal_hi_load;
  logic        response_clk;
  logic        command_clk;
  logic        period_clk;
  logic        blank_clk;
  logic        cal_lo_clk;
  logic        cal_hi_clk;

  logic        busy;
  logic        mapped;
  logic        writable;
  logic        accept;
  logic [31:0] read_value;
  logic        do_switch;
  logic        do_cal;

  // request synchronizer
  frd_sync #(.WIDTH(1)) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (br_req),
    .q    (req_seen)
  );

  // the synchronizer shows zero until it has sampled the pin twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 5'd0;
    end else if (!quiet) begin
      settle <= settle + 5'd1;
    end
  end

  assign trusted = settle >= 5'd3;

  // a request found high after a reset is refused only once the ring node has had more than three
  // ring cycles to take a response that it saw before the reset, so that the refusal never
  // rewrites the response fields while the ring may be reading them
  assign quiet = settle == 5'd31;

  // decode
  assign busy = switch_pending || set_locked;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (cmd_addr)
      8'h00: read_value = {24'h465244, 8'(LANES)};
      8'h01: begin
        writable = 1'b1;
        read_value = {31'd0, enable};
      end
      8'h02: read_value = {28'd0, ramp_open, set_locked, switch_pending, active_set};
      8'h03: writable = 1'b1;
      8'h04: begin
        writable = 1'b1;
        read_value = {16'd0, ramp_period};
      end
      8'h05: begin
        writable = 1'b1;
        read_value = {blank_stop, blank_start};
      end
      8'h10: writable = 1'b1;
      8'h11: begin
        writable = 1'b1;
        read_value = cal_lo;
      end
      8'h12: begin
        writable = 1'b1;
        read_value = cal_hi;
      end
      8'h20: read_value = {16'd0, count[0]};
      8'h21: read_value = {16'd0, count[1]};
      8'h22: read_value = {16'd0, count[2]};
      8'h23: read_value = {16'd0, count[3]};
      8'h24: read_value = {16'd0, count[4]};
      8'h25: read_value = {16'd0, count[5]};
      8'h26: read_value = {16'd0, count[6]};
      8'h27: read_value = {16'd0, count[7]};
      8'h28: read_value = {16'd0, count[8]};
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    accept = mapped && (!cmd_write || writable);
    do_switch = 1'b0;
    do_cal = 1'b0;
    if (cmd_write && cmd_addr == 8'h03 && cmd_data[0]) begin
      accept = !busy;
      do_switch = !busy;
    end
    if (cmd_write && cmd_addr == 8'h10) begin
      accept = !(cmd_data[9] && busy);
      do_cal = accept;
    end
  end

  // load enables
  // a gate in front of registers with a reset opens in reset too, because a simulation that starts
  // in reset sees no falling edge of rst_n, and the reset then acts only at a clock edge
  assign response_load = (state == IDLE && quiet && req_seen && !low_seen) || state == EXECUTE;
  assign command_load = !rst_n || (state == IDLE && trusted && req_seen && low_seen);
  assign config_write = state == EXECUTE && cmd_write && accept;
  assign cal_read_done = state == CALIBRATE && cal_done && !cal_write;
  assign period_load = !rst_n || (config_write && cmd_addr == 8'h04);
  assign blank_load = !rst_n || (config_write && cmd_addr == 8'h05);
  assign cal_lo_load = !rst_n || (config_write && cmd_addr == 8'h11) || cal_read_done;
  assign cal_hi_load = !rst_n || (config_write && cmd_addr == 8'h12) || cal_read_done;

  // clock gates
  frd_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  frd_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_load),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  frd_clock_gate u_period_gate (
    .clk        (clk),
    .enable     (period_load),
    .test_enable(scan_en),
    .gated_clk  (period_clk)
  );

  frd_clock_gate u_blank_gate (
    .clk        (clk),
    .enable     (blank_load),
    .test_enable(scan_en),
    .gated_clk  (blank_clk)
  );

  frd_clock_gate u_cal_lo_gate (
    .clk        (clk),
    .enable     (cal_lo_load),
    .test_enable(scan_en),
    .gated_clk  (cal_lo_clk)
  );

  frd_clock_gate u_cal_hi_gate (
    .clk        (clk),
    .enable     (cal_hi_load),
    .test_enable(scan_en),
    .gated_clk  (cal_hi_clk)
  );

  // response fields, kept through a core reset because the ring may still be taking them
  always_ff @(posedge response_clk) begin
    if (state == EXECUTE) begin
      br_ok <= accept;
      br_rdata <= (!cmd_write && accept) ? read_value : 32'd0;
    end else begin
      br_ok <= 1'b0;
      br_rdata <= 32'd0;
    end
  end

  // command
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= 8'd0;
      cmd_data <= 32'd0;
    end else begin
      // the ring holds these while its request is high
      cmd_write <= br_write;
      cmd_addr <= br_addr;
      cmd_data <= br_wdata;
    end
  end

  // configuration
  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_period <= 16'hFFFF;
    end else begin
      ramp_period <= cmd_data[15:0];
    end
  end

  always_ff @(posedge blank_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_start <= 16'd0;
      blank_stop <= 16'd0;
    end else begin
      blank_start <= cmd_data[15:0];
      blank_stop <= cmd_data[31:16];
    end
  end

  always_ff @(posedge cal_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_lo <= 32'd0;
    end else if (state == CALIBRATE) begin
      cal_lo <= cal_rdata[31:0];
    end else begin
      cal_lo <= cmd_data;
    end
  end

  always_ff @(posedge cal_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_hi <= 32'd0;
    end else if (state == CALIBRATE) begin
      cal_hi <= cal_rdata[63:32];
    end else begin
      cal_hi <= cmd_data;
    end
  end

  // core half of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      low_seen <= 1'b0;
      dropped <= 1'b0;
      br_ack <= 1'b0;
      enable <= 1'b0;
      switch_req <= 1'b0;
      count_clear <= 1'b0;
      cal_req <= 1'b0;
      cal_mem <= 1'b0;
      cal_write <= 1'b0;
      cal_chan <= 7'd0;
    end else begin
      switch_req <= 1'b0;
      count_clear <= 1'b0;
      if (trusted && !req_seen) begin
        low_seen <= 1'b1;
      end

      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (trusted && req_seen) begin
            if (low_seen) begin
              state <= EXECUTE;
            end else if (quiet) begin
              state <= ANSWER;
            end
          end
        end

        EXECUTE: begin
          if (cmd_write && cmd_addr == 8'h03) begin
            switch_req <= do_switch;
            count_clear <= cmd_data[1];
          end
          if (cmd_write && accept && cmd_addr == 8'h01) begin
            enable <= cmd_data[0];
          end
          if (do_cal) begin
            cal_req <= 1'b1;
            cal_mem <= cmd_data[8];
            cal_write <= cmd_data[9];
            cal_chan <= cmd_data[6:0];
            state <= CALIBRATE;
          end else begin
            state <= ANSWER;
          end
        end

        CALIBRATE: begin
          if (cal_done) begin
            cal_req <= 1'b0;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          // a request cut by a ring reset is finished here without an answer
          if (dropped || !req_seen) begin
            state <= IDLE;
          end else begin
            br_ack <= 1'b1;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!req_seen) begin
            br_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      if (state != IDLE && !req_seen) begin
        dropped <= 1'b1;
      end
    end
  end

  // the ring raises its request a ring cycle after the command, so the command is steady over the
  // three core edges up to the one that takes it
  command_steady: assert property (@(posedge clk) disable iff (!rst_n)
    state == IDLE && trusted && req_seen && low_seen |->
      $stable({br_write, br_addr, br_wdata}) && $past($stable({br_write, br_addr, br_wdata})));

  assign cal_wdata = {cal_hi, cal_lo};

  // counters
  assign count_inc = {ramp_inc, collision_inc, early_inc, drop_inc, missing_inc, sat_inc};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_count
    logic [15:0] value;
    logic        count_load;
    logic        count_clk;

    assign count[i] = value;
    assign count_load = !rst_n || count_clear || (count_inc[i] && value != 16'hFFFF);

    frd_clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (count_clear) begin
        value <= 16'd0;
      end else begin
        value <= value + 16'd1;
      end
    end
  end

endmodule
