// Host interface testbench

// Reset held asynchronously and released after two clocks
module tb_reset_release (
  input  logic clock,
  input  logic hold,
  output logic reset
);
  timeunit 1ps;
  timeprecision 1fs;

  logic [1:0] stages = 2'b11;

  always @(posedge clock or posedge hold)
    if (hold) stages <= 2'b11;
    else stages <= {stages[0], 1'b0};

  assign reset = stages[1];
endmodule

// Register block of one destination domain
module tb_register_block #(
  parameter int DOMAIN = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic muted,
  input  int log_file,
  input  fg_pkg::register_request_t request,
  output fg_pkg::register_response_t response
);
  timeunit 1ps;
  timeprecision 1fs;
  import fg_pkg::*;

  logic [31:0] reset_value [logic [31:0]];
  logic [31:0] written [logic [31:0]];
  register_response_t answer;
  int countdown, served;

  // Load the listed registers of this domain
  initial begin
    string path;
    int file, domain;
    logic [31:0] address, value;
    response = '0;
    if ($value$plusargs("registers=%s", path)) begin
      file = $fopen(path, "r");
      while ($fscanf(file, "%d %h %h", domain, address, value) == 3)
        if (domain == DOMAIN) reset_value[address] = value;
      $fclose(file);
    end
  end

  // A pulse launched just before the reset asserted is still seen at the first edge in reset. One
  // that arrives at a later edge in reset was sent to a block known to be in reset.
  logic reset_before = 1'b1;

  always @(posedge clock) begin
    response.valid <= 1'b0;
    reset_before <= reset;
    if (request.valid && reset && reset_before)
      $fwrite(log_file, "error destinations %0t domain %0d got a request while in reset\n", $time, DOMAIN);

    if (reset) begin
      written.delete();
      countdown = 0;
    end else begin
      // Answer after a few clocks
      if (countdown > 0) begin
        countdown--;
        if (countdown == 0) response <= answer;
      end

      if (request.valid) begin
        if (countdown > 0)
          $fwrite(log_file, "error destinations %0t domain %0d got a request before answering the last\n",
                  $time, DOMAIN);
        served++;
        answer = '0;
        answer.valid = 1'b1;
        if (!reset_value.exists(request.address)) begin
          answer.status = STATUS_NO_REGISTER;
        end else if (request.write) begin
          written[request.address] = request.data;
        end else begin
          answer.data = written.exists(request.address) ? written[request.address]
                                                        : reset_value[request.address];
        end
        countdown = muted ? 0 : 1 + (served + DOMAIN) % 4;
        $fwrite(log_file, "request %0d %0t %0d %08x %08x %0d %08x %0d\n", DOMAIN, $time, request.write,
                request.address, request.data, answer.status, answer.data, muted);
      end
    end
  end
endmodule

module tb_host_domain;
  timeunit 1ps;
  timeprecision 1fs;
  import fg_pkg::*;

  localparam real MEMORY_HALF = 4000.0;
  localparam real LINK_HALF = 6250.0;
  localparam real PIXEL_HALF = 5000.0;
  localparam real LABEL_HALF = 20000.0 / 3.0;
  localparam int PHY_RESET_CLOCKS = 200;
  localparam int FRAME_MEMORY = 1 << 24;
  localparam int RECORD_FIFO_DEPTH = 512;
  localparam int GAP_BYTES = 12;
  localparam logic [3:0] PLL_LOCKED = 4'b1101;
  localparam logic [1:0] SDRAM_STATUS = 2'b10;
  localparam logic [31:0] HISTORY_LINE = 32'h0013_5799;
  localparam logic [31:0] WRITE_OVERRUNS = 32'h0000_0321;

  // Settings from the command line
  string folder;
  real ppm = 100.0;
  real limit_ns = 1.0e9;
  real drain_ns = 60000.0;
  int line_clocks = 3333;
  logic [31:0] start_line = 32'd1000;
  logic [31:0] line_now, line_now_gray;
  int log_file;

  initial begin
    $timeformat(-12, 0, "", 0);
    if (!$value$plusargs("run=%s", folder)) folder = ".";
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("limit_ns=%f", limit_ns));
    void'($value$plusargs("drain_ns=%f", drain_ns));
    void'($value$plusargs("line_clocks=%d", line_clocks));
    void'($value$plusargs("start_line=%h", start_line));
    log_file = $fopen({folder, "/events.txt"}, "w");
    line_now = start_line;
  end

  // Clocks
  bit memory_clock, phy_rx_clock, pixel_clock, label_clock;
  bit [1:0] link_clock;
  real rx_half;

  initial forever #(MEMORY_HALF) memory_clock = !memory_clock;
  initial begin
    #1000;
    forever #(LINK_HALF) link_clock[0] = !link_clock[0];
  end
  initial begin
    #3700;
    forever #(LINK_HALF) link_clock[1] = !link_clock[1];
  end
  initial begin
    #1300;
    forever #(PIXEL_HALF) pixel_clock = !pixel_clock;
  end
  initial begin
    #2100;
    forever #(LABEL_HALF) label_clock = !label_clock;
  end

  // Offset the PHY clock by ppm from the memory clock
  initial begin
    #10;
    rx_half = MEMORY_HALF / (1.0 + ppm * 1.0e-6);
    forever #(rx_half) phy_rx_clock = !phy_rx_clock;
  end

  // Domain resets: 0 link_left, 1 link_right, 2 pixel, 3 label, 4 memory, 5 phy_rx
  logic [5:0] hold = 6'h3F;
  logic [5:0] reset_in;
  logic [5:0] domain_reset_request;
  logic memory_reset, phy_rx_reset, pixel_reset, label_reset;
  logic [1:0] link_reset;
  logic [5:0] domain_in_reset;

  assign reset_in = hold | {domain_reset_request[5], 1'b0, domain_reset_request[3:0]};

  tb_reset_release link_left_release (.clock(link_clock[0]), .hold(reset_in[0]), .reset(link_reset[0]));
  tb_reset_release link_right_release (.clock(link_clock[1]), .hold(reset_in[1]), .reset(link_reset[1]));
  tb_reset_release pixel_release (.clock(pixel_clock), .hold(reset_in[2]), .reset(pixel_reset));
  tb_reset_release label_release (.clock(label_clock), .hold(reset_in[3]), .reset(label_reset));
  tb_reset_release memory_release (.clock(memory_clock), .hold(reset_in[4]), .reset(memory_reset));
  tb_reset_release phy_rx_release (.clock(phy_rx_clock), .hold(reset_in[5]), .reset(phy_rx_reset));

  assign domain_in_reset = {phy_rx_reset, memory_reset, label_reset, pixel_reset, link_reset};

  // Pulse when a domain other than memory enters reset, as the clock and reset block does
  logic [5:0] in_reset_first, in_reset_second, in_reset_previous;
  logic reset_event;

  always @(posedge memory_clock) begin
    if (memory_reset) begin
      in_reset_first <= '1;
      in_reset_second <= '1;
      in_reset_previous <= '1;
      reset_event <= 1'b0;
    end else begin
      in_reset_first <= domain_in_reset;
      in_reset_second <= in_reset_first;
      in_reset_previous <= in_reset_second;
      reset_event <= |(in_reset_second & ~in_reset_previous & 6'b101111);
    end
  end

  // Log every reset edge
  logic [5:0] in_reset_logged = 6'h3F;

  always @(domain_in_reset) begin
    for (int domain = 0; domain < 6; domain++)
      if (domain_in_reset[domain] != in_reset_logged[domain])
        $fwrite(log_file, "reset %0d %0d %0t\n", domain, domain_in_reset[domain], $time);
    in_reset_logged = domain_in_reset;
  end

  // Line number source in the pixel clock, free running through resets
  int line_clock;

  always @(posedge pixel_clock) begin
    if (line_clock == line_clocks - 1) begin
      line_clock <= 0;
      line_now <= line_now + 1'b1;
    end else begin
      line_clock <= line_clock + 1;
    end
    line_now_gray <= line_now ^ (line_now >> 1);
  end

  // Record FIFO, written in the label clock and read in the memory clock
  record_entry_t record_queue [$];
  int record_index [$];
  record_entry_t record_data, armed_entry;
  logic record_valid, record_read;
  bit armed_pending;
  int records_pushed, records_popped, records_lost;
  int wait_clocks, longest_wait;
  longint longest_wait_end;

  always @(posedge memory_clock) begin
    if (memory_reset) begin
      if (record_queue.size() != 0)
        $fwrite(log_file, "flush %0d %0t\n", record_queue.size(), $time);
      records_lost += record_queue.size();
      record_queue.delete();
      record_index.delete();
      record_valid <= 1'b0;
      wait_clocks = 0;

      // Show an armed entry from the edge where the reset ends
      if (armed_pending && memory_release.stages == 2'b10) begin
        record_queue.push_back(armed_entry);
        record_index.push_back(records_pushed);
        $fwrite(log_file, "push %0d %0t %0d %0d\n", records_pushed, $time, armed_entry.line_end, line_now);
        records_pushed++;
        record_valid <= 1'b1;
        record_data <= armed_entry;
        armed_pending = 1'b0;
      end
    end else begin
      if (record_valid && record_read) begin
        $fwrite(log_file, "pop %0d %0t %0d\n", record_index[0], $time, line_now);
        void'(record_queue.pop_front());
        void'(record_index.pop_front());
        records_popped++;
      end
      record_valid <= record_queue.size() != 0;
      if (record_queue.size() != 0) record_data <= record_queue[0];

      // Longest time an entry waits at the head without a read
      if (record_valid && !record_read) wait_clocks++;
      else wait_clocks = 0;
      if (wait_clocks > longest_wait) begin
        longest_wait = wait_clocks;
        longest_wait_end = $time;
      end
    end
  end

  always @(posedge label_clock) begin
    if (label_reset && record_queue.size() != 0) begin
      $fwrite(log_file, "flush %0d %0t\n", record_queue.size(), $time);
      records_lost += record_queue.size();
      record_queue.delete();
      record_index.delete();
    end
  end

  task automatic push_entry(input record_entry_t entry);
    @(posedge label_clock);
    while (record_queue.size() >= RECORD_FIFO_DEPTH) @(posedge label_clock);
    if (memory_reset || label_reset) begin
      $fwrite(log_file, "lost %0d %0t\n", records_pushed, $time);
      records_lost++;
    end else begin
      record_queue.push_back(entry);
      record_index.push_back(records_pushed);
    end
    $fwrite(log_file, "push %0d %0t %0d %0d\n", records_pushed, $time, entry.line_end, line_now);
    records_pushed++;
  endtask

  // Thumbnail source in the memory clock, offering the groups of the thumbnail script as the cutter does
  localparam int THUMBNAIL_MEMORY = 1 << 22;

  typedef struct {
    int number;
    int offset;
    int length;
    bit dropped;
    bit last;
    int gap;
    bit at_release;
  } thumbnail_group_t;

  logic [7:0] thumbnail_bytes [THUMBNAIL_MEMORY];
  thumbnail_group_t group_queue [$];
  thumbnail_group_t group;
  logic thumbnail_valid = 1'b0, thumbnail_last = 1'b0, thumbnail_ready;
  logic [7:0] thumbnail_data = '0;
  logic [31:0] thumbnails_dropped = '0;
  logic group_active = 1'b0;
  logic memory_reset_before = 1'b1;
  int group_byte, idle_clocks;
  longint first_taken;
  int groups_offered, groups_taken, groups_aborted;

  task automatic offer_byte();
    thumbnail_valid <= 1'b1;
    thumbnail_data <= thumbnail_bytes[group.offset + group_byte];
    thumbnail_last <= group_byte == group.length - 1;
  endtask

  task automatic start_group();
    group = group_queue[0];
    group_active = 1'b1;
    group_byte = 0;
    idle_clocks = 0;
    groups_offered++;
    $fwrite(log_file, "thumb_offer %0d %0t\n", group.number, $time);
  endtask

  always @(posedge memory_clock) begin
    memory_reset_before <= memory_reset;
    if (memory_reset && memory_reset_before && thumbnail_ready)
      $fwrite(log_file, "error thumbnail_reset %0t thumbnail_ready high in reset\n", $time);

    if (memory_reset) begin
      // Drop the group in progress and the queue, as a memory reset empties the cutter. Like the cutter,
      // count every thumbnail whose last group was not taken, and every dropped entry not yet started.
      int lost;
      lost = 0;
      if (group_active) begin
        $fwrite(log_file, "thumb_abort %0d %0d %0t\n", group.number, group_byte, $time);
        void'(group_queue.pop_front());
        groups_aborted++;
        lost += group.last;
      end
      while (group_queue.size() != 0 && !group_queue[0].at_release) begin
        $fwrite(log_file, "thumb_abort %0d 0 %0t\n", group_queue[0].number, $time);
        lost += group_queue[0].last || group_queue[0].dropped;
        void'(group_queue.pop_front());
        groups_aborted++;
      end
      group_active = 1'b0;
      thumbnail_valid <= 1'b0;

      // Offer an armed group on the edge where the reset ends, so that the first clock out of reset sees it
      if (memory_release.stages == 2'b10 && group_queue.size() != 0) begin
        start_group();
        lost += group.dropped;
        offer_byte();
      end
      thumbnails_dropped <= thumbnails_dropped + 32'(lost);
    end else begin
      if (thumbnail_valid && thumbnail_ready) begin
        if (group_byte == 0) first_taken = $time;
        group_byte++;
        if (group_byte == group.length) begin
          $fwrite(log_file, "thumb_take %0d %0t %0t %0d\n", group.number, first_taken, $time, line_now);
          void'(group_queue.pop_front());
          group_active = 1'b0;
          groups_taken++;
        end else begin
          idle_clocks = group.gap == 0 ? 0 : $urandom_range(group.gap);
        end
      end

      // Hold the byte until it is taken, otherwise offer the next one after the group's gap
      if (!(thumbnail_valid && !thumbnail_ready)) begin
        if (!group_active && group_queue.size() != 0) begin
          start_group();
          if (group.dropped) thumbnails_dropped <= thumbnails_dropped + 1'b1;
        end
        if (group_active && idle_clocks == 0) begin
          offer_byte();
        end else begin
          thumbnail_valid <= 1'b0;
          if (idle_clocks > 0) idle_clocks--;
        end
      end
    end
  end

  // Device under test
  logic rgmii_rx_control = 1'b0;
  logic [3:0] rgmii_rx_data = '0;
  logic rgmii_tx_clock, rgmii_tx_control;
  logic [3:0] rgmii_tx_data;
  logic phy_mdc, phy_reset_n;
  wire phy_mdio;
  logic [8:0] thumb_width, thumb_height;
  logic thumbnails_enable;
  register_request_t destination_request [4];
  register_response_t destination_response [4];
  logic [3:0] destination_clock, destination_reset;
  logic [3:0] muted = '0;
  register_request_t board_request;
  register_response_t board_response;

  assign destination_clock = {label_clock, pixel_clock, link_clock};
  assign destination_reset = {label_reset, pixel_reset, link_reset};

  /* verilator lint_off PINCONNECTEMPTY */
  host_domain #(.PHY_RESET_CLOCKS(PHY_RESET_CLOCKS)) dut (
    .memory_clock(memory_clock),
    .phy_rx_clock(phy_rx_clock),
    .memory_branch(memory_reset),
    .phy_rx_branch(phy_rx_reset),
    .register_reset(),
    .rgmii_rx_control(rgmii_rx_control),
    .rgmii_rx_data(rgmii_rx_data),
    .rgmii_tx_clock(rgmii_tx_clock),
    .rgmii_tx_control(rgmii_tx_control),
    .rgmii_tx_data(rgmii_tx_data),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_read(record_read),
    .thumbnail_valid(thumbnail_valid),
    .thumbnail_data(thumbnail_data),
    .thumbnail_last(thumbnail_last),
    .thumbnail_ready(thumbnail_ready),
    .line_now_gray(line_now_gray),
    .domain_reset_request(domain_reset_request),
    .domain_in_reset(domain_in_reset),
    .pll_locked(PLL_LOCKED),
    .reset_event(reset_event),
    .sdram_status(SDRAM_STATUS),
    .history_line(HISTORY_LINE),
    .write_overruns(WRITE_OVERRUNS),
`ifdef THUMBNAILS_DROPPED_PORT
    .thumbnails_dropped(thumbnails_dropped),
`endif
    .thumb_width(thumb_width),
    .thumb_height(thumb_height),
    .thumbnails_enable(thumbnails_enable),
    .board_request(board_request),
    .board_response(board_response),
    .link_left_clock(link_clock[0]),
    .link_left_reset(link_reset[0]),
    .link_left_request(destination_request[0]),
    .link_left_response(destination_response[0]),
    .link_right_clock(link_clock[1]),
    .link_right_reset(link_reset[1]),
    .link_right_request(destination_request[1]),
    .link_right_response(destination_response[1]),
    .pixel_clock(pixel_clock),
    .pixel_reset(pixel_reset),
    .pixel_request(destination_request[2]),
    .pixel_response(destination_response[2]),
    .label_clock(label_clock),
    .label_reset(label_reset),
    .label_request(destination_request[3]),
    .label_response(destination_response[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Board registers with idle lines at their pins
  /* verilator lint_off PINCONNECTEMPTY */
  board_registers board (
    .clock(memory_clock),
    .reset({2{memory_reset}}),
    .request(board_request),
    .response(board_response),
    .serial_out(),
    .serial_in(4'hF),
    .i2c_scl_low(),
    .i2c_sda_low(),
    .i2c_scl(1'b1),
    .i2c_sda(1'b1),
    .flash_cs_n(),
    .flash_mosi(),
    .flash_miso(1'b1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar domain = 0; domain < 4; domain++) begin : blocks
    tb_register_block #(.DOMAIN(domain)) block (
      .clock(destination_clock[domain]),
      .reset(destination_reset[domain]),
      .muted(muted[domain]),
      .log_file(log_file),
      .request(destination_request[domain]),
      .response(destination_response[domain])
    );
  end

  // Log the cutter's count as it changes
  always @(thumbnails_dropped) $fwrite(log_file, "thumb_count %0d %0t\n", thumbnails_dropped, $time);

  // Log the settings that leave the block
  always @(thumb_width or thumb_height or thumbnails_enable or domain_reset_request)
    $fwrite(log_file, "outputs %0t %0d %0d %0d %0d\n", $time, thumb_width, thumb_height, thumbnails_enable,
            domain_reset_request);

  // PHY management pins
  longint mdc_edge, mdc_half_min = 64'h7FFF_FFFF_FFFF, mdc_half_max;
  int mdc_edges;

  // Measure MDC only while the memory domain runs
  always @(phy_mdc) begin
    if (!memory_reset) begin
      if (mdc_edges > 0) begin
        if ($time - mdc_edge < mdc_half_min) mdc_half_min = $time - mdc_edge;
        if ($time - mdc_edge > mdc_half_max) mdc_half_max = $time - mdc_edge;
      end
      mdc_edge = $time;
      mdc_edges++;
    end
  end

  always @(posedge memory_reset) mdc_edges = 0;

  always @(phy_reset_n)
    $fwrite(log_file, "phy_reset_n %0d %0t\n", phy_reset_n, $time);

  // PHY receive side: centre-aligned DDR nibbles, low nibble on the rising edge. Each nibble is set a
  // quarter period after the edge before it because a write on the sampling edge would race the capture.
  logic [7:0] frame_bytes [FRAME_MEMORY];
  int frames_sent;

  task automatic drive_byte(input logic [7:0] value, input logic enable, input logic error);
    @(negedge phy_rx_clock);
    #(rx_half / 2.0);
    rgmii_rx_data = value[3:0];
    rgmii_rx_control = enable;
    @(posedge phy_rx_clock);
    #(rx_half / 2.0);
    rgmii_rx_data = value[7:4];
    rgmii_rx_control = enable ^ error;
  endtask

  task automatic drive_frame(input int offset, input int length, input int error_index);
    longint start;
    start = $time;
    for (int index = 0; index < length; index++)
      drive_byte(frame_bytes[offset + index], 1'b1, index == error_index);
    drive_byte(8'h00, 1'b0, 1'b0);
    $fwrite(log_file, "sent %0d %0t %0t %0d\n", frames_sent, start, $time, line_now);
    frames_sent++;
    for (int index = 1; index < GAP_BYTES; index++) drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // PHY transmit side. The models have no output delay, so the data that a PHY would take after its
  // clock delay is already on the pins when the forwarded clock edge is seen.
  logic [3:0] low_nibble;
  logic low_control, in_frame;
  logic [7:0] frame [$];
  longint frame_start;
  logic [31:0] frame_start_line;
  int answers, streams, transmit_errors;

  always @(posedge rgmii_tx_clock) begin
    low_nibble = rgmii_tx_data;
    low_control = rgmii_tx_control;
  end

  always @(negedge rgmii_tx_clock) begin
    if (low_control) begin
      if (!in_frame) begin
        frame_start = $time;
        frame_start_line = line_now;
        in_frame = 1'b1;
      end
      frame.push_back({rgmii_tx_data, low_nibble});
      if (low_control != rgmii_tx_control) begin
        transmit_errors++;
        $fwrite(log_file, "error wire %0t TX_ER in frame byte %0d\n", $time, frame.size() - 1);
      end
    end else if (in_frame) begin
      finish_frame();
    end
  end

  task automatic finish_frame();
    logic stream;
    $fwrite(log_file, "frame %0t %0t %0d %0d %0d ", frame_start, $time, frame_start_line, line_now, frame.size());
    foreach (frame[index]) $fwrite(log_file, "%02x", frame[index]);
    $fwrite(log_file, "\n");

    // Stream datagrams leave from UDP port 18024, everything else is an answer
    stream = frame.size() > 44 && frame[20] == 8'h08 && frame[21] == 8'h00 && frame[31] == 8'd17
             && {frame[42], frame[43]} == 16'd18024;
    if (stream) streams++;
    else answers++;
    frame.delete();
    in_frame = 1'b0;
  endtask

  // Network script: frames, waits for answers, resets and muted blocks
  bit network_done, records_done;

  initial begin
    string command;
    int file, offset, length, error_index, count, domain;
    logic [31:0] line;
    real delay;

    $readmemh({folder, "/frames.hex"}, frame_bytes);
    file = $fopen({folder, "/network.txt"}, "r");
    if (file == 0) $fatal(1, "no network script in %s", folder);

    // Release the resets after power-on
    #(1000000.0);
    hold[4] = 1'b0;
    #(1000000.0);
    hold = '0;
    #(2000000.0);

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "send": begin
          void'($fscanf(file, "%d %d %d", offset, length, error_index));
          drive_frame(offset, length, error_index);
          if (frames_sent % 5000 == 0) begin
            $display("[tb] %0.1f us: %0d frames sent, %0d answers, %0d stream datagrams",
                     $realtime / 1.0e6, frames_sent, answers, streams);
            $fflush;
          end
        end
        "await": begin
          void'($fscanf(file, "%d %f", count, delay));
          fork
            wait (answers >= count);
            #(delay * 1000.0);
          join_any
          disable fork;
          if (answers < count)
            $fwrite(log_file, "timeout %0t %0d %0d\n", $time, count, answers);
        end
        "wait": begin
          void'($fscanf(file, "%f", delay));
          #(delay * 1000.0);
        end
        "wait_line": begin
          void'($fscanf(file, "%h", line));
          while ($signed(line_now - line) < 0) @(posedge pixel_clock);
        end
        "hold": begin
          void'($fscanf(file, "%d", domain));
          hold[domain] = 1'b1;
        end
        "release": begin
          void'($fscanf(file, "%d", domain));
          hold[domain] = 1'b0;
        end
        "mute": begin
          void'($fscanf(file, "%d", domain));
          muted[domain] = 1'b1;
        end
        "unmute": begin
          void'($fscanf(file, "%d", domain));
          muted[domain] = 1'b0;
        end
        "mark": begin
          void'($fscanf(file, "%s", command));
          $fwrite(log_file, "mark %s %0t %0d\n", command, $time, line_now);
          $display("[tb] %0.1f us: %s", $realtime / 1.0e6, command);
          $fflush;
        end
        default: $fatal(1, "unknown network command %s", command);
      endcase
    end
    network_done = 1'b1;
  end

  // Record script: entries pushed at chosen lines, one armed for the end of a memory reset
  initial begin
    string command;
    int file;
    logic [31:0] words [8];
    logic [31:0] line;
    real delay;
    record_entry_t entry;

    file = $fopen({folder, "/records.txt"}, "r");
    if (file == 0) $fatal(1, "no record script in %s", folder);
    #(4000000.0);

    while ($fscanf(file, "%s", command) == 1) begin
      case (command)
        "record": begin
          void'($fscanf(file, "%h %h %h %h %h %h %h %h", words[7], words[6], words[5], words[4],
                        words[3], words[2], words[1], words[0]));
          entry = '0;
          entry.record = {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
          push_entry(entry);
        end
        "armed_record": begin
          void'($fscanf(file, "%h %h %h %h %h %h %h %h", words[7], words[6], words[5], words[4],
                        words[3], words[2], words[1], words[0]));
          armed_entry = '0;
          armed_entry.record = {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
          wait (memory_reset);
          armed_pending = 1'b1;
          wait (!armed_pending);
        end
        "line_end": begin
          void'($fscanf(file, "%h", line));
          entry = '0;
          entry.line_end = 1'b1;
          entry.line = line;
          push_entry(entry);
        end
        "wait_line": begin
          void'($fscanf(file, "%h", line));
          while ($signed(line_now - line) < 0) @(posedge pixel_clock);
        end
        "wait": begin
          void'($fscanf(file, "%f", delay));
          #(delay * 1000.0);
        end
        default: $fatal(1, "unknown record command %s", command);
      endcase
    end
    records_done = 1'b1;
  end

  // Thumbnail script: groups queued at chosen lines, one armed for the end of a memory reset
  bit thumbnails_done;

  initial begin
    string command;
    int file;
    logic [31:0] line;
    real delay;
    thumbnail_group_t item;

    file = $fopen({folder, "/thumbnails.txt"}, "r");
    if (file == 0) begin
      thumbnails_done = 1'b1;
    end else begin
      $readmemh({folder, "/thumbnails.hex"}, thumbnail_bytes);
      #(4000000.0);
      while ($fscanf(file, "%s", command) == 1) begin
        case (command)
          "group", "armed": begin
            void'($fscanf(file, "%d %d %d %d %d %d", item.number, item.offset, item.length, item.dropped, item.last,
                          item.gap));
            item.at_release = command == "armed";
            if (item.at_release) wait (memory_reset);
            group_queue.push_back(item);
          end
          "drain": begin
            void'($fscanf(file, "%f", delay));
            fork
              wait (group_queue.size() == 0);
              #(delay * 1000.0);
            join_any
            disable fork;
          end
          "wait_line": begin
            void'($fscanf(file, "%h", line));
            while ($signed(line_now - line) < 0) @(posedge pixel_clock);
          end
          "wait": begin
            void'($fscanf(file, "%f", delay));
            #(delay * 1000.0);
          end
          default: $fatal(1, "unknown thumbnail command %s", command);
        endcase
      end
      $fclose(file);
      thumbnails_done = 1'b1;
    end
  end

  // Finish once every script is done and the link is quiet
  initial begin
    #(1000.0);
    while (!(network_done && records_done && thumbnails_done) && $realtime < limit_ns * 1000.0) #(100000.0);
    if (!(network_done && records_done && thumbnails_done)) begin
      $fwrite(log_file, "error tb %0t run limit of %0.0f ns reached\n", $time, limit_ns);
      $display("[tb] ERROR: run limit reached");
    end else begin
      #(drain_ns * 1000.0);
    end
    $fwrite(log_file, "summary records %0d %0d %0d\n", records_pushed, records_popped, records_lost);
    $fwrite(log_file, "summary longest_wait %0d %0t\n", longest_wait, longest_wait_end);
    $fwrite(log_file, "summary mdc %0d %0d %0d\n", mdc_edges, mdc_half_min, mdc_half_max);
    $fwrite(log_file, "summary frames %0d %0d %0d %0d\n", frames_sent, answers, streams, transmit_errors);
    $fwrite(log_file, "summary thumbnails %0d %0d %0d %0d\n", groups_offered, groups_taken, groups_aborted,
            group_queue.size());
    $fwrite(log_file, "summary end %0t\n", $time);
    $fclose(log_file);
    $display("[tb] %0.1f us: done, %0d frames sent, %0d answers, %0d stream datagrams",
             $realtime / 1.0e6, frames_sent, answers, streams);
    $finish;
  end

endmodule
