// Label domain testbench

module tb_label_domain;
  import fg_pkg::*;

  localparam int REGISTER_WAIT = 64;

  logic clock = 1'b0;
  // The testbench drives the domain's branches and sees the reset as its
  // units do, through a leaf a clock later
  logic branch_reset = 1'b1;
  logic reset;

  reset_copy leaf (.clock, .parent(branch_reset), .copy(reset));

  logic [HEADS-1:0][77:0] run_data = '0;
  logic [HEADS-1:0] run_valid = '0;
  logic [HEADS-1:0] run_read;
  logic record_write;
  record_entry_t record_data;
  logic record_full = 1'b0;
  logic record_none_free = 1'b0;
  register_request_t request = '0;
  register_response_t response;
  logic [31:0] merged_line;
  logic merged_valid;

  /* verilator lint_off PINCONNECTEMPTY */
  label_domain dut (
    .clock, .branch({3{branch_reset}}),
    .run_reset(), .record_reset(), .registers_reset(),
    .run_data, .run_valid, .run_read,
    .record_write, .record_data, .record_full, .record_none_free,
    .request, .response,
    .merged_line, .merged_valid
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // 75 MHz label clock
  always #6.667 clock = ~clock;

  // Settings
  string case_folder, after_folder, capture_path;
  int stall_percent, full_percent, full_hold, line_period, reset_entries, reset_cycles, idle_limit;
  int no_room_after, no_room_lines;
  bit show_in_reset;
  int unsigned random_state;

  // Run FIFO contents of the case being fed
  logic [77:0] fifo_entry [HEADS][$];
  int fifo_line [HEADS][$];
  longint case_lines [$];

  // Case waiting behind the reset
  logic [77:0] next_entry [HEADS][$];
  int next_line [HEADS][$];
  longint next_lines [$];

  int capture;
  int failures = 0;
  int reads_in_reset = 0;
  int writes_in_reset = 0;
  int writes_when_full = 0;
  int line_ends_when_full = 0;
  int line_ends_skipped = 0;
  int line_ends_into_full = 0;
  int line_ends_held_back = 0;
  longint dropped_total = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent > 0 && (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("[tb_label_domain] FAIL %s", message);
    $fdisplay(capture, "F %s", message);
  endtask

  // Take the merger's line ends from the case where a reset makes them differ from the heads' lines
  task automatic read_line_ends(input string path, ref longint line_list [$]);
    int file;
    string text;
    longint line, mark, count;

    file = $fopen(path, "r");
    if (file == 0) return;
    line_list.delete();
    while ($fgets(text, file) > 0) begin
      if (text.len() <= 1) continue;
      if ($sscanf(text, "%d %d %d", line, mark, count) != 3) fail($sformatf("%s: unparsed: %s", path, text));
      else line_list.push_back(line);
    end
    $fclose(file);
  endtask

  bit ragged;

  // Read one head's run file
  task automatic read_run_file(input string path, input int head,
                               ref logic [77:0] entries [HEADS][$], ref int lines [HEADS][$],
                               ref longint line_list [$]);
    int file, count, line_index;
    string text, kind;
    longint values [5];
    logic [77:0] entry;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    entries[head].delete();
    lines[head].delete();
    line_index = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() <= 1) continue;
      // Scan each kind with its own field count, as a scan that runs out of text gives -1
      void'($sscanf(text, "%s", kind));
      if (kind == "F") count = $sscanf(text, "%s %d %d %d %d", kind, values[0], values[1], values[2], values[3]);
      else if (kind == "N") count = $sscanf(text, "%s %d", kind, values[0]);
      else count = $sscanf(text, "%s %d %d %d %d %d", kind, values[0], values[1], values[2], values[3],
                           values[4]);
      if (!(count == 6 && (kind == "R" || kind == "L")) && !(count == 5 && kind == "F")
          && !(count == 2 && kind == "N")) begin
        fail($sformatf("%s: unparsed entry (%0d fields): %s", path, count, text));
        continue;
      end
      entry = '0;
      if (kind == "R") begin
        entry[76] = values[0][0];
        entry[75:62] = values[1][13:0];
        entry[61:48] = values[2][13:0];
        entry[47:24] = values[3][23:0];
        entry[23:0] = values[4][23:0];
      end else if (kind == "F") begin
        entry[77] = 1'b1;
        entry[75:44] = values[0][31:0];
        entry[41:28] = values[2][13:0];
        entry[27:14] = values[3][13:0];
        entry[13] = 1'b1;
        entry[12:0] = values[1][12:0];
      end else if (kind == "N") begin
        entry[77:76] = 2'b11;
        entry[75:44] = values[0][31:0];
      end else begin
        entry[77] = 1'b1;
        entry[75:44] = values[0][31:0];
        entry[43] = values[1][0];
        entry[42] = values[2][0];
        entry[41:28] = values[3][13:0];
        entry[27:14] = values[4][13:0];
      end
      entries[head].push_back(entry);
      lines[head].push_back(line_index);
      if (kind == "L") begin
        if (head == 0) line_list.push_back(values[0]);
        else if (!ragged && (line_index >= line_list.size() || line_list[line_index] != values[0]))
          fail($sformatf("%s: line %0d does not match head 0", path, values[0]));
        line_index++;
      end
    end
    $fclose(file);
    if (head != 0 && !ragged && line_index != line_list.size())
      fail($sformatf("%s: %0d lines, head 0 has %0d", path, line_index, line_list.size()));
  endtask

  task automatic read_case(input string folder,
                           ref logic [77:0] entries [HEADS][$], ref int lines [HEADS][$],
                           ref longint line_list [$]);
    int file;

    // A case around a reset may give its heads different lines, so only the line ends count
    file = $fopen({folder, "/line_ends.txt"}, "r");
    ragged = file != 0;
    if (ragged) $fclose(file);
    line_list.delete();
    for (int head = 0; head < HEADS; head++)
      read_run_file($sformatf("%s/runs%0d.txt", folder, head), head, entries, lines, line_list);
    read_line_ends({folder, "/line_ends.txt"}, line_list);
    $display("[tb_label_domain] %s: %0d lines, %0d %0d %0d %0d entries", folder, line_list.size(),
             entries[0].size(), entries[1].size(), entries[2].size(), entries[3].size());
  endtask

  // Feed state
  int position [HEADS];
  bit shown [HEADS];
  int gap [HEADS];
  longint cycle = 0;
  longint feed_start = 0;
  longint last_progress = 0;
  int entries_seen = 0;
  int lines_ended = 0;
  bit reset_pending = 1'b0;
  int reset_left = 0;
  longint first_read [int];
  longint worst_cycles = 0;
  longint worst_line = 0;

  // Register port
  int register_wait;
  bit register_busy = 1'b0;
  bit register_done;
  logic [1:0] register_status;
  logic [31:0] register_data;

  function automatic bit fed_out();
    for (int head = 0; head < HEADS; head++)
      if (position[head] < fifo_entry[head].size()) return 1'b0;
    return 1'b1;
  endfunction

  task automatic restart_feed();
    for (int head = 0; head < HEADS; head++) begin
      position[head] = 0;
      shown[head] = 1'b0;
      gap[head] = 0;
    end
    first_read.delete();
    lines_ended = 0;
  endtask

  // Show the next entry of each head
  task automatic update_fifo_outputs();
    for (int head = 0; head < HEADS; head++) begin
      if (!shown[head] && position[head] < fifo_entry[head].size() && (show_in_reset || reset_left == 0)) begin
        if (gap[head] > 0) gap[head]--;
        else if (line_period == 0
                 || cycle >= feed_start + longint'(fifo_line[head][position[head]]) * line_period)
          shown[head] = 1'b1;
      end
      run_valid[head] <= shown[head];
      run_data[head] <= shown[head] ? fifo_entry[head][position[head]] : '0;
    end
  endtask

  // Check and take what the label domain did in this clock
  task automatic sample_outputs();
    int index;

    for (int head = 0; head < HEADS; head++) begin
      if (!(run_valid[head] && run_read[head])) continue;
      if (reset) begin
        if (reads_in_reset++ == 0)
          fail($sformatf("head %0d run FIFO read during reset at cycle %0d", head, cycle));
        continue;
      end
      if (run_data[head][77:76] == 2'b10 && run_data[head][13])
        $fdisplay(capture, "S %0d %0d", head, cycle);
      index = fifo_line[head][position[head]];
      if (!first_read.exists(index)) first_read[index] = cycle;
      position[head]++;
      shown[head] = 1'b0;
      if (chance(stall_percent)) gap[head] = 1 + next_random() % 16;
      last_progress = cycle;
    end

    // A line end that meets a full FIFO is skipped, and its drops ride on the next one
    if (!reset && dut.merger.line_end_emit && !record_write) begin
      if (!record_none_free) begin
        if (line_ends_held_back++ == 0)
          fail($sformatf("line end of line %0d not written with room in the FIFO at cycle %0d",
                         dut.merger.line, cycle));
      end else begin
        $fdisplay(capture, "K %0d %0d", dut.merger.line, cycle);
        line_ends_skipped++;
        lines_ended++;
        last_progress = cycle;
      end
    end

    if (!record_write) return;
    if (reset) begin
      if (writes_in_reset++ == 0)
        fail($sformatf("record entry written during reset at cycle %0d", cycle));
      return;
    end
    // record_full stands for fewer than two free entries, which still leaves room for a line end
    if (record_full && !record_data.line_end) begin
      if (writes_when_full++ == 0)
        fail($sformatf("record written while the record FIFO is short of room at cycle %0d", cycle));
      return;
    end
    last_progress = cycle;
    entries_seen++;
    if (record_data.line_end) begin
      longint cycles;
      if (record_none_free) begin
        if (line_ends_into_full++ == 0)
          fail($sformatf("line end of line %0d written into a full record FIFO at cycle %0d",
                         record_data.line, cycle));
      end
      if (record_full) line_ends_when_full++;
      dropped_total += record_data.record.blob;
      $fdisplay(capture, "E %0d %0d %0d", record_data.line, cycle, record_data.record.blob);
      if (record_data.record.reset_cut) $fdisplay(capture, "M %0d", record_data.line);
      index = lines_ended;
      if (index < case_lines.size() && case_lines[index] == longint'(record_data.line)
          && first_read.exists(index)) begin
        cycles = cycle - first_read[index] + 1;
        $fdisplay(capture, "C %0d %0d", record_data.line, cycles);
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
          worst_line = record_data.line;
        end
      end
      lines_ended++;
    end else begin
      $fdisplay(capture, "R %0d %064h", record_data.line, record_data.record);
    end
  endtask

  // Register reads, one at a time
  task automatic register_step();
    if (!register_busy) return;
    if (request.valid) begin
      request <= '0;
    end
    if (response.valid && register_wait > 0) begin
      register_done = 1'b1;
      register_status = response.status;
      register_data = response.data;
      register_busy = 1'b0;
    end else if (register_wait > REGISTER_WAIT) begin
      register_done = 1'b1;
      register_status = STATUS_TIMEOUT;
      register_data = '0;
      register_busy = 1'b0;
    end
    register_wait++;
  endtask

  function automatic void register_start(logic [31:0] address);
    register_busy = 1'b1;
    register_done = 1'b0;
    register_wait = 0;
    request.valid <= 1'b1;
    request.write <= 1'b0;
    request.address <= address;
    request.data <= '0;
  endfunction

  task automatic register_read(input logic [31:0] address, output logic [1:0] status,
                               output logic [31:0] data);
    @(posedge clock);
    register_start(address);
    do @(posedge clock); while (!register_done);
    status = register_status;
    data = register_data;
  endtask

  // Clock-by-clock model of the run FIFOs and the record FIFO
  bit running = 1'b0;
  bit first_after_reset = 1'b0;

  always @(posedge clock) begin
    if (running) begin
      sample_outputs();
      register_step();

      // check the read issued in the first clock after reset
      if (first_after_reset && register_done) begin
        first_after_reset = 1'b0;
        if (register_status != STATUS_DONE || register_data != 0)
          fail($sformatf("PEAK_LABELS read in the first clock after reset gave status %0d data %0d",
                         register_status, register_data));
        else
          $display("[tb_label_domain] first-clock register read after reset: status 0, data 0");
      end

      // hold or release the reset
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 1) branch_reset <= 1'b0;
        if (reset_left == 0) begin
          feed_start = cycle + 1;
          last_progress = cycle;
          first_after_reset = 1'b1;
          register_start(BASE_HEAD + 32'h040);
          $display("[tb_label_domain] reset released at cycle %0d", cycle);
        end
      end else if (reset_pending && entries_seen >= reset_entries) begin
        reset_pending = 1'b0;
        branch_reset <= 1'b1;
        reset_left = reset_cycles;
        $display("[tb_label_domain] reset asserted at cycle %0d after %0d record entries", cycle,
                 entries_seen);
        $fdisplay(capture, "X reset");
        fifo_entry = next_entry;
        fifo_line = next_line;
        case_lines = next_lines;
        restart_feed();
      end

      update_fifo_outputs();

      // Hold the FIFO full across the chosen line ends, as if the stream read nothing
      if (no_room_lines > 0 && lines_ended >= no_room_after && lines_ended < no_room_after + no_room_lines) begin
        record_full <= 1'b1;
        record_none_free <= 1'b1;
      end else begin
        record_none_free <= 1'b0;
        if (record_full) record_full <= chance(full_hold);
        else record_full <= chance(full_percent);
      end
      cycle++;
    end
  end

  // Test sequence
  initial begin
    logic [1:0] status;
    logic [31:0] data;
    longint limit;

    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "no +case folder");
    if (!$value$plusargs("capture=%s", capture_path)) $fatal(1, "no +capture file");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("full=%d", full_percent)) full_percent = 0;
    if (!$value$plusargs("full_hold=%d", full_hold)) full_hold = 75;
    if (!$value$plusargs("line_period=%d", line_period)) line_period = 0;
    if (!$value$plusargs("no_room_after=%d", no_room_after)) no_room_after = 0;
    if (!$value$plusargs("no_room_lines=%d", no_room_lines)) no_room_lines = 0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("idle_limit=%d", idle_limit)) idle_limit = 200000;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    show_in_reset = $test$plusargs("show_in_reset");
    random_state = random_state * 32'h9E3779B9 + 1;
    reset_pending = $value$plusargs("reset_entries=%d", reset_entries)
                    && $value$plusargs("after=%s", after_folder);

    capture = $fopen(capture_path, "w");
    if (capture == 0) $fatal(1, "cannot write %s", capture_path);

    // load the cases
    read_case(case_folder, fifo_entry, fifo_line, case_lines);
    if (reset_pending) read_case(after_folder, next_entry, next_line, next_lines);
    restart_feed();

    // start in reset
    reset_left = reset_cycles;
    running = 1'b1;
    $display("[tb_label_domain] stall %0d%%, record FIFO full %0d%%, line period %0d", stall_percent,
             full_percent, line_period);

    // wait for the last line end of the final case
    forever begin
      @(posedge clock);
      if (!reset_pending && reset_left == 0 && fed_out() && lines_ended >= case_lines.size()) break;
      if (cycle - last_progress > idle_limit) begin
        fail($sformatf("no progress for %0d clocks at cycle %0d, %0d of %0d lines ended",
                       idle_limit, cycle, lines_ended, case_lines.size()));
        break;
      end
      if (cycle % 200000 == 0)
        $display("[tb_label_domain] cycle %0d, %0d of %0d lines ended", cycle, lines_ended,
                 case_lines.size());
    end

    // catch stray entries, then read the head registers
    limit = cycle + 200;
    while (cycle < limit) @(posedge clock);
    while (register_busy) @(posedge clock);
    $display("[tb_label_domain] %0d lines ended by cycle %0d, worst line %0d took %0d clocks",
             lines_ended, cycle, worst_line, worst_cycles);
    $display("[tb_label_domain] %0d records dropped, %0d line ends written into the reserved entry",
             dropped_total, line_ends_when_full);
    $display("[tb_label_domain] %0d line ends skipped at a full FIFO, %0d written into a full one",
             line_ends_skipped, line_ends_into_full);
    for (int head = 0; head < HEADS; head++) begin
      logic [31:0] values [3];
      for (int index = 0; index < 3; index++) begin
        register_read(BASE_HEAD + 32'(head) * 32'h1000 + 32'h040 + 32'(index) * 4, status, data);
        if (status != STATUS_DONE)
          fail($sformatf("head %0d register 0x%03h read with status %0d", head, 32'h040 + index * 4,
                         status));
        values[index] = data;
      end
      $fdisplay(capture, "G %0d %0d %0d %0d", head, values[0], values[1], values[2]);
      $display("[tb_label_domain] head %0d: PEAK_LABELS %0d, WORST_LINE_CYCLES %0d, SLOT_OVERFLOWS %0d",
               head, values[0], values[1], values[2]);
    end

    // report the totals of repeated faults
    if (reads_in_reset > 1)
      fail($sformatf("%0d run FIFO reads during reset in all", reads_in_reset));
    if (writes_in_reset > 1)
      fail($sformatf("%0d record entries written during reset in all", writes_in_reset));
    if (writes_when_full > 1)
      fail($sformatf("%0d records written while short of room in all", writes_when_full));
    if (line_ends_into_full > 1)
      fail($sformatf("%0d line ends written into a full record FIFO in all", line_ends_into_full));
    if (line_ends_held_back > 1)
      fail($sformatf("%0d line ends not written with room in all", line_ends_held_back));

    $fdisplay(capture, "D %0d", failures);
    $fclose(capture);
    $display("[tb_label_domain] %s with %0d testbench failures", failures == 0 ? "DONE" : "FAIL",
             failures);
    $finish;
  end

endmodule
