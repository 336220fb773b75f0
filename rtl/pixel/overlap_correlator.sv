// Overlap correlator of one seam

module overlap_correlator
  import fg_pkg::*;
#(
  parameter int SEAM = 0
) (
  input  logic clock,
  // Three leaves of the pixel reset. The lane sums take the second and
  // third, which keeps each leaf within its load limit.
  input  logic [2:0] reset,

  // Corrected streams of head SEAM and head SEAM + 1. The line number is
  // taken from the left head only, and neither head's first flag matters here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_word_t left,
  input  pixel_word_t right,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0] seam_mode,
  input  logic [12:0] window_lines,
  input  logic [31:0] min_energy,
  input  logic [4:0] margin_shift,
  input  logic [4:0] gain_tolerance_shift,
  input  logic [1:0] reference_head,

  // Bit 0 steps head SEAM, bit 1 head SEAM + 1
  output logic target_write,
  output logic signed [5:0] target_value,
  output logic [1:0] step_up,
  output logic [1:0] step_down,
  output logic [8:0] last_peak,
  output logic window_accepted,
  output logic window_held
);

  localparam int LANES = 11;
  localparam int PASSES = 3;
  localparam int SHIFTS = 33;
  localparam int TAPS = 223;
  localparam int FIRST_TAP = 17;
  localparam int STEPS = 3 * LANES + TAPS - 2;
  localparam int DRAIN = 8;

  // A line's sum for one shift stays below 223 x 4,095 x 4,095 < 2^32
  localparam int LANE_BITS = 33;
  localparam int SUM_BITS = 48;

  typedef enum logic [3:0] {
    IDLE, BASE, CHECK, BOOK, STREAM, UNLOAD_WAIT, UNLOAD, CLOSE,
    PEAK, RUNNER, SUM, SHIFT, TEST, GAIN, ISSUE
  } state_t;

  state_t state;

  // Count the words of each head
  logic left_start;
  logic [10:0] left_count, right_count, left_index, right_index;

  assign left_start = left.valid && left.start;
  assign left_index = left.start ? '0 : left_count;
  assign right_index = right.start ? '0 : right_count;

  always_ff @(posedge clock) begin
    if (left.valid) left_count <= left_index + 1'b1;
    if (right.valid) right_count <= right_index + 1'b1;

    if (reset[0]) begin
      left_count <= '0;
      right_count <= '0;
    end
  end

  // Alternate the buffer bank by line
  logic line_bank, write_bank;

  assign write_bank = left_start ? !line_bank : line_bank;

  always_ff @(posedge clock) begin
    if (reset[0]) line_bank <= 1'b0;
    else if (left_start) line_bank <= !line_bank;
  end

  // Buffer head SEAM's last 128 words (A) and head SEAM + 1's first 128 words (B)
  logic a_write, b_write, work_bank;
  logic [8:0] a_pixel;
  logic [7:0] b_pixel;
  logic [23:0] a_read_data, b_read_data;

  assign a_write = left.valid && !left.blank && left_index[10:7] == 4'hF;
  assign b_write = right.valid && !right.blank && right_index[10:7] == 4'h0;

  pixel_ram #(.WIDTH(24), .DEPTH(256)) a_buffer (
    .clock,
    .write_enable(a_write),
    .write_address({write_bank, left_index[6:0]}),
    .write_data({left.pixel_odd, left.pixel_even}),
    .read_enable(state == STREAM),
    .read_address({work_bank, a_pixel[7:1]}),
    .read_data(a_read_data)
  );

  pixel_ram #(.WIDTH(24), .DEPTH(256)) b_buffer (
    .clock,
    .write_enable(b_write),
    .write_address({write_bank, right_index[6:0]}),
    .write_data({right.pixel_odd, right.pixel_even}),
    .read_enable(state == STREAM),
    .read_address({work_bank, b_pixel[7:1]}),
    .read_data(b_read_data)
  );

  // Follow the line and find its place in the window
  logic [31:0] line_number, dividend;
  logic [12:0] line_window, remainder;
  logic [13:0] trial;
  logic [4:0] divide_count;
  logic [7:0] start_count, line_count;
  logic line_open, dividing, left_done, right_done, line_blank, line_in_bank;
  logic job_post;

  assign trial = {remainder, dividend[31]};
  assign job_post = line_open && !left_start && left_done && right_done && !dividing;

  always_ff @(posedge clock) begin
    if (reset[0]) begin
      start_count <= '0;
      line_open <= 1'b0;
      dividing <= 1'b0;
      left_done <= 1'b0;
      right_done <= 1'b0;
      line_blank <= 1'b0;
    end else if (left_start) begin
      start_count <= start_count + 1'b1;
      line_count <= start_count + 1'b1;
      line_number <= left.line;
      line_window <= window_lines;
      line_in_bank <= !line_bank;
      line_open <= 1'b1;
      dividing <= 1'b1;
      dividend <= left.line;
      remainder <= '0;
      divide_count <= '0;
      left_done <= left.finish;
      right_done <= right.valid && right.finish;
      line_blank <= left.blank || (right.valid && right.blank);
    end else begin
      if (left.valid && left.finish) left_done <= 1'b1;
      if (right.valid && right.finish) right_done <= 1'b1;
      if ((left.valid && left.blank) || (right.valid && right.blank)) line_blank <= 1'b1;
      if (job_post) line_open <= 1'b0;

      // Divide the line number by the window, one quotient bit per clock
      if (dividing) begin
        remainder <= trial >= 14'(line_window) ? 13'(trial - 14'(line_window)) : trial[12:0];
        dividend <= dividend << 1;
        divide_count <= divide_count + 1'b1;
        if (divide_count == 5'd31) dividing <= 1'b0;
      end
    end
  end

  // Hand the finished line to the engine
  logic job_ready;
  logic [31:0] job_line;
  logic [12:0] job_position, job_window;
  logic [7:0] job_count;
  logic job_blank, job_bank;

  always_ff @(posedge clock) begin
    if (reset[0]) begin
      job_ready <= 1'b0;
    end else if (job_post) begin
      job_ready <= 1'b1;
      job_line <= line_number;
      job_position <= remainder;
      job_window <= line_window;
      job_blank <= line_blank;
      job_bank <= line_in_bank;
      job_count <= line_count;
    end else if (state == IDLE) begin
      job_ready <= 1'b0;
    end
  end

  // Engine registers
  logic [31:0] work_line, work_base, window_base, last_line;
  logic [12:0] work_position, work_window;
  logic [7:0] work_count, step, sum_step;
  logic [3:0] count;
  logic [4:0] shift_step;
  logic [1:0] pass;
  logic [5:0] pass_base;
  logic work_blank, window_open, window_hold, fresh;
  logic stale, in_sequence, window_start, evaluate;

  assign a_pixel = 9'(step) + 9'(pass_base);
  assign b_pixel = step + 8'(FIRST_TAP - LANES);

  // Ring of the window sums C(s) in LUT RAM. Work waits for the wanted entry
  // to reach the head.
  logic signed [SUM_BITS-1:0] head_entry;
  logic signed [LANE_BITS-1:0] addend;
  logic [5:0] head_index, head_ahead;
  logic addend_replace;

  window_ring #(.ENTRIES(SHIFTS), .WIDTH(SUM_BITS), .ADDEND_BITS(LANE_BITS)) ring (
    .clock,
    .reset(reset[0]),
    .addend,
    .replace(addend_replace),
    .head_entry,
    .head_index,
    .head_ahead
  );

  // Line up A and B for the lanes. B moves two registers per lane and A
  // one, so that every register drives a single multiplier, and lane k
  // sees tap j 2k clocks after lane 0.
  logic [11:0] chain [2 * LANES];
  logic [11:0] b_now, b_last;
  logic signed [12:0] a_difference [LANES];
  logic signed [12:0] b_difference [2 * LANES - 1];
  logic [2 * LANES:0] tap_valid;
  logic [23:0] a_word, b_word;
  logic [1:0] select [2];
  logic [2:0] valid_pipe;
  logic stream_valid, shift_lanes;

  assign stream_valid = state == STREAM && step >= 8'(LANES) && step < 8'(LANES + TAPS);

  always_ff @(posedge clock) begin
    select[0] <= {b_pixel[0], a_pixel[0]};
    select[1] <= select[0];
    a_word <= a_read_data;
    b_word <= b_read_data;
    chain[0] <= select[1][0] ? a_word[23:12] : a_word[11:0];
    for (int m = 1; m < 2 * LANES; m++) chain[m] <= chain[m - 1];
    b_now <= select[1][1] ? b_word[23:12] : b_word[11:0];
    b_last <= b_now;
    b_difference[0] <= $signed({1'b0, b_now}) - $signed({1'b0, b_last});
    for (int n = 1; n < 2 * LANES - 1; n++) b_difference[n] <= b_difference[n - 1];
    for (int k = 0; k < LANES; k++)
      a_difference[k] <= $signed({1'b0, chain[LANES - 1 + k]}) - $signed({1'b0, chain[LANES + k]});
  end

  always_ff @(posedge clock) begin
    valid_pipe <= {valid_pipe[1:0], stream_valid};
    tap_valid <= {tap_valid[2 * LANES - 1:0], valid_pipe[2]};

    if (reset[0]) begin
      valid_pipe <= '0;
      tap_valid <= '0;
    end
  end

  // Multiply and accumulate, lane k on shift -16 + 11 pass + k
  logic signed [25:0] product [LANES];
  logic signed [LANE_BITS-1:0] lane_sum [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [25:0] multiplied;
    logic signed [LANE_BITS-1:0] lane_above;

    if (k == LANES - 1) begin : g_top
      assign lane_above = '0;
    end else begin : g_inner
      assign lane_above = lane_sum[k + 1];
    end

`ifdef SYNTHESIS
    // Instantiate the multiplier with its input and output registers, which
    // Yosys does not pack from inferred logic. The path through an
    // unregistered MULT18X18D leaves too little time for its routing at 133 MHz.
    logic [17:0] a_wide, b_wide;
    logic [35:0] p_wide;

    assign a_wide = 18'(a_difference[k]);
    assign b_wide = 18'(b_difference[2 * k]);
    assign multiplied = p_wide[25:0];

    MULT18X18D #(
      .REG_INPUTA_CLK("CLK0"),
      .REG_INPUTB_CLK("CLK0"),
      .REG_OUTPUT_CLK("CLK0")
    ) multiplier (
      .A0(a_wide[0]), .A1(a_wide[1]), .A2(a_wide[2]), .A3(a_wide[3]), .A4(a_wide[4]), .A5(a_wide[5]),
      .A6(a_wide[6]), .A7(a_wide[7]), .A8(a_wide[8]), .A9(a_wide[9]), .A10(a_wide[10]),
      .A11(a_wide[11]), .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]),
      .A16(a_wide[16]), .A17(a_wide[17]),
      .B0(b_wide[0]), .B1(b_wide[1]), .B2(b_wide[2]), .B3(b_wide[3]), .B4(b_wide[4]), .B5(b_wide[5]),
      .B6(b_wide[6]), .B7(b_wide[7]), .B8(b_wide[8]), .B9(b_wide[9]), .B10(b_wide[10]),
      .B11(b_wide[11]), .B12(b_wide[12]), .B13(b_wide[13]), .B14(b_wide[14]), .B15(b_wide[15]),
      .B16(b_wide[16]), .B17(b_wide[17]),
      .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0),
      .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0),
      .C15(1'b0), .C16(1'b0), .C17(1'b0),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(clock), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
      .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
      .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
      .P0(p_wide[0]), .P1(p_wide[1]), .P2(p_wide[2]), .P3(p_wide[3]), .P4(p_wide[4]), .P5(p_wide[5]),
      .P6(p_wide[6]), .P7(p_wide[7]), .P8(p_wide[8]), .P9(p_wide[9]), .P10(p_wide[10]),
      .P11(p_wide[11]), .P12(p_wide[12]), .P13(p_wide[13]), .P14(p_wide[14]), .P15(p_wide[15]),
      .P16(p_wide[16]), .P17(p_wide[17]), .P18(p_wide[18]), .P19(p_wide[19]), .P20(p_wide[20]),
      .P21(p_wide[21]), .P22(p_wide[22]), .P23(p_wide[23]), .P24(p_wide[24]), .P25(p_wide[25]),
      .P26(p_wide[26]), .P27(p_wide[27]), .P28(p_wide[28]), .P29(p_wide[29]), .P30(p_wide[30]),
      .P31(p_wide[31]), .P32(p_wide[32]), .P33(p_wide[33]), .P34(p_wide[34]), .P35(p_wide[35])
    );
`else
    logic signed [12:0] a_held, b_held;

    always_ff @(posedge clock) begin
      a_held <= a_difference[k];
      b_held <= b_difference[2 * k];
      multiplied <= a_held * b_held;
    end
`endif

    always_ff @(posedge clock) begin
      if (!tap_valid[2 * k + 2]) product[k] <= '0;
      else product[k] <= multiplied;
    end

    always_ff @(posedge clock) begin
      if (reset[k < LANES / 2 ? 1 : 2]) lane_sum[k] <= '0;
      else if (shift_lanes) lane_sum[k] <= lane_above;
      else lane_sum[k] <= lane_sum[k] + LANE_BITS'(product[k]);
    end
  end

  // Feed the ring head from lane 0 while the lanes shift down
  always_ff @(posedge clock) begin
    if (!shift_lanes) addend <= '0;
    else addend <= lane_sum[0];
    addend_replace <= shift_lanes && fresh;
  end

  // Column totals of A over the window, for SA(s*)
  logic column_read, column_write;
  logic [7:0] column_read_address, column_address [4];
  logic [23:0] column_read_data, column_kept, column_total;
  logic [3:0] column_pipe;
  logic signed [5:0] peak_shift;

  assign column_read = column_pipe[0] || state == SUM;
  assign column_read_address = state == SUM ? 8'(9'(FIRST_TAP) + 9'(sum_step) + 9'(peak_shift))
                                             : column_address[0];
  assign column_write = column_pipe[3];

  pixel_ram #(.WIDTH(24), .DEPTH(256)) column_totals (
    .clock,
    .write_enable(column_write),
    .write_address(column_address[3]),
    .write_data(column_total),
    .read_enable(column_read),
    .read_address(column_read_address),
    .read_data(column_read_data)
  );

  // Pass 0 reaches column 253, and pass 2 adds the last two
  always_ff @(posedge clock) begin
    column_address[0] <= a_pixel[7:0];
    for (int index = 1; index < 4; index++) column_address[index] <= column_address[index - 1];
    column_kept <= column_read_data;
    column_total <= (fresh ? 24'd0 : column_kept) + 24'(chain[0]);
  end

  always_ff @(posedge clock) begin
    if (reset[0]) column_pipe <= '0;
    else column_pipe <= {column_pipe[2:0],
                         state == STREAM && (pass == 2'd0 || (pass == 2'd2 && a_pixel[8:1] == 8'd127))};
  end

  // Window total SB, taken in pass 0
  logic [31:0] b_total;
  logic b_clear;

  always_ff @(posedge clock) begin
    if (state == BOOK) begin
      b_clear <= window_start;
    end else if (valid_pipe[2] && pass == 2'd0) begin
      b_total <= (b_clear ? 32'd0 : b_total) + 32'(b_now);
      b_clear <= 1'b0;
    end
  end

  // Take every other ring entry, so that each compare has a clock of its
  // own. The ring length is odd, so 66 clocks visit every entry once.
  logic signed [SUM_BITS-1:0] candidate, taken, peak, runner;
  logic [5:0] candidate_index, taken_index, peak_index;
  logic [5:0] candidate_rank, taken_rank, peak_rank;
  logic [6:0] visit;
  logic candidate_peak, candidate_runner, taken_peak, taken_runner;
  logic [1:0] above_peak, equal_peak, above_runner;
  logic above_peak_whole, equal_peak_whole, above_runner_whole, runner_upper_equal;
  logic apart, peak_found, runner_found;

  always_ff @(posedge clock) begin
    candidate <= head_entry;
    candidate_index <= head_index;

    // Rank a tie by |s| and then by sign, the lower rank wins
    candidate_rank <= head_index >= 6'd16 ? {5'(head_index - 6'd16), head_index != 6'd16}
                                          : {5'(6'd16 - head_index), 1'b0};
    candidate_peak <= state == PEAK && !visit[0];
    candidate_runner <= state == RUNNER && !visit[0];
  end

  // Compare with the best so far, the upper half signed and the lower half without sign
  localparam int HALF = SUM_BITS / 2;

  always_ff @(posedge clock) begin
    above_peak <= {$signed(candidate[SUM_BITS-1:HALF]) > $signed(peak[SUM_BITS-1:HALF]),
                   candidate[HALF-1:0] > peak[HALF-1:0]};
    equal_peak <= {candidate[SUM_BITS-1:HALF] == peak[SUM_BITS-1:HALF],
                   candidate[HALF-1:0] == peak[HALF-1:0]};
    above_runner <= {$signed(candidate[SUM_BITS-1:HALF]) > $signed(runner[SUM_BITS-1:HALF]),
                     candidate[HALF-1:0] > runner[HALF-1:0]};
    runner_upper_equal <= candidate[SUM_BITS-1:HALF] == runner[SUM_BITS-1:HALF];
    apart <= candidate_index >= peak_index + 6'd2 || peak_index >= candidate_index + 6'd2;
    taken <= candidate;
    taken_index <= candidate_index;
    taken_rank <= candidate_rank;
    taken_peak <= candidate_peak;
    taken_runner <= candidate_runner;
  end

  assign above_peak_whole = above_peak[1] || (equal_peak[1] && above_peak[0]);
  assign equal_peak_whole = &equal_peak;
  assign above_runner_whole = above_runner[1] || (runner_upper_equal && above_runner[0]);

  // Keep the largest C(s) and the largest C(s) at least two shifts from it
  always_ff @(posedge clock) begin
    if (state == CLOSE) begin
      peak_found <= 1'b0;
      runner_found <= 1'b0;
    end
    if (taken_peak && (!peak_found || above_peak_whole || (equal_peak_whole && taken_rank < peak_rank))) begin
      peak <= taken;
      peak_index <= taken_index;
      peak_rank <= taken_rank;
      peak_found <= 1'b1;
    end
    if (taken_runner && apart && (!runner_found || above_runner_whole)) begin
      runner <= taken;
      runner_found <= 1'b1;
    end
  end

  assign peak_shift = $signed(peak_index) - 6'sd16;

  // Add the column totals over the taps at s*
  logic [1:0] sum_pipe;
  logic [31:0] a_total;

  always_ff @(posedge clock) begin
    if (reset[0]) sum_pipe <= '0;
    else sum_pipe <= {sum_pipe[0], state == SUM && sum_step < 8'(TAPS)};
    if (state == RUNNER) a_total <= '0;
    else if (sum_pipe[1]) a_total <= a_total + 32'(column_kept);
  end

  // Scale the peak and SA(s*) down one bit per clock
  logic [SUM_BITS-1:0] peak_scaled;
  logic signed [SUM_BITS:0] peak_margin;
  logic [31:0] tolerance;
  logic [4:0] margin_setting, tolerance_setting;

  always_ff @(posedge clock) begin
    if (state == SUM) begin
      peak_scaled <= peak;
      margin_setting <= margin_shift;
      tolerance_setting <= gain_tolerance_shift;
    end else if (state == SHIFT) begin
      peak_margin <= $signed({peak[SUM_BITS-1], peak}) - $signed({runner[SUM_BITS-1], runner});
      if (shift_step < margin_setting) peak_scaled <= peak_scaled >> 1;
      if (shift_step == '0) tolerance <= a_total;
      else if (shift_step <= tolerance_setting) tolerance <= tolerance >> 1;
    end
  end

  // Test the peak and compare the sums
  logic positive, energy_ok, margin_ok, accepted, far_right, step_less, step_more;
  logic signed [34:0] left_high, left_low, right_high, right_low;

  always_ff @(posedge clock) begin
    if (state == TEST) begin
      positive <= !peak[SUM_BITS-1] && peak != '0;
      energy_ok <= $signed({peak[SUM_BITS-1], peak}) >= $signed({1'b0, min_energy, 16'd0});
      margin_ok <= peak_margin >= $signed({1'b0, peak_scaled});
      far_right <= reference_head <= 2'(SEAM);
      left_high <= $signed({3'b0, a_total}) + $signed({3'b0, tolerance});
      left_low <= $signed({3'b0, a_total}) - $signed({3'b0, tolerance});
      right_high <= $signed({3'b0, b_total}) + $signed({3'b0, tolerance});
      right_low <= $signed({3'b0, b_total}) - $signed({3'b0, tolerance});
    end
    if (state == GAIN) begin
      accepted <= positive && energy_ok && margin_ok;
      if (far_right) begin
        step_less <= $signed({3'b0, b_total}) > left_high;
        step_more <= $signed({3'b0, b_total}) < left_low;
      end else begin
        step_less <= $signed({3'b0, a_total}) > right_high;
        step_more <= $signed({3'b0, a_total}) < right_low;
      end
    end
  end

  // Sequence the work of a line
  logic held_now, report_blank, report_window;

  always_comb begin
    if (window_start) held_now = work_blank;
    else if (window_open && !stale && in_sequence) held_now = window_hold || work_blank;
    else held_now = 1'b1;
  end

  always_ff @(posedge clock) begin
    report_blank <= 1'b0;
    report_window <= 1'b0;
    case (state)
      IDLE: begin
        if (job_ready) begin
          work_line <= job_line;
          work_position <= job_position;
          work_window <= job_window;
          work_blank <= job_blank;
          work_bank <= job_bank;
          work_count <= job_count;
          state <= BASE;
        end
      end

      BASE: begin
        work_base <= work_line - 32'(work_position);
        in_sequence <= work_line == last_line + 1'b1;
        window_start <= work_position == '0;
        evaluate <= work_position == work_window - 1'b1;
        state <= CHECK;
      end

      CHECK: begin
        stale <= window_open && work_base != window_base;
        state <= BOOK;
      end

      // Close a window whose last line never came, then book this line
      BOOK: begin
        if (stale) report_blank <= 1'b1;
        window_open <= 1'b1;
        window_base <= work_base;
        window_hold <= held_now;
        last_line <= work_line;
        fresh <= window_start;
        pass <= '0;
        pass_base <= '0;
        step <= '0;
        if (held_now) state <= CLOSE;
        else state <= STREAM;
      end

      STREAM: begin
        step <= step + 1'b1;
        if (step == 8'(STEPS - 1)) begin
          count <= '0;
          state <= UNLOAD_WAIT;
        end
      end

      // Start the unload when lane 0's shift is two clocks from the ring head
      UNLOAD_WAIT: begin
        if (count != 4'(DRAIN)) count <= count + 1'b1;
        else if (head_ahead == pass_base) begin
          count <= '0;
          shift_lanes <= 1'b1;
          state <= UNLOAD;
        end
      end

      UNLOAD: begin
        count <= count + 1'b1;
        if (count == 4'(LANES - 1)) begin
          shift_lanes <= 1'b0;
          step <= '0;
          pass <= pass + 1'b1;
          pass_base <= pass_base + 6'(LANES);
          if (pass == 2'(PASSES - 1)) state <= CLOSE;
          else state <= STREAM;
        end
      end

      CLOSE: begin
        if (!evaluate) begin
          state <= IDLE;
        end else begin
          window_open <= 1'b0;
          report_blank <= window_hold;
          visit <= '0;
          if (window_hold) state <= IDLE;
          else state <= PEAK;
        end
      end

      PEAK: begin
        visit <= visit + 1'b1;
        if (visit == 7'(2 * SHIFTS - 1)) begin
          visit <= '0;
          state <= RUNNER;
        end
      end

      RUNNER: begin
        visit <= visit + 1'b1;
        sum_step <= '0;
        if (visit == 7'(2 * SHIFTS - 1)) state <= SUM;
      end

      SUM: begin
        sum_step <= sum_step + 1'b1;
        if (sum_step == 8'(TAPS + 1)) begin
          shift_step <= '0;
          state <= SHIFT;
        end
      end

      SHIFT: begin
        shift_step <= shift_step + 1'b1;
        if (shift_step == 5'd31) state <= TEST;
      end

      TEST: state <= GAIN;

      GAIN: state <= ISSUE;

      // Hold the result until the next line has started, so that
      // the seam control applies it at the start of line L + 2
      ISSUE: begin
        if (start_count != work_count) begin
          report_window <= 1'b1;
          state <= IDLE;
        end
      end

      default: state <= IDLE;
    endcase

    if (reset[0]) begin
      state <= IDLE;
      shift_lanes <= 1'b0;
      window_open <= 1'b0;
      window_hold <= 1'b0;
      report_blank <= 1'b0;
      report_window <= 1'b0;
    end
  end

  // Drive the results for one clock
  always_ff @(posedge clock) begin
    target_write <= 1'b0;
    step_up <= '0;
    step_down <= '0;
    window_accepted <= 1'b0;
    window_held <= 1'b0;
    if (report_blank) begin
      last_peak <= '0;
      window_held <= 1'b1;
    end else if (report_window) begin
      last_peak <= {accepted, 8'(peak_shift)};
      window_accepted <= accepted;
      window_held <= !accepted;
      if (accepted && seam_mode[0]) begin
        target_write <= 1'b1;
        target_value <= peak_shift;
      end
      if (accepted && seam_mode[1]) begin
        step_up <= far_right ? {step_more, 1'b0} : {1'b0, step_more};
        step_down <= far_right ? {step_less, 1'b0} : {1'b0, step_less};
      end
    end

    if (reset[0]) begin
      target_write <= 1'b0;
      target_value <= '0;
      step_up <= '0;
      step_down <= '0;
      last_peak <= '0;
      window_accepted <= 1'b0;
      window_held <= 1'b0;
    end
  end

endmodule
