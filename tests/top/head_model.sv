// Line-scan head model

module head_model #(
  parameter int HEAD = 0
) (
  input  logic reference,
  input  logic trigger,
  output logic [3:0] data,
  output logic clock_lane
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam int WORDS_PER_LINE = 2049;
  localparam logic [27:0] TRAINING_WORD = 28'h35A3C96;
  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;
  localparam real TRIGGER_BIT_PS = 100000.0;
  localparam int MAX_EVENTS = 64;

  // Web and schedule files, set by the testbench
  string web_path;
  string schedule_path;
  int web_file;

  // Counters for the log
  int lines_sent;
  int lines_skipped;
  int triggers_seen;
  int trigger_errors;
  int errors_injected;
  bit plugged;

  // Timing: word boundary in bits and ps after the reference edge, triangular phase
  // wander, and the skews of data lanes 0 to 3 and the clock lane
  int phase_bits;
  int phase_ps;
  int wander_ps;
  int wander_period_us;
  int skew_ps [5];

  initial begin
    string text;
    phase_bits = 2 + 3 * HEAD;
    phase_ps = 0;
    wander_ps = 0;
    wander_period_us = 2000;
    skew_ps = '{0, 0, 0, 0, 0};
    if ($value$plusargs($sformatf("head%0d_timing=%%s", HEAD), text))
      if ($sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", phase_bits, phase_ps, wander_ps, wander_period_us,
                  skew_ps[0], skew_ps[1], skew_ps[2], skew_ps[3], skew_ps[4]) != 9)
        $fatal(1, "head %0d: +head%0d_timing needs nine numbers", HEAD, HEAD);
  end

  // Schedule: unplug windows and bit errors, keyed by trigger tag
  bit event_error [MAX_EVENTS];
  int event_first [MAX_EVENTS];
  int event_last [MAX_EVENTS];
  int event_lane [MAX_EVENTS];
  int event_word [MAX_EVENTS];
  int event_words [MAX_EVENTS];
  int event_spacing [MAX_EVENTS];
  int event_count;

  // Measured reference
  real reference_edge;
  real reference_period;
  int stable_periods;

  always @(posedge reference) begin
    real now;
    real period;
    now = $realtime;
    if (reference_edge > 0.0) begin
      period = now - reference_edge;
      if (reference_period > 0.0 && period > reference_period * 0.999 && period < reference_period * 1.001)
        stable_periods = stable_periods + 1;
      else
        stable_periods = 0;

      // Keep the period through a gap in the reference, as when the side's
      // PLL stops, so that the bit times of a word never move back
      if (reference_period == 0.0 || period < reference_period * 1.5) reference_period = period;
    end
    reference_edge = now;
  end

  // Load the schedule lines that name this head
  task automatic load_schedule();
    int file;
    int code;
    string kind;
    int head;
    int first, last, lane, word, words, spacing;
    event_count = 0;
    if (schedule_path == "") return;
    file = $fopen(schedule_path, "r");
    if (file == 0) $fatal(1, "head %0d: cannot open %s", HEAD, schedule_path);
    while (!$feof(file)) begin
      code = $fscanf(file, "%s %d", kind, head);
      if (code != 2) break;
      lane = 0;
      word = 0;
      words = 0;
      spacing = 1;
      if (kind == "unplug") begin
        code = $fscanf(file, "%d %d", first, last);
      end else if (kind == "errors") begin
        code = $fscanf(file, "%d %d %d %d %d", first, lane, word, words, spacing);
        last = first;
      end else begin
        $fatal(1, "head %0d: unknown schedule entry %s", HEAD, kind);
      end
      if (head == HEAD) begin
        if (event_count == MAX_EVENTS) $fatal(1, "head %0d: schedule too long", HEAD);
        event_error[event_count] = kind == "errors";
        event_first[event_count] = first;
        event_last[event_count] = last;
        event_lane[event_count] = lane;
        event_word[event_count] = word;
        event_words[event_count] = words;
        event_spacing[event_count] = spacing;
        event_count = event_count + 1;
      end
    end
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("web_prefix=%s", web_path))
      $fatal(1, "head %0d: +web_prefix is not set", HEAD);
    web_path = $sformatf("%s%0d.words", web_path, HEAD);
    web_file = $fopen(web_path, "rb");
    if (web_file == 0) $fatal(1, "head %0d: cannot open %s", HEAD, web_path);
    if (!$value$plusargs("head_schedule=%s", schedule_path)) schedule_path = "";
    load_schedule();
    plugged = 1'b1;
  end

  // Decode trigger frames: start bit, tag LSB first, even parity, stop bit
  bit line_pending;
  int pending_tag;

  initial forever begin
    bit [18:0] frame;
    @(posedge trigger);
    #(TRIGGER_BIT_PS / 2.0);
    frame[0] = trigger;
    for (int index = 1; index < 19; index++) begin
      #(TRIGGER_BIT_PS);
      frame[index] = trigger;
    end
    #(TRIGGER_BIT_PS / 2.0);
    if (!frame[0] || frame[18] || ^frame[17:1]) begin
      trigger_errors = trigger_errors + 1;
      $display("[head %0d] %0.0f ps: bad trigger frame %b", HEAD, $realtime, frame);
    end else begin
      triggers_seen = triggers_seen + 1;
      pending_tag = int'(frame[16:1]);
      line_pending = 1'b1;
    end
  end

  // Extend a tag to the web line that follows the last one
  int line_base;

  // With +heads_follow_restart a tag far below the last line starts the web
  // again, as the device's line numbers do after a pixel reset
  bit follow_restart;

  initial follow_restart = $test$plusargs("heads_follow_restart");

  function automatic int extend_tag(input int tag);
    int line;
    line = (line_base & ~32'hFFFF) | tag;
    if (follow_restart && line + 16 < line_base) return tag;
    if (line < line_base) line = line + 65536;
    return line;
  endfunction

  function automatic bit unplugged_at(input int tag);
    for (int index = 0; index < event_count; index++)
      if (!event_error[index] && tag >= event_first[index] && tag <= event_last[index])
        return 1'b1;
    return 1'b0;
  endfunction

  // Lane and slot to corrupt in a word of the current line, -1 for none
  function automatic int error_lane(input int tag, input int word);
    for (int index = 0; index < event_count; index++)
      if (event_error[index] && event_first[index] == tag && word >= event_word[index]
          && (word - event_word[index]) % event_spacing[index] == 0
          && (word - event_word[index]) / event_spacing[index] < event_words[index])
        return event_lane[index];
    return -1;
  endfunction

  // Words of one web line, header first, big-endian on file
  bit [31:0] line_words [WORDS_PER_LINE];
  bit line_present;

  task automatic read_line(input int line);
    int code;
    line_present = 1'b0;
    if ($fseek(web_file, line * WORDS_PER_LINE * 4, 0) != 0) return;
    code = $fread(line_words, web_file, 0, WORDS_PER_LINE);
    if (code != WORDS_PER_LINE * 4) return;
    line_present = line_words[0][27] && line_words[0][26];
  endtask

  // Serialise one word per half reference period, lane n carries bits 7n+6 to 7n
  bit [4:0] slot_value;
  int current_tag;
  int word_index;
  bit in_line;

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    logic lane_out;
    always @(slot_value[lane]) lane_out <= #(real'(skew_ps[lane])) slot_value[lane];
    if (lane < 4) begin : g_data
      assign data[lane] = lane_out;
    end else begin : g_clock
      assign clock_lane = lane_out;
    end
  end

  // Heads with equal settings compute equal times, and every time is a whole
  // ps, so their events share simulator time steps. That keeps the run fast.
  function automatic real wander(input real now);
    real cycle;
    real fraction;
    if (wander_ps == 0) return 0.0;
    cycle = real'(wander_period_us) * 1.0e6;
    fraction = now / cycle - $floor(now / cycle);
    return (fraction < 0.5) ? real'(wander_ps) * (4.0 * fraction - 1.0)
                            : real'(wander_ps) * (3.0 - 4.0 * fraction);
  endfunction

  function automatic real whole_ps(input real time_ps);
    return $floor(time_ps + 0.5);
  endfunction

  // Time of bit n after the last reference edge, in whole ps
  function automatic real bit_time(input real edge_time, input real offset, input int n);
    return whole_ps(edge_time + offset + real'(n) * reference_period / 14.0);
  endfunction

  initial begin
    real power_on_us;
    real edge_time;
    real offset;
    int first_bit;
    bit [27:0] word;
    int corrupt;

    // Start once the forwarded reference is steady and the head is powered
    if (!$value$plusargs("heads_on_us=%f", power_on_us)) power_on_us = 0.0;
    wait (stable_periods >= 8);
    if ($realtime < power_on_us * 1.0e6) #(power_on_us * 1.0e6 - $realtime);
    $display("[head %0d] %0.0f ps: reference period %0.1f ps, phase %0d bits %0d ps, wander %0d ps, skews %0d %0d %0d %0d %0d ps",
             HEAD, $realtime, reference_period, phase_bits, phase_ps, wander_ps, skew_ps[0], skew_ps[1],
             skew_ps[2], skew_ps[3], skew_ps[4]);

    forever begin
      // Find the next word boundary from the newest reference edge
      edge_time = reference_edge;
      offset = real'(phase_ps) + whole_ps(wander(edge_time));
      first_bit = phase_bits % 7;
      while (bit_time(edge_time, offset, first_bit) < $realtime + 1.0) first_bit = first_bit + 7;
      #(bit_time(edge_time, offset, first_bit) - $realtime);

      // Pick the word: header and pixels of a pending line, training otherwise
      if (line_pending) begin
        line_pending = 1'b0;
        current_tag = pending_tag;
        plugged = !unplugged_at(current_tag);
        word_index = 0;
        in_line = 1'b0;
        if (plugged) begin
          line_base = extend_tag(current_tag);
          read_line(line_base);
          in_line = line_present;
          if (in_line) lines_sent = lines_sent + 1;
          else lines_skipped = lines_skipped + 1;
        end else begin
          lines_skipped = lines_skipped + 1;
        end
      end
      word = (in_line && word_index < WORDS_PER_LINE) ? line_words[word_index][27:0] : TRAINING_WORD;
      if (in_line && word_index == WORDS_PER_LINE - 1) in_line = 1'b0;

      corrupt = error_lane(current_tag, word_index);
      if (corrupt >= 0 && plugged) begin
        word[7 * corrupt + 3] = !word[7 * corrupt + 3];
        errors_injected = errors_injected + 1;
      end
      word_index = word_index + 1;

      // Send the seven bit slots, MSB first, or hold the lanes when unplugged
      for (int slot = 0; slot < 7; slot++) begin
        if (plugged) begin
          for (int lane = 0; lane < 4; lane++) slot_value[lane] = word[7 * lane + 6 - slot];
          slot_value[4] = CLOCK_PATTERN[6 - slot];
        end else begin
          slot_value = '0;
        end
        if (slot < 6) #(bit_time(edge_time, offset, first_bit + slot + 1) - $realtime);
      end
    end
  end

endmodule
