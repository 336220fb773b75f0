// Crossing FIFO monitor

module fifo_monitor #(
  parameter int DEPTH = 512,
  parameter int LEVEL_BITS = 10
) (
  input logic write_clock,
  input logic write_reset,
  input logic write_enable,
  input logic write_full,
  input logic [LEVEL_BITS-1:0] write_level,
  input logic read_clock,
  input logic read_reset,
  input logic read_enable,
  input logic read_valid,
  input logic [LEVEL_BITS-1:0] read_level
);

  // The far side's reset reaches each side through a two-flop synchroniser,
  // so a transfer is allowed in the first two clocks of the far reset and
  // is a fault from the third on.
  localparam int CROSSING_CLOCKS = 2;

  int peak;
  int writes_in_reset, reads_in_reset;
  int write_releases, read_releases;
  int first_writes, first_writes_taken, first_reads;
  int dirty_releases;
  int far_write_clocks, far_read_clocks;
  bit write_reset_before, read_reset_before;
  bit report;

  initial report = $test$plusargs("fifo_report");

  // Count clocks of the far side's reset
  always @(posedge write_clock) begin
    far_write_clocks = read_reset ? far_write_clocks + 1 : 0;
    if (write_enable && !write_full && far_write_clocks > CROSSING_CLOCKS) begin
      if (writes_in_reset == 0)
        $display("[fifo] %0.0f ps: FAIL %m took a write while its read side was in reset", $realtime);
      writes_in_reset = writes_in_reset + 1;
    end
    if (int'(write_level) > peak) peak = int'(write_level);

    // Check the write side empty in the first clock after its release
    if (write_reset_before && !write_reset) begin
      write_releases = write_releases + 1;
      if (write_enable) first_writes = first_writes + 1;
      if (write_enable && !write_full) first_writes_taken = first_writes_taken + 1;
      if (write_level != '0) begin
        dirty_releases = dirty_releases + 1;
        $display("[fifo] %0.0f ps: FAIL %m holds %0d entries at the write side's release", $realtime, write_level);
      end
    end
    write_reset_before = write_reset;
  end

  always @(posedge read_clock) begin
    far_read_clocks = write_reset ? far_read_clocks + 1 : 0;
    if (read_enable && read_valid && far_read_clocks > CROSSING_CLOCKS) begin
      if (reads_in_reset == 0)
        $display("[fifo] %0.0f ps: FAIL %m gave a read while its write side was in reset", $realtime);
      reads_in_reset = reads_in_reset + 1;
    end

    // Check the read side empty in the first clock after its release
    if (read_reset_before && !read_reset) begin
      read_releases = read_releases + 1;
      if (read_enable) first_reads = first_reads + 1;
      if (read_valid || read_level != '0) begin
        dirty_releases = dirty_releases + 1;
        $display("[fifo] %0.0f ps: FAIL %m not empty at the read side's release", $realtime);
      end
    end
    read_reset_before = read_reset;
  end

  final begin
    if (report)
      $display("[fifo] %m: peak %0d of %0d, releases %0d write %0d read", peak, DEPTH, write_releases,
               read_releases);
    $display("[fifo] first %m %0d %0d %0d %0d %0d", write_releases, first_writes, first_writes_taken,
             read_releases, first_reads);
    $display("[fifo] check %m %0d", writes_in_reset + reads_in_reset + dirty_releases);
  end

endmodule

bind async_fifo fifo_monitor #(.DEPTH(DEPTH), .LEVEL_BITS(ADDRESS_BITS + 1)) monitor (
  .write_clock(write_clock), .write_reset(write_reset), .write_enable(write_enable), .write_full(write_full),
  .write_level(write_level), .read_clock(read_clock), .read_reset(read_reset), .read_enable(read_enable),
  .read_valid(read_valid), .read_level(read_level));
