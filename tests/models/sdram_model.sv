// SDR SDRAM model, one x32 device

module sdram_model #(
  parameter int ROWS = 4096,
  parameter int COLUMNS = 512,

  // Figures of a -7 256 Mbit part, in ns
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RC = 63.0,
  parameter real T_RRD = 14.0,
  parameter real T_WR = 14.0,
  parameter real T_RFC = 66.0,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.7,
  parameter int T_MRD_CLOCKS = 2,
  parameter real T_RAS_MAX = 120_000.0,

  // Shortest clock period at CAS latency 2 and 3
  parameter real T_CK_CL2 = 10.0,
  parameter real T_CK_CL3 = 7.0,

  // Power-up wait, refreshes needed before the mode register is loaded,
  // the refresh interval and the refreshes that may be postponed
  parameter real POWER_UP = 100_000.0,
  parameter int INIT_REFRESHES = 2,
  parameter real T_REFI = 7812.5,
  parameter int POSTPONED_REFRESHES = 8,

  parameter string NAME = "sdram"
) (
  input  logic clock,
  input  logic cke,
  input  logic cs_n,
  input  logic ras_n,
  input  logic cas_n,
  input  logic we_n,
  input  logic [1:0] bank,
  input  logic [11:0] address,
  input  logic [3:0] dqm,
  inout  wire  [31:0] dq
);

  timeunit 1ns;
  timeprecision 1ps;

  // The device state is kept in variables updated in order within each
  // clock, as in a behavioural model
  /* verilator lint_off BLKSEQ */

  localparam int BANKS = 4;
  localparam int DEPTH = BANKS * ROWS * COLUMNS;

  logic [31:0] memory [DEPTH];

  // Read or write the array, for testbenches
  function automatic logic [31:0] peek(input int bank_index, input int row, input int column);
    return memory[(bank_index * ROWS + row) * COLUMNS + column];
  endfunction

  function automatic void poke(input int bank_index, input int row, input int column,
                               input logic [31:0] value);
    memory[(bank_index * ROWS + row) * COLUMNS + column] = value;
  endfunction

  // Timing in use. Plusargs such as +sdram_t_rcd=30 override a figure for
  // every device, so that a testbench can show that each check fires.
  real t_rcd, t_rp, t_ras, t_rc, t_rrd, t_wr, t_rfc, t_ras_max, t_ck_cl2, t_ck_cl3;
  real t_refi, power_up;
  int init_refreshes, forced_cas_latency;

  initial begin
    t_rcd = T_RCD;
    t_rp = T_RP;
    t_ras = T_RAS;
    t_rc = T_RC;
    t_rrd = T_RRD;
    t_wr = T_WR;
    t_rfc = T_RFC;
    t_ras_max = T_RAS_MAX;
    t_ck_cl2 = T_CK_CL2;
    t_ck_cl3 = T_CK_CL3;
    t_refi = T_REFI;
    power_up = POWER_UP;
    init_refreshes = INIT_REFRESHES;
    forced_cas_latency = 0;
    void'($value$plusargs("sdram_t_rcd=%f", t_rcd));
    void'($value$plusargs("sdram_t_rp=%f", t_rp));
    void'($value$plusargs("sdram_t_ras=%f", t_ras));
    void'($value$plusargs("sdram_t_rc=%f", t_rc));
    void'($value$plusargs("sdram_t_rrd=%f", t_rrd));
    void'($value$plusargs("sdram_t_wr=%f", t_wr));
    void'($value$plusargs("sdram_t_rfc=%f", t_rfc));
    void'($value$plusargs("sdram_t_ck_cl3=%f", t_ck_cl3));
    void'($value$plusargs("sdram_t_refi=%f", t_refi));
    void'($value$plusargs("sdram_power_up=%f", power_up));
    void'($value$plusargs("sdram_init_refreshes=%d", init_refreshes));
    void'($value$plusargs("sdram_cas_latency=%d", forced_cas_latency));
  end

  // Device state
  int burst_length;
  int cas_latency;
  bit full_page, single_writes, mode_loaded, refreshing_started, init_precharged;
  int refresh_count;
  real refreshes_owed, owed_since, last_edge, period;
  bit active [BANKS];
  int open_row [BANKS];
  real activated_at [BANKS];
  real precharged_at [BANKS];
  real written_at [BANKS];
  real any_activated_at, refreshed_at, powered_at;
  longint clocks, mode_clock;
  bit powered;
  int errors;

  // Bytes moved at the pins, for rate figures
  longint bytes_written, bytes_read;

  // Bursts in flight
  bit read_burst, write_burst;
  int burst_bank, burst_row, burst_column, burst_left;

  // Words to drive, slot k from the edge k + 1 clocks on
  typedef struct {
    bit valid;
    int location;
  } slot_t;

  slot_t read_pipe [8];
  logic [3:0] dqm_delay;

  // Output drive
  logic [31:0] dq_out;
  logic [3:0] dq_lane;
  logic [3:0] driven_lanes;
  bit driving;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8 * lane +: 8] = dq_lane[lane] ? dq_out[8 * lane +: 8] : 8'bz;
  end

  initial begin
    dq_lane = '0;
    dq_out = '0;
    driven_lanes = '0;
    burst_length = 1;
    cas_latency = 3;
    for (int index = 0; index < BANKS; index++) begin
      active[index] = 1'b0;
      activated_at[index] = -1.0e9;
      precharged_at[index] = -1.0e9;
      written_at[index] = -1.0e9;
    end
    any_activated_at = -1.0e9;
    last_edge = -1.0e9;
    period = 1.0e9;
    mode_clock = -100;
    refreshed_at = -1.0e9;
    for (int slot = 0; slot < 8; slot++) read_pipe[slot].valid = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s at %0.1f ns: %s", NAME, $realtime, message);
  endtask

  function automatic int location_of(input int bank_index, input int row, input int column);
    return (bank_index * ROWS + row) * COLUMNS + column;
  endfunction

  // Next column of a burst, wrapping within its burst boundary
  function automatic int next_column(input int column);
    int span;
    span = full_page ? COLUMNS : burst_length;
    return (column / span) * span + (column % span + 1) % span;
  endfunction

  // Commands, sampled on the rising edge
  logic [3:0] command;
  assign command = {cs_n, ras_n, cas_n, we_n};

  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_TERMINATE = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  task automatic check_common(input real now);
    if (now - refreshed_at < t_rfc) fail("command inside tRFC of a refresh");
    if (clocks - mode_clock < longint'(T_MRD_CLOCKS)) fail("command inside tMRD of a mode register load");
  endtask

  task automatic precharge_bank(input int bank_index, input real now);
    if (active[bank_index]) begin
      if (now - activated_at[bank_index] < t_ras) fail($sformatf("precharge of bank %0d inside tRAS", bank_index));
      if (now - written_at[bank_index] < t_wr) fail($sformatf("precharge of bank %0d inside tWR", bank_index));
      active[bank_index] = 1'b0;
      precharged_at[bank_index] = now;
    end
    if ((read_burst || write_burst) && burst_bank == bank_index) begin
      read_burst = 1'b0;
      write_burst = 1'b0;
    end
  endtask

  always @(posedge clock) begin
    real now;
    slot_t due;
    int column;

    now = $realtime;
    clocks++;
    period = now - last_edge;
    last_edge = now;
    if (!powered && cke) begin
      powered = 1'b1;
      powered_at = now;
    end

    // Shift the read pipe and the read mask
    due = read_pipe[0];
    for (int slot = 0; slot < 7; slot++) read_pipe[slot] = read_pipe[slot + 1];
    read_pipe[7].valid = 1'b0;

    // Decode the command
    if (cke && !cs_n && command != COMMAND_NOP) begin
      if (!powered || now - powered_at < power_up) fail("command before the power-up wait has passed");
      check_common(now);

      case (command)
        COMMAND_ACTIVE: begin
          if (!mode_loaded) fail("activate before the mode register is loaded");
          if (active[bank]) fail($sformatf("activate of bank %0d, which is open", bank));
          if (now - precharged_at[bank] < t_rp) fail($sformatf("activate of bank %0d inside tRP", bank));
          if (now - activated_at[bank] < t_rc) fail($sformatf("activate of bank %0d inside tRC", bank));
          if (now - any_activated_at < t_rrd) fail("activate inside tRRD");
          if (int'(address) >= ROWS) fail("row out of range");
          active[bank] = 1'b1;
          open_row[bank] = int'(address);
          activated_at[bank] = now;
          any_activated_at = now;
        end

        COMMAND_READ, COMMAND_WRITE: begin
          if (!active[bank]) fail($sformatf("read or write of bank %0d, which is closed", bank));
          if (now - activated_at[bank] < t_rcd) fail($sformatf("read or write of bank %0d inside tRCD", bank));
          if (command == COMMAND_READ && period < (cas_latency == 2 ? t_ck_cl2 : t_ck_cl3))
            fail($sformatf("read at CAS latency %0d with a %0.1f ns clock", cas_latency, period));
          if (address[10]) fail("auto precharge is not modelled");
          if (int'(address[8:0]) >= COLUMNS) fail("column out of range");
          burst_bank = int'(bank);
          burst_row = open_row[bank];
          burst_column = int'(address[8:0]);
          burst_left = command == COMMAND_WRITE && single_writes ? 1 : full_page ? COLUMNS : burst_length;
          read_burst = command == COMMAND_READ;
          write_burst = command == COMMAND_WRITE;

          // A WRITE cuts off the read data. The words available at this
          // edge and the next must have been masked by DQM two clocks
          // ahead, because the write data share the bus with them.
          if (write_burst) begin
            if (driving && driven_lanes != 4'b0000) fail("write while read data is still due");
            if (due.valid && ~dqm_delay != 4'b0000) fail("write while read data is still due");
            due.valid = 1'b0;
            for (int slot = 0; slot < 8; slot++) read_pipe[slot].valid = 1'b0;
          end
        end

        COMMAND_TERMINATE: begin
          read_burst = 1'b0;
          write_burst = 1'b0;
        end

        COMMAND_PRECHARGE: begin
          if (address[10]) init_precharged = 1'b1;
          if (address[10]) begin
            for (int index = 0; index < BANKS; index++) precharge_bank(index, now);
          end else begin
            precharge_bank(int'(bank), now);
          end
        end

        COMMAND_REFRESH: begin
          if (!init_precharged) fail("refresh before the banks were precharged after power-up");
          for (int index = 0; index < BANKS; index++) begin
            if (active[index]) fail($sformatf("refresh with bank %0d open", index));
            if (now - precharged_at[index] < t_rp) fail("refresh inside tRP");
          end
          refreshed_at = now;
          refresh_count++;
          if (refreshes_owed > -real'(POSTPONED_REFRESHES)) refreshes_owed -= 1.0;
        end

        COMMAND_MODE: begin
          for (int index = 0; index < BANKS; index++) begin
            if (active[index]) fail("mode register load with a bank open");
            if (now - precharged_at[index] < t_rp) fail("mode register load inside tRP");
          end
          if (!init_precharged) fail("mode register load before the banks were precharged after power-up");
          if (refresh_count < init_refreshes) fail("mode register load before the initial refreshes");
          if (bank != 2'b00 || address[11:10] != 2'b00 || address[8:7] != 2'b00) fail("reserved mode bits set");
          if (address[3]) fail("interleaved bursts are not modelled");
          case (address[2:0])
            3'b000: burst_length = 1;
            3'b001: burst_length = 2;
            3'b010: burst_length = 4;
            3'b011: burst_length = 8;
            3'b111: burst_length = COLUMNS;
            default: fail("reserved burst length");
          endcase
          full_page = address[2:0] == 3'b111;
          if (address[6:4] != 3'd2 && address[6:4] != 3'd3) fail("CAS latency other than 2 or 3");
          else cas_latency = int'(address[6:4]);
          if (forced_cas_latency != 0) cas_latency = forced_cas_latency;
          if (period < (cas_latency == 2 ? t_ck_cl2 : t_ck_cl3))
            fail($sformatf("CAS latency %0d with a %0.1f ns clock", cas_latency, period));
          single_writes = address[9];
          mode_loaded = 1'b1;
          mode_clock = clocks;
          if (!refreshing_started) begin
            refreshing_started = 1'b1;
            refreshes_owed = 0.0;
            owed_since = now;
          end
        end

        default: ;
      endcase
    end

    // Owe one refresh every tREFI once the device runs, and allow only the
    // postponed ones to be outstanding
    if (refreshing_started) begin
      while (now - owed_since >= t_refi) begin
        owed_since += t_refi;
        refreshes_owed += 1.0;
      end
      if (refreshes_owed > real'(POSTPONED_REFRESHES)) begin
        fail($sformatf("more than %0d refreshes owed", POSTPONED_REFRESHES));
        refreshes_owed = 0.0;
      end
    end

    // Rows must not stay open past tRAS max
    for (int index = 0; index < BANKS; index++) begin
      if (active[index] && now - activated_at[index] > t_ras_max) begin
        fail($sformatf("bank %0d open longer than tRAS max", index));
        activated_at[index] = now;
      end
    end

    // Move the burst on by one word. A READ at edge n is driven from tAC
    // after edge n + CL - 1, so that it is available at edge n + CL.
    if (read_burst || write_burst) begin
      column = burst_column;
      if (read_burst) begin
        read_pipe[cas_latency - 2].valid = 1'b1;
        read_pipe[cas_latency - 2].location = location_of(burst_bank, burst_row, column);
      end else begin
        for (int lane = 0; lane < 4; lane++)
          if (!dqm[lane]) begin
            memory[location_of(burst_bank, burst_row, column)][8 * lane +: 8] = dq[8 * lane +: 8];
            bytes_written++;
          end
        written_at[burst_bank] = now;
      end
      burst_column = next_column(column);
      burst_left--;
      if (burst_left == 0 && (!full_page || write_burst)) begin
        read_burst = 1'b0;
        write_burst = 1'b0;
      end
    end

    // Drive a word that is due, masked by the DQM of the edge before, which
    // is two clocks ahead of the edge at which the word is available. The
    // old word holds for tOH and the new one is valid tAC after the edge.
    // The values are taken now, because a delayed assignment may read its
    // right-hand side late in some simulators. Between tOH and tAC the
    // inverse of the new word is shown, because a two-state simulator has
    // no X to show and a capture in that window must still give a wrong
    // word. Only a clock that starts or ends a word needs the delayed
    // process.
    if (due.valid || driving) begin
      automatic bit drive_word = due.valid;
      automatic logic [31:0] value = due.valid ? memory[due.location] : 32'd0;
      automatic logic [3:0] lanes = ~dqm_delay;
      driving = due.valid;
      driven_lanes = drive_word ? lanes : 4'b0000;
      if (drive_word) for (int lane = 0; lane < 4; lane++) bytes_read += longint'(lanes[lane]);
      fork
        begin
          #(T_OH);
          dq_out = ~value;
          dq_lane = drive_word ? lanes : 4'b0000;
          if (drive_word) begin
            #(T_AC - T_OH);
            dq_out = value;
          end
        end
      join_none
    end
    dqm_delay = dqm;
  end

  // Start again from power-up, as after the controller's own restart. The
  // array is overwritten with a pattern, because the refreshes stopped.
  task automatic restart();
    powered = 1'b0;
    mode_loaded = 1'b0;
    init_precharged = 1'b0;
    refreshing_started = 1'b0;
    refresh_count = 0;
    read_burst = 1'b0;
    write_burst = 1'b0;
    for (int index = 0; index < BANKS; index++) active[index] = 1'b0;
    for (int index = 0; index < DEPTH; index++) memory[index] = 32'hDEAD_0000 ^ index;
  endtask

  final begin
    if (errors != 0) $display("%s: %0d timing or protocol errors", NAME, errors);
  end

  /* verilator lint_on BLKSEQ */

endmodule
