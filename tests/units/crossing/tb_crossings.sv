// Crossing block testbench

module tb_crossings;
  import fg_pkg::*;

  // Clocks of unrelated periods, in ps
  localparam int PIXEL_PERIOD = 10000;
  localparam int LABEL_PERIOD = 13331;
  localparam int MEMORY_PERIOD = 7919;
  localparam int LINE_CLOCKS = 23;

  // A memory sample may lag the pixel line number by this much, in ps
  localparam longint LAG = 250_000;

  logic pixel_clock = 1'b0, label_clock = 1'b0, memory_clock = 1'b0;
  always #(PIXEL_PERIOD / 2) pixel_clock = !pixel_clock;
  always #(LABEL_PERIOD / 2) label_clock = !label_clock;
  always #(MEMORY_PERIOD / 2) memory_clock = !memory_clock;

  // Domain resets, asserted at any time and released in their own clock
  logic pixel_hold = 1'b1, label_hold = 1'b1, memory_hold = 1'b1;
  logic pixel_reset, label_reset, memory_reset;

  reset_sync pixel_sync (.clock(pixel_clock), .reset_in(pixel_hold), .reset(pixel_reset));
  reset_sync label_sync (.clock(label_clock), .reset_in(label_hold), .reset(label_reset));
  reset_sync memory_sync (.clock(memory_clock), .reset_in(memory_hold), .reset(memory_reset));

  // Crossing block
  logic [HEADS-1:0] run_write, run_full, run_read, run_valid;
  logic [77:0] run_write_data [HEADS];
  logic [HEADS-1:0][77:0] run_read_data;
  logic record_write, record_full, record_none_free, record_read, record_valid;
  record_entry_t record_write_data, record_read_data;
  logic [31:0] line_now, line_now_gray;
  logic label_reset_seen;

  // Every end takes its domain's reset as its leaf
  crossings dut (
    .*,
    .run_write_reset({HEADS{pixel_reset}}),
    .run_read_reset({HEADS{label_reset}}),
    .record_write_reset(label_reset),
    .record_read_reset(memory_reset),
    .line_reset(pixel_reset)
  );

  // Receive the line number as the host does, without its reset
  logic [31:0] line_gray_seen, line_seen;

  sync_bits #(.WIDTH(32)) receiver_sync (
    .clock(memory_clock), .reset(1'b0), .in(line_now_gray), .out(line_gray_seen));

  always_ff @(posedge memory_clock)
    for (int bit_index = 0; bit_index < 32; bit_index++)
      line_seen[bit_index] <= ^(line_gray_seen >> bit_index);

  // Line number source, cleared by a pixel reset like the line aligner
  int line_clock;
  int unsigned jump;

  always_ff @(posedge pixel_clock) begin
    if (pixel_reset) begin
      line_now <= '0;
      line_clock <= 0;
    end else if (line_clock == LINE_CLOCKS - 1) begin
      line_clock <= 0;
      line_now <= line_now + 1 + jump;
    end else begin
      line_clock <= line_clock + 1;
    end
  end

  // History of the line number, for judging memory samples
  longint change_time [$];
  logic [31:0] change_value [$];

  initial begin
    change_time.push_back(0);
    change_value.push_back('0);
  end

  always @(line_now) begin
    change_time.push_back($time);
    change_value.push_back(line_now);
  end

  // Return whether the pixel side held the value within the lag
  function automatic bit recently_held(logic [31:0] value, longint now);
    for (int index = change_time.size() - 1; index >= 0; index--) begin
      longint ended = index == change_time.size() - 1 ? now : change_time[index + 1];
      if (ended < now - LAG) return 1'b0;
      if (change_value[index] === value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Judge every memory sample of the line number
  int wrong_samples, samples, first_after_memory_reset;
  logic memory_reset_before = 1'b1;
  bit judging = 1'b0;

  always @(negedge memory_clock) begin
    if (judging) begin
      samples++;
      if (!recently_held(line_seen, $time)) begin
        wrong_samples++;
        if (wrong_samples <= 10)
          $display("[tb] %0t: memory side sees line %0d, which the pixel side did not hold", $time,
                   line_seen);
      end
      if (memory_reset_before && !memory_reset) begin
        first_after_memory_reset++;
        if (!recently_held(line_seen, $time))
          $display("[tb] %0t: wrong line in the first memory clock after its reset", $time);
      end
    end
    memory_reset_before = memory_reset;
    while (change_time.size() > 2 && change_time[1] < $time - 2 * LAG) begin
      void'(change_time.pop_front());
      void'(change_value.pop_front());
    end
  end

  // Run traffic through the FIFOs. The run FIFO of head 0 and the record
  // FIFO carry counts, so any word that was never written shows.
  logic [31:0] run_count, record_count;
  int run_order_errors, record_order_errors, port_errors;
  logic [31:0] run_last, record_last;

  always_comb begin
    run_write = '0;
    run_write[0] = !pixel_reset && !run_full[0];
    for (int head = 0; head < HEADS; head++) run_write_data[head] = {46'd0, run_count};
    record_write = !label_reset && !record_full;
    record_write_data = '0;
    record_write_data.line = record_count;
  end

  always_ff @(posedge pixel_clock)
    if (run_write[0]) run_count <= run_count + 1'b1;
  always_ff @(posedge label_clock)
    if (record_write) record_count <= record_count + 1'b1;

  assign run_read = {HEADS{!label_reset}};
  assign record_read = !memory_reset;

  // Check that every word read is newer than the last
  always_ff @(posedge label_clock) begin
    if (!label_reset && run_valid[0]) begin
      if (run_read_data[0][31:0] <= run_last && run_read_data[0][31:0] != 0) run_order_errors++;
      run_last <= run_read_data[0][31:0];
    end
  end

  always_ff @(posedge memory_clock) begin
    if (!memory_reset && record_valid) begin
      if (record_read_data.line <= record_last && record_read_data.line != 0) record_order_errors++;
      record_last <= record_read_data.line;
    end
  end

  // Check the ports of a FIFO whose far side is in reset, allowing three near
  // clocks for the far reset to cross
  int pixel_seen_by_label, label_seen_by_pixel, label_seen_by_memory, memory_seen_by_label;

  always_ff @(posedge label_clock) begin
    pixel_seen_by_label <= pixel_reset ? pixel_seen_by_label + 1 : 0;
    memory_seen_by_label <= memory_reset ? memory_seen_by_label + 1 : 0;
    if (pixel_seen_by_label > 3 && run_valid[0]) port_errors++;
    if (memory_seen_by_label > 3 && !record_full) port_errors++;
  end

  always_ff @(posedge pixel_clock) begin
    label_seen_by_pixel <= label_reset ? label_seen_by_pixel + 1 : 0;
    if (label_seen_by_pixel > 3 && !run_full[0]) port_errors++;
  end

  always_ff @(posedge memory_clock) begin
    label_seen_by_memory <= label_reset ? label_seen_by_memory + 1 : 0;
    if (label_seen_by_memory > 3 && record_valid) port_errors++;
  end

  // Check the own side from the second clock of its reset, when the reset has
  // taken effect, through the first clock after it
  logic pixel_reset_before, label_reset_before, memory_reset_taken;

  always_ff @(posedge pixel_clock) begin
    pixel_reset_before <= pixel_reset;
    if (judging && pixel_reset_before && !run_full[0]) port_errors++;
  end

  always_ff @(posedge label_clock) begin
    label_reset_before <= label_reset;
    if (judging && label_reset_before && (run_valid[0] || !record_full)) port_errors++;
  end

  always_ff @(posedge memory_clock) begin
    memory_reset_taken <= memory_reset;
    if (judging && memory_reset_taken && record_valid) port_errors++;
  end

`include "tally.svh"

  // Hold one or more domains in reset from a random moment mid-traffic
  task automatic reset_domains(bit pixel, bit label, bit memory, int clocks);
    #($urandom_range(PIXEL_PERIOD * 37, 0));
    if (pixel) pixel_hold = 1'b1;
    if (label) label_hold = 1'b1;
    if (memory) memory_hold = 1'b1;
    #(clocks * PIXEL_PERIOD + $urandom_range(PIXEL_PERIOD, 0));
    pixel_hold = 1'b0;
    label_hold = 1'b0;
    memory_hold = 1'b0;
    #(LINE_CLOCKS * PIXEL_PERIOD * 6);
  endtask

  // Run one case a number of times and judge it
  task automatic run_case(string name, bit pixel, bit label, bit memory, int unsigned step, int repeats);
    int wrong_before, port_before, run_before, record_before;
    wrong_before = wrong_samples;
    port_before = port_errors;
    run_before = run_order_errors;
    record_before = record_order_errors;
    $display("[tb] %s, %0d times", name, repeats);
    for (int trial = 0; trial < repeats; trial++) begin
      jump = step;
      #(LINE_CLOCKS * PIXEL_PERIOD * 3);
      jump = 0;
      reset_domains(pixel, label, memory, 8 + trial % 13);
    end
    $display("[tb] %s: %0d wrong line samples", name, wrong_samples - wrong_before);
    check($sformatf("%s: no wrong line sample", name), wrong_samples == wrong_before);
    check($sformatf("%s: FIFO ports not ready in reset and the first clock after",
                    name), port_errors == port_before);
    check($sformatf("%s: FIFO words in order", name),
          run_order_errors == run_before && record_order_errors == record_before);
  endtask

  initial begin
    int cases;
    jump = 0;
    run_count = 0;
    record_count = 0;
    run_last = 0;
    record_last = 0;
    if (!$value$plusargs("cases=%d", cases)) cases = 40;
    $timeformat(-12, 0, " ps", 0);
    $display("[tb] pixel %0d ps, label %0d ps, memory %0d ps", PIXEL_PERIOD, LABEL_PERIOD,
             MEMORY_PERIOD);

    // Leave reset and let the first lines cross
    #(PIXEL_PERIOD * 20);
    pixel_hold = 1'b0;
    label_hold = 1'b0;
    memory_hold = 1'b0;
    #(PIXEL_PERIOD * 20);
    judging = 1'b1;
    #(LINE_CLOCKS * PIXEL_PERIOD * 40);
    check("line number follows the pixel side", wrong_samples == 0 && samples > 0);

    run_case("pixel reset alone", 1, 0, 0, 0, cases);
    run_case("memory reset alone", 0, 0, 1, 0, cases);
    run_case("pixel and memory reset together", 1, 0, 1, 0, cases);
    run_case("label reset alone", 0, 1, 0, 0, cases);
    run_case("pixel and label reset together", 1, 1, 0, 0, cases);
    run_case("line number jump of 1,000 without a reset", 0, 0, 0, 1000, cases);

    check($sformatf("line number right in the first memory clock after each of %0d memory resets",
                    first_after_memory_reset), first_after_memory_reset == 2 * cases);
    $display("[tb] %0d memory samples, %0d wrong", samples, wrong_samples);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
