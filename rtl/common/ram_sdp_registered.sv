// Simple dual-port RAM with the block RAM output register

module ram_sdp_registered #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic write_clock,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_clock,
  input  logic read_enable,
  input  logic output_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // The DP16KD is placed by hand because Yosys never uses its output
  // register. A word read with read_enable appears on read_data one clock
  // later, in the first clock with output_enable, and its clock-to-output
  // time is then 0.8 ns instead of 5 ns. A read of the word being written
  // returns an unknown value.
  localparam int BLOCK_WIDTH = DEPTH <= 512 ? 36 : DEPTH <= 1024 ? 18 : 9;
  localparam int ROW_BITS = DEPTH <= 512 ? 9 : DEPTH <= 1024 ? 10 : 11;
  localparam int SLICES = (WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;

  // Byte enables sit on the low address pins at x36 and x18
  localparam logic [13:0] ENABLES = BLOCK_WIDTH == 36 ? 14'b1111 : BLOCK_WIDTH == 18 ? 14'b11 : 14'b0;

  if (DEPTH > 2048) begin : g_depth
    $error("ram_sdp_registered holds at most 2,048 words");
  end

  logic [13:0] write_pins, read_pins;
  logic [BLOCK_WIDTH*SLICES-1:0] data_in;

  // Columns past WIDTH in the last block are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BLOCK_WIDTH*SLICES-1:0] data_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_pins = 14'(ROW_BITS'(write_address)) << (14 - ROW_BITS) | ENABLES;
  assign read_pins = 14'(ROW_BITS'(read_address)) << (14 - ROW_BITS);
  assign data_in = (BLOCK_WIDTH*SLICES)'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [17:0] in_a, in_b;

    // Port A is never read below x36, and x9 leaves half of port B unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] out_a, out_b;
    /* verilator lint_on UNUSEDSIGNAL */

    // Write on port A and read on port B, which pair up at x36. Both ports
    // are set to OUTREG at x36, as for a PDPW16KD, because the low half of
    // the word leaves on DOA.
    if (BLOCK_WIDTH == 36) begin : g_paired
      assign {in_b, in_a} = data_in[36*slice +: 36];
      assign data_out[36*slice +: 36] = {out_b, out_a};
    end else begin : g_single
      assign in_a = 18'(data_in[BLOCK_WIDTH*slice +: BLOCK_WIDTH]);
      assign in_b = '0;
      assign data_out[BLOCK_WIDTH*slice +: BLOCK_WIDTH] = out_b[BLOCK_WIDTH-1:0];
    end

    DP16KD #(
      .DATA_WIDTH_A(BLOCK_WIDTH),
      .DATA_WIDTH_B(BLOCK_WIDTH),
      .REGMODE_A(BLOCK_WIDTH == 36 ? "OUTREG" : "NOREG"),
      .REGMODE_B("OUTREG"),
      .RESETMODE("ASYNC"),
      .ASYNC_RESET_RELEASE("ASYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .GSR("DISABLED")
    ) block (
      .DIA17(in_a[17]), .DIA16(in_a[16]), .DIA15(in_a[15]), .DIA14(in_a[14]),
      .DIA13(in_a[13]), .DIA12(in_a[12]), .DIA11(in_a[11]), .DIA10(in_a[10]),
      .DIA9(in_a[9]), .DIA8(in_a[8]), .DIA7(in_a[7]), .DIA6(in_a[6]),
      .DIA5(in_a[5]), .DIA4(in_a[4]), .DIA3(in_a[3]), .DIA2(in_a[2]),
      .DIA1(in_a[1]), .DIA0(in_a[0]),
      .ADA13(write_pins[13]), .ADA12(write_pins[12]), .ADA11(write_pins[11]), .ADA10(write_pins[10]),
      .ADA9(write_pins[9]), .ADA8(write_pins[8]), .ADA7(write_pins[7]), .ADA6(write_pins[6]),
      .ADA5(write_pins[5]), .ADA4(write_pins[4]), .ADA3(write_pins[3]), .ADA2(write_pins[2]),
      .ADA1(write_pins[1]), .ADA0(write_pins[0]),
      .CEA(1'b1), .OCEA(output_enable), .CLKA(write_clock), .WEA(write_enable), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
      .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
      .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
      .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
      .DOA1(out_a[1]), .DOA0(out_a[0]),
      .DIB17(in_b[17]), .DIB16(in_b[16]), .DIB15(in_b[15]), .DIB14(in_b[14]),
      .DIB13(in_b[13]), .DIB12(in_b[12]), .DIB11(in_b[11]), .DIB10(in_b[10]),
      .DIB9(in_b[9]), .DIB8(in_b[8]), .DIB7(in_b[7]), .DIB6(in_b[6]),
      .DIB5(in_b[5]), .DIB4(in_b[4]), .DIB3(in_b[3]), .DIB2(in_b[2]),
      .DIB1(in_b[1]), .DIB0(in_b[0]),
      .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
      .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
      .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
      .ADB1(read_pins[1]), .ADB0(read_pins[0]),
      .CEB(read_enable), .OCEB(output_enable), .CLKB(read_clock), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
      .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
      .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
      .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
      .DOB1(out_b[1]), .DOB0(out_b[0])
    );
  end

endmodule
