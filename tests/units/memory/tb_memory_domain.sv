// Memory domain testbench

module tb_memory_domain;
  import fg_pkg::*;

  localparam int POWER_UP_CLOCKS = 400;
  localparam int MAX_SOURCES = 64;
  localparam int ROW_WORDS = 2048;
  localparam int REGISTER_TIMEOUT = 64;

  // Global and memory register offsets
  localparam logic [31:0] ID = 32'h0000_0000;
  localparam logic [31:0] VERSION = 32'h0000_0004;
  localparam logic [31:0] SESSION = 32'h0000_0008;
  localparam logic [31:0] DOMAIN_RESET = 32'h0000_000C;
  localparam logic [31:0] DOMAIN_STATUS = 32'h0000_0010;
  localparam logic [31:0] LINE_NOW = 32'h0000_0014;
  localparam logic [31:0] RECORDS_SENT = 32'h0000_0018;
  localparam logic [31:0] RECORDS_DROPPED = 32'h0000_001C;
  localparam logic [31:0] STREAM_SEQUENCE = 32'h0000_0020;
  localparam logic [31:0] THUMBNAILS_DROPPED = 32'h0000_0024;
  localparam logic [31:0] MAC_HIGH = 32'h0000_0030;
  localparam logic [31:0] MAC_LOW = 32'h0000_0034;
  localparam logic [31:0] DEVICE_IP = 32'h0000_0038;
  localparam logic [31:0] HOST_IP = 32'h0000_003C;
  localparam logic [31:0] HOST_PORT = 32'h0000_0040;
  localparam logic [31:0] STREAM_CONTROL = 32'h0000_0044;
  localparam logic [31:0] THUMB_WIDTH = 32'h0003_0000;
  localparam logic [31:0] THUMB_HEIGHT = 32'h0003_0004;
  localparam logic [31:0] SDRAM_STATUS = 32'h0003_0008;
  localparam logic [31:0] HISTORY_LINE = 32'h0003_000C;
  localparam logic [31:0] WRITE_OVERRUNS = 32'h0003_0010;

  // Clocks. The SDRAM sees its clock 7.5 ns after the memory clock: the
  // CLKOS phase of 4.0 ns, 3.0 ns from ODDRX1F to the pad and 0.5 ns of
  // flight, as in the I/O timing budget.
  logic pixel_clock = 1'b0;
  logic clock = 1'b0;
  logic device_clock = 1'b0;
  real clock_lag = 7.5;

  initial forever #5 pixel_clock = ~pixel_clock;

  initial begin
    #1.3;
    forever #4 clock = ~clock;
  end

  initial begin
    void'($value$plusargs("clock_lag=%f", clock_lag));
    #(1.3 + clock_lag);
    forever #4 device_clock = ~device_clock;
  end

  // Device under test
  logic pixel_reset = 1'b1;
  logic reset = 1'b1;

  // The domain's branches fall a clock before the resets that the testbench
  // sees, so that its leaves fall with them
  logic pixel_branch = 1'b1;
  logic memory_branch = 1'b1;
  pixel_word_t history [HEADS];
  logic [13:0] history_x_start [HEADS], history_seam_left [HEADS], history_seam_right [HEADS];
  logic record_taken;
  logic taken_from_list = 1'b0, taken_by_probe = 1'b0;
  record_entry_t record = '0;

  assign record_taken = taken_from_list || taken_by_probe;
  logic [8:0] thumb_width, thumb_height;
  logic thumbnails_enable;
  logic [1:0] sdram_status;
  logic [31:0] history_line, write_overruns, thumbnails_dropped;
  logic thumbnail_valid, thumbnail_last;
  logic thumbnail_ready = 1'b0;
  logic [7:0] thumbnail_data;
  wire [63:0] sdram_dq;
  logic [7:0] sdram_dqm;
  logic [11:0] sdram_address;
  logic [1:0] sdram_bank;
  logic sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;

  memory_domain #(
    .POWER_UP_CLOCKS(POWER_UP_CLOCKS)
  ) dut (
    .pixel_clock,
    .pixel_branch(pixel_branch),
    .history,
    .history_x_start,
    .history_seam_left,
    .history_seam_right,
    .clock,
    .branch({2{memory_branch}}),
    .controller_reset(),
    .record_taken,
    .record,
    .thumb_width,
    .thumb_height,
    .thumbnails_enable,
    .sdram_status,
    .history_line,
    .write_overruns,
    .thumbnails_dropped,
    .thumbnail_valid,
    .thumbnail_data,
    .thumbnail_last,
    .thumbnail_ready,
    .sdram_dq,
    .sdram_dqm,
    .sdram_address,
    .sdram_bank,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_cke
  );

  // Memory register block, joined as in the host interface
  register_request_t request = '0;
  register_response_t response;
  logic [5:0] domain_reset_request;
  logic [47:0] device_mac;
  logic [31:0] device_ip, host_ip;
  logic [15:0] host_port;
  logic stream_enable;

  memory_registers registers (
    .clock,
    .reset,
    .request,
    .response,
    .session(32'd1),
    .line_now(32'd0),
    .records_sent(32'd0),
    .records_dropped(32'd0),
    .stream_sequence(32'd0),
    .pll_locked(4'hF),
    .domain_in_reset(6'd0),
    .sdram_status,
    .history_line,
    .write_overruns,
    .thumbnails_dropped,
    .domain_reset_request,
    .device_mac,
    .device_ip,
    .host_ip,
    .host_port,
    .stream_enable,
    .thumbnails_enable,
    .thumb_width,
    .thumb_height
  );

  // Two x32 devices side by side. The 0.5 ns data flight back to the FPGA
  // is added to tAC and tOH.
  sdram_model #(
    .POWER_UP(3000.0), .T_AC(5.9), .T_OH(3.0), .NAME("device_a")
  ) device_a (
    .clock(device_clock), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .bank(sdram_bank), .address(sdram_address),
    .dqm(sdram_dqm[3:0]), .dq(sdram_dq[31:0])
  );

  sdram_model #(
    .POWER_UP(3000.0), .T_AC(5.9), .T_OH(3.0), .NAME("device_b")
  ) device_b (
    .clock(device_clock), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .bank(sdram_bank), .address(sdram_address),
    .dqm(sdram_dqm[7:4]), .dq(sdram_dq[63:32])
  );

  // Count errors by check
  int errors_of [string];
  int shown_of [string];

  function automatic void error(input string check, input string message);
    if (!errors_of.exists(check)) begin
      errors_of[check] = 0;
      shown_of[check] = 0;
    end
    errors_of[check]++;
    if (shown_of[check] < 20) begin
      shown_of[check]++;
      $display("ERROR %s: %s", check, message);
    end
  endfunction

  // Read the options
  string folder;
  string break_check = "";
  int stall_percent = 0;
  int ready_low_row = -1, ready_low_rows = 0;
  int memory_reset_row = -1, memory_reset_word = 0, memory_reset_clocks = 20;
  int pixel_reset_row = -1, pixel_reset_word = 0, pixel_reset_clocks = 20, restart_gap = 0;
  int settle_clocks = 20000;
  int expected_overruns = 0;
  bit overruns_seen = 1'b0;
  int thumb_width_setting = 64, thumb_height_setting = 64;
  int seed = 1;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "+folder= is missing");
    void'($value$plusargs("break=%s", break_check));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready_low_row=%d", ready_low_row));
    void'($value$plusargs("ready_low_rows=%d", ready_low_rows));
    void'($value$plusargs("memory_reset_row=%d", memory_reset_row));
    void'($value$plusargs("memory_reset_word=%d", memory_reset_word));
    void'($value$plusargs("memory_reset_clocks=%d", memory_reset_clocks));
    void'($value$plusargs("pixel_reset_row=%d", pixel_reset_row));
    void'($value$plusargs("pixel_reset_word=%d", pixel_reset_word));
    void'($value$plusargs("pixel_reset_clocks=%d", pixel_reset_clocks));
    void'($value$plusargs("restart_gap=%d", restart_gap));
    void'($value$plusargs("settle=%d", settle_clocks));
    void'($value$plusargs("thumb_width=%d", thumb_width_setting));
    void'($value$plusargs("thumb_height=%d", thumb_height_setting));
    void'($value$plusargs("overruns=%d", expected_overruns));
    overruns_seen = $test$plusargs("overruns_seen");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // Load the stimulus tables
  logic [23:0] pixel_words [MAX_SOURCES * HEADS * ROW_WORDS];
  int source_x_start [MAX_SOURCES][HEADS];
  int source_seam_left [MAX_SOURCES][HEADS];
  int source_seam_right [MAX_SOURCES][HEADS];
  int source_blank [MAX_SOURCES][HEADS];
  int source_lost [MAX_SOURCES][HEADS];
  logic [31:0] row_number [$];
  int row_source [$], row_period [$], row_density [$];
  int record_row [$], record_delay [$];
  logic [291:0] record_value [$];
  int dump_rows [$];

  task automatic load_tables();
    int handle, count;
    int source, head, x_start, seam_left, seam_right, blank, lost, period, density, delay, row;
    logic [31:0] line;
    logic [291:0] value;

    $readmemh({folder, "/pixels.hex"}, pixel_words);

    handle = $fopen({folder, "/sources.txt"}, "r");
    if (handle == 0) $fatal(1, "no sources.txt");
    while ($fscanf(handle, "%d %d %d %d %d %d %d", source, head, x_start, seam_left, seam_right,
                   blank, lost) == 7) begin
      source_x_start[source][head] = x_start;
      source_seam_left[source][head] = seam_left;
      source_seam_right[source][head] = seam_right;
      source_blank[source][head] = blank;
      source_lost[source][head] = lost;
    end
    $fclose(handle);

    handle = $fopen({folder, "/lines.txt"}, "r");
    if (handle == 0) $fatal(1, "no lines.txt");
    while ($fscanf(handle, "%d %d %d %d", line, source, period, density) == 4) begin
      row_number.push_back(line);
      row_source.push_back(source);
      row_period.push_back(period);
      row_density.push_back(density);
    end
    $fclose(handle);

    handle = $fopen({folder, "/records.txt"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%d %d %h", row, delay, value) == 3) begin
        record_row.push_back(row);
        record_delay.push_back(delay);
        record_value.push_back(value);
      end
      $fclose(handle);
    end

    handle = $fopen({folder, "/dump.txt"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%d", row) == 1) dump_rows.push_back(row);
      $fclose(handle);
    end
    count = row_number.size();
    $display("[tb] %0d lines, %0d records, %0d rows to dump", count, record_row.size(), dump_rows.size());
  endtask

  // Log events for the checker
  int events;
  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  // Fill the rows with a pattern that no line writes, so that a column that
  // is never written shows up
  function automatic logic [31:0] fill_word(input int bank, input int row, input int column, input int half);
    return 32'hA5C3_5A3C ^ {row[11:0], bank[1:0], column[8:0], half[0], 8'h00};
  endfunction

  task automatic fill_rows();
    foreach (dump_rows[index]) begin
      for (int bank = 0; bank < 4; bank++)
        for (int column = 0; column < 512; column++) begin
          device_a.poke(bank, dump_rows[index], column, fill_word(bank, dump_rows[index], column, 0));
          device_b.poke(bank, dump_rows[index], column, fill_word(bank, dump_rows[index], column, 1));
        end
    end
  endtask

  // Inputs driven from initial blocks change 1 ns after the clock edge,
  // because Verilator runs a non-blocking assignment there as a blocking one
  task automatic next_clock();
    @(posedge clock);
    #1;
  endtask

  task automatic next_pixel_clock();
    @(posedge pixel_clock);
    #1;
  endtask

  // Register accesses, started 1 ns after an edge. The address is set two
  // clocks ahead of the request pulse, as the register master does.
  logic bus_busy = 1'b0;

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value, output bit answered,
                        input bit address_early = 1'b1);
    int waited;
    bus_busy = 1'b1;
    request.write = write;
    request.address = address;
    request.data = data;
    if (address_early) repeat (2) next_clock();
    request.valid = 1'b1;
    next_clock();
    request.valid = 1'b0;
    answered = 1'b0;
    for (waited = 0; waited < REGISTER_TIMEOUT; waited++) begin
      next_clock();
      if (response.valid) begin
        answered = 1'b1;
        break;
      end
    end
    status = response.status;
    value = response.data;
    bus_busy = 1'b0;
  endtask

  task automatic expect_register(input string check, input string name, input logic [31:0] address,
                                 input logic [1:0] status_expected, input logic [31:0] value_expected);
    logic [1:0] status;
    logic [31:0] value;
    bit answered;
    wait (!bus_busy);
    next_clock();
    access(1'b0, address, 32'd0, status, value, answered);
    if (!answered) error(check, $sformatf("%s (0x%08h) read gave no answer within %0d clocks", name, address,
                                          REGISTER_TIMEOUT));
    else if (status != status_expected)
      error(check, $sformatf("%s (0x%08h) read status %0d, expected %0d at cycle %0d", name, address, status,
                             status_expected, cycle));
    else if (status == STATUS_DONE && value != value_expected)
      error(check, $sformatf("%s (0x%08h) read 0x%08h, expected 0x%08h at cycle %0d", name, address, value,
                             value_expected, cycle));
    $fwrite(events, "A %0d %08h %0d %08h\n", cycle, address, status, value);
  endtask

  task automatic write_register(input string check, input string name, input logic [31:0] address,
                                input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    bit answered;
    wait (!bus_busy);
    next_clock();
    access(1'b1, address, data, status, value, answered);
    if (!answered || status != STATUS_DONE)
      error(check, $sformatf("%s (0x%08h) write of 0x%08h answered %0d with status %0d", name, address, data,
                             answered, status));
  endtask

  // Check the reset values of the register map
  task automatic check_reset_values();
    logic [31:0] id_expected = break_check == "registers" ? 32'h4647_5232 : 32'h4647_5231;
    expect_register("registers", "ID", ID, STATUS_DONE, id_expected);
    expect_register("registers", "VERSION", VERSION, STATUS_DONE, 32'h0001_0000);
    expect_register("registers", "SESSION", SESSION, STATUS_DONE, 32'd1);
    expect_register("registers", "DOMAIN_RESET", DOMAIN_RESET, STATUS_DONE, 32'd0);
    expect_register("registers", "DOMAIN_STATUS", DOMAIN_STATUS, STATUS_DONE, 32'h0000_000F);
    expect_register("registers", "LINE_NOW", LINE_NOW, STATUS_DONE, 32'd0);
    expect_register("registers", "RECORDS_SENT", RECORDS_SENT, STATUS_DONE, 32'd0);
    expect_register("registers", "RECORDS_DROPPED", RECORDS_DROPPED, STATUS_DONE, 32'd0);
    expect_register("registers", "STREAM_SEQUENCE", STREAM_SEQUENCE, STATUS_DONE, 32'd0);
    expect_register("registers", "THUMBNAILS_DROPPED", THUMBNAILS_DROPPED, STATUS_DONE, 32'd0);
    expect_register("registers", "MAC_HIGH", MAC_HIGH, STATUS_DONE, 32'h0000_0250);
    expect_register("registers", "MAC_LOW", MAC_LOW, STATUS_DONE, 32'hC2A4_4701);
    expect_register("registers", "DEVICE_IP", DEVICE_IP, STATUS_DONE, 32'hC0A8_0164);
    expect_register("registers", "HOST_IP", HOST_IP, STATUS_DONE, 32'hC0A8_0101);
    expect_register("registers", "HOST_PORT", HOST_PORT, STATUS_DONE, 32'h0000_4648);
    expect_register("registers", "STREAM_CONTROL", STREAM_CONTROL, STATUS_DONE, 32'd1);
    expect_register("registers", "THUMB_WIDTH", THUMB_WIDTH, STATUS_DONE, 32'd64);
    expect_register("registers", "THUMB_HEIGHT", THUMB_HEIGHT, STATUS_DONE, 32'd64);
    expect_register("registers", "SDRAM_STATUS", SDRAM_STATUS, STATUS_DONE, 32'd0);
    expect_register("registers", "HISTORY_LINE", HISTORY_LINE, STATUS_DONE, 32'd0);
    expect_register("registers", "WRITE_OVERRUNS", WRITE_OVERRUNS, STATUS_DONE, 32'd0);

    // Read unlisted addresses
    expect_register("registers", "global 0x028", 32'h0000_0028, STATUS_NO_REGISTER, 32'd0);
    expect_register("registers", "global 0x048", 32'h0000_0048, STATUS_NO_REGISTER, 32'd0);
    expect_register("registers", "memory 0x014", 32'h0003_0014, STATUS_NO_REGISTER, 32'd0);
    expect_register("registers", "memory 0x100", 32'h0003_0100, STATUS_NO_REGISTER, 32'd0);
    expect_register("registers", "0x0003_1000", 32'h0003_1000, STATUS_NO_REGISTER, 32'd0);

    // Write reserved bits and read-only registers
    write_register("registers", "THUMB_WIDTH", THUMB_WIDTH, 32'hFFFF_F028);
    expect_register("registers", "THUMB_WIDTH", THUMB_WIDTH, STATUS_DONE, 32'h0000_0028);
    write_register("registers", "THUMB_HEIGHT", THUMB_HEIGHT, 32'h8000_0011);
    expect_register("registers", "THUMB_HEIGHT", THUMB_HEIGHT, STATUS_DONE, 32'h0000_0011);
    write_register("registers", "HISTORY_LINE", HISTORY_LINE, 32'h0000_1234);
    expect_register("registers", "HISTORY_LINE", HISTORY_LINE, STATUS_DONE, 32'd0);
    write_register("registers", "WRITE_OVERRUNS", WRITE_OVERRUNS, 32'h0000_0010);
    expect_register("registers", "WRITE_OVERRUNS", WRITE_OVERRUNS, STATUS_DONE, 32'd0);
    write_register("registers", "SDRAM_STATUS", SDRAM_STATUS, 32'h0000_0003);
    write_register("registers", "HOST_PORT", HOST_PORT, 32'hABCD_1234);
    expect_register("registers", "HOST_PORT", HOST_PORT, STATUS_DONE, 32'h0000_1234);
    write_register("registers", "HOST_PORT", HOST_PORT, 32'h0000_4648);
  endtask

  // Send the pixel streams, one line after another in lockstep on all heads
  longint pixel_cycle = 0;
  int current_row = -1;
  bit memory_reset_request = 1'b0;
  bit memory_reset_done = 1'b0;
  bit row_open [4096];
  logic [31:0] row_line [4096];
  bit configured = 1'b0;
  bit pixel_done = 1'b0;

  always @(posedge pixel_clock) pixel_cycle <= pixel_cycle + 1;

  function automatic pixel_word_t word_of(input int row, input int head, input int word);
    pixel_word_t value;
    int source;
    source = row_source[row];
    value = '0;
    value.valid = 1'b1;
    value.start = word == 0;
    value.finish = word == ROW_WORDS - 1 || source_blank[source][head] != 0;
    value.line = row_number[row];
    if (source_blank[source][head] != 0) begin
      value.blank = 1'b1;
      return value;
    end
    if (source_lost[source][head] >= 0 && word == ROW_WORDS - 1) value.blank = 1'b1;
    if (source_lost[source][head] < 0 || word < source_lost[source][head])
      {value.pixel_odd, value.pixel_even} = pixel_words[(source * HEADS + head) * ROW_WORDS + word];
    return value;
  endfunction

  // Send one line. A pixel reset within it cuts the line short.
  task automatic send_line(input int row, output bit cut);
    int word, step, source;
    bit garbage;
    source = row_source[row];
    garbage = $test$plusargs("garbage_in_reset");
    cut = 1'b0;
    current_row = row;
    row_open[row_number[row] % 4096] = 1'b1;
    row_line[row_number[row] % 4096] = row_number[row];
    $fwrite(events, "S %0d %0d %0d\n", cycle, row_number[row], row);
    word = 0;
    step = 0;
    while (word < ROW_WORDS) begin
      if (row == pixel_reset_row && word == pixel_reset_word) begin
        $fwrite(events, "P %0d\n", cycle);
        $display("[tb] pixel reset in line %0d at word %0d", row_number[row], word);
        pixel_reset = 1'b1;
        pixel_branch = 1'b1;
        for (int clocks = 0; clocks < pixel_reset_clocks; clocks++) begin
          if (clocks == pixel_reset_clocks - 1) pixel_branch = 1'b0;
          for (int head = 0; head < HEADS; head++) begin
            history[head] = '0;

            // Offer words while in reset, which must not be taken
            if (garbage) begin
              history[head].valid = 1'b1;
              history[head].start = clocks == 0;
              history[head].line = 32'd3000;
              history[head].pixel_odd = 12'hFFF;
              history[head].pixel_even = 12'hFFF;
            end
          end
          next_pixel_clock();
        end
        pixel_reset = 1'b0;
        for (int head = 0; head < HEADS; head++) history[head] = '0;
        $fwrite(events, "p %0d\n", cycle);
        cut = 1'b1;
        return;
      end
      if (row == memory_reset_row && word == memory_reset_word) memory_reset_request = 1'b1;

      // Place the line's columns from the clock after its start
      if (step == 1) begin
        for (int head = 0; head < HEADS; head++) begin
          history_x_start[head] = 14'(source_x_start[source][head]);
          history_seam_left[head] = 14'(source_seam_left[source][head]);
          history_seam_right[head] = 14'(source_seam_right[source][head]);
        end
      end

      // Send four words in five clocks at the link rate, or one a clock
      if (row_density[row] != 0 || step % 5 != 4) begin
        for (int head = 0; head < HEADS; head++) begin
          if (source_blank[source][head] != 0 && word != 0) history[head] = '0;
          else history[head] = word_of(row, head, word);
        end
        word++;
      end else begin
        for (int head = 0; head < HEADS; head++) history[head] = '0;
      end
      step++;
      next_pixel_clock();
    end
    for (int head = 0; head < HEADS; head++) history[head] = '0;
  endtask

  initial begin
    longint next_start;
    bit cut;
    for (int head = 0; head < HEADS; head++) begin
      history[head] = '0;
      history_x_start[head] = '0;
      history_seam_left[head] = '0;
      history_seam_right[head] = '0;
    end
    wait (configured);
    next_pixel_clock();
    next_start = pixel_cycle;
    for (int row = 0; row < row_number.size(); row++) begin
      while (pixel_cycle < next_start) next_pixel_clock();

      // Start the line after a memory reset in the first clock after its release
      if (row > 0 && row - 1 == memory_reset_row && $test$plusargs("start_at_release")) begin
        wait (memory_reset_done);
        next_pixel_clock();
      end
      next_start = pixel_cycle + row_period[row];
      send_line(row, cut);
      if (cut) next_start = pixel_cycle + restart_gap;
    end
    current_row = row_number.size();
    pixel_done = 1'b1;
  end

  // Take each record once its line has started and its delay has passed
  int record_index = 0;
  int record_countdown = -1;
  bit probe_active = 1'b0;

  always @(posedge clock) begin
    taken_from_list <= 1'b0;
    if (record_index < record_row.size() && !probe_active) begin
      record <= record_entry_t'(record_value[record_index][288:0]);
      if (!reset && configured && current_row >= record_row[record_index]) begin
        if (record_countdown < 0) record_countdown = record_delay[record_index];
        if (record_countdown == 0) begin
          taken_from_list <= 1'b1;
          $fwrite(events, "T %0d %0d\n", cycle, record_index);
          record_index++;
          record_countdown = -1;
        end else begin
          record_countdown--;
        end
      end
    end
  end

  // Take the thumbnail entries, with random stalls or held off for whole lines
  byte group [$];
  longint group_first = 0;
  longint last_byte_cycle = 0;
  int dropped_entries = 0;
  int groups = 0;
  int thumbnail_handle;
  int reset_clocks = 0;

  always @(posedge clock) begin
    if (reset) begin
      if (reset_clocks >= 1 && thumbnail_valid)
        error("reset", $sformatf("thumbnail_valid high at cycle %0d, %0d clocks into a memory reset",
                                 cycle, reset_clocks));
      if (group.size() != 0) begin
        $fwrite(thumbnail_handle, "X %0d %0d %02h\n", group_first, group.size(), group[0]);
        group.delete();
      end
    end else if (thumbnail_valid && thumbnail_ready) begin
      if (group.size() == 0) group_first = cycle;
      group.push_back(thumbnail_data);
      last_byte_cycle = cycle;
      if (thumbnail_last) begin
        $fwrite(thumbnail_handle, "G %0d %0d", group_first, cycle);
        foreach (group[index]) $fwrite(thumbnail_handle, " %02h", group[index]);
        $fwrite(thumbnail_handle, "\n");
        if (group[0] == 8'h02) dropped_entries += group.size() / 32;
        groups++;
        group.delete();
      end
    end

    if (reset) thumbnail_ready <= 1'b0;
    else if (ready_low_row >= 0 && current_row >= ready_low_row && current_row < ready_low_row + ready_low_rows)
      thumbnail_ready <= 1'b0;
    else thumbnail_ready <= $urandom_range(99) >= stall_percent;
  end

  // Log line completions and free their rows. The first line after a
  // reset may carry the number that HISTORY_LINE already shows, so the rise of
  // SDRAM_STATUS bit 1 counts as a completion too.
  logic [31:0] history_line_before = '0;
  logic running_before = 1'b0;

  always @(posedge clock) begin
    running_before <= sdram_status[1];
    if (history_line != history_line_before || (sdram_status[1] && !running_before)) begin
      $fwrite(events, "H %0d %0d\n", cycle, history_line);
      if (row_line[history_line % 4096] == history_line) row_open[history_line % 4096] = 1'b0;
    end
    history_line_before <= history_line;
  end

  // Decode the commands as the devices take them
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;

  int device_row [4];
  longint reads = 0, writes = 0, activates = 0, precharges = 0, refreshes = 0;
  logic [63:0] read_expected [$];
  logic [3:0] command;

  assign command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

  always @(posedge device_clock) begin
    if (sdram_cke && !sdram_cs_n) begin
      if (reset && reset_clocks >= 3 && (command == COMMAND_ACTIVE || command == COMMAND_READ || command == COMMAND_WRITE))
        error("reset", $sformatf("command %b at cycle %0d, %0d clocks into a memory reset", command, cycle,
                                 reset_clocks));
      case (command)
        COMMAND_ACTIVE: begin
          device_row[sdram_bank] = int'(sdram_address);
          activates++;
        end
        COMMAND_READ: begin
          reads++;
          read_expected.push_back({device_b.peek(sdram_bank, device_row[sdram_bank], int'(sdram_address[8:0])),
                                   device_a.peek(sdram_bank, device_row[sdram_bank], int'(sdram_address[8:0]))});
          $fwrite(events, "D %0d %0d %0d %0d\n", cycle, sdram_bank, device_row[sdram_bank], sdram_address[8:0]);
          if (row_open[device_row[sdram_bank]])
            error("order", $sformatf("READ of bank %0d row %0d column %0d at cycle %0d while line %0d is still being written",
                                     sdram_bank, device_row[sdram_bank], sdram_address[8:0], cycle,
                                     row_line[device_row[sdram_bank]]));
        end
        COMMAND_WRITE: writes++;
        COMMAND_PRECHARGE: precharges++;
        COMMAND_REFRESH: refreshes++;
        default: ;
      endcase
    end
  end

  // Compare every word that the controller returns with the word at its
  // READ, in order. A memory reset drops the READs in flight.
  longint words_returned = 0;

  always @(posedge clock) begin
    logic [63:0] expected;
    if (reset) begin
      read_expected.delete();
    end else if (dut.controller.read_data_valid) begin
      words_returned++;
      if (read_expected.size() == 0) begin
        error("read_words", $sformatf("word 0x%016h returned at cycle %0d with no READ", dut.controller.read_data,
                                      cycle));
      end else begin
        expected = read_expected.pop_front();
        if (dut.controller.read_data != expected)
          error("read_words", $sformatf("word 0x%016h returned at cycle %0d, the READ gave 0x%016h",
                                        dut.controller.read_data, cycle, expected));
      end
    end
  end

  // Reset the memory domain in mid-traffic, then read a register and take a
  // record in the first clock after it
  initial begin
    logic [1:0] status;
    logic [31:0] value;
    bit answered, early;
    wait (memory_reset_request);
    wait (!bus_busy);
    bus_busy = 1'b1;
    next_clock();
    probe_active = 1'b1;
    $fwrite(events, "Q %0d\n", cycle);
    $display("[tb] memory reset at cycle %0d in line %0d", cycle, row_number[current_row]);
    reset = 1'b1;
    memory_branch = 1'b1;
    early = break_check == "reset";
    for (reset_clocks = 0; reset_clocks < memory_reset_clocks; reset_clocks++) begin
      if (reset_clocks == memory_reset_clocks - 1) memory_branch = 1'b0;
      next_clock();

      // Set the address of the first access while still in reset
      if (reset_clocks == memory_reset_clocks - 3) begin
        request.write = 1'b0;
        request.address = ID;
        request.data = '0;
      end

      // Take a record while in reset, which must ask for no thumbnail
      taken_by_probe = 1'b0;
      if (reset_clocks == memory_reset_clocks / 2 && record_index < record_row.size()) begin
        record = record_entry_t'(record_value[record_index][288:0]);
        taken_by_probe = 1'b1;
        $fwrite(events, "T %0d -1\n", cycle);
      end
    end

    // A broken run asks one clock early, while reset is still seen
    taken_by_probe = 1'b0;
    if (early) begin
      fork
        begin
          next_clock();
          reset = 1'b0;
          memory_reset_done = 1'b1;
          probe_active = 1'b0;
        end
      join_none
      access(1'b0, ID, 32'd0, status, value, answered, 1'b0);
    end else begin
      reset = 1'b0;
      memory_reset_done = 1'b1;
      if (record_index < record_row.size()) begin
        record = record_entry_t'(record_value[record_index][288:0]);
        taken_by_probe = 1'b1;
        $fwrite(events, "T %0d %0d\n", cycle + 1, record_index);
        record_index++;
        record_countdown = -1;
      end
      fork
        begin
          next_clock();
          taken_by_probe = 1'b0;
          probe_active = 1'b0;
        end
      join_none
      access(1'b0, ID, 32'd0, status, value, answered, 1'b0);
    end
    reset_clocks = 0;
    memory_reset_done = 1'b1;
    $fwrite(events, "q %0d\n", cycle);
    $display("[tb] memory reset released, first access answered %0d with status %0d and 0x%08h", answered,
             status, value);
    if (!answered || status != STATUS_DONE || value != 32'h4647_5231)
      error("reset", $sformatf("ID read in the first clock after the memory reset answered %0d, status %0d, 0x%08h",
                               answered, status, value));

    // Find the settings at their reset values and write them again, as a host does
    expect_register("reset", "THUMB_WIDTH", THUMB_WIDTH, STATUS_DONE, 32'd64);
    expect_register("reset", "THUMB_HEIGHT", THUMB_HEIGHT, STATUS_DONE, 32'd64);
    expect_register("reset", "STREAM_CONTROL", STREAM_CONTROL, STATUS_DONE, 32'd1);
    write_register("setup", "THUMB_WIDTH", THUMB_WIDTH, thumb_width_setting);
    write_register("setup", "THUMB_HEIGHT", THUMB_HEIGHT, thumb_height_setting);
    write_register("setup", "STREAM_CONTROL", STREAM_CONTROL, 32'd3);
    $fwrite(events, "E %0d\n", cycle);
  end

  // Power on, set up, and read the status at the end
  initial begin
    load_tables();
    events = $fopen({folder, "/events.txt"}, "w");
    thumbnail_handle = $fopen({folder, "/thumbnails.txt"}, "w");
    fill_rows();

    repeat (19) next_clock();
    memory_branch = 1'b0;
    next_clock();
    reset = 1'b0;
    next_pixel_clock();
    pixel_branch = 1'b0;
    next_pixel_clock();
    pixel_reset = 1'b0;
    $display("[tb] out of reset at cycle %0d", cycle);

    check_reset_values();
    write_register("setup", "THUMB_WIDTH", THUMB_WIDTH, thumb_width_setting);
    write_register("setup", "THUMB_HEIGHT", THUMB_HEIGHT, thumb_height_setting);
    write_register("setup", "STREAM_CONTROL", STREAM_CONTROL, 32'd3);
    $fwrite(events, "E %0d\n", cycle);
    expect_register("registers", "STREAM_CONTROL", STREAM_CONTROL, STATUS_DONE, 32'd3);

    // Wait for the initialisation
    while (sdram_status[0] != 1'b1 && cycle < 5000) @(posedge clock);
    expect_register("registers", "SDRAM_STATUS", SDRAM_STATUS, STATUS_DONE, 32'd1);
    $display("[tb] SDRAM initialised at cycle %0d", cycle);
    configured = 1'b1;

    // Report the lines as they go
    fork
      begin
        int shown = 0;
        while (!pixel_done) begin
          @(posedge clock);
          if (current_row >= shown + 500) begin
            shown = current_row;
            $display("[tb] line %0d of %0d at cycle %0d, HISTORY_LINE %0d", current_row, row_number.size(),
                     cycle, history_line);
          end
        end
      end
    join_none

    wait (pixel_done);
    sent_cycle = cycle;
    $display("[tb] every line sent at cycle %0d, waiting for the thumbnails", cycle);
    while (cycle - (last_byte_cycle > sent_cycle ? last_byte_cycle : sent_cycle) < longint'(settle_clocks)
           || record_index < record_row.size())
      @(posedge clock);

    // Read the status registers
    expect_register("registers", "SDRAM_STATUS", SDRAM_STATUS, STATUS_DONE, 32'd3);
    expect_register("registers", "HISTORY_LINE", HISTORY_LINE, STATUS_DONE, row_number[row_number.size() - 1]);
    // Log the count for the checker, which knows the requests lost without an entry
    expect_register("registers", "THUMBNAILS_DROPPED", THUMBNAILS_DROPPED, STATUS_DONE, thumbnails_dropped);
    $fwrite(events, "C %0d %0d %0d\n", cycle, thumbnails_dropped, dropped_entries);
    $display("[tb] THUMBNAILS_DROPPED %0d, %0d dropped entries taken", thumbnails_dropped, dropped_entries);
    if (overruns_seen) begin
      next_clock();
      access(1'b0, WRITE_OVERRUNS, 32'd0, status_seen, value_seen, answered_seen);
      $fwrite(events, "A %0d %08h %0d %08h\n", cycle, WRITE_OVERRUNS, status_seen, value_seen);
      if (value_seen == 0) error("reset", "WRITE_OVERRUNS is 0 after words were dropped in a reset");
      $display("[tb] WRITE_OVERRUNS %0d", value_seen);
    end else begin
      expect_register("bandwidth", "WRITE_OVERRUNS", WRITE_OVERRUNS, STATUS_DONE, expected_overruns);
    end
    $display("[tb] %0d groups, %0d dropped entries, commands: %0d writes, %0d reads, %0d activates, %0d precharges, %0d refreshes",
             groups, dropped_entries, writes, reads, activates, precharges, refreshes);

    dump_history();
    finish_run();
  end

  longint sent_cycle;
  logic [1:0] status_seen;
  logic [31:0] value_seen;
  bit answered_seen;

  // Dump the ring rows for the checker
  task automatic dump_history();
    int handle;
    handle = $fopen({folder, "/rows.txt"}, "w");
    foreach (dump_rows[index]) begin
      $fwrite(handle, "%0d", dump_rows[index]);
      for (int bank = 0; bank < 4; bank++)
        for (int column = 0; column < 512; column++)
          $fwrite(handle, " %08h%08h", device_b.peek(bank, dump_rows[index], column),
                  device_a.peek(bank, dump_rows[index], column));
      $fwrite(handle, "\n");
    end
    $fclose(handle);
  endtask

  task automatic finish_run();
    int total;
    string names [$];
    names = '{"protocol", "registers", "reset", "order", "bandwidth", "setup", "read_words"};
    if (device_a.errors + device_b.errors > 0) errors_of["protocol"] = device_a.errors + device_b.errors;
    if (read_expected.size() != 0)
      error("read_words", $sformatf("%0d READs returned no word", read_expected.size()));
    $display("[tb] %0d words returned", words_returned);
    foreach (names[index]) begin
      total = errors_of.exists(names[index]) ? errors_of[names[index]] : 0;
      $display("[tb] check %s: %0d errors", names[index], total);
    end
    $fclose(events);
    $fclose(thumbnail_handle);
    $display("[tb] finished at cycle %0d", cycle);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    longint limit = 200_000_000;
    void'($value$plusargs("limit=%d", limit));
    wait (cycle > limit);
    error("setup", "the run did not finish");
    finish_run();
  end

endmodule
