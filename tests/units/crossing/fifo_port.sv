// FIFO port under reset

module fifo_port #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input logic write_clock,
  input logic write_reset,
  input logic read_clock,
  input logic read_reset,
  input logic quiet
);

  localparam int TAG_BITS = WIDTH < 32 ? WIDTH : 32;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;

  logic write_enable = 1'b0, read_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0, read_data;
  logic write_full, read_valid;
  logic [LEVEL_BITS-1:0] write_level, read_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .OUTPUT_REGISTER(OUTPUT_REGISTER)) fifo (.*);

  // Count the resets of either side at the port's own reset inputs
  int resets_started, resets_released;

  always @(posedge write_reset) resets_started++;
  always @(posedge read_reset) resets_started++;
  always @(negedge write_reset) resets_released++;
  always @(negedge read_reset) resets_released++;

  // Words taken by the write side, oldest first. A word may go missing only
  // when a reset of either side starts after it is taken, or when the read
  // side was in reset as it was taken. A word read after the end of a later
  // reset is stale.
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    int epoch;
    bit read_side_in_reset;
  } taken_t;

  taken_t taken [$];

  // Attempt a write in every clock of the write reset, in the first clock
  // after either side's release and at random otherwise, each with its own tag
  logic [31:0] attempt = '0;
  bit write_reset_before = 1'b1, read_reset_before = 1'b1;
  bit read_reset_at_write = 1'b1, write_reset_at_read = 1'b1;

  always @(negedge write_clock) begin
    write_enable = write_reset || write_reset_before || read_reset_at_write && !read_reset
                   || (!quiet && $urandom_range(3) != 0);
    write_data = '0;
    write_data[TAG_BITS-1:0] = attempt[TAG_BITS-1:0];
  end

  // Attempt a read in the same way, and read everything while quiet
  always @(negedge read_clock)
    read_enable = read_reset || read_reset_before || write_reset_at_read && !write_reset || quiet
                  || $urandom_range(1) != 0;

  // Catch a far release that comes after the near side's falling edge
  always @(negedge read_reset) write_enable = 1'b1;
  always @(negedge write_reset) read_enable = 1'b1;

  // Judge the write side at each write clock
  int write_releases, write_first_attempts, write_first_taken, write_errors;
  int far_read_releases, write_after_far_release, taken_after_far_release;

  always @(posedge write_clock) begin
    if (read_reset_at_write && !read_reset) begin
      far_read_releases++;
      if (write_enable) write_after_far_release++;
      if (write_enable && !write_full) taken_after_far_release++;
    end
    if (write_reset_before && !write_reset) begin
      write_releases++;
      if (write_enable) write_first_attempts++;
      if (write_enable && !write_full) write_first_taken++;
      if (write_level != 0) begin
        write_errors++;
        $display("[tb] %0t: FAIL %m holds %0d words at the write release", $time, write_level);
      end
    end
    if (write_enable && !write_full) begin
      if (write_reset) begin
        write_errors++;
        $display("[tb] %0t: FAIL %m took a write in its write reset", $time);
      end
      taken.push_back('{tag: write_data[TAG_BITS-1:0], epoch: resets_started,
                        read_side_in_reset: read_reset});
    end
    if (write_enable) attempt++;
    write_reset_before = write_reset;
    read_reset_at_write = read_reset;
  end

  // Judge the read side at each read clock. The head word is registered, so
  // a word shown in the clock in which the reset rises is the last one of the
  // old traffic.
  int read_releases, read_first_attempts, read_errors;
  int far_write_releases, read_after_far_release;
  int words_read, phantom_words, lost_words, stale_words;

  function automatic bit may_be_lost(taken_t word);
    return word.read_side_in_reset || word.epoch < resets_started;
  endfunction

  always @(posedge read_clock) begin
    if (write_reset_at_read && !write_reset) begin
      far_write_releases++;
      if (read_enable) read_after_far_release++;
    end
    if (read_reset_before && !read_reset) begin
      read_releases++;
      if (read_enable) read_first_attempts++;
      if (read_valid || read_level != 0) begin
        read_errors++;
        $display("[tb] %0t: FAIL %m not empty in the first clock after the read release", $time);
      end
    end
    if (read_enable && read_valid) begin
      automatic int found = -1;
      if (read_reset && read_reset_before) begin
        read_errors++;
        $display("[tb] %0t: FAIL %m gave a word in its read reset", $time);
      end
      foreach (taken[index])
        if (found < 0 && taken[index].tag == read_data[TAG_BITS-1:0]) found = index;
      if (found < 0) begin
        phantom_words++;
        if (phantom_words <= 3) $display("[tb] %0t: FAIL %m read %h, never taken", $time, read_data);
      end else begin
        for (int index = 0; index < found; index++)
          if (!may_be_lost(taken[index])) begin
            lost_words++;
            if (lost_words <= 3) $display("[tb] %0t: FAIL %m lost %h", $time, taken[index].tag);
          end
        if (taken[found].epoch < resets_released) begin
          stale_words++;
          if (stale_words <= 3)
            $display("[tb] %0t: FAIL %m read %h after the end of a reset that followed it", $time,
                     taken[found].tag);
        end
        for (int index = 0; index <= found; index++) void'(taken.pop_front());
      end
      words_read++;
    end
    read_reset_before = read_reset;
    write_reset_at_read = write_reset;
  end

  // Count the words still held after a quiet spell that were never excused
  function automatic int unread();
    int count = 0;
    foreach (taken[index])
      if (!may_be_lost(taken[index])) count++;
    return count;
  endfunction

endmodule
