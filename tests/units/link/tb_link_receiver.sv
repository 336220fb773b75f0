// Head link receiver testbench

module tb_link_receiver;
  timeunit 1ps;
  timeprecision 1fs;
  import fg_pkg::*;

  localparam real REFERENCE_HALF = 12500.0;
  localparam real BIT_TIME = 25000.0 / 14.0;
  localparam real TAP_TIME = 25.0;
  localparam int MARGIN_TAPS = 10;
  localparam int LOCK_LIMIT = 5000;
  localparam int GAP_WORDS = 64;
  localparam int BURST_START = 100;
  localparam int BURST_WORDS = 20;
  localparam int GARBAGE_LIMIT = 8;
  localparam int CLOCK_FAILURE_LIMIT = 4;
  localparam int ERROR_COUNT = 16;
  localparam int ERROR_SPAN = 256;
  localparam int ERROR_SPACING = 17;
  localparam int SHORT_LINE = 512;
  localparam int LINE_PERIOD = 2667;
  localparam int RETURN_LINES = 16;
  localparam int RETURN_LIMIT = 8 * LINE_PERIOD;

  // Settings from the command line
  int phase, lane_skew [5];
  int pixel_words, line_count;
  int return_words;
  bit training_pixels;
  bit full;
  string broken_check = "";
  int errors;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("[tb] ERROR at %0t ps: %s", $realtime, text);
  endtask

  // Reference, PLL, edge clock and divider
  bit reference;
  bit pixel_clock;
  wire fast_clock, slow_clock, pll_locked, edge_clock, link_clock;

  always #(REFERENCE_HALF) reference = !reference;
  always #5000 pixel_clock = !pixel_clock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(14), .CLKOS_CPHASE(0), .CLKOS_FPHASE(0)
  ) pll (
    .CLKI(reference), .CLKFB(fast_clock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(fast_clock), .CLKOS(slow_clock), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Start the gearing with the edge clock stopped, as the side's start-up does
  logic [5:0] start_step = '0;
  logic gearbox_reset = 1'b1, edge_stop = 1'b1, ready = 1'b0;

  always @(posedge slow_clock) begin
    if (!pll_locked) begin
      start_step <= '0;
      gearbox_reset <= 1'b1;
      edge_stop <= 1'b1;
      ready <= 1'b0;
    end else begin
      if (start_step != '1) start_step <= start_step + 1'b1;
      gearbox_reset <= start_step < 6'd16;
      edge_stop <= start_step < 6'd32;
      ready <= start_step == '1;
    end
  end

  ECLKSYNCB edge_sync (.ECLKI(fast_clock), .STOP(edge_stop), .ECLKO(edge_clock));

  CLKDIVF #(.DIV("3.5")) divider (
    .CLKI(edge_clock), .RST(gearbox_reset), .ALIGNWD(1'b0), .CDIVX(link_clock));

  logic link_reset, pixel_reset;

  reset_sync link_sync (.clock(link_clock), .reset_in(!ready), .reset(link_reset));
  reset_sync pixel_sync (.clock(pixel_clock), .reset_in(!ready), .reset(pixel_reset));

  // Receiver and the side's registers
  logic [3:0] data_pad = '0;
  logic clock_pad = 1'b0;
  logic [28:0] link_data;
  logic link_valid;
  logic locked, training, lost;
  logic [2:0] clock_slip;
  logic [3:0][6:0] data_taps;
  logic [15:0] word_errors;
  logic [31:0] retrains;
  register_request_t request = '0;
  register_response_t response;

  link_receiver receiver (
    .edge_clock,
    .clock(link_clock),
    .reset({2{link_reset}}),
    .gearbox_reset,
    .data_pad,
    .clock_pad,
    .pixel_clock,
    .pixel_reset,
    .link_read(1'b1),
    .link_data,
    .link_valid,
    .locked,
    .training,
    .lost,
    .clock_slip,
    .data_taps,
    .word_errors,
    .retrains
  );

  link_registers #(.FIRST_HEAD(0)) registers (
    .clock(link_clock),
    .reset(link_reset),
    .request,
    .response,
    .locked({1'b0, locked}),
    .training({1'b0, training}),
    .lost({1'b0, lost}),
    .clock_slip({3'd0, clock_slip}),
    .data_taps({28'd0, data_taps}),
    .word_errors({16'd0, word_errors}),
    .retrains({32'd0, retrains})
  );

  // Head words, training unless the script holds a word
  typedef struct packed {
    logic clock_broken;
    logic [27:0] word;
  } head_word_t;

  head_word_t script [$];
  logic [27:0] sent [$];
  int line_start, lines_queued;
  bit head_stopped;

  function automatic logic [27:0] with_parity(input logic [27:0] word);
    word[BIT_PARITY] = 1'b0;
    word[BIT_PARITY] = ^word;
    return word;
  endfunction

  function automatic head_word_t next_word();
    head_word_t entry;
    if (script.size() == 0) return '{clock_broken: 1'b0, word: TRAINING_WORD};
    entry = script.pop_front();
    if (entry.word != TRAINING_WORD) sent.push_back(entry.word);
    return entry;
  endfunction

  task automatic queue_pixels(input int words);
    for (int w = 0; w < words; w++)
      script.push_back('{1'b0, with_parity({1'b1, 3'b000, training_pixels ? TRAINING_WORD[23:0] : 24'($urandom)})});
  endtask

  task automatic queue_line(input int words, input int gap = GAP_WORDS);
    line_start = script.size();
    script.push_back('{1'b0, with_parity({1'b1, 1'b1, 2'b00, 8'h5A, 16'(lines_queued)})});
    queue_pixels(words);
    repeat (gap) script.push_back('{1'b0, TRAINING_WORD});
    lines_queued++;
  endtask

  // Spoil words of the line queued last, before any of it is sent
  task automatic flip_parity(input int pixel);
    script[line_start + 1 + pixel].word[0] = !script[line_start + 1 + pixel].word[0];
  endtask

  task automatic break_clock(input int pixel, input int count);
    for (int w = pixel; w < pixel + count; w++) script[line_start + 1 + w].clock_broken = 1'b1;
  endtask

  // Serialise two words per reference cycle, lane n carries bits 7n+6 to 7n, MSB first
  task automatic send_lane(input int lane, input head_word_t first, input head_word_t second);
    head_word_t entry;
    #(real'(phase + lane_skew[lane]) + 2.0 * BIT_TIME);
    for (int k = 0; k < 14; k++) begin
      entry = k < 7 ? first : second;
      if (lane == 4) clock_pad = entry.clock_broken ? !CLOCK_PATTERN[6 - k % 7] : CLOCK_PATTERN[6 - k % 7];
      else data_pad[lane] = entry.word[7 * lane + 6 - k % 7];
      #(BIT_TIME);
    end
  endtask

  always @(posedge reference) begin
    head_word_t first, second;
    if (!head_stopped) begin
      first = next_word();
      second = next_word();
      for (int lane = 0; lane < 5; lane++) begin
        automatic int index = lane;
        fork
          send_lane(index, first, second);
        join_none
      end
    end
  end

  // Collect the link FIFO output in the pixel clock
  logic [28:0] received [$];

  always @(posedge pixel_clock)
    if (!pixel_reset && link_valid) received.push_back(link_data);

  // Count link clocks
  longint link_cycle;

  always @(posedge link_clock) link_cycle <= link_cycle + 1;

  task automatic wait_lock(input string what, input longint started, input longint limit = LOCK_LIMIT);
    if (broken_check == "lock_time") limit = 100;
    while (!locked && link_cycle - started < 3 * limit) @(posedge link_clock);
    if (!locked) error($sformatf("%s: no lock within %0d link clocks", what, 3 * limit));
    else if (link_cycle - started > limit)
      error($sformatf("%s: lock after %0d link clocks, the limit is %0d", what, link_cycle - started, limit));
    $display("[tb] %s: locked after %0d link clocks, clock slip %0d, taps %0d %0d %0d %0d", what,
             link_cycle - started, clock_slip, data_taps[0], data_taps[1], data_taps[2], data_taps[3]);
  endtask

  task automatic drain();
    wait (script.size() == 0);
    repeat (64) @(posedge link_clock);
  endtask

  // Compare the received entries with the words sent from index first
  task automatic check_words(input string what, input int first);
    int count;
    count = sent.size() - first;
    if (received.size() != count)
      error($sformatf("%s: %0d entries received, %0d words sent", what, received.size(), count));
    for (int i = 0; i < received.size() && i < count; i++) begin
      if (received[i] !== {1'b0, sent[first + i]} + (broken_check == "words" && i == 0 ? 1 : 0)) begin
        error($sformatf("%s: entry %0d is %07h, sent %07h", what, i, received[i], sent[first + i]));
        break;
      end
    end
    $display("[tb] %s: %0d words received as sent", what, received.size());
    received.delete();
  endtask

  // Check a line cut by a loss: a prefix of the words sent, then at most a few
  // words read while the head was failing, then exactly one loss marker
  task automatic check_cut(input string what, input int first, input int shortest, input int longest);
    int prefix, marker;
    prefix = 0;
    while (prefix < received.size() && first + prefix < sent.size()
           && received[prefix] === {1'b0, sent[first + prefix]})
      prefix++;
    marker = -1;
    for (int i = 0; i < received.size(); i++)
      if (received[i][28]) begin
        if (marker >= 0) error($sformatf("%s: a second loss marker at entry %0d", what, i));
        else marker = i;
        if (received[i][27:0] != '0) error($sformatf("%s: loss marker with word bits set", what));
      end
    if ((marker < 0) != (broken_check == "marker"))
      error($sformatf("%s: %s", what, marker < 0 ? "no loss marker" : "loss marker where none was expected"));
    if (broken_check == "prefix") shortest = longest + 1;
    if (prefix < shortest || prefix > longest)
      error($sformatf("%s: %0d words as sent before the loss, expected %0d to %0d", what, prefix,
                      shortest, longest));
    if (marker >= 0 && (marker < prefix || marker > prefix + GARBAGE_LIMIT))
      error($sformatf("%s: loss marker at entry %0d after %0d good words", what, marker, prefix));
    if (marker >= 0 && marker != received.size() - 1)
      error($sformatf("%s: %0d entries after the loss marker", what, received.size() - 1 - marker));
    $display("[tb] %s: %0d words as sent, loss marker at entry %0d of %0d", what, prefix, marker,
             received.size());
    received.delete();
  endtask

  // Follow a loss in the line queued last
  task automatic expect_loss(input string what, input int mark, input int shortest, input int longest,
                             input int retrain_count, input int error_count);
    wait (script.size() <= GAP_WORDS);
    check_status({"after the ", what}, 1'b0, 1'b1, 1'b1, retrain_count - 1, error_count, error_count);
    wait (script.size() == 0);
    wait_lock({"retraining after the ", what}, link_cycle);
    check_cut(what, mark, shortest, longest);
    check_status({"relocked after the ", what}, 1'b1, 1'b0, 1'b0, retrain_count, error_count, error_count);
    check_eyes({"retraining after the ", what});
  endtask

  // Register access in the link clock. The trainer outputs are kept as the
  // register samples them, because a training head can move its taps meanwhile.
  logic [2:0] request_slip;
  logic [3:0][6:0] request_taps;

  task automatic access(input bit write, input logic [11:0] offset, output logic [1:0] status,
                        output logic [31:0] value);
    @(negedge link_clock);
    request.valid = 1'b1;
    request.write = write;
    request.address = BASE_HEAD + 32'(offset);
    request.data = 32'hFFFF_FFFF;
    request_slip = clock_slip;
    request_taps = data_taps;
    @(negedge link_clock);
    request = '0;
    if (!response.valid) error($sformatf("no response to offset %03h in the next clock", offset));
    status = response.status;
    value = response.data;
  endtask

  task automatic check_status(input string what, input bit want_locked, input bit want_training,
                              input bit want_lost, input int retrain_count, input int least_errors,
                              input int most_errors);
    logic [1:0] status;
    logic [31:0] value;

    access(1'b0, 12'h000, status, value);
    if (broken_check == "register") want_locked = !want_locked;
    if (status != STATUS_DONE) error($sformatf("%s: LINK_STATUS status %0d", what, status));
    if (value[0] != want_locked || value[1] != want_training || value[2] != want_lost)
      error($sformatf("%s: LINK_STATUS %08h, expected locked %0d training %0d lost %0d", what, value,
                      want_locked, want_training, want_lost));
    if (value[7:3] != '0 || value[15:11] != '0) error($sformatf("%s: LINK_STATUS reserved bits %08h", what, value));
    if (value[10:8] != request_slip)
      error($sformatf("%s: LINK_STATUS slip %0d, trainer %0d", what, value[10:8], request_slip));
    if (value[31:16] < least_errors || value[31:16] > most_errors)
      error($sformatf("%s: LINK_STATUS word errors %0d, expected %0d to %0d", what, value[31:16],
                      least_errors, most_errors));

    access(1'b0, 12'h004, status, value);
    if (broken_check == "retrains") retrain_count++;
    if (status != STATUS_DONE || value != retrain_count)
      error($sformatf("%s: LINK_RETRAINS %0d with status %0d, expected %0d", what, value, status, retrain_count));

    access(1'b0, 12'h008, status, value);
    if (status != STATUS_DONE) error($sformatf("%s: LANE_DELAY status %0d", what, status));
    for (int lane = 0; lane < 4; lane++) begin
      if (value[8 * lane + 7]) error($sformatf("%s: LANE_DELAY bit %0d set", what, 8 * lane + 7));
      if (value[8 * lane +: 7] != request_taps[lane])
        error($sformatf("%s: LANE_DELAY lane %0d reads %0d, trainer %0d", what, lane, value[8 * lane +: 7],
                        request_taps[lane]));
    end
    $display("[tb] %s: LINK_STATUS %08h, LINK_RETRAINS %0d, LANE_DELAY %08h", what,
             {word_errors, 5'd0, clock_slip, 5'd0, lost, training, locked}, retrains, value);
  endtask

  // The centred tap must put every data sample well inside its eye
  real sample_phase;

  always @(posedge edge_clock) sample_phase = $realtime - BIT_TIME * $floor($realtime / BIT_TIME);

  task automatic check_eyes(input string what, input real least = 0.25 * BIT_TIME);
    real transition, distance, margin, smallest;
    if (broken_check == "margin") least = BIT_TIME;
    smallest = BIT_TIME;
    for (int lane = 0; lane < 4; lane++) begin
      transition = real'(phase + lane_skew[lane]) + 2.0 * BIT_TIME + TAP_TIME * real'(data_taps[lane]);
      distance = sample_phase - transition;
      distance = distance - BIT_TIME * $floor(distance / BIT_TIME);
      margin = distance < BIT_TIME - distance ? distance : BIT_TIME - distance;
      if (margin < smallest) smallest = margin;
      if (margin < least)
        error($sformatf("%s: lane %0d samples %0.0f ps from a bit edge at tap %0d", what, lane, margin,
                        data_taps[lane]));
    end
    $display("[tb] %s: smallest margin %0.0f ps", what, smallest);
  endtask

  // Stop the head, then bring it back in the middle of a line at the full
  // line rate, so that training words come only in the line gaps
  task automatic return_mid_line();
    longint started;
    int mark;
    string what;

    // Stop the head until it is lost
    training_pixels = $test$plusargs("training_pixels");
    what = training_pixels ? "returning head, training pixels" : "returning head";
    $display("[tb] %s after %0d line words, %0d training words a line", what, return_words,
             LINE_PERIOD - 1 - pixel_words);
    head_stopped = 1'b1;
    script.delete();
    repeat (300) @(posedge link_clock);
    if (locked || !lost) error({what, ": the stopped head was not lost"});

    // Resume with the rest of a line and then whole lines
    queue_pixels(return_words);
    repeat (LINE_PERIOD - 1 - pixel_words) script.push_back('{1'b0, TRAINING_WORD});
    repeat (RETURN_LINES) queue_line(pixel_words, LINE_PERIOD - 1 - pixel_words);
    @(posedge reference);
    started = link_cycle;
    head_stopped = 1'b0;
    wait_lock(what, started, RETURN_LIMIT);

    // Line words that look like training words on some lanes can cut a lane's
    // run short, so then only the margin that the trainer proves is checked
    if (training_pixels) check_eyes(what, MARGIN_TAPS * TAP_TIME);
    else check_eyes(what);

    // Check a clean line once the returning traffic has gone
    wait (script.size() == 0);
    repeat (64) @(posedge link_clock);
    training_pixels = 1'b0;
    received.delete();
    mark = sent.size();
    queue_line(pixel_words);
    drain();
    check_words("line after the return", mark);
  endtask

  // Run the link
  initial begin
    int mark, cut;
    longint clean;
    logic [1:0] status;
    logic [31:0] value;

    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    for (int lane = 0; lane < 5; lane++)
      if (!$value$plusargs($sformatf("skew%0d=%%d", lane), lane_skew[lane])) lane_skew[lane] = 0;
    if (!$value$plusargs("pixels=%d", pixel_words)) pixel_words = HEAD_WORDS;
    if (!$value$plusargs("lines=%d", line_count)) line_count = 2;
    if (!$value$plusargs("returning=%d", return_words)) return_words = -1;
    full = $test$plusargs("full");
    void'($value$plusargs("break=%s", broken_check));
    $display("[tb] phase %0d ps, lane skews %0d %0d %0d %0d ps, clock lane %0d ps", phase, lane_skew[0],
             lane_skew[1], lane_skew[2], lane_skew[3], lane_skew[4]);

    // Train on clean training words from the release of the link reset
    wait (!link_reset);
    clean = link_cycle;
    repeat (100) @(posedge link_clock);
    check_status("training", 1'b0, 1'b1, 1'b0, 0, 0, 0);
    wait_lock("first training", clean);
    check_status("locked", 1'b1, 1'b0, 1'b0, 1, 0, 0);
    check_eyes("first training");

    // Other addresses of the side
    access(1'b0, 12'h00C, status, value);
    if (status != STATUS_NO_REGISTER) error($sformatf("MISSED_LINES answered with status %0d", status));
    access(1'b1, 12'h000, status, value);
    if (status != STATUS_DONE) error($sformatf("write to LINK_STATUS answered with status %0d", status));
    access(1'b0, 12'h000, status, value);
    if (value[0] != 1'b1) error("a write changed LINK_STATUS");

    // Lines on a locked head
    mark = sent.size();
    repeat (line_count) queue_line(pixel_words);
    drain();
    check_words("clean lines", mark);

    if (full) begin
      // Break the clock lane for 1, 2 and 3 clocks, then twice for 3 clocks one apart
      $display("[tb] clock lane failures below the limit");
      mark = sent.size();
      queue_line(SHORT_LINE);
      break_clock(100, 1);
      break_clock(200, 2);
      break_clock(300, broken_check == "clock_run" ? CLOCK_FAILURE_LIMIT : CLOCK_FAILURE_LIMIT - 1);
      break_clock(400, CLOCK_FAILURE_LIMIT - 1);
      break_clock(400 + CLOCK_FAILURE_LIMIT, CLOCK_FAILURE_LIMIT - 1);
      drain();
      check_words("clock lane failures below the limit", mark);
      check_status("clock lane failures below the limit", 1'b1, 1'b0, 1'b0, 1, 0, 0);

      // Break it four times in a row
      $display("[tb] clock lane failures at the limit");
      mark = sent.size();
      queue_line(SHORT_LINE);
      break_clock(BURST_START, CLOCK_FAILURE_LIMIT);

      // Expect the last broken word to be missing when the clock slip is below 3,
      // because the data lanes then trail the clock lane by one word
      cut = 1 + BURST_START + CLOCK_FAILURE_LIMIT - (clock_slip < 3 ? 1 : 0);
      expect_loss("clock lane loss", mark, cut, cut, 2, 0);

      // Spread 15 parity errors over 239 words, then add a 16th 256 words after the first
      $display("[tb] word errors below the limit");
      mark = sent.size();
      queue_line(SHORT_LINE);
      for (int k = 0; k < ERROR_COUNT - 1; k++) flip_parity(BURST_START + k * ERROR_SPACING);
      flip_parity(BURST_START + ERROR_SPAN - (broken_check == "error_window" ? 1 : 0));
      drain();
      check_words("word errors below the limit", mark);
      check_status("word errors below the limit", 1'b1, 1'b0, 1'b0, 2, ERROR_COUNT, ERROR_COUNT);

      // Move the 16th error one word closer
      $display("[tb] word errors at the limit");
      mark = sent.size();
      queue_line(SHORT_LINE);
      for (int k = 0; k < ERROR_COUNT - 1; k++) flip_parity(BURST_START + k * ERROR_SPACING);
      flip_parity(BURST_START + ERROR_SPAN - 1);
      expect_loss("error window", mark, 1 + BURST_START + ERROR_SPAN, 1 + BURST_START + ERROR_SPAN, 3,
                  2 * ERROR_COUNT);

      // Send a burst of parity errors in the middle of a line
      $display("[tb] error burst");
      mark = sent.size();
      queue_line(pixel_words);
      for (int w = BURST_START; w < BURST_START + BURST_WORDS; w++) flip_parity(w);
      wait (script.size() <= GAP_WORDS);
      check_status("after the error burst", 1'b0, 1'b1, 1'b1, 3, 3 * ERROR_COUNT, 3 * ERROR_COUNT);
      wait (script.size() == 0);
      wait_lock("retraining after the error burst", link_cycle);
      check_cut("error burst", mark, 1 + BURST_START + 15, 1 + BURST_START + BURST_WORDS);
      check_status("relocked", 1'b1, 1'b0, 1'b0, 4, 3 * ERROR_COUNT, 3 * ERROR_COUNT);
      check_eyes("retraining after the error burst");

      mark = sent.size();
      queue_line(pixel_words);
      drain();
      check_words("line after the burst", mark);

      // Stop the head in the middle of a line, the pads hold their last level
      $display("[tb] stopped head");
      mark = sent.size();
      queue_line(pixel_words);
      wait (script.size() <= pixel_words / 2);
      head_stopped = 1'b1;
      script.delete();
      cut = sent.size();
      repeat (300) @(posedge link_clock);
      check_status("head stopped", 1'b0, 1'b1, 1'b1, 4, 3 * ERROR_COUNT, 3 * ERROR_COUNT + GARBAGE_LIMIT);
      check_cut("stopped head", mark, cut - mark, cut - mark);

      // Resume training
      head_stopped = 1'b0;
      wait_lock("retraining after the stop", link_cycle);
      check_status("relocked after the stop", 1'b1, 1'b0, 1'b0, 5, 3 * ERROR_COUNT,
                   3 * ERROR_COUNT + GARBAGE_LIMIT);
      check_eyes("retraining after the stop");
      mark = sent.size();
      queue_line(pixel_words);
      drain();
      check_words("line after the stop", mark);
    end

    if (return_words >= 0) return_mid_line();

    $display("[tb] %0d words sent, %0d errors", sent.size(), errors);
    $display("%s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Give up on a hung run
  initial begin
    #($test$plusargs("full") || $test$plusargs("returning") ? 4000000000.0 : 1000000000.0);
    error("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
