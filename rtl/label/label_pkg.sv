// Label domain types

package label_pkg;

  import fg_pkg::*;

  localparam int ACCUMULATORS = 1024;
  localparam int ACCUMULATOR_BITS = 10;
  localparam int EDGE_KEEP = 32;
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
    logic cut_mark;
    logic pol;
  } accumulator_t;

  // Label table word: a root holds its accumulator index, any other label its parent
  typedef struct packed {
    logic root;
    logic seam;
    logic refused;
    logic [LABEL_BITS-1:0] link;
  } label_entry_t;

  function automatic label_entry_t root_entry(input logic seam, input logic refused,
                                              input logic [ACCUMULATOR_BITS-1:0] index);
    label_entry_t entry;
    entry.root = 1'b1;
    entry.seam = seam;
    entry.refused = refused;
    entry.link = {1'b0, index};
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

  // Matcher to resolver token, naming the slot of its run word
  typedef struct packed {
    logic touch;
    logic finish;
    logic line_end;
    logic [LABEL_BITS-1:0] label;
    logic [3:0] slot;
  } token_t;

  // Accumulator operation passed from the resolver to the combine stage
  typedef struct packed {
    logic load;
    logic merge;
    logic create;
    logic finish;
    logic keep_touched;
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

  // Event held by the merger while it is handled
  typedef struct packed {
    event_type_t kind;
    logic [LABEL_BITS-1:0] label;
    logic [LABEL_BITS-1:0] other;
    logic side;
    logic pol;
    logic [COLUMN_BITS-1:0] start;
    logic [COLUMN_BITS-1:0] finish;
    fragment_sums_t sums;
  } held_event_t;

  function automatic fragment_sums_t empty_sums();
    fragment_sums_t sums;
    sums = '0;
    sums.x_min = '1;
    return sums;
  endfunction

  // Union of two sets of sums
  function automatic fragment_sums_t join_sums(input fragment_sums_t a, input fragment_sums_t b);
    fragment_sums_t sums;
    sums.area = a.area + b.area;
    sums.x_min = (a.x_min < b.x_min) ? a.x_min : b.x_min;
    sums.x_max = (a.x_max > b.x_max) ? a.x_max : b.x_max;
    if (a.area == 0) sums.first_line = b.first_line;
    else if (b.area == 0) sums.first_line = a.first_line;
    else sums.first_line = (a.first_line < b.first_line) ? a.first_line : b.first_line;
    sums.last_line = (a.last_line > b.last_line) ? a.last_line : b.last_line;
    sums.isum = a.isum + b.isum;
    sums.csum = a.csum + b.csum;
    sums.pol = a.pol | b.pol;
    sums.heads = a.heads | b.heads;
    sums.clipped = a.clipped | b.clipped;
    sums.run_overflow = a.run_overflow | b.run_overflow;
    sums.merge_overflow = a.merge_overflow | b.merge_overflow;
    return sums;
  endfunction

  function automatic blob_record_t make_record(input fragment_sums_t sums);
    blob_record_t record;
    record = '0;
    record.kind = RECORD_KIND;
    record.version = RECORD_VERSION;
    record.heads = sums.heads;
    record.polarity = sums.pol;
    record.clipped = sums.clipped;
    record.run_overflow = sums.run_overflow;
    record.merge_overflow = sums.merge_overflow;
    record.first_line = sums.first_line;
    record.line_count = 13'(sums.last_line - sums.first_line) + 13'd1;
    record.x_min = sums.x_min;
    record.x_max = sums.x_max;
    record.area = sums.area;
    record.intensity_sum = sums.isum;
    record.contrast_sum = sums.csum;
    return record;
  endfunction

endpackage
