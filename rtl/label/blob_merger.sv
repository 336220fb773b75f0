// Blob merger across the seams

module blob_merger
  import fg_pkg::*;
  import label_pkg::*;
(
  input  logic clock,
  // Two leaves of the label reset. The first also serves the record FIFO's
  // write end, the second the free lists and the counters of the banks.
  input  logic [1:0] reset,

  input  logic [HEADS-1:0] event_valid,
  input  fragment_event_t [HEADS-1:0] event_data,
  output logic [HEADS-1:0] event_ready,

  output logic record_write,
  output record_entry_t record_data,
  input  logic record_full,
  input  logic record_none_free,

  output logic [7:0] finished_lines,
  output logic [31:0] finished_line,
  output logic finished_valid
);

  typedef enum logic [5:0] {
    STATE_CLEAR,
    STATE_PICK,
    STATE_NEW,
    STATE_MAP_WAIT,
    STATE_MAP_HOLD,
    STATE_MAP_LATCH,
    STATE_MAP_CHECK,
    STATE_FLUSH_READ,
    STATE_FLUSH_HOLD,
    STATE_FLUSH_JOIN,
    STATE_FLUSH_WRITE,
    STATE_DEFER,
    STATE_CONTACT_NEXT,
    STATE_CONTACT_A,
    STATE_CONTACT_B_READ,
    STATE_CONTACT_B,
    STATE_CONTACT_CHECK,
    STATE_CONTACT_NODE,
    STATE_DEFER_SETTLE,
    STATE_UNION_NEXT,
    STATE_UNION_LABELS,
    STATE_UNION_DONE,
    STATE_CLOSE_NEXT,
    STATE_CLOSE_LABEL,
    STATE_CLOSE_FIND,
    STATE_CLOSE_READ,
    STATE_CLOSE_EMIT_WAIT,
    STATE_CLOSE_EMIT,
    STATE_SCAN,
    STATE_SCAN_FOLLOW,
    STATE_CUT_READ,
    STATE_CUT_HOLD,
    STATE_CUT_EMIT,
    STATE_LINE_END,
    STATE_JOIN_FIND_A,
    STATE_JOIN_FIND_B,
    STATE_JOIN_RANK,
    STATE_JOIN_LINK,
    STATE_JOIN_READ_CHILD,
    STATE_JOIN_READ_ROOT,
    STATE_JOIN_SUM,
    STATE_JOIN_WRITE
  } state_t;

  // What a map lookup is for
  typedef enum logic [2:0] {
    LOOKUP_EDGE,
    LOOKUP_FLUSH,
    LOOKUP_ABSORBED,
    LOOKUP_SURVIVOR,
    LOOKUP_CLOSE
  } lookup_t;

  state_t state, return_state;
  lookup_t lookup;

  // Line state
  logic [HEADS-1:0] line_done;
  logic [31:0] line;
  logic [11:0] cut_first;
  logic bank;

  // Label to node map, never cleared. Every event that looks a label up comes after the
  // NEW_SEAM that wrote its word, and a NEW_SEAM always finds a node, because a labeler gives a
  // seam slot out again only three lines after the merger has retired the slot's last node.
  logic map_write;
  logic [12:0] map_write_address, map_read_address;
  logic [5:0] map_write_data, map_read_data;

  label_ram #(.WIDTH(6), .DEPTH(HEADS * LABELS)) map_memory (
    .clock, .write_enable(map_write), .write_address(map_write_address),
    .write_data(map_write_data),
    .read_enable(1'b1), .read_address(map_read_address),
    .read_data(map_read_data)
  );

  // Nodes, one per seam fragment, every table read at node_address
  typedef struct packed {
    logic valid;
    logic retire;
  } node_flags_t;

  (* ram_style = "distributed" *) node_flags_t node_flags [NODES];
  (* ram_style = "distributed" *) logic [NODE_BITS-1:0] node_blob [NODES];
  logic flags_write, node_blob_write;
  logic [NODE_BITS-1:0] flags_write_address, node_blob_write_address;
  node_flags_t flags_write_data;
  logic [NODE_BITS-1:0] node_blob_write_data;
  logic [HEADS-1:0][6:0] node_fresh;
  logic [HEADS-1:0] node_free_push, node_free_pop, node_free_valid;
  logic [HEADS-1:0][5:0] node_free_head;
  logic [5:0] node_free_data;

  // Each free list holds every node of its head, so it is never full
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HEADS-1:0] node_free_full, node_free_room;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar h = 0; h < HEADS; h++) begin : node_free
    label_fifo #(.WIDTH(6), .DISTRIBUTED(1'b1), .DEPTH(NODES_PER_HEAD)) list (
      .clock, .reset(reset[1]),
      .write_enable(node_free_push[h]), .write_data(node_free_data), .full(node_free_full[h]),
      .room(node_free_room[h]),
      .read_enable(node_free_pop[h]), .read_data(node_free_head[h]),
      .read_valid(node_free_valid[h])
    );
  end

  // Blobs, union-find by rank over blob numbers. Parent, rank and the count of open fragments
  // share one word, read at one register-held address, so a find also yields the root's word.
  typedef struct packed {
    logic [NODE_BITS-1:0] parent;
    logic [2:0] rank;
    logic [8:0] count;
  } blob_link_t;

  // Blob state, cleared when a blob is freed or closes so that the scan can trust it
  typedef struct packed {
    logic dead;
    logic filled;
    logic [11:0] first;
  } blob_state_t;

  (* ram_style = "distributed" *) blob_link_t blob_link [NODES];
  (* ram_style = "distributed" *) blob_state_t blob_state [NODES];
  logic link_write, state_write;
  logic [NODE_BITS-1:0] link_write_address, state_write_address;
  blob_link_t link_write_data;
  blob_state_t state_write_data;

  logic sums_write, sums_read;
  logic [NODE_BITS-1:0] sums_write_address, sums_read_address;
  blob_sums_t sums_write_data, sums_read_data;

  label_ram #(.WIDTH($bits(blob_sums_t)), .DEPTH(NODES)) sums_memory (
    .clock, .write_enable(sums_write), .write_address(sums_write_address),
    .write_data(sums_write_data),
    .read_enable(sums_read), .read_address(sums_read_address),
    .read_data(sums_read_data)
  );

  logic [8:0] fresh_blob;
  logic blob_free_push, blob_free_pop, blob_free_valid;
  logic [NODE_BITS-1:0] blob_free_push_data, blob_free_head;

  // The free list holds every blob number, so it is never full
  /* verilator lint_off UNUSEDSIGNAL */
  logic blob_free_full, blob_free_room;
  /* verilator lint_on UNUSEDSIGNAL */

  label_fifo #(.WIDTH(NODE_BITS), .DISTRIBUTED(1'b1), .DEPTH(NODES)) blob_free (
    .clock, .reset(reset[1]),
    .write_enable(blob_free_push), .write_data(blob_free_push_data), .full(blob_free_full),
    .room(blob_free_room),
    .read_enable(blob_free_pop), .read_data(blob_free_head), .read_valid(blob_free_valid)
  );

  // Seam-edge runs, two lines of six lists
  logic edge_write, edge_read;
  logic [8:0] edge_write_address, edge_read_address;
  edge_run_t edge_write_data, edge_read_data;
  logic [1:0][5:0][5:0] edge_count;

  label_ram #(.WIDTH($bits(edge_run_t)), .DEPTH(512)) edge_memory (
    .clock, .write_enable(edge_write), .write_address(edge_write_address),
    .write_data(edge_write_data),
    .read_enable(edge_read), .read_address(edge_read_address),
    .read_data(edge_read_data)
  );

  // Unions and closes held until the contacts are formed
  logic defer_write;
  logic [8:0] defer_write_address, defer_read_address;
  logic [2*LABEL_BITS:0] defer_write_data, defer_read_data;
  logic [1:0][HEADS-1:0][6:0] defer_count;

  label_ram #(.WIDTH(2 * LABEL_BITS + 1), .DEPTH(512)) defer_memory (
    .clock, .write_enable(defer_write), .write_address(defer_write_address),
    .write_data(defer_write_data),
    .read_enable(1'b1), .read_address(defer_read_address),
    .read_data(defer_read_data)
  );

  // Take events straight from the labelers' output registers
  logic [HEADS-1:0] inbox_take;
  logic [1:0] pick_head;
  logic pick_any;

  assign event_ready = inbox_take;

  fragment_event_t picked;

  // Pick the lowest head with an event of the current line
  always_comb begin
    pick_any = 1'b0;
    pick_head = '0;
    for (int h = HEADS - 1; h >= 0; h--) begin
      if (event_valid[h] && !line_done[h]) begin
        pick_any = 1'b1;
        pick_head = 2'(h);
      end
    end
    picked = event_data[pick_head];
  end

  // Working registers
  held_event_t current;
  logic [1:0] current_head;
  blob_sums_t held_sums;
  logic [8:0] scan_index;
  logic [NODE_BITS-1:0] find_x, start_b, join_a, join_root, join_child, node_x, work_blob;
  blob_link_t link_word, root_word, child_word;
  logic [2:0] rank_a, rank_b;
  logic [8:0] open_a, open_b;
  logic [NODE_BITS-1:0] node_address, node_word;
  logic [1:0] seam, pairing;
  logic [5:0] index_a, index_b;
  edge_run_t run_a, run_b;
  logic [1:0] defer_head;
  logic [6:0] defer_index, defer_limit;
  logic defer_closing;
  logic [LABEL_BITS-1:0] other_label;

  // Held events of the head being applied, a clock behind its head number, which
  // STATE_DEFER_SETTLE waits out
  always_ff @(posedge clock) begin
    defer_limit <= defer_closing ? defer_count[1][defer_head] : defer_count[0][defer_head];
  end

  // Node named by the latched map word, checked a clock later
  logic [5:0] map_word;
  logic [NODE_BITS-1:0] mapped_node, mapped_blob;
  logic mapped_valid;

  // Contact lists of the current pairing
  logic bank_a, bank_b;
  logic [2:0] list_a, list_b;
  logic [5:0] count_a, count_b;
  logic [5:0][5:0] lists_a, lists_b;
  logic touching;

  always_comb begin
    bank_a = pairing == 2'd2 ? !bank : bank;
    bank_b = pairing == 2'd1 ? !bank : bank;
    list_a = {seam, 1'b0};
    list_b = {seam, 1'b1};
    lists_a = edge_count[bank_a];
    lists_b = edge_count[bank_b];
    count_a = lists_a[list_a];
    count_b = lists_b[list_b];
    touching = run_a.pol == run_b.pol
               && {1'b0, run_b.start} <= {1'b0, run_a.finish} + 15'd1
               && {1'b0, run_a.start} <= {1'b0, run_b.finish} + 15'd1;
  end

  // One read port on each table, each at an address held in a register
  node_flags_t node_flags_word;
  blob_state_t state_word;

  assign link_word = blob_link[find_x];
  assign node_word = node_blob[node_address];
  assign node_flags_word = node_flags[node_address];
  assign state_word = blob_state[node_address];

  // Scan pipeline, three stages
  logic [NODE_BITS-1:0] scan_id, scan_parent;
  logic scan_due;
  logic [NODE_BITS-1:0] b_id, c_id;
  logic b_valid, b_node, b_retire, b_dead, b_due;
  logic c_valid, c_node, c_retire, c_dead, c_due, c_root;
  logic c_follow, c_cut, c_slow, flatten;

  assign c_follow = c_node && !c_retire && !c_root;
  assign c_cut = c_due && !c_dead;
  assign c_slow = c_valid && (c_follow || c_cut);

  // Finds look at the parent word in one clock and follow it in the next
  logic find_step, link_root;
  blob_link_t link_held;

  assign flatten = state == STATE_SCAN_FOLLOW && find_step && link_root;

  // Marks of a domain reset. A marked CLOSE that leaves fragments open writes the mark into the
  // blob's sums, and a flush line's LINE_END marks the line-end entry. A skipped line end hands
  // the mark on to the next one, as it does its drops, so that the stream's flag still falls.
  logic close_mark, close_keep, line_reset_cut;

  always_ff @(posedge clock) begin
    if (state == STATE_CLOSE_LABEL) close_mark <= defer_read_data[2*LABEL_BITS];
    if (state == STATE_CLOSE_FIND) close_keep <= link_held.count != 9'd1;

    if (state == STATE_LINE_END && !record_none_free) line_reset_cut <= 1'b0;
    else if (state == STATE_PICK && !(&line_done) && pick_any && picked.kind == EVENT_LINE_END
             && picked.reset_cut)
      line_reset_cut <= 1'b1;

    if (reset[0]) line_reset_cut <= 1'b0;
  end

  // Drop records while the FIFO has fewer than two free entries, so the merger never waits. The
  // line end normally takes the entry left free. A line end that finds the FIFO full is skipped
  // and its drops stay counted for the next one. The FIFO is full there only when nothing was read
  // since the last line end went in, so the skipped line wrote no record.
  logic record_emit, line_end_emit, line_end_write;
  logic [15:0] drop_count;
  logic from_event;
  logic [11:0] blob_age;
  logic [31:0] record_line;

  assign line_end_emit = state == STATE_LINE_END;
  assign line_end_write = line_end_emit && !record_none_free;
  assign record_write = !reset[0] && (line_end_write || (record_emit && !record_full));

  // Take the record of an interior fragment straight from the picked event, and that of a blob
  // from its sums, counting the lines back from the current one
  always_comb begin
    from_event = state == STATE_PICK;
    blob_age = line[11:0] - held_sums.first;
    record_emit = 1'b0;
    case (state)
      STATE_PICK: record_emit = pick_any && picked.kind == EVENT_RECORD;
      STATE_CLOSE_EMIT: record_emit = !is_empty(held_sums.x_min) && !close_keep;
      STATE_CUT_EMIT: record_emit = 1'b1;
      default: ;
    endcase
    record_line = from_event ? picked.line : line;
    record_data = '0;
    record_data.line = record_line;
    record_data.record = make_record(from_event ? event_sums(picked, int'(pick_head)) : held_sums,
                                     record_line, from_event ? picked.age : blob_age,
                                     from_event ? picked.clipped : state == STATE_CUT_EMIT);
    if (state == STATE_CLOSE_EMIT && close_mark) record_data.record.reset_cut = 1'b1;
    if (line_end_emit) begin
      record_data.line_end = 1'b1;
      record_data.record = '0;
      record_data.record.blob = 32'(drop_count);
      record_data.record.reset_cut = line_reset_cut;
    end
  end

  always_ff @(posedge clock) begin
    if (reset[1] || line_end_write) drop_count <= '0;
    else if (record_emit && record_full && !(&drop_count)) drop_count <= drop_count + 1'b1;
  end

  assign inbox_take = (state == STATE_PICK && pick_any && !(&line_done))
                      ? HEADS'(1 << pick_head) : '0;

  // Edge list of an edge run event
  logic [2:0] event_list;
  logic [5:0] event_list_count;
  logic [5:0][5:0] edge_count_bank, edge_count_next;

  assign event_list = current.side ? {current_head, 1'b0} : 3'({current_head, 1'b0} - 3'd1);
  assign edge_count_bank = edge_count[bank];
  assign event_list_count = edge_count_bank[event_list];

  // Held unions or closes of the event's head
  logic [HEADS-1:0][6:0] defer_count_kind, defer_count_next;
  logic [6:0] defer_held;

  assign defer_count_kind = defer_count[current.kind == EVENT_CLOSE];
  assign defer_held = defer_count_kind[current_head];

  // Count a whole bank at a time
  always_comb begin
    edge_count_next = edge_count_bank;
    edge_count_next[event_list] = event_list_count + 1'b1;
    defer_count_next = defer_count_kind;
    defer_count_next[current_head] = defer_held + 1'b1;
  end

  // Node and blob number for a new seam fragment, fresh ones first
  logic [NODE_BITS-1:0] new_node, new_blob;
  logic [5:0] new_local;
  logic new_possible, node_from_list;
  logic [6:0] pick_fresh;
  logic pick_from_list;
  logic [5:0] pick_local;

  // Take the numbers while the event is picked, from the picked head. Nothing pushes or pops a
  // free list between the pick and STATE_NEW, so the registered numbers are still current.
  assign pick_fresh = node_fresh[pick_head];
  assign pick_from_list = pick_fresh[6];
  assign pick_local = pick_from_list ? node_free_head[pick_head] : pick_fresh[5:0];

  always_ff @(posedge clock) begin
    node_from_list <= pick_from_list;
    new_local <= pick_local;
    new_node <= {pick_head, pick_local};
    new_blob <= !fresh_blob[8] ? fresh_blob[7:0] : blob_free_head;
    new_possible <= (!pick_from_list || node_free_valid[pick_head])
                    && (!fresh_blob[8] || blob_free_valid);
  end

  always_comb begin
    node_free_pop = '0;
    node_free_push = '0;
    node_free_data = c_id[5:0];
    if (state == STATE_NEW && new_possible && node_from_list) node_free_pop[current_head] = 1'b1;
    if (state == STATE_SCAN && c_valid && c_node && c_retire) node_free_push[c_id[7:6]] = 1'b1;
  end

  // Table writes, one port each
  blob_sums_t joined, emptied;

  always_comb begin
    flags_write = 1'b0;
    flags_write_address = new_node;
    flags_write_data = 2'b10;
    node_blob_write = state == STATE_NEW && new_possible;
    node_blob_write_address = new_node;
    node_blob_write_data = new_blob;
    link_write = 1'b0;
    link_write_address = new_blob;
    link_write_data = {new_blob, 3'd0, 9'd1};
    state_write = 1'b0;
    state_write_address = work_blob;
    state_write_data = '0;

    case (state)
      STATE_CLEAR: begin
        flags_write = 1'b1;
        flags_write_address = node_address;
        flags_write_data = '0;
        state_write = 1'b1;
        state_write_address = node_address;
      end
      STATE_NEW: begin
        flags_write = new_possible;
        link_write = new_possible;
        state_write = new_possible;
        state_write_address = new_blob;
      end
      STATE_MAP_CHECK: begin
        flags_write = lookup == LOOKUP_CLOSE && mapped_valid;
        flags_write_address = mapped_node;
        flags_write_data = 2'b11;
      end
      STATE_FLUSH_WRITE: begin
        state_write = 1'b1;
        state_write_data = {1'b0, !is_empty(joined.x_min), joined.first};
      end
      STATE_UNION_DONE: begin
        flags_write = 1'b1;
        flags_write_address = node_x;
        flags_write_data = 2'b11;
        link_write = 1'b1;
        link_write_address = join_root;
        link_write_data = {root_word.parent, root_word.rank, 9'(root_word.count - 1'b1)};
      end
      STATE_CLOSE_FIND: begin
        link_write = find_step && link_root;
        link_write_address = find_x;
        link_write_data = {find_x, link_held.rank, 9'(link_held.count - 1'b1)};
      end
      STATE_CLOSE_EMIT: state_write = !close_keep;
      STATE_SCAN: begin
        flags_write = c_valid && c_node && c_retire;
        flags_write_address = c_id;
        flags_write_data = '0;
        state_write = c_valid && c_dead;
        state_write_address = c_id;
      end
      STATE_SCAN_FOLLOW: begin
        node_blob_write = flatten;
        node_blob_write_address = scan_id;
        node_blob_write_data = find_x;
      end
      STATE_CUT_EMIT: begin
        state_write = 1'b1;
        state_write_data = {2'b00, emptied.first};
      end
      STATE_JOIN_LINK: begin
        link_write = 1'b1;
        link_write_address = join_child;
        link_write_data = child_word;
        state_write = 1'b1;
        state_write_address = join_child;
        state_write_data = {2'b10, 12'd0};
      end
      STATE_JOIN_READ_CHILD: begin
        link_write = 1'b1;
        link_write_address = join_root;
        link_write_data = root_word;
      end
      STATE_JOIN_WRITE: begin
        state_write = 1'b1;
        state_write_address = join_root;
        state_write_data = {1'b0, !is_empty(joined.x_min), joined.first};
      end
      default: ;
    endcase
  end

  // Write the blob links and states a clock after the decision, to keep the state decode off
  // the LUT RAM write enables. No state uses a blob's link or state in the clock after the one
  // that wrote it.
  logic link_late_write, state_late_write;
  logic [NODE_BITS-1:0] link_late_address, state_late_address;
  blob_link_t link_late_data;
  blob_state_t state_late_data;

  always_ff @(posedge clock) begin
    link_late_write <= link_write;
    link_late_address <= link_write_address;
    link_late_data <= link_write_data;
    state_late_write <= state_write;
    state_late_address <= state_write_address;
    state_late_data <= state_write_data;
  end

  always_ff @(posedge clock) begin
    if (flags_write) node_flags[flags_write_address] <= flags_write_data;
    if (node_blob_write) node_blob[node_blob_write_address] <= node_blob_write_data;
    if (link_late_write) blob_link[link_late_address] <= link_late_data;
    if (state_late_write) blob_state[state_late_address] <= state_late_data;
  end

  // Memory ports

  always_comb begin
    emptied = empty_sums();
    emptied.first = cut_first;
    emptied.pol = held_sums.pol;

    map_read_address = {pick_head, picked.label};
    case (state)
      STATE_UNION_LABELS: map_read_address = {defer_head, defer_read_data[2*LABEL_BITS-1:LABEL_BITS]};
      STATE_CLOSE_LABEL: map_read_address = {defer_head, defer_read_data[2*LABEL_BITS-1:LABEL_BITS]};
      STATE_MAP_CHECK: map_read_address = {current_head, other_label};
      default: ;
    endcase
    map_write = state == STATE_NEW && new_possible;
    map_write_address = {current_head, current.label};
    map_write_data = new_local;

    defer_read_address = {state == STATE_CLOSE_NEXT, defer_head, defer_index[5:0]};
    defer_write = state == STATE_DEFER && defer_held != 7'd64;
    defer_write_address = {current.kind == EVENT_CLOSE, current_head, defer_held[5:0]};
    defer_write_data = {current.sums.reset_cut, current.label, current.other};

    edge_write = state == STATE_MAP_CHECK && lookup == LOOKUP_EDGE && mapped_valid
                 && event_list_count != 6'(EDGE_LIST);
    edge_write_address = {bank, event_list, event_list_count[4:0]};
    edge_write_data = {current.sums.pol, current.sums.x_min, current.sums.x_max, mapped_node[5:0]};
    edge_read = state == STATE_CONTACT_NEXT || state == STATE_CONTACT_B_READ;
    edge_read_address = state == STATE_CONTACT_NEXT ? {bank_a, list_a, index_a[4:0]}
                                                    : {bank_b, list_b, index_b[4:0]};

    sums_read = 1'b0;
    sums_read_address = work_blob;
    case (state)
      STATE_FLUSH_READ, STATE_CLOSE_READ, STATE_CUT_READ: sums_read = 1'b1;
      STATE_JOIN_LINK: begin
        sums_read = 1'b1;
        sums_read_address = join_child;
      end
      STATE_JOIN_READ_CHILD: begin
        sums_read = 1'b1;
        sums_read_address = join_root;
      end
      default: ;
    endcase

    sums_write = 1'b0;
    sums_write_address = work_blob;
    sums_write_data = joined;
    case (state)
      STATE_NEW: begin
        sums_write = new_possible;
        sums_write_address = new_blob;
        sums_write_data = empty_sums();
      end
      STATE_FLUSH_WRITE: sums_write = 1'b1;
      STATE_JOIN_WRITE: begin
        sums_write = 1'b1;
        sums_write_address = join_root;
      end
      STATE_CUT_EMIT: begin
        sums_write = 1'b1;
        sums_write_data = emptied;
      end
      STATE_CLOSE_EMIT: begin
        sums_write = close_keep;
        sums_write_data = held_sums;
        sums_write_data.reset_cut = 1'b1;
      end
      default: ;
    endcase

    blob_free_pop = state == STATE_NEW && new_possible && fresh_blob[8];
    blob_free_push = 1'b0;
    blob_free_push_data = work_blob;
    if (state == STATE_CLOSE_EMIT && !close_keep) blob_free_push = 1'b1;
    if (state == STATE_SCAN && c_valid && c_dead) begin
      blob_free_push = 1'b1;
      blob_free_push_data = c_id;
    end
  end

  always_ff @(posedge clock) begin
    cut_first <= line[11:0] + 12'd1;

    case (state)

      // Clear the node flags and blob states after a reset, because LUT RAM keeps its contents
      STATE_CLEAR: begin
        node_address <= node_address + 1'b1;
        if (&node_address) state <= STATE_PICK;
      end

      // Collect the line's events from every labeler. The picked event is loaded in every
      // clock of the state, whatever its kind, to keep the decoded kind off the enables of
      // the wide event register, and only the states that it leads to read it.
      STATE_PICK: begin
        current.kind <= picked.kind;
        current.label <= picked.label;
        current.other <= picked.line[LABEL_BITS-1:0];
        current.side <= picked.side;
        current.line_low <= picked.line[11:0];
        current.sums <= event_sums(picked, int'(pick_head));
        current_head <= pick_head;
        if (&line_done) begin
          state <= STATE_CONTACT_NEXT;
          seam <= '0;
          pairing <= '0;
          index_a <= '0;
        end else if (pick_any && picked.kind != EVENT_RECORD) begin
          case (picked.kind)
            EVENT_NEW_SEAM: state <= STATE_NEW;
            EVENT_EDGE_RUN: begin
              lookup <= LOOKUP_EDGE;
              state <= STATE_MAP_WAIT;
            end
            EVENT_FLUSH: begin
              lookup <= LOOKUP_FLUSH;
              state <= STATE_MAP_WAIT;
            end
            EVENT_UNION, EVENT_CLOSE: state <= STATE_DEFER;
            EVENT_LINE_END: begin
              line_done[pick_head] <= 1'b1;
              line <= picked.line;
            end
            default: ;
          endcase
        end
      end

      STATE_NEW: begin
        if (new_possible) begin
          if (!fresh_blob[8]) fresh_blob <= fresh_blob + 1'b1;
          if (!node_from_list) node_fresh[current_head] <= node_fresh[current_head] + 1'b1;
        end
        state <= STATE_PICK;
      end

      // Map lookups: the word is registered, names the node, and the node is checked next
      STATE_MAP_WAIT: begin
        map_word <= map_read_data;
        state <= STATE_MAP_HOLD;
      end

      STATE_MAP_HOLD: begin
        node_address <= {current_head, map_word};
        state <= STATE_MAP_LATCH;
      end

      STATE_MAP_LATCH: begin
        mapped_node <= node_address;
        mapped_blob <= node_word;
        mapped_valid <= node_flags_word.valid;
        node_address <= node_x;
        state <= STATE_MAP_CHECK;
      end

      STATE_MAP_CHECK: begin
        work_blob <= mapped_blob;
        case (lookup)
          LOOKUP_EDGE: begin
            if (edge_write) edge_count[bank] <= edge_count_next;
            state <= STATE_PICK;
          end
          LOOKUP_FLUSH: state <= state_t'(mapped_valid ? STATE_FLUSH_READ : STATE_PICK);
          LOOKUP_ABSORBED: begin
            node_x <= mapped_node;
            current.label <= other_label;
            lookup <= LOOKUP_SURVIVOR;
            if (mapped_valid) begin
              state <= STATE_MAP_WAIT;
            end else begin
              defer_index <= defer_index + 1'b1;
              state <= STATE_UNION_NEXT;
            end
          end
          LOOKUP_SURVIVOR: begin
            if (mapped_valid) begin
              find_x <= node_word;
              start_b <= mapped_blob;
              state <= STATE_JOIN_FIND_A;
              return_state <= STATE_UNION_DONE;
            end else begin
              defer_index <= defer_index + 1'b1;
              state <= STATE_UNION_NEXT;
            end
          end
          default: begin
            if (mapped_valid) begin
              find_x <= mapped_blob;
              state <= STATE_CLOSE_FIND;
            end else begin
              defer_index <= defer_index + 1'b1;
              state <= STATE_CLOSE_NEXT;
            end
          end
        endcase
      end

      STATE_FLUSH_READ: state <= STATE_FLUSH_HOLD;

      STATE_FLUSH_HOLD: begin
        held_sums <= sums_read_data;
        state <= STATE_FLUSH_JOIN;
      end

      STATE_FLUSH_JOIN: begin
        joined <= join_sums(held_sums, current.sums, current.line_low);
        state <= STATE_FLUSH_WRITE;
      end

      STATE_FLUSH_WRITE: state <= STATE_PICK;

      STATE_DEFER: begin
        if (defer_write)
          defer_count[current.kind == EVENT_CLOSE] <= defer_count_next;
        state <= STATE_PICK;
      end

      // Contacts across each seam for lines (n, n), (n, n - 1) and (n - 1, n)
      STATE_CONTACT_NEXT: begin
        if (index_a != count_a) begin
          state <= STATE_CONTACT_A;
        end else begin
          index_a <= '0;
          if (pairing != 2'd2) begin
            pairing <= pairing + 1'b1;
          end else begin
            pairing <= '0;
            if (seam != 2'd2) begin
              seam <= seam + 1'b1;
            end else begin
              state <= STATE_DEFER_SETTLE;
              defer_closing <= 1'b0;
              defer_head <= '0;
              defer_index <= '0;
            end
          end
        end
      end

      STATE_CONTACT_A: begin
        run_a <= edge_read_data;
        index_b <= '0;
        state <= STATE_CONTACT_B_READ;
      end

      STATE_CONTACT_B_READ: begin
        if (index_b != count_b) begin
          state <= STATE_CONTACT_B;
        end else begin
          index_a <= index_a + 1'b1;
          state <= STATE_CONTACT_NEXT;
        end
      end

      STATE_CONTACT_B: begin
        run_b <= edge_read_data;
        node_address <= {seam, run_a.node};
        state <= STATE_CONTACT_CHECK;
      end

      STATE_CONTACT_CHECK: begin
        index_b <= index_b + 1'b1;
        if (touching) begin
          find_x <= node_word;
          node_address <= {2'(seam + 1'b1), run_b.node};
          state <= STATE_CONTACT_NODE;
        end else begin
          state <= STATE_CONTACT_B_READ;
        end
      end

      STATE_CONTACT_NODE: begin
        start_b <= node_word;
        state <= STATE_JOIN_FIND_A;
        return_state <= STATE_CONTACT_B_READ;
      end

      // Labeler unions: join the blobs, the absorbed fragment retires
      STATE_DEFER_SETTLE: state <= state_t'(defer_closing ? STATE_CLOSE_NEXT : STATE_UNION_NEXT);

      STATE_UNION_NEXT: begin
        if (defer_index != defer_limit) begin
          state <= STATE_UNION_LABELS;
        end else begin
          if (defer_head != 2'd3) begin
            defer_head <= defer_head + 1'b1;
          end else begin
            defer_head <= '0;
            defer_closing <= 1'b1;
          end
          defer_index <= '0;
          state <= STATE_DEFER_SETTLE;
        end
      end

      STATE_UNION_LABELS: begin
        other_label <= defer_read_data[LABEL_BITS-1:0];
        current.label <= defer_read_data[2*LABEL_BITS-1:LABEL_BITS];
        current_head <= defer_head;
        lookup <= LOOKUP_ABSORBED;
        state <= STATE_MAP_WAIT;
      end

      STATE_UNION_DONE: begin
        defer_index <= defer_index + 1'b1;
        state <= STATE_UNION_NEXT;
      end

      // Closes: a blob with no open fragment left is emitted
      STATE_CLOSE_NEXT: begin
        if (defer_index != defer_limit) begin
          state <= STATE_CLOSE_LABEL;
        end else if (defer_head != 2'd3) begin
          defer_head <= defer_head + 1'b1;
          defer_index <= '0;
          state <= STATE_DEFER_SETTLE;
        end else begin
          scan_index <= '0;
          node_address <= '0;
          b_valid <= 1'b0;
          c_valid <= 1'b0;
          state <= STATE_SCAN;
        end
      end

      STATE_CLOSE_LABEL: begin
        current.label <= defer_read_data[2*LABEL_BITS-1:LABEL_BITS];
        current_head <= defer_head;
        lookup <= LOOKUP_CLOSE;
        state <= STATE_MAP_WAIT;
      end

      STATE_CLOSE_FIND: begin
        find_step <= !find_step;
        if (!find_step) begin
          link_root <= link_word.parent == find_x;
          link_held <= link_word;
        end else if (!link_root) begin
          find_x <= link_held.parent;
        end else begin
          work_blob <= find_x;
          if (link_held.count == 9'd1 || close_mark) begin
            state <= STATE_CLOSE_READ;
          end else begin
            defer_index <= defer_index + 1'b1;
            state <= STATE_CLOSE_NEXT;
          end
        end
      end

      STATE_CLOSE_READ: state <= STATE_CLOSE_EMIT_WAIT;

      STATE_CLOSE_EMIT_WAIT: begin
        held_sums <= sums_read_data;
        state <= STATE_CLOSE_EMIT;
      end

      STATE_CLOSE_EMIT: begin
        defer_index <= defer_index + 1'b1;
        state <= STATE_CLOSE_NEXT;
      end

      // Flatten the nodes, retire fragments, free absorbed blobs and cut old ones, one number
      // a clock. A node off its root or a blob due for a cut leaves the pipeline, which then
      // restarts behind it.
      STATE_SCAN: begin
        b_valid <= !scan_index[8];
        b_id <= node_address;
        b_node <= node_flags_word.valid;
        b_retire <= node_flags_word.retire;
        b_dead <= state_word.dead;
        b_due <= state_word.filled && state_word.first == cut_first;
        find_x <= node_word;
        if (!scan_index[8]) begin
          scan_index <= scan_index + 1'b1;
          node_address <= node_address + 1'b1;
        end

        c_valid <= b_valid;
        c_id <= b_id;
        c_node <= b_node;
        c_retire <= b_retire;
        c_dead <= b_dead;
        c_due <= b_due;
        c_root <= link_word.parent == find_x;
        scan_parent <= link_word.parent;

        if (c_slow) begin
          b_valid <= 1'b0;
          c_valid <= 1'b0;
          scan_id <= c_id;
          work_blob <= c_id;
          scan_due <= c_cut;
          scan_index <= {1'b0, c_id} + 1'b1;
          node_address <= c_id + 1'b1;
          if (c_follow) begin
            find_x <= scan_parent;
            find_step <= 1'b0;
            state <= STATE_SCAN_FOLLOW;
          end else begin
            state <= STATE_CUT_READ;
          end
        end else if (scan_index[8] && !b_valid && !c_valid) begin
          state <= STATE_LINE_END;
        end
      end

      STATE_SCAN_FOLLOW: begin
        find_step <= !find_step;
        if (!find_step) begin
          link_root <= link_word.parent == find_x;
          link_held <= link_word;
        end else if (!link_root) begin
          find_x <= link_held.parent;
        end else begin
          state <= state_t'(scan_due ? STATE_CUT_READ : STATE_SCAN);
        end
      end

      STATE_CUT_READ: state <= STATE_CUT_HOLD;

      STATE_CUT_HOLD: begin
        held_sums <= sums_read_data;
        state <= STATE_CUT_EMIT;
      end

      STATE_CUT_EMIT: state <= STATE_SCAN;

      STATE_LINE_END: begin
        line_done <= '0;
        bank <= !bank;
        edge_count[!bank] <= '0;
        defer_count <= '0;
        finished_lines <= finished_lines + 1'b1;
        finished_line <= line;
        finished_valid <= 1'b1;
        state <= STATE_PICK;
      end

      // Join the blobs of two nodes, by rank, finding one root after the other
      STATE_JOIN_FIND_A: begin
        find_step <= !find_step;
        if (!find_step) begin
          link_root <= link_word.parent == find_x;
          link_held <= link_word;
        end else if (!link_root) begin
          find_x <= link_held.parent;
        end else begin
          join_a <= find_x;
          rank_a <= link_held.rank;
          open_a <= link_held.count;
          find_x <= start_b;
          state <= STATE_JOIN_FIND_B;
        end
      end

      STATE_JOIN_FIND_B: begin
        find_step <= !find_step;
        if (!find_step) begin
          link_root <= link_word.parent == find_x;
          link_held <= link_word;
        end else if (!link_root) begin
          find_x <= link_held.parent;
        end else begin
          rank_b <= link_held.rank;
          open_b <= link_held.count;
          if (find_x == join_a) begin
            join_root <= join_a;
            root_word <= link_held;
            state <= return_state;
          end else begin
            state <= STATE_JOIN_RANK;
          end
        end
      end

      STATE_JOIN_RANK: begin
        logic [NODE_BITS-1:0] root, child;
        logic [2:0] top_rank, low_rank;
        logic [8:0] top_count, low_count;
        if (rank_a < rank_b) begin
          root = find_x;
          child = join_a;
          top_rank = rank_b;
          top_count = open_b;
          low_rank = rank_a;
          low_count = open_a;
        end else begin
          root = join_a;
          child = find_x;
          top_rank = rank_a;
          top_count = open_a;
          low_rank = rank_b;
          low_count = open_b;
        end
        join_root <= root;
        join_child <= child;
        root_word <= {root, 3'(top_rank + 3'(rank_a == rank_b)), 9'(top_count + low_count)};
        child_word <= {root, low_rank, low_count};
        state <= STATE_JOIN_LINK;
      end

      STATE_JOIN_LINK: begin
        state <= STATE_JOIN_READ_CHILD;
      end

      STATE_JOIN_READ_CHILD: begin
        // The event's own sums are no longer needed here, so the child's take their place
        current.sums <= sums_read_data;
        current.line_low <= line[11:0];
        state <= STATE_JOIN_READ_ROOT;
      end

      STATE_JOIN_READ_ROOT: begin
        held_sums <= sums_read_data;
        state <= STATE_JOIN_SUM;
      end

      STATE_JOIN_SUM: begin
        joined <= join_sums(held_sums, current.sums, current.line_low);
        state <= STATE_JOIN_WRITE;
      end

      STATE_JOIN_WRITE: begin
        state <= return_state;
      end

      default: state <= STATE_PICK;
    endcase

    if (reset[0]) begin
      state <= STATE_CLEAR;
      node_address <= '0;
      return_state <= STATE_PICK;
      lookup <= LOOKUP_EDGE;
      line_done <= '0;
      line <= '0;
      bank <= 1'b0;
      node_fresh <= '0;
      fresh_blob <= '0;
      defer_count <= '0;
      defer_closing <= 1'b0;
      find_step <= 1'b0;
      finished_lines <= '0;
      finished_valid <= 1'b0;
    end
    if (reset[1]) edge_count <= '0;
  end

endmodule
