// Blob labeler of one head

module blob_labeler
  import fg_pkg::*;
  import label_pkg::*;
#(
  parameter int HEAD = 0
) (
  input  logic clock,
  input  logic reset,

  input  logic [77:0] run_data,
  input  logic run_valid,
  output logic run_read,

  output logic event_valid,
  output fragment_event_t event_data,
  input  logic event_ready,

  input  logic [7:0] merger_lines,

  output logic [31:0] peak_labels,
  output logic [31:0] worst_line_cycles,
  output logic [31:0] slot_overflows
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_SWEEP,
    PHASE_DRAIN,
    PHASE_EVICT,
    PHASE_EDGE,
    PHASE_UNIONS,
    PHASE_CLOSE,
    PHASE_FLUSH,
    PHASE_LINE_END,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [2:0] {
    EDGE_SELECT,
    EDGE_READ,
    EDGE_WAIT,
    EDGE_CHECK,
    EDGE_EMIT
  } edge_state_t;

  phase_t phase;

  // Line state
  logic [11:0] line_index;
  logic parity;
  logic [11:0] line_low;
  logic [31:0] line_number;
  logic line_overflow;
  logic [COLUMN_BITS-1:0] line_seam_left, line_seam_right;
  logic previous_valid;
  logic previous_overflow;
  logic [COLUMN_BITS-1:0] previous_seam_left, previous_seam_right;
  logic [9:0] run_index, dark_count, bright_count, previous_dark, previous_bright;
  logic [9:0] list_count, previous_list_count;
  logic [6:0] flush_count;
  logic [6:0] slots_used;
  logic line_flush, line_flush_last, mark_active;
  logic [11:0] mark_index;

  assign parity = line_index[0];
  assign line_low = line_index;

  // Event output register. A new event is taken only once the merger has the last one, so the
  // full flag is a register and the merger's ready never reaches the walks. The word loads in
  // every clock in which the register is empty, so only the valid flag waits for the push.
  logic event_push, event_full;
  fragment_event_t event_next;

  assign event_full = event_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else if (event_push) begin
      event_valid <= 1'b1;
    end else if (event_ready) begin
      event_valid <= 1'b0;
    end
    if (!event_full) event_data <= event_next;
  end

  // Matcher
  logic line_allowed, line_started, starved;
  logic buffer_read;
  logic [9:0] buffer_address;
  stored_run_t buffer_data;
  logic token_valid, token_pop;
  token_t token;
  logic [3:0] word_slot;
  logic [76:0] run_word;

  // Start line n + 3 only once the merger has finished line n + 1
  always_ff @(posedge clock) begin
    if (reset) line_allowed <= 1'b0;
    else line_allowed <= phase == PHASE_IDLE && (line_index[7:0] - merger_lines) <= 8'd1;
  end

  localparam logic [COLUMN_BITS-1:0] BASE = column_base(HEAD);

  // Expand a flush entry into the lines that it ends, and take line-number entries
  logic [77:0] entry_data;
  logic entry_valid, entry_read;

  entry_sequencer sequencer (
    .clock, .reset,
    .fifo_data(run_data), .fifo_valid(run_valid), .fifo_read(run_read),
    .entry_data, .entry_valid, .entry_read
  );

  run_matcher #(.HEAD(HEAD)) matcher (
    .clock, .reset,
    .run_data(entry_data), .run_valid(entry_valid), .run_read(entry_read),
    .line_allowed, .line_started, .starved,
    .previous_dark, .previous_bright, .previous_bank(!parity),
    .buffer_read, .buffer_address, .buffer_data,
    .token_valid, .token, .token_pop,
    .word_slot, .word_data(run_word)
  );

  // Run buffer, two lines of 512 runs. The walks read it by the slot of a root of one line, as
  // the matcher is idle outside the sweep.
  logic walk_phase, walk_advance;
  logic runs_write, runs_read, walk_slot_read;
  logic [SLOT_BITS-1:0] runs_address, runs_read_address, walk_slot;
  stored_run_t runs_data;

  assign runs_read = walk_phase ? walk_slot_read : buffer_read;
  assign runs_read_address = walk_phase ? walk_slot : buffer_address;

  label_ram #(.WIDTH($bits(stored_run_t)), .DEPTH(1024)) runs_memory (
    .clock, .write_enable(runs_write), .write_address(runs_address),
    .write_data(runs_data),
    .read_enable(runs_read), .read_address(runs_read_address),
    .read_data(buffer_data)
  );

  // Run sums beside the run buffer, for roots that hold no accumulator
  logic sums_read;
  logic [SLOT_BITS-1:0] sums_read_address;
  run_sums_t sums_data, sums_read_data;

  label_ram #(.WIDTH($bits(run_sums_t)), .DEPTH(1024)) sums_memory (
    .clock, .write_enable(runs_write), .write_address(runs_address),
    .write_data(sums_data),
    .read_enable(sums_read), .read_address(sums_read_address),
    .read_data(sums_read_data)
  );

  // Label table
  logic label_read, label_write;
  logic [LABEL_BITS-1:0] label_read_address, label_write_address;
  label_entry_t label_read_data, label_write_data;

  label_ram #(.WIDTH($bits(label_entry_t)), .DEPTH(LABELS)) label_memory (
    .clock, .write_enable(label_write), .write_address(label_write_address),
    .write_data(label_write_data),
    .read_enable(label_read), .read_address(label_read_address),
    .read_data(label_read_data)
  );

  // Accumulators
  logic accumulator_read, accumulator_write;
  logic [ACCUMULATOR_BITS-1:0] accumulator_read_address, accumulator_write_address;
  accumulator_t accumulator_read_data, accumulator_write_data;

  label_ram #(.WIDTH($bits(accumulator_t)), .DEPTH(ACCUMULATORS)) accumulator_memory (
    .clock, .write_enable(accumulator_write),
    .write_address(accumulator_write_address), .write_data(accumulator_write_data),
    .read_enable(accumulator_read), .read_address(accumulator_read_address),
    .read_data(accumulator_read_data)
  );

  // Roots with runs on a line, one bank per line
  logic list_write, list_read;
  logic [9:0] list_write_address, list_read_address;
  logic [LABEL_BITS-1:0] list_write_data, list_read_data;

  label_ram #(.WIDTH(LABEL_BITS), .DEPTH(1024)) list_memory (
    .clock, .write_enable(list_write), .write_address(list_write_address),
    .write_data(list_write_data),
    .read_enable(list_read), .read_address(list_read_address),
    .read_data(list_read_data)
  );

  // Seam roots that changed on the line
  logic [LABEL_BITS-1:0] flush_list [FLUSH_SLOTS];
  logic flush_push_sweep, flush_push_edge;
  logic [5:0] flush_sweep_slot;
  logic [LABEL_BITS-1:0] flush_push_sweep_label, flush_push_edge_label;

  always_ff @(posedge clock) begin
    if (flush_push_sweep) flush_list[flush_sweep_slot] <= flush_push_sweep_label;
    else if (flush_push_edge) flush_list[flush_count[5:0]] <= flush_push_edge_label;
  end

  // First and last runs of the line for seam classification
  edge_candidate_t first_runs [EDGE_KEEP];
  edge_candidate_t last_runs [EDGE_KEEP];
  logic candidate_write;
  logic [9:0] candidate_index;
  edge_candidate_t candidate_data;

  always_ff @(posedge clock) begin
    if (candidate_write) begin
      if (candidate_index < 10'(EDGE_KEEP))
        first_runs[candidate_index[EDGE_BITS-1:0]] <= candidate_data;
      last_runs[candidate_index[EDGE_BITS-1:0]] <= candidate_data;
    end
  end

  // Free labels and accumulators
  logic [11:0] fresh_label;
  logic [ACCUMULATOR_BITS:0] fresh_index;
  logic free_label_push, free_label_pop, free_label_valid;
  logic [LABEL_BITS-1:0] free_label_push_data, free_label_head;
  logic free_index_push, free_index_pop, free_index_valid;
  logic [ACCUMULATOR_BITS-1:0] free_index_push_data, free_index_head;

  // Both free lists hold every label and accumulator, so they are never full. The seam queue
  // holds only labels whose seam slots are still taken, and the union queue the unions of one
  // line, at most 63, so neither can overflow and the resolver never waits for them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic free_label_full, free_index_full, free_label_room, free_index_room;
  logic absorbed_full, seam_full, union_full, seam_room, union_room;
  /* verilator lint_on UNUSEDSIGNAL */

  label_fifo #(.WIDTH(LABEL_BITS), .DEPTH(LABELS), .BOUNDED(1'b1)) free_labels (
    .clock, .reset,
    .write_enable(free_label_push), .write_data(free_label_push_data), .full(free_label_full),
    .room(free_label_room),
    .read_enable(free_label_pop), .read_data(free_label_head), .read_valid(free_label_valid)
  );

  label_fifo #(.WIDTH(ACCUMULATOR_BITS), .DEPTH(ACCUMULATORS), .BOUNDED(1'b1)) free_indexes (
    .clock, .reset,
    .write_enable(free_index_push), .write_data(free_index_push_data), .full(free_index_full),
    .room(free_index_room),
    .read_enable(free_index_pop), .read_data(free_index_head), .read_valid(free_index_valid)
  );

  // Labels waiting to be freed, tagged with the line they left on
  logic absorbed_push, absorbed_pop, absorbed_valid, absorbed_room;
  logic [LABEL_BITS+2:0] absorbed_push_data, absorbed_head;
  logic seam_push, seam_pop, seam_valid;
  logic [LABEL_BITS+2:0] seam_push_data, seam_head;

  label_fifo #(.WIDTH(LABEL_BITS + 3), .DEPTH(1024), .BOUNDED(1'b1)) absorbed_queue (
    .clock, .reset,
    .write_enable(absorbed_push), .write_data(absorbed_push_data), .full(absorbed_full),
    .room(absorbed_room),
    .read_enable(absorbed_pop), .read_data(absorbed_head), .read_valid(absorbed_valid)
  );

  label_fifo #(.WIDTH(LABEL_BITS + 3), .DISTRIBUTED(1'b1), .DEPTH(SEAM_SLOTS),
               .BOUNDED(1'b1)) seam_queue (
    .clock, .reset,
    .write_enable(seam_push), .write_data(seam_push_data), .full(seam_full), .room(seam_room),
    .read_enable(seam_pop), .read_data(seam_head), .read_valid(seam_valid)
  );

  // Unions of two seam fragments, reported after the edge runs
  logic union_push, union_pop, union_valid;
  logic [2*LABEL_BITS-1:0] union_push_data, union_head;

  label_fifo #(.WIDTH(2 * LABEL_BITS), .DISTRIBUTED(1'b1), .DEPTH(64), .BOUNDED(1'b1))
    union_queue (
    .clock, .reset,
    .write_enable(union_push), .write_data(union_push_data), .full(union_full),
    .room(union_room),
    .read_enable(union_pop), .read_data(union_head), .read_valid(union_valid)
  );

  // Two spare labels for new fragments and two spare accumulators for promoted roots
  logic [1:0][LABEL_BITS-1:0] spare_label;
  logic [1:0][ACCUMULATOR_BITS-1:0] spare_index;
  logic [1:0] spare_label_count, spare_index_count;
  logic spare_label_fill, spare_index_fill, allocate_label, allocate_index;
  logic index_exhausted;

  assign index_exhausted = fresh_index[ACCUMULATOR_BITS];
  assign spare_label_fill = spare_label_count != 2'd2 && (!fresh_label[11] || free_label_valid);
  assign spare_index_fill = spare_index_count != 2'd2 && (!index_exhausted || free_index_valid);
  assign free_label_pop = spare_label_fill && fresh_label[11];
  assign free_index_pop = spare_index_fill && index_exhausted;

  logic [1:0] label_base, index_base;

  assign label_base = spare_label_count - {1'b0, allocate_label};
  assign index_base = spare_index_count - {1'b0, allocate_index};

  // Shift out the spare taken and fill behind it, from the fresh counter first
  always_ff @(posedge clock) begin
    if (allocate_label) spare_label[0] <= spare_label[1];
    if (allocate_index) spare_index[0] <= spare_index[1];
    if (spare_label_fill)
      spare_label[label_base[0]] <= fresh_label[11] ? free_label_head : fresh_label[10:0];
    if (spare_index_fill)
      spare_index[index_base[0]] <= index_exhausted ? free_index_head
                                                    : fresh_index[ACCUMULATOR_BITS-1:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      spare_label_count <= '0;
      spare_index_count <= '0;
      fresh_label <= '0;
      fresh_index <= '0;
    end else begin
      if (spare_label_fill && !fresh_label[11]) fresh_label <= fresh_label + 1'b1;
      if (spare_index_fill && !index_exhausted) fresh_index <= fresh_index + 1'b1;
      spare_label_count <= label_base + {1'b0, spare_label_fill};
      spare_index_count <= index_base + {1'b0, spare_index_fill};
    end
  end

  // ---------------------------------------------------------------------------
  // Resolver pipeline: issue (I), queue (Q), resolve (R), read (X), memory (M), combine (C)

  typedef struct packed {
    token_t token;
    label_entry_t entry;
  } queued_t;

  // Label table writes of the resolver are made one clock after the decision. Entries waiting
  // in the queue are patched with the write made in each clock. The resolver itself learns of
  // its own last decision through the match bits taken from the queue head, so it never
  // compares labels.
  logic pending_write, performed_write;
  logic [LABEL_BITS-1:0] pending_address, performed_address;
  label_entry_t pending_data, performed_data;

  function automatic label_entry_t patch(input label_entry_t entry,
                                         input logic [LABEL_BITS-1:0] address,
                                         input logic write, input logic [LABEL_BITS-1:0] target,
                                         input label_entry_t data);
    return (write && target == address) ? data : entry;
  endfunction

  logic i_valid;
  token_t i_token;
  queued_t [2:0] queue_word;
  queued_t queue_head;
  logic [1:0] queue_count, queue_read, queue_write;
  logic issue, take;
  logic [2:0] word_hit;
  logic r_label_write, write_resolver;
  label_entry_t arrived, head_entry;

  // Match bits of a label and its parent against the current root and the resolver's label
  typedef struct packed {
    logic address_current;
    logic link_current;
    logic address_resolver;
    logic link_resolver;
  } matches_t;

  matches_t head_matches;

  logic r_valid;
  logic [1:0] r_hop;
  logic r_touch, r_finish, r_line_end;
  logic [3:0] r_slot;
  logic [11:0] r_touched_start, r_touched_finish;
  logic [76:0] r_word;
  logic [LABEL_BITS-1:0] r_address;
  label_entry_t r_entry;

  logic k_valid, k_dirty, k_seam, k_refused;
  logic [LABEL_BITS-1:0] k_label, k_link;
  logic [ACCUMULATOR_BITS-1:0] k_index;
  logic run_started;

  assign k_index = k_link[ACCUMULATOR_BITS-1:0];

  // Whether the resolver's label or its parent is the current root, settled as the token enters
  // R. A token that names the root written back in the same clock takes the root's own word,
  // because its table word can lack both the refused bit and the accumulator of a promotion.
  logic r_current, head_current, head_late;
  label_entry_t head_late_entry;

  // Clocks that the resolver holds a token whose root was written back just before, so that
  // the token's accumulator read comes after the write
  logic [1:0] r_wait, head_wait;
  logic [2:0] word_evicted;
  logic evicting;

  logic x_valid, m_valid, c_valid;
  accumulator_op_t x_op, m_op;

  // The touched run's columns are used up in the memory stage
  /* verilator lint_off UNUSEDSIGNAL */
  accumulator_op_t c_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic x_read;
  logic [SLOT_BITS-1:0] x_read_index;
  accumulator_t c_data;

  logic a_valid, a_one_line;
  logic [ACCUMULATOR_BITS-1:0] a_index;
  accumulator_t a_value;

  logic r_complete, union_taken, hop_start, sweep_done, r_ready;
  logic free_index_push_resolver, seam_push_resolver;
  logic [ACCUMULATOR_BITS-1:0] free_index_resolver_data;
  logic [LABEL_BITS+2:0] seam_resolver_data;

  // Issue a read while the queue has room for it, a hop of the resolver goes first
  assign issue = phase == PHASE_SWEEP && token_valid && r_hop != 2'd1
                 && ({1'b0, queue_count} + {2'b0, i_valid}) <= 3'd2;
  assign token_pop = issue;
  assign arrived = patch(patch(label_read_data, i_token.label, performed_write, performed_address,
                               performed_data),
                         i_token.label, pending_write, pending_address, pending_data);
  assign queue_head = queue_word[queue_read];
  assign head_entry = word_hit[queue_read] ? pending_data : queue_head.entry;

  // The resolver reads its run word by slot, so only the slot waits in R
  assign word_slot = r_slot;
  assign r_word = run_word;

  // Compare every queue word before the head is selected, with the pending write's link compared
  // once for all, so the label compares run beside the patch
  matches_t [2:0] word_matches;
  logic pending_link_current, pending_link_resolver;

  assign pending_link_current = !pending_data.root && pending_data.link == k_label;
  assign pending_link_resolver = !pending_data.root && pending_data.link == r_address;

  for (genvar i = 0; i < 3; i++) begin : queue_match
    assign word_matches[i].address_current = k_valid && queue_word[i].token.label == k_label;
    assign word_matches[i].address_resolver = queue_word[i].token.label == r_address;
    assign word_matches[i].link_current
      = k_valid && (word_hit[i] ? pending_link_current
                                : !queue_word[i].entry.root && queue_word[i].entry.link == k_label);
    assign word_matches[i].link_resolver
      = word_hit[i] ? pending_link_resolver
                    : !queue_word[i].entry.root && queue_word[i].entry.link == r_address;
  end

  assign head_matches = word_matches[queue_read];

  // Compare each queue word's label with the pending write a clock ahead, against both labels
  // that the write can name, to keep the label compare off the paths into R
  logic arriving_current, arriving_resolver;

  assign arriving_current = i_token.label == k_label;
  assign arriving_resolver = i_token.label == r_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      word_hit <= '0;
      word_evicted <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (i_valid && queue_write == 2'(i)) begin
          word_hit[i] <= r_label_write && (write_resolver ? arriving_resolver : arriving_current);
          word_evicted[i] <= evicting && arriving_current;
        end else begin
          word_hit[i] <= r_label_write
                         && (write_resolver ? queue_word[i].token.label == r_address
                                            : queue_word[i].token.label == k_label);
          word_evicted[i] <= evicting && word_matches[i].address_current;
        end
      end
    end
  end

  assign take = queue_count != 0 && (!r_valid || r_complete);

  always_ff @(posedge clock) begin
    // The queue words stay in place and two pointers move, so the resolver's late accept
    // drives only the read pointer and the count
    if (reset) begin
      i_valid <= 1'b0;
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      i_valid <= issue;
      if (issue) i_token <= token;
      for (int i = 0; i < 3; i++)
        queue_word[i] <= {queue_word[i].token,
                          word_hit[i] ? pending_data : queue_word[i].entry};
      if (i_valid) begin
        queue_word[queue_write] <= {i_token, arrived};
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 1'b1;
      end
      if (take) queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 1'b1;
      queue_count <= queue_count - {1'b0, take} + {1'b0, i_valid};
    end
  end

  // Resolve stage decisions
  logic [LABEL_BITS-1:0] r_label_write_address;
  label_entry_t r_label_write_data;
  logic op_valid, op_read;
  accumulator_op_t op;
  logic [SLOT_BITS-1:0] op_read_index;
  logic k_valid_next, k_dirty_next, k_seam_next, k_refused_next;
  logic [LABEL_BITS-1:0] k_label_next, k_link_next;
  logic free_index_push_sweep;
  logic [ACCUMULATOR_BITS-1:0] free_index_sweep_data;
  logic absorbed_push_next, seam_push_next, union_push_next, runs_write_next;
  logic [LABEL_BITS+2:0] absorbed_data_next, seam_data_next;
  logic [2*LABEL_BITS-1:0] union_data_next;
  logic do_load, do_union, do_create, keep_current;

  logic r_pol;
  logic [COLUMN_BITS-1:0] r_start, r_end;
  logic [23:0] r_isum, r_csum;

  assign r_pol = r_word[76];
  assign r_start = r_word[75:62];
  assign r_end = r_word[61:48];
  assign r_isum = r_word[47:24];
  assign r_csum = r_word[23:0];

  // Slot of the run that the resolver finishes
  logic [SLOT_BITS-1:0] run_slot;
  assign run_slot = {parity, r_pol ? 9'(9'd511 - bright_count[8:0]) : dark_count[8:0]};

  always_comb begin
    logic resolved, is_current, touched_one_line;
    logic [LABEL_BITS-1:0] touched_link;
    logic touched_seam, touched_refused;

    union_taken = 1'b0;
    allocate_label = 1'b0;
    allocate_index = 1'b0;
    r_label_write = 1'b0;
    r_label_write_address = k_label;
    r_label_write_data = root_entry(k_seam, k_refused, k_link);
    op_valid = 1'b0;
    op_read = 1'b0;
    op = '0;
    op_read_index = '0;
    k_valid_next = k_valid;
    k_dirty_next = k_dirty;
    k_seam_next = k_seam;
    k_refused_next = k_refused;
    k_label_next = k_label;
    k_link_next = k_link;
    free_index_push_sweep = 1'b0;
    free_index_sweep_data = '0;
    absorbed_push_next = 1'b0;
    absorbed_data_next = {line_index[2:0], k_label};
    seam_push_next = 1'b0;
    seam_data_next = {line_index[2:0], k_label};
    union_push_next = 1'b0;
    union_data_next = '0;
    runs_write_next = 1'b0;

    is_current = r_current;
    resolved = r_entry.root || is_current;

    // The current root always holds an accumulator when a token touches it, because a load
    // promotes a root of one line and a new fragment is never touched on its own line
    touched_link = r_entry.link;
    touched_seam = r_entry.seam;
    touched_refused = r_entry.refused;
    touched_one_line = !is_current && r_entry.link[LABEL_BITS-1];
    if (is_current) begin
      touched_link = k_link;
      touched_seam = k_seam;
      touched_refused = k_refused;
    end

    do_load = r_touch && !run_started && !is_current;
    do_union = r_touch && run_started && !is_current;
    keep_current = k_seam || !touched_seam;
    do_create = r_finish && !r_touch && !run_started;
    write_resolver = do_union && keep_current;

    // Decide in one level of terms, as the next token's take hangs on it. A promotion waits
    // for a spare accumulator and a new fragment for a spare label.
    r_ready = r_valid && r_hop == 2'd0 && r_wait == 2'd0 && phase == PHASE_SWEEP;
    sweep_done = r_ready && r_line_end;
    hop_start = r_ready && !r_line_end && r_touch && !resolved;
    r_complete = r_ready
                 && (r_line_end
                     || (r_touch ? is_current
                                   || (r_entry.root
                                       && (run_started ? absorbed_room
                                                       : !r_entry.link[LABEL_BITS-1]
                                                         || spare_index_count != 2'd0))
                                 : !r_finish || run_started || spare_label_count != 2'd0));

    op.pol = r_pol;
    op.start = r_start;
    op.finish_column = r_end;
    op.isum = r_isum;
    op.csum = r_csum;
    op.touched_one_line = touched_one_line;
    op.touched_seam = touched_seam;
    op.touched_start = r_touched_start;
    op.touched_finish = r_touched_finish;

    if (r_complete && !r_line_end) begin
      op.new_index = k_index;

      // Promote a root of one line to a spare accumulator as it is loaded
      if (do_load) begin
        r_label_write = k_valid && k_dirty;
        allocate_index = touched_one_line;
        k_valid_next = 1'b1;
        k_dirty_next = touched_one_line;
        k_label_next = r_address;
        k_link_next = touched_one_line ? index_link(spare_index[0]) : touched_link;
        k_seam_next = touched_seam;
        k_refused_next = touched_refused;
        op.load = 1'b1;
        op_read = 1'b1;
        op_read_index = touched_link[SLOT_BITS-1:0];
        op.new_index = touched_one_line ? spare_index[0] : touched_link[ACCUMULATOR_BITS-1:0];
      end

      // Free the absorbed root's accumulator, or hand the current one to a survivor of one line
      if (do_union) begin
        union_taken = 1'b1;
        op.merge = 1'b1;
        op_read = 1'b1;
        op_read_index = touched_link[SLOT_BITS-1:0];
        r_label_write = 1'b1;
        k_dirty_next = 1'b1;
        free_index_push_sweep = !touched_one_line;
        if (keep_current) begin
          r_label_write_address = r_address;
          r_label_write_data = child_entry(k_label);
          k_refused_next = k_refused | touched_refused;
          free_index_sweep_data = touched_link[ACCUMULATOR_BITS-1:0];
          if (touched_seam) begin
            seam_push_next = 1'b1;
            seam_data_next = {line_index[2:0], r_address};
            union_push_next = 1'b1;
            union_data_next = {r_address, k_label};
          end else begin
            absorbed_push_next = 1'b1;
            absorbed_data_next = {line_index[2:0], r_address};
          end
        end else begin
          r_label_write_address = k_label;
          r_label_write_data = child_entry(r_address);
          k_label_next = r_address;
          k_link_next = touched_one_line ? k_link : touched_link;
          k_seam_next = 1'b1;
          k_refused_next = k_refused | touched_refused;
          free_index_sweep_data = k_index;
          absorbed_push_next = 1'b1;
          op.keep_touched = 1'b1;
          op.new_index = touched_one_line ? k_index : touched_link[ACCUMULATOR_BITS-1:0];
        end
      end

      // Start a fragment of one line, which names its run slot in place of an accumulator
      if (do_create) begin
        r_label_write = k_valid && k_dirty;
        allocate_label = 1'b1;
        k_valid_next = 1'b1;
        k_dirty_next = 1'b1;
        k_label_next = spare_label[0];
        k_link_next = slot_link(run_slot);
        k_seam_next = 1'b0;
        k_refused_next = 1'b0;
        op.create = 1'b1;
        op.one_line = 1'b1;
      end

      if (r_finish) begin
        op.finish = 1'b1;
        runs_write_next = 1'b1;
      end

      // Add the run with its first token, which never unites, so no stage adds three words
      op.add_run = !run_started;
      op.label = k_label_next;
      op.seam = k_seam_next;
      op_valid = op.load || op.merge || op.create || op.finish || op.add_run;
    end
  end

  // Match the entering token against the root that the decision of this clock leaves current
  always_comb begin
    logic to_resolver, to_new, absorbed_resolver, absorbed_current;
    to_resolver = r_complete && (do_load || (do_union && !keep_current));
    to_new = r_complete && do_create;
    absorbed_resolver = r_complete && do_union && keep_current;
    absorbed_current = r_complete && do_union && !keep_current;
    if (to_new) begin
      head_current = 1'b0;
    end else if (to_resolver) begin
      head_current = head_matches.address_resolver || head_matches.link_resolver
                     || (absorbed_current
                         && (head_matches.address_current || head_matches.link_current));
    end else begin
      head_current = head_matches.address_current || head_matches.link_current
                     || (absorbed_resolver
                         && (head_matches.address_resolver || head_matches.link_resolver));
    end

    // The accumulator written back by a decision reaches the table three clocks later, and
    // the read of a token decided in the next two clocks would miss it. Only a touch reads.
    evicting = r_complete && (do_load || do_create) && k_valid;
    head_late = evicting && head_matches.address_current;
    head_late_entry = root_entry(k_seam, k_refused, k_link);
    if (!queue_head.token.touch) head_wait = 2'd0;
    else if (evicting && head_matches.address_current) head_wait = 2'd2;
    else if (word_evicted[queue_read]) head_wait = 2'd1;
    else head_wait = 2'd0;
  end

  // A hop is taken only by an undecided resolver, so no table write is in flight while it reads.
  // The word is registered before it is compared, to keep the block RAM output off the compare.
  label_entry_t hop_entry;
  logic hop_current;

  assign hop_current = k_valid
                       && (r_address == k_label || (!hop_entry.root && hop_entry.link == k_label));

  always_ff @(posedge clock) begin
    if (r_hop == 2'd2) hop_entry <= label_read_data;
  end

  // Hold the touched run's columns, the current root's link and the finished run's sums
  always_ff @(posedge clock) begin
    if (take) begin
      r_touched_start <= queue_head.token.touched_start;
      r_touched_finish <= queue_head.token.touched_finish;
    end
    if (r_complete && !r_line_end) k_link <= k_link_next;
    sums_data <= {r_pol, r_isum, r_csum};
  end

  // Resolver registers and the side effects of its decisions, one clock later
  always_ff @(posedge clock) begin
    if (reset) begin
      r_valid <= 1'b0;
      r_hop <= '0;
      r_wait <= '0;
      run_started <= 1'b0;
      k_valid <= 1'b0;
      k_dirty <= 1'b0;
      pending_write <= 1'b0;
      performed_write <= 1'b0;
      x_valid <= 1'b0;
      absorbed_push <= 1'b0;
      seam_push_resolver <= 1'b0;
      union_push <= 1'b0;
      runs_write <= 1'b0;
      candidate_write <= 1'b0;
      free_index_push_resolver <= 1'b0;
    end else begin
      // Step the hop count on its own, as no token is taken while it runs
      if (r_hop != 2'd0) r_hop <= r_hop + 1'b1;
      else if (hop_start) r_hop <= 2'd1;

      if (take) r_wait <= head_wait;
      else if (r_wait != 2'd0) r_wait <= r_wait - 1'b1;

      if (take) begin
        r_valid <= 1'b1;
        r_touch <= queue_head.token.touch;
        r_finish <= queue_head.token.finish;
        r_line_end <= queue_head.token.line_end;
        r_slot <= queue_head.token.slot;
        r_address <= queue_head.token.label;
        r_entry <= head_late ? head_late_entry : head_entry;
        r_current <= head_current;
      end else if (r_complete) begin
        r_valid <= 1'b0;
      end else if (hop_start) begin
        r_address <= r_entry.link;
      end else if (r_hop == 2'd3) begin
        r_entry <= hop_entry;
        r_current <= hop_current;
      end

      if (r_complete && !r_line_end) begin
        run_started <= r_touch && !r_finish;
        k_valid <= k_valid_next;
        k_dirty <= k_dirty_next;
        k_seam <= k_seam_next;
        k_refused <= k_refused_next;
        k_label <= k_label_next;
      end
      if (phase == PHASE_EVICT) begin
        k_valid <= 1'b0;
        k_dirty <= 1'b0;
        run_started <= 1'b0;
      end

      pending_write <= r_label_write;
      pending_address <= r_label_write_address;
      pending_data <= r_label_write_data;
      performed_write <= pending_write;
      performed_address <= pending_address;
      performed_data <= pending_data;

      x_valid <= op_valid;
      x_op <= op;
      x_read <= op_read;
      x_read_index <= op_read_index;

      absorbed_push <= absorbed_push_next;
      absorbed_push_data <= absorbed_data_next;
      seam_push_resolver <= seam_push_next;
      seam_resolver_data <= seam_data_next;
      union_push <= union_push_next;
      union_push_data <= union_data_next;
      free_index_push_resolver <= free_index_push_sweep;
      free_index_resolver_data <= free_index_sweep_data;
      runs_write <= runs_write_next;
      runs_address <= run_slot;
      runs_data <= {12'(r_start - BASE), 12'(r_end - BASE), k_label_next};
      candidate_write <= runs_write_next;
      candidate_index <= run_index;
      candidate_data <= {r_pol, r_start, r_end, k_label_next};
    end
  end

  // Walk stages, which share the combine stage
  logic [9:0] walk_index;
  logic walk_more;
  logic s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid;
  logic [LABEL_BITS-1:0] s1_flush_label, s1_label, s2_label, s3_label, s4_label, s5_label, s6_label;
  logic s4_act, s5_act, s6_act;
  label_entry_t s4_entry, s5_entry, s6_entry;
  logic walk_empty;
  logic walk_write_label, walk_write_accumulator;
  logic [LABEL_BITS-1:0] walk_write_label_address;
  logic [ACCUMULATOR_BITS-1:0] walk_write_index;
  logic free_index_push_walk, free_label_push_walk, seam_push_walk_late;

  // Memory stage
  logic c_evict;
  logic [SLOT_BITS-1:0] m_read_index;
  logic [11:0] next_low;

  assign c_evict = c_valid && (c_op.load || c_op.create) && a_valid && !a_one_line;

  // The low line bits after the current line, for the 4,096-line cut
  always_ff @(posedge clock) next_low <= line_low + 12'd1;

  // Form the word of a root of one line from its run's columns and sums. The bank of its slot
  // gives the line of the run. A seam root of one line was flushed on that line, so its word is
  // empty except in the flush walk of the line itself.
  accumulator_t one_line_word, m_word;
  logic one_line_select, one_line_empty, one_line_bank;
  logic [11:0] one_line_start, one_line_finish;

  always_comb begin
    // The run buffer's output leaves no time for the column adders in the walks, so the
    // columns are put in after c_data is registered. Zero columns keep the word live here.
    if (walk_phase) begin
      one_line_select = s5_entry.link[LABEL_BITS-1];
      one_line_bank = s5_entry.link[SLOT_BITS-1];
      one_line_empty = s5_entry.seam && phase != PHASE_FLUSH;
      one_line_start = '0;
      one_line_finish = '0;
    end else begin
      one_line_select = m_op.touched_one_line;
      one_line_bank = m_read_index[SLOT_BITS-1];
      one_line_empty = m_op.touched_seam;
      one_line_start = m_op.touched_start;
      one_line_finish = m_op.touched_finish;
    end

    one_line_word.area = one_line_empty ? '0 : 24'(one_line_finish - one_line_start) + 24'd1;
    one_line_word.x_min = one_line_empty ? '1 : BASE + COLUMN_BITS'(one_line_start);
    one_line_word.x_max = one_line_empty ? '0 : BASE + COLUMN_BITS'(one_line_finish);
    one_line_word.first = one_line_bank == parity ? line_low : line_low - 12'd1;
    one_line_word.isum = one_line_empty ? '0 : 36'(sums_read_data.isum);
    one_line_word.csum = one_line_empty ? '0 : 36'(sums_read_data.csum);
    one_line_word.run_overflow = 1'b0;
    one_line_word.seen = one_line_bank;
    one_line_word.pol = sums_read_data.pol;
    m_word = one_line_select ? one_line_word : accumulator_read_data;
  end

  logic [COLUMN_BITS-1:0] c_span;
  logic c_identity, c_mark;
  logic c_run_fill;
  logic [11:0] c_run_start, c_run_finish;

  always_ff @(posedge clock) begin
    if (reset) begin
      m_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      m_valid <= x_valid;
      c_valid <= m_valid;
    end
    m_op <= x_op;
    m_read_index <= x_read_index;
    c_op <= m_op;
    c_identity <= m_op.load;
    c_span <= m_op.finish_column - m_op.start;

    // Hold the walk's word while the walk waits, so c_data is the word of the last stage
    if (!walk_phase || walk_advance) begin
      c_data <= m_word;
      c_mark <= phase == PHASE_CLOSE;
      c_run_fill <= walk_phase && one_line_select && !one_line_empty;
      c_run_start <= buffer_data.start;
      c_run_finish <= buffer_data.finish;
    end

    // In the walks the combine stage forms the word that a walk writes back. A close keeps the
    // word and marks it, while a flush empties the sums and keeps first line and seen bit.
    if (walk_phase) begin
      c_op.load <= phase == PHASE_CLOSE;
      c_op.create <= phase != PHASE_CLOSE;
      c_identity <= 1'b1;
    end
  end

  // Cut an interior root that has a run on this line and reaches its 4,096th line. A root
  // of one line in the close walk has no run on this line.
  logic c_cut;

  assign c_cut = phase == PHASE_CLOSE && !s6_entry.seam && !s6_entry.link[LABEL_BITS-1]
                 && !is_empty(c_data.x_min) && c_data.seen == parity && c_data.first == next_low;

  // Combine stage
  accumulator_t empty_accumulator, base, other, combined;
  logic [23:0] addend_area;
  logic [COLUMN_BITS-1:0] addend_min, addend_max;
  logic [35:0] addend_isum, addend_csum;
  logic identity_seen;
  logic [11:0] base_distance, other_distance;
  logic list_push, absorbed_listed;
  logic data_live, value_live, base_live, other_live;

  always_comb begin
    empty_accumulator = '0;
    empty_accumulator.x_min = '1;

    // The first line and marks follow c_identity, which is the load flag in the sweep
    base = c_op.load ? c_data : (c_op.create ? empty_accumulator : a_value);
    {base.first, base.seen, base.pol}
      = c_identity ? {c_data.first, c_data.seen, c_data.pol}
                   : c_op.create ? '0 : {a_value.first, a_value.seen, a_value.pol};
    other = c_op.merge ? c_data : empty_accumulator;

    // A merge never adds the run, so the run takes the place of the other word
    addend_area = c_op.add_run ? 24'(c_span) : other.area;
    addend_min = c_op.add_run ? c_op.start : other.x_min;
    addend_max = c_op.add_run ? c_op.finish_column : other.x_max;
    addend_isum = c_op.add_run ? 36'(c_op.isum) : other.isum;
    addend_csum = c_op.add_run ? 36'(c_op.csum) : other.csum;

    // The survivor's own seen bit follows it through a merge
    if (c_op.merge && c_op.keep_touched) identity_seen = other.seen;
    else if (c_op.create && !c_identity) identity_seen = !parity;
    else identity_seen = base.seen;

    // The run's area is its span plus one, taken as the carry in
    combined.area = base.area + addend_area + 24'(c_op.add_run);
    combined.x_min = base.x_min < addend_min ? base.x_min : addend_min;
    combined.x_max = base.x_max > addend_max ? base.x_max : addend_max;

    // Judge emptiness and age on the inputs, not on the sums, to keep the adders off the path
    data_live = !is_empty(c_data.x_min);
    value_live = !is_empty(a_value.x_min);
    base_live = c_op.load ? data_live : !c_op.create && value_live;
    other_live = c_op.merge && data_live;

    // Older first line of the two, counted back from the current line. Only a merge has two
    // live words, and it combines a_value with c_data.
    base_distance = line_low - a_value.first;
    other_distance = line_low - c_data.first;
    if (!base_live && !other_live) combined.first = c_op.add_run ? line_low : base.first;
    else if (!base_live) combined.first = other.first;
    else if (!other_live) combined.first = base.first;
    else combined.first = base_distance >= other_distance ? a_value.first : c_data.first;

    combined.isum = base.isum + addend_isum;
    combined.csum = base.csum + addend_csum;
    combined.run_overflow = base.run_overflow | other.run_overflow | c_mark;
    combined.pol = c_op.add_run ? c_op.pol : base.pol | other.pol;
    combined.seen = identity_seen;

    // List the root with the first run that reaches it on the line
    list_push = 1'b0;
    if (c_valid && c_op.finish) begin
      list_push = identity_seen != parity;
      combined.seen = parity;
    end

    // An absorbed root that was already listed on this line leaves the live count
    absorbed_listed = c_valid && c_op.merge
                      && (c_op.keep_touched ? a_value.seen : c_data.seen) == parity;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      if (c_valid) begin
        a_valid <= 1'b1;
        a_index <= c_op.new_index;
      end
      if (c_valid || walk_phase) a_value <= combined;

      // Empty a cut word as it is taken, as a clear of the register, so the cut compare stays
      // off the combine adders. The run limit mark never survives a cut.
      if (c_cut) begin
        a_value.area <= '0;
        a_value.x_min <= '1;
        a_value.x_max <= '0;
        a_value.isum <= '0;
        a_value.csum <= '0;
        a_value.run_overflow <= 1'b0;
      end
      if (phase == PHASE_EVICT) a_valid <= 1'b0;
    end
  end

  // A root of one line keeps its word in the run sums, so its word here is never written back
  always_ff @(posedge clock) begin
    if (c_valid) a_one_line <= c_op.one_line;
  end

  // Write the lists one clock after the combine
  always_ff @(posedge clock) begin
    if (reset) begin
      list_write <= 1'b0;
      flush_push_sweep <= 1'b0;
    end else begin
      list_write <= list_push;
      flush_push_sweep <= list_push && c_op.seam;
    end
    list_write_address <= {parity, list_count[8:0]};
    list_write_data <= c_op.label;
    flush_sweep_slot <= flush_count[5:0];
    flush_push_sweep_label <= c_op.label;
  end

  // ---------------------------------------------------------------------------
  // Seam-edge runs

  edge_state_t edge_state;
  logic [9:0] edge_index;
  logic edge_right_scan;
  edge_candidate_t edge_candidate;
  logic edge_left, edge_right, edge_new;
  logic [LABEL_BITS-1:0] edge_label, edge_address;
  logic edge_follow;
  label_entry_t edge_entry;
  logic [COLUMN_BITS:0] threshold_left, threshold_right;
  logic [9:0] last_kept;
  logic [COLUMN_BITS-1:0] left_now, left_before, right_now, right_before;
  logic edge_label_write;
  label_entry_t edge_label_write_data;
  logic slot_take, slot_refuse;
  edge_candidate_t first_candidate, last_candidate;

  assign left_now = line_seam_left;
  assign right_now = line_seam_right;
  assign left_before = previous_valid ? previous_seam_left : line_seam_left;
  assign right_before = previous_valid ? previous_seam_right : line_seam_right;

  // Settle the edge limits and the first of the last runs in registers, as the seam positions
  // and the run count are fixed well before the edge pass. The right limit takes the 4 columns
  // off, saturating, so the compare needs no adder.
  always_ff @(posedge clock) begin
    logic [COLUMN_BITS:0] nearest_right;
    nearest_right = right_now < right_before ? {1'b0, right_now} : {1'b0, right_before};
    threshold_left <= (left_now > left_before ? {1'b0, left_now} : {1'b0, left_before}) + 15'd3;
    threshold_right <= nearest_right < 15'd4 ? 15'd0 : nearest_right - 15'd4;
    last_kept <= run_index > 10'(EDGE_KEEP) ? run_index - 10'(EDGE_KEEP) : 10'd0;
  end

  assign edge_address = edge_follow ? edge_label : edge_candidate.label;
  assign first_candidate = first_runs[edge_index[EDGE_BITS-1:0]];
  assign last_candidate = last_runs[edge_index[EDGE_BITS-1:0]];

  always_comb begin
    edge_label_write = 1'b0;
    edge_label_write_data = edge_entry;
    slot_take = 1'b0;
    slot_refuse = 1'b0;
    flush_push_edge = 1'b0;
    flush_push_edge_label = edge_label;
    if (phase == PHASE_EDGE && edge_state == EDGE_CHECK && edge_entry.root
        && !edge_entry.seam && !edge_entry.refused) begin
      edge_label_write = 1'b1;
      if (slots_used < 7'(SEAM_SLOTS)) begin
        slot_take = 1'b1;
        flush_push_edge = 1'b1;
        edge_label_write_data.seam = 1'b1;
      end else begin
        slot_refuse = 1'b1;
        edge_label_write_data.refused = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (phase != PHASE_EDGE) begin
      edge_state <= EDGE_SELECT;
      edge_index <= '0;
      edge_right_scan <= 1'b0;
    end else begin
      case (edge_state)
        EDGE_SELECT: begin
          edge_follow <= 1'b0;
          if (!edge_right_scan) begin
            if (HEAD > 0 && edge_index < run_index && edge_index < 10'(EDGE_KEEP)
                && {1'b0, first_candidate.start} <= threshold_left) begin
              edge_candidate <= first_candidate;
              edge_left <= 1'b1;
              edge_right <= HEAD < 3 && {1'b0, first_candidate.finish} >= threshold_right;
              edge_state <= EDGE_READ;
            end else begin
              edge_right_scan <= 1'b1;
              if (edge_index < last_kept) edge_index <= last_kept;
            end
          end else if (edge_index < run_index && HEAD < 3) begin
            if ({1'b0, last_candidate.finish} >= threshold_right) begin
              edge_candidate <= last_candidate;
              edge_left <= 1'b0;
              edge_right <= 1'b1;
              edge_state <= EDGE_READ;
            end else begin
              edge_index <= edge_index + 1'b1;
            end
          end
        end
        EDGE_READ: begin
          edge_label <= edge_address;
          edge_state <= EDGE_WAIT;
        end
        EDGE_WAIT: begin
          edge_entry <= label_read_data;
          edge_state <= EDGE_CHECK;
        end
        EDGE_CHECK: begin
          if (!edge_entry.root) begin
            edge_follow <= 1'b1;
            edge_label <= edge_entry.link;
            edge_state <= EDGE_READ;
          end else begin
            edge_new <= slot_take;
            edge_state <= EDGE_EMIT;
            if (!edge_entry.seam && !slot_take) begin
              edge_left <= 1'b0;
              edge_right <= 1'b0;
            end
          end
        end
        EDGE_EMIT: begin
          if (!event_full) begin
            if (edge_new) edge_new <= 1'b0;
            else if (edge_left) edge_left <= 1'b0;
            else if (edge_right) edge_right <= 1'b0;
          end
          if (!edge_new && !edge_left && !edge_right) begin
            edge_index <= edge_index + 1'b1;
            edge_state <= EDGE_SELECT;
          end
        end
        default: edge_state <= EDGE_SELECT;
      endcase
    end
  end

  logic edge_done;
  assign edge_done = phase == PHASE_EDGE && edge_state == EDGE_SELECT && edge_right_scan
                     && (edge_index >= run_index || HEAD == 3);

  // ---------------------------------------------------------------------------
  // Walks over the line's lists: closes with cuts, and flushes

  assign walk_phase = phase == PHASE_CLOSE || phase == PHASE_FLUSH;
  assign walk_advance = !(s6_valid && event_full);
  assign walk_empty = !s1_valid && !s2_valid && !s3_valid && !s4_valid && !s5_valid && !s6_valid
                      && !walk_more && !walk_write_label && !walk_write_accumulator
                      && !free_label_push_walk && !free_index_push_walk && !seam_push_walk_late;
  assign s1_label = phase == PHASE_CLOSE ? list_read_data : s1_flush_label;
  assign list_read = walk_phase && walk_advance && walk_more;
  assign list_read_address = {!parity, walk_index[8:0]};

  // Walk position. The flag tells whether entries are left, so no count compare reaches the
  // stage enables, and the last index of the walk is loaded with it. Each walk's count is
  // settled before its phase starts.
  logic [9:0] walk_final, walk_next_count;

  assign walk_next_count = walk_phase ? 10'(flush_count) : previous_list_count;

  always_ff @(posedge clock) begin
    if (reset || !walk_phase || walk_empty) begin
      walk_index <= '0;
      walk_more <= walk_next_count != 10'd0;
      walk_final <= walk_next_count - 1'b1;
    end else if (walk_advance && walk_more) begin
      walk_index <= walk_index + 1'b1;
      walk_more <= walk_index != walk_final;
    end
  end

  // Move the walk stages
  always_ff @(posedge clock) begin
    if (reset || !walk_phase) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else if (walk_advance) begin
      s1_valid <= walk_more;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // Every block RAM output is registered before it addresses the next table
  always_ff @(posedge clock) begin
    if (walk_advance) begin
      s1_flush_label <= flush_list[walk_index[5:0]];
      s2_label <= s1_label;
      s3_label <= s2_label;
      s4_label <= s3_label;
      s4_entry <= label_read_data;
      s4_act <= label_read_data.root
                && (phase == PHASE_CLOSE || (phase == PHASE_FLUSH && label_read_data.seam));
      s5_label <= s4_label;
      s5_entry <= s4_entry;
      s5_act <= s4_act;
      s6_label <= s5_label;
      s6_entry <= s5_entry;
      s6_act <= s5_act;
    end
  end

  // Put the run's columns into the word of a walk's root of one line. The combine stage
  // forms that word without them, which is safe because it is never written back.
  logic [23:0] walk_area;
  logic [COLUMN_BITS-1:0] walk_x_min, walk_x_max;

  always_comb begin
    walk_area = c_data.area;
    walk_x_min = c_data.x_min;
    walk_x_max = c_data.x_max;
    if (c_run_fill) begin
      walk_area = 24'(c_run_finish - c_run_start) + 24'd1;
      walk_x_min = BASE + COLUMN_BITS'(c_run_start);
      walk_x_max = BASE + COLUMN_BITS'(c_run_finish);
    end
  end

  // Walk decisions
  logic walk_event;
  fragment_event_t walk_event_data;
  logic walk_label_write, walk_accumulator_write;
  logic walk_free_label, walk_free_index, walk_closes, seam_push_walk;
  logic [11:0] walk_distance;
  logic overflow_hit, walk_live, walk_one_line;

  assign walk_live = !is_empty(c_data.x_min);
  assign walk_one_line = s6_entry.link[LABEL_BITS-1];

  always_comb begin
    walk_event = 1'b0;
    walk_event_data = '0;
    walk_label_write = 1'b0;
    walk_accumulator_write = 1'b0;
    walk_free_label = 1'b0;
    walk_free_index = 1'b0;
    walk_closes = 1'b0;
    seam_push_walk = 1'b0;

    // A root is cut only when its first line is the one after the current line modulo 4,096,
    // so its age comes out as 4,095 without a multiplexer
    walk_distance = line_low - c_data.first;
    overflow_hit = previous_overflow && walk_live && c_data.first != line_low;

    // The event word and the written accumulator follow from the phase and the cut flag, and
    // the decisions below only say whether they are used
    if (phase == PHASE_CLOSE)
      walk_event_data.kind = event_type_t'(s6_entry.seam ? EVENT_CLOSE : EVENT_RECORD);
    else
      walk_event_data.kind = EVENT_FLUSH;
    walk_event_data.label = s6_label;
    walk_event_data.line = line_number;
    walk_event_data.area = walk_area;
    walk_event_data.x_min = walk_x_min;
    walk_event_data.x_max = walk_x_max;
    walk_event_data.age = walk_distance;
    walk_event_data.isum = c_data.isum;
    walk_event_data.csum = c_data.csum;
    walk_event_data.pol = c_data.pol;
    walk_event_data.clipped = c_cut;

    // A cut record carries the stored marks and those of the line before and of this line
    walk_event_data.run_overflow = c_data.run_overflow
                                   | (phase == PHASE_CLOSE ? overflow_hit | (c_cut & line_overflow)
                                                           : line_overflow);
    walk_event_data.merge_overflow = s6_entry.refused;
    walk_event_data.reset_cut = reset_cut_mark(c_data.first);

    if (walk_phase && walk_advance && s6_valid && s6_act && s6_entry.root) begin
      case (phase)
        PHASE_CLOSE: begin
          if (c_data.seen != parity) begin
            walk_closes = 1'b1;
            walk_label_write = 1'b1;
            walk_free_index = !walk_one_line;
            if (s6_entry.seam) begin
              walk_event = 1'b1;
              seam_push_walk = 1'b1;
            end else begin
              walk_event = walk_live;
              walk_free_label = 1'b1;
            end
          end else if (c_cut) begin
            walk_event = 1'b1;
            walk_accumulator_write = 1'b1;
          end else if (overflow_hit) begin
            walk_accumulator_write = 1'b1;
          end
        end
        default: begin
          if (walk_live) begin
            walk_event = 1'b1;
            walk_accumulator_write = !walk_one_line;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Memory ports

  // Walk writes are made one clock after the decision, as the entries of a walk never meet

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_write_label <= 1'b0;
      walk_write_accumulator <= 1'b0;
      free_index_push_walk <= 1'b0;
      free_label_push_walk <= 1'b0;
      seam_push_walk_late <= 1'b0;
    end else begin
      walk_write_label <= walk_label_write;
      walk_write_accumulator <= walk_accumulator_write;
      free_index_push_walk <= walk_free_index;
      free_label_push_walk <= walk_free_label;
      seam_push_walk_late <= seam_push_walk;
    end
    walk_write_label_address <= s6_label;
    walk_write_index <= s6_entry.link[ACCUMULATOR_BITS-1:0];
  end

  assign seam_push = seam_push_resolver || seam_push_walk_late;
  assign seam_push_data = seam_push_walk_late ? {line_index[2:0], walk_write_label_address}
                                              : seam_resolver_data;

  always_comb begin
    label_read = 1'b0;
    label_read_address = token.label;
    label_write = 1'b0;
    label_write_address = pending_address;
    label_write_data = pending_data;
    accumulator_read = 1'b0;
    accumulator_read_address = x_read_index[ACCUMULATOR_BITS-1:0];
    accumulator_write = 1'b0;
    accumulator_write_address = a_index;
    accumulator_write_data = a_value;
    sums_read = 1'b0;
    sums_read_address = x_read_index;
    walk_slot_read = 1'b0;
    walk_slot = s4_entry.link[SLOT_BITS-1:0];

    case (phase)
      PHASE_SWEEP, PHASE_DRAIN: begin
        if (r_hop == 2'd1) begin
          label_read = 1'b1;
          label_read_address = r_address;
        end else begin
          label_read = issue;
        end
        label_write = pending_write;
        accumulator_read = x_valid && x_read && !x_op.touched_one_line;
        sums_read = x_valid && x_read && x_op.touched_one_line;
        accumulator_write = c_evict;
      end
      PHASE_EVICT: begin
        label_write = k_valid && k_dirty;
        label_write_address = k_label;
        label_write_data = root_entry(k_seam, k_refused, k_link);
        accumulator_write = a_valid && !a_one_line;
      end
      PHASE_EDGE: begin
        label_read = edge_state == EDGE_READ;
        label_read_address = edge_address;
        label_write = edge_label_write;
        label_write_address = edge_label;
        label_write_data = edge_label_write_data;
      end
      PHASE_CLOSE, PHASE_FLUSH: begin
        label_read = s2_valid && walk_advance;
        label_read_address = s2_label;
        accumulator_read = s4_valid && walk_advance && s4_act && !s4_entry.link[LABEL_BITS-1];
        accumulator_read_address = s4_entry.link[ACCUMULATOR_BITS-1:0];
        walk_slot_read = s4_valid && walk_advance && s4_act && s4_entry.link[LABEL_BITS-1];
        sums_read = walk_slot_read;
        sums_read_address = walk_slot;
      end
      default: ;
    endcase

    if (walk_write_label) begin
      label_write = 1'b1;
      label_write_address = walk_write_label_address;
      label_write_data = child_entry(walk_write_label_address);
    end
    if (walk_write_accumulator) begin
      accumulator_write = 1'b1;
      accumulator_write_address = walk_write_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Event source

  // Start every kind from the walk's word, since the others use only a few of its fields
  always_comb begin
    event_push = 1'b0;
    event_next = walk_event_data;
    union_pop = 1'b0;
    case (phase)
      PHASE_EDGE: begin
        event_next.kind = event_type_t'(edge_new ? EVENT_NEW_SEAM : EVENT_EDGE_RUN);
        event_next.label = edge_label;
        event_next.pol = edge_candidate.pol;
        event_next.x_min = edge_candidate.start;
        event_next.x_max = edge_candidate.finish;
        event_next.side = !edge_left;
        event_push = edge_state == EDGE_EMIT && !event_full
                     && (edge_new || edge_left || edge_right);
      end
      PHASE_UNIONS: begin
        event_next.kind = EVENT_UNION;
        event_next.label = union_head[2*LABEL_BITS-1:LABEL_BITS];
        event_next.line[LABEL_BITS-1:0] = union_head[LABEL_BITS-1:0];
        if (union_valid && !event_full) begin
          event_push = 1'b1;
          union_pop = 1'b1;
        end
      end
      PHASE_CLOSE, PHASE_FLUSH: event_push = walk_event;
      PHASE_LINE_END: begin
        event_next.kind = EVENT_LINE_END;
        event_next.reset_cut = line_flush_last;
        event_push = !event_full;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Free lists

  logic absorbed_ready, seam_ready, release_absorbed, release_seam, mover_enable;
  logic [2:0] absorbed_age, seam_age;

  // Judge the queue heads one clock ahead, so the release runs at most every other clock
  assign absorbed_age = line_index[2:0] - absorbed_head[LABEL_BITS+2:LABEL_BITS];
  assign seam_age = line_index[2:0] - seam_head[LABEL_BITS+2:LABEL_BITS];
  assign mover_enable = !walk_phase && phase != PHASE_LINE_END && !free_label_push_walk;
  assign release_absorbed = mover_enable && absorbed_ready;
  assign release_seam = mover_enable && !absorbed_ready && seam_ready;
  assign absorbed_pop = release_absorbed;
  assign seam_pop = release_seam;

  always_ff @(posedge clock) begin
    if (reset) begin
      absorbed_ready <= 1'b0;
      seam_ready <= 1'b0;
    end else begin
      absorbed_ready <= absorbed_valid && absorbed_age >= 3'd2 && !absorbed_pop;
      seam_ready <= seam_valid && seam_age >= 3'd3 && !seam_pop;
    end
  end

  assign free_label_push = free_label_push_walk || release_absorbed || release_seam;
  assign free_label_push_data = free_label_push_walk ? walk_write_label_address
                              : release_absorbed ? absorbed_head[LABEL_BITS-1:0]
                              : seam_head[LABEL_BITS-1:0];
  assign free_index_push = free_index_push_resolver || free_index_push_walk;
  assign free_index_push_data = free_index_push_walk ? walk_write_index
                                                     : free_index_resolver_data;

  // ---------------------------------------------------------------------------
  // Marks of a domain reset

  // A line that a flush entry ends marks every fragment event. After a line-number entry the
  // roots that start on that line are marked for the 4,095 lines that follow, when their first
  // line would come round again.
  function automatic logic reset_cut_mark(input logic [11:0] first);
    return line_flush || (mark_active && first == mark_index);
  endfunction

  always_ff @(posedge clock) begin
    if (sweep_done) begin
      line_flush <= r_word[13];
      line_flush_last <= r_word[12];
    end
    if (sweep_done && r_word[11]) begin
      mark_active <= 1'b1;
      mark_index <= line_index;
    end else if (phase == PHASE_FINISH && line_index + 1'b1 == mark_index) begin
      mark_active <= 1'b0;
    end

    if (reset) begin
      line_flush <= 1'b0;
      line_flush_last <= 1'b0;
      mark_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Line sequencing

  logic [31:0] line_cycles;
  logic line_longer, worst_valid;
  logic [10:0] live_count, line_released, released_before, released_earlier;
  logic [12:0] line_in_use, peak_in_use;
  logic line_count_ready;

  assign peak_labels = 32'(peak_in_use);

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      line_index <= '0;
      previous_valid <= 1'b0;
      previous_overflow <= 1'b0;
      run_index <= '0;
      dark_count <= '0;
      bright_count <= '0;
      previous_dark <= '0;
      previous_bright <= '0;
      list_count <= '0;
      previous_list_count <= '0;
      flush_count <= '0;
      slots_used <= '0;
      live_count <= '0;
      line_released <= '0;
      released_before <= '0;
      released_earlier <= '0;
      line_count_ready <= 1'b0;
      line_cycles <= '0;
      line_longer <= 1'b0;
      worst_valid <= 1'b0;
      peak_in_use <= '0;
      worst_line_cycles <= '0;
      slot_overflows <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: if (line_started) phase <= PHASE_SWEEP;
        PHASE_SWEEP: if (sweep_done) phase <= PHASE_DRAIN;
        PHASE_DRAIN: if (!x_valid && !m_valid && !c_valid && !pending_write) phase <= PHASE_EVICT;
        PHASE_EVICT: phase <= PHASE_EDGE;
        PHASE_EDGE: if (edge_done) phase <= PHASE_UNIONS;
        PHASE_UNIONS: if (!union_valid) phase <= PHASE_CLOSE;
        PHASE_CLOSE: if (walk_empty) phase <= PHASE_FLUSH;
        PHASE_FLUSH: if (walk_empty) phase <= PHASE_LINE_END;
        PHASE_LINE_END: if (!event_full) phase <= PHASE_FINISH;
        PHASE_FINISH: phase <= PHASE_IDLE;
        default: phase <= PHASE_IDLE;
      endcase

      // Take the end-of-line entry apart as the interface lays it out
      if (sweep_done) begin
        line_number <= r_word[75:44];
        line_overflow <= r_word[42];
        line_seam_left <= r_word[13] && previous_valid ? previous_seam_left : r_word[41:28];
        line_seam_right <= r_word[13] && previous_valid ? previous_seam_right : r_word[27:14];
      end

      // Count this line's runs and lists
      if (runs_write_next) begin
        run_index <= run_index + 1'b1;
        if (r_pol) bright_count <= bright_count + 1'b1;
        else dark_count <= dark_count + 1'b1;
      end
      if (list_push) list_count <= list_count + 1'b1;
      if ((list_push && c_op.seam) || flush_push_edge) flush_count <= flush_count + 1'b1;
      slots_used <= slots_used + {6'b0, slot_take} - {6'b0, release_seam};
      if (slot_refuse) slot_overflows <= slot_overflows + 1'b1;

      // Labels in use at a line end: live roots and those released on the last three lines
      live_count <= live_count + {10'b0, list_push} - {10'b0, absorbed_listed};
      line_released <= line_released + {10'b0, union_taken}
                       + {10'b0, walk_closes};
      line_count_ready <= phase == PHASE_FINISH;
      if (line_count_ready && line_in_use > peak_in_use) peak_in_use <= line_in_use;

      // Count the line's own clocks, leaving out waits for runs and for the merger. The count
      // starts at 1 and steps by 1, so it passes the worst line exactly when it steps on from
      // an equal value, and an equality test replaces the magnitude compare.
      if (line_started) begin
        line_cycles <= 32'd1;
        line_longer <= !worst_valid;
      end else if (phase != PHASE_IDLE && !(phase == PHASE_SWEEP && starved)
                   && !(phase > PHASE_EVICT && event_full)) begin
        line_cycles <= line_cycles + 1'b1;
        if (line_cycles == worst_line_cycles) line_longer <= 1'b1;
      end

      if (phase == PHASE_FINISH) begin
        line_in_use <= 13'(live_count) + 13'(line_released) + 13'(released_before)
                       + 13'(released_earlier);
        live_count <= '0;
        line_released <= '0;
        released_before <= line_released;
        released_earlier <= released_before;
        if (line_longer) worst_line_cycles <= line_cycles;
        worst_valid <= 1'b1;
        line_index <= line_index + 1'b1;
        previous_valid <= 1'b1;
        previous_overflow <= line_overflow;
        previous_seam_left <= line_seam_left;
        previous_seam_right <= line_seam_right;
        previous_dark <= dark_count;
        previous_bright <= bright_count;
        previous_list_count <= list_count;
        run_index <= '0;
        dark_count <= '0;
        bright_count <= '0;
        list_count <= '0;
          flush_count <= '0;
      end
    end
  end

endmodule
