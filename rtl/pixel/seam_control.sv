// Seam offsets and gains

module seam_control
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic line_start,
  input  logic [1:0] reference_head,
  input  logic [17:0] gain_step [SEAMS],

  input  logic [HEADS-1:0] gain_write,
  input  logic [17:0] gain_value,
  input  logic [SEAMS-1:0] target_host_write,
  input  logic [5:0] target_host_value,

  input  logic [SEAMS-1:0] target_write,
  input  logic signed [5:0] target_value [SEAMS],
  input  logic [HEADS-1:0] gain_step_up,
  input  logic [HEADS-1:0] gain_step_down,

  output logic signed [5:0] offset_target [SEAMS],
  output logic signed [5:0] offset_applied [SEAMS],
  output logic [17:0] gain_setting [HEADS],
  output logic [17:0] seam_gain [HEADS],
  output logic [13:0] x_start [HEADS],
  output logic [13:0] seam_left [HEADS],
  output logic [13:0] seam_right [HEADS],
  output logic [11:0] owned_first [HEADS],
  output logic [11:0] owned_last [HEADS]
);

  localparam logic [17:0] GAIN_UNITY = 18'h04000;
  localparam logic [17:0] GAIN_LOW = 18'd8192;
  localparam logic [17:0] GAIN_HIGH = 18'd32767;

  // Take the line start one clock late, close to its many loads. This and
  // the write flags below start clear, as configuration leaves them, because
  // they change offsets that only configuration sets.
  /* verilator lint_off PROCASSINIT */
  logic step_now = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    step_now <= line_start && !reset;
  end

  function automatic logic signed [5:0] limit_offset(input logic signed [5:0] value);
    if (value > 6'sd16) return 6'sd16;
    if (value < -6'sd16) return -6'sd16;
    return value;
  endfunction

  // Targets, limited one clock before use, the host write wins a tie
  for (genvar c = 0; c < SEAMS; c++) begin : g_seam
    logic signed [5:0] target_next, applied_next, host_value, correlator_value;
    /* verilator lint_off PROCASSINIT */
    logic below = 1'b0;
    logic above = 1'b0;
    logic host_write = 1'b0;
    logic correlator_write = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clock) begin
      host_write <= target_host_write[c] && !reset;
      host_value <= limit_offset($signed(target_host_value));
      correlator_write <= target_write[c] && !reset;
      correlator_value <= limit_offset(target_value[c]);
    end

    always_comb begin
      target_next = offset_target[c];
      if (host_write) target_next = host_value;
      else if (correlator_write) target_next = correlator_value;

      // Slew one column per line
      applied_next = offset_applied[c];
      if (step_now && below) applied_next = offset_applied[c] + 1'b1;
      else if (step_now && above) applied_next = offset_applied[c] - 1'b1;
    end

    // Compare ahead, so that the line start only steps. The flags trail a step
    // by one clock, and line starts are thousands of clocks apart.
    always_ff @(posedge clock) begin
      below <= offset_applied[c] < target_next;
      above <= offset_applied[c] > target_next;
      if (reset) begin
        below <= 1'b0;
        above <= 1'b0;
      end
    end

    // Hold the offsets through a domain reset, so that no seam jumps under the
    // labelers' open fragments. They start from 0 at configuration only.
    /* verilator lint_off PROCASSINIT */
    logic signed [5:0] target_kept = '0;
    logic signed [5:0] applied_kept = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clock)
      if (!reset) begin
        target_kept <= target_next;
        applied_kept <= applied_next;
      end

    assign offset_target[c] = target_kept;
    assign offset_applied[c] = applied_kept;
  end

  // Seam gains, stepped from the seam on the far side of the reference head.
  // The steps are packed first because Icarus takes no unpacked array into a function.
  logic [SEAMS-1:0][17:0] gain_steps;

  always_comb
    for (int c = 0; c < SEAMS; c++) gain_steps[c] = gain_step[c];

  function automatic logic [17:0] step_for(input logic [1:0] head, input logic [1:0] reference,
                                           input logic [SEAMS-1:0][17:0] steps);
    if (head > reference) return steps[head - 1'b1];
    if (head < reference) return steps[head];
    return '0;
  endfunction

  // Form both stepped gains ahead of the line start. They trail a change of
  // SEAM_GAIN, GAIN_STEP or REFERENCE_HEAD by three clocks, far less than a line.
  for (genvar h = 0; h < HEADS; h++) begin : g_head
    logic up, down;
    logic [17:0] step, raised_gain, lowered_gain, stepped;
    logic [18:0] raised;
    logic signed [18:0] lowered;

    always_ff @(posedge clock) begin
      step <= step_for(2'(h), reference_head, gain_steps);
      raised <= 19'(gain_setting[h]) + 19'(step);
      lowered <= $signed({1'b0, gain_setting[h]}) - $signed({1'b0, step});
      raised_gain <= raised > 19'(GAIN_HIGH) ? GAIN_HIGH
                   : raised < 19'(GAIN_LOW) ? GAIN_LOW : raised[17:0];
      lowered_gain <= lowered < 19'sd8192 ? GAIN_LOW
                    : lowered > 19'sd32767 ? GAIN_HIGH : 18'(lowered);
    end

    always_comb begin
      stepped = gain_setting[h];
      if (2'(h) == reference_head) stepped = gain_setting[h];
      else if (up && !down) stepped = raised_gain;
      else if (down && !up) stepped = lowered_gain;
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        up <= 1'b0;
        down <= 1'b0;
        gain_setting[h] <= GAIN_UNITY;
        seam_gain[h] <= GAIN_UNITY;
      end else if (gain_write[h]) begin
        up <= gain_step_up[h];
        down <= gain_step_down[h];
        gain_setting[h] <= gain_value;
        if (step_now) seam_gain[h] <= gain_value;
      end else if (step_now) begin
        up <= gain_step_up[h];
        down <= gain_step_down[h];
        gain_setting[h] <= stepped;
        seam_gain[h] <= stepped;
      end else begin
        if (gain_step_up[h]) up <= 1'b1;
        if (gain_step_down[h]) down <= 1'b1;
      end
    end
  end

  // Place the heads on the stitched line
  logic signed [7:0] sum_1, sum_2, sum_3;

  always_ff @(posedge clock) begin
    sum_1 <= 8'(offset_applied[0]);
    sum_2 <= 8'(offset_applied[0]) + 8'(offset_applied[1]);
    sum_3 <= 8'(offset_applied[0]) + 8'(offset_applied[1]) + 8'(offset_applied[2]);
  end

  always_ff @(posedge clock) begin
    x_start[0] <= '0;
    x_start[1] <= 14'(HEAD_PITCH) + 14'(sum_1);
    x_start[2] <= 14'(2 * HEAD_PITCH) + 14'(sum_2);
    x_start[3] <= 14'(3 * HEAD_PITCH) + 14'(sum_3);
    seam_left[0] <= '0;
    seam_left[1] <= 14'(HEAD_PITCH + OWN_MARGIN) + 14'(sum_1);
    seam_left[2] <= 14'(2 * HEAD_PITCH + OWN_MARGIN) + 14'(sum_2);
    seam_left[3] <= 14'(3 * HEAD_PITCH + OWN_MARGIN) + 14'(sum_3);
    owned_first[0] <= '0;
    for (int h = 1; h < HEADS; h++) owned_first[h] <= 12'(OWN_MARGIN);
    seam_right[0] <= 14'(HEAD_PITCH + OWN_MARGIN) + 14'(sum_1);
    seam_right[1] <= 14'(2 * HEAD_PITCH + OWN_MARGIN) + 14'(sum_2);
    seam_right[2] <= 14'(3 * HEAD_PITCH + OWN_MARGIN) + 14'(sum_3);
    seam_right[3] <= 14'(3 * HEAD_PITCH + HEAD_PIXELS) + 14'(sum_3);
    for (int c = 0; c < SEAMS; c++)
      owned_last[c] <= 12'(HEAD_PITCH + OWN_MARGIN - 1) + 12'(offset_applied[c]);
    owned_last[3] <= 12'(HEAD_PIXELS - 1);
  end

endmodule
