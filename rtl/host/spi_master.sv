// Configuration flash SPI master

module spi_master (
  input  logic clock,
  input  logic reset,

  // One byte at a time, mode 0, most significant bit first
  input  logic start,
  input  logic [7:0] start_data,
  input  logic [7:0] half_period,
  output logic busy,
  output logic [7:0] received,

  output logic flash_mosi,
  input  logic flash_miso
);

  logic [7:0] shift;
  logic [7:0] timer;
  logic [2:0] bits;
  logic flash_clock;

  // Sample MISO in the clock that lowers the flash clock. The pin falls a few
  // nanoseconds later and the flash holds its bit past that, so the sample
  // gets nearly a whole period of setup.
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      shift <= '0;
      timer <= '0;
      bits <= '0;
      flash_clock <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        shift <= start_data;
        timer <= half_period;
        bits <= '0;
      end
    end else if (timer != 8'd0) begin
      timer <= timer - 1'b1;
    end else begin
      timer <= half_period;
      flash_clock <= !flash_clock;
      if (flash_clock) begin
        shift <= {shift[6:0], flash_miso};
        bits <= bits + 1'b1;
        if (bits == 3'd7) busy <= 1'b0;
      end
    end
  end

  assign received = shift;
  assign flash_mosi = shift[7];

  // The flash clock leaves on the configuration clock pin
  USRMCLK clock_pin (
    .USRMCLKI(flash_clock),
    .USRMCLKTS(1'b0)
  );

endmodule
