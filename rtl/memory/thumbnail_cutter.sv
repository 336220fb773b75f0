// Thumbnail cutter

module thumbnail_cutter
  import fg_pkg::*;
#(
  // A window is cut only while its first row is this many lines short of
  // being overwritten, so that no row is overwritten while it is read
  parameter int OVERWRITE_MARGIN = 64,
  // Lines a window may wait for its last row before it is given up
  parameter int ROW_WAIT_LINES = 1024,
  // Lines past its last row after which a window that has not been started
  // is dropped because the link had no room for it
  parameter int LINK_WAIT_LINES = 256
) (
  input  logic clock,
  input  logic reset,

  // Records as the record stream takes them from the record FIFO
  input  logic record_taken,
  input  record_entry_t record,

  // Settings
  input  logic [8:0] thumb_width,
  input  logic [8:0] thumb_height,
  input  logic thumbnails_enable,
  input  logic numbering_stale,
  input  logic numbering_cut,

  // Ring state
  input  logic line_done,
  input  logic [31:0] history_line,
  input  logic [31:0] history_first,
  input  logic history_valid,

  // Reads from the SDRAM controller
  output logic read_valid,
  input  logic read_ready,
  output logic [11:0] read_row,
  output logic [1:0] read_bank,
  output logic [8:0] read_column,
  output logic [5:0] read_count,
  input  logic read_data_valid,
  input  logic [63:0] read_data,

  // Thumbnail entries, a byte a clock
  output logic thumbnail_valid,
  output logic [7:0] thumbnail_data,
  output logic thumbnail_last,
  input  logic thumbnail_ready,

  output logic [31:0] thumbnails_dropped
);

  localparam int QUEUE_ITEMS = 128;
  localparam int RUN_ITEMS = 16;
  localparam int BUFFER_WORDS = 512;
  localparam int RING_LINES = BLOB_LINES;
  localparam logic [10:0] LAST_WORD = 11'(FRAME_MAX / 8);
  localparam logic [7:0] ENTRY_DROPPED = 8'h02;
  localparam logic [7:0] ENTRY_HEADER = 8'h03;
  localparam logic [7:0] REASON_OVERWRITTEN = 8'd1;
  localparam logic [7:0] REASON_LINK = 8'd2;
  localparam logic [7:0] REASON_QUEUE = 8'd3;

  // Rows of a width that fit in one entry group beside its header (44
  // entries, 1,408 bytes), by width in words less one. The table is one
  // packed vector because Icarus cannot return an unpacked array.
  function automatic logic [255:0] make_row_table();
    logic [255:0] table_value;
    for (int words = 1; words <= 32; words++) table_value[8 * (words - 1) +: 8] = 8'(176 / words);
    return table_value;
  endfunction

  localparam logic [255:0] ROWS_PER_GROUP = make_row_table();

  // Number every record the way the record stream does
  logic [31:0] blob_count;
  logic intake_valid;
  logic [31:0] intake_blob;
  logic [13:0] intake_x_min, intake_x_max;
  logic [31:0] intake_first_line;
  logic [12:0] intake_line_count;
  logic [4:0] intake_width;
  logic [7:0] intake_height;
  logic [2:0] numbering, intake_numbering, centred_numbering, window_numbering, item_numbering;

  // Clamp the settings to their legal ranges
  logic [4:0] width_setting;
  logic [7:0] height_setting;

  always_comb begin
    if (thumb_width[8:3] == 0) width_setting = 5'd0;
    else if (thumb_width[8:3] > 6'd32) width_setting = 5'd31;
    else width_setting = 5'(thumb_width[8:3] - 1'b1);
    if (thumb_height == 0) height_setting = 8'd0;
    else if (thumb_height > 9'd256) height_setting = 8'd255;
    else height_setting = 8'(thumb_height - 1'b1);
  end

  // Take the record and place its window in two more clocks, one record a
  // clock at most. A window is compared with the next blob of the drop run
  // as it is placed. When the run takes a window in that clock, its next
  // blob is that window's blob plus one, and the following window follows
  // it when no record or dropped record came between the two.
  logic centred_valid, window_valid;
  logic [31:0] centred_blob, window_blob, run_next;
  logic intake_follows, centred_follows, window_follows, gap_open, run_moves, run_takes;
  logic request_taken;
  logic [14:0] centre_sum;
  logic [31:0] centre_line;
  logic [4:0] centred_width, window_width;
  logic [7:0] centred_height, window_height;
  logic [10:0] left_word, right_limit, window_x_word;
  logic [15:0] left_offset;
  logic [13:0] centre_half, edge_limit;
  logic left_clamped, right_clamped;
  logic [32:0] lowered;
  logic [7:0] half_height;
  logic [31:0] window_y0;

  // Compare the blob with the next one of the run in pairs of bits kept as
  // nets, because abc otherwise builds the 32-bit compare as one chain
  (* keep *) logic [15:0] run_pair_equal;
  (* keep *) logic [3:0] run_quad_equal;
  logic run_match;

  for (genvar pair = 0; pair < 16; pair++) begin : g_run_pair
    assign run_pair_equal[pair] = centred_blob[2 * pair +: 2] == run_next[2 * pair +: 2];
  end
  for (genvar quad = 0; quad < 4; quad++) begin : g_run_quad
    assign run_quad_equal[quad] = &run_pair_equal[4 * quad +: 4];
  end
  assign run_match = &run_quad_equal;

  // Clamp the corner by compares of the centre with both limits, made
  // beside the subtraction and not after it. The word of the corner passes
  // the right limit once the left edge reaches 8 (right_limit + 1), and
  // that is where the centre reaches edge_limit.
  assign centre_half = centre_sum[14:1];
  assign left_word = 11'((centre_half - 14'(left_offset)) >> 3);
  assign left_clamped = 16'(centre_half) < left_offset;
  assign right_clamped = centre_half >= edge_limit;
  assign lowered = {1'b0, centre_line} - 33'(half_height);

  always_ff @(posedge clock) begin
    // Centre of the box
    centre_sum <= 15'(intake_x_min) + 15'(intake_x_max);
    centre_line <= intake_first_line + 32'(13'(intake_line_count - 13'd1) >> 1);
    centred_blob <= intake_blob;
    centred_follows <= intake_follows;
    centred_width <= intake_width;
    centred_height <= intake_height;
    centred_numbering <= intake_numbering;

    // Offsets of the corner from the centre, and the last corner
    left_offset <= 16'(intake_width) * 16'd4 + 16'd4;
    right_limit <= LAST_WORD - 11'(intake_width) - 11'd1;
    edge_limit <= 14'(8 * int'(LAST_WORD) + 4) - 14'(intake_width) * 14'd4;
    half_height <= 8'((9'(intake_height) + 9'd1) >> 1);

    // Corner of the window, clamped to the frame and the first line
    if (centred_valid) begin
      window_blob <= centred_blob;
      window_follows <= run_takes ? centred_follows : run_match;
      window_width <= centred_width;
      window_height <= centred_height;
      window_numbering <= centred_numbering;
      if (left_clamped) window_x_word <= '0;
      else if (right_clamped) window_x_word <= right_limit;
      else window_x_word <= left_word;
      window_y0 <= lowered[32] ? 32'd0 : lowered[31:0];
    end

    if (reset) begin
      blob_count <= '0;
      gap_open <= 1'b1;
      intake_valid <= 1'b0;
      centred_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      intake_valid <= 1'b0;
      // Line ends carry the records that the merger dropped, which keep numbers
      if (record_taken && record.line_end) blob_count <= blob_count + record.record.blob;
      if (record_taken && record.line_end && record.record.blob != 0) gap_open <= 1'b1;
      if (record_taken && !record.line_end) begin
        blob_count <= blob_count + 1'b1;
        intake_follows <= !gap_open;
        gap_open <= !thumbnails_enable;
        intake_valid <= thumbnails_enable;
        intake_blob <= blob_count;
        intake_x_min <= record.record.x_min;
        intake_x_max <= record.record.x_max;
        intake_first_line <= record.record.first_line;
        intake_line_count <= record.record.line_count == 0 ? 13'd1 : record.record.line_count;
        intake_width <= width_setting;
        intake_height <= height_setting;
        intake_numbering <= numbering_stale ? numbering - 1'b1 : numbering;
      end
      centred_valid <= intake_valid;
      window_valid <= centred_valid;
    end
  end

  assign request_taken = !reset && record_taken && !record.line_end && thumbnails_enable;

  // Count the line numberings that pixel domain resets begin. A window is cut
  // only in the numbering of its record, and a record read while the stream
  // still holds records of an ended numbering takes the one before.
  always_ff @(posedge clock) begin
    if (numbering_cut) numbering <= numbering + 1'b1;

    if (reset) numbering <= '0;
  end

  // Queue of windows and drop runs, one 108-bit item a clock. Requests that
  // find no room for a window, or arrive while a run of such drops waits,
  // join the run, which enters the queue once there is room. A request that
  // does not follow the run closes it into one of the slots kept for runs
  // and starts the next. With those slots used up too, the request is lost
  // and only counted, because an entry for it would have nowhere to wait.
  logic [7:0] write_slot, read_slot;
  logic run_pending, window_room, run_room, request_lost;
  logic [31:0] run_first, run_last;
  logic queue_write;
  logic [6:0] queue_read_address;
  logic [107:0] queue_write_data, queue_word;
  logic queue_read;
  logic [15:0] lines_seen;

  // Take the room flags one item early, so that they can be registers
  always_ff @(posedge clock) begin
    window_room <= write_slot - read_slot < 8'(QUEUE_ITEMS - RUN_ITEMS - 1);
    run_room <= write_slot - read_slot < 8'(QUEUE_ITEMS - 1);
  end

  // Stamp each window with the line count, so that its wait for the link
  // can be told from its age
  always_ff @(posedge clock) begin
    if (reset) lines_seen <= '0;
    else if (line_done) lines_seen <= lines_seen + 1'b1;
  end

  // The drop run moves on in this clock
  assign run_moves = !reset && window_valid && (run_pending || !window_room);
  assign request_lost = run_moves && run_pending && !window_follows && !run_room;
  assign run_takes = run_moves && !request_lost;

  always_comb begin
    queue_write = 1'b0;
    queue_write_data = {1'b0, lines_seen, window_x_word, window_width, window_height, window_numbering,
                        window_y0, window_blob};
    if (run_moves) begin
      queue_write = run_pending && !window_follows && run_room;
      queue_write_data = {1'b1, 43'd0, run_last, run_first};
    end else if (window_valid) begin
      queue_write = 1'b1;
    end else if (run_pending && window_room) begin
      queue_write = 1'b1;
      queue_write_data = {1'b1, 43'd0, run_last, run_first};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_slot <= '0;
      run_pending <= 1'b0;
    end else begin
      if (queue_write) write_slot <= write_slot + 1'b1;
      if (run_takes) begin
        run_pending <= 1'b1;
        if (!run_pending || !window_follows) run_first <= window_blob;
        run_last <= window_blob;
        run_next <= window_blob + 1'b1;
      end else if (!window_valid && run_pending && window_room) begin
        run_pending <= 1'b0;
      end
    end
  end

  ram_sdp_registered #(.WIDTH(108), .DEPTH(QUEUE_ITEMS)) queue (
    .write_clock(clock),
    .write_enable(queue_write),
    .write_address(write_slot[6:0]),
    .write_data(queue_write_data),
    .read_clock(clock),
    .read_enable(queue_read),
    .output_enable(1'b1),
    .read_address(queue_read_address),
    .read_data(queue_word)
  );

  // Parts of the record and of the settings that no window needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_bits;
  assign unused_bits = ^{record.line, thumb_width[2:0], centre_sum[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Item at the head of the queue
  logic item_run;
  logic [10:0] item_x_word;
  logic [4:0] item_width;
  logic [7:0] item_height;
  logic [31:0] item_blob, item_y0, item_count;
  logic [15:0] item_stamp;
  logic count_last;
  logic [5:0] width_words;
  logic [8:0] item_rows;

  // Where the window stands against the ring. The differences are taken
  // in one clock and compared in the next, so the flags lag the ring by two
  // clocks. A decision right after a line end therefore waits a clock.
  logic [31:0] last_row, rows_late, rows_age;
  logic [15:0] stamp_age;
  logic first_later, ring_valid, line_done_before;
  logic rows_pending, before_first, too_old, link_late, row_wait_over;
  logic [10:0] lines_waited;

  always_ff @(posedge clock) begin
    rows_late <= history_line - last_row;
    rows_age <= history_line - item_y0;
    stamp_age <= lines_seen - item_stamp;
    first_later <= $signed(item_y0 - history_first) < 0;
    ring_valid <= history_valid;
    line_done_before <= line_done;

    rows_pending <= !ring_valid || (rows_late[31] && rows_late[30:0] != 0);
    before_first <= ring_valid && first_later;
    too_old <= rows_age > 32'(RING_LINES - 1 - OVERWRITE_MARGIN);
    link_late <= rows_late > 32'(LINK_WAIT_LINES) && stamp_age > 16'(LINK_WAIT_LINES);
    row_wait_over <= lines_waited > 11'(ROW_WAIT_LINES);
  end

  // Cut state
  typedef enum logic [2:0] {FETCH, DECIDE, DROP, HEADER, ROWS, PAD} cut_state_t;

  cut_state_t cut_state;
  logic [1:0] fetch_step;
  // Clocks for the flags to settle, as a thermometer code
  logic [1:0] settle;
  logic [7:0] drop_reason;
  logic [31:0] drop_blob;
  logic [4:0] entry_byte;
  logic entry_last;
  logic [7:0] group_first, group_rows;
  logic [4:0] group_bytes;
  logic [7:0] row_byte, rows_to_go, row_last_byte;
  logic row_end, final_row, group_end, last_byte, group_last, row_closing;
  logic [7:0] row_lane;
  logic lane_end;

  // Decide on the window at the head of the queue once its flags have
  // settled, with the outcomes kept as nets, because abc otherwise chains
  // the decision into the next state. A window waits while its last row
  // is to come and drops after too long a wait. Otherwise it drops when it
  // is too old or the link too late, or is cut.
  (* keep *) logic decide_open, decide_wait, decide_drop, decide_cut;

  // Drop a window of a line numbering that a pixel domain reset has ended
  logic numbering_ended;

  assign numbering_ended = item_numbering != numbering;

  assign decide_open = cut_state == DECIDE && !settle[0] && !line_done_before;
  assign decide_wait = decide_open && !item_run && !numbering_ended && rows_pending && !before_first && line_done;
  assign decide_drop = decide_open && (item_run || numbering_ended
                                       || (rows_pending && !before_first ? row_wait_over
                                                                         : before_first || too_old || link_late));
  assign decide_cut = decide_open && !item_run && !numbering_ended && !rows_pending && !before_first
                      && !too_old && !link_late;

  // Output byte register. The last byte of a window's last group is marked,
  // so that the window is settled when the host takes that byte.
  logic out_load;

  // Keep the byte handshake and the byte steps of the states as nets,
  // because abc otherwise chains the state decode into every enable
  (* keep *) logic out_free, entry_step, rows_step, pad_step, header_done, group_done, drop_done, run_step;
  logic [7:0] out_byte;
  logic out_end, out_final, thumbnail_final;

  assign out_free = !thumbnail_valid || thumbnail_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      thumbnail_valid <= 1'b0;
    end else if (out_free) begin
      thumbnail_valid <= out_load;
      thumbnail_data <= out_byte;
      thumbnail_last <= out_end;
      thumbnail_final <= out_final;
    end
  end

  // Read buffer. The block RAM output register holds the word whose bytes
  // are sent, so no fabric register follows the RAM.
  logic [9:0] buffer_write_pointer;
  logic [8:0] buffer_read_pointer;
  logic [63:0] buffer_word;
  logic buffer_out_valid, buffer_word_valid, buffer_fetch, buffer_move, word_used;

  // Keep the empty flag of the buffer in a register, formed from a compare
  // with the pointer after the read pointer, so that the fetch never
  // compares the pointers
  logic [9:0] buffer_read_next;
  logic buffer_empty, buffer_single;

  // Compare the pointers in pairs of bits kept as nets, so that the compare
  // is a tree of three LUT levels
  (* keep *) logic [4:0] buffer_pair_equal;

  for (genvar pair = 0; pair < 5; pair++) begin : g_buffer_pair
    assign buffer_pair_equal[pair] = buffer_write_pointer[2 * pair +: 2] == buffer_read_next[2 * pair +: 2];
  end
  assign buffer_single = buffer_pair_equal == '1;

  assign buffer_move = buffer_out_valid && (!buffer_word_valid || word_used);
  assign buffer_fetch = !buffer_empty && (!buffer_out_valid || buffer_move);

  ram_sdp_registered #(.WIDTH(64), .DEPTH(BUFFER_WORDS)) buffer (
    .write_clock(clock),
    .write_enable(read_data_valid),
    .write_address(buffer_write_pointer[8:0]),
    .write_data(read_data),
    .read_clock(clock),
    .read_enable(buffer_fetch),
    .output_enable(buffer_move),
    .read_address(buffer_read_pointer),
    .read_data(buffer_word)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_read_next <= 10'd1;
      buffer_empty <= 1'b1;
      buffer_out_valid <= 1'b0;
      buffer_word_valid <= 1'b0;
    end else begin
      if (read_data_valid) buffer_write_pointer <= buffer_write_pointer + 1'b1;
      if (buffer_fetch) buffer_read_pointer <= buffer_read_next[8:0];
      if (buffer_fetch) buffer_read_next <= buffer_read_next + 1'b1;
      buffer_empty <= !read_data_valid && (buffer_empty || (buffer_single && buffer_fetch));
      if (buffer_fetch) buffer_out_valid <= 1'b1;
      else if (buffer_move) buffer_out_valid <= 1'b0;
      if (buffer_move) buffer_word_valid <= 1'b1;
      else if (word_used) buffer_word_valid <= 1'b0;
    end
  end

  // Step the states on the byte handshake, and flag the ends of a header
  // and of a group
  assign entry_step = (cut_state == DROP || cut_state == HEADER) && out_free;
  assign rows_step = cut_state == ROWS && out_free && buffer_word_valid;
  assign pad_step = cut_state == PAD && out_free;
  assign header_done = cut_state == HEADER && entry_step && entry_last;
  assign group_done = (rows_step && group_last) || (pad_step && group_end);
  assign drop_done = cut_state == DROP && entry_step && entry_last && (!item_run || count_last);
  assign run_step = cut_state == DROP && out_free && entry_last && item_run && !count_last;

  // Bytes 1 to 20 of the entries, which hold every field. Byte 0 is the
  // type, and the bytes after 20 are zero.
  logic [159:0] header_fields, dropped_fields;

  assign header_fields = {group_rows, 8'd0, group_first,
                          7'd0, item_rows, 7'd0, width_words, 3'd0,
                          2'd0, item_x_word, 3'd0, item_y0, item_blob, 24'd0};
  assign dropped_fields = {104'd0, drop_blob, 16'd0, drop_reason};

  // Issue the row reads of the window being cut, a segment per bank
  logic issuing, issue_second, issue_final, buffer_room;
  logic [7:0] issue_row, issue_left;
  logic [9:0] first_room;
  logic [5:0] first_count, second_count;
  logic split;

  // Work out the segments of a row once for each item, in two steps
  always_ff @(posedge clock) begin
    first_room <= 10'd512 - 10'(item_x_word[8:0]);
    split <= first_room < 10'(width_words);
    first_count <= first_room < 10'(width_words) ? 6'(first_room) : width_words;
    second_count <= width_words - 6'(first_room);
  end
  assign read_row = 12'(item_y0 + 32'(issue_row));
  assign read_bank = issue_second ? item_x_word[10:9] + 2'd1 : item_x_word[10:9];
  assign read_column = issue_second ? 9'd0 : item_x_word[8:0];
  assign read_count = issue_second ? second_count : first_count;
  assign read_valid = issuing && buffer_room;

  // Keep room for two whole segments, so that the room flag can lag the
  // count by a clock. Words asked for and words used are counted apart,
  // so that the read handshake and the byte output each drive only their
  // own adder.
  logic [9:0] words_asked, words_used;

  // Count an accepted segment a clock after the accept, so that the
  // controller's handshake ends in a flip-flop. The request stays up for
  // that clock, which the controller ignores, because it is still reading
  // the segment for several clocks.
  logic read_taken;

  always_ff @(posedge clock) begin
    read_taken <= !reset && read_valid && read_ready;
  end

  logic start_cut;

  always_ff @(posedge clock) begin
    if (reset) begin
      issuing <= 1'b0;
      words_asked <= '0;
      words_used <= '0;
      buffer_room <= 1'b0;
    end else begin
      if (read_taken) words_asked <= words_asked + 10'(read_count);
      if (word_used) words_used <= words_used + 1'b1;
      buffer_room <= words_asked - words_used <= 10'(BUFFER_WORDS - 64);
      if (start_cut) issuing <= 1'b1;

      // Start the row count while the item is decided, when no segment is
      // being issued, so that the start of the cut sets only the flag. The
      // rows left to issue are counted down apart from the row, so that the
      // last one is found without an adder.
      if (cut_state == DECIDE) begin
        issue_row <= '0;
        issue_left <= item_height;
        issue_final <= item_height == 8'd0;
        issue_second <= 1'b0;
      end else if (read_taken) begin
        if (!issue_second && split) begin
          issue_second <= 1'b1;
        end else begin
          issue_second <= 1'b0;
          issue_row <= issue_row + 1'b1;
          issue_left <= issue_left - 1'b1;
          issue_final <= issue_left == 8'd1;
          if (issue_final) issuing <= 1'b0;
        end
      end
    end
  end

  // Take items from the queue, decide and send their entries
  logic [7:0] rows_left;
  logic [8:0] rows_done;

  // Read the head item through the block RAM output register
  assign queue_read = cut_state == FETCH && fetch_step == 2'd0 && write_slot != read_slot;
  assign queue_read_address = read_slot[6:0];

  // Flag the last byte of the window and of its group as registers, set a
  // byte ahead, so that the byte handshake only decodes flip-flops
  assign row_closing = row_byte + 1'b1 == row_last_byte;

  // Size the next group while the current one is sent, which takes more
  // than 32 clocks
  logic [7:0] rows_per_group, next_group_rows;

  logic [7:0] first_group_rows;

  always_ff @(posedge clock) begin
    rows_per_group <= ROWS_PER_GROUP[8 * item_width +: 8];
    first_group_rows <= item_rows > 9'(rows_per_group) ? rows_per_group : 8'(item_rows);
    row_last_byte <= 8'({width_words, 3'd0} - 9'd1);
    rows_done <= 9'(group_first) + 9'(group_rows);
    rows_left <= 8'(item_rows - rows_done);
    next_group_rows <= rows_left > rows_per_group ? rows_per_group : rows_left;
  end

  // Compare the ends of a run and the count of its blobs a byte at a time,
  // a clock ahead of the flags that take them. Neither changes in the
  // clock before its flag is set.
  logic [3:0] ends_part, count_part;

  always_ff @(posedge clock) begin
    for (int part = 0; part < 4; part++) begin
      ends_part[part] <= item_y0[8 * part +: 8] == item_blob[8 * part +: 8];
      count_part[part] <= item_count[8 * part +: 8] == (part == 0 ? 8'd1 : 8'd0);
    end
  end

  // Select the row byte by a one-hot lane that is zero outside the rows,
  // and merge it with the entry byte, which is zero in the rows. The block
  // RAM word then passes two levels of logic before the merge.
  logic [7:0] entry_out, row_out;

  always_comb begin
    row_out = '0;
    for (int lane = 0; lane < 8; lane++) row_out = row_out | (buffer_word[8 * lane +: 8] & {8{row_lane[lane]}});
  end

  assign out_byte = row_out | entry_out;

  // Shift the entry out of a register, loaded with bytes 1 to 20 as byte 0
  // leaves. The fields of an entry only change in the clock that starts it,
  // so they are settled by then.
  logic entry_first;
  logic [159:0] entry_rest;

  always_ff @(posedge clock) begin
    if (entry_step) begin
      if (entry_first) entry_rest <= cut_state == DROP ? dropped_fields : header_fields;
      else entry_rest <= entry_rest >> 8;
    end
  end

  always_comb begin
    out_load = 1'b0;
    entry_out = '0;
    out_end = 1'b0;
    out_final = 1'b0;
    word_used = 1'b0;
    case (cut_state)
      DROP: begin
        out_load = 1'b1;
        entry_out = entry_first ? ENTRY_DROPPED : entry_rest[7:0];
        out_end = entry_last;
      end
      HEADER: begin
        out_load = 1'b1;
        entry_out = entry_first ? ENTRY_HEADER : entry_rest[7:0];
      end
      ROWS: begin
        out_load = buffer_word_valid;
        out_end = group_last;
        out_final = out_end && rows_left == 0;
        word_used = rows_step && lane_end;
      end
      PAD: begin
        out_load = 1'b1;
        out_end = group_end;
        out_final = group_end && rows_left == 0;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock) begin
    start_cut <= 1'b0;

    if (reset) begin
      cut_state <= FETCH;
      fetch_step <= '0;
      read_slot <= '0;
      lines_waited <= '0;
    end else begin
      case (cut_state)
        // Read the head item
        FETCH: begin
          if (fetch_step != 0 || write_slot != read_slot) fetch_step <= fetch_step + 1'b1;
          if (fetch_step == 2'd2) begin
            fetch_step <= '0;
            item_run <= queue_word[107];
            item_stamp <= queue_word[106:91];
            item_x_word <= queue_word[90:80];
            item_width <= queue_word[79:75];
            item_height <= queue_word[74:67];
            item_numbering <= queue_word[66:64];
            width_words <= 6'(queue_word[79:75]) + 6'd1;
            item_rows <= 9'(queue_word[74:67]) + 9'd1;
            item_y0 <= queue_word[63:32];
            last_row <= queue_word[63:32] + 32'(queue_word[74:67]);
            item_blob <= queue_word[31:0];
            item_count <= queue_word[63:32] - queue_word[31:0];
            read_slot <= read_slot + 1'b1;
            settle <= 2'b11;
            lines_waited <= '0;
            cut_state <= DECIDE;
          end
        end

        // Load the fields of every outcome in each clock of the decision,
        // so that the decision itself only moves the state. The ends of a
        // run are compared while the flags settle.
        DECIDE: begin
          row_lane <= '0;
          entry_byte <= '0;
          entry_first <= 1'b1;
          entry_last <= 1'b0;
          group_first <= '0;
          group_rows <= first_group_rows;
          drop_blob <= item_blob;
          if (item_run) drop_reason <= REASON_QUEUE;
          else if (link_late && !before_first && !too_old && !rows_pending && !numbering_ended)
            drop_reason <= REASON_LINK;
          else drop_reason <= REASON_OVERWRITTEN;

          if (settle[0]) begin
            settle <= {1'b0, settle[1]};
            count_last <= ends_part == '1;
          end
          if (decide_wait) begin
            lines_waited <= lines_waited + 1'b1;
            settle <= 2'b11;
          end
          if (decide_drop) cut_state <= DROP;
          if (decide_cut) begin
            start_cut <= 1'b1;
            cut_state <= HEADER;
          end
        end

        // One dropped entry, or one per blob of a run
        DROP: if (entry_step) begin
          entry_byte <= entry_byte + 1'b1;
          entry_first <= entry_last;
          entry_last <= entry_byte == 5'd30;
          if (run_step) begin
            item_count <= item_count - 1'b1;
            count_last <= count_part == '1;
            drop_blob <= drop_blob + 1'b1;
          end
          if (drop_done) cut_state <= FETCH;
        end

        HEADER: if (entry_step) begin
          entry_byte <= entry_byte + 1'b1;
          entry_first <= entry_last;
          entry_last <= entry_byte == 5'd30;
        end

        ROWS: if (rows_step) begin
          row_lane <= last_byte ? 8'd0 : {row_lane[6:0], row_lane[7]};
          lane_end <= row_lane[6];
          row_byte <= row_byte + 1'b1;
          row_end <= row_closing;
          last_byte <= !row_end && final_row && row_closing;
          group_last <= !row_end && final_row && row_closing && group_bytes == 5'd30;
          // A row has at least eight bytes, so a new row never ends on its
          // first byte
          if (row_end) begin
            row_byte <= '0;
            row_end <= 1'b0;
            rows_to_go <= rows_to_go - 1'b1;
            final_row <= rows_to_go == 8'd1;
          end
          if (last_byte) cut_state <= PAD;
        end

        PAD: ;

        default: cut_state <= FETCH;
      endcase

      // Count the bytes of a group in the rows and the padding
      if (rows_step || pad_step) begin
        group_bytes <= group_bytes + 1'b1;
        group_end <= group_bytes == 5'd30;
      end

      // Start the rows after a header
      if (header_done) begin
        group_bytes <= '0;
        group_end <= 1'b0;
        row_byte <= '0;
        rows_to_go <= group_rows - 1'b1;
        row_end <= 1'b0;
        final_row <= group_rows == 8'd1;
        last_byte <= 1'b0;
        group_last <= 1'b0;
        row_lane <= 8'd1;
        lane_end <= 1'b0;
        cut_state <= ROWS;
      end

      // End a group, and the window after its last group. The entry count
      // has wrapped to byte 0 at the end of the header.
      if (group_done) begin
        group_first <= group_first + group_rows;
        group_rows <= next_group_rows;
        if (rows_left == 0) cut_state <= FETCH;
        else cut_state <= HEADER;
      end
    end
  end

  // Count every request that will not reach the host whole: each dropped
  // entry as it starts, each request lost for want of an item, and at a
  // reset every request still open. The count has no reset, so that the
  // requests lost to a reset are kept.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] lost_count = '0;
  logic [31:0] requests_open = '0;
  logic [1:0] lost_step = '0;
  logic [2:0] open_step = '0;
  logic flush = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic entry_counted, thumbnail_settled;

  assign entry_counted = cut_state == DROP && entry_step && entry_first;
  assign thumbnail_settled = thumbnail_valid && thumbnail_ready && thumbnail_last && thumbnail_final;

  // Count the events a clock late, away from the decisions that make them,
  // with the steps of both counts formed in registers, so that the adders
  // start from flip-flops. The open requests are moved into the count in
  // the clock after a reset starts, once the last events before it have
  // been added.
  always_ff @(posedge clock) begin
    lost_step <= reset ? 2'd0 : 2'(entry_counted) + 2'(request_lost);
    open_step <= reset ? 3'd0 : 3'(request_taken) - 3'(entry_counted) - 3'(request_lost) - 3'(thumbnail_settled);
    flush <= reset;
  end

  always_ff @(posedge clock) begin
    if (flush) begin
      lost_count <= lost_count + requests_open;
      requests_open <= '0;
    end else begin
      lost_count <= lost_count + 32'(lost_step);
      requests_open <= requests_open + {{29{open_step[2]}}, open_step};
    end
  end

  assign thumbnails_dropped = lost_count;

endmodule
