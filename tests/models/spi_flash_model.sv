// SPI NOR flash, read data command

module spi_flash_model (
  input  wire  cs_n,
  input  wire  clock,
  input  wire  mosi,
  output wire  miso
);
  timeunit 1ps;
  timeprecision 1fs;

  // Clock low to output valid (7 ns, assumed) and 1 ns of board
  localparam real OUTPUT_VALID_PS = 8000.0;
  localparam logic [7:0] READ_DATA = 8'h03;

  // Every 256-byte page of the array holds the same bytes, from +flash_image
  logic [7:0] page [256];
  bit sample_on_fall;
  bit wrong_answer;

  initial begin
    string path;
    sample_on_fall = $test$plusargs("fault_flash_mode");
    wrong_answer = $test$plusargs("fault_flash_answer");
    if ($value$plusargs("flash_image=%s", path)) $readmemh(path, page);
    else $display("[pins] flash_image missing, the flash array reads as unknown");
  end

  // Output, released while the chip select is high or no data is due
  logic drive;
  logic out_bit;

  assign miso = drive ? out_bit : 1'bz;

  // One chip select cycle
  bit [7:0] shift;
  int bits;
  int rises;
  int errors;
  logic [23:0] address;
  logic [7:0] command;
  bit sending;
  int sent_bits;
  string mosi_text, miso_text;
  real cycle_start;
  real last_rise, last_fall;
  real period_low, period_high, high_low, low_low;

  // Start a command, with the clock low as mode 0 needs
  always @(negedge cs_n) begin
    if (clock) errors = errors + 1;
    bits = 0;
    rises = 0;
    sending = 1'b0;
    sent_bits = 0;
    mosi_text = "";
    miso_text = "";
    cycle_start = $realtime;
    last_rise = -1.0;
    last_fall = -1.0;
    period_low = 1.0e18;
    period_high = 0.0;
    high_low = 1.0e18;
    low_low = 1.0e18;
  end

  // Report the command at its end, which must fall between bytes with the clock low
  always @(posedge cs_n) begin
    if (clock || bits % 8 != 0) errors = errors + 1;
    drive <= 1'b0;
    if (mosi_text.len() == 0) mosi_text = "-";
    if (miso_text.len() == 0) miso_text = "-";
    $display("[pins] flash %0.0f %0.0f %s %s %0.0f %0.0f %0.0f %0.0f %0d", cycle_start, $realtime, mosi_text,
             miso_text, period_low, period_high, high_low, low_low, errors);
  end

  // MOSI may change only while the clock is low. A change in the time step of
  // a falling edge counts as low, because the two pins leave one register.
  real mosi_changed;

  always @(mosi) mosi_changed = $realtime;

  // Time the clock within each byte, where it runs without pauses. The rises
  // are counted here, as the shift below may see the same edge first.
  always @(posedge clock)
    if (!cs_n) begin
      if (mosi_changed == $realtime) errors = errors + 1;
      if (rises % 8 != 0) begin
        period_low = ($realtime - last_rise < period_low) ? $realtime - last_rise : period_low;
        period_high = ($realtime - last_rise > period_high) ? $realtime - last_rise : period_high;
        low_low = ($realtime - last_fall < low_low) ? $realtime - last_fall : low_low;
      end
      rises = rises + 1;
      last_rise = $realtime;
    end

  always @(negedge clock)
    if (!cs_n && last_rise >= 0.0) begin
      if (mosi_changed > last_rise && mosi_changed < $realtime) errors = errors + 1;
      high_low = ($realtime - last_rise < high_low) ? $realtime - last_rise : high_low;
      last_fall = $realtime;
    end

  // Shift MOSI in on the rising edge, or on the falling edge under the fault
  wire sample_clock = sample_on_fall ? !clock : clock;

  always @(posedge sample_clock)
    if (!cs_n) begin
      shift = {shift[6:0], mosi};
      bits = bits + 1;
      if (bits % 8 == 0) begin
        mosi_text = {mosi_text, $sformatf("%02x", shift)};
        if (bits == 8) command = shift;
        else if (bits <= 32) address = {address[15:0], shift};
        if (bits == 32) sending = command == READ_DATA;
      end
    end

  // Send the bytes from the address on, each bit from the falling edge after
  // the last address bit. The old bit is turned round at once, to show a
  // sample taken in the output's invalid window.
  always @(negedge clock)
    if (!cs_n && sending) begin
      logic [7:0] value;
      logic next_bit;
      value = page[address[7:0]];
      if (wrong_answer && sent_bits / 8 == 1) value = value ^ 8'h01;
      next_bit = value[7 - sent_bits % 8];
      drive = 1'b1;
      out_bit = !next_bit;
      out_bit <= #(OUTPUT_VALID_PS) next_bit;
      sent_bits = sent_bits + 1;
      if (sent_bits % 8 == 0) begin
        miso_text = {miso_text, $sformatf("%02x", value)};
        address = address + 24'd1;
      end
    end

endmodule
