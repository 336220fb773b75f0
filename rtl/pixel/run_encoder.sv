// Run encoder

module run_encoder
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic label_reset,

  input  logic valid,
  input  logic start,
  input  logic finish,
  input  logic blank,
  input  logic [10:0] word_index,
  input  logic joins_before,
  input  logic joins_pair,
  input  logic defect_even,
  input  logic polarity_even,
  input  logic [11:0] pixel_even,
  input  logic [11:0] contrast_even,
  input  logic defect_odd,
  input  logic polarity_odd,
  input  logic [11:0] pixel_odd,
  input  logic [11:0] contrast_odd,

  input  logic [31:0] line,
  input  logic [13:0] x_start,
  input  logic [13:0] seam_left,
  input  logic [13:0] seam_right,

  output logic run_write,
  output logic [77:0] run_data,
  input  logic run_full,
  output logic overflow_line
);

  localparam int STAGING_DEPTH = 512;
  localparam int POINTER_BITS = $clog2(STAGING_DEPTH) + 1;
  localparam int QUEUE_DEPTH = 4;

  // Capture the line on its first word
  logic [31:0] end_line;
  logic [13:0] end_x_start, end_seam_left, end_seam_right;

  always_ff @(posedge clock) begin
    if (valid && start) begin
      end_line <= line;
      end_x_start <= x_start;
      end_seam_left <= seam_left;
      end_seam_right <= seam_right;
    end
  end

  // Open run
  logic open, open_polarity;
  logic [11:0] open_start, flush_end;
  logic [23:0] open_isum, open_csum;
  logic [9:0] kept;
  logic line_overflow, line_lost, staging_drop;
  logic [2:0] ending;

  // Follow the run through the even pixel, then the odd one. The flush after
  // every line end has closed the run before the next line's first word.
  logic [11:0] even_index, odd_index;
  logic close_before, close_even;
  logic [11:0] middle_start;
  logic [23:0] middle_isum, middle_csum, pair_isum, pair_csum;

  assign even_index = {word_index, 1'b0};
  assign odd_index = {word_index, 1'b1};
  assign close_before = open && !joins_before;
  assign close_even = defect_even && !joins_pair;

  assign middle_start = joins_before ? open_start : even_index;
  assign middle_isum = (joins_before ? open_isum : '0) + 24'(pixel_even);
  assign middle_csum = (joins_before ? open_csum : '0) + 24'(contrast_even);
  assign pair_isum = (joins_before ? open_isum : '0) + 24'(13'(pixel_even) + 13'(pixel_odd));
  assign pair_csum = (joins_before ? open_csum : '0) + 24'(13'(contrast_even) + 13'(contrast_odd));

  // Closed runs of this clock, at most two
  typedef struct packed {
    logic polarity;
    logic [11:0] start;
    logic [11:0] finish;
    logic [23:0] isum;
    logic [23:0] csum;
  } local_run_t;

  local_run_t first_run, flush_run;
  logic first_found, second_found, flushing, keep_first, keep_second;

  always_comb begin
    if (close_before) begin
      first_run.polarity = open_polarity;
      first_run.start = open_start;
      first_run.finish = even_index - 1'b1;
      first_run.isum = open_isum;
      first_run.csum = open_csum;
    end else begin
      first_run.polarity = polarity_even;
      first_run.start = middle_start;
      first_run.finish = even_index;
      first_run.isum = middle_isum;
      first_run.csum = middle_csum;
    end
    flush_run.polarity = open_polarity;
    flush_run.start = open_start;
    flush_run.finish = flush_end;
    flush_run.isum = open_isum;
    flush_run.csum = open_csum;
  end

  assign first_found = valid && (close_before || close_even);
  assign second_found = valid && close_before && close_even;
  assign flushing = ending[0] && open;

  // Count kept runs up to the limit, with the sums formed ahead of the decision
  logic at_limit, one_left;
  logic [9:0] kept_one, kept_two;

  assign at_limit = kept >= 10'(RUNS_PER_LINE);
  assign one_left = kept == 10'(RUNS_PER_LINE - 1);
  assign kept_one = kept + 1'b1;
  assign kept_two = kept + 10'd2;
  assign keep_first = (first_found || flushing) && !at_limit;
  assign keep_second = second_found && !at_limit && !one_left;

  // Emitted run, the second one is always the single even pixel
  logic emit_valid, emit_double;
  local_run_t emit_run;
  logic [11:0] emit_pixel, emit_contrast;

  always_ff @(posedge clock) begin
    emit_valid <= keep_first;
    emit_double <= keep_second;
    emit_run <= flushing ? flush_run : first_run;
    emit_pixel <= pixel_even;
    emit_contrast <= contrast_even;

    if (valid) begin
      open <= defect_odd;
      open_polarity <= polarity_odd;
      open_start <= joins_pair ? middle_start : odd_index;
      open_isum <= joins_pair ? pair_isum : 24'(pixel_odd);
      open_csum <= joins_pair ? pair_csum : 24'(contrast_odd);
      if (keep_second) kept <= kept_two;
      else if (keep_first) kept <= kept_one;
      if ((first_found && !keep_first) || (second_found && !keep_second)) line_overflow <= 1'b1;
    end else if (ending[0]) begin
      open <= 1'b0;
      if (keep_first) kept <= kept_one;
      if (flushing && !keep_first) line_overflow <= 1'b1;
    end else if (ending[2]) begin
      kept <= '0;
      line_overflow <= 1'b0;
    end
    if (staging_drop) line_overflow <= 1'b1;

    if (valid && finish) begin
      flush_end <= odd_index;
      line_lost <= blank;
    end
    ending <= {ending[1:0], valid && finish};

    if (reset) begin
      emit_valid <= 1'b0;
      open <= 1'b0;
      ending <= '0;
      line_overflow <= 1'b0;
      kept <= '0;
    end
  end

  // Stage the runs until the line is known to be complete
  logic [POINTER_BITS-1:0] write_pointer, committed_pointer, read_pointer;
  logic staging_space, staging_write;
  logic [101:0] staging_data, staged;

  // Judge the room for the next clock from the pointers after this clock's
  // write, so a line of 512 single runs fits the 512 entries
  always_ff @(posedge clock) begin
    staging_space <= (write_pointer - read_pointer + POINTER_BITS'(staging_write))
                     < POINTER_BITS'(STAGING_DEPTH);
  end

  assign staging_write = emit_valid && staging_space;
  assign staging_drop = emit_valid && !staging_space;
  assign staging_data = {emit_double, emit_run.polarity,
                         end_x_start + 14'(emit_run.start), end_x_start + 14'(emit_run.finish),
                         emit_run.isum, emit_run.csum, emit_pixel, emit_contrast};

  logic fetch;
  logic [101:0] staged_raw;

  pixel_ram #(.WIDTH(102), .DEPTH(STAGING_DEPTH)) staging (
    .clock,
    .write_enable(staging_write),
    .write_address(write_pointer[POINTER_BITS-2:0]),
    .write_data(staging_data),
    .read_enable(fetch),
    .read_address(read_pointer[POINTER_BITS-2:0]),
    .read_data(staged_raw)
  );

  // Queue the line ends
  typedef struct packed {
    logic [31:0] line;
    logic numbered;
    logic blank;
    logic overflow;
    logic [13:0] seam_left;
    logic [13:0] seam_right;
    logic [POINTER_BITS-1:0] count;
  } line_end_t;

  (* ram_style = "logic" *) line_end_t queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH):0] queue_write, queue_read;
  logic queue_full, queue_empty;
  line_end_t head;

  assign queue_full = (queue_write - queue_read) == ($clog2(QUEUE_DEPTH) + 1)'(QUEUE_DEPTH);
  assign queue_empty = queue_write == queue_read;
  assign head = queue[queue_read[$clog2(QUEUE_DEPTH)-1:0]];

  // Commit the line, or roll it back when the line turned blank or met a
  // label domain reset
  logic committing, keep_line, queue_line;
  logic spoiled;
  /* verilator lint_off PROCASSINIT */
  logic renumber = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign committing = ending[2];
  assign queue_line = !queue_full && !spoiled && !label_reset;
  assign keep_line = !line_lost && queue_line;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      committed_pointer <= '0;
      queue_write <= '0;
    end else begin
      if (committing) begin
        if (keep_line) committed_pointer <= write_pointer;
        else write_pointer <= committed_pointer;
        if (queue_line) queue_write <= queue_write + 1'b1;
      end else if (staging_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end

    if (committing && queue_line) begin
      queue[queue_write[$clog2(QUEUE_DEPTH)-1:0]]
        <= {end_line, renumber, line_lost, line_overflow && !line_lost, end_seam_left, end_seam_right,
            line_lost ? POINTER_BITS'(0) : POINTER_BITS'(write_pointer - committed_pointer)};
    end
  end

  // Fetch into a short buffer, two clocks behind the RAM address
  localparam int BUFFER_DEPTH = 4;

  (* ram_style = "logic" *) logic [101:0] buffer [BUFFER_DEPTH];
  logic [1:0] buffer_write, buffer_read;
  logic [2:0] buffer_count;
  logic [1:0] flight;
  logic pop;

  // Take the next line end, then fetch exactly its entries
  logic line_active, more, load_end;
  logic [POINTER_BITS-1:0] remaining;

  assign fetch = line_active && more
                 && 3'(buffer_count) + 3'(flight[0]) + 3'(flight[1]) < 3'(BUFFER_DEPTH);

  always_ff @(posedge clock) begin
    if (reset || load_end) begin
      line_active <= 1'b0;
      more <= 1'b0;
    end else if (!line_active && !queue_empty) begin
      line_active <= 1'b1;
      remaining <= head.count;
      more <= head.count != 0;
    end else if (fetch) begin
      remaining <= remaining - 1'b1;
      more <= remaining != POINTER_BITS'(1);
    end
  end

  always_ff @(posedge clock) begin
    staged <= staged_raw;
    flight <= {flight[0], fetch};
    if (flight[1]) buffer[buffer_write] <= staged;
    if (reset) begin
      flight <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      read_pointer <= '0;
    end else begin
      if (fetch) read_pointer <= read_pointer + 1'b1;
      if (flight[1]) buffer_write <= buffer_write + 1'b1;
      if (pop) buffer_read <= buffer_read + 1'b1;
      buffer_count <= buffer_count + 3'(flight[1]) - 3'(pop);
    end
  end

  // Drain into the run FIFO, dropping runs but never a line end
  logic [101:0] front;
  logic front_valid, half, out_valid, out_end, hold, drop_now, dropped;
  logic [77:0] out_data;
  logic [13:0] single_column;
  logic out_discard, entry_send, out_flush, line_discard, number_pending;
  logic [QUEUE_DEPTH-1:0] queue_stale;
  logic [77:0] entry_word;

  // Line numbers kept through the pixel domain's reset, from 0 at
  // configuration only: R, the line after the last line ended, and S, the
  // first line written since the label domain's last reset
  /* verilator lint_off PROCASSINIT */
  logic [31:0] next_line = '0;
  logic [31:0] flush_last = '0;
  logic [31:0] start_line = '0;
  logic [12:0] flush_count = '0;
  logic flush_pending = 1'b0;
  logic start_known = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] number_line, unnumbered;

  assign front = buffer[buffer_read];
  assign front_valid = buffer_count != 0;
  assign hold = out_valid && out_end && run_full && !out_discard;
  assign pop = !hold && !entry_send && front_valid && (!front[101] || half);
  assign load_end = !hold && !entry_send && line_active && !more && !front_valid && flight == '0;
  assign drop_now = out_valid && !out_end && run_full;
  assign single_column = front[85:72] + 1'b1;

  assign run_write = out_valid && !run_full && !out_discard;
  assign run_data = out_data;

  always_ff @(posedge clock) begin
    overflow_line <= 1'b0;
    if (!hold) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      if (entry_send) begin
        out_valid <= 1'b1;
        out_end <= 1'b1;
        out_data <= entry_word;
      end else if (front_valid) begin
        out_valid <= 1'b1;
        half <= front[101] && !half;
        if (!half) out_data <= {1'b0, front[100:24]};
        else out_data <= {1'b0, !front[100], single_column, single_column,
                          12'd0, front[23:12], 12'd0, front[11:0]};
      end else if (load_end) begin
        out_valid <= 1'b1;
        out_end <= 1'b1;
        out_data <= {2'b10, head.line, head.blank, head.overflow || dropped || drop_now,
                     head.seam_left, head.seam_right, 14'd0};
        overflow_line <= !line_discard && (head.overflow || dropped || drop_now);
        queue_read <= queue_read + 1'b1;
      end
    end

    if (load_end) dropped <= 1'b0;
    else if (drop_now) dropped <= 1'b1;

    if (reset) begin
      queue_read <= '0;
      half <= 1'b0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
      dropped <= 1'b0;
      overflow_line <= 1'b0;
    end
  end

  // Drop every line that meets a label domain reset, the queued ones too,
  // and write the first line kept after it behind a line-number entry
  always_ff @(posedge clock) begin
    if (label_reset) spoiled <= 1'b1;
    else if (valid && start) spoiled <= 1'b0;

    if (label_reset) renumber <= 1'b1;
    else if (committing && queue_line) renumber <= 1'b0;

    if (committing && queue_line) queue_stale[queue_write[$clog2(QUEUE_DEPTH)-1:0]] <= 1'b0;
    if (label_reset) queue_stale <= '1;

    if (!line_active && !queue_empty)
      line_discard <= queue_stale[queue_read[$clog2(QUEUE_DEPTH)-1:0]] || label_reset;
    else if (label_reset) line_discard <= 1'b1;

    if (reset) begin
      queue_stale <= '0;
      line_discard <= 1'b0;
    end
  end

  // Mark the words of a dropped line so that they leave without a write.
  // The flush entry is never dropped.
  always_ff @(posedge clock) begin
    if (!hold) begin
      out_discard <= !entry_send && (line_discard || label_reset);
      out_flush <= entry_send && flush_pending;
    end else if (label_reset && !out_flush) begin
      out_discard <= 1'b1;
    end

    if (reset) begin
      out_discard <= 1'b0;
      out_flush <= 1'b0;
    end
  end

  // Form the flush entry's fields at the reset
  assign unnumbered = next_line + 1'b1 - start_line;

  always_ff @(posedge clock) begin
    if (committing) next_line <= end_line + 1'b1;

    if (reset) begin
      if (!flush_pending) begin
        flush_last <= next_line;
        flush_count <= !start_known ? 13'd0 : unnumbered > 32'd8191 ? 13'd8191 : unnumbered[12:0];
      end
      flush_pending <= 1'b1;
      next_line <= '0;
    end else if (run_write && out_flush) begin
      flush_pending <= 1'b0;
    end
    if (label_reset) flush_count <= '0;

    if (label_reset) start_known <= 1'b0;
    else if (run_write && out_flush) begin
      start_known <= 1'b1;
      start_line <= '0;
    end else if (run_write && out_end && out_data[76]) begin
      start_known <= 1'b1;
      start_line <= out_data[75:44];
    end
  end

  // Send the flush entry first, then a line's number ahead of its runs
  always_ff @(posedge clock) begin
    if (!line_active && !queue_empty) begin
      number_pending <= head.numbered && !queue_stale[queue_read[$clog2(QUEUE_DEPTH)-1:0]] && !label_reset;
      number_line <= head.line;
    end else if (entry_send && !flush_pending && !hold) begin
      number_pending <= 1'b0;
    end

    if (reset) number_pending <= 1'b0;
  end

  assign entry_send = flush_pending ? !out_flush || !out_valid : number_pending;
  assign entry_word = flush_pending
    ? {2'b10, flush_last, 2'b00, seam_left, seam_right, 1'b1, flush_count}
    : {2'b11, number_line, 44'd0};

endmodule
