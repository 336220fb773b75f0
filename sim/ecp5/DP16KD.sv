// ECP5 block RAM

module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  timeunit 1ps;
  timeprecision 1fs;
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off WIDTHEXPAND */
  /* verilator lint_off UNUSEDSIGNAL */

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;

  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";

  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";

  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";

  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";

  parameter DIA17MUX = "DIA17";
  parameter DIA16MUX = "DIA16";
  parameter DIA15MUX = "DIA15";
  parameter DIA14MUX = "DIA14";
  parameter DIA13MUX = "DIA13";
  parameter DIA12MUX = "DIA12";
  parameter DIA11MUX = "DIA11";
  parameter DIA10MUX = "DIA10";
  parameter DIA9MUX = "DIA9";
  parameter DIA8MUX = "DIA8";
  parameter DIA7MUX = "DIA7";
  parameter DIA6MUX = "DIA6";
  parameter DIA5MUX = "DIA5";
  parameter DIA4MUX = "DIA4";
  parameter DIA3MUX = "DIA3";
  parameter DIA2MUX = "DIA2";
  parameter DIA1MUX = "DIA1";
  parameter DIA0MUX = "DIA0";
  parameter ADA13MUX = "ADA13";
  parameter ADA12MUX = "ADA12";
  parameter ADA11MUX = "ADA11";
  parameter ADA10MUX = "ADA10";
  parameter ADA9MUX = "ADA9";
  parameter ADA8MUX = "ADA8";
  parameter ADA7MUX = "ADA7";
  parameter ADA6MUX = "ADA6";
  parameter ADA5MUX = "ADA5";
  parameter ADA4MUX = "ADA4";
  parameter ADA3MUX = "ADA3";
  parameter ADA2MUX = "ADA2";
  parameter ADA1MUX = "ADA1";
  parameter ADA0MUX = "ADA0";
  parameter CEAMUX = "CEA";
  parameter OCEAMUX = "OCEA";
  parameter CLKAMUX = "CLKA";
  parameter WEAMUX = "WEA";
  parameter RSTAMUX = "RSTA";
  parameter CSA2MUX = "CSA2";
  parameter CSA1MUX = "CSA1";
  parameter CSA0MUX = "CSA0";
  parameter DOA17MUX = "DOA17";
  parameter DOA16MUX = "DOA16";
  parameter DOA15MUX = "DOA15";
  parameter DOA14MUX = "DOA14";
  parameter DOA13MUX = "DOA13";
  parameter DOA12MUX = "DOA12";
  parameter DOA11MUX = "DOA11";
  parameter DOA10MUX = "DOA10";
  parameter DOA9MUX = "DOA9";
  parameter DOA8MUX = "DOA8";
  parameter DOA7MUX = "DOA7";
  parameter DOA6MUX = "DOA6";
  parameter DOA5MUX = "DOA5";
  parameter DOA4MUX = "DOA4";
  parameter DOA3MUX = "DOA3";
  parameter DOA2MUX = "DOA2";
  parameter DOA1MUX = "DOA1";
  parameter DOA0MUX = "DOA0";
  parameter DIB17MUX = "DIB17";
  parameter DIB16MUX = "DIB16";
  parameter DIB15MUX = "DIB15";
  parameter DIB14MUX = "DIB14";
  parameter DIB13MUX = "DIB13";
  parameter DIB12MUX = "DIB12";
  parameter DIB11MUX = "DIB11";
  parameter DIB10MUX = "DIB10";
  parameter DIB9MUX = "DIB9";
  parameter DIB8MUX = "DIB8";
  parameter DIB7MUX = "DIB7";
  parameter DIB6MUX = "DIB6";
  parameter DIB5MUX = "DIB5";
  parameter DIB4MUX = "DIB4";
  parameter DIB3MUX = "DIB3";
  parameter DIB2MUX = "DIB2";
  parameter DIB1MUX = "DIB1";
  parameter DIB0MUX = "DIB0";
  parameter ADB13MUX = "ADB13";
  parameter ADB12MUX = "ADB12";
  parameter ADB11MUX = "ADB11";
  parameter ADB10MUX = "ADB10";
  parameter ADB9MUX = "ADB9";
  parameter ADB8MUX = "ADB8";
  parameter ADB7MUX = "ADB7";
  parameter ADB6MUX = "ADB6";
  parameter ADB5MUX = "ADB5";
  parameter ADB4MUX = "ADB4";
  parameter ADB3MUX = "ADB3";
  parameter ADB2MUX = "ADB2";
  parameter ADB1MUX = "ADB1";
  parameter ADB0MUX = "ADB0";
  parameter CEBMUX = "CEB";
  parameter OCEBMUX = "OCEB";
  parameter CLKBMUX = "CLKB";
  parameter WEBMUX = "WEB";
  parameter RSTBMUX = "RSTB";
  parameter CSB2MUX = "CSB2";
  parameter CSB1MUX = "CSB1";
  parameter CSB0MUX = "CSB0";
  parameter DOB17MUX = "DOB17";
  parameter DOB16MUX = "DOB16";
  parameter DOB15MUX = "DOB15";
  parameter DOB14MUX = "DOB14";
  parameter DOB13MUX = "DOB13";
  parameter DOB12MUX = "DOB12";
  parameter DOB11MUX = "DOB11";
  parameter DOB10MUX = "DOB10";
  parameter DOB9MUX = "DOB9";
  parameter DOB8MUX = "DOB8";
  parameter DOB7MUX = "DOB7";
  parameter DOB6MUX = "DOB6";
  parameter DOB5MUX = "DOB5";
  parameter DOB4MUX = "DOB4";
  parameter DOB3MUX = "DOB3";
  parameter DOB2MUX = "DOB2";
  parameter DOB1MUX = "DOB1";
  parameter DOB0MUX = "DOB0";

  parameter WID = 0;

  parameter GSR = "ENABLED";

  parameter INITVAL_00 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_01 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_02 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_03 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_04 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_05 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_06 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_07 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_08 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_09 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_0F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_10 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_11 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_12 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_13 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_14 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_15 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_16 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_17 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_18 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_19 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_1F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_20 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_21 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_22 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_23 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_24 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_25 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_26 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_27 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_28 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_29 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_2F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_30 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_31 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_32 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_33 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_34 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_35 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_36 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_37 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_38 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_39 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
  parameter INITVAL_3F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;

  parameter INIT_DATA = "STATIC";

  // Bus views
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Configuration
  localparam bit PAIRED = DATA_WIDTH_A == 36;
  localparam [2:0] DECODE_A = {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  localparam [2:0] DECODE_B = {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  localparam bit ASYNC_RESET = RESETMODE == "ASYNC";

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire active_a = CEA && {CSA2, CSA1, CSA0} == DECODE_A;
  wire active_b = CEB && {CSB2, CSB1, CSB0} == DECODE_B;
  wire async_reset_a = ASYNC_RESET && RSTA;
  wire async_reset_b = ASYNC_RESET && RSTB;

  // Byte enables sit on the low address bits at x18 and x36
  wire [35:0] image_a = PAIRED ? {data_b, data_a} : {18'd0, data_a};
  wire [35:0] image_b = {18'd0, data_b};
  wire [3:0] enables_a = DATA_WIDTH_A == 36 ? address_a[3:0] : DATA_WIDTH_A == 18 ? {2'b00, address_a[1:0]} : 4'b0001;
  wire [3:0] enables_b = DATA_WIDTH_B == 18 ? {2'b00, address_b[1:0]} : 4'b0001;

  /* verilator lint_off MULTIDRIVEN */
  logic [8:0] storage [0:2047];
  /* verilator lint_on MULTIDRIVEN */
  logic [17:0] latch_a;
  logic [17:0] register_a;
  logic [35:0] latch_b;
  logic [35:0] register_b;

  wire [17:0] stage_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] stage_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] out_a = PAIRED ? stage_b[17:0] : stage_a;
  wire [17:0] out_b = PAIRED ? stage_b[35:18] : stage_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // Address mapping onto 2,048 bytes of nine bits
  function automatic [10:0] first_byte(input int width, input [13:0] address);
    case (width)
      36: first_byte = {address[13:5], 2'b00};
      18: first_byte = {address[13:4], 1'b0};
      default: first_byte = address[13:3];
    endcase
  endfunction

  // Narrow words use the eight low bits of a byte
  function automatic [3:0] narrow_offset(input int width, input [13:0] address);
    case (width)
      4: narrow_offset = {1'b0, address[2], 2'b00};
      2: narrow_offset = {1'b0, address[2:1], 1'b0};
      default: narrow_offset = {1'b0, address[2:0]};
    endcase
  endfunction

  function automatic [8:0] narrow_mask(input int width);
    narrow_mask = 9'((18'd1 << width) - 18'd1);
  endfunction

  function automatic [35:0] read_word(input int width, input [13:0] address);
    logic [10:0] base;
    base = first_byte(width, address);
    case (width)
      36: read_word = {storage[base + 11'd3], storage[base + 11'd2], storage[base + 11'd1], storage[base]};
      18: read_word = {18'd0, storage[base + 11'd1], storage[base]};
      9: read_word = {27'd0, storage[base]};
      default: read_word = {27'd0, (storage[base] >> narrow_offset(width, address)) & narrow_mask(width)};
    endcase
  endfunction

  // Word as it reads after a write with these byte enables
  function automatic [35:0] written_word(input int width, input [35:0] old, input [35:0] image, input [3:0] enables);
    if (width < 9) begin
      written_word = {27'd0, image[8:0] & narrow_mask(width)};
    end else begin
      for (int i = 0; i < 4; i++)
        written_word[9 * i +: 9] = enables[i] ? image[9 * i +: 9] : old[9 * i +: 9];
    end
  endfunction

  // Write port A, narrow words bit by bit so that both ports can write one byte
  always @(posedge clock_a)
    if (active_a && WEA) begin
      if (DATA_WIDTH_A < 9) begin
        for (int i = 0; i < DATA_WIDTH_A; i++)
          storage[first_byte(DATA_WIDTH_A, address_a)][narrow_offset(DATA_WIDTH_A, address_a) + 4'(i)] <= image_a[i];
      end else begin
        for (int i = 0; i < 4; i++)
          if (enables_a[i] && (i < 2 || DATA_WIDTH_A == 36))
            storage[first_byte(DATA_WIDTH_A, address_a) + 11'(i)] <= image_a[9 * i +: 9];
      end
    end

  // Write port B
  always @(posedge clock_b)
    if (active_b && WEB) begin
      if (PAIRED)
        $fatal(1, "%m: DP16KD write on port B at x36 is not modelled");
      if (DATA_WIDTH_B < 9) begin
        for (int i = 0; i < DATA_WIDTH_B; i++)
          storage[first_byte(DATA_WIDTH_B, address_b)][narrow_offset(DATA_WIDTH_B, address_b) + 4'(i)] <= image_b[i];
      end else begin
        for (int i = 0; i < 2; i++)
          if (enables_b[i])
            storage[first_byte(DATA_WIDTH_B, address_b) + 11'(i)] <= image_b[9 * i +: 9];
      end
    end

  // Output latch and register of port A. Reads see the memory before this
  // edge's writes, because the writes above are nonblocking.
  always @(posedge clock_a or posedge async_reset_a)
    if (RSTA) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (active_a && !PAIRED) begin
        if (!WEA)
          latch_a <= 18'(read_word(DATA_WIDTH_A, address_a));
        else if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= 18'(written_word(DATA_WIDTH_A, read_word(DATA_WIDTH_A, address_a), image_a, enables_a));
        else if (WRITEMODE_A == "READBEFOREWRITE")
          latch_a <= 18'(read_word(DATA_WIDTH_A, address_a));
      end
      if (OCEA)
        register_a <= latch_a;
    end

  // Output latch and register of port B, which also serves the x36 read
  always @(posedge clock_b or posedge async_reset_b)
    if (RSTB) begin
      latch_b <= '0;
      register_b <= '0;
    end else begin
      if (active_b) begin
        if (!WEB)
          latch_b <= read_word(DATA_WIDTH_B, address_b);
        else if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= written_word(DATA_WIDTH_B, read_word(DATA_WIDTH_B, address_b), image_b, enables_b);
        else if (WRITEMODE_B == "READBEFOREWRITE")
          latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
      if (OCEB)
        register_b <= latch_b;
    end

  // Stop on a configuration that the model does not cover
  task automatic not_modelled(input string what);
    $fatal(1, "%m: DP16KD mode not modelled: %s", what);
  endtask

  function automatic bit legal_width(input int width);
    legal_width = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // INITVAL rows hold sixteen 18-bit words, each in a 20-bit slot
  task automatic load_row(input int row, input [319:0] value);
    for (int slot = 0; slot < 16; slot++) begin
      storage[32 * row + 2 * slot] = value[20 * slot +: 9];
      storage[32 * row + 2 * slot + 1] = value[20 * slot + 9 +: 9];
    end
  endtask

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      not_modelled($sformatf("DATA_WIDTH %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B));
    if ((DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36) && DATA_WIDTH_A != DATA_WIDTH_B)
      not_modelled("x36 with another width");
    if (DATA_WIDTH_A != DATA_WIDTH_B && (DATA_WIDTH_A < 9 || DATA_WIDTH_B < 9))
      not_modelled("mixed widths below x9");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      not_modelled("REGMODE");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      not_modelled("RESETMODE");
    if (ASYNC_RESET_RELEASE != "SYNC" && ASYNC_RESET_RELEASE != "ASYNC")
      not_modelled("ASYNC_RESET_RELEASE");
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE"
        || WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      not_modelled("WRITEMODE");
    if (CSDECODE_A[39:24] != "0b" || CSDECODE_B[39:24] != "0b")
      not_modelled("CSDECODE other than 0bxxx");
    if (CLKAMUX != "CLKA" && CLKAMUX != "INV" || CLKBMUX != "CLKB" && CLKBMUX != "INV")
      not_modelled("clock selection");
    if ({CEAMUX, OCEAMUX, WEAMUX, RSTAMUX, CSA2MUX, CSA1MUX, CSA0MUX}
        != {"CEA", "OCEA", "WEA", "RSTA", "CSA2", "CSA1", "CSA0"})
      not_modelled("inverted control inputs of port A");
    if ({CEBMUX, OCEBMUX, WEBMUX, RSTBMUX, CSB2MUX, CSB1MUX, CSB0MUX}
        != {"CEB", "OCEB", "WEB", "RSTB", "CSB2", "CSB1", "CSB0"})
      not_modelled("inverted control inputs of port B");
    if ({DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX, DIA11MUX, DIA10MUX, DIA9MUX, DIA8MUX, DIA7MUX, DIA6MUX, DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX}
        != {"DIA17", "DIA16", "DIA15", "DIA14", "DIA13", "DIA12", "DIA11", "DIA10", "DIA9", "DIA8", "DIA7", "DIA6", "DIA5", "DIA4", "DIA3", "DIA2", "DIA1", "DIA0"})
      not_modelled("inverted data inputs of port A");
    if ({ADA13MUX, ADA12MUX, ADA11MUX, ADA10MUX, ADA9MUX, ADA8MUX, ADA7MUX, ADA6MUX, ADA5MUX, ADA4MUX, ADA3MUX, ADA2MUX, ADA1MUX, ADA0MUX}
        != {"ADA13", "ADA12", "ADA11", "ADA10", "ADA9", "ADA8", "ADA7", "ADA6", "ADA5", "ADA4", "ADA3", "ADA2", "ADA1", "ADA0"})
      not_modelled("inverted address inputs of port A");
    if ({DOA17MUX, DOA16MUX, DOA15MUX, DOA14MUX, DOA13MUX, DOA12MUX, DOA11MUX, DOA10MUX, DOA9MUX, DOA8MUX, DOA7MUX, DOA6MUX, DOA5MUX, DOA4MUX, DOA3MUX, DOA2MUX, DOA1MUX, DOA0MUX}
        != {"DOA17", "DOA16", "DOA15", "DOA14", "DOA13", "DOA12", "DOA11", "DOA10", "DOA9", "DOA8", "DOA7", "DOA6", "DOA5", "DOA4", "DOA3", "DOA2", "DOA1", "DOA0"})
      not_modelled("inverted data outputs of port A");
    if ({DIB17MUX, DIB16MUX, DIB15MUX, DIB14MUX, DIB13MUX, DIB12MUX, DIB11MUX, DIB10MUX, DIB9MUX, DIB8MUX, DIB7MUX, DIB6MUX, DIB5MUX, DIB4MUX, DIB3MUX, DIB2MUX, DIB1MUX, DIB0MUX}
        != {"DIB17", "DIB16", "DIB15", "DIB14", "DIB13", "DIB12", "DIB11", "DIB10", "DIB9", "DIB8", "DIB7", "DIB6", "DIB5", "DIB4", "DIB3", "DIB2", "DIB1", "DIB0"})
      not_modelled("inverted data inputs of port B");
    if ({ADB13MUX, ADB12MUX, ADB11MUX, ADB10MUX, ADB9MUX, ADB8MUX, ADB7MUX, ADB6MUX, ADB5MUX, ADB4MUX, ADB3MUX, ADB2MUX, ADB1MUX, ADB0MUX}
        != {"ADB13", "ADB12", "ADB11", "ADB10", "ADB9", "ADB8", "ADB7", "ADB6", "ADB5", "ADB4", "ADB3", "ADB2", "ADB1", "ADB0"})
      not_modelled("inverted address inputs of port B");
    if ({DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX, DOB11MUX, DOB10MUX, DOB9MUX, DOB8MUX, DOB7MUX, DOB6MUX, DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX, DOB0MUX}
        != {"DOB17", "DOB16", "DOB15", "DOB14", "DOB13", "DOB12", "DOB11", "DOB10", "DOB9", "DOB8", "DOB7", "DOB6", "DOB5", "DOB4", "DOB3", "DOB2", "DOB1", "DOB0"})
      not_modelled("inverted data outputs of port B");
    if (INIT_DATA != "STATIC")
      not_modelled("INIT_DATA");

    latch_a = '0;
    latch_b = '0;
    register_a = '0;
    register_b = '0;
    load_row(0, INITVAL_00);
    load_row(1, INITVAL_01);
    load_row(2, INITVAL_02);
    load_row(3, INITVAL_03);
    load_row(4, INITVAL_04);
    load_row(5, INITVAL_05);
    load_row(6, INITVAL_06);
    load_row(7, INITVAL_07);
    load_row(8, INITVAL_08);
    load_row(9, INITVAL_09);
    load_row(10, INITVAL_0A);
    load_row(11, INITVAL_0B);
    load_row(12, INITVAL_0C);
    load_row(13, INITVAL_0D);
    load_row(14, INITVAL_0E);
    load_row(15, INITVAL_0F);
    load_row(16, INITVAL_10);
    load_row(17, INITVAL_11);
    load_row(18, INITVAL_12);
    load_row(19, INITVAL_13);
    load_row(20, INITVAL_14);
    load_row(21, INITVAL_15);
    load_row(22, INITVAL_16);
    load_row(23, INITVAL_17);
    load_row(24, INITVAL_18);
    load_row(25, INITVAL_19);
    load_row(26, INITVAL_1A);
    load_row(27, INITVAL_1B);
    load_row(28, INITVAL_1C);
    load_row(29, INITVAL_1D);
    load_row(30, INITVAL_1E);
    load_row(31, INITVAL_1F);
    load_row(32, INITVAL_20);
    load_row(33, INITVAL_21);
    load_row(34, INITVAL_22);
    load_row(35, INITVAL_23);
    load_row(36, INITVAL_24);
    load_row(37, INITVAL_25);
    load_row(38, INITVAL_26);
    load_row(39, INITVAL_27);
    load_row(40, INITVAL_28);
    load_row(41, INITVAL_29);
    load_row(42, INITVAL_2A);
    load_row(43, INITVAL_2B);
    load_row(44, INITVAL_2C);
    load_row(45, INITVAL_2D);
    load_row(46, INITVAL_2E);
    load_row(47, INITVAL_2F);
    load_row(48, INITVAL_30);
    load_row(49, INITVAL_31);
    load_row(50, INITVAL_32);
    load_row(51, INITVAL_33);
    load_row(52, INITVAL_34);
    load_row(53, INITVAL_35);
    load_row(54, INITVAL_36);
    load_row(55, INITVAL_37);
    load_row(56, INITVAL_38);
    load_row(57, INITVAL_39);
    load_row(58, INITVAL_3A);
    load_row(59, INITVAL_3B);
    load_row(60, INITVAL_3C);
    load_row(61, INITVAL_3D);
    load_row(62, INITVAL_3E);
    load_row(63, INITVAL_3F);
  end
endmodule
