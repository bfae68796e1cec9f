module frd_input
  import frd_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     smp_valid,
  input  logic [SAMPLE_BITS-1:0]   smp_data,
  input  logic [CHAN_BITS-1:0]     smp_chan,
  input  logic                     ramp_strobe,

  input  logic                     enable,
  input  logic [POSITION_BITS-1:0] ramp_period,
  input  logic [POSITION_BITS-1:0] blank_start,
  input  logic [POSITION_BITS-1:0] blank_stop,
  input  logic                     switch_req,
  input  logic                     drop_sample,

  output logic                     take_valid,
  output logic [CHAN_BITS-1:0]     take_chan,
  output logic                     take_set,

  output logic                     sample_ok,
  output logic [SAMPLE_BITS-1:0]   sample_data,
  output logic [CHAN_BITS-1:0]     sample_chan,
  output logic [POSITION_BITS-1:0] sample_position,
  output logic                     sample_parity,
  output logic                     sample_blanked,

  output logic                     close,
  output logic                     close_parity,
  output logic                     close_set,
  output logic                     open,
  output logic                     open_parity,

  output logic                     active_set,
  output logic                     switch_pending,
  output logic                     set_locked,
  output logic                     ramp_open,
  output logic                     early_inc,
  output logic                     ramp_inc
);

  localparam int MIN_RAMP = min_ramp(LANES);
  localparam int LOCK_CYCLES = frame_offset(LANES);
  localparam int LOCK_BITS = $clog2(LOCK_CYCLES + 1);

  logic                     valid_in;
  logic [SAMPLE_BITS-1:0]   data_in;
  logic [CHAN_BITS-1:0]     chan_in;
  logic                     strobe_in;
  logic                     strobe_last;

  logic [POSITION_BITS-1:0] timer;
  logic                     parity;
  logic [LOCK_BITS-1:0]     lock_count;

  logic                     rise;
  logic                     early;
  logic                     boundary;
  logic                     switch_now;
  logic                     accept;
  logic [POSITION_BITS-1:0] position;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      data_in <= '0;
      chan_in <= '0;
      strobe_in <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      valid_in <= smp_valid;
      data_in <= smp_data;
      chan_in <= smp_chan;
      strobe_in <= ramp_strobe;
      strobe_last <= strobe_in;
    end
  end

  // boundary decision
  assign rise = strobe_in & ~strobe_last;
  assign early = ramp_open & (timer < POSITION_BITS'(MIN_RAMP));
  assign boundary = rise & enable & ~early;
  assign switch_now = switch_pending & (enable ? boundary : rise);
  assign accept = valid_in & enable;
  assign position = boundary ? '0 : timer;

  assign take_valid = accept;
  assign take_chan = chan_in;
  assign take_set = active_set ^ switch_now;

  // ramp timer and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      parity <= 1'b0;
      ramp_open <= 1'b0;
    end else begin
      if (boundary) begin
        timer <= POSITION_BITS'(1);
      end else if (timer != '1) begin
        timer <= timer + 1'b1;
      end

      // toggle only at a reported close. a ramp discarded by disable hands its bank to the next one,
      // because the lanes may still be reading the other bank.
      if (boundary && ramp_open) begin
        parity <= ~parity;
      end

      if (!enable) begin
        ramp_open <= 1'b0;
      end else if (boundary) begin
        ramp_open <= 1'b1;
      end
    end
  end

  // calibration set switch and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      switch_pending <= 1'b0;
      lock_count <= '0;
    end else begin
      if (switch_now) begin
        active_set <= ~active_set;
        switch_pending <= 1'b0;
      end else if (switch_req) begin
        switch_pending <= 1'b1;
      end

      if (switch_now) begin
        lock_count <= LOCK_BITS'(LOCK_CYCLES);
      end else if (lock_count != '0) begin
        lock_count <= lock_count - 1'b1;
      end
    end
  end

  assign set_locked = lock_count != '0;

  // boundary events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
      close_parity <= 1'b0;
      close_set <= 1'b0;
      open <= 1'b0;
      open_parity <= 1'b0;
      early_inc <= 1'b0;
    end else begin
      close <= boundary & ramp_open;
      close_parity <= parity;
      close_set <= active_set;
      open <= boundary;
      open_parity <= parity ^ ramp_open;
      early_inc <= rise & enable & early;
    end
  end

  assign ramp_inc = close;

  // sample stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ok <= 1'b0;
      sample_data <= '0;
      sample_chan <= '0;
      sample_position <= '0;
      sample_parity <= 1'b0;
    end else begin
      sample_ok <= accept & (ramp_open | boundary) & ~drop_sample;
      sample_data <= data_in;
      sample_chan <= chan_in;
      sample_position <= position;
      sample_parity <= parity ^ (boundary & ramp_open);
    end
  end

  assign sample_blanked = ((sample_position >= blank_start) & (sample_position < blank_stop))
                        | (sample_position >= ramp_period);

endmodule
