// History packer

module history_packer
  import fg_pkg::*;
#(
  parameter int FIFO_DEPTH = 512,
  parameter int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1
) (
  input  logic clock,
  input  logic reset,

  // Corrected stream of one head and the place of its line
  input  pixel_word_t pixels,
  input  logic [13:0] x_start,
  input  logic [13:0] seam_left,
  input  logic [13:0] seam_right,

  // History FIFO write side, two halves per word
  output logic fifo_write,
  output logic [35:0] fifo_data,
  input  logic fifo_full,
  input  logic [LEVEL_BITS-1:0] fifo_level
);

  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;

  // Take the word a clock late, when the line's place is valid
  pixel_word_t word;

  always_ff @(posedge clock) begin
    word <= pixels;
    if (reset) word.valid <= 1'b0;
  end

  // The background reload mark and the low pixel bits are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{word.first, word.pixel_even[3:0], word.pixel_odd[3:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Form byte pairs on even stitched columns. A head that starts on an odd
  // column pairs the odd pixel of one word with the even pixel of the next,
  // and after the line it sends its last pixel and empty pairs until the
  // last word is complete.
  logic odd_phase, phase, flushing;
  logic [13:0] column, pair_column;
  logic [7:0] carried;
  logic pair_valid, pair_blank, pair_last;
  logic [7:0] pair_low, pair_high;
  logic [13:0] pair_at;
  logic [7:0] byte_even, byte_odd;

  assign byte_even = word.pixel_even[11:4];
  assign byte_odd = word.pixel_odd[11:4];
  assign phase = word.start ? x_start[0] : odd_phase;
  assign pair_column = word.start ? {x_start[13:1], 1'b0} : column;

  always_ff @(posedge clock) begin
    pair_valid <= 1'b0;
    pair_last <= 1'b0;
    if (word.valid) begin
      odd_phase <= phase;
      column <= pair_column + 14'd2;
      pair_valid <= 1'b1;
      pair_blank <= word.blank;
      pair_at <= pair_column;
      pair_low <= phase ? (word.start ? 8'd0 : carried) : byte_even;
      pair_high <= phase ? byte_even : byte_odd;
      carried <= phase ? byte_odd : 8'd0;
      if (word.finish) begin
        flushing <= phase || pair_column[2:1] != 2'd3;
        pair_last <= !phase && pair_column[2:1] == 2'd3;
      end
    end else if (flushing) begin
      column <= column + 14'd2;
      pair_valid <= 1'b1;
      pair_at <= column;
      pair_low <= carried;
      pair_high <= '0;
      carried <= '0;
      if (column[2:1] == 2'd3) begin
        flushing <= 1'b0;
        pair_last <= 1'b1;
      end
    end

    if (reset) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      flushing <= 1'b0;
    end
  end

  // Mark the bytes of the owned span
  logic shift, shift_last, own_low, own_high, closes;
  logic [7:0] shift_low, shift_high;

  always_ff @(posedge clock) begin
    shift <= pair_valid && !reset;
    shift_last <= pair_last;
    shift_low <= pair_low;
    shift_high <= pair_high;
    own_low <= !pair_blank && pair_at >= seam_left && pair_at < seam_right;
    own_high <= !pair_blank && pair_at >= {seam_left[13:1], 1'b0} && pair_at < {seam_right[13:1], 1'b0};
    closes <= pair_at[2:1] == 2'd3;
  end

  // Shift the pairs into a word. The word is complete, with every byte in
  // its lane, when the pair for lanes 6 and 7 arrives. The marks are
  // cleared after the last word of a line, which the next line's first
  // word would otherwise take in.
  logic [63:0] assembly;
  logic [7:0] assembly_mask;
  logic [63:0] completed;
  logic [7:0] completed_mask;

  assign completed = {shift_high, shift_low, assembly[63:16]};
  assign completed_mask = {own_high, own_low, assembly_mask[7:2]};

  // The lowest pair of the word in the register has always left it
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_lowest;
  assign unused_lowest = ^{assembly[15:0], assembly_mask[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clock) begin
    if (shift) assembly <= completed;
    if (reset || (shift && shift_last)) assembly_mask <= '0;
    else if (shift) assembly_mask <= completed_mask;
  end

  // Words, line starts and line ends wait for the FIFO one each. Words come
  // four clocks apart at least, and take two, so a word never waits for
  // another, and a line start or end fits between them.
  logic [71:0] outgoing;
  logic data_pending, start_pending, end_pending, end_blank;
  logic [31:0] start_line;

  always_ff @(posedge clock) begin
    if (shift && closes && completed_mask != 0) outgoing <= {completed_mask, completed};
    if (word.valid && word.start) start_line <= word.line;
    if (word.valid && word.finish) end_blank <= word.blank;
  end

  // Send both halves of a word, or drop the word. A word is written only
  // when the FIFO has room for both halves, and the rest of a line is
  // dropped after one of its words is, because words carry no address.
  typedef enum logic [1:0] {SEND_DATA, SEND_START, SEND_END} source_t;

  // Clocks that a line start waits while the FIFO is held off after a
  // reset of either side, which covers the FIFO's own hold of five clocks,
  // its reset synchroniser and the room register
  localparam logic [3:0] START_WAIT = 4'd12;

  source_t source;
  logic busy, room, held_off, keep, decide, start_holds;
  logic line_dropped, line_broken;
  logic [15:0] dropped, dropped_one, dropped_two;
  logic [35:0] low_half, high_half;
  logic any_pending;
  source_t next_source;
  logic data_ahead, end_ahead, start_spoiled;
  logic [1:0] words_lost;
  logic [3:0] start_wait;
  logic start_may_wait;
  logic data_arrives, start_arrives, end_arrives, data_overflows;

  // Take the room a clock late. The four places kept free cover the halves
  // that are decided or written meanwhile. A FIFO that reports full at a low
  // level is held off by a reset, not short of room.
  always_ff @(posedge clock) begin
    room <= !fifo_full && fifo_level < LEVEL_BITS'(FIFO_DEPTH - 4);
    held_off <= fifo_full && fifo_level < LEVEL_BITS'(FIFO_DEPTH - 4);
  end
  assign any_pending = data_pending || start_pending || end_pending;
  assign data_arrives = shift && closes && completed_mask != 0;
  assign start_arrives = word.valid && word.start;
  assign end_arrives = shift && shift_last;

  // Keep a line start ahead of the words and end of its own line, and let
  // it wait while the FIFO is held off, so that a line that starts right
  // after a reset is still written
  always_comb begin
    if (start_pending) begin
      if (data_ahead) next_source = SEND_DATA;
      else if (end_ahead) next_source = SEND_END;
      else next_source = SEND_START;
    end else begin
      if (data_pending) next_source = SEND_DATA;
      else if (end_pending) next_source = SEND_END;
      else next_source = SEND_START;
    end
    start_holds = next_source == SEND_START && !room && held_off && start_may_wait && !start_spoiled;
    decide = !busy && any_pending && !start_holds;
    case (next_source)
      SEND_DATA: keep = room && !line_dropped && !line_broken;
      SEND_START: keep = room && !start_spoiled;
      default: keep = room;
    endcase
  end

  // A second word behind a waiting start finds the first one still there
  assign data_overflows = data_arrives && data_pending && !(decide && next_source == SEND_DATA);
  assign words_lost = 2'(decide && next_source == SEND_DATA && !keep) + 2'(data_overflows);
  assign dropped_one = dropped == 16'hFFFF ? dropped : dropped + 16'd1;
  assign dropped_two = dropped >= 16'hFFFE ? 16'hFFFF : dropped + 16'd2;

  always_comb begin
    case (busy ? source : next_source)
      SEND_START: begin
        low_half = {4'd0, start_line};
        high_half = {4'd0, KIND_START, 2'b00, seam_right, seam_left};
      end
      SEND_END: begin
        low_half = {4'd0, dropped, 15'd0, end_blank};
        high_half = {4'd0, KIND_END, 30'd0};
      end
      default: begin
        low_half = {outgoing[67:64], outgoing[31:0]};
        high_half = {outgoing[71:68], outgoing[63:32]};
      end
    endcase
  end

  // Write the FIFO from registers. The room flag allows for the halves in
  // flight.
  always_ff @(posedge clock) begin
    fifo_write <= !reset && (busy || (decide && keep));
    fifo_data <= busy ? high_half : low_half;
  end

  always_ff @(posedge clock) begin
    busy <= 1'b0;
    if (start_wait != 0) start_wait <= start_wait - 1'b1;
    if (start_wait == 4'd1) start_may_wait <= 1'b0;

    if (decide) begin
      source <= next_source;
      busy <= keep;
      case (next_source)
        SEND_DATA: begin
          data_pending <= 1'b0;
          data_ahead <= 1'b0;
          if (!keep) line_broken <= 1'b1;
        end
        SEND_START: begin
          start_pending <= 1'b0;
          start_spoiled <= 1'b0;
          line_dropped <= !keep;
          line_broken <= 1'b0;
        end
        default: begin
          end_pending <= 1'b0;
          end_ahead <= 1'b0;
        end
      endcase
    end

    // Count the dropped words until a line end carries them. Both sums are
    // formed from the register, so the decision only selects one.
    if (decide && next_source == SEND_END && keep) dropped <= 16'(words_lost);
    else if (words_lost == 2'd1) dropped <= dropped_one;
    else if (words_lost == 2'd2) dropped <= dropped_two;

    // Drop the waiting start, and so its whole line, when a word overflows
    if (data_overflows) begin
      start_spoiled <= start_pending && !(decide && next_source == SEND_START);
      line_broken <= 1'b1;
    end

    if (data_arrives) data_pending <= 1'b1;
    if (end_arrives) end_pending <= 1'b1;
    if (start_arrives) begin
      start_pending <= 1'b1;
      start_wait <= START_WAIT;
      start_may_wait <= 1'b1;
      data_ahead <= data_pending && !(decide && next_source == SEND_DATA);
      end_ahead <= end_pending && !(decide && next_source == SEND_END);
    end

    if (reset) begin
      data_pending <= 1'b0;
      start_pending <= 1'b0;
      end_pending <= 1'b0;
      busy <= 1'b0;
      line_dropped <= 1'b0;
      line_broken <= 1'b0;
      dropped <= '0;
      data_ahead <= 1'b0;
      end_ahead <= 1'b0;
      start_spoiled <= 1'b0;
      start_wait <= '0;
      start_may_wait <= 1'b0;
    end
  end

endmodule
