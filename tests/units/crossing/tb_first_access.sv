// First access after each domain reset

module tb_first_access;

  // Clock periods in ps, unrelated to each other, in DOMAIN_RESET order with memory at 4
  localparam int LINK_LEFT = 0, LINK_RIGHT = 1, PIXEL = 2, LABEL = 3, MEMORY = 4, PHY_RX = 5;
  localparam string DOMAIN_NAMES [6] = '{"link_left", "link_right", "pixel", "label", "memory", "phy_rx"};
  localparam real PERIODS [6] = '{12500.0, 12507.3, 10000.0, 13331.0, 7919.0, 8000.8};

  // Each domain's clock and its reset, released through its own synchroniser
  logic [5:0] clocks, hold = '1, resets;

  for (genvar domain = 0; domain < 6; domain++) begin : g_domain
    logic clock = 1'b0;
    always #(PERIODS[domain] / 2.0) clock = !clock;
    assign clocks[domain] = clock;
    reset_sync sync (.clock, .reset_in(hold[domain]), .reset(resets[domain]));
  end

  // Crossing FIFOs with the widths, depths and clocks of their instances
  logic quiet = 1'b0;

  fifo_port #(.WIDTH(29), .DEPTH(512)) link_left_fifo (
    .write_clock(clocks[LINK_LEFT]), .write_reset(resets[LINK_LEFT]),
    .read_clock(clocks[PIXEL]), .read_reset(resets[PIXEL]), .quiet);
  fifo_port #(.WIDTH(29), .DEPTH(512)) link_right_fifo (
    .write_clock(clocks[LINK_RIGHT]), .write_reset(resets[LINK_RIGHT]),
    .read_clock(clocks[PIXEL]), .read_reset(resets[PIXEL]), .quiet);
  fifo_port #(.WIDTH(78), .DEPTH(fg_pkg::RUN_FIFO_DEPTH)) run_fifo (
    .write_clock(clocks[PIXEL]), .write_reset(resets[PIXEL]),
    .read_clock(clocks[LABEL]), .read_reset(resets[LABEL]), .quiet);
  fifo_port #(.WIDTH(36), .DEPTH(512), .OUTPUT_REGISTER(1'b1)) history_fifo (
    .write_clock(clocks[PIXEL]), .write_reset(resets[PIXEL]),
    .read_clock(clocks[MEMORY]), .read_reset(resets[MEMORY]), .quiet);
  fifo_port #(.WIDTH(229), .DEPTH(512)) record_fifo (
    .write_clock(clocks[LABEL]), .write_reset(resets[LABEL]),
    .read_clock(clocks[MEMORY]), .read_reset(resets[MEMORY]), .quiet);
  fifo_port #(.WIDTH(10), .DEPTH(16)) frame_fifo (
    .write_clock(clocks[PHY_RX]), .write_reset(resets[PHY_RX]),
    .read_clock(clocks[MEMORY]), .read_reset(resets[MEMORY]), .quiet);

  // One register bridge per destination domain
  bridge_port bridge_link_left (
    .memory_clock(clocks[MEMORY]), .memory_reset(resets[MEMORY]),
    .destination_clock(clocks[LINK_LEFT]), .destination_reset(resets[LINK_LEFT]));
  bridge_port bridge_link_right (
    .memory_clock(clocks[MEMORY]), .memory_reset(resets[MEMORY]),
    .destination_clock(clocks[LINK_RIGHT]), .destination_reset(resets[LINK_RIGHT]));
  bridge_port bridge_pixel (
    .memory_clock(clocks[MEMORY]), .memory_reset(resets[MEMORY]),
    .destination_clock(clocks[PIXEL]), .destination_reset(resets[PIXEL]));
  bridge_port bridge_label (
    .memory_clock(clocks[MEMORY]), .memory_reset(resets[MEMORY]),
    .destination_clock(clocks[LABEL]), .destination_reset(resets[LABEL]));

`include "tally.svh"

  // Hold one domain in reset from a random moment mid-traffic, for 10 to 22
  // of its clocks, then let the traffic run on. A bridge answers the request
  // made four memory clocks into a destination reset five clocks after it
  // takes it, and that must end before the release for the first request
  // after it to be made.
  task automatic reset_alone(int domain);
    #($urandom_range(40) * PERIODS[PIXEL] + $urandom_range(int'(PERIODS[PIXEL])));
    hold[domain] = 1'b1;
    #((10 + $urandom_range(12)) * PERIODS[domain] + $urandom_range(int'(PERIODS[domain])));
    hold[domain] = 1'b0;
    #(120 * PERIODS[LABEL]);
  endtask

  // Report a FIFO's first accesses and judge its two sides and its words
  `define FIFO_CHECKS(port, write_domain, read_domain) \
    $display("[tb] %s: %0d write releases, %0d first-clock writes (%0d taken), %0d read releases, %0d first-clock reads", \
             `"port`", port.write_releases, port.write_first_attempts, port.write_first_taken, \
             port.read_releases, port.read_first_attempts); \
    $display("[tb] %s: %0d first-clock writes after %0d read releases (%0d taken), %0d first-clock reads after %0d write releases", \
             `"port`", port.write_after_far_release, port.far_read_releases, port.taken_after_far_release, \
             port.read_after_far_release, port.far_write_releases); \
    check(`"port.write_release`", port.write_errors == 0 && port.write_releases == reset_count[write_domain] + 1 && \
          port.write_first_attempts == port.write_releases && port.write_after_far_release == port.far_read_releases); \
    check(`"port.read_release`", port.read_errors == 0 && port.read_releases == reset_count[read_domain] + 1 && \
          port.read_first_attempts == port.read_releases && port.read_after_far_release == port.far_write_releases); \
    $display("[tb] %s: %0d words read, %0d never taken, %0d lost, %0d stale, %0d left unread", `"port`", \
             port.words_read, port.phantom_words, port.lost_words, port.stale_words, port.unread()); \
    check(`"port.words`", port.words_read > 0 && port.phantom_words == 0 && port.lost_words == 0 && \
          port.stale_words == 0 && port.unread() == 0);

  // Report a bridge's first requests and judge each side
  `define BRIDGE_CHECKS(port, destination) \
    $display("[tb] %s: %0d memory releases, %0d first-clock requests (%0d with ready), %0d wrong", `"port`", \
             port.memory_releases, port.memory_first_attempts, port.memory_first_ready, port.memory_first_errors); \
    $display("[tb] %s: %0d destination releases, %0d first-clock requests, %0d wrong, %0d accesses answered", \
             `"port`", port.destination_releases, port.destination_first_attempts, port.destination_first_errors, \
             port.answered); \
    $display("[tb] %s: clocks from the take to the response, shortest and longest: %0d to %0d plain, %0d to %0d after a memory release, %0d to %0d after a destination release, %0d to %0d in a destination reset", \
             `"port`", port.shortest[0], port.longest[0], port.shortest[2], port.longest[2], port.shortest[3], \
             port.longest[3], port.shortest[1], port.longest[1]); \
    check(`"port.memory_reset`", port.memory_errors == 0 && port.memory_releases == reset_count[MEMORY] + 1); \
    check(`"port.memory_first`", port.memory_first_errors == 0 && \
          port.memory_first_attempts == port.memory_releases); \
    check(`"port.destination_reset`", port.destination_errors == 0 && port.answer_errors == 0 && \
          port.answered > reset_count[destination] && port.destination_releases == reset_count[destination] + 1); \
    check(`"port.destination_first`", port.destination_first_errors == 0 && port.not_idle_at_release == 0 && \
          port.destination_first_attempts == port.destination_releases);

  int reset_count [6];

  initial begin
    int cases;
    if (!$value$plusargs("cases=%d", cases)) cases = 40;
    $timeformat(-12, 0, " ps", 0);

    // Release the memory domain first, so that every destination release
    // after it has a request waiting
    #(PERIODS[PIXEL] * 10);
    hold[MEMORY] = 1'b0;
    #(PERIODS[PIXEL] * 10);
    hold = '0;
    #(PERIODS[PIXEL] * 200);

    for (int domain = 0; domain < 6; domain++) begin
      $display("[tb] %s reset alone, %0d times", DOMAIN_NAMES[domain], cases);
      for (int trial = 0; trial < cases; trial++) begin
        reset_alone(domain);
        reset_count[domain]++;
      end
    end

    // Let every FIFO drain before the words are counted
    quiet = 1'b1;
    #(30_000_000);

    `FIFO_CHECKS(link_left_fifo, LINK_LEFT, PIXEL)
    `FIFO_CHECKS(link_right_fifo, LINK_RIGHT, PIXEL)
    `FIFO_CHECKS(run_fifo, PIXEL, LABEL)
    `FIFO_CHECKS(history_fifo, PIXEL, MEMORY)
    `FIFO_CHECKS(record_fifo, LABEL, MEMORY)
    `FIFO_CHECKS(frame_fifo, PHY_RX, MEMORY)
    `BRIDGE_CHECKS(bridge_link_left, LINK_LEFT)
    `BRIDGE_CHECKS(bridge_link_right, LINK_RIGHT)
    `BRIDGE_CHECKS(bridge_pixel, PIXEL)
    `BRIDGE_CHECKS(bridge_label, LABEL)

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
