// Pixel domain

module pixel_domain
  import fg_pkg::*;
(
  input  logic clock,

  // Reset branches by floorplan region, and the leaves that other units'
  // ports take: each head's FIFO ends, the line number source and the
  // register bridge's destination side. The middle region's branch serves
  // only the correlator there.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] branch,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [HEADS-1:0] head_reset,
  output logic line_reset,
  output logic registers_reset,

  // Link FIFO read side
  input  logic [28:0] link_data [HEADS],
  input  logic [HEADS-1:0] link_valid,
  output logic [HEADS-1:0] link_read,
  input  logic [HEADS-1:0] link_locked_async,

  // Run FIFO write side
  output logic [HEADS-1:0] run_write,
  output logic [77:0] run_data [HEADS],
  input  logic [HEADS-1:0] run_full,
  input  logic label_reset,

  // Corrected pixels for the stitcher and the correlators
  output pixel_word_t history [HEADS],
  output logic [13:0] history_x_start [HEADS],
  output logic [13:0] history_seam_left [HEADS],
  output logic [13:0] history_seam_right [HEADS],

  // Seam state of the current line
  output logic signed [5:0] offset_applied [SEAMS],
  output logic [17:0] seam_gain [HEADS],

  // Correlator settings and results
  output logic [1:0] seam_mode [SEAMS],
  output logic [12:0] window_lines [SEAMS],
  output logic [31:0] min_energy [SEAMS],
  output logic [4:0] margin_shift [SEAMS],
  output logic [4:0] gain_tolerance_shift [SEAMS],
  output logic [1:0] reference_head,
  input  logic [SEAMS-1:0] target_write,
  input  logic signed [5:0] target_value [SEAMS],
  input  logic [HEADS-1:0] gain_step_up,
  input  logic [HEADS-1:0] gain_step_down,
  input  logic [8:0] last_peak [SEAMS],
  input  logic [SEAMS-1:0] window_accepted,
  input  logic [SEAMS-1:0] window_held,

  output logic [31:0] line_now,
  output logic line_start,

  // Encoder and trigger pins
  input  logic encoder_a,
  input  logic encoder_b,
  input  logic encoder_z,
  input  logic trigger_in,
  output logic [HEADS-1:0] trigger_serial,
  output logic [1:0] strobe,

  // Register bus
  input  register_request_t request,
  output register_response_t response
);

  // Settings from the register block
  logic [11:0] dark_threshold [HEADS], bright_threshold [HEADS];
  logic [3:0] rate_normal [HEADS], rate_defect [HEADS];
  logic [HEADS-1:0] reload, coef_write, gain_write;
  logic [11:0] coef_pixel;
  logic [35:6] coef_data;
  logic [17:0] gain_value, gain_setting [HEADS], gain_step [SEAMS];
  logic [SEAMS-1:0] target_host_write;
  logic [5:0] target_host_value;
  logic signed [5:0] offset_target [SEAMS];
  logic [15:0] line_deadline, trigger_divider, filter_length, strobe_width;
  logic [1:0] trigger_source;
  logic trigger_enable;
  logic [23:0] trigger_min_period, internal_period;

  // Status into the register block
  logic [HEADS-1:0] missed, overflow_line;
  logic [7:0] head_status [HEADS];
  logic [31:0] encoder_position;
  logic trigger_sent, trigger_suppressed;

  // Make the leaves of the units that the floorplan leaves to the placer
  logic aligner_reset, seams_reset, trigger_reset;
  logic [4:0] register_leaf;

  reset_copy aligner_leaf (.clock, .parent(branch[REGION_FREE]), .copy(aligner_reset));
  reset_copy seams_leaf (.clock, .parent(branch[REGION_FREE]), .copy(seams_reset));
  reset_copy trigger_leaf (.clock, .parent(branch[REGION_FREE]), .copy(trigger_reset));

  for (genvar index = 0; index < 5; index++) begin : g_register_leaf
    reset_copy leaf (.clock, .parent(branch[REGION_FREE]), .copy(register_leaf[index]));
  end

  assign line_reset = aligner_reset;
  assign registers_reset = register_leaf[4];

  // Synchronise the lock flags
  logic [HEADS-1:0] link_locked;

  sync_bits #(.WIDTH(HEADS)) lock_sync (
    .clock,
    .reset(aligner_reset),
    .in(link_locked_async),
    .out(link_locked)
  );

  // Align the heads
  pixel_word_t raw [HEADS];

  line_aligner aligner (
    .clock,
    .reset(aligner_reset),
    .link_data,
    .link_valid,
    .link_read,
    .link_locked,
    .line_deadline,
    .reload,
    .pixels(raw),
    .line_start,
    .line_now,
    .missed,
    .head_status
  );

  // Seam offsets and gains
  logic [13:0] x_start [HEADS], seam_left [HEADS], seam_right [HEADS];
  logic [11:0] owned_first [HEADS], owned_last [HEADS];

  seam_control seams (
    .clock,
    .reset(seams_reset),
    .line_start,
    .reference_head,
    .gain_step,
    .gain_write,
    .gain_value,
    .target_host_write,
    .target_host_value,
    .target_write,
    .target_value,
    .gain_step_up,
    .gain_step_down,
    .offset_target,
    .offset_applied,
    .gain_setting,
    .seam_gain,
    .x_start,
    .seam_left,
    .seam_right,
    .owned_first,
    .owned_last
  );

  // Correct and detect per head
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    pixel_word_t corrected;

    // Serve the head's pipeline and both its FIFO ends from one leaf in its
    // own region
    localparam int REGION = h < HEADS / 2 ? REGION_LEFT : REGION_RIGHT;

    reset_copy leaf (.clock, .parent(branch[REGION]), .copy(head_reset[h]));

    flat_field flat (
      .clock,
      .reset(head_reset[h]),
      .raw(raw[h]),
      .seam_gain(seam_gain[h]),
      .coef_write(coef_write[h]),
      .coef_index(coef_pixel),
      .coef_data,
      .corrected
    );

    assign history[h] = corrected;

    // Hold the line's place beside the corrected stream
    always_ff @(posedge clock) begin
      if (corrected.valid && corrected.start) begin
        history_x_start[h] <= x_start[h];
        history_seam_left[h] <= seam_left[h];
        history_seam_right[h] <= seam_right[h];
      end
    end

    defect_detector detector (
      .clock,
      .reset(head_reset[h]),
      .pixels(corrected),
      .dark_threshold(dark_threshold[h]),
      .bright_threshold(bright_threshold[h]),
      .rate_normal(rate_normal[h]),
      .rate_defect(rate_defect[h]),
      .x_start(x_start[h]),
      .seam_left(seam_left[h]),
      .seam_right(seam_right[h]),
      .owned_first(owned_first[h]),
      .owned_last(owned_last[h]),
      .run_write(run_write[h]),
      .run_data(run_data[h]),
      .run_full(run_full[h]),
      .label_reset,
      .overflow_line(overflow_line[h])
    );
  end

  // Encoder and trigger
  encoder_trigger trigger (
    .clock,
    .reset(trigger_reset),
    .encoder_a,
    .encoder_b,
    .encoder_z,
    .trigger_in,
    .trigger_source,
    .trigger_enable,
    .trigger_divider,
    .trigger_min_period,
    .internal_period,
    .filter_length,
    .strobe_width,
    .encoder_position,
    .trigger_sent,
    .trigger_suppressed,
    .trigger_serial,
    .strobe
  );

  // Registers
  pixel_registers registers (
    .clock,
    .reset(register_leaf),
    .request,
    .response,
    .dark_threshold,
    .bright_threshold,
    .rate_normal,
    .rate_defect,
    .reload,
    .coef_write,
    .coef_pixel,
    .coef_data,
    .gain_write,
    .gain_value,
    .gain_setting,
    .missed,
    .overflow_line,
    .head_status,
    .seam_mode,
    .window_lines,
    .min_energy,
    .margin_shift,
    .gain_step,
    .gain_tolerance_shift,
    .target_host_write,
    .target_host_value,
    .offset_target,
    .offset_applied,
    .last_peak,
    .window_accepted,
    .window_held,
    .reference_head,
    .line_deadline,
    .trigger_source,
    .trigger_enable,
    .trigger_divider,
    .trigger_min_period,
    .internal_period,
    .filter_length,
    .strobe_width,
    .encoder_position,
    .trigger_sent,
    .trigger_suppressed
  );

endmodule
