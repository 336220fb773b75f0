// Frame grabber top-level testbench

module tb_top;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real OSCILLATOR_PS = 25000.0;
  localparam real TRIGGER_BIT_PS = 100000.0;

  // Device pins
  logic [15:0] head_data_p, head_data_n;
  logic [3:0] head_clock_p, head_clock_n;
  wire [3:0] head_reference_p, head_reference_n;
  wire [3:0] head_trigger_p, head_trigger_n;
  wire [3:0] head_serial_out_p, head_serial_out_n;
  wire [3:0] head_serial_in_p, head_serial_in_n;
  logic reference_left, reference_right, reference_upper_left, reference_upper_right;
  wire [63:0] sdram_dq;
  wire [7:0] sdram_dqm;
  wire [11:0] sdram_address;
  wire [1:0] sdram_bank;
  wire sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;
  wire [1:0] sdram_clock;
  logic rgmii_rx_clock, rgmii_rx_control;
  logic [3:0] rgmii_rx_data;
  wire rgmii_tx_clock, rgmii_tx_control;
  wire [3:0] rgmii_tx_data;
  wire phy_mdc, phy_mdio, phy_reset_n;
  logic phy_interrupt_n;
  logic encoder_a, encoder_b, encoder_z, trigger_in;
  wire [1:0] strobe_out;
  wire i2c_scl, i2c_sda;
  wire [3:0] status_led;
  wire flash_cs_n, flash_mosi;
  wire flash_miso;

  frame_grabber_top dut (.*);

  // Board pull-ups on the open-drain and management lines
  pullup (phy_mdio);
  pullup (i2c_scl);
  pullup (i2c_sda);

  // Idle inputs
  assign head_data_n = ~head_data_p;
  assign head_clock_n = ~head_clock_p;
  assign head_serial_in_n = ~head_serial_in_p;
  assign phy_interrupt_n = 1'b1;
  assign trigger_in = 1'b0;

  // Options
  real oscillator_ppm;
  real timeout_us;
  real progress_us;
  real drain_us;
  int encoder_counts;
  real encoder_period_ns;
  real encoder_start_us;

  initial begin
    if (!$value$plusargs("oscillator_ppm=%f", oscillator_ppm)) oscillator_ppm = 0.0;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 20000.0;
    if (!$value$plusargs("progress_us=%f", progress_us)) progress_us = 250.0;
    if (!$value$plusargs("drain_us=%f", drain_us)) drain_us = 50.0;
    if (!$value$plusargs("encoder_counts=%d", encoder_counts)) encoder_counts = 0;
    if (!$value$plusargs("encoder_period_ns=%f", encoder_period_ns)) encoder_period_ns = 400.0;
    if (!$value$plusargs("encoder_start_us=%f", encoder_start_us)) encoder_start_us = 30.0;
  end

  // 40 MHz oscillator through a four-output fanout buffer. The left and right
  // outputs are kept in step, so both sides' edge clocks and heads share
  // simulator time steps.
  bit oscillator;

  initial begin
    #1;
    forever #(OSCILLATOR_PS / 2.0 / (1.0 + oscillator_ppm * 1.0e-6)) oscillator = !oscillator;
  end

  bit left_stopped;
  assign #(0.0) reference_left = oscillator && !left_stopped;
  assign #(0.0) reference_right = oscillator;
  assign #(60.0) reference_upper_left = oscillator;
  bit upper_right_stopped;
  assign #(85.0) reference_upper_right = oscillator && !upper_right_stopped;

  // Heads, timing set per head by +head<h>_timing
  head_model #(.HEAD(0)) head0 (
    .reference(head_reference_p[0]), .trigger(head_trigger_p[0]),
    .data(head_data_p[3:0]), .clock_lane(head_clock_p[0]));

  head_model #(.HEAD(1)) head1 (
    .reference(head_reference_p[1]), .trigger(head_trigger_p[1]),
    .data(head_data_p[7:4]), .clock_lane(head_clock_p[1]));

  head_model #(.HEAD(2)) head2 (
    .reference(head_reference_p[2]), .trigger(head_trigger_p[2]),
    .data(head_data_p[11:8]), .clock_lane(head_clock_p[2]));

  head_model #(.HEAD(3)) head3 (
    .reference(head_reference_p[3]), .trigger(head_trigger_p[3]),
    .data(head_data_p[15:12]), .clock_lane(head_clock_p[3]));

  // Setup ports of the heads. Heads 1 and 2 send 2% fast and 2% slow, within
  // the 3% that the receivers must take. The listener fault makes head 1 hear
  // head 2's pair.
  bit listener_fault;

  initial listener_fault = $test$plusargs("fault_setup_listener");

  wire [3:0] setup_heard = {head_serial_out_p[3:2], listener_fault ? head_serial_out_p[2] : head_serial_out_p[1],
                            head_serial_out_p[0]};

  setup_port_model #(.HEAD(0), .RATE_OFFSET(0.0)) setup0 (.listen(setup_heard[0]), .answer(head_serial_in_p[0]));
  setup_port_model #(.HEAD(1), .RATE_OFFSET(0.02)) setup1 (.listen(setup_heard[1]), .answer(head_serial_in_p[1]));
  setup_port_model #(.HEAD(2), .RATE_OFFSET(-0.02)) setup2 (.listen(setup_heard[2]), .answer(head_serial_in_p[2]));
  setup_port_model #(.HEAD(3), .RATE_OFFSET(0.0)) setup3 (.listen(setup_heard[3]), .answer(head_serial_in_p[3]));

  // Configuration flash, clocked from the USRMCLK model, which has no port
`ifndef NETLIST
  wire flash_clock = dut.board.flash.clock_pin.MCLK;
`else
  wire flash_clock = 1'b0;
`endif

  spi_flash_model flash (.cs_n(flash_cs_n), .clock(flash_clock), .mosi(flash_mosi), .miso(flash_miso));

  // Temperature sensor on the board I2C bus
  i2c_sensor_model #(.ADDRESS(7'h48)) sensor (.scl(i2c_scl), .sda(i2c_sda));

  // Trigger monitor on head 0's pair
  int line_tag;
  int last_tag;
  real trigger_times [$];
  int triggers;
  int strobes;
  int trigger_faults;

  initial begin
    line_tag = -1;
    forever begin
      bit [18:0] frame;
      @(posedge head_trigger_p[0]);
      #(TRIGGER_BIT_PS / 2.0);
      for (int index = 0; index < 19; index++) begin
        frame[index] = head_trigger_p[0];
        if (head_trigger_p[3:1] != {3{head_trigger_p[0]}}) trigger_faults = trigger_faults + 1;
        if (index < 18) #(TRIGGER_BIT_PS);
      end
      if (!frame[0] || frame[18] || ^frame[17:1]) begin
        trigger_faults = trigger_faults + 1;
        $display("[tb] %0.0f ps: malformed trigger frame %b", $realtime, frame);
      end else begin
        line_tag = (line_tag < 0) ? int'(frame[16:1]) : (line_tag & ~32'hFFFF) | int'(frame[16:1]);
        if (triggers > 0 && line_tag <= last_tag) line_tag = line_tag + 65536;
        last_tag = line_tag;
        trigger_times.push_back($realtime);
        triggers = triggers + 1;
      end
    end
  end

  always @(posedge strobe_out[0]) strobes = strobes + 1;

  // Reset the memory domain by stopping PLL UR's reference for 1 us, 10 us
  // into line +memory_reset_line, because it has no bit in DOMAIN_RESET
  real memory_reset_ps;

  initial begin
    int line;
    memory_reset_ps = -1.0;
    if ($value$plusargs("memory_reset_line=%d", line)) begin
      wait (line_tag >= line);
      #(10_000_000.0);
      memory_reset_ps = $realtime;
      $display("[tb] %0.0f ps: PLL UR reference stopped in line %0d for a memory reset", $realtime, line_tag);
      upper_right_stopped = 1'b1;
      #(1_000_000.0);
      upper_right_stopped = 1'b0;
    end
  end

  // Stop PLL LL's reference for 10 us, 10 us into line
  // +left_reference_stop_line. The side's link clocks stop with it, and
  // heads 2 and 3 must go on without waiting for heads 0 and 1.
  real left_stop_ps;

  initial begin
    int line;
    left_stop_ps = -1.0;
    if ($value$plusargs("left_reference_stop_line=%d", line)) begin
      wait (line_tag >= line);
      #(10_000_000.0);
      left_stop_ps = $realtime;
      $display("[tb] %0.0f ps: PLL LL reference stopped in line %0d for 10 us", $realtime, line_tag);
      left_stopped = 1'b1;
      #(10_000_000.0);
      left_stopped = 1'b0;
      $display("[tb] %0.0f ps: PLL LL reference running again", $realtime);
    end
  end

`ifndef NETLIST
  // A side's lock level must fall with its PLL's lock, at once and without
  // a link clock edge, because a PLL that loses lock stops its outputs
  int side_lock_falls, lock_levels_late;

  for (genvar side = 0; side < 2; side++) begin : g_lock_watch
    always @(negedge dut.clocks.side_locked[side])
      if ($realtime > 20_000_000.0) begin
        side_lock_falls = side_lock_falls + 1;
        #(1000.0);
        if (dut.link_locked[2 * side +: 2] !== 2'b00) begin
          lock_levels_late = lock_levels_late + 1;
          $display("[tb] %0.0f ps: FAIL lock level of side %0d still %b 1 ns after its PLL lost lock", $realtime,
                   side, dut.link_locked[2 * side +: 2]);
        end
      end
  end
`endif

  // RGMII PHY and host
  bit host_done;
  int frames_sent, replies, datagrams, records, resends;

  rgmii_host host (
    .rx_clock(rgmii_rx_clock), .rx_control(rgmii_rx_control), .rx_data(rgmii_rx_data),
    .tx_clock(rgmii_tx_clock), .tx_control(rgmii_tx_control), .tx_data(rgmii_tx_data),
    .line_tag(line_tag), .done(host_done), .frames_sent(frames_sent), .replies(replies),
    .datagrams(datagrams), .records(records), .resends(resends));

  // SDRAM devices. Each clock reaches its device 3.5 ns after the memory
  // clock's CLKOS edge (3.0 ns clock to pad and 0.5 ns flight), and the
  // 0.5 ns flight of the read data is added to tAC and tOH.
`ifndef NO_SDRAM_DEVICES
  logic [1:0] device_clock;
  assign #(3500.0) device_clock = sdram_clock;

  sdram_model #(.T_AC(5.9), .T_OH(3.0), .NAME("device_a")) device_a (
    .clock(device_clock[0]), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .bank(sdram_bank), .address(sdram_address),
    .dqm(sdram_dqm[3:0]), .dq(sdram_dq[31:0]));

  sdram_model #(.T_AC(5.9), .T_OH(3.0), .NAME("device_b")) device_b (
    .clock(device_clock[1]), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .bank(sdram_bank), .address(sdram_address),
    .dqm(sdram_dqm[7:4]), .dq(sdram_dq[63:32]));

  function automatic int sdram_errors();
    return device_a.errors + device_b.errors;
  endfunction

`ifndef NETLIST
  // Start the devices again when a memory reset ends, as the controller
  // does. The last command before the clock stopped still reaches them.
  always @(negedge dut.memory_reset)
    if ($realtime > 20_000_000.0) begin
      device_a.restart();
      device_b.restart();
      $display("[tb] %0.0f ps: memory reset ended, SDRAM devices start again from power-up", $realtime);
    end
`endif
`else
  function automatic int sdram_errors();
    return -1;
  endfunction
`endif

  // Quadrature encoder: forward, then part of the way back, then still
  initial begin
    encoder_a = 1'b0;
    encoder_b = 1'b0;
    encoder_z = 1'b0;
    if (encoder_counts > 0) begin
      #(encoder_start_us * 1.0e6);
      for (int count = 0; count < encoder_counts + encoder_counts / 4; count++) begin
        bit backward;
        backward = count >= encoder_counts;
        #(encoder_period_ns * 1000.0);
        case ({encoder_a, encoder_b, backward})
          3'b000: encoder_a = 1'b1;
          3'b100: encoder_b = 1'b1;
          3'b110: encoder_a = 1'b0;
          3'b010: encoder_b = 1'b0;
          3'b001: encoder_b = 1'b1;
          3'b011: encoder_a = 1'b1;
          3'b111: encoder_b = 1'b0;
          default: encoder_a = 1'b0;
        endcase
        encoder_z = count % 64 == 63;
      end
      $display("[tb] %0.0f ps: encoder stopped at %0d counts", $realtime,
               encoder_counts - encoder_counts / 4);
    end
  end

  // Write flat-field coefficients straight into the RAMs, for long runs only
`ifdef BACKDOOR_COEFFICIENTS
  initial begin
    string prefix;
    bit [35:0] words [4096];
    if ($value$plusargs("backdoor_coefficients=%s", prefix)) begin
      #1000;
      for (int head = 0; head < 4; head++) begin
        $readmemh($sformatf("%s%0d.hex", prefix, head), words);
        for (int index = 0; index < 2048; index++) begin
          case (head)
            0: begin
              dut.pixel.g_head[0].flat.even_bank.memory[index] = words[2 * index][35:6];
              dut.pixel.g_head[0].flat.odd_bank.memory[index] = words[2 * index + 1][35:6];
            end
            1: begin
              dut.pixel.g_head[1].flat.even_bank.memory[index] = words[2 * index][35:6];
              dut.pixel.g_head[1].flat.odd_bank.memory[index] = words[2 * index + 1][35:6];
            end
            2: begin
              dut.pixel.g_head[2].flat.even_bank.memory[index] = words[2 * index][35:6];
              dut.pixel.g_head[2].flat.odd_bank.memory[index] = words[2 * index + 1][35:6];
            end
            default: begin
              dut.pixel.g_head[3].flat.even_bank.memory[index] = words[2 * index][35:6];
              dut.pixel.g_head[3].flat.odd_bank.memory[index] = words[2 * index + 1][35:6];
            end
          endcase
        end
      end
      $display("[tb] coefficients written through the RAMs from %s<head>.hex", prefix);
    end
  end
`endif

`ifndef NETLIST
  // Time each line in the label domain from its first run read to its line
  // end record. A few lines are in flight at once, so 64 places are plenty.
  localparam real LABEL_PS = 1.0e6 / 75.0;
  real line_first_read [64];
  bit line_open [64];
  longint worst_line_clocks;
  longint worst_line;

  // Time the merger's part of each line, from the last labeler's line end
  // event to the line end record. A line end skipped at a full FIFO ends its
  // line too, so the merger's own line end is timed.
  real labelers_done [64];
  longint worst_merge_clocks;
  longint worst_merge_line;

  always @(posedge dut.label_clock) begin
    if (dut.label_reset)
      for (int place = 0; place < 64; place++) line_open[place] = 1'b0;
    if (dut.label.merger.line_end_emit && !dut.label.merger.reset[0]) begin
      int place;
      place = int'(dut.record_write_data.line[5:0]);
      if (line_open[place]) begin
        longint clocks;
        clocks = longint'(($realtime - labelers_done[place]) / LABEL_PS + 0.5);
        if (clocks > worst_merge_clocks) begin
          worst_merge_clocks = clocks;
          worst_merge_line = longint'(dut.record_write_data.line);
        end
        clocks = longint'(($realtime - line_first_read[place]) / LABEL_PS + 0.5) + 1;
        if (clocks > worst_line_clocks) begin
          worst_line_clocks = clocks;
          worst_line = longint'(dut.record_write_data.line);
        end
        line_open[place] = 1'b0;
      end
    end
  end

  for (genvar head = 0; head < 4; head++) begin : g_line_start
    fg_pkg::fragment_event_t event_data;
    assign event_data = dut.label.event_data[head];

    always @(posedge dut.label_clock)
      if (dut.label.event_valid[head] && dut.label.event_ready[head] && event_data.kind == fg_pkg::EVENT_LINE_END)
        labelers_done[int'(event_data.line[5:0])] = $realtime;

    always @(posedge dut.label_clock)
      if (dut.run_read[head] && dut.run_valid[head] && dut.run_read_data[head][77]
          && !dut.run_read_data[head][76] && !dut.run_read_data[head][13]) begin
        int place;
        place = int'(dut.run_read_data[head][49:44]);
        if (!line_open[place]) begin
          line_open[place] = 1'b1;
          line_first_read[place] = $realtime;
        end
      end
  end

  // Where each flush and line-number entry met its labeler: the line end
  // taken last and the runs taken since, and where the flush line's line-end
  // entry left the record FIFO, with the blob number reached there
  string reset_entries [$];
  int taken_end [4];
  int taken_runs [4];

  for (genvar head = 0; head < 4; head++) begin : g_reset_entries
    always @(posedge dut.label_clock)
      if (dut.label_reset) begin
        taken_end[head] = -1;
        taken_runs[head] = 0;
      end else if (dut.run_read[head] && dut.run_valid[head]) begin
        logic [77:0] entry;
        entry = dut.run_read_data[head];
        if (entry[77:76] == 2'b11) begin
          reset_entries.push_back($sformatf("number_read %0d %0d %0.0f", head, entry[75:44], $realtime));
          taken_end[head] = int'(entry[75:44]) - 1;
          taken_runs[head] = 0;
        end else if (entry[77] && entry[13]) begin
          reset_entries.push_back($sformatf("flush_read %0d %0d %0d %0d %0d %0.0f", head, entry[75:44],
                                            entry[12:0], taken_end[head], taken_runs[head], $realtime));
          taken_end[head] = -1;
          taken_runs[head] = 0;
        end else if (entry[77]) begin
          taken_end[head] = int'(entry[75:44]);
          taken_runs[head] = 0;
        end else begin
          taken_runs[head]++;
        end
      end
  end

  int merger_line_end = -1;
  bit label_reset_before, stale_before;

  always @(posedge dut.memory_clock)
    if (dut.numbering_stale != stale_before) begin
      reset_entries.push_back($sformatf("numbering_stale %0d %0.0f", dut.numbering_stale, $realtime));
      stale_before = dut.numbering_stale;
    end

  always @(posedge dut.label_clock) begin
    if (dut.label_reset && !label_reset_before)
      reset_entries.push_back($sformatf("label_reset_line_end %0d %0d %0.0f", merger_line_end,
                                        dut.crossing.record_fifo.read_level, $realtime));
    label_reset_before = dut.label_reset;
    if (!dut.label_reset && dut.record_write && dut.record_write_data.line_end)
      merger_line_end = int'(dut.record_write_data.line);
  end

  always @(posedge dut.memory_clock)
    if (dut.record_read && dut.record_valid && dut.record_read_data.line_end
        && dut.record_read_data.record.reset_cut)
      reset_entries.push_back($sformatf("flush_line_end %0d %0d %0d %0.0f", dut.record_read_data.line,
                                        dut.memory.cutter.blob_count, dut.record_read_data.record.blob,
                                        $realtime));

  // Record FIFO scoreboard. Every entry that the merger writes must leave the
  // FIFO in order and unchanged, and each line end must carry exactly the
  // records that the merger dropped since the one before. A line end that
  // meets a full FIFO is skipped and may be missing from the line ends read.
  // A reset of either side empties the FIFO, so the queue is emptied where
  // the FIFO sees it. The flush line's line end, the one with reset_cut,
  // ends a numbering, and the line end after it must be for line 0.
  logic [228:0] record_queue [$];
  int record_writes, record_reads, records_lost, records_wrong, records_cleared, writes_refused;
  int line_ends_written, line_ends_read, line_ends_out_of_order;
  int line_ends_skipped, line_ends_held_back;
  bit line_end_skipped [65536];
  longint first_line_end, last_line_end;
  bit numbering_ended;
  int merger_drops, late_drops, drops_since_line_end, drop_count_faults;
  int drops_read, drops_before_last_kept;
  int drops_in_line [65536];
  int lose_write;

  initial begin
    first_line_end = -1;
    last_line_end = -1;
    if (!$value$plusargs("lose_record_write=%d", lose_write)) lose_write = 0;
  end

  task automatic empty_record_queue();
    records_cleared = records_cleared + record_queue.size();
    record_queue.delete();
    last_line_end = -1;
    numbering_ended = 1'b0;
  endtask

  // Count the records that the merger drops, and check each line end's drop count
  always @(posedge dut.label_clock) begin
    if (dut.label_reset) begin
      drops_since_line_end = 0;
    end else begin
      if (dut.label.merger.record_emit && dut.record_full) begin
        merger_drops = merger_drops + 1;
        drops_since_line_end = drops_since_line_end + 1;
        drops_in_line[dut.record_write_data.line[15:0]] += 1;
      end
      if (dut.label.merger.line_end_emit && !dut.record_write && !dut.label.merger.reset[0]) begin
        if (dut.crossing.record_fifo.write_full) begin
          if (line_ends_skipped < 5)
            $display("[records] %0.0f ps: line end of line %0d met a full FIFO and was skipped", $realtime,
                     dut.label.merger.line);
          line_ends_skipped = line_ends_skipped + 1;
          line_end_skipped[dut.label.merger.line[15:0]] = 1'b1;
        end else begin
          if (line_ends_held_back < 5)
            $display("[records] %0.0f ps: FAIL line end of line %0d not written with room in the FIFO",
                     $realtime, dut.label.merger.line);
          line_ends_held_back = line_ends_held_back + 1;
        end
      end
      if (dut.crossing.record_fifo.read_reset_at_write) empty_record_queue();
      if (dut.record_write && dut.crossing.record_fifo.write_blocked) begin
        writes_refused = writes_refused + 1;
      end else if (dut.record_write) begin
        record_writes = record_writes + 1;
        record_queue.push_back(dut.crossing.record_stored_in);
        if (dut.record_write_data.line_end) begin
          line_ends_written = line_ends_written + 1;
          if (dut.record_write_data.record.blob != 32'(drops_since_line_end > 65535 ? 65535 : drops_since_line_end)) begin
            if (drop_count_faults < 5)
              $display("[records] %0.0f ps: FAIL line end of line %0d carries %0d drops, the merger dropped %0d",
                       $realtime, dut.record_write_data.line, dut.record_write_data.record.blob, drops_since_line_end);
            drop_count_faults = drop_count_faults + 1;
          end
          drops_since_line_end = 0;
        end
      end
    end
  end

  // Drive the FIFO's write enable from here in the planted mode, and keep one
  // write out while the merger goes on as if it had been taken. The enable is
  // sampled on the falling edge, where it is settled, and forced as a
  // constant, because Verilator does not restore a continuous driver on release.
  int writes_seen;

  always @(negedge dut.label_clock)
    if (lose_write > 0) begin
      bit losing;
      if (dut.record_write) writes_seen = writes_seen + 1;
      losing = dut.record_write && writes_seen == lose_write;
      if (dut.record_write && !losing) force dut.crossing.record_fifo.write_enable = 1'b1;
      else force dut.crossing.record_fifo.write_enable = 1'b0;
      if (losing)
        $display("[records] %0.0f ps: write %0d (line %0d, line end %b) kept out of the record FIFO",
                 $realtime, writes_seen, dut.record_write_data.line, dut.record_write_data.line_end);
    end

  // Match each entry read against the oldest entry written. The FIFO takes
  // no read while its read side is in reset, whatever the flags show.
  always @(posedge dut.memory_clock) begin
    if (dut.crossing.record_fifo.write_reset_at_read || dut.crossing.record_fifo.read_reset) begin
      empty_record_queue();
    end else if (dut.record_read && dut.record_valid) begin
      int place;
      place = -1;
      record_reads = record_reads + 1;
      for (int index = 0; index < record_queue.size() && place < 0; index++)
        if (record_queue[index] == dut.crossing.record_stored_out) place = index;
      if (place < 0) begin
        if (records_wrong < 5)
          $display("[records] %0.0f ps: FAIL read %0d (line %0d) matches no entry written", $realtime,
                   record_reads, dut.record_read_data.line);
        records_wrong = records_wrong + 1;
      end else begin
        if (place > 0 && records_lost < 5)
          $display("[records] %0.0f ps: FAIL read %0d (line %0d) passes %0d entries written before it", $realtime,
                   record_reads, dut.record_read_data.line, place);
        records_lost = records_lost + place;
        for (int index = 0; index <= place; index++) void'(record_queue.pop_front());
      end
      // Count the drops that come ahead of the last record kept, as only those leave a gap in the blob numbers
      if (dut.record_read_data.line_end) drops_read = drops_read + int'(dut.record_read_data.record.blob);
      else if (dut.host.stream.read_dropped) drops_read = drops_read + 1;
      else drops_before_last_kept = drops_read;

      if (dut.record_read_data.line_end) begin
        line_ends_read = line_ends_read + 1;
        if (first_line_end < 0) first_line_end = longint'(dut.record_read_data.line);
        while (!numbering_ended && last_line_end >= 0 && last_line_end + 1 < longint'(dut.record_read_data.line)
               && line_end_skipped[16'(last_line_end + 1)]) begin
          line_end_skipped[16'(last_line_end + 1)] = 1'b0;
          last_line_end = last_line_end + 1;
        end
        if (last_line_end >= 0 && longint'(dut.record_read_data.line) != (numbering_ended ? 0 : last_line_end + 1))
        begin
          if (line_ends_out_of_order < 5)
            $display("[records] %0.0f ps: FAIL line end of line %0d follows that of line %0d%s", $realtime,
                     dut.record_read_data.line, last_line_end, numbering_ended ? ", the flush line" : "");
          line_ends_out_of_order = line_ends_out_of_order + 1;
        end
        last_line_end = longint'(dut.record_read_data.line);
        numbering_ended = dut.record_read_data.record.reset_cut;
      end
    end
  end

  // Count the records that the stream drops as late
  always @(posedge dut.memory_clock)
    if (!dut.memory_reset && dut.host.stream.record_read && dut.host.stream.read_dropped) begin
      late_drops = late_drops + 1;
      drops_in_line[dut.host.stream.head.line[15:0]] += 1;
    end

  // Log every line end's seams for the seam check
  int seam_file;

  initial begin
    string path;
    if ($value$plusargs("seam_log=%s", path)) seam_file = $fopen(path, "w");
  end

  for (genvar head = 0; head < 4; head++) begin : g_seam
    always @(posedge dut.pixel_clock)
      if (seam_file != 0 && dut.run_write[head] && !dut.run_full[head] && dut.run_write_data[head][77]
          && !dut.run_write_data[head][76] && !dut.run_write_data[head][13])
        $fdisplay(seam_file, "%0d %0d %0d %0d %0d", head, dut.run_write_data[head][75:44],
                  dut.run_write_data[head][43], dut.run_write_data[head][41:28], dut.run_write_data[head][27:14]);
  end

  // Measure the gap between each domain's reset release and its first register request
  wire [3:0] probe_clock = {dut.label_clock, dut.pixel_clock, dut.link_clock[1], dut.link_clock[0]};
  wire [3:0] probe_reset = {dut.label_reset, dut.pixel_reset, dut.link_reset[1], dut.link_reset[0]};
  wire [3:0] probe_request = {dut.label_request.valid, dut.pixel_request.valid,
                              dut.link_request[1].valid, dut.link_request[0].valid};

  for (genvar index = 0; index < 4; index++) begin : g_release
    bit reset_before;
    bit release_open;
    int clocks_since;
    always @(posedge probe_clock[index]) begin
      if (reset_before && !probe_reset[index] && $realtime > 20_000_000.0) begin
        release_open = 1'b1;
        clocks_since = 0;
      end else if (release_open) begin
        clocks_since = clocks_since + 1;
        if (probe_request[index]) begin
          $display("[tb] %0.0f ps: first request to domain %0d came %0d of its clocks after reset release",
                   $realtime, index, clocks_since);
          release_open = 1'b0;
        end
      end
      reset_before = probe_reset[index];
    end
  end

  // Run FIFO entries in the model's dump format, to find where a record went wrong
  int run_files [4];

  initial begin
    string prefix;
    if ($value$plusargs("dump_runs=%s", prefix))
      for (int head = 0; head < 4; head++) run_files[head] = $fopen($sformatf("%s%0d.txt", prefix, head), "w");
  end

  for (genvar head = 0; head < 4; head++) begin : g_dump
    always @(posedge dut.pixel_clock)
      if (run_files[head] != 0 && dut.run_write[head] && !dut.run_full[head]) begin
        logic [77:0] entry;
        entry = dut.run_write_data[head];
        if (entry[77:76] == 2'b11)
          $fdisplay(run_files[head], "N %0d", entry[75:44]);
        else if (entry[77] && entry[13])
          $fdisplay(run_files[head], "F %0d %0d %0d %0d", entry[75:44], entry[12:0], entry[41:28], entry[27:14]);
        else if (entry[77])
          $fdisplay(run_files[head], "L %0d %0d %0d %0d %0d", entry[75:44], entry[43], entry[42], entry[41:28],
                    entry[27:14]);
        else
          $fdisplay(run_files[head], "R %0d %0d %0d %0d %0d", entry[76], entry[75:62], entry[61:48], entry[47:24],
                    entry[23:0]);
      end
  end

  // Corrected pixels of every head in the model's dump format, once the pixel domain is out of reset
  int pixel_files [4];

  initial begin
    string prefix;
    if ($value$plusargs("dump_pixels=%s", prefix))
      for (int head = 0; head < 4; head++) pixel_files[head] = $fopen($sformatf("%s%0d.txt", prefix, head), "w");
  end

  for (genvar head = 0; head < 4; head++) begin : g_pixel_dump
    always @(posedge dut.pixel_clock)
      if (pixel_files[head] != 0 && !dut.pixel_reset) begin
        fg_pkg::pixel_word_t word;
        word = dut.pixel.history[head];
        if (word.valid) begin
          if (word.start) $fwrite(pixel_files[head], "%0d %0d", word.line, word.blank);
          if (!word.blank) $fwrite(pixel_files[head], " %03x %03x", word.pixel_even, word.pixel_odd);
          if (word.finish) $fwrite(pixel_files[head], "\n");
        end
      end
  end

`endif

  // Four-state check of the outputs and the reachable state once the resets are released
  localparam int GROUPS = 15;
  int unknowns;
  int samples;
  int group_unknowns [GROUPS];
  string group_names [GROUPS];

  task automatic known(input int group, input string name, input logic [63:0] value);
    group_names[group] = name;
    if ($isunknown(value)) begin
      if (group_unknowns[group] < 3) $display("[xcheck] %0.0f ps: %s is %b", $realtime, name, value);
      group_unknowns[group] = group_unknowns[group] + 1;
      unknowns = unknowns + 1;
    end
  endtask

  initial begin
    real check_us;
    if ($value$plusargs("xcheck_us=%f", check_us)) begin
      #(check_us * 1.0e6);
      $display("[xcheck] checking outputs and top-level state from %0.0f us", check_us);
      forever begin
`ifndef NETLIST
        known(0, "head_reference", {head_reference_p, head_reference_n});
        known(1, "head_trigger", {head_trigger_p, head_trigger_n});
        known(2, "head_serial_out", {head_serial_out_p, head_serial_out_n});
`else
        // The netlist has no complement pins, which IO_TYPE=LVDS implies, and
        // its MDIO pin is judged alone
        known(0, "head_reference", head_reference_p);
        known(1, "head_trigger", head_trigger_p);
        known(2, "head_serial_out", head_serial_out_p);
        known(9, "phy_mdio", phy_mdio);
`endif
        known(3, "sdram_command", {sdram_dqm, sdram_address, sdram_bank, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                                   sdram_we_n, sdram_cke, sdram_clock});
        known(4, "rgmii_tx", {rgmii_tx_clock, rgmii_tx_control, rgmii_tx_data});
`ifndef NETLIST
        known(5, "phy", {phy_mdc, phy_mdio, phy_reset_n});
`else
        known(5, "phy", {phy_mdc, phy_reset_n});
`endif
        known(6, "bank4", {strobe_out, i2c_scl, i2c_sda, status_led});
        known(7, "bank8", {flash_cs_n, flash_mosi});
        if (sdram_dq !== 'z && $isunknown(sdram_dq)) known(8, "sdram_dq", sdram_dq);
`ifndef NETLIST
        known(9, "domain_resets", {dut.link_reset, dut.pixel_reset, dut.label_reset, dut.memory_reset,
                                   dut.phy_rx_reset, dut.domain_in_reset, dut.domain_reset_request});
        known(10, "clock_status", {dut.pll_locked, dut.reset_event});
        known(11, "link_state", {dut.link_locked, dut.link_training, dut.link_lost, dut.link_valid, dut.link_read});
        known(12, "fifo_state", {dut.run_write, dut.run_full, dut.run_valid, dut.run_read, dut.record_write,
                                 dut.record_full, dut.record_valid, dut.record_read});
        known(13, "line_now", {32'd0, dut.line_now});
        known(14, "register_valid", {dut.pixel_request.valid, dut.pixel_response.valid, dut.label_request.valid,
                                     dut.label_response.valid, dut.link_request[0].valid, dut.link_request[1].valid,
                                     dut.link_response[0].valid, dut.link_response[1].valid});
`endif
        samples = samples + 1;
        #(100_000.0);
      end
    end
  end

  // Report every group with an unknown sample, then the verdict
  final
    if (samples > 0) begin
      for (int group = 0; group < GROUPS; group++)
        if (group_unknowns[group] != 0)
          $display("[xcheck] %s unknown in %0d of %0d samples", group_names[group], group_unknowns[group], samples);
      $display("[xcheck] %s: %0d unknown or floating values in %0d samples", unknowns == 0 ? "PASS" : "FAIL",
               unknowns, samples);
    end

  // Figures of the run for the checker
  task automatic write_summary();
    string path;
    int file;
    if (!$value$plusargs("summary=%s", path)) return;
    file = $fopen(path, "w");
    $fdisplay(file, "triggers %0d", triggers);
    $fdisplay(file, "strobes %0d", strobes);
    $fdisplay(file, "trigger_faults %0d", trigger_faults);
    $fdisplay(file, "lines_sent %0d %0d %0d %0d", head0.lines_sent, head1.lines_sent, head2.lines_sent,
              head3.lines_sent);
    $fdisplay(file, "head_trigger_errors %0d %0d %0d %0d", head0.trigger_errors, head1.trigger_errors,
              head2.trigger_errors, head3.trigger_errors);
    $fdisplay(file, "errors_injected %0d %0d %0d %0d", head0.errors_injected, head1.errors_injected,
              head2.errors_injected, head3.errors_injected);
    $fdisplay(file, "sdram_errors %0d", sdram_errors());
`ifndef NO_SDRAM_DEVICES
    $fdisplay(file, "sdram_bytes %0d %0d", device_a.bytes_written + device_b.bytes_written,
              device_a.bytes_read + device_b.bytes_read);
`endif
`ifndef NETLIST
    $fdisplay(file, "worst_label_line %0d %0d", worst_line, worst_line_clocks);
    $fdisplay(file, "worst_merge_line %0d %0d", worst_merge_line, worst_merge_clocks);
    $fdisplay(file, "record_fifo %0d %0d %0d %0d %0d %0d %0d", record_writes, record_reads, records_lost,
              records_wrong, record_queue.size(), records_cleared, writes_refused);
    $fdisplay(file, "record_line_ends %0d %0d %0d %0d %0d %0d %0d", line_ends_written, line_ends_read,
              first_line_end, last_line_end, line_ends_out_of_order, line_ends_skipped, line_ends_held_back);
    $fdisplay(file, "record_drops %0d %0d %0d %0d", merger_drops, late_drops, drop_count_faults,
              drops_before_last_kept);
    for (int line = 0; line < 65536; line++)
      if (drops_in_line[line] != 0) $fdisplay(file, "dropped_in_line %0d %0d", line, drops_in_line[line]);
`endif
    $fdisplay(file, "head_reference_ps %0.0f %0.0f %0.0f %0.0f", head0.reference_period, head1.reference_period,
              head2.reference_period, head3.reference_period);
    $fdisplay(file, "end_ps %0.0f", $realtime);
    $fdisplay(file, "memory_reset_ps %0.0f", memory_reset_ps);
    $fdisplay(file, "left_stop_ps %0.0f", left_stop_ps);
`ifndef NETLIST
    foreach (reset_entries[index]) $fdisplay(file, "%s", reset_entries[index]);
    $fdisplay(file, "side_lock_falls %0d", side_lock_falls);
    $fdisplay(file, "lock_levels_late %0d", lock_levels_late);
`endif
    foreach (trigger_times[index]) $fdisplay(file, "trigger %0d %0.0f", index, trigger_times[index]);
    $fclose(file);
  endtask

  // Progress and end of run
  initial begin
    real started;
    real next_report;
    started = 0.0;
    next_report = progress_us;
    $display("[tb] timeout %0.0f us, progress every %0.0f us", timeout_us, progress_us);
    while (!host_done && $realtime < timeout_us * 1.0e6) begin
      #(1_000_000.0);
      if ($realtime >= next_report * 1.0e6) begin
        $display("[tb] %0.0f us: lines %0d (tag %0d), frames %0d, replies %0d, datagrams %0d, records %0d, locked %b",
                 $realtime / 1.0e6, triggers, line_tag, frames_sent, replies, datagrams, records, status_led);
        next_report = next_report + progress_us;
      end
    end
    if (!host_done) begin
      $display("[tb] FAIL: time-out after %0.0f us", timeout_us);
      $finish;
    end
    #(drain_us * 1.0e6);
    $display("[tb] done at %0.0f us: lines %0d, strobes %0d, trigger faults %0d, frames %0d, resends %0d, datagrams %0d, records %0d",
             $realtime / 1.0e6, triggers, strobes, trigger_faults, frames_sent, resends, datagrams, records);
    $display("[tb] heads: sent %0d %0d %0d %0d, skipped %0d %0d %0d %0d, errors injected %0d %0d %0d %0d",
             head0.lines_sent, head1.lines_sent, head2.lines_sent, head3.lines_sent,
             head0.lines_skipped, head1.lines_skipped, head2.lines_skipped, head3.lines_skipped,
             head0.errors_injected, head1.errors_injected, head2.errors_injected, head3.errors_injected);
    write_summary();
    $finish;
  end

endmodule
