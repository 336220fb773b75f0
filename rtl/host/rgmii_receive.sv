// RGMII receive

module rgmii_receive #(
  parameter int FIFO_DEPTH = 16,
  parameter int MAX_FRAME_BYTES = 1522
) (
  input  logic phy_rx_clock,
  input  logic phy_rx_reset,
  input  logic rgmii_rx_control,
  input  logic [3:0] rgmii_rx_data,

  // Frame entries in the memory domain: {end, good, byte}
  input  logic memory_clock,
  input  logic memory_reset,
  output logic [9:0] frame_entry,
  output logic frame_valid,
  input  logic frame_read
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    RECEIVE_IDLE,
    RECEIVE_PREAMBLE,
    RECEIVE_DATA,
    RECEIVE_DISCARD
  } receive_state_t;

  // Capture both edges
  logic [3:0] rise_data, fall_data;
  logic rise_control, fall_control;

  for (genvar lane = 0; lane < 4; lane++) begin : data_capture
    IDDRX1F capture (
      .D(rgmii_rx_data[lane]), .SCLK(phy_rx_clock), .RST(1'b0),
      .Q0(rise_data[lane]), .Q1(fall_data[lane]));
  end

  IDDRX1F control_capture (
    .D(rgmii_rx_control), .SCLK(phy_rx_clock), .RST(1'b0),
    .Q0(rise_control), .Q1(fall_control));

  // Register the received byte
  logic [7:0] rx_byte;
  logic rx_valid, rx_error;

  always_ff @(posedge phy_rx_clock) begin
    rx_byte <= {fall_data, rise_data};
    rx_valid <= rise_control;
    rx_error <= rise_control ^ fall_control;
  end

  // Frame state
  receive_state_t state;
  logic [31:0] crc, crc_next;
  logic [10:0] byte_count;
  logic frame_error;
  logic frame_damaged;
  logic [7:0] delay [4];

  crc32 crc_step (.state(crc), .data(rx_byte), .next(crc_next));

  logic data_byte, frame_end, frame_good;
  assign data_byte = state == RECEIVE_DATA && rx_valid;
  assign frame_end = state == RECEIVE_DATA && !rx_valid;

  // Judge the frame a clock after its end, from checks registered while
  // the CRC and the count are still those of the frame
  logic frame_ended, residue_ok, length_ok, errors_clear;

  always_ff @(posedge phy_rx_clock) begin
    residue_ok <= crc == CRC_RESIDUE;
    length_ok <= byte_count >= 11'd64 && byte_count <= 11'(MAX_FRAME_BYTES);
    errors_clear <= !frame_error && !frame_damaged;
  end

  assign frame_good = residue_ok && length_ok && errors_clear;

  // FIFO write side. The FIFO itself ignores a write while full, so the
  // write enable does not wait for the full flag.
  logic write_full;
  logic marker_owed, marker_good;
  logic push_byte, write_marker, write_byte;

  // Hold back four bytes so that the FCS never reaches the FIFO
  assign push_byte = data_byte && byte_count >= 11'd4;
  assign write_marker = marker_owed && !write_full;
  assign write_byte = push_byte && !marker_owed && !write_full;

  always_ff @(posedge phy_rx_clock) begin
    frame_ended <= frame_end;
    case (state)
      RECEIVE_IDLE:
        if (rx_valid) begin
          if (rx_byte == 8'h55) state <= RECEIVE_PREAMBLE;
          else if (rx_byte == 8'hD5) state <= RECEIVE_DATA;
          else state <= RECEIVE_DISCARD;
        end
      RECEIVE_PREAMBLE:
        if (!rx_valid) state <= RECEIVE_IDLE;
        else if (rx_byte == 8'hD5) state <= RECEIVE_DATA;
        else if (rx_byte != 8'h55) state <= RECEIVE_DISCARD;
      RECEIVE_DATA:
        if (!rx_valid) state <= RECEIVE_IDLE;
      default:
        if (!rx_valid) state <= RECEIVE_IDLE;
    endcase

    // Start each frame clean
    if (state != RECEIVE_DATA) begin
      crc <= '1;
      byte_count <= '0;
      frame_error <= 1'b0;
      frame_damaged <= 1'b0;
    end else if (rx_valid) begin
      crc <= crc_next;
      if (byte_count != '1) byte_count <= byte_count + 1'b1;
      if (rx_error) frame_error <= 1'b1;
      if (push_byte && !write_byte) frame_damaged <= 1'b1;
    end

    // Owe an end marker for every frame that wrote bytes
    if (write_marker) marker_owed <= 1'b0;
    if (frame_ended && (!marker_owed || write_marker)) begin
      marker_owed <= 1'b1;
      marker_good <= frame_good;
    end

    if (phy_rx_reset) begin
      state <= RECEIVE_IDLE;
      byte_count <= '0;
      frame_error <= 1'b0;
      frame_damaged <= 1'b0;
      marker_owed <= 1'b0;
      marker_good <= 1'b0;
      frame_ended <= 1'b0;
    end
  end

  always_ff @(posedge phy_rx_clock) begin
    if (data_byte) begin
      delay[0] <= rx_byte;
      for (int stage = 1; stage < 4; stage++) delay[stage] <= delay[stage - 1];
    end
  end

  // Cross into the memory domain, levels not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(10), .DEPTH(FIFO_DEPTH)) frame_fifo (
    .write_clock(phy_rx_clock),
    .write_reset(phy_rx_reset),
    .write_enable(marker_owed || push_byte),
    .write_data(marker_owed ? {1'b1, marker_good, 8'h00} : {2'b00, delay[3]}),
    .write_full(write_full),
    .write_level(),
    .read_clock(memory_clock),
    .read_reset(memory_reset),
    .read_enable(frame_read),
    .read_data(frame_entry),
    .read_valid(frame_valid),
    .read_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
