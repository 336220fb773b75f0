// Encoder and line trigger

module encoder_trigger
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic encoder_a,
  input  logic encoder_b,
  input  logic encoder_z,
  input  logic trigger_in,

  input  logic [1:0] trigger_source,
  input  logic trigger_enable,
  input  logic [15:0] trigger_divider,
  input  logic [23:0] trigger_min_period,
  input  logic [23:0] internal_period,
  input  logic [15:0] filter_length,
  input  logic [15:0] strobe_width,

  output logic [31:0] encoder_position,
  output logic trigger_sent,
  output logic trigger_suppressed,
  output logic [HEADS-1:0] trigger_serial,
  output logic [1:0] strobe
);

  localparam int BIT_CLOCKS = 10;
  localparam int FRAME_BITS = 19;
  localparam logic [1:0] SOURCE_INTERNAL = 2'd0;
  localparam logic [1:0] SOURCE_ENCODER = 2'd1;
  localparam logic [1:0] SOURCE_EXTERNAL = 2'd2;

  // Synchronise the pins
  logic [3:0] synced, filtered;

  sync_bits #(.WIDTH(4)) pin_sync (
    .clock,
    .reset,
    .in({encoder_z, trigger_in, encoder_b, encoder_a}),
    .out(synced)
  );

  // Let a level through once it has held for the filter length
  for (genvar i = 0; i < 4; i++) begin : g_filter
    logic [15:0] held;

    always_ff @(posedge clock) begin
      if (reset) begin
        held <= '0;
        filtered[i] <= synced[i];
      end else if (synced[i] == filtered[i]) begin
        held <= '0;
      end else if (held + 1'b1 >= filter_length) begin
        held <= '0;
        filtered[i] <= synced[i];
      end else begin
        held <= held + 1'b1;
      end
    end
  end

  // Decode the quadrature, dropping steps where both inputs change
  logic [1:0] last_ab;
  logic a_changed, b_changed, count_up, count_down;

  assign a_changed = filtered[0] != last_ab[0];
  assign b_changed = filtered[1] != last_ab[1];

  always_ff @(posedge clock) begin
    last_ab <= filtered[1:0];
    count_up <= 1'b0;
    count_down <= 1'b0;
    if (a_changed ^ b_changed) begin
      if (a_changed ? (filtered[0] != filtered[1]) : (filtered[0] == filtered[1])) count_up <= 1'b1;
      else count_down <= 1'b1;
    end
    if (reset) begin
      last_ab <= filtered[1:0];
      count_up <= 1'b0;
      count_down <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) encoder_position <= '0;
    else if (count_up) encoder_position <= encoder_position + 1'b1;
    else if (count_down) encoder_position <= encoder_position - 1'b1;
  end

  // Make the trigger requests of each source
  logic encoder_mode, internal_mode, external_mode;
  logic internal_due, encoder_due, external_due, request;
  logic internal_request, encoder_request, external_request;
  logic [23:0] period_count, period_last;
  logic [31:0] remaining;
  logic [15:0] divider;
  logic at_one, last_trigger_in;

  assign internal_mode = trigger_enable && trigger_source == SOURCE_INTERNAL;
  assign encoder_mode = trigger_enable && trigger_source == SOURCE_ENCODER;
  assign external_mode = trigger_enable && trigger_source == SOURCE_EXTERNAL;
  assign internal_due = period_count >= period_last;
  assign encoder_due = count_up && at_one;
  assign external_due = filtered[2] && !last_trigger_in;

  always_ff @(posedge clock) begin
    last_trigger_in <= filtered[2];
    period_last <= (internal_period == 0) ? '0 : internal_period - 1'b1;
    divider <= (trigger_divider == 0) ? 16'd1 : trigger_divider;

    if (reset || !internal_mode || internal_due) period_count <= '0;
    else period_count <= period_count + 1'b1;

    // Count down the forward counts to the next trigger. A backward count
    // raises the count again, so that it must be made up first.
    if (reset || !encoder_mode || encoder_due) begin
      remaining <= 32'(divider);
      at_one <= divider == 16'd1;
    end else if (count_up) begin
      remaining <= remaining - 1'b1;
      at_one <= remaining == 32'd2;
    end else if (count_down) begin
      remaining <= remaining + 1'b1;
      at_one <= 1'b0;
    end

    internal_request <= !reset && internal_mode && internal_due;
    encoder_request <= !reset && encoder_mode && encoder_due;
    external_request <= !reset && external_mode && external_due;
  end

  assign request = internal_request || encoder_request || external_request;

  // Accept a trigger only after the minimum period and once the last frame is out
  logic [23:0] holdoff, period_wait;
  logic busy, accept, period_done;

  assign accept = request && period_done && !busy;

  // Count down the clocks still to wait after an accepted trigger
  always_ff @(posedge clock) begin
    period_wait <= (trigger_min_period == 0) ? '0 : trigger_min_period - 1'b1;
    if (reset) begin
      holdoff <= '0;
      period_done <= 1'b1;
    end else if (accept) begin
      holdoff <= period_wait;
      period_done <= period_wait == 0;
    end else begin
      if (holdoff != 0) holdoff <= holdoff - 1'b1;
      period_done <= holdoff <= 24'd1;
    end

    trigger_sent <= accept && !reset;
    trigger_suppressed <= request && !accept && !reset;
  end

  // Send the frame: start bit, tag from bit 0, even parity, stop bit
  logic [15:0] tag;
  logic [FRAME_BITS-1:0] frame;
  logic [4:0] bits_left;
  logic [3:0] bit_timer;

  assign busy = bits_left != 0;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag <= '0;
      bits_left <= '0;
      bit_timer <= '0;
    end else if (accept) begin
      tag <= tag + 1'b1;
      bits_left <= 5'(FRAME_BITS);
      bit_timer <= '0;
    end else if (busy) begin
      if (bit_timer == 4'(BIT_CLOCKS - 1)) begin
        bit_timer <= '0;
        bits_left <= bits_left - 1'b1;
      end else begin
        bit_timer <= bit_timer + 1'b1;
      end
    end
  end

  // Shift the frame out. It is read only while bits are left.
  always_ff @(posedge clock) begin
    if (accept) frame <= {1'b0, ^tag, tag, 1'b1};
    else if (busy && bit_timer == 4'(BIT_CLOCKS - 1)) frame <= frame >> 1;
  end

  // Drive each head's pair from its own flip-flop, as the pairs sit in banks
  // on both sides of the device
  for (genvar h = 0; h < HEADS; h++) begin : g_serial
    (* keep *) always_ff @(posedge clock) begin
      trigger_serial[h] <= busy && frame[0];
      if (reset) trigger_serial[h] <= 1'b0;
    end
  end

  // Pulse the strobes
  logic [15:0] strobe_count;

  always_ff @(posedge clock) begin
    if (reset) strobe_count <= '0;
    else if (accept) strobe_count <= strobe_width;
    else if (strobe_count != 0) strobe_count <= strobe_count - 1'b1;
    strobe <= {2{strobe_count != 0}};
    if (reset) strobe <= '0;
  end

  // No register reads the index, so it stops at the filter
  logic unused_index;
  assign unused_index = filtered[3];

endmodule
