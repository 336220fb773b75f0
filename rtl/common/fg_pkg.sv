// Frame grabber common types

// Not every unit uses every constant of the package
/* verilator lint_off UNUSEDPARAM */
package fg_pkg;

  // Frame geometry
  localparam int HEADS = 4;

  // Floorplan regions, indexing the reset branches
  localparam int REGION_LEFT = 0;
  localparam int REGION_RIGHT = 1;
  localparam int REGION_MIDDLE = 2;
  localparam int REGION_FREE = 3;
  localparam int SEAMS = 3;
  localparam int HEAD_PIXELS = 4096;
  localparam int HEAD_WORDS = 2048;
  localparam int HEAD_PITCH = 3840;
  localparam int OVERLAP = 256;
  localparam int OWN_MARGIN = 128;
  localparam int OFFSET_LIMIT = 16;
  localparam int FRAME_MAX = 15664;
  localparam int COLUMN_BITS = 14;
  localparam int PIXEL_BITS = 12;

  // Link word
  localparam logic [27:0] TRAINING_WORD = 28'h35A3C96;
  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;
  localparam int BIT_VALID = 27;
  localparam int BIT_HEADER = 26;
  localparam int BIT_TRAINING = 25;
  localparam int BIT_PARITY = 24;

  // Run encoder and labeler limits
  localparam int RUNS_PER_LINE = 512;
  localparam int RUN_FIFO_DEPTH = 1024;
  localparam int LABELS = 2048;
  localparam int LABEL_BITS = 11;
  localparam int SEAM_SLOTS = 64;
  localparam int BLOB_LINES = 4096;
  localparam int SLOT_REUSE_LINES = 3;

  // Pixel stream word
  typedef struct packed {
    logic valid;
    logic start;
    logic finish;
    logic blank;
    logic first;
    logic [31:0] line;
    logic [PIXEL_BITS-1:0] pixel_odd;
    logic [PIXEL_BITS-1:0] pixel_even;
  } pixel_word_t;

  // Run FIFO entry
  typedef struct packed {
    logic kind;
    logic pol;
    logic [COLUMN_BITS-1:0] start;
    logic [COLUMN_BITS-1:0] finish;
    logic [23:0] isum;
    logic [23:0] csum;
  } run_entry_t;

  typedef struct packed {
    logic kind;
    logic spare;
    logic [31:0] line;
    logic blank;
    logic overflow;
    logic [COLUMN_BITS-1:0] seam_left;
    logic [COLUMN_BITS-1:0] seam_right;
    logic [13:0] zero;
  } line_end_entry_t;

  // Fragment event kinds
  typedef enum logic [2:0] {
    EVENT_NONE = 3'd0,
    EVENT_NEW_SEAM = 3'd1,
    EVENT_EDGE_RUN = 3'd2,
    EVENT_UNION = 3'd3,
    EVENT_FLUSH = 3'd4,
    EVENT_CLOSE = 3'd5,
    EVENT_RECORD = 3'd6,
    EVENT_LINE_END = 3'd7
  } event_type_t;

  // Labeler to merger event. The kinds share fields: an edge run has its columns in x_min and
  // x_max, and a union has its surviving label in the low bits of line.
  typedef struct packed {
    logic reset_cut;
    event_type_t kind;
    logic [LABEL_BITS-1:0] label;
    logic [31:0] line;
    logic [23:0] area;
    logic [COLUMN_BITS-1:0] x_min;
    logic [COLUMN_BITS-1:0] x_max;
    logic [11:0] age;
    logic [35:0] isum;
    logic [35:0] csum;
    logic pol;
    logic side;
    logic clipped;
    logic run_overflow;
    logic merge_overflow;
  } fragment_event_t;

  // Blob record, 256 bits, sent byte 0 first
  typedef struct packed {
    logic [3:0] reserved_252;
    logic [37:0] contrast_sum;
    logic [37:0] intensity_sum;
    logic [5:0] reserved_170;
    logic [25:0] area;
    logic [1:0] reserved_142;
    logic [13:0] x_max;
    logic [1:0] reserved_126;
    logic [13:0] x_min;
    logic [2:0] reserved_109;
    logic [12:0] line_count;
    logic [31:0] first_line;
    logic [31:0] blob;
    logic [10:0] reserved_21;
    logic reset_cut;
    logic merge_overflow;
    logic run_overflow;
    logic clipped;
    logic polarity;
    logic [3:0] heads;
    logic [3:0] version;
    logic [7:0] kind;
  } blob_record_t;

  localparam logic [7:0] RECORD_KIND = 8'h01;
  localparam logic [3:0] RECORD_VERSION = 4'd1;

  // Record FIFO entry, label to memory
  typedef struct packed {
    logic line_end;
    logic [31:0] line;
    blob_record_t record;
  } record_entry_t;

  // Register bus, memory domain master to each domain bridge
  typedef struct packed {
    logic valid;
    logic write;
    logic [31:0] address;
    logic [31:0] data;
  } register_request_t;

  typedef struct packed {
    logic valid;
    logic [1:0] status;
    logic [31:0] data;
  } register_response_t;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd3;

  // Register map bases
  localparam logic [31:0] BASE_GLOBAL = 32'h0000_0000;
  localparam logic [31:0] BASE_HEAD = 32'h0001_0000;
  localparam logic [31:0] BASE_SEAM = 32'h0002_0000;
  localparam logic [31:0] BASE_PIXEL = 32'h0002_1000;
  localparam logic [31:0] BASE_MEMORY = 32'h0003_0000;

endpackage
/* verilator lint_on UNUSEDPARAM */
