// SDRAM controller

module sdram_controller #(
  // 200 us at 125 MHz. Testbenches set a few hundred clocks.
  parameter int POWER_UP_CLOCKS = 25_000,
  // 7.8 us at 125 MHz
  parameter int REFRESH_INTERVAL = 975,
  parameter int INIT_REFRESHES = 8,

  // Device timing in memory clocks, assumed from a -7 256 Mbit data sheet
  // and rounded up. CAS latency 3 is assumed for such a part at 125 MHz.
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 9,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,

  // Clocks from the edge that launches a READ from its I/O register to the
  // edge that captures the word in the DQ input register. The device drives
  // the word from its clock edge CAS_LATENCY - 1 after the READ, and the
  // capture is two memory clocks after the edge that sent that clock edge.
  parameter int READ_LATENCY = CAS_LATENCY + 1
) (
  input  logic clock,
  input  logic reset,

  // History writes, one word per WRITE
  input  logic write_valid,
  output logic write_ready,
  input  logic [11:0] write_row,
  input  logic [10:0] write_address,
  input  logic [63:0] write_data,
  input  logic [7:0] write_mask,
  input  logic write_urgent,

  // Thumbnail reads, one segment of a row in one bank
  input  logic read_valid,
  output logic read_ready,
  input  logic [11:0] read_row,
  input  logic [1:0] read_bank,
  input  logic [8:0] read_column,
  input  logic [5:0] read_count,
  output logic read_data_valid,
  output logic [63:0] read_data,

  output logic initialised,

  // Pins
  inout  wire  [63:0] sdram_dq,
  output logic [7:0] sdram_dqm,
  output logic [11:0] sdram_address,
  output logic [1:0] sdram_bank,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic sdram_cke
);

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_INHIBIT = 4'b1111;
  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  // Burst length 1, sequential, CAS latency 3, write bursts as programmed
  localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 4'b0000};

  // A precharge may follow its activate only after both tRAS and tRC - tRP
  localparam int ACTIVE_MINIMUM = T_RAS > T_RC - T_RP ? T_RAS : T_RC - T_RP;

  localparam int POWER_BITS = $clog2(POWER_UP_CLOCKS + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL);
  localparam int PIPE_LENGTH = READ_LATENCY + 3;

  typedef enum logic [3:0] {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    OPEN,
    WRITE,
    CLOSE,
    READ_WAIT,
    READ,
    READ_CLOSE
  } state_t;

  state_t state;
  logic [POWER_BITS-1:0] power_count;
  logic power_done;
  logic [4:0] wait_count;
  logic wait_done;
  logic [3:0] init_count;
  logic [1:0] open_bank;
  logic [11:0] open_row;
  logic [3:0] since_activate;
  logic [2:0] since_write;
  logic activate_aged, write_aged;

  // Refresh credit, one every 7.8 us
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic [3:0] refresh_credit;
  logic refresh_taken;

  always_ff @(posedge clock) begin
    if (reset || !initialised) begin
      refresh_timer <= '0;
      refresh_credit <= '0;
    end else begin
      if (refresh_timer == REFRESH_BITS'(REFRESH_INTERVAL - 1)) refresh_timer <= '0;
      else refresh_timer <= refresh_timer + 1'b1;

      if (refresh_timer == REFRESH_BITS'(REFRESH_INTERVAL - 1) && !refresh_taken) begin
        if (refresh_credit != 4'hF) refresh_credit <= refresh_credit + 1'b1;
      end else if (refresh_taken && refresh_timer != REFRESH_BITS'(REFRESH_INTERVAL - 1)) begin
        refresh_credit <= refresh_credit - 1'b1;
      end
    end
  end

  // Leave the write row for a refresh that is due, for a read when the
  // writer has nothing waiting and no backlog, or for another row. The row
  // compare is registered, because the writer changes its row only while it
  // has nothing queued and then waits at least two clocks.
  logic leave_write, refresh_due, refresh_urgent, row_same, read_waiting;

  // A read request is seen a clock late, which only delays it
  always_ff @(posedge clock) begin
    read_waiting <= read_valid && !read_ready;
    row_same <= write_row == open_row;
    refresh_due <= refresh_credit != 0 && !refresh_taken;
    refresh_urgent <= refresh_credit >= 4'd2;
  end

  assign leave_write = refresh_urgent
                       || (write_valid && !row_same)
                       || (!write_valid && (refresh_due || (read_waiting && !write_urgent)));

  // Take an offered write on the refresh flag and the row compare alone,
  // because the other reasons to leave the row apply only without an offer
  assign write_ready = write_valid && state == WRITE && wait_done && !refresh_urgent && row_same;

  // A write row is opened ahead of a waiting read only when writes are urgent
  logic write_first;

  assign write_first = write_valid && (write_urgent || !read_waiting);

  // Take a waiting read from the controller's own flags. The cutter
  // withdraws a request only within three clocks of an accept, while the
  // controller is still reading, so in IDLE a waiting request is always
  // still offered.
  always_comb begin
    read_ready = 1'b0;
    if (state == IDLE && wait_done && !refresh_due && read_waiting)
      read_ready = !(write_valid && write_urgent);
  end

  assign refresh_taken = state == IDLE && wait_done && refresh_due;


  // Command for the I/O registers
  logic [3:0] command;
  logic [11:0] address;
  logic [1:0] bank;
  logic [7:0] byte_mask;
  logic [63:0] write_word;

  // Start with CKE low and the bus released, as configuration leaves them,
  // so that no command reaches the devices before the reset does
  /* verilator lint_off PROCASSINIT */
  logic drive = 1'b0;
  logic clock_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [5:0] read_left;
  logic [8:0] column;
  logic [PIPE_LENGTH-1:0] read_pipe;

  always_ff @(posedge clock) begin
    command <= COMMAND_NOP;
    byte_mask <= '0;
    read_pipe <= {read_pipe[PIPE_LENGTH-2:0], 1'b0};
    if (since_activate != 4'hF) since_activate <= since_activate + 1'b1;
    if (since_write != 3'h7) since_write <= since_write + 1'b1;

    // Flag a clock ahead that a bank may be precharged
    activate_aged <= 5'(since_activate) + 5'd1 >= 5'(ACTIVE_MINIMUM - 1);
    write_aged <= 4'(since_write) + 4'd1 >= 4'(T_WR - 1);
    if (wait_count != 0) wait_count <= wait_count - 1'b1;

    // Flag the end of a wait a clock ahead, so that the handshakes never
    // decode the counter
    wait_done <= wait_count <= 5'd1;

    if (reset) begin
      state <= POWER_UP;
      power_count <= '0;
      power_done <= POWER_UP_CLOCKS == 0;
      wait_count <= '0;
      wait_done <= 1'b1;
      init_count <= '0;
      initialised <= 1'b0;
      command <= COMMAND_INHIBIT;
      address <= '0;
      bank <= '0;
      clock_enable <= 1'b0;
      drive <= 1'b0;
      read_pipe <= '0;
      since_activate <= '0;
      activate_aged <= ACTIVE_MINIMUM <= 1;
      since_write <= '0;
      write_aged <= T_WR <= 1;
    end else begin
      clock_enable <= 1'b1;

      case (state)
        // Hold the bus idle while the device powers up, and flag the last
        // clock of the wait as the count reaches it
        POWER_UP: begin
          command <= COMMAND_INHIBIT;
          if (power_done) begin
            state <= INIT_PRECHARGE;
          end else begin
            power_count <= power_count + 1'b1;
            power_done <= power_count == POWER_BITS'(POWER_UP_CLOCKS - 1);
          end
        end

        INIT_PRECHARGE: begin
          command <= COMMAND_PRECHARGE;
          address <= 12'h400;
          wait_count <= 5'(T_RP - 1);
          wait_done <= T_RP == 1;
          state <= INIT_REFRESH;
        end

        INIT_REFRESH: if (wait_done) begin
          command <= COMMAND_REFRESH;
          wait_count <= 5'(T_RFC - 1);
          wait_done <= T_RFC == 1;
          init_count <= init_count + 1'b1;
          if (init_count == 4'(INIT_REFRESHES - 1)) state <= INIT_MODE;
        end

        INIT_MODE: if (wait_done) begin
          command <= COMMAND_MODE;
          address <= MODE_WORD;
          bank <= '0;
          wait_count <= 5'(T_MRD - 1);
          wait_done <= T_MRD == 1;
          initialised <= 1'b1;
          state <= IDLE;
        end

        // Every bank is precharged here. The row, bank and column of the
        // access that would be taken are loaded in every clock, and the
        // decision gives only the command and the next state.
        IDLE: begin
          address <= write_first ? write_row : read_row;
          bank <= write_first ? 2'd0 : read_bank;
          open_row <= write_row;
          column <= read_column;
          read_left <= read_count;
          if (wait_done) begin
            if (refresh_due) begin
              command <= COMMAND_REFRESH;
              wait_count <= 5'(T_RFC - 1);
              wait_done <= T_RFC == 1;
            end else if (write_first) begin
              command <= COMMAND_ACTIVE;
              open_bank <= 2'd1;
              since_activate <= '0;
              activate_aged <= ACTIVE_MINIMUM <= 1;
              wait_count <= 5'(T_RRD - 1);
              wait_done <= T_RRD == 1;
              state <= OPEN;
            end else if (read_waiting) begin
              command <= COMMAND_ACTIVE;
              since_activate <= '0;
              activate_aged <= ACTIVE_MINIMUM <= 1;
              wait_count <= 5'(T_RCD - 2);
              wait_done <= T_RCD == 2;
              state <= READ_WAIT;
            end
          end
        end

        // Open the row in banks 1 to 3. The bus is driven from the last
        // activate on, well after any read word has left it, so the enable
        // can come from a fabric flip-flop.
        OPEN: begin
          address <= open_row;
          bank <= open_bank;
          if (wait_done) begin
            command <= COMMAND_ACTIVE;
            since_activate <= '0;
            activate_aged <= ACTIVE_MINIMUM <= 1;
            open_bank <= open_bank + 1'b1;
            if (open_bank == 2'd3) begin
              drive <= 1'b1;
              wait_count <= 5'(T_RCD - 1);
              wait_done <= T_RCD == 1;
              state <= WRITE;
            end else begin
              wait_count <= 5'(T_RRD - 1);
              wait_done <= T_RRD == 1;
            end
          end
        end

        // Load the address, mask and word in every clock of the state and let
        // the handshake decide only the command, because the devices ignore
        // them without a WRITE and no read data is due
        WRITE: begin
          address <= {3'b000, write_address[8:0]};
          bank <= write_address[10:9];
          byte_mask <= ~write_mask;
          write_word <= write_data;
          if (wait_done) begin
            if (leave_write) begin
              state <= CLOSE;
            end else if (write_valid) begin
              command <= COMMAND_WRITE;
              since_write <= '0;
              write_aged <= T_WR <= 1;
            end
          end
        end

        // Precharge every bank after write recovery
        CLOSE: begin
          address <= 12'h400;
          if (write_aged && activate_aged) begin
            command <= COMMAND_PRECHARGE;
            drive <= 1'b0;
            wait_count <= 5'(T_RP - 1);
            wait_done <= T_RP == 1;
            state <= IDLE;
          end
        end

        READ_WAIT: if (wait_done) state <= READ;

        READ: begin
          command <= COMMAND_READ;
          address <= {3'b000, column};
          read_pipe[0] <= 1'b1;
          column <= column + 1'b1;
          read_left <= read_left - 1'b1;
          if (read_left == 6'd1) state <= READ_CLOSE;
        end

        READ_CLOSE: begin
          address <= 12'h000;
          if (activate_aged) begin
            command <= COMMAND_PRECHARGE;
            wait_count <= 5'(T_RP - 1);
            wait_done <= T_RP == 1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // I/O registers. The DQ enable stays in fabric, because nextpnr puts an
  // inverter in front of the pad's tristate input of an inferred buffer.
  (* syn_useioff *) logic [3:0] command_pin;
  (* syn_useioff *) logic [11:0] address_pin;
  (* syn_useioff *) logic [1:0] bank_pin;
  (* syn_useioff *) logic [7:0] dqm_pin;
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic cke_pin = 1'b0;
  logic drive_pin = 1'b0;
  /* verilator lint_on PROCASSINIT */
  (* syn_useioff *) logic [63:0] dq_pin;
  (* syn_useioff *) logic [63:0] dq_capture;

  always_ff @(posedge clock) begin
    command_pin <= command;
    address_pin <= address;
    bank_pin <= bank;
    dqm_pin <= byte_mask;
    cke_pin <= clock_enable;
    dq_pin <= write_word;
    drive_pin <= drive;
    dq_capture <= sdram_dq;
    read_data <= dq_capture;
  end

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pin;
  assign sdram_address = address_pin;
  assign sdram_bank = bank_pin;
  assign sdram_dqm = dqm_pin;
  assign sdram_cke = cke_pin;

  for (genvar index = 0; index < 64; index++) begin : g_dq
    assign sdram_dq[index] = drive_pin ? dq_pin[index] : 1'bz;
  end

  // The READ enters the command register at pipe bit 0, leaves the I/O
  // register one clock later, and its word is in read_data READ_LATENCY + 1
  // clocks after that
  assign read_data_valid = read_pipe[PIPE_LENGTH-1];

endmodule
