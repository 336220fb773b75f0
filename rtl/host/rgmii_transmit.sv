// RGMII transmit

module rgmii_transmit #(
  parameter int GAP_BYTES = 12
) (
  input  logic clock,
  input  logic reset,

  // Frame bytes without preamble or FCS, one per clock once started
  input  logic frame_valid,
  input  logic [7:0] frame_data,
  input  logic frame_last,
  output logic idle,

  output logic rgmii_tx_clock,
  output logic rgmii_tx_control,
  output logic [3:0] rgmii_tx_data
);

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_PREAMBLE,
    SEND_DATA,
    SEND_FCS,
    SEND_GAP
  } send_state_t;

  send_state_t state;
  logic [3:0] count;
  logic [31:0] crc, crc_next;

  // Delay the frame by the eight preamble bytes
  logic [7:0] delay_data [8];
  logic [7:0] delay_last;

  always_ff @(posedge clock) begin
    delay_data[0] <= frame_data;
    delay_last[0] <= frame_valid && frame_last;
    for (int stage = 1; stage < 8; stage++) begin
      delay_data[stage] <= delay_data[stage - 1];
      delay_last[stage] <= delay_last[stage - 1];
    end
  end

  crc32 crc_step (.state(crc), .data(delay_data[7]), .next(crc_next));

  // Byte sequencer. The pin registers start idle, as configuration leaves
  // them, so that no byte leaves before the reset reaches them.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] tx_byte = '0;
  logic tx_enable = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    case (state)
      SEND_IDLE: begin
        tx_enable <= frame_valid;
        tx_byte <= frame_valid ? 8'h55 : 8'h00;
        count <= 4'd1;
        crc <= '1;
        if (frame_valid) state <= SEND_PREAMBLE;
      end

      SEND_PREAMBLE: begin
        tx_enable <= 1'b1;
        tx_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
        count <= count + 1'b1;
        if (count == 4'd7) state <= SEND_DATA;
      end

      SEND_DATA: begin
        tx_enable <= 1'b1;
        tx_byte <= delay_data[7];
        crc <= crc_next;
        count <= '0;
        if (delay_last[7]) state <= SEND_FCS;
      end

      SEND_FCS: begin
        tx_enable <= 1'b1;
        tx_byte <= ~crc[7:0];
        crc <= {8'h00, crc[31:8]};
        count <= count + 1'b1;
        if (count == 4'd3) begin
          count <= '0;
          state <= SEND_GAP;
        end
      end

      default: begin
        tx_enable <= 1'b0;
        tx_byte <= '0;
        count <= count + 1'b1;
        if (count == 4'(GAP_BYTES - 1)) state <= SEND_IDLE;
      end
    endcase

    if (reset) begin
      state <= SEND_IDLE;
      count <= '0;
      tx_byte <= '0;
      tx_enable <= 1'b0;
    end
  end

  assign idle = state == SEND_IDLE;

  // Drive the pins, low nibble on the rising edge
  for (genvar lane = 0; lane < 4; lane++) begin : data_drive
    ODDRX1F drive (
      .SCLK(clock), .RST(1'b0), .D0(tx_byte[lane]), .D1(tx_byte[lane + 4]),
      .Q(rgmii_tx_data[lane]));
  end

  ODDRX1F control_drive (
    .SCLK(clock), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_control));

  // Forward the clock edge-aligned, the PHY adds the delay
  ODDRX1F clock_drive (
    .SCLK(clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_tx_clock));

endmodule
