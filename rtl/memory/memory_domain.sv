// Memory domain

module memory_domain
  import fg_pkg::*;
#(
  // 200 us at 125 MHz. Testbenches set a few hundred clocks.
  parameter int POWER_UP_CLOCKS = 25_000,
  parameter int READ_LATENCY = 4
) (
  // Corrected pixels, pixel domain
  input  logic pixel_clock,
  input  logic pixel_branch,
  input  pixel_word_t history [HEADS],
  input  logic [13:0] history_x_start [HEADS],
  input  logic [13:0] history_seam_left [HEADS],
  input  logic [13:0] history_seam_right [HEADS],

  input  logic clock,

  // Reset branches by floorplan region, and the controller's leaf, which
  // also serves the record FIFO's read end
  input  logic [3:2] branch,
  output logic controller_reset,

  // Records as the record stream takes them
  input  logic record_taken,
  input  record_entry_t record,

  // Memory registers
  input  logic [8:0] thumb_width,
  input  logic [8:0] thumb_height,
  input  logic thumbnails_enable,
  input  logic numbering_stale,
  input  logic numbering_cut,
  output logic [1:0] sdram_status,
  output logic [31:0] history_line,
  output logic [31:0] write_overruns,
  output logic [31:0] thumbnails_dropped,

  // Thumbnail entries to the record stream
  output logic thumbnail_valid,
  output logic [7:0] thumbnail_data,
  output logic thumbnail_last,
  input  logic thumbnail_ready,

  // SDRAM pins
  inout  wire  [63:0] sdram_dq,
  output logic [7:0] sdram_dqm,
  output logic [11:0] sdram_address,
  output logic [1:0] sdram_bank,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic sdram_cke
);

  // Stitch and write the history
  logic write_valid, write_ready, write_urgent;
  logic [11:0] write_row;
  logic [10:0] write_address;
  logic [63:0] write_data;
  logic [7:0] write_mask;
  logic line_done, history_valid;
  logic [31:0] history_first;

  // Make the leaves. The writer and the cutter take theirs at their reset
  // ports only, and their own registers keep every reset.
  logic packer_reset, writer_reset, cutter_reset;

  reset_copy packer_leaf (.clock(pixel_clock), .parent(pixel_branch), .copy(packer_reset));
  reset_copy writer_leaf (.clock, .parent(branch[REGION_FREE]), .copy(writer_reset));
  reset_copy cutter_leaf (.clock, .parent(branch[REGION_FREE]), .copy(cutter_reset));
  reset_copy controller_leaf (.clock, .parent(branch[REGION_MIDDLE]), .copy(controller_reset));

  history_writer writer (
    .pixel_clock,
    .pixel_reset(packer_reset),
    .history,
    .history_x_start,
    .history_seam_left,
    .history_seam_right,
    .clock,
    .reset(writer_reset),
    .write_valid,
    .write_ready,
    .write_row,
    .write_address,
    .write_data,
    .write_mask,
    .write_urgent,
    .line_done,
    .history_line,
    .history_first,
    .history_valid,
    .write_overruns
  );

  // Cut the thumbnails
  logic read_valid, read_ready, read_data_valid;
  logic [11:0] read_row;
  logic [1:0] read_bank;
  logic [8:0] read_column;
  logic [5:0] read_count;
  logic [63:0] read_data;

  thumbnail_cutter cutter (
    .clock,
    .reset(cutter_reset),
    .record_taken,
    .record,
    .thumb_width,
    .thumb_height,
    .thumbnails_enable,
    .numbering_stale,
    .numbering_cut,
    .line_done,
    .history_line,
    .history_first,
    .history_valid,
    .read_valid,
    .read_ready,
    .read_row,
    .read_bank,
    .read_column,
    .read_count,
    .read_data_valid,
    .read_data,
    .thumbnail_valid,
    .thumbnail_data,
    .thumbnail_last,
    .thumbnail_ready,
    .thumbnails_dropped
  );

  // Drive the devices
  logic initialised;

  sdram_controller #(
    .POWER_UP_CLOCKS(POWER_UP_CLOCKS),
    .READ_LATENCY(READ_LATENCY)
  ) controller (
    .clock,
    .reset(controller_reset),
    .write_valid,
    .write_ready,
    .write_row,
    .write_address,
    .write_data,
    .write_mask,
    .write_urgent,
    .read_valid,
    .read_ready,
    .read_row,
    .read_bank,
    .read_column,
    .read_count,
    .read_data_valid,
    .read_data,
    .initialised,
    .sdram_dq,
    .sdram_dqm,
    .sdram_address,
    .sdram_bank,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_cke
  );

  // History writes count as running while a line has completed within the
  // last 2^20 clocks (8.4 ms)
  logic [20:0] quiet;

  always_ff @(posedge clock) begin
    if (cutter_reset || line_done) quiet <= '0;
    else if (!quiet[20]) quiet <= quiet + 1'b1;
  end

  assign sdram_status = {history_valid && !quiet[20], initialised};

endmodule
