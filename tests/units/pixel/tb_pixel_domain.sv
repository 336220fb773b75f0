// Pixel domain testbench

`timescale 1ns / 1ps

module tb_pixel_domain;
  import fg_pkg::*;

  localparam logic [31:0] HEAD_STATUS_BASE = 32'h30;
  localparam int LINK_FIFO_WORDS = 512;

  logic clock = 1'b0;
  // The testbench drives the domain's branches and sees the reset as its
  // units do, through a leaf a clock later
  logic branch_reset = 1'b1;
  logic reset;

  reset_copy leaf (.clock, .parent(branch_reset), .copy(reset));

  always #5 clock = !clock;

  // Pixel domain ports
  logic [28:0] link_data [HEADS];
  logic [HEADS-1:0] link_valid, link_read, link_locked;
  logic [HEADS-1:0] run_write, run_full;
  logic label_reset = 1'b0;
  logic [77:0] run_data [HEADS];
  pixel_word_t history [HEADS];
  logic [13:0] history_x_start [HEADS], history_seam_left [HEADS], history_seam_right [HEADS];
  logic signed [5:0] offset_applied [SEAMS];
  logic [17:0] seam_gain [HEADS];
  logic [1:0] seam_mode [SEAMS];
  logic [12:0] window_lines [SEAMS];
  logic [31:0] min_energy [SEAMS];
  logic [4:0] margin_shift [SEAMS], gain_tolerance_shift [SEAMS];
  logic [1:0] reference_head;
  logic [SEAMS-1:0] target_write, window_accepted, window_held;
  logic signed [5:0] target_value [SEAMS];
  logic [HEADS-1:0] gain_step_up, gain_step_down;
  logic [8:0] last_peak [SEAMS];
  logic [31:0] line_now;
  logic line_start;
  logic encoder_a = 1'b0, encoder_b = 1'b0, encoder_z = 1'b0, trigger_in = 1'b0;
  logic [HEADS-1:0] trigger_serial;
  logic [1:0] strobe;
  register_request_t request = '0;
  register_response_t response;

  /* verilator lint_off PINCONNECTEMPTY */
  pixel_domain pixel (
    .clock,
    .branch({4{branch_reset}}),
    .head_reset(),
    .line_reset(),
    .registers_reset(),
    .link_data,
    .link_valid,
    .link_read,
    .link_locked_async(link_locked),
    .run_write,
    .run_data,
    .run_full,
    .label_reset,
    .history,
    .history_x_start,
    .history_seam_left,
    .history_seam_right,
    .offset_applied,
    .seam_gain,
    .seam_mode,
    .window_lines,
    .min_energy,
    .margin_shift,
    .gain_tolerance_shift,
    .reference_head,
    .target_write,
    .target_value,
    .gain_step_up,
    .gain_step_down,
    .last_peak,
    .window_accepted,
    .window_held,
    .line_now,
    .line_start,
    .encoder_a,
    .encoder_b,
    .encoder_z,
    .trigger_in,
    .trigger_serial,
    .strobe,
    .request,
    .response
  );
  /* verilator lint_on PINCONNECTEMPTY */

  correlators correlate (
    .clock,
    .branch({SEAMS{branch_reset}}),
    .history,
    .seam_mode,
    .window_lines,
    .min_energy,
    .margin_shift,
    .gain_tolerance_shift,
    .reference_head,
    .target_write,
    .target_value,
    .gain_step_up,
    .gain_step_down,
    .last_peak,
    .window_accepted,
    .window_held
  );

  assign run_full = '0;

  // Settings from the command line
  string case_folder, out_folder;
  int lines, period;
  int loss_head = -1, loss_line = -1, loss_word = 0, loss_lines = 1;
  int reset_line = -1, reset_word = 0;
  string broken_check = "";
  int errors;
  longint cycle;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("[tb] ERROR at cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clock) cycle <= cycle + 1;

  // Model inputs
  bit present [][HEADS];
  logic [35:0] coefficients [HEADS][HEAD_PIXELS];
  int raw_file [HEADS];

  task automatic read_inputs();
    int file, count, flags [HEADS];
    string name;
    logic [35:0] words [HEAD_PIXELS];

    file = $fopen({case_folder, "/present.txt"}, "r");
    if (file == 0) $fatal(1, "[tb] no present.txt in %s", case_folder);
    present = new [0];
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d %d\n", flags[0], flags[1], flags[2], flags[3]);
      if (count != 4) break;
      present = new [present.size() + 1] (present);
      for (int h = 0; h < HEADS; h++) present[present.size() - 1][h] = flags[h] != 0;
    end
    $fclose(file);

    for (int h = 0; h < HEADS; h++) begin
      name = $sformatf("%s/coefficients%0d.hex", case_folder, h);
      $readmemh(name, words);
      for (int i = 0; i < HEAD_PIXELS; i++) coefficients[h][i] = words[i];
      raw_file[h] = $fopen($sformatf("%s/head%0d.u16", case_folder, h), "rb");
      if (raw_file[h] == 0) $fatal(1, "[tb] no head%0d.u16 in %s", h, case_folder);
    end
  endtask

  // Link words
  function automatic logic [28:0] with_parity(input logic [27:0] word);
    word[BIT_PARITY] = 1'b0;
    word[BIT_PARITY] = ^word;
    return {1'b0, word};
  endfunction

  function automatic logic [28:0] header_word(input int head, input int line);
    logic [27:0] word;
    word = '0;
    word[BIT_VALID] = 1'b1;
    word[BIT_HEADER] = 1'b1;
    word[23:16] = 8'(HEAD_STATUS_BASE + 32'(head));
    word[15:0] = 16'(line);
    return with_parity(word);
  endfunction

  // Head streams. Bit 31 of a pending entry is a loss event, which writes a
  // loss marker and drops the lock as the link receiver would.
  localparam logic [31:0] LOSS_EVENT = 32'h8000_0000;

  logic [31:0] pending [HEADS][$];
  logic [28:0] fifo [HEADS][$];
  int hold [HEADS], rate_phase [HEADS];
  bit dropped [HEADS];
  int lock_return_line [HEADS];
  logic [HEADS-1:0] taken;
  int fifo_peak [HEADS];

  task automatic queue_line(input int head, input int line, input int source);
    logic [7:0] bytes [8192];
    logic [11:0] even, odd;
    int count, words;

    void'($fseek(raw_file[head], source * 8192, 0));
    count = $fread(bytes, raw_file[head]);
    if (count != 8192) $fatal(1, "[tb] head%0d.u16 ends before line %0d", head, source);

    words = HEAD_WORDS;
    if (head == loss_head && line == loss_line) words = loss_word;
    pending[head].push_back({3'b000, header_word(head, line)});
    for (int w = 0; w < words; w++) begin
      even = 12'({bytes[4 * w + 1], bytes[4 * w]});
      odd = 12'({bytes[4 * w + 3], bytes[4 * w + 2]});
      pending[head].push_back({3'b000, with_parity({1'b1, 3'b000, odd, even})});
    end
    if (words != HEAD_WORDS) begin
      pending[head].push_back(LOSS_EVENT);
      lock_return_line[head] = line + loss_lines;
    end
    hold[head] = (line * 7 + head * 13) % 40;
  endtask

  // Sample the pops with the values the pixel domain saw
  always @(posedge clock) taken <= link_valid & link_read;

  // Move words from the heads into the link FIFOs at 80 MHz, four words every five clocks
  always @(negedge clock) begin
    logic [31:0] entry;

    for (int h = 0; h < HEADS; h++) begin
      if (taken[h] && !reset) begin
        if (fifo[h].size() == 0) error($sformatf("head %0d popped an empty link FIFO", h));
        else void'(fifo[h].pop_front());
      end

      rate_phase[h] = (rate_phase[h] + 1) % 5;
      if (hold[h] > 0) begin
        hold[h]--;
      end else if (rate_phase[h] != h && pending[h].size() != 0) begin
        entry = pending[h].pop_front();
        if (reset) begin
          dropped[h] = 1'b1;
        end else begin
          if (dropped[h] || entry == LOSS_EVENT) fifo[h].push_back(29'h1000_0000);
          if (entry == LOSS_EVENT) link_locked[h] = 1'b0;
          else fifo[h].push_back(entry[28:0]);
          dropped[h] = 1'b0;
        end
      end

      if (fifo[h].size() > fifo_peak[h]) fifo_peak[h] = fifo[h].size();
      if (fifo[h].size() > (broken_check == "fifo" ? 64 : LINK_FIFO_WORDS))
        error($sformatf("head %0d link FIFO holds %0d words", h, fifo[h].size()));
      link_valid[h] = fifo[h].size() != 0;
      link_data[h] = fifo[h].size() != 0 ? fifo[h][0] : '0;
    end
  end

  // Decode the trigger frames and start the heads
  int next_line;
  int trigger_count;
  bit frame_busy;
  int frame_clock;
  logic [17:0] frame_bits;

  always @(posedge clock) begin
    if (reset) begin
      frame_busy <= 1'b0;
      next_line <= 0;
    end else begin
      if (trigger_serial != '0 && trigger_serial != '1)
        error($sformatf("trigger pairs differ: %b", trigger_serial));
      if (!frame_busy && trigger_serial[0]) begin
        frame_busy <= 1'b1;
        frame_clock <= 0;
      end else if (frame_busy) begin
        frame_clock <= frame_clock + 1;
        if (frame_clock % 10 == 4 && frame_clock >= 10) frame_bits[frame_clock / 10 - 1] <= trigger_serial[0];
        if (frame_clock == 189) begin
          frame_busy <= 1'b0;
          start_heads(frame_bits);
        end
      end
    end
  end

  // Samples after the start bit: tag from bit 0, parity, stop
  task automatic start_heads(input logic [17:0] bits);
    if (bits[17] !== 1'b0) error("trigger frame without stop bit");
    if (bits[16] !== (^bits[15:0] ^ (broken_check == "parity"))) error("trigger frame with bad parity");
    if (bits[15:0] !== 16'(next_line + (broken_check == "tag" ? 1 : 0)))
      error($sformatf("trigger tag %0d, expected %0d", bits[15:0], next_line & 16'hFFFF));
    trigger_count++;
    if (next_line < lines) begin
      for (int h = 0; h < HEADS; h++) begin
        if (lock_return_line[h] == next_line) link_locked[h] = 1'b1;
        if (present[next_line][h] || (h == loss_head && next_line == loss_line))
          queue_line(h, next_line, next_line);
      end
    end

    // Repeat the last line once more, so that the correlators issue the last window
    if (next_line == lines) begin
      for (int h = 0; h < HEADS; h++) begin
        link_locked[h] = 1'b1;
        queue_line(h, next_line, lines - 1);
      end
    end
    next_line <= next_line + 1;
  endtask

  // Capture the run FIFO writes in the model's format
  int runs_file [HEADS];
  int line_ends [HEADS];
  int last_end [HEADS] = '{default: -1};

  always @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      if (run_write[h] && reset) error($sformatf("head %0d writes its run FIFO in reset", h));
      if (run_write[h] && !reset) begin
        if (run_data[h][77:76] == 2'b11) begin
          $fdisplay(runs_file[h], "N %0d", run_data[h][75:44]);
          line_ends[h] += int'(run_data[h][75:44]) - last_end[h] - 1;
          if (run_data[h][43:0] != '0) error($sformatf("head %0d line-number entry with nonzero low bits", h));
        end else if (run_data[h][77] && run_data[h][13]) begin
          $fdisplay(runs_file[h], "F %0d %0d %0d %0d", run_data[h][75:44], run_data[h][12:0],
                    run_data[h][41:28], run_data[h][27:14]);
          if (run_data[h][43:42] != '0) error($sformatf("head %0d flush entry marked blank or overflow", h));
          last_end[h] = -1;
        end else if (run_data[h][77]) begin
          $fdisplay(runs_file[h], "L %0d %0d %0d %0d %0d", run_data[h][75:44], run_data[h][43],
                    run_data[h][42], run_data[h][41:28], run_data[h][27:14]);
          if (run_data[h][13:0] != '0) error($sformatf("head %0d line end with nonzero low bits", h));
          line_ends[h]++;
          last_end[h] = int'(run_data[h][75:44]);
        end else begin
          $fdisplay(runs_file[h], "R %0d %0d %0d %0d %0d", run_data[h][76], run_data[h][75:62],
                    run_data[h][61:48], run_data[h][47:24], run_data[h][23:0]);
        end
      end
    end
  end

  // Check that every flat-fielded word belongs to a line, also right after a reset
  logic [HEADS-1:0] in_line;

  always @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      if (reset) in_line[h] <= 1'b0;
      else if (history[h].valid) begin
        if ((!in_line[h] && !history[h].start)
            ^ (broken_check == "stream" && history[h].start && h == 0))
          error($sformatf("head %0d: flat-field word outside a line", h));
        if (history[h].finish) in_line[h] <= 1'b0;
        else if (history[h].start) in_line[h] <= 1'b1;
      end
    end
  end

  // Capture the seam state of each line and the correlator windows
  int seams_file, windows_file;

  always @(posedge clock) begin
    if (!reset && history[0].valid && history[0].start) begin
      $fdisplay(seams_file, "%0d %0d %0d %0d %0d %0d %0d %0d", history[0].line, offset_applied[0],
                offset_applied[1], offset_applied[2], seam_gain[0], seam_gain[1], seam_gain[2],
                seam_gain[3]);
      for (int h = 1; h < HEADS; h++)
        if (!(history[h].valid && history[h].start)
            || history[h].line != history[0].line + (broken_check == "lockstep" ? 1 : 0))
          error($sformatf("head %0d starts out of step with head 0", h));
    end
    for (int c = 0; c < SEAMS; c++) begin
      if (!reset && (window_accepted[c] || window_held[c])) begin
        $fdisplay(windows_file, "%0d %0d %0d %0d", c, line_now, window_accepted[c],
                  $signed(last_peak[c][7:0]));
        if ((window_accepted[c] ^ (broken_check == "last_peak")) != last_peak[c][8])
          error($sformatf("seam %0d accepted flag and LAST_PEAK disagree", c));
      end
    end
  end

  // Register port, one access at a time, at most 64 clocks to answer
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int waited;
    request.valid = 1'b1;
    request.write = write;
    request.address = address;
    request.data = data;
    @(negedge clock);
    request = '0;
    waited = 0;
    while (!response.valid) begin
      @(negedge clock);
      waited++;
      if (waited > 64) begin
        error($sformatf("no response to address %08h", address));
        status = 2'd3;
        value = '0;
        return;
      end
    end
    status = response.status;
    value = response.data;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    if ((status != STATUS_DONE) == (broken_check != "status")
        && !(status == STATUS_NO_REGISTER && address[31:16] == BASE_MEMORY[31:16]))
      error($sformatf("write of %08h to %08h ended with status %0d", data, address, status));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(1'b0, address, '0, status, value);
    if (status != STATUS_DONE) error($sformatf("read of %08h ended with status %0d", address, status));
  endtask

  task automatic load_coefficients();
    for (int h = 0; h < HEADS; h++) begin
      write_register(BASE_HEAD + 32'h1000 * h + 32'h030, 0);
      for (int i = 0; i < HEAD_PIXELS; i++) begin
        write_register(BASE_HEAD + 32'h1000 * h + 32'h034, coefficients[h][i][31:0]);
        write_register(BASE_HEAD + 32'h1000 * h + 32'h038, 32'(coefficients[h][i][35:32]));
      end
    end
  endtask

  task automatic load_registers();
    int file, count;
    logic [31:0] address, data;
    file = $fopen({case_folder, "/registers.txt"}, "r");
    if (file == 0) $fatal(1, "[tb] no registers.txt in %s", case_folder);
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h\n", address, data);
      if (count != 2) break;
      write_register(address, data);
    end
    $fclose(file);
  endtask

  task automatic start_trigger();
    write_register(BASE_PIXEL + 32'h01C, period);
    write_register(BASE_PIXEL + 32'h018, period - 100);
    write_register(BASE_PIXEL + 32'h010, 32'h10);
  endtask

  // Read the status registers for the comparison
  task automatic dump_registers();
    int file;
    logic [31:0] value;
    file = $fopen({out_folder, "/registers.txt"}, "w");
    for (int h = 0; h < HEADS; h++) begin
      read_register(BASE_HEAD + 32'h1000 * h + 32'h00C, value);
      $fdisplay(file, "MISSED_LINES %0d %0d", h, value);
      read_register(BASE_HEAD + 32'h1000 * h + 32'h024, value);
      $fdisplay(file, "OVERFLOW_LINES %0d %0d", h, value);
      read_register(BASE_HEAD + 32'h1000 * h + 32'h010, value);
      $fdisplay(file, "SEAM_GAIN %0d %0d", h, value);
      read_register(BASE_HEAD + 32'h1000 * h + 32'h028, value);
      $fdisplay(file, "HEAD_STATUS %0d %0d", h, value);
    end
    for (int c = 0; c < SEAMS; c++) begin
      read_register(BASE_SEAM + 32'h100 * c + 32'h01C, value);
      $fdisplay(file, "OFFSET_APPLIED %0d %0d", c, $signed(value[5:0]));
      read_register(BASE_SEAM + 32'h100 * c + 32'h024, value);
      $fdisplay(file, "WINDOWS_ACCEPTED %0d %0d", c, value);
      read_register(BASE_SEAM + 32'h100 * c + 32'h028, value);
      $fdisplay(file, "WINDOWS_HELD %0d %0d", c, value);
    end
    read_register(BASE_PIXEL + 32'h028, value);
    $fdisplay(file, "TRIGGERS_SENT 0 %0d", value);
    $fclose(file);
  endtask

  // Stop the trigger once the last line of the web has been sent
  bit trigger_stopped, trigger_stop_due;

  always @(posedge clock)
    if (!reset && next_line > lines && !trigger_stopped) trigger_stop_due <= 1'b1;

  // Reset the domain in mid-line, with a register access in the first clock after it
  task automatic reset_in_line();
    logic [1:0] status;
    logic [31:0] value;

    wait (line_now == 32'(reset_line) && history[0].valid);
    repeat (reset_word) @(negedge clock);
    $display("[tb] reset in line %0d, %0d words in", reset_line, reset_word);
    branch_reset = 1'b1;
    wait (reset);
    for (int h = 0; h < HEADS; h++) fifo[h].delete();
    repeat (11) @(negedge clock);

    // Release the branch a clock early, so that the leaves fall here
    branch_reset = 1'b0;
    @(negedge clock);
    access(1'b0, BASE_SEAM + 32'h004, '0, status, value);
    if (status != STATUS_DONE || value != (broken_check == "first_access" ? 257 : 256))
      error($sformatf("first access after reset: status %0d, WINDOW_LINES %0d", status, value));
    $display("[tb] access in the first clock after reset: status %0d, WINDOW_LINES %0d", status, value);

    // Coefficients survive the reset, the registers are written again
    load_registers();
    trigger_stopped = 1'b0;
    trigger_stop_due = 1'b0;
    start_trigger();
  endtask

  // Hold the label domain in reset from a word of one line to the same word
  // some lines later, and mark both moments in the captures
  int label_reset_line = -1, label_reset_word = 0, label_reset_lines = 0;

  task automatic label_reset_in_line();
    wait (line_now == 32'(label_reset_line) && history[0].valid);
    repeat (label_reset_word) @(negedge clock);
    $display("[tb] label domain reset from line %0d, %0d words in, for %0d lines", label_reset_line,
             label_reset_word, label_reset_lines);
    for (int h = 0; h < HEADS; h++) $fdisplay(runs_file[h], "X %0d", line_now);
    label_reset = 1'b1;
    wait (line_now == 32'(label_reset_line + label_reset_lines) && history[0].valid);
    repeat (label_reset_word) @(negedge clock);
    for (int h = 0; h < HEADS; h++) $fdisplay(runs_file[h], "Y %0d", line_now);
    label_reset = 1'b0;
  endtask

  // Run the web
  initial begin
    int ends_wanted;
    longint limit;

    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "[tb] +case=<model output> is needed");
    if (!$value$plusargs("out=%s", out_folder)) $fatal(1, "[tb] +out=<capture folder> is needed");
    if (!$value$plusargs("period=%d", period)) period = 2700;
    void'($value$plusargs("loss_head=%d", loss_head));
    void'($value$plusargs("loss_line=%d", loss_line));
    void'($value$plusargs("loss_word=%d", loss_word));
    void'($value$plusargs("loss_lines=%d", loss_lines));
    void'($value$plusargs("reset_line=%d", reset_line));
    void'($value$plusargs("reset_word=%d", reset_word));
    void'($value$plusargs("label_reset_line=%d", label_reset_line));
    void'($value$plusargs("label_reset_word=%d", label_reset_word));
    void'($value$plusargs("label_reset_lines=%d", label_reset_lines));

    // Expect a wrong value in one check, to show that the check can fail
    void'($value$plusargs("break=%s", broken_check));

    read_inputs();
    if (!$value$plusargs("lines=%d", lines) || lines > present.size()) lines = present.size();
    for (int h = 0; h < HEADS; h++) begin
      runs_file[h] = $fopen($sformatf("%s/runs%0d.txt", out_folder, h), "w");
      link_locked[h] = 1'b1;
      lock_return_line[h] = -1;
      link_valid[h] = 1'b0;
      link_data[h] = '0;
    end
    seams_file = $fopen({out_folder, "/seams.txt"}, "w");
    windows_file = $fopen({out_folder, "/windows.txt"}, "w");
    $display("[tb] %s: %0d lines, a line every %0d clocks", case_folder, lines, period);

    repeat (3) @(negedge clock);
    branch_reset = 1'b0;
    @(negedge clock);
    @(negedge clock);

    $display("[tb] loading %0d coefficients", HEADS * HEAD_PIXELS);
    load_coefficients();
    $display("[tb] writing registers.txt");
    load_registers();
    start_trigger();

    fork
      if (reset_line >= 0) reset_in_line();
      if (label_reset_line >= 0) label_reset_in_line();
      forever begin
        @(negedge clock);
        if (trigger_stop_due && !trigger_stopped) begin
          trigger_stopped = 1'b1;
          write_register(BASE_PIXEL + 32'h010, 32'h0);
        end
      end
    join_none

    // Wait for every line end, the flush line and the lines before a reset included
    ends_wanted = lines + 1 + (reset_line >= 0 ? reset_line : 0);
    limit = cycle + longint'(ends_wanted + 20) * period + 20000;
    while (cycle < limit) begin
      @(negedge clock);
      if (line_ends[0] >= ends_wanted && line_ends[1] >= ends_wanted && line_ends[2] >= ends_wanted
          && line_ends[3] >= ends_wanted && trigger_stopped) break;
      if (cycle % (50 * period) == 0)
        $display("[tb] cycle %0d, line %0d, line ends %0d %0d %0d %0d", cycle, line_now, line_ends[0],
                 line_ends[1], line_ends[2], line_ends[3]);
    end
    if (cycle >= limit) error($sformatf("time-out with line ends %0d %0d %0d %0d", line_ends[0],
                                        line_ends[1], line_ends[2], line_ends[3]));

    // Let the last windows finish, then read the counters
    repeat (3 * period) @(negedge clock);
    dump_registers();
    $display("[tb] link FIFO peaks %0d %0d %0d %0d words, %0d triggers decoded", fifo_peak[0],
             fifo_peak[1], fifo_peak[2], fifo_peak[3], trigger_count);

    for (int h = 0; h < HEADS; h++) $fclose(runs_file[h]);
    $fclose(seams_file);
    $fclose(windows_file);
    begin
      int file;
      file = $fopen({out_folder, "/status.txt"}, "w");
      $fdisplay(file, "errors %0d", errors);
      $fdisplay(file, "done");
      $fclose(file);
    end
    $display("[tb] done after %0d cycles with %0d errors", cycle, errors);
    $finish;
  end

endmodule
