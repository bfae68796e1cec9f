module frd_frame_out #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        close,
  input  logic        close_parity,
  input  logic        fw_valid,
  input  logic [7:0]  fw_addr,
  input  logic [31:0] fw_data,
  output logic        frm_valid,
  output logic [31:0] frm_flux,
  output logic [6:0]  frm_chan,
  input  logic        frm_ready,
  output logic        drop_inc,
  output logic        fb_men,
  output logic        fb_wen,
  output logic        fb_ren,
  output logic [7:0]  fb_addr,
  output logic [31:0] fb_din,
  input  logic [31:0] fb_dout
);

  // frames are read up to LIMIT ahead, so that the cycles taken by waiting unwrap writes
  // during a long run of transfers never leave the port empty; DEPTH holds two ramps at a switch
  localparam int OFFSET = frd_pkg::frame_offset(LANES);
  localparam int DEPTH = 24;
  localparam int LIMIT = 16;
  localparam int LEAD = LIMIT - 1;
  localparam int WAIT = frd_pkg::WRITE_WAIT;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic        gen;
    logic [31:0] flux;
  } entry_t;

  // ramp timers
  logic [1:0]  timer_busy;
  logic [1:0]  timer_parity;
  logic [13:0] timer_count [2];
  logic        start_read;
  logic        start_parity;
  logic        go_live;

  // read contexts, indexed by generation
  logic        live_gen;
  logic        live_valid;
  logic        pending;
  logic [4:0]  to_live;
  logic [1:0]  rd_active;
  logic [1:0]  rd_parity;
  logic [6:0]  rd_chan [2];

  // read pipeline
  logic [2:0]  stage_valid;
  logic [2:0]  stage_gen;
  logic [31:0] read_q;
  logic        read_clk;

  // output queue
  entry_t [DEPTH-1:0] queue;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [COUNT_BITS-1:0] held [2];
  logic [COUNT_BITS-1:0] stored;
  entry_t      head;
  logic        head_ready;
  logic        free;
  logic        withdraw;
  logic        load;
  logic        port_clk;
  logic [7:0]  loaded;
  logic [7:0]  drop_left;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;

  // write queue
  logic        wq_valid;
  logic [7:0]  wq_addr;
  logic [31:0] wq_data;
  logic [1:0]  wq_age;
  logic        write_clk;
  logic        din_clk;

  logic [COUNT_BITS-1:0] occupied [2];
  logic [COUNT_BITS-1:0] total;
  logic [1:0]  arrive;
  logic [1:0]  leave;
  logic [COUNT_BITS-1:0] held_idle [2];
  logic [COUNT_BITS-1:0] held_load [2];
  logic [COUNT_BITS-1:0] occupied_idle [2];
  logic [COUNT_BITS-1:0] occupied_load [2];
  logic        live_want;
  logic        next_want;
  logic        write_force;
  logic        do_write;
  logic        do_read;
  logic        read_gen;
  logic [COUNT_BITS-1:0] live_held;
  logic [PTR_BITS-1:0] head_ptr;
  logic [PTR_BITS-1:0] next_idle;
  logic [PTR_BITS-1:0] next_load;
  logic [7:0]  drop_idle;

  // ramp timers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_busy <= 2'b00;
      timer_parity <= 2'b00;
      timer_count[0] <= 14'd0;
      timer_count[1] <= 14'd0;
      go_live <= 1'b0;
    end else begin
      go_live <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        if (timer_busy[t]) begin
          timer_count[t] <= timer_count[t] - 14'd1;
          if (timer_count[t] == 14'd1) begin
            timer_busy[t] <= 1'b0;
            go_live <= 1'b1;
          end
        end
      end
      if (close) begin
        if (!timer_busy[0]) begin
          timer_busy[0] <= 1'b1;
          timer_parity[0] <= close_parity;
          // close comes in cycle B + 1 and go_live must be high in cycle B + D - 1
          timer_count[0] <= 14'(OFFSET - 3);
        end else begin
          timer_busy[1] <= 1'b1;
          timer_parity[1] <= close_parity;
          timer_count[1] <= 14'(OFFSET - 3);
        end
      end
    end
  end

  always_comb begin
    start_read = 1'b0;
    start_parity = 1'b0;
    for (int t = 0; t < 2; t++) begin
      if (timer_busy[t] && timer_count[t] == 14'(LEAD + 1)) begin
        start_read = 1'b1;
        start_parity = timer_parity[t];
      end
    end
  end

  // port arbitration
  assign total = occupied[0] + occupied[1];

  // before the switch the live ramp reads only what can still be shown by then
  assign live_want = rd_active[live_gen] && occupied[live_gen] < COUNT_BITS'(LIMIT)
                     && (!pending || (to_live > 5'd4 && occupied[live_gen] < COUNT_BITS'(to_live)));
  assign next_want = pending && rd_active[!live_gen] && occupied[!live_gen] < COUNT_BITS'(LIMIT);
  assign write_force = wq_valid && wq_age == 2'(WAIT);

  always_comb begin
    do_write = 1'b0;
    do_read = 1'b0;
    read_gen = live_gen;
    if (write_force) begin
      do_write = 1'b1;
    end else if (total < COUNT_BITS'(DEPTH) && live_want) begin
      do_read = 1'b1;
    end else if (total < COUNT_BITS'(DEPTH) && next_want) begin
      do_read = 1'b1;
      read_gen = !live_gen;
    end else if (wq_valid) begin
      do_write = 1'b1;
    end
  end

  // a frame is read only after its word is written
  write_first: assert property (@(posedge clk) disable iff (!rst_n)
    do_read |-> !(wq_valid && wq_addr == {rd_parity[read_gen], rd_chan[read_gen]}));

  write_wait: assert property (@(posedge clk) disable iff (!rst_n)
    wq_valid |-> wq_age <= 2'(WAIT));

  // write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_valid <= 1'b0;
      wq_age <= 2'd0;
    end else if (fw_valid) begin
      wq_valid <= 1'b1;
      wq_age <= 2'd0;
    end else if (do_write) begin
      wq_valid <= 1'b0;
    end else if (wq_valid) begin
      wq_age <= wq_age + 2'd1;
    end
  end

  frd_clock_gate u_write_gate (
    .clk(clk),
    .enable(fw_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wq_addr <= fw_addr;
    wq_data <= fw_data;
  end

  // frame_buffer port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_men <= 1'b0;
      fb_wen <= 1'b0;
      fb_ren <= 1'b0;
      fb_addr <= 8'd0;
    end else begin
      fb_men <= do_write || do_read;
      fb_wen <= do_write;
      fb_ren <= do_read;
      if (do_write) begin
        fb_addr <= wq_addr;
      end else if (do_read) begin
        fb_addr <= {rd_parity[read_gen], rd_chan[read_gen]};
      end
    end
  end

  frd_clock_gate u_din_gate (
    .clk(clk),
    .enable(do_write),
    .test_enable(scan_en),
    .gated_clk(din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_din <= 32'd0;
    end else begin
      fb_din <= wq_data;
    end
  end

  // read contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_gen <= 1'b0;
      live_valid <= 1'b0;
      pending <= 1'b0;
      to_live <= 5'd0;
      rd_active <= 2'b00;
      rd_parity <= 2'b00;
      rd_chan[0] <= 7'd0;
      rd_chan[1] <= 7'd0;
    end else begin
      if (pending) begin
        to_live <= to_live - 5'd1;
      end
      if (do_read) begin
        rd_chan[read_gen] <= rd_chan[read_gen] + 7'd1;
        if (rd_chan[read_gen] == 7'd127) begin
          rd_active[read_gen] <= 1'b0;
        end
      end
      if (start_read) begin
        pending <= 1'b1;
        to_live <= 5'(LEAD + 1);
        rd_active[!live_gen] <= 1'b1;
        rd_parity[!live_gen] <= start_parity;
        rd_chan[!live_gen] <= 7'd0;
      end
      if (go_live) begin
        pending <= 1'b0;
        live_gen <= !live_gen;
        live_valid <= 1'b1;
        rd_active[live_gen] <= 1'b0;
      end
    end
  end

  // read pipeline, data straight into a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], do_read};
    end
  end

  always_ff @(posedge clk) begin
    stage_gen <= {stage_gen[1:0], read_gen};
  end

  // the buffer's output changes only in a read, so the register loads only in the cycle after one
  frd_clock_gate u_read_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= fb_dout;
  end

  // output queue
  assign stored = held[0] + held[1];
  assign leave[0] = !head.gen;
  assign leave[1] = head.gen;

  // select by compare so that no read passes the end of the array
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_ptr == PTR_BITS'(i)) begin
        head = queue[i];
      end
    end
  end

  assign head_ready = go_live ? (held[!live_gen] != '0) : (stored != '0 && head.gen == live_gen);
  // at the switch a frame that still waits is withdrawn, so that frame 0 keeps its fixed offset
  assign free = !frm_valid || frm_ready;
  assign withdraw = go_live && frm_valid && !frm_ready;
  assign load = (free || go_live) && head_ready;

  // one clock gate per entry, open only for its write
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_write[i] = stage_valid[2] && wr_ptr == PTR_BITS'(i);

    frd_clock_gate u_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      queue[i] <= {stage_gen[2], read_q};
    end
  end

  // at the switch every entry of the old ramp behind the head is dropped
  assign live_held = held[live_gen];

  function automatic logic [PTR_BITS-1:0] advance(logic [PTR_BITS-1:0] ptr, logic [COUNT_BITS-1:0] step);
    logic [PTR_BITS:0] sum;
    sum = {1'b0, ptr} + (PTR_BITS + 1)'(step);
    if (sum >= (PTR_BITS + 1)'(DEPTH)) begin
      sum = sum - (PTR_BITS + 1)'(DEPTH);
    end
    return sum[PTR_BITS-1:0];
  endfunction

  // at the switch the head is the new ramp's first entry, behind the old ramp's entries
  assign head_ptr = go_live ? advance(rd_ptr, live_held) : rd_ptr;

  // both outcomes are ready before frm_ready arrives
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      arrive[g] = stage_valid[2] && stage_gen[2] == 1'(g);
      held_idle[g] = held[g] + COUNT_BITS'(arrive[g]);
      held_load[g] = held_idle[g] - COUNT_BITS'(leave[g]);
      occupied_idle[g] = occupied[g] + COUNT_BITS'(do_read && read_gen == 1'(g));
      occupied_load[g] = occupied_idle[g] - COUNT_BITS'(leave[g]);
      if (go_live && live_gen == 1'(g)) begin
        held_idle[g] = '0;
        held_load[g] = '0;
        occupied_idle[g] = '0;
        occupied_load[g] = '0;
      end
    end
  end

  assign next_idle = advance(rd_ptr, go_live ? live_held : '0);
  assign next_load = advance(rd_ptr, (go_live ? live_held : '0) + COUNT_BITS'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      held[0] <= '0;
      held[1] <= '0;
      occupied[0] <= '0;
      occupied[1] <= '0;
    end else begin
      if (stage_valid[2]) begin
        wr_ptr <= (wr_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : wr_ptr + 1'b1;
      end
      rd_ptr <= load ? next_load : next_idle;
      for (int g = 0; g < 2; g++) begin
        held[g] <= load ? held_load[g] : held_idle[g];
        occupied[g] <= load ? occupied_load[g] : occupied_idle[g];
      end
    end
  end

  // presented frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
    end else begin
      frm_valid <= load || (frm_valid && !frm_ready && !go_live);
    end
  end

  frd_clock_gate u_port_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    frm_flux <= head.flux;
    frm_chan <= go_live ? 7'd0 : loaded[6:0];
  end

  // discard count
  assign drop_idle = 8'd128 - loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 8'd0;
      drop_left <= 8'd0;
      drop_inc <= 1'b0;
    end else begin
      drop_inc <= drop_left != 8'd0;
      if (go_live) begin
        if (live_valid) begin
          drop_left <= drop_idle + 8'(withdraw);
        end
        loaded <= 8'(load);
      end else begin
        if (drop_left != 8'd0) begin
          drop_left <= drop_left - 8'd1;
        end
        if (load) begin
          loaded <= loaded + 8'd1;
        end
      end
    end
  end

endmodule
