// Overlap correlators of the three seams

module correlators
  import fg_pkg::*;
(
  input  logic clock,

  // Pixel reset branch of each seam's region
  input  logic [SEAMS-1:0] branch,

  input  pixel_word_t history [HEADS],

  input  logic [1:0] seam_mode [SEAMS],
  input  logic [12:0] window_lines [SEAMS],
  input  logic [31:0] min_energy [SEAMS],
  input  logic [4:0] margin_shift [SEAMS],
  input  logic [4:0] gain_tolerance_shift [SEAMS],
  input  logic [1:0] reference_head,

  output logic [SEAMS-1:0] target_write,
  output logic signed [5:0] target_value [SEAMS],
  output logic [HEADS-1:0] gain_step_up,
  output logic [HEADS-1:0] gain_step_down,
  output logic [8:0] last_peak [SEAMS],
  output logic [SEAMS-1:0] window_accepted,
  output logic [SEAMS-1:0] window_held
);

  logic [1:0] step_up [SEAMS];
  logic [1:0] step_down [SEAMS];

  for (genvar c = 0; c < SEAMS; c++) begin : g_seam
    logic [2:0] leaf_reset;

    for (genvar index = 0; index < 3; index++) begin : g_leaf
      reset_copy leaf (.clock, .parent(branch[c]), .copy(leaf_reset[index]));
    end

    overlap_correlator #(.SEAM(c)) correlator (
      .clock,
      .reset(leaf_reset),
      .left(history[c]),
      .right(history[c + 1]),
      .seam_mode(seam_mode[c]),
      .window_lines(window_lines[c]),
      .min_energy(min_energy[c]),
      .margin_shift(margin_shift[c]),
      .gain_tolerance_shift(gain_tolerance_shift[c]),
      .reference_head,
      .target_write(target_write[c]),
      .target_value(target_value[c]),
      .step_up(step_up[c]),
      .step_down(step_down[c]),
      .last_peak(last_peak[c]),
      .window_accepted(window_accepted[c]),
      .window_held(window_held[c])
    );
  end

  // Merge the step requests, a head is stepped from one seam at most
  always_comb begin
    gain_step_up = '0;
    gain_step_down = '0;
    for (int c = 0; c < SEAMS; c++) begin
      gain_step_up[c] = gain_step_up[c] | step_up[c][0];
      gain_step_up[c + 1] = gain_step_up[c + 1] | step_up[c][1];
      gain_step_down[c] = gain_step_down[c] | step_down[c][0];
      gain_step_down[c + 1] = gain_step_down[c + 1] | step_down[c][1];
    end
  end

endmodule
