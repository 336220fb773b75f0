// I2C temperature sensor

module i2c_sensor_model #(
  parameter logic [6:0] ADDRESS = 7'h48
) (
  input  wire  scl,
  inout  wire  sda
);
  timeunit 1ps;
  timeprecision 1fs;

  // The sensor moves SDA this long after SCL falls
  localparam real HOLD_PS = 300_000.0;

  // Pointer and the registers of an LM75-type sensor: temperature,
  // configuration, hysteresis and over-temperature limit, most significant
  // byte first
  logic [1:0] pointer;
  logic [15:0] registers [4];
  logic [6:0] address;
  bit wrong_answer;

  initial begin
    address = $test$plusargs("fault_sensor_address") ? ADDRESS + 7'd1 : ADDRESS;
    wrong_answer = $test$plusargs("fault_sensor_answer");
    pointer = 2'd0;
    registers[0] = 16'h1980;
    registers[1] = 16'h0000;
    registers[2] = 16'h4B00;
    registers[3] = 16'h5000;
  end

  logic sda_low = 1'b0;

  assign sda = sda_low ? 1'b0 : 1'bz;

  // Bus state
  bit busy, selected, reading, master_acked;
  int bits, bytes, errors;
  logic [7:0] shift, out_byte;

  // Edge times, and the timing minima in ps, which stay at 1e18 until measured
  real last_rise = -1.0, last_fall = -1.0, last_stop = -1.0;
  real last_start, sda_changed, sensor_due;
  real period_low = 1.0e18, low_low = 1.0e18, high_low = 1.0e18;
  real start_hold_low = 1.0e18, start_setup_low = 1.0e18, stop_setup_low = 1.0e18, free_low = 1.0e18;
  real data_setup_low = 1.0e18, data_hold_low = 1.0e18;
  bit start_hold_open;

  function automatic real smaller(input real value, input real low);
    return value < low ? value : low;
  endfunction

  // Start, repeated start and stop, which may come only between bytes. The
  // first rise of SCL after a byte may be that of a start or a stop.
  always @(negedge sda)
    if (scl === 1'b1) begin
      if (bits > 1) errors = errors + 1;
      if (busy) start_setup_low = smaller($realtime - last_rise, start_setup_low);
      else if (last_stop >= 0.0) free_low = smaller($realtime - last_stop, free_low);
      if (busy) $display("[pins] i2c %0.0f Sr", $realtime);
      else $display("[pins] i2c %0.0f S", $realtime);
      busy = 1'b1;
      selected = 1'b0;
      reading = 1'b0;
      bits = 0;
      bytes = 0;
      last_start = $realtime;
      start_hold_open = 1'b1;
    end

  always @(posedge sda)
    if (scl === 1'b1 && busy) begin
      if (bits > 1) errors = errors + 1;
      stop_setup_low = smaller($realtime - last_rise, stop_setup_low);
      $display("[pins] i2c %0.0f P", $realtime);
      busy = 1'b0;
      selected = 1'b0;
      reading = 1'b0;
      bits = 0;
      last_stop = $realtime;
      sda_low <= 1'b0;
    end

  // Data changes of the master, which must come while SCL is low. The
  // sensor's own changes come exactly at sensor_due.
  always @(sda)
    if (scl === 1'b0 && ($realtime > sensor_due + 1.0 || $realtime < sensor_due - 1.0)) begin
      data_hold_low = smaller($realtime - last_fall, data_hold_low);
      sda_changed = $realtime;
    end

  // Clock timing, and the bits on the rising edge
  always @(posedge scl) begin
    if (last_fall >= 0.0) low_low = smaller($realtime - last_fall, low_low);
    if (last_rise >= 0.0 && busy) period_low = smaller($realtime - last_rise, period_low);
    if (busy && !reading) data_setup_low = smaller($realtime - sda_changed, data_setup_low);
    last_rise = $realtime;
    if (busy) begin
      bits = bits + 1;
      if (bits <= 8) begin
        shift = {shift[6:0], sda === 1'b1};
      end else begin
        bits = 0;
        if (reading && bytes > 0) begin
          master_acked = sda === 1'b0;
          $display("[pins] i2c %0.0f %02x%s", $realtime, out_byte, master_acked ? "+" : "-");
        end else begin
          $display("[pins] i2c %0.0f %02x%s", $realtime, shift, sda === 1'b0 ? "+" : "-");
        end
        bytes = bytes + 1;
      end
    end
  end

  // Acknowledge and send on the falling edge, after the hold time
  always @(negedge scl) begin
    if (last_rise >= 0.0) high_low = smaller($realtime - last_rise, high_low);
    if (start_hold_open) start_hold_low = smaller($realtime - last_start, start_hold_low);
    start_hold_open = 1'b0;
    last_fall = $realtime;
    if (busy) begin
      logic take;
      logic give;
      take = 1'b0;
      if (bits == 8 && !reading) begin
        // Address or data byte from the master
        if (bytes == 0) begin
          selected = shift[7:1] == address;
          reading = selected && shift[0];
          take = selected;
          if (reading) out_byte = registers[pointer][15:8];
        end else if (selected) begin
          take = 1'b1;
          if (bytes == 1) pointer = shift[1:0];
          else if (bytes == 2) registers[pointer][15:8] = shift;
          else registers[pointer][7:0] = shift;
        end
      end else if (bits == 0 && reading && bytes > 1) begin
        // Next byte for a master that acknowledged, or let go
        reading = master_acked;
        if (reading) out_byte = bytes % 2 == 0 ? registers[pointer][7:0] : registers[pointer][15:8];
        if (reading && wrong_answer && bytes == 2) out_byte = out_byte ^ 8'h04;
      end
      give = reading && bits < 8;
      if (give || take || sda_low) sensor_due = $realtime + HOLD_PS;
      if (give) sda_low <= #(HOLD_PS) !out_byte[7 - bits];
      else if (take) sda_low <= #(HOLD_PS) 1'b1;
      else if (sda_low) sda_low <= #(HOLD_PS) 1'b0;
    end
  end

  // Report the timing minima in ns at the end of the run
  final
    $display("[pins] i2c_timing %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0.1f %0d",
             period_low / 1000.0, low_low / 1000.0, high_low / 1000.0, start_hold_low / 1000.0,
             start_setup_low / 1000.0, stop_setup_low / 1000.0, free_low / 1000.0, data_setup_low / 1000.0,
             data_hold_low / 1000.0, errors);

endmodule
