// Clock domain crossings between the units

module crossings
  import fg_pkg::*;
(
  input  logic pixel_clock,
  input  logic label_clock,
  input  logic memory_clock,

  // Leaves of the units behind each end
  input  logic [HEADS-1:0] run_write_reset,
  input  logic [HEADS-1:0] run_read_reset,
  input  logic record_write_reset,
  input  logic record_read_reset,
  input  logic line_reset,

  // Run FIFOs, pixel to label
  input  logic [HEADS-1:0] run_write,
  input  logic [77:0] run_write_data [HEADS],
  output logic [HEADS-1:0] run_full,
  output logic label_reset_seen,
  input  logic [HEADS-1:0] run_read,
  output logic [HEADS-1:0][77:0] run_read_data,
  output logic [HEADS-1:0] run_valid,

  // Record FIFO, label to memory
  input  logic record_write,
  input  record_entry_t record_write_data,
  output logic record_full,
  output logic record_none_free,
  input  logic record_read,
  output record_entry_t record_read_data,
  output logic record_valid,

  // Line number, pixel to memory, the output in the memory clock
  input  logic [31:0] line_now,
  output logic [31:0] line_now_gray
);

  // The FIFO levels are not used across these crossings
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar head = 0; head < HEADS; head++) begin : g_run
    async_fifo #(.WIDTH(78), .DEPTH(RUN_FIFO_DEPTH)) run_fifo (
      .write_clock(pixel_clock),
      .write_reset(run_write_reset[head]),
      .write_enable(run_write[head]),
      .write_data(run_write_data[head]),
      .write_full(run_full[head]),
      .write_level(),
      .read_clock(label_clock),
      .read_reset(run_read_reset[head]),
      .read_enable(run_read[head]),
      .read_data(run_read_data[head]),
      .read_valid(run_valid[head]),
      .read_level()
    );
  end

  // Show the label domain's reset to the four run encoders through one
  // synchronizer, so that they all drop the same lines. The merger's leaf
  // stands for the domain, because every label leaf rises and falls with it.
  sync_bits #(.WIDTH(1)) label_reset_sync (
    .clock(pixel_clock), .reset(1'b0), .in(record_write_reset), .out(label_reset_seen));

  // Store a record without its reserved fields and blob number, which are
  // zero here because the host numbers the records. That keeps the FIFO at
  // 229 bits, one EBR fewer than the full entry. A line end has no sums, and
  // its drop count travels in the contrast sum's place.
  localparam int RECORD_STORED = 229;

  logic [RECORD_STORED-1:0] record_stored_in, record_stored_out;
  logic [37:0] contrast_or_drops;

  always_comb begin
    contrast_or_drops = record_write_data.line_end ? {6'd0, record_write_data.record.blob}
                                                   : record_write_data.record.contrast_sum;
    record_stored_in = {
      record_write_data.line_end, record_write_data.line,
      contrast_or_drops, record_write_data.record.intensity_sum,
      record_write_data.record.area, record_write_data.record.x_max,
      record_write_data.record.x_min, record_write_data.record.line_count,
      record_write_data.record.first_line, record_write_data.record.reset_cut,
      record_write_data.record.merge_overflow,
      record_write_data.record.run_overflow, record_write_data.record.clipped,
      record_write_data.record.polarity, record_write_data.record.heads,
      record_write_data.record.version, record_write_data.record.kind};

    record_read_data = '0;
    {record_read_data.line_end, record_read_data.line,
     record_read_data.record.contrast_sum, record_read_data.record.intensity_sum,
     record_read_data.record.area, record_read_data.record.x_max,
     record_read_data.record.x_min, record_read_data.record.line_count,
     record_read_data.record.first_line, record_read_data.record.reset_cut,
     record_read_data.record.merge_overflow,
     record_read_data.record.run_overflow, record_read_data.record.clipped,
     record_read_data.record.polarity, record_read_data.record.heads,
     record_read_data.record.version, record_read_data.record.kind} = record_stored_out;
    if (record_read_data.line_end) begin
      record_read_data.record.blob = record_read_data.record.contrast_sum[31:0];
      record_read_data.record.contrast_sum = '0;
    end
  end

  // Tell the merger when fewer than two entries are free, where it stops
  // writing records, and when none is, where it skips a line end
  logic [9:0] record_fifo_level;
  assign record_full = record_none_free || record_fifo_level >= 10'd511;

  async_fifo #(.WIDTH(RECORD_STORED), .DEPTH(512)) record_fifo (
    .write_clock(label_clock),
    .write_reset(record_write_reset),
    .write_enable(record_write),
    .write_data(record_stored_in),
    .write_full(record_none_free),
    .write_level(record_fifo_level),
    .read_clock(memory_clock),
    .read_reset(record_read_reset),
    .read_enable(record_read),
    .read_data(record_stored_out),
    .read_valid(record_valid),
    .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Carry the line number to the memory domain by handshake. It jumps after
  // a pixel reset or a run of missed lines, so a Gray pointer is not enough.
  // The copy stays in Gray code because the host decodes it.
  logic [31:0] line_gray;
  assign line_gray = line_now ^ (line_now >> 1);

  sync_value #(.WIDTH(32)) line_transfer (
    .source_clock(pixel_clock),
    .source_reset(line_reset),
    .value(line_gray),
    .destination_clock(memory_clock),
    .copy(line_now_gray)
  );

endmodule
