module frd_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  output logic        br_req,
  output logic        br_write,
  output logic [7:0]  br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic        br_ok,
  input  logic [31:0] br_rdata
);

  localparam logic [7:0] WRITE_CMD = 8'h01;
  localparam logic [7:0] READ_CMD = 8'h02;

  typedef enum logic [1:0] {
    FORWARD,
    TAKE,
    DISCARD
  } mode_t;

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT_ACK,
    SEND
  } state_t;

  mode_t       mode;
  state_t      state;

  logic        in_valid;
  logic        in_sop;
  logic [7:0]  in_data;

  logic [2:0]  byte_count;
  logic [7:0]  req_cmd;
  logic [7:0]  req_addr;
  logic [23:0] req_upper;
  logic        req_done;
  logic        req_known;

  logic        ack_seen;
  logic        core_up;
  logic [1:0]  ack_low;
  logic        bridge_free;

  logic [7:0]  status;
  logic [31:0] reply;
  logic [2:0]  send_index;
  logic [7:0]  send_byte;
  logic        forward_byte;

  logic        command_load;
  logic        response_load;
  logic        command_clk;
  logic        response_clk;

  // synchronizers
  frd_sync #(.WIDTH(1)) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (br_ack),
    .q    (ack_seen)
  );

  frd_sync #(.WIDTH(1)) u_core_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rst_core_n),
    .q    (core_up)
  );

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_data <= 8'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
      in_data <= ring_in_data;
    end
  end

  // packet parser
  assign req_done = in_valid && !in_sop && mode == TAKE && byte_count == 3'd6;
  assign req_known = req_cmd == WRITE_CMD || req_cmd == READ_CMD;
  assign forward_byte = in_valid && (in_sop ? (state == RECEIVE && in_data != frd_pkg::NODE_ID) : mode == FORWARD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FORWARD;
      byte_count <= 3'd0;
      req_cmd <= 8'd0;
      req_addr <= 8'd0;
      req_upper <= 24'd0;
    end else if (in_valid) begin
      if (in_sop) begin
        byte_count <= 3'd1;
        if (state != RECEIVE) begin
          mode <= DISCARD;
        end else if (in_data == frd_pkg::NODE_ID) begin
          mode <= TAKE;
        end else begin
          mode <= FORWARD;
        end
      end else if (mode == TAKE) begin
        byte_count <= byte_count + 3'd1;
        case (byte_count)
          3'd1: req_cmd <= in_data;
          3'd2: req_addr <= in_data;
          3'd3: req_upper[23:16] <= in_data;
          3'd4: req_upper[15:8] <= in_data;
          3'd5: req_upper[7:0] <= in_data;
          default: ;
        endcase
        if (byte_count == 3'd6) begin
          mode <= DISCARD;
        end
      end
    end
  end

  // bridge is free once the acknowledge has been seen low for three cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_low <= 2'd0;
    end else if (ack_seen || br_req) begin
      ack_low <= 2'd0;
    end else if (!bridge_free) begin
      ack_low <= ack_low + 2'd1;
    end
  end

  assign bridge_free = ack_low == 2'd3;

  // clock gates
  // the response gate opens in reset too, because a simulation that starts in reset sees no
  // falling edge of rst_n, and the reset then acts only at a clock edge
  assign command_load = state == RECEIVE && req_done;
  assign response_load = !rst_n || command_load || (state == WAIT_ACK && core_up && ack_seen);

  frd_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_load),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  frd_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // command fields, kept through a ring reset because the core may still be taking them
  always_ff @(posedge command_clk) begin
    // the last data byte is still in the input register
    br_write <= req_cmd == WRITE_CMD;
    br_addr <= req_addr;
    br_wdata <= {req_upper, in_data};
  end

  // a refused request reloads the not-accepted status that its last byte set, so that br_ok,
  // which crosses from the core, stays out of the gate's enable
  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 8'd0;
      reply <= 32'd0;
    end else if (state == WAIT_ACK && br_ok) begin
      status <= req_cmd;
      reply <= br_write ? 32'd0 : br_rdata;
    end else begin
      status <= req_cmd | 8'h80;
      reply <= 32'd0;
    end
  end

  // request and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      br_req <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        RECEIVE: begin
          send_index <= 3'd0;
          if (req_done) begin
            state <= (req_known && core_up) ? ISSUE : SEND;
          end
        end

        ISSUE: begin
          if (!core_up) begin
            state <= SEND;
          end else if (bridge_free) begin
            br_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!core_up) begin
            br_req <= 1'b0;
            state <= SEND;
          end else if (ack_seen) begin
            br_req <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd6) begin
            state <= RECEIVE;
          end
        end

        default: state <= RECEIVE;
      endcase
    end
  end

  // the core sets its response before it raises the acknowledge, so the response is steady over
  // the three ring edges up to the one that takes it
  response_steady: assert property (@(posedge clk) disable iff (!rst_n)
    state == WAIT_ACK && core_up && ack_seen |->
      $stable({br_ok, br_rdata}) && $past($stable({br_ok, br_rdata})));

  // response bytes
  always_comb begin
    case (send_index)
      3'd0: send_byte = 8'h00;
      3'd1: send_byte = status;
      3'd2: send_byte = req_addr;
      3'd3: send_byte = reply[31:24];
      3'd4: send_byte = reply[23:16];
      3'd5: send_byte = reply[15:8];
      default: send_byte = reply[7:0];
    endcase
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (state == SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= send_index == 3'd0;
      ring_out_data <= send_byte;
    end else begin
      ring_out_valid <= forward_byte;
      ring_out_sop <= in_sop;
      ring_out_data <= in_data;
    end
  end

endmodule
