// Head link receiver

module link_receiver #(
  parameter int FIRST_Q = 0,
  parameter int FIFO_DEPTH = 512
) (
  input  logic edge_clock,
  input  logic clock,

  // Two leaves of the link reset. The second also serves the FIFO's write
  // end and the lock level.
  input  logic [1:0] reset,
  input  logic gearbox_reset,

  input  logic [3:0] data_pad,
  input  logic clock_pad,

  // Link FIFO read side, pixel domain
  input  logic pixel_clock,
  input  logic pixel_reset,
  input  logic link_read,
  output logic [28:0] link_data,
  output logic link_valid,

  // Status
  output logic locked,
  output logic training,
  output logic lost,
  output logic [2:0] clock_slip,
  output logic [3:0][6:0] data_taps,
  output logic [15:0] word_errors,
  output logic [31:0] retrains
);

  import fg_pkg::*;

  logic [4:0] pads;
  logic [4:0] delay_load, delay_move;
  logic delay_down;
  logic [4:0][2:0] slip;
  logic [4:0] word_delay;
  logic [4:0][13:0] window;
  logic [4:0][6:0] lane_bits;
  logic [27:0] next_word, word;
  logic word_error, training_word, clock_good;
  logic loss;
  logic trainer_locked;

  assign pads = {clock_pad, data_pad};

  // Lanes 0 to 3 data, lane 4 clock
  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    lane_receiver #(.FIRST_Q(FIRST_Q)) receiver (
      .edge_clock(edge_clock),
      .clock(clock),
      .gearbox_reset(gearbox_reset),
      .pad(pads[lane]),
      .delay_load(delay_load[lane]),
      .delay_move(delay_move[lane]),
      .delay_down(delay_down),
      .slip(slip[lane]),
      .word_delay(word_delay[lane]),
      .window(window[lane]),
      .lane_bits(lane_bits[lane])
    );
  end

  // Assemble and check the word, lane n carries bits 7n+6 to 7n
  assign next_word = {lane_bits[3], lane_bits[2], lane_bits[1], lane_bits[0]};

  always_ff @(posedge clock) begin
    word <= next_word;
    word_error <= (^next_word) || (next_word[BIT_VALID] && next_word[BIT_TRAINING])
                  || (next_word[BIT_HEADER] && !next_word[BIT_VALID]);
    training_word <= next_word == TRAINING_WORD;
    clock_good <= lane_bits[4] == CLOCK_PATTERN;
  end

  link_trainer trainer (
    .clock(clock),
    .reset(reset),
    .window(window),
    .word_valid(word[BIT_VALID]),
    .word_error(word_error),
    .training_word(training_word),
    .clock_good(clock_good),
    .delay_load(delay_load),
    .delay_move(delay_move),
    .delay_down(delay_down),
    .slip(slip),
    .word_delay(word_delay),
    .locked(trainer_locked),
    .training(training),
    .lost(lost),
    .loss(loss),
    .clock_slip(clock_slip),
    .data_taps(data_taps),
    .word_errors(word_errors),
    .retrains(retrains)
  );

  // Write every word of a locked head except idle words. A loss, or a word
  // dropped on a full FIFO, is written as a marker ahead of the next word so
  // that the pixel domain can close a broken line.
  logic keep;
  logic marker_pending;
  logic write_enable;
  logic [28:0] write_data;
  logic write_full;

  assign keep = trainer_locked && !(word[BIT_TRAINING] && !word[BIT_VALID]);

  always_ff @(posedge clock) begin
    if (reset[1]) begin
      marker_pending <= 1'b0;
    end else if (marker_pending) begin
      if (!write_full) marker_pending <= 1'b0;
    end else begin
      marker_pending <= loss || (keep && write_full);
    end
  end

  always_comb begin
    if (marker_pending) begin
      write_enable = 1'b1;
      write_data = {1'b1, 28'd0};
    end else begin
      write_enable = keep;
      write_data = {1'b0, word};
    end
  end

  // The levels are not needed here
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(29), .DEPTH(FIFO_DEPTH)) fifo (
    .write_clock(clock),
    .write_reset(reset[1]),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_full(write_full),
    .write_level(),
    .read_clock(pixel_clock),
    .read_reset(pixel_reset),
    .read_enable(link_read),
    .read_data(link_data),
    .read_valid(link_valid),
    .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Drop the lock level as soon as the leaf rises. The pixel domain must
  // see a head unlocked even when the side's link clock has stopped, and the
  // trainer's own lock register only clears at a link clock edge.
  assign locked = trainer_locked && !reset[1];

endmodule
