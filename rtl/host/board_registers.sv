// Board slow interface registers

module board_registers (
  input  logic clock,
  // Two leaves of the memory reset, the second for the setup links alone
  input  logic [1:0] reset,

  input  fg_pkg::register_request_t request,
  output fg_pkg::register_response_t response,

  // Head setup links, true pins of the LVDS pairs
  output logic [3:0] serial_out,
  input  logic [3:0] serial_in,

  // I2C, open drain
  output logic i2c_scl_low,
  output logic i2c_sda_low,
  input  logic i2c_scl,
  input  logic i2c_sda,

  // Configuration flash, clock through USRMCLK
  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso
);

  // Register numbers
  typedef enum int {
    REGISTER_SETUP_DATA,
    REGISTER_SETUP_STATUS = 4,
    REGISTER_SETUP_DIVISOR = 8,
    REGISTER_FLASH_CONTROL,
    REGISTER_FLASH_DATA,
    REGISTER_I2C_CONTROL,
    REGISTER_I2C_COMMAND,
    REGISTER_COUNT
  } register_number_t;

  // Decode the offset. The address is held for two clocks before the request
  // pulse, so one registered step is enough.
  logic [REGISTER_COUNT-1:0] selected;
  logic [11:0] offset;

  assign offset = request.address[11:0];

  always_ff @(posedge clock) begin
    selected <= '0;
    if (offset[11:8] == 4'h0 && offset[1:0] == 2'b00) begin
      case (offset[7:2])
        6'h00, 6'h04, 6'h08, 6'h0C: selected[REGISTER_SETUP_DATA + 32'(offset[5:4])] <= 1'b1;
        6'h01, 6'h05, 6'h09, 6'h0D: selected[REGISTER_SETUP_STATUS + 32'(offset[5:4])] <= 1'b1;
        6'h10: selected[REGISTER_SETUP_DIVISOR] <= 1'b1;
        6'h20: selected[REGISTER_FLASH_CONTROL] <= 1'b1;
        6'h21: selected[REGISTER_FLASH_DATA] <= 1'b1;
        6'h30: selected[REGISTER_I2C_CONTROL] <= 1'b1;
        6'h31: selected[REGISTER_I2C_COMMAND] <= 1'b1;
        default: ;
      endcase
    end
  end

  // Access strobes, some of which have no user
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REGISTER_COUNT-1:0] write_strobe, read_strobe;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_strobe = request.valid && request.write ? selected : '0;
  assign read_strobe = request.valid && !request.write ? selected : '0;

  // Settings
  logic [7:0] setup_divisor, flash_half_period;
  logic [9:0] i2c_quarter_period;
  /* verilator lint_off PROCASSINIT */
  logic flash_select = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (reset[0]) begin
      setup_divisor <= 8'd67;
      flash_half_period <= 8'd3;
      flash_select <= 1'b0;
      i2c_quarter_period <= 10'd311;
    end else begin
      if (write_strobe[REGISTER_SETUP_DIVISOR]) setup_divisor <= request.data[7:0];
      if (write_strobe[REGISTER_FLASH_CONTROL]) begin
        flash_select <= request.data[0];
        flash_half_period <= request.data[15:8];
      end
      if (write_strobe[REGISTER_I2C_CONTROL]) i2c_quarter_period <= request.data[9:0];
    end
  end

  assign flash_cs_n = !flash_select;

  // Sixteenth-bit and bit ticks shared by the four setup UARTs
  logic [7:0] tick_count;
  logic [3:0] sixteenths;
  logic sample_tick, bit_tick;

  always_ff @(posedge clock) begin
    if (reset[0]) begin
      tick_count <= '0;
      sixteenths <= '0;
      sample_tick <= 1'b0;
      bit_tick <= 1'b0;
    end else begin
      sample_tick <= tick_count == 8'd0;
      bit_tick <= tick_count == 8'd0 && sixteenths == 4'd0;
      tick_count <= tick_count == 8'd0 ? setup_divisor : tick_count - 1'b1;
      if (tick_count == 8'd0) sixteenths <= sixteenths + 1'b1;
    end
  end

  // Setup UARTs
  logic [7:0] receive_data [4];
  logic [3:0] transmit_full, receive_empty, transmit_idle, framing_error, overrun, overflow;

  for (genvar head = 0; head < 4; head++) begin : g_setup
    setup_uart uart (
      .clock(clock),
      .reset(reset[1]),
      .sample_tick(sample_tick),
      .bit_tick(bit_tick),
      .transmit_write(write_strobe[REGISTER_SETUP_DATA + head]),
      .transmit_data(request.data[7:0]),
      .receive_read(read_strobe[REGISTER_SETUP_DATA + head]),
      .clear_flags(read_strobe[REGISTER_SETUP_STATUS + head]),
      .receive_data(receive_data[head]),
      .transmit_full(transmit_full[head]),
      .receive_empty(receive_empty[head]),
      .transmit_idle(transmit_idle[head]),
      .framing_error(framing_error[head]),
      .overrun(overrun[head]),
      .overflow(overflow[head]),
      .serial_out(serial_out[head]),
      .serial_in(serial_in[head])
    );
  end

  // Flash. A byte written while busy is dropped and flagged.
  logic flash_busy, flash_dropped;
  logic [7:0] flash_received;

  spi_master flash (
    .clock(clock),
    .reset(reset[0]),
    .start(write_strobe[REGISTER_FLASH_DATA]),
    .start_data(request.data[7:0]),
    .half_period(flash_half_period),
    .busy(flash_busy),
    .received(flash_received),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // I2C. A command other than release written while busy is dropped and flagged.
  logic i2c_busy, i2c_owned, i2c_ack_missing, i2c_dropped;
  logic [7:0] i2c_received;

  i2c_master i2c (
    .clock(clock),
    .reset(reset[0]),
    .command_valid(write_strobe[REGISTER_I2C_COMMAND]),
    .command(request.data[10:8]),
    .command_data(request.data[7:0]),
    .quarter_period(i2c_quarter_period),
    .busy(i2c_busy),
    .owned(i2c_owned),
    .received(i2c_received),
    .ack_missing(i2c_ack_missing),
    .scl_low(i2c_scl_low),
    .sda_low(i2c_sda_low),
    .scl(i2c_scl),
    .sda(i2c_sda)
  );

  always_ff @(posedge clock) begin
    if (reset[0]) begin
      flash_dropped <= 1'b0;
      i2c_dropped <= 1'b0;
    end else begin
      flash_dropped <= (flash_dropped && !read_strobe[REGISTER_FLASH_DATA])
                       || (write_strobe[REGISTER_FLASH_DATA] && flash_busy);
      i2c_dropped <= (i2c_dropped && !read_strobe[REGISTER_I2C_COMMAND])
                     || (write_strobe[REGISTER_I2C_COMMAND] && i2c_busy && request.data[10:8] != 3'd0);
    end
  end

  // Read values
  logic [31:0] values [REGISTER_COUNT];
  logic [31:0] read_value;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      values[REGISTER_SETUP_DATA + head] = {23'd0, !receive_empty[head], receive_data[head]};
      values[REGISTER_SETUP_STATUS + head] = {26'd0, transmit_idle[head], overflow[head], overrun[head],
                                             framing_error[head], receive_empty[head], transmit_full[head]};
    end
    values[REGISTER_SETUP_DIVISOR] = {24'd0, setup_divisor};
    values[REGISTER_FLASH_CONTROL] = {16'd0, flash_half_period, 7'd0, flash_select};
    values[REGISTER_FLASH_DATA] = {22'd0, flash_dropped, flash_busy, flash_received};
    values[REGISTER_I2C_CONTROL] = {22'd0, i2c_quarter_period};
    values[REGISTER_I2C_COMMAND] = {20'd0, i2c_owned, i2c_dropped, i2c_ack_missing, i2c_busy, i2c_received};

    read_value = '0;
    for (int index = 0; index < REGISTER_COUNT; index++)
      read_value |= selected[index] ? values[index] : '0;
  end

  // Answer a clock after the request. A write to a read-only register
  // completes with no effect.
  always_ff @(posedge clock) begin
    response.valid <= request.valid;
    response.status <= selected != '0 ? fg_pkg::STATUS_DONE : fg_pkg::STATUS_NO_REGISTER;
    response.data <= request.write ? '0 : read_value;
    if (reset[0]) response.valid <= 1'b0;
  end

endmodule
