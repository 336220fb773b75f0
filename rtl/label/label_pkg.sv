// Label domain types

package label_pkg;

  import fg_pkg::*;

  localparam int ACCUMULATORS = 512;
  localparam int ACCUMULATOR_BITS = 9;
  localparam int SLOT_BITS = 10;
  // A seam moves by at most three columns a line, so at most seven runs of a line lie in either
  // seam-edge zone, and one LUT RAM of 16 words keeps them.
  localparam int EDGE_KEEP = 16;
  localparam int EDGE_BITS = $clog2(EDGE_KEEP);
  localparam int FLUSH_SLOTS = 64;
  localparam int NODES_PER_HEAD = 64;
  localparam int NODES = HEADS * NODES_PER_HEAD;
  localparam int NODE_BITS = 8;
  localparam int EDGE_LIST = 32;

  // Fragment accumulator, first line kept modulo 4,096 of the labeler's line index
  typedef struct packed {
    logic [23:0] area;
    logic [COLUMN_BITS-1:0] x_min;
    logic [COLUMN_BITS-1:0] x_max;
    logic [11:0] first;
    logic [35:0] isum;
    logic [35:0] csum;
    logic run_overflow;
    logic seen;
    logic pol;
  } accumulator_t;

  // Label table word. A root of one line holds its run slot with the top link bit set, any other
  // root its accumulator index, and every other label its parent.
  typedef struct packed {
    logic root;
    logic seam;
    logic refused;
    logic [LABEL_BITS-1:0] link;
  } label_entry_t;

  function automatic logic [LABEL_BITS-1:0] index_link(input logic [ACCUMULATOR_BITS-1:0] index);
    return LABEL_BITS'(index);
  endfunction

  function automatic logic [LABEL_BITS-1:0] slot_link(input logic [SLOT_BITS-1:0] slot);
    return {1'b1, slot};
  endfunction

  function automatic label_entry_t root_entry(input logic seam, input logic refused,
                                              input logic [LABEL_BITS-1:0] link);
    label_entry_t entry;
    entry.root = 1'b1;
    entry.seam = seam;
    entry.refused = refused;
    entry.link = link;
    return entry;
  endfunction

  function automatic label_entry_t child_entry(input logic [LABEL_BITS-1:0] parent);
    label_entry_t entry;
    entry.root = 1'b0;
    entry.seam = 1'b0;
    entry.refused = 1'b0;
    entry.link = parent;
    return entry;
  endfunction

  // Empty sums have x_min all ones. Stitched columns end at 15,663, so x_min bits 13:9 decide
  // whether sums are empty in place of a compare of the whole area.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic is_empty(input logic [COLUMN_BITS-1:0] x_min);
    return &x_min[COLUMN_BITS-1:9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Run of the line before, columns counted from the head's lowest owned column
  typedef struct packed {
    logic [11:0] start;
    logic [11:0] finish;
    logic [LABEL_BITS-1:0] label;
  } stored_run_t;

  // Lowest stitched column a head can own, with every offset at -16
  function automatic logic [COLUMN_BITS-1:0] column_base(input int head);
    return head == 0 ? '0 : COLUMN_BITS'(3840 * head + 128 - 16 * head);
  endfunction

  // Matcher to resolver token, naming the slot of its run word and the columns of the touched
  // run of the line before
  typedef struct packed {
    logic touch;
    logic finish;
    logic line_end;
    logic [LABEL_BITS-1:0] label;
    logic [3:0] slot;
    logic [11:0] touched_start;
    logic [11:0] touched_finish;
  } token_t;

  // Polarity and sums of a stored run, kept by run slot
  typedef struct packed {
    logic pol;
    logic [23:0] isum;
    logic [23:0] csum;
  } run_sums_t;

  // Accumulator operation passed from the resolver to the combine stage
  typedef struct packed {
    logic load;
    logic merge;
    logic create;
    logic finish;
    logic add_run;
    logic keep_touched;
    logic one_line;
    logic touched_one_line;
    logic touched_seam;
    logic [11:0] touched_start;
    logic [11:0] touched_finish;
    logic [ACCUMULATOR_BITS-1:0] new_index;
    logic [LABEL_BITS-1:0] label;
    logic seam;
    logic pol;
    logic [COLUMN_BITS-1:0] start;
    logic [COLUMN_BITS-1:0] finish_column;
    logic [23:0] isum;
    logic [23:0] csum;
  } accumulator_op_t;

  // Run of the current line kept for seam classification
  typedef struct packed {
    logic pol;
    logic [COLUMN_BITS-1:0] start;
    logic [COLUMN_BITS-1:0] finish;
    logic [LABEL_BITS-1:0] label;
  } edge_candidate_t;

  // Seam-edge run held by the merger
  typedef struct packed {
    logic pol;
    logic [COLUMN_BITS-1:0] start;
    logic [COLUMN_BITS-1:0] finish;
    logic [5:0] node;
  } edge_run_t;

  // Blob sums kept by the merger, first line modulo 4,096 of the line number. The last line
  // is not kept, because a blob closes on the line after its last FLUSH.
  typedef struct packed {
    logic [25:0] area;
    logic [COLUMN_BITS-1:0] x_min;
    logic [COLUMN_BITS-1:0] x_max;
    logic [11:0] first;
    logic [37:0] isum;
    logic [37:0] csum;
    logic pol;
    logic [3:0] heads;
    logic run_overflow;
    logic merge_overflow;
    logic reset_cut;
  } blob_sums_t;

  // Event held by the merger while it is handled
  typedef struct packed {
    event_type_t kind;
    logic [LABEL_BITS-1:0] label;
    logic [LABEL_BITS-1:0] other;
    logic side;
    logic [11:0] line_low;
    blob_sums_t sums;
  } held_event_t;

  function automatic blob_sums_t empty_sums();
    blob_sums_t sums;
    sums = '0;
    sums.x_min = '1;
    return sums;
  endfunction

  // Sums of an event of the given head. This and make_record read only some fields of their
  // arguments.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic blob_sums_t event_sums(input fragment_event_t event_word, input int head);
    blob_sums_t sums;
    sums.area = 26'(event_word.area);
    sums.x_min = event_word.x_min;
    sums.x_max = event_word.x_max;
    sums.first = event_word.line[11:0] - event_word.age;
    sums.isum = 38'(event_word.isum);
    sums.csum = 38'(event_word.csum);
    sums.pol = event_word.pol;
    sums.heads = 4'(1 << head);
    sums.run_overflow = event_word.run_overflow;
    sums.merge_overflow = event_word.merge_overflow;
    sums.reset_cut = event_word.reset_cut;
    return sums;
  endfunction

  // Union of two sets of sums. Both first lines lie within 4,096 lines before the reference
  // line, so the older one is the one further back from it.
  function automatic blob_sums_t join_sums(input blob_sums_t a, input blob_sums_t b,
                                           input logic [11:0] reference);
    blob_sums_t sums;
    logic [11:0] age_a, age_b;
    age_a = reference - a.first;
    age_b = reference - b.first;
    sums.area = a.area + b.area;
    sums.x_min = (a.x_min < b.x_min) ? a.x_min : b.x_min;
    sums.x_max = (a.x_max > b.x_max) ? a.x_max : b.x_max;
    if (is_empty(a.x_min)) sums.first = b.first;
    else if (is_empty(b.x_min)) sums.first = a.first;
    else sums.first = (age_a >= age_b) ? a.first : b.first;
    sums.isum = a.isum + b.isum;
    sums.csum = a.csum + b.csum;
    sums.pol = a.pol | b.pol;
    sums.heads = a.heads | b.heads;
    sums.run_overflow = a.run_overflow | b.run_overflow;
    sums.merge_overflow = a.merge_overflow | b.merge_overflow;
    sums.reset_cut = a.reset_cut | b.reset_cut;
    return sums;
  endfunction

  // Record of a blob or fragment that closes or is cut on the given line. A closed one ends
  // the line before, and a cut one on the line itself.
  function automatic blob_record_t make_record(input blob_sums_t sums, input logic [31:0] line,
                                               input logic [11:0] age, input logic clipped);
    blob_record_t record;
    record = '0;
    record.kind = RECORD_KIND;
    record.version = RECORD_VERSION;
    record.heads = sums.heads;
    record.polarity = sums.pol;
    record.clipped = clipped;
    record.run_overflow = sums.run_overflow;
    record.merge_overflow = sums.merge_overflow;
    record.reset_cut = sums.reset_cut;
    record.first_line = line - 32'(age);
    record.line_count = 13'(age) + 13'(clipped);
    record.x_min = sums.x_min;
    record.x_max = sums.x_max;
    record.area = sums.area;
    record.intensity_sum = sums.isum;
    record.contrast_sum = sums.csum;
    return record;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
