// Stitcher and history writer

module history_writer
  import fg_pkg::*;
#(
  // Backlog of one head, in words, that makes the writes urgent, and the
  // backlog of every head below which they stop being urgent
  parameter int URGENT_WORDS = 64,
  parameter int SETTLED_WORDS = 8,
  // Clocks a waiting write may be held back by reads
  parameter int WAIT_LIMIT = 255
) (
  // Pixel domain
  input  logic pixel_clock,
  input  logic pixel_reset,
  input  pixel_word_t history [HEADS],
  input  logic [13:0] history_x_start [HEADS],
  input  logic [13:0] history_seam_left [HEADS],
  input  logic [13:0] history_seam_right [HEADS],

  // Memory domain
  input  logic clock,
  input  logic reset,

  // Writes to the SDRAM controller
  output logic write_valid,
  input  logic write_ready,
  output logic [11:0] write_row,
  output logic [10:0] write_address,
  output logic [63:0] write_data,
  output logic [7:0] write_mask,
  output logic write_urgent,

  // Ring state
  output logic line_done,
  output logic [31:0] history_line,
  output logic [31:0] history_first,
  output logic history_valid,
  output logic [31:0] write_overruns
);

  localparam int FIFO_DEPTH = 512;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH) + 1;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;
  localparam logic [10:0] METADATA_WORD = 11'(FRAME_MAX / 8);

  // Pack each head and cross into the memory domain
  logic [HEADS-1:0] half_write, half_full, half_valid, half_read;
  logic [35:0] half_in [HEADS];
  logic [35:0] half_out [HEADS];
  logic [LEVEL_BITS-1:0] write_level [HEADS];
  logic [LEVEL_BITS-1:0] read_level [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_cross
    history_packer #(.FIFO_DEPTH(FIFO_DEPTH)) packer (
      .clock(pixel_clock),
      .reset(pixel_reset),
      .pixels(history[h]),
      .x_start(history_x_start[h]),
      .seam_left(history_seam_left[h]),
      .seam_right(history_seam_right[h]),
      .fifo_write(half_write[h]),
      .fifo_data(half_in[h]),
      .fifo_full(half_full[h]),
      .fifo_level(write_level[h])
    );

    async_fifo #(.WIDTH(36), .DEPTH(FIFO_DEPTH), .OUTPUT_REGISTER(1'b1)) fifo (
      .write_clock(pixel_clock),
      .write_reset(pixel_reset),
      .write_enable(half_write[h]),
      .write_data(half_in[h]),
      .write_full(half_full[h]),
      .write_level(write_level[h]),
      .read_clock(clock),
      .read_reset(reset),
      .read_enable(half_read[h]),
      .read_data(half_out[h]),
      .read_valid(half_valid[h]),
      .read_level(read_level[h])
    );
  end

  // Pair the halves into words, holding up to two words per head in a
  // ring, each with its kind decoded

  logic [35:0] low_half [HEADS];
  logic [HEADS-1:0] low_held;
  logic [71:0] held_store [HEADS][2];
  logic [HEADS-1:0] held_head, held_tail;
  logic [71:0] held [HEADS];
  logic [HEADS-1:0] front_data, front_start, front_finish, front_passable;
  logic [1:0] held_count [HEADS];
  (* keep *) logic [HEADS-1:0] consume;

  for (genvar h = 0; h < HEADS; h++) begin : g_front
    assign held[h] = held_store[h][held_head[h]];
  end

  for (genvar h = 0; h < HEADS; h++) begin : g_pair
    logic take, paired_ready;
    logic [1:0] held_count_next;
    logic [2:0] in_flight;
    logic [35:0] high_half;
    logic [71:0] paired;
    logic low_marked, paired_data, paired_start, paired_finish, paired_passable;
    logic [1:0] data_store, start_store, finish_store, passable_store;

    // Register both halves before decoding them. The read enable is
    // registered too, ahead of the FIFO's own pointer arithmetic.
    assign held_count_next = held_count[h] + 2'(paired_ready) - 2'(consume[h]);
    assign take = half_valid[h] && half_read[h];

    // Keep the kind of the next front word in flags, so that the step
    // logic of the head starts from flip-flops. Both outcomes of the
    // consume decision are formed ahead of it from the flags of the held
    // and arriving words, and kept as nets, because abc otherwise spreads
    // the decision over the flags and adds levels behind it.
    (* keep *) logic data_consumed, data_kept, start_consumed, start_kept;
    (* keep *) logic finish_consumed, finish_kept, passable_consumed, passable_kept;

    always_comb begin
      if (held_count[h][1]) begin
        data_consumed = data_store[!held_head[h]];
        start_consumed = start_store[!held_head[h]];
        finish_consumed = finish_store[!held_head[h]];
        passable_consumed = passable_store[!held_head[h]];
      end else begin
        data_consumed = paired_ready && paired_data;
        start_consumed = paired_ready && paired_start;
        finish_consumed = paired_ready && paired_finish;
        passable_consumed = paired_ready && paired_passable;
      end

      if (held_count[h] != 0) begin
        data_kept = data_store[held_head[h]];
        start_kept = start_store[held_head[h]];
        finish_kept = finish_store[held_head[h]];
        passable_kept = passable_store[held_head[h]];
      end else begin
        data_kept = paired_ready && paired_data;
        start_kept = paired_ready && paired_start;
        finish_kept = paired_ready && paired_finish;
        passable_kept = paired_ready && paired_passable;
      end
    end

    // Count the words held and on their way before the consume decision,
    // which then only picks between two limits
    assign in_flight = 3'(held_count[h]) + 3'(paired_ready) + 3'(take && low_held[h]);
    assign paired = {high_half[35:32], low_half[h][35:32], high_half[31:0], low_half[h][31:0]};

    // Decode the kind of a word as its high half arrives, with the marks
    // of the low half taken when it arrives. A word with any mark is data.
    logic high_marked;

    assign high_marked = half_out[h][35:32] != 0;

    always_ff @(posedge clock) begin
      if (take && !low_held[h]) begin
        low_half[h] <= half_out[h];
        low_marked <= high_marked;
      end
      if (take && low_held[h]) begin
        high_half <= half_out[h];
        paired_data <= high_marked || low_marked;
        paired_start <= !high_marked && !low_marked && half_out[h][31:30] == KIND_START;
        paired_finish <= !high_marked && !low_marked && half_out[h][31:30] == KIND_END;
        paired_passable <= high_marked || low_marked || half_out[h][31:30] == KIND_END;
      end

      if (paired_ready) begin
        held_store[h][held_tail[h]] <= paired;
        data_store[held_tail[h]] <= paired_data;
        start_store[held_tail[h]] <= paired_start;
        finish_store[held_tail[h]] <= paired_finish;
        passable_store[held_tail[h]] <= paired_passable;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        low_held[h] <= 1'b0;
        paired_ready <= 1'b0;
        held_count[h] <= '0;
        front_start[h] <= 1'b0;
        front_data[h] <= 1'b0;
        front_finish[h] <= 1'b0;
        front_passable[h] <= 1'b0;
        held_head[h] <= 1'b0;
        held_tail[h] <= 1'b0;
        half_read[h] <= 1'b0;
      end else begin
        if (paired_ready) held_tail[h] <= !held_tail[h];
        if (consume[h]) held_head[h] <= !held_head[h];
        if (take) low_held[h] <= !low_held[h];
        paired_ready <= take && low_held[h];
        held_count[h] <= held_count_next;

        front_start[h] <= consume[h] ? start_consumed : start_kept;
        front_data[h] <= consume[h] ? data_consumed : data_kept;
        front_finish[h] <= consume[h] ? finish_consumed : finish_kept;
        front_passable[h] <= consume[h] ? passable_consumed : passable_kept;
        half_read[h] <= in_flight < 3'd2 || (consume[h] && in_flight == 3'd2);
      end
    end
  end

  // Line state
  typedef enum logic [1:0] {LINE_IDLE, COLLECT, FILL} phase_t;

  phase_t phase;
  logic [31:0] line;
  logic [13:0] seam_left [HEADS], seam_right [HEADS];
  logic [HEADS-1:0] started, blank;
  logic line_closed;

  // Fill state
  logic [5:0] fill_step;
  logic fill_setup, fill_tail, fill_first, fill_complete;
  logic [10:0] fill_word, fill_last;
  logic fill_at_last, fill_at_metadata;
  logic [7:0] fill_first_mask, fill_last_mask, fill_mask;
  logic [63:0] metadata;
  logic [7:0] offset [SEAMS];
  logic [HEADS-1:0] blank_marks;
  logic [10:0] range_first_word, range_last_word;
  logic [7:0] range_first_mask, range_last_mask;
  logic range_used, step_moves;

  // Queue two writes for the controller, all to the row of the line
  logic [82:0] out_first, out_second;
  logic [1:0] out_count;
  logic out_head, out_tail;
  logic out_space, out_push, out_pop;
  logic [82:0] out_word;

  assign out_space = out_count != 2'd2;
  assign out_pop = write_valid && write_ready;
  assign write_row = line[11:0];
  assign {write_address, write_mask, write_data} = out_head ? out_second : out_first;

  // Keep the queue as a ring of two registers, so that the controller's
  // ready only moves a pointer and never steers the 83-bit words. Two named
  // registers keep Yosys from making it a LUT RAM.
  always_ff @(posedge clock) begin
    if (out_push && !out_tail) out_first <= out_word;
    if (out_push && out_tail) out_second <= out_word;
  end

  // Offer a write from a flip-flop, because the controller decides on it in
  // the same clock
  logic [1:0] out_count_next;

  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      out_count <= '0;
      out_head <= 1'b0;
      out_tail <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      if (out_push) out_tail <= !out_tail;
      if (out_pop) out_head <= !out_head;
      write_valid <= out_count == 2'd2 || (out_count == 2'd1 && (out_push || !out_pop)) || out_push;
    end
  end

  // Each head steps through its own words into a one-word slot. A data word
  // of an active head waits for the slot, which the queue takes in turn.
  logic [HEADS-1:0] slot_valid, slot_taken, slot_load, slot_valid_next, line_match;
  logic [HEADS-1:0] head_waiting, head_active, head_done, slot_request;
  logic [82:0] slot [HEADS];
  logic [10:0] word_address [HEADS];
  logic [15:0] end_dropped [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_step
    logic start_seen;

    // Compare a waiting line start with the line a clock after it is seen.
    // Both held words are compared and the front one is picked after the
    // compare, so that the compare starts from the word registers.
    logic [1:0] stored_equal;

    for (genvar index = 0; index < 2; index++) begin : g_compare
      // Keep the pair and quad compares as nets, because abc otherwise
      // builds the 32-bit compare as one chain of up to seven LUTs
      (* keep *) logic [15:0] pair_equal;
      (* keep *) logic [3:0] quad_equal;

      for (genvar pair = 0; pair < 16; pair++) begin : g_pair_equal
        assign pair_equal[pair] = held_store[h][index][2 * pair +: 2] == line[2 * pair +: 2];
      end
      for (genvar quad = 0; quad < 4; quad++) begin : g_quad_equal
        assign quad_equal[quad] = &pair_equal[4 * quad +: 4];
      end

      assign stored_equal[index] = &quad_equal;
    end

    always_ff @(posedge clock) begin
      line_match[h] <= stored_equal[held_head[h]];
      start_seen <= phase == COLLECT && head_waiting[h] && front_start[h] && !start_seen;
    end

    // Load the slot from the state flags and the front kind. A head is only
    // active while a line is being collected.
    assign slot_load[h] = head_active[h] && front_data[h] && !slot_valid[h];
    assign slot_valid_next[h] = !reset && (slot_load[h] || (slot_valid[h] && !slot_taken[h]));
    assign slot_request[h] = !reset && (slot_valid[h] || (head_active[h] && front_data[h]));

    // Consume from the kind and state flags. A head waits for its start
    // only while a line is collected, and a seen start is still at the
    // front of a waiting head. The three terms and the decision are kept
    // as nets, so that abc maps the decision in two levels.
    (* keep *) logic consume_passing, consume_start, consume_active;

    assign consume_passing = (phase == LINE_IDLE || (phase == COLLECT && head_waiting[h])) && front_passable[h];
    assign consume_start = start_seen && line_match[h];
    assign consume_active = head_active[h] && (front_finish[h] || (front_data[h] && !slot_valid[h]));
    assign consume[h] = consume_passing || consume_start || consume_active;

    // Take the drop count of a line end as it is consumed. A waiting or
    // active head consumes its line end at once, and a done one keeps it.
    logic finish_taken;

    assign finish_taken = front_finish[h] && (phase == LINE_IDLE || (phase == COLLECT && !head_done[h]));

    always_ff @(posedge clock) begin
      end_dropped[h] <= finish_taken ? held[h][31:16] : 16'd0;

      if (reset) begin
        head_waiting[h] <= 1'b1;
        head_active[h] <= 1'b0;
        head_done[h] <= 1'b0;
        slot_valid[h] <= 1'b0;
        started[h] <= 1'b0;
        blank[h] <= 1'b0;
      end else begin
        slot_valid[h] <= slot_valid_next[h];

        // Open the line on a start of the same line, or stay out of it. A
        // seen start belongs to a waiting head of the collected line.
        if (start_seen) head_waiting[h] <= 1'b0;
        if (start_seen && line_match[h]) begin
          head_active[h] <= 1'b1;
          started[h] <= 1'b1;
          seam_left[h] <= held[h][45:32];
          seam_right[h] <= held[h][59:46];
          word_address[h] <= held[h][45:35];
        end
        if (start_seen && !line_match[h]) head_done[h] <= 1'b1;

        // Step through the words of an active head up to its line end
        if (head_active[h]) begin
          if (slot_load[h]) begin
            slot[h] <= {word_address[h], held[h]};
            word_address[h] <= word_address[h] + 1'b1;
          end
          if (front_finish[h]) blank[h] <= held[h][0];
          if (front_finish[h] || front_start[h]) begin
            head_active[h] <= 1'b0;
            head_done[h] <= 1'b1;
          end
        end

        if (line_closed) begin
          head_waiting[h] <= 1'b1;
          head_done[h] <= 1'b0;
          started[h] <= 1'b0;
          blank[h] <= 1'b0;
        end
      end
    end
  end

  // Take the slots in turn into a register in front of the queue. The
  // turn is kept as a mask of the heads from the next one up to head 3,
  // searched ahead of all heads. The grant is a register, so that the
  // 83-bit select starts from a flip-flop. It is searched for both
  // outcomes of the pick, from requests that do not depend on the pick. A
  // taken slot cannot load again in the same clock, so after a pick the
  // granted head drops out and the turn moves past it.
  logic [HEADS-1:0] grant, grant_next, grant_picked, grant_waiting, turn_mask, turn_mask_next, turn_after;
  logic any_slot, pick_room, pick, picked_valid, picked_valid_next;
  logic [82:0] picked, granted;

  function automatic logic [HEADS-1:0] round_robin(input logic [HEADS-1:0] request, input logic [HEADS-1:0] mask);
    logic [2*HEADS-1:0] doubled;
    doubled = {request, request & mask};
    round_robin = '0;
    for (int index = 2 * HEADS - 1; index >= 0; index--)
      if (doubled[index]) round_robin = 4'b0001 << (index % HEADS);
  endfunction

  always_comb begin
    pick = any_slot && pick_room;
    slot_taken = pick ? grant : '0;
    granted = '0;
    for (int h = 0; h < HEADS; h++) granted = granted | (slot[h] & {83{grant[h]}});

    turn_after = {1'b1, grant[3] | grant[0] | grant[1], grant[3] | grant[0], grant[3]};
    grant_picked = round_robin(slot_request & ~grant, turn_after);
    grant_waiting = round_robin(slot_request, turn_mask);
    grant_next = pick ? grant_picked : grant_waiting;

    turn_mask_next = turn_mask;
    if (reset) turn_mask_next = '1;
    else if (pick) turn_mask_next = turn_after;
  end

  // Keep the pick's conditions in registers, formed from the next state
  assign picked_valid_next = !reset && (pick || (picked_valid && !out_space));

  // The controller's pop arrives last, so it enters the room flag at the
  // end. The queue holds two words only when it held two, or one and took
  // another, and popped none.
  always_ff @(posedge clock) begin
    turn_mask <= turn_mask_next;
    grant <= grant_next;
    any_slot <= slot_valid_next != 0;
    pick_room <= !picked_valid_next || out_pop || !(out_count == 2'd2 || (out_count == 2'd1 && out_push));
  end

  always_ff @(posedge clock) begin
    if (pick) picked <= granted;
    picked_valid <= picked_valid_next;
  end

  // Fill ranges: blank heads, then the tail with the metadata
  assign blank_marks = blank | ~started;
  assign offset[0] = 8'(seam_left[1] - 14'(HEAD_PITCH + OWN_MARGIN));
  assign offset[1] = 8'(seam_left[2] - seam_left[1] - 14'(HEAD_PITCH));
  assign offset[2] = 8'(seam_left[3] - seam_left[2] - 14'(HEAD_PITCH));
  assign fill_mask = (fill_first ? fill_first_mask : 8'hFF) & (fill_at_last ? fill_last_mask : 8'hFF);
  assign step_moves = fill_setup ? !fill_step[5] && !range_used : out_space && fill_at_last;

  // Flag the end of the fill as the step moves past the tail, so that the
  // completion fans out from a flip-flop. The fill always starts at step 0
  // and the tail is always used, so the flag is set exactly when the step
  // reaches the end with the setup flag.
  always_ff @(posedge clock) begin
    fill_complete <= !reset && phase == FILL && step_moves && fill_step[4];
  end

  always_ff @(posedge clock) begin
    metadata <= {4'd0, blank_marks, offset[2], offset[1], offset[0], line};
  end

  // Flag a tail that starts at the metadata word, from the span of head 3,
  // which is settled before the fill
  logic [13:0] tail_first;
  logic tail_at_metadata;

  assign tail_first = started[3] ? seam_right[3] : 14'(FRAME_MAX);

  always_ff @(posedge clock) begin
    tail_at_metadata <= tail_first[13:3] == METADATA_WORD;
  end

  // Shift the marks of the used steps along with the step, so that the
  // used flag of the step is a flip-flop. The marks of the heads are
  // settled a clock before the fill starts.
  logic [4:0] range_marks;

  always_ff @(posedge clock) begin
    if (phase != FILL) range_marks <= {1'b1, blank & started};
    else if (step_moves) range_marks <= range_marks >> 1;
  end

  assign range_used = range_marks[0];

  // Form the masks and last word of every range from the spans, which are
  // settled at least two clocks before the fill, so that a step only
  // selects them
  logic [7:0] head_first_mask [HEADS];
  logic [7:0] head_last_mask [HEADS];
  logic [10:0] head_last_word [HEADS];
  logic [7:0] tail_first_mask;

  always_ff @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      head_first_mask[h] <= 8'hFF << seam_left[h][2:0];
      head_last_mask[h] <= seam_right[h][2:0] == 3'd0 ? 8'hFF : 8'hFF >> (4'd8 - 4'(seam_right[h][2:0]));
      head_last_word[h] <= 11'((seam_right[h] - 1'b1) >> 3);
    end
    tail_first_mask <= 8'hFF << tail_first[2:0];
  end

  // Select the range of the fill step being set up. The steps are one-hot,
  // heads 0 to 3, the tail, then the end of the fill.
  always_comb begin
    range_first_word = fill_step[4] ? tail_first[13:3] : '0;
    range_first_mask = fill_step[4] ? tail_first_mask : '0;
    range_last_word = fill_step[4] ? 11'h7FF : '0;
    range_last_mask = fill_step[4] ? 8'hFF : '0;
    for (int h = 0; h < HEADS; h++) begin
      range_first_word = range_first_word | (seam_left[h][13:3] & {11{fill_step[h]}});
      range_first_mask = range_first_mask | (head_first_mask[h] & {8{fill_step[h]}});
      range_last_word = range_last_word | (head_last_word[h] & {11{fill_step[h]}});
      range_last_mask = range_last_mask | (head_last_mask[h] & {8{fill_step[h]}});
    end
  end

  // Steer the picked word or the fill word into the queue
  always_comb begin
    out_push = picked_valid && out_space;
    out_word = picked;
    if (phase == FILL && !fill_setup && out_space) begin
      out_push = 1'b1;
      out_word = {fill_word, fill_mask, fill_tail && fill_at_metadata ? metadata : 64'd0};
    end
  end

  // Wait counter for writes held back by reads
  logic [7:0] waited;

  always_ff @(posedge clock) begin
    if (reset) waited <= '0;
    else if (!write_valid || write_ready) waited <= '0;
    else if (waited != 8'(WAIT_LIMIT)) waited <= waited + 1'b1;
  end

  // Compare the FIFO levels a clock ahead of the urgent flag. The level is
  // a subtraction inside the FIFO, so the flag follows it one clock later
  // than a direct compare would.
  logic [HEADS-1:0] level_high, level_low;
  logic urgent_set, urgent_clear;

  always_ff @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      level_high[h] <= read_level[h] >= LEVEL_BITS'(2 * URGENT_WORDS);
      level_low[h] <= read_level[h] <= LEVEL_BITS'(2 * SETTLED_WORDS);
    end
  end

  assign urgent_set = phase == FILL || waited == 8'(WAIT_LIMIT) || level_high != 0;
  assign urgent_clear = phase != FILL && level_low == '1;

  always_ff @(posedge clock) begin
    if (reset) write_urgent <= 1'b0;
    else if (urgent_set) write_urgent <= 1'b1;
    else if (urgent_clear) write_urgent <= 1'b0;
  end

  // Open a line with the first head that starts one, a clock after it is
  // seen, once the queue holds nothing of the last line. The row register
  // then changes at least two clocks before the first write of the new row,
  // which the controller's registered row compare relies on.
  logic [HEADS-1:0] start_front;
  logic [31:0] start_line;
  logic all_done;
  logic [31:0] history_next;
  logic line_follows;

  // Form the line after the last and compare it with the line ahead of
  // the completion, a byte at a time and then whole. Neither changes
  // between the start of a line and its completion.
  logic [3:0] follows_part;

  always_ff @(posedge clock) begin
    history_next <= history_line + 1'b1;
    for (int part = 0; part < 4; part++)
      follows_part[part] <= line[8 * part +: 8] == history_next[8 * part +: 8];
    line_follows <= follows_part == '1;
  end

  // Keep the line number of every front word and the first head with a
  // line start, and select the line when it opens. The line is only taken
  // while some head shows a start.
  logic [31:0] front_line [HEADS];
  logic [HEADS-1:0] start_pick;

  always_comb begin
    start_line = '0;
    for (int h = 0; h < HEADS; h++) start_line = start_line | (front_line[h] & {32{start_pick[h]}});
  end

  always_ff @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      start_front[h] <= front_start[h] && phase == LINE_IDLE;
      front_line[h] <= held[h][31:0];
    end
    start_pick <= front_start & ~(front_start - 1'b1);
  end

  assign all_done = slot_valid == 0 && !picked_valid && head_done == '1;

  // Add the four drop counts in 18 bits, and into the 32-bit total a clock
  // later
  logic [17:0] dropped_sum, dropped_late;

  assign dropped_sum = 18'(17'(end_dropped[0]) + 17'(end_dropped[1]))
                       + 18'(17'(end_dropped[2]) + 17'(end_dropped[3]));

  // Return the heads to waiting a clock after the fill, which is still
  // a clock before a new line can be opened
  always_ff @(posedge clock) begin
    line_closed <= !reset && phase == FILL && fill_complete;
  end

  always_ff @(posedge clock) begin
    line_done <= 1'b0;

    if (reset) begin
      phase <= LINE_IDLE;
      history_valid <= 1'b0;
      history_line <= '0;
      history_first <= '0;
      write_overruns <= '0;
      dropped_late <= '0;
    end else begin
      dropped_late <= dropped_sum;
      write_overruns <= write_overruns + 32'(dropped_late);

      case (phase)
        // Set up the fill while no fill runs, so that the end of the
        // collection only changes the phase
        LINE_IDLE: begin
          fill_step <= 6'b000001;
          fill_setup <= 1'b1;
          if (start_front != 0 && out_count == 0) begin
            line <= start_line;
            phase <= COLLECT;
          end
        end

        COLLECT: if (all_done) phase <= FILL;

        // Zero the owned columns of blank heads, then write the tail
        FILL: begin
          if (fill_setup) begin
            // Load the range of every step, used or not, so that only the
            // step and the setup flag wait for the used flag. A head owns
            // at least 3,824 columns and the tail holds the metadata, so no
            // range ends in its first word.
            fill_tail <= fill_step[4];
            fill_first <= 1'b1;
            fill_word <= range_first_word;
            fill_last <= range_last_word;
            fill_at_metadata <= fill_step[4] && tail_at_metadata;
            fill_at_last <= 1'b0;
            fill_first_mask <= range_first_mask;
            fill_last_mask <= range_last_mask;

            if (fill_complete) begin
              line_done <= 1'b1;
              history_line <= line;
              history_valid <= 1'b1;
              if (!history_valid || !line_follows) history_first <= line;
              phase <= LINE_IDLE;
            end else if (range_used) begin
              fill_setup <= 1'b0;
            end
          end else if (out_space) begin
            fill_first <= 1'b0;
            fill_word <= fill_word + 1'b1;
            fill_at_last <= fill_word + 1'b1 == fill_last;
            fill_at_metadata <= fill_word + 1'b1 == METADATA_WORD;
            if (fill_at_last) fill_setup <= 1'b1;
          end
          if (step_moves) fill_step <= fill_step << 1;
        end

        default: phase <= LINE_IDLE;
      endcase
    end
  end

endmodule
