// Board slow interface testbench

module tb_board_registers;
  timeunit 1ns;
  timeprecision 1ps;
  import fg_pkg::*;

  localparam real CLOCK_NS = 8.0;
  localparam logic [31:0] BASE = 32'h0004_0000;
  localparam logic [31:0] SETUP_DIVISOR = BASE + 32'h040;
  localparam logic [31:0] FLASH_CONTROL = BASE + 32'h080;
  localparam logic [31:0] FLASH_DATA = BASE + 32'h084;
  localparam logic [31:0] I2C_CONTROL = BASE + 32'h0C0;
  localparam logic [31:0] I2C_COMMAND = BASE + 32'h0C4;
  localparam logic [6:0] EEPROM_ADDRESS = 7'h50;
  localparam logic [8*12-1:0] UNLISTED = {12'h008, 12'h00C, 12'h044, 12'h088, 12'h0C8, 12'h100, 12'hFFC, 12'h002};

  function automatic logic [31:0] setup_data(input int head);
    return BASE + 32'(16 * head);
  endfunction

  function automatic logic [31:0] setup_status(input int head);
    return BASE + 32'(16 * head + 4);
  endfunction

  // Options
  string fault, only;
  bit hide_stretch, cross_listener;
  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    if (!$value$plusargs("only=%s", only)) only = "";
    hide_stretch = fault == "i2c_stretch";
    cross_listener = fault == "uart_listen";
  end

  function automatic bit section(input string name);
    return only == "" || only == name;
  endfunction

  // Clock and reset
  logic clock = 1'b0;
  logic reset = 1'b1;

  always #(CLOCK_NS / 2.0) clock = !clock;

  // Device under test
  register_request_t request = '0;
  register_response_t response;
  wire [3:0] serial_out;
  logic [3:0] serial_in = '1;
  wire i2c_scl_low, i2c_sda_low, flash_cs_n, flash_mosi;
  logic flash_miso = 1'b1;
  logic slave_scl_low = 1'b0, slave_sda_low = 1'b0;

  // The board pull-ups make each I2C line a wired AND. The stretch fault
  // hides the slave's clock stretching from the master.
  wire scl_line = !(i2c_scl_low || slave_scl_low);
  wire sda_line = !(i2c_sda_low || slave_sda_low);
  wire scl_seen_by_master = hide_stretch ? !i2c_scl_low : scl_line;

  board_registers dut (
    .clock(clock),
    .reset({2{reset}}),
    .request(request),
    .response(response),
    .serial_out(serial_out),
    .serial_in(serial_in),
    .i2c_scl_low(i2c_scl_low),
    .i2c_sda_low(i2c_sda_low),
    .i2c_scl(scl_seen_by_master),
    .i2c_sda(sda_line),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // The flash clock leaves through USRMCLK, read from its model
  wire flash_clock = dut.flash.clock_pin.MCLK;

  // Check tally
  int passed = 0, failed = 0;

  task automatic check(input string name, input bit good, input string detail);
    if (good) begin
      passed++;
      $display("[tb] PASS %s", name);
    end else begin
      failed++;
      $display("[tb] FAIL %s: %s", name, detail);
    end
  endtask

  // Register access as the router makes it: fields two clocks ahead of a
  // one-clock request pulse, held until the answer
  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    int waited;
    @(posedge clock);
    request.write <= write;
    request.address <= address;
    request.data <= data;
    repeat (2) @(posedge clock);
    request.valid <= 1'b1;
    @(posedge clock);
    request.valid <= 1'b0;
    waited = 0;
    while (!response.valid && waited < 64) begin
      @(posedge clock);
      waited++;
    end
    status = response.valid ? response.status : STATUS_TIMEOUT;
    value = response.data;
  endtask

  int access_errors = 0;

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    if (status != STATUS_DONE) begin
      access_errors++;
      $display("[tb] write of %h to %h ended with status %0d", data, address, status);
    end
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(1'b0, address, 32'd0, status, value);
    if (status != STATUS_DONE) begin
      access_errors++;
      $display("[tb] read of %h ended with status %0d", address, status);
    end
  endtask

  // UART models at the pins
  real model_bit_ns = 1.0e9 / 115200.0;
  logic [7:0] heard [4][64];
  int heard_count [4];
  int heard_framing [4];
  logic [3:0] serial_seen;

  // The listen fault crosses head 1's listener over to head 2's pair
  assign serial_seen = cross_listener ? {serial_out[3:2], serial_out[2], serial_out[0]} : serial_out;

  for (genvar head = 0; head < 4; head++) begin : g_listener
    logic [7:0] value;

    initial heard_count[head] = 0;
    initial heard_framing[head] = 0;

    always @(negedge serial_seen[head]) begin
      #(model_bit_ns / 2.0);
      if (!serial_seen[head]) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          #(model_bit_ns);
          value[bit_index] = serial_seen[head];
        end
        #(model_bit_ns);
        if (!serial_seen[head]) heard_framing[head]++;
        if (heard_count[head] < 64) heard[head][heard_count[head]] = value;
        heard_count[head]++;
      end
    end
  end

  // The baud fault sends 12% slow
  real send_scale = 1.0;

  task automatic uart_send(input int head, input logic [7:0] value, input bit stop);
    real bit_ns;
    bit_ns = model_bit_ns * send_scale * (fault == "uart_baud" ? 1.12 : 1.0);
    serial_in[head] = 1'b0;
    #(bit_ns);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      serial_in[head] = value[bit_index];
      #(bit_ns);
    end
    serial_in[head] = stop;
    #(bit_ns);
    serial_in[head] = 1'b1;
    #(bit_ns);
  endtask

  function automatic logic [7:0] head_byte(input int head, input int index);
    return 8'(head * 64 + index * 7 + 3);
  endfunction

  task automatic send_burst(input int head, input int count);
    for (int index = 0; index < count; index++) uart_send(head, head_byte(head, index) ^ 8'hA5, 1'b1);
  endtask

  task automatic wait_transmit_idle(input int head);
    logic [31:0] value;
    value = '0;
    for (int poll = 0; poll < 20000 && !value[5]; poll++) read_register(setup_status(head), value);
    // Let the listener finish the stop bit
    #(2.0 * model_bit_ns);
  endtask

  // SPI flash model, mode 0, answering JEDEC ID (9Fh) and read (03h)
  localparam logic [23:0] JEDEC_ID = 24'hEF4018;
  logic [7:0] flash_array [256];
  logic [7:0] flash_in, flash_out, flash_command;
  logic [23:0] flash_address;
  int flash_bits, flash_bytes, flash_mode_errors = 0;

  initial
    for (int index = 0; index < 256; index++) flash_array[index] = 8'((index * 37 + 11) ^ (index >> 3));

  function automatic logic [7:0] flash_answer(input int index);
    if (flash_command == 8'h9F && index >= 1 && index <= 3) return JEDEC_ID[8 * (3 - index) +: 8];
    if (flash_command == 8'h03 && index >= 4) return flash_array[8'(flash_address + 24'(index - 4))];
    return 8'hFF;
  endfunction

  always @(negedge flash_cs_n) begin
    if (flash_clock !== 1'b0) flash_mode_errors++;
    flash_bits = 0;
    flash_bytes = 0;
    flash_out = 8'hFF;
    flash_miso = 1'b1;
  end

  always @(posedge flash_cs_n)
    if (flash_clock !== 1'b0) flash_mode_errors++;

  // Take MOSI on the rising edge and move MISO on the falling edge. The mode
  // fault moves MISO on the rising edge instead.
  always @(posedge flash_clock) begin
    if (!flash_cs_n) begin
      flash_in = {flash_in[6:0], flash_mosi};
      flash_bits++;
      if (flash_bits == 8) begin
        flash_bits = 0;
        if (flash_bytes == 0) flash_command = flash_in;
        if (flash_bytes >= 1 && flash_bytes <= 3) flash_address = {flash_address[15:0], flash_in};
        flash_bytes++;
        flash_out = flash_answer(flash_bytes);
      end
      if (fault == "flash_mode") begin
        flash_miso = flash_out[7];
        flash_out = {flash_out[6:0], 1'b1};
      end
    end
  end

  always @(negedge flash_clock) begin
    if (!flash_cs_n && fault != "flash_mode") begin
      flash_miso = flash_out[7];
      flash_out = {flash_out[6:0], 1'b1};
    end
  end

  // MOSI must hold while the flash clock is high. Look a little after the
  // change, because MOSI and the clock leave the same clock edge.
  always @(flash_mosi) begin
    #0.5;
    if (!flash_cs_n && flash_clock === 1'b1) flash_mode_errors++;
  end

  task automatic flash_byte(input logic [7:0] value, output logic [7:0] received);
    logic [31:0] data;
    write_register(FLASH_DATA, {24'd0, value});
    data = 32'h100;
    for (int poll = 0; poll < 200 && data[8]; poll++) read_register(FLASH_DATA, data);
    received = data[7:0];
  endtask

  // I2C slave model, an EEPROM at address 50h with a byte pointer, which
  // stretches the clock after every acknowledge when asked to
  typedef enum {SLAVE_IDLE, SLAVE_ADDRESS, SLAVE_WRITE, SLAVE_READ} slave_state_t;

  slave_state_t slave_state = SLAVE_IDLE;
  logic [7:0] eeprom [256];
  logic [7:0] slave_shift, slave_out, slave_pointer;
  int slave_bits = 0, slave_read_bit = 0;
  bit slave_reading, slave_first, master_ack;
  real stretch_ns = 0.0;
  int slave_protocol_errors = 0, stretches = 0;

  initial
    for (int index = 0; index < 256; index++) eeprom[index] = 8'(index ^ 8'h5C);

  task automatic stretch();
    if (stretch_ns > 0.0) begin
      slave_scl_low = 1'b1;
      stretches++;
      fork
        begin
          #(stretch_ns);
          slave_scl_low = 1'b0;
        end
      join_none
    end
  endtask

  // Start and stop, SDA moving while SCL is high. Both follow one rising
  // edge of SCL, which the slave has already taken as a data bit.
  always @(sda_line)
    if (scl_line) begin
      if ((slave_state == SLAVE_ADDRESS || slave_state == SLAVE_WRITE) && slave_bits > 1) begin
        slave_protocol_errors++;
        $display("[tb] %s inside a byte at %t, %0d bits", sda_line ? "stop" : "start", $realtime, slave_bits);
      end
      if (sda_line) slave_state = SLAVE_IDLE;
      else slave_state = SLAVE_ADDRESS;
      slave_bits = 0;
      slave_sda_low = 1'b0;
    end

  always @(posedge scl_line) begin
    if ((slave_state == SLAVE_ADDRESS || slave_state == SLAVE_WRITE) && slave_bits < 8) begin
      slave_shift = {slave_shift[6:0], sda_line};
      slave_bits++;
    end
    if (slave_state == SLAVE_READ && slave_read_bit == 8) master_ack = !sda_line;
  end

  // The ack fault makes the slave ignore its address
  always @(negedge scl_line) begin
    case (slave_state)
      SLAVE_ADDRESS, SLAVE_WRITE:
        if (slave_bits == 8) begin
          slave_bits = 9;
          if (slave_state == SLAVE_ADDRESS) begin
            if (slave_shift[7:1] == EEPROM_ADDRESS && fault != "i2c_ack") begin
              slave_sda_low = 1'b1;
              slave_reading = slave_shift[0];
            end else begin
              slave_state = SLAVE_IDLE;
            end
          end else begin
            slave_sda_low = 1'b1;
            if (slave_first) slave_pointer = slave_shift;
            else begin
              eeprom[slave_pointer] = slave_shift;
              slave_pointer++;
            end
            slave_first = 1'b0;
          end
        end else if (slave_bits == 9) begin
          slave_sda_low = 1'b0;
          slave_bits = 0;
          if (slave_state == SLAVE_ADDRESS && slave_reading) begin
            slave_state = SLAVE_READ;
            slave_out = eeprom[slave_pointer];
            slave_pointer++;
            slave_read_bit = 0;
            slave_sda_low = !slave_out[7];
          end else if (slave_state == SLAVE_ADDRESS) begin
            slave_state = SLAVE_WRITE;
            slave_first = 1'b1;
          end
          stretch();
        end

      SLAVE_READ:
        if (slave_read_bit < 7) begin
          slave_read_bit++;
          slave_sda_low = !slave_out[7 - slave_read_bit];
        end else if (slave_read_bit == 7) begin
          slave_read_bit = 8;
          slave_sda_low = 1'b0;
        end else if (master_ack) begin
          slave_out = eeprom[slave_pointer];
          slave_pointer++;
          slave_read_bit = 0;
          slave_sda_low = !slave_out[7];
          stretch();
        end else begin
          slave_state = SLAVE_IDLE;
          slave_sda_low = 1'b0;
        end

      default: ;
    endcase
  end

  // Shortest SCL high time on the wire
  realtime scl_rise = 0.0;
  real shortest_high_ns = 1.0e9;

  always @(posedge scl_line) scl_rise = $realtime;
  always @(negedge scl_line)
    if (scl_rise > 0.0 && $realtime - scl_rise < shortest_high_ns) shortest_high_ns = $realtime - scl_rise;

  task automatic i2c_command(input int code, input logic [7:0] value, output logic [31:0] status);
    write_register(I2C_COMMAND, {21'd0, 3'(code), value});
    status = 32'h100;
    for (int poll = 0; poll < 5000 && status[8]; poll++) read_register(I2C_COMMAND, status);
  endtask

  // Set the EEPROM pointer, then address the EEPROM for a read after a
  // repeated start, counting missing acknowledges
  task automatic i2c_address_read(input logic [7:0] pointer, inout int missing);
    logic [31:0] status;
    i2c_command(1, 8'h00, status);
    i2c_command(3, {EEPROM_ADDRESS, 1'b0}, status);
    missing += status[9];
    i2c_command(3, pointer, status);
    missing += status[9];
    i2c_command(1, 8'h00, status);
    i2c_command(3, {EEPROM_ADDRESS, 1'b1}, status);
    missing += status[9];
  endtask

  // Scenario
  logic [31:0] value, status;
  logic [1:0] answer;
  logic [7:0] received;
  int errors, accepted;

  initial begin
    $display("[tb] board registers, fault '%s', section '%s'", fault, only);
    repeat (10) @(posedge clock);
    reset <= 1'b0;
    repeat (5) @(posedge clock);

    // Reset values and the map
    $display("[tb] reset values and unlisted offsets");
    errors = 0;
    for (int head = 0; head < 4; head++) begin
      read_register(setup_status(head), value);
      if (value != 32'h22) errors++;
    end
    read_register(SETUP_DIVISOR, value);
    if (value != 32'd67) errors++;
    read_register(FLASH_CONTROL, value);
    if (value != 32'h0300) errors++;
    read_register(FLASH_DATA, value);
    if (value[9:8] != 2'b00) errors++;
    read_register(I2C_CONTROL, value);
    if (value != 32'd311) errors++;
    read_register(I2C_COMMAND, value);
    if (value[11:8] != 4'd0) errors++;
    check("reset_values", errors == 0 && access_errors == 0, $sformatf("%0d wrong values", errors));

    errors = 0;
    for (int index = 0; index < 8; index++) begin
      access(1'b0, BASE + 32'(UNLISTED[12 * index +: 12]), 32'd0, answer, value);
      if (answer != STATUS_NO_REGISTER) errors++;
    end
    access(1'b1, setup_status(1), 32'hFF, answer, value);
    read_register(setup_status(1), value);
    check("unlisted_offsets", errors == 0 && answer == STATUS_DONE && value == 32'h22,
          $sformatf("%0d unlisted offsets answered, status register %h", errors, value));

    // Head setup UARTs at 115,200 baud, then at 1.95 Mbaud
    if (section("uart")) begin
      $display("[tb] setup UARTs at the default divisor");
      for (int head = 0; head < 4; head++) write_register(setup_data(head), {24'd0, head_byte(head, 0)});
      fork
        uart_send(0, head_byte(0, 0) ^ 8'hA5, 1'b1);
        uart_send(1, head_byte(1, 0) ^ 8'hA5, 1'b1);
        uart_send(2, head_byte(2, 0) ^ 8'hA5, 1'b1);
        uart_send(3, head_byte(3, 0) ^ 8'hA5, 1'b1);
      join
      for (int head = 0; head < 4; head++) wait_transmit_idle(head);
      errors = 0;
      for (int head = 0; head < 4; head++) begin
        if (heard_count[head] != 1 || heard[head][0] != head_byte(head, 0) || heard_framing[head] != 0) errors++;
        read_register(setup_data(head), value);
        if (value[8:0] != {1'b1, head_byte(head, 0) ^ 8'hA5}) errors++;
      end
      check("uart_default_baud", errors == 0, $sformatf("%0d heads wrong", errors));

      $display("[tb] setup UARTs at SETUP_DIVISOR 3");
      write_register(SETUP_DIVISOR, 32'd3);
      model_bit_ns = 16.0 * 4.0 * CLOCK_NS;
      for (int head = 0; head < 4; head++) heard_count[head] = 0;
      for (int index = 1; index <= 12; index++)
        for (int head = 0; head < 4; head++) write_register(setup_data(head), {24'd0, head_byte(head, index)});
      fork
        send_burst(0, 12);
        send_burst(1, 12);
        send_burst(2, 12);
        send_burst(3, 12);
      join
      for (int head = 0; head < 4; head++) wait_transmit_idle(head);
      errors = 0;
      for (int head = 0; head < 4; head++) begin
        if (heard_count[head] != 12 || heard_framing[head] != 0) errors++;
        for (int index = 0; index < 12; index++)
          if (heard[head][index] != head_byte(head, index + 1)) errors++;
      end
      check("uart_transmit", errors == 0, $sformatf("%0d bytes wrong or missing", errors));

      errors = 0;
      for (int head = 0; head < 4; head++) begin
        for (int index = 0; index < 12; index++) begin
          read_register(setup_data(head), value);
          if (value[8:0] != {1'b1, head_byte(head, index) ^ 8'hA5}) errors++;
        end
        read_register(setup_data(head), value);
        if (value[8]) errors++;
        read_register(setup_status(head), value);
        if (value != 32'h22) errors++;
      end
      check("uart_receive", errors == 0 && access_errors == 0, $sformatf("%0d bytes or flags wrong", errors));

      // Heads 3% fast and 3% slow
      errors = 0;
      for (int step = 0; step < 2; step++) begin
        send_scale = step == 0 ? 0.97 : 1.03;
        fork
          send_burst(0, 4);
          send_burst(3, 4);
        join
        for (int index = 0; index < 4; index++) begin
          read_register(setup_data(0), value);
          if (value[8:0] != {1'b1, head_byte(0, index) ^ 8'hA5}) errors++;
          read_register(setup_data(3), value);
          if (value[8:0] != {1'b1, head_byte(3, index) ^ 8'hA5}) errors++;
        end
      end
      send_scale = 1.0;
      read_register(setup_status(0), status);
      read_register(setup_status(3), value);
      check("uart_receive_tolerance", errors == 0 && status == 32'h22 && value == 32'h22,
            $sformatf("%0d bytes wrong, status %h and %h", errors, status, value));

      // Overflow of the transmit FIFO
      heard_count[0] = 0;
      for (int index = 0; index < 20; index++) write_register(setup_data(0), {24'd0, head_byte(0, index)});
      read_register(setup_status(0), status);
      wait_transmit_idle(0);
      read_register(setup_status(0), value);
      errors = 0;
      for (int index = 0; index < heard_count[0] && index < 64; index++)
        if (heard[0][index] != head_byte(0, index)) errors++;
      check("uart_transmit_overflow",
            errors == 0 && (heard_count[0] == 16 || heard_count[0] == 17) && status[4] && !value[4],
            $sformatf("%0d of 20 bytes sent, %0d wrong, status %h then %h", heard_count[0], errors, status, value));

      // Overrun of the receive FIFO and a framing error
      send_burst(2, 18);
      uart_send(1, 8'h3C, 1'b0);
      read_register(setup_status(2), status);
      errors = 0;
      for (int index = 0; index < 16; index++) begin
        read_register(setup_data(2), value);
        if (value[8:0] != {1'b1, head_byte(2, index) ^ 8'hA5}) errors++;
      end
      read_register(setup_data(2), value);
      check("uart_receive_overrun", errors == 0 && status[3] && status[0] == 1'b0 && !value[8],
            $sformatf("%0d bytes wrong, status %h", errors, status));
      read_register(setup_status(1), status);
      read_register(setup_status(1), value);
      check("uart_framing_error", status[2] && status[1] && !value[2],
            $sformatf("status %h then %h", status, value));
    end

    // Flash
    if (section("flash")) begin
      $display("[tb] flash JEDEC ID and page read");
      write_register(FLASH_CONTROL, 32'h0301);
      flash_byte(8'h9F, received);
      value = '0;
      for (int index = 0; index < 3; index++) begin
        flash_byte(8'h00, received);
        value = {value[23:0], received};
      end
      write_register(FLASH_CONTROL, 32'h0300);
      check("flash_jedec_id", value[23:0] == JEDEC_ID, $sformatf("read %h", value[23:0]));

      errors = 0;
      for (int divisor = 0; divisor <= 9; divisor += 9) begin
        write_register(FLASH_CONTROL, {16'd0, 8'(divisor), 8'h01});
        flash_byte(8'h03, received);
        flash_byte(8'h00, received);
        flash_byte(8'h00, received);
        flash_byte(8'hF8, received);
        for (int index = 0; index < 16; index++) begin
          flash_byte(8'h00, received);
          if (received != flash_array[8'(8'hF8 + index)]) errors++;
        end
        write_register(FLASH_CONTROL, {16'd0, 8'(divisor), 8'h00});
      end
      check("flash_page_read", errors == 0 && access_errors == 0, $sformatf("%0d bytes wrong", errors));
      check("flash_mode_0", flash_mode_errors == 0, $sformatf("%0d clock or MOSI errors", flash_mode_errors));

      // A byte written while busy is dropped
      write_register(FLASH_CONTROL, 32'h2001);
      write_register(FLASH_DATA, 32'h9F);
      write_register(FLASH_DATA, 32'h55);
      read_register(FLASH_DATA, status);
      value = 32'h100;
      for (int poll = 0; poll < 200 && value[8]; poll++) read_register(FLASH_DATA, value);
      flash_byte(8'h00, received);
      read_register(FLASH_DATA, value);
      write_register(FLASH_CONTROL, 32'h0300);
      check("flash_write_while_busy", status[9:8] == 2'b11 && received == JEDEC_ID[23:16] && value[9:8] == 2'b00,
            $sformatf("status %h, first ID byte %h", status, received));
    end

    // I2C
    if (section("i2c")) begin
      $display("[tb] I2C at the default divisor");
      shortest_high_ns = 1.0e9;
      i2c_command(1, 8'h00, status);
      i2c_command(3, 8'hB0, status);
      errors = status[9] ? 0 : 1;
      i2c_command(2, 8'h00, status);
      check("i2c_address_nack", errors == 0 && !status[11] && shortest_high_ns >= 2.0 * 312.0 * CLOCK_NS,
            $sformatf("ACK bit %0d, shortest high %.0f ns", !errors, shortest_high_ns));

      $display("[tb] I2C write and read at I2C_CONTROL 31 with clock stretching");
      write_register(I2C_CONTROL, 32'd31);
      stretch_ns = 3000.0;
      shortest_high_ns = 1.0e9;
      errors = 0;
      i2c_command(1, 8'h00, status);
      i2c_command(3, {EEPROM_ADDRESS, 1'b0}, status);
      errors += status[9];
      i2c_command(3, 8'h10, status);
      errors += status[9];
      for (int index = 0; index < 3; index++) begin
        i2c_command(3, 8'(8'hC1 + 17 * index), status);
        errors += status[9];
      end
      i2c_command(2, 8'h00, status);
      check("i2c_write", errors == 0 && eeprom[8'h10] == 8'hC1 && eeprom[8'h11] == 8'hD2
            && eeprom[8'h12] == 8'hE3 && eeprom[8'h13] == 8'(8'h13 ^ 8'h5C),
            $sformatf("%0d missing ACKs, EEPROM 10h to 13h %h %h %h %h", errors, eeprom[8'h10],
                      eeprom[8'h11], eeprom[8'h12], eeprom[8'h13]));

      errors = 0;
      i2c_address_read(8'h11, errors);
      i2c_command(4, 8'h00, status);
      if (status[7:0] != 8'hD2) errors++;
      i2c_command(4, 8'h00, status);
      if (status[7:0] != 8'hE3) errors++;
      i2c_command(5, 8'h00, status);
      if (status[7:0] != 8'(8'h13 ^ 8'h5C)) errors++;
      if (!status[11]) errors++;
      i2c_command(2, 8'h00, status);
      if (status[11]) errors++;
      check("i2c_read", errors == 0 && access_errors == 0, $sformatf("%0d errors", errors));
      check("i2c_clock_stretching", stretches >= 8 && shortest_high_ns >= 2.0 * 32.0 * CLOCK_NS,
            $sformatf("%0d stretches, shortest high %.0f ns", stretches, shortest_high_ns));
      check("i2c_protocol", slave_protocol_errors == 0, $sformatf("%0d start or stop inside a byte",
                                                                   slave_protocol_errors));

      // Read one byte at the smallest supported divisor
      stretch_ns = 0.0;
      write_register(I2C_CONTROL, 32'd15);
      shortest_high_ns = 1.0e9;
      errors = 0;
      i2c_address_read(8'h12, errors);
      i2c_command(5, 8'h00, status);
      if (status[7:0] != 8'hE3) errors++;
      i2c_command(2, 8'h00, status);
      check("i2c_smallest_divisor", errors == 0 && shortest_high_ns >= 2.0 * 16.0 * CLOCK_NS
            && slave_protocol_errors == 0, $sformatf("%0d errors, shortest high %.0f ns", errors,
                                                     shortest_high_ns));

      // A command while busy is dropped, a release is always taken
      write_register(I2C_COMMAND, 32'h100);
      write_register(I2C_COMMAND, 32'h300 | {EEPROM_ADDRESS, 1'b0});
      read_register(I2C_COMMAND, status);
      write_register(I2C_COMMAND, 32'h000);
      read_register(I2C_COMMAND, value);
      repeat (8) @(posedge clock);
      check("i2c_dropped_and_release", status[10] && value[11:8] == 4'd0 && scl_line && sda_line,
            $sformatf("status %h then %h", status, value));

      // Read register 7, then address the slave without a read
      $display("[tb] I2C received byte held past a later write");
      write_register(I2C_CONTROL, 32'd40);
      eeprom[8'h07] = 8'hC3;
      errors = 0;
      i2c_address_read(8'h07, errors);
      i2c_command(5, 8'h00, status);
      received = status[7:0];
      i2c_command(2, 8'h00, status);
      i2c_command(1, 8'h00, status);
      i2c_command(3, {EEPROM_ADDRESS, 1'b0}, status);
      errors += status[9];
      i2c_command(2, 8'h00, status);
      read_register(I2C_COMMAND, value);
      check("i2c_received_held", errors == 0 && received == 8'hC3 && value[7:0] == 8'hC3,
            $sformatf("%0d missing ACKs, read returned %h, I2C_COMMAND bits 7:0 then %h, expected c3", errors,
                      received, value[7:0]));
    end

    // Memory reset in mid-traffic, then an access in the first clock after it
    if (section("reset")) begin
      $display("[tb] reset in mid-traffic");
      write_register(SETUP_DIVISOR, 32'd20);
      for (int index = 0; index < 4; index++) write_register(setup_data(3), 32'hFF);
      write_register(FLASH_CONTROL, 32'hFF01);
      write_register(FLASH_DATA, 32'h00);
      write_register(I2C_COMMAND, 32'h100);
      fork
        uart_send(2, 8'h81, 1'b1);
      join_none
      #(6000.0);
      @(posedge clock);
      reset <= 1'b1;
      request.write <= 1'b0;
      request.address <= setup_status(3);
      repeat (3) @(posedge clock);

      // The early fault makes the request in the last clock of the reset
      if (fault == "early_access") begin
        request.valid <= 1'b1;
        @(posedge clock);
        reset <= 1'b0;
      end else begin
        reset <= 1'b0;
        request.valid <= 1'b1;
        @(posedge clock);
      end
      request.valid <= 1'b0;
      @(posedge clock);
      for (int waited = 0; waited < 64 && !response.valid; waited++) @(posedge clock);
      answer = response.valid ? response.status : STATUS_TIMEOUT;
      value = response.data;
      check("reset_first_access", answer == STATUS_DONE && value == 32'h22,
            $sformatf("status %0d, value %h", answer, value));
      errors = 0;
      if (serial_out != 4'hF || !flash_cs_n || flash_clock !== 1'b0 || !scl_line || !sda_line) errors++;
      read_register(SETUP_DIVISOR, value);
      if (value != 32'd67) errors++;
      read_register(FLASH_DATA, value);
      if (value[9:8] != 2'b00) errors++;
      read_register(I2C_COMMAND, value);
      if (value[11:8] != 4'd0) errors++;
      read_register(setup_data(2), value);
      if (value[8]) errors++;
      check("reset_idle_outputs", errors == 0 && access_errors == 0, $sformatf("%0d errors", errors));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Time-out
  initial begin
    #(20_000_000.0);
    $display("[tb] FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
