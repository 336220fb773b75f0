// DP16KD block RAM test

// Random traffic on one configuration against a word-level reference
module ram_check #(
  parameter int WIDTH = 18,
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "READBEFOREWRITE",
  parameter bit B_WRITES = 1'b0,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter string NAME = "x18"
) (
  input  bit clock,
  input  bit run,
  output int errors,
  output int compared,
  output int collisions
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam int WORDS = WIDTH == 36 ? 512 : WIDTH == 18 ? 1024 : WIDTH == 9 ? 2048 : 16384 / WIDTH;
  localparam int BITS = $clog2(WORDS);
  localparam int LANES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam bit PAIRED = WIDTH == 36;
  localparam bit [35:0] MASK = (36'd1 << WIDTH) - 36'd1;

  bit [35:0] reference [WORDS];
  bit ce_a, we_a, oce_a, ce_b, we_b, oce_b;
  bit [BITS-1:0] word_a, word_b;
  bit [13:0] spare_a, spare_b;
  bit [3:0] lanes;
  bit [1:0] lanes_b;
  bit [35:0] data;
  bit [17:0] data_b;
  bit [35:0] latch_a, register_a, latch_b, register_b;

  wire [17:0] doa, dob;
  localparam int LOW = 14 - BITS;
  localparam bit [13:0] LOW_MASK = 14'((1 << LOW) - 1);

  // Word address on top, byte enables or unused bits below it
  wire [13:0] low_a = PAIRED ? {9'd0, spare_a[0], lanes} : WIDTH == 18 ? {10'd0, spare_a[1:0], lanes[1:0]}
                             : spare_a & LOW_MASK;
  wire [13:0] address_a = (14'(word_a) << LOW) | low_a;
  wire [13:0] low_b = WIDTH == 18 ? {10'd0, spare_b[1:0], lanes_b} : spare_b & LOW_MASK;
  wire [13:0] address_b = (14'(word_b) << LOW) | low_b;
  wire [17:0] dia = data[17:0];
  wire [17:0] dib = PAIRED ? data[35:18] : data_b;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .RESETMODE("ASYNC"),
    .ASYNC_RESET_RELEASE("ASYNC")
  ) ram (
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]),
    .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
    .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(ce_a), .OCEA(oce_a), .CLKA(clock), .WEA(we_a), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]),
    .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]),
    .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(ce_b), .OCEB(oce_b), .CLKB(clock), .WEB(we_b), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

  // Merge the enabled byte lanes of a write into a word
  function automatic bit [35:0] merged(input bit [35:0] old, input bit [35:0] value, input bit [3:0] enables);
    merged = old;
    if (LANES == 1) return value & MASK;
    for (int lane = 0; lane < LANES; lane++)
      if (enables[lane]) merged[9 * lane +: 9] = value[9 * lane +: 9];
  endfunction

  // Step the reference on every rising edge, both ports reading before the writes
  always @(posedge clock) begin
    bit [35:0] old_a, old_b;
    old_a = reference[word_a];
    old_b = reference[word_b];
    if (ce_a && we_a) reference[word_a] = merged(old_a, data, LANES == 1 ? 4'b0001 : lanes);
    if (ce_b && we_b) reference[word_b] = merged(old_b, {18'd0, data_b}, {2'b00, lanes_b});
`ifdef BREAK
    old_b = reference[word_b];
`endif
    if (ce_a && we_a && word_a == word_b && ce_b) collisions = collisions + 1;

    if (oce_a) register_a = latch_a;
    if (ce_a && !PAIRED) begin
      if (!we_a) latch_a = old_a;
      else if (WRITEMODE_A == "WRITETHROUGH") latch_a = reference[word_a];
      else if (WRITEMODE_A == "READBEFOREWRITE") latch_a = old_a;
    end
    if (oce_b) register_b = latch_b;
    if (ce_b) begin
      if (!we_b) latch_b = old_b;
      else if (WRITEMODE_B == "WRITETHROUGH") latch_b = reference[word_b];
      else if (WRITEMODE_B == "READBEFOREWRITE") latch_b = old_b;
    end
  end

  // Compare, then drive the next cycle, on every falling edge
  always @(negedge clock) begin
    bit [35:0] expected_b, seen_b;
    bit [17:0] expected_a;
    if (run) begin
      expected_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
      seen_b = PAIRED ? {dob, doa} : {18'd0, dob};
      if (seen_b != expected_b) begin
        if (errors < 5)
          $display("[tb_dp16kd] FAIL %s read: %h, expected %h", NAME, seen_b, expected_b);
        errors = errors + 1;
      end
      if (!PAIRED) begin
        expected_a = 18'(REGMODE_A == "OUTREG" ? register_a : latch_a);
        if (doa != expected_a) begin
          if (errors < 5)
            $display("[tb_dp16kd] FAIL %s port A output: %h, expected %h", NAME, doa, expected_a);
          errors = errors + 1;
        end
      end
      compared = compared + 1;

      ce_a = $urandom_range(9) != 0;
      we_a = $urandom_range(1);
      oce_a = $urandom_range(9) != 0;
      ce_b = $urandom_range(9) != 0;
      oce_b = $urandom_range(9) != 0;
      word_a = BITS'($urandom);
      case ($urandom_range(5))
        0, 1: word_b = word_a;
        2: word_b = word_a ^ BITS'(1);
        default: word_b = BITS'($urandom);
      endcase
      we_b = B_WRITES && word_b != word_a && $urandom_range(1) == 0;
      spare_a = 14'($urandom);
      spare_b = 14'($urandom);
      lanes = 4'($urandom);
      lanes_b = 2'($urandom);
      data = {4'($urandom), 32'($urandom)} & MASK;
      data_b = 18'($urandom) & 18'(MASK);
    end
  end
endmodule

module tb_dp16kd;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real PERIOD = 10000.0;

  bit clock;
  bit run;
  int errors;

  initial forever #(PERIOD / 2.0) clock = !clock;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("[tb_dp16kd] FAIL %s", what);
      errors = errors + 1;
    end
  endtask

  // Random traffic, one checker per mode that the design uses and a few more
  int random_errors [8];
  int random_compared [8];
  int random_collisions [8];

  ram_check #(.WIDTH(18), .WRITEMODE_A("READBEFOREWRITE"), .NAME("x18 read-before-write")) check_18_rbw (
    .clock(clock), .run(run), .errors(random_errors[0]), .compared(random_compared[0]), .collisions(random_collisions[0]));
  ram_check #(.WIDTH(18), .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("NORMAL"), .B_WRITES(1'b1), .REGMODE_B("OUTREG"),
              .NAME("x18 write-through, B writes, OUTREG"))
    check_18_wt (.clock(clock), .run(run), .errors(random_errors[1]), .compared(random_compared[1]), .collisions(random_collisions[1]));
  ram_check #(.WIDTH(9), .WRITEMODE_A("READBEFOREWRITE"), .NAME("x9 read-before-write")) check_9_rbw (
    .clock(clock), .run(run), .errors(random_errors[2]), .compared(random_compared[2]), .collisions(random_collisions[2]));
  ram_check #(.WIDTH(9), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"), .B_WRITES(1'b1), .REGMODE_A("OUTREG"),
              .NAME("x9 normal, B writes through, OUTREG on A")) check_9_normal (
    .clock(clock), .run(run), .errors(random_errors[3]), .compared(random_compared[3]), .collisions(random_collisions[3]));
  ram_check #(.WIDTH(36), .NAME("x36")) check_36 (
    .clock(clock), .run(run), .errors(random_errors[4]), .compared(random_compared[4]), .collisions(random_collisions[4]));
  ram_check #(.WIDTH(2), .WRITEMODE_A("READBEFOREWRITE"), .NAME("x2 read-before-write")) check_2 (
    .clock(clock), .run(run), .errors(random_errors[5]), .compared(random_compared[5]), .collisions(random_collisions[5]));
  ram_check #(.WIDTH(4), .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("READBEFOREWRITE"), .B_WRITES(1'b1),
              .REGMODE_B("OUTREG"), .NAME("x4 write-through, B reads before writing")) check_4 (
    .clock(clock), .run(run), .errors(random_errors[6]), .compared(random_compared[6]), .collisions(random_collisions[6]));
  ram_check #(.WIDTH(1), .WRITEMODE_A("NORMAL"), .NAME("x1 normal")) check_1 (
    .clock(clock), .run(run), .errors(random_errors[7]), .compared(random_compared[7]), .collisions(random_collisions[7]));

  // Directed block: x18, chip selects, synchronous reset, INITVAL
  // Slot 15 also sets the two unused bits of its 20-bit slot
  localparam [319:0] ROW_00 = {20'hEBEEF, 20'h1CAFE, 260'h0, 20'h3FFFF};
  localparam [319:0] ROW_3F = {20'h12345, 300'h0};

  bit ce_a, we_a, rst_a, ce_b, rst_b;
  bit [2:0] cs_a, cs_b;
  bit [13:0] ad_a, ad_b;
  bit [17:0] di_a;
  wire [17:0] doa, dob;

  DP16KD #(
    .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .CSDECODE_A("0b101"), .CSDECODE_B("0b011"),
    .WRITEMODE_A("NORMAL"), .RESETMODE("SYNC"), .INITVAL_00(ROW_00), .INITVAL_3F(ROW_3F)
  ) block (
    .DIA17(di_a[17]), .DIA16(di_a[16]), .DIA15(di_a[15]), .DIA14(di_a[14]), .DIA13(di_a[13]), .DIA12(di_a[12]),
    .DIA11(di_a[11]), .DIA10(di_a[10]), .DIA9(di_a[9]), .DIA8(di_a[8]), .DIA7(di_a[7]), .DIA6(di_a[6]),
    .DIA5(di_a[5]), .DIA4(di_a[4]), .DIA3(di_a[3]), .DIA2(di_a[2]), .DIA1(di_a[1]), .DIA0(di_a[0]),
    .ADA13(ad_a[13]), .ADA12(ad_a[12]), .ADA11(ad_a[11]), .ADA10(ad_a[10]), .ADA9(ad_a[9]), .ADA8(ad_a[8]),
    .ADA7(ad_a[7]), .ADA6(ad_a[6]), .ADA5(ad_a[5]), .ADA4(ad_a[4]), .ADA3(ad_a[3]), .ADA2(ad_a[2]),
    .ADA1(ad_a[1]), .ADA0(ad_a[0]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clock), .WEA(we_a), .RSTA(rst_a), .CSA2(cs_a[2]), .CSA1(cs_a[1]), .CSA0(cs_a[0]),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
    .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(ad_b[13]), .ADB12(ad_b[12]), .ADB11(ad_b[11]), .ADB10(ad_b[10]), .ADB9(ad_b[9]), .ADB8(ad_b[8]),
    .ADB7(ad_b[7]), .ADB6(ad_b[6]), .ADB5(ad_b[5]), .ADB4(ad_b[4]), .ADB3(ad_b[3]), .ADB2(ad_b[2]),
    .ADB1(ad_b[1]), .ADB0(ad_b[0]),
    .CEB(ce_b), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(rst_b), .CSB2(cs_b[2]), .CSB1(cs_b[1]), .CSB0(cs_b[0]),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

  // x9 view of the same INITVAL, asynchronous reset, port B on the falling edge
  bit rst_narrow;
  bit [13:0] ad_narrow;
  wire [17:0] do_narrow;

  DP16KD #(
    .DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .RESETMODE("ASYNC"), .CLKBMUX("INV"), .INITVAL_00(ROW_00)
  ) narrow (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0), .DIA11(1'b0),
    .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0),
    .DIA2(1'b0), .DIA1(1'b0), .DIA0(1'b0),
    .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(1'b0), .ADA9(1'b0), .ADA8(1'b0), .ADA7(1'b0),
    .ADA6(1'b0), .ADA5(1'b0), .ADA4(1'b0), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b0), .OCEA(1'b0), .CLKA(clock), .WEA(1'b0), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(), .DOA8(),
    .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
    .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0),
    .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(ad_narrow[13]), .ADB12(ad_narrow[12]), .ADB11(ad_narrow[11]), .ADB10(ad_narrow[10]),
    .ADB9(ad_narrow[9]), .ADB8(ad_narrow[8]), .ADB7(ad_narrow[7]), .ADB6(ad_narrow[6]), .ADB5(ad_narrow[5]),
    .ADB4(ad_narrow[4]), .ADB3(ad_narrow[3]), .ADB2(ad_narrow[2]), .ADB1(ad_narrow[1]), .ADB0(ad_narrow[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(rst_narrow), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(do_narrow[17]), .DOB16(do_narrow[16]), .DOB15(do_narrow[15]), .DOB14(do_narrow[14]),
    .DOB13(do_narrow[13]), .DOB12(do_narrow[12]), .DOB11(do_narrow[11]), .DOB10(do_narrow[10]),
    .DOB9(do_narrow[9]), .DOB8(do_narrow[8]), .DOB7(do_narrow[7]), .DOB6(do_narrow[6]), .DOB5(do_narrow[5]),
    .DOB4(do_narrow[4]), .DOB3(do_narrow[3]), .DOB2(do_narrow[2]), .DOB1(do_narrow[1]), .DOB0(do_narrow[0])
  );

  // One port B read of the directed block, address in x18 words
  task automatic read_b(input int word, input bit [2:0] select);
    @(negedge clock);
    ad_b = 14'(word << 4) | 14'hF;
    cs_b = select;
    ce_b = 1'b1;
    @(negedge clock);
    ce_b = 1'b0;
  endtask

  // One port A write of the directed block, with byte enables
  task automatic write_a(input int word, input bit [17:0] value, input bit [1:0] enables, input bit [2:0] select);
    @(negedge clock);
    ad_a = 14'(word << 4) | 14'(enables);
    di_a = value;
    cs_a = select;
    we_a = 1'b1;
    ce_a = 1'b1;
    @(negedge clock);
    we_a = 1'b0;
    ce_a = 1'b0;
  endtask

  initial begin
    // INITVAL slots in 18-bit words, and the x9 bytes of word 0
    read_b(0, 3'b011);
    check(dob == 18'h3FFFF, $sformatf("INITVAL_00 word 0 reads %h, expected 3ffff", dob));
    read_b(15, 3'b011);
    check(dob == 18'h2BEEF, $sformatf("INITVAL_00 word 15 reads %h, expected 2beef", dob));
    read_b(14, 3'b011);
    check(dob == 18'h1CAFE, $sformatf("INITVAL_00 word 14 reads %h, expected 1cafe", dob));
    read_b(1023, 3'b011);
    check(dob == 18'h12345, $sformatf("INITVAL_3F word 1023 reads %h, expected 12345", dob));
    ad_narrow = 14'd0 << 3;
    @(posedge clock);
    @(posedge clock);
    check(do_narrow == 18'h1FF, $sformatf("x9 byte 0 reads %h, expected 1ff", do_narrow));
    ad_narrow = 14'd31 << 3;
    @(posedge clock);
    @(posedge clock);
    check(do_narrow == 18'(18'h2BEEF >> 9), $sformatf("x9 byte 31 reads %h, expected %h", do_narrow, 18'h2BEEF >> 9));

    // Port B of the x9 block reads on the falling edge
    @(negedge clock);
    #1;
    ad_narrow = 14'd30 << 3;
    @(posedge clock);
    #1;
    check(do_narrow == 18'(18'h2BEEF >> 9), "x9 port B held until the falling edge");
    @(negedge clock);
    #1;
    check(do_narrow == 18'(18'h2BEEF & 18'h1FF), $sformatf("x9 byte 30 reads %h after the falling edge", do_narrow));

    // Asynchronous reset clears the output between edges
    @(posedge clock);
    #1000;
    rst_narrow = 1'b1;
    #1;
    check(do_narrow == 18'h0, "x9 output cleared at once by RSTB");
    @(posedge clock);
    @(negedge clock);
    #1;
    check(do_narrow == 18'h0, "x9 output held clear while RSTB is high");
    rst_narrow = 1'b0;
    @(negedge clock);
    #1;
    check(do_narrow == 18'(18'h2BEEF & 18'h1FF), "x9 output reads again after RSTB");

    // Chip select decode on both ports
    write_a(100, 18'h15A5A, 2'b11, 3'b000);
    read_b(100, 3'b011);
    check(dob == 18'h0, $sformatf("write with CSA 000 against CSDECODE_A 0b101 was stored (%h)", dob));
    write_a(100, 18'h15A5A, 2'b11, 3'b101);
    read_b(100, 3'b011);
    check(dob == 18'h15A5A, $sformatf("write with CSA 101 reads %h", dob));
    read_b(0, 3'b000);
    check(dob == 18'h15A5A, "port B deselected by CSB 000 still read");

    // Byte enables of x18 on ADA1 and ADA0
    write_a(100, 18'h00000, 2'b01, 3'b101);
    read_b(100, 3'b011);
    check(dob == 18'h15A00, $sformatf("low byte write reads %h, expected 15a00", dob));
    write_a(100, 18'h3FFFF, 2'b10, 3'b101);
    read_b(100, 3'b011);
    check(dob == 18'h3FE00, $sformatf("high byte write reads %h, expected 3fe00", dob));

    // NORMAL write mode holds port A output through a write
    @(negedge clock);
    ad_a = 14'd0 << 4;
    cs_a = 3'b101;
    ce_a = 1'b1;
    @(negedge clock);
    ce_a = 1'b0;
    check(doa == 18'h3FFFF, $sformatf("port A read of word 0 gives %h", doa));
    write_a(0, 18'h00001, 2'b11, 3'b101);
    check(doa == 18'h3FFFF, "port A output changed during a NORMAL write");

    // Clock enable low neither reads nor writes
    @(negedge clock);
    ad_a = 14'd0 << 4 | 14'h3;
    di_a = 18'h2AAAA;
    we_a = 1'b1;
    ce_a = 1'b0;
    ad_b = 14'd1023 << 4;
    cs_b = 3'b011;
    ce_b = 1'b0;
    @(negedge clock);
    we_a = 1'b0;
    check(dob == 18'h3FE00, "port B output changed with CEB low");
    read_b(0, 3'b011);
    check(dob == 18'h00001, $sformatf("write with CEA low was stored (%h)", dob));

    // Synchronous reset clears the output on the edge and keeps the contents
    @(negedge clock);
    rst_b = 1'b1;
    #1;
    check(dob == 18'h00001, "synchronous RSTB acted before the clock edge");
    @(negedge clock);
    rst_b = 1'b0;
    check(dob == 18'h0, "synchronous RSTB did not clear the output");
    read_b(0, 3'b011);
    check(dob == 18'h00001, "contents lost across RSTB");

    // Random traffic
    @(negedge clock);
    run = 1'b1;
    repeat (4000) @(negedge clock);
    run = 1'b0;
    for (int i = 0; i < 8; i++) begin
      $display("[tb_dp16kd] random check %0d: %0d cycles, %0d collisions, %0d errors", i, random_compared[i],
               random_collisions[i], random_errors[i]);
      check(random_compared[i] > 3900 && random_collisions[i] > 100, "random traffic too short");
      errors = errors + random_errors[i];
    end

    if (errors == 0) begin
      $display("PASS tb_dp16kd");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_dp16kd: %0d errors", errors);
    end
  end
endmodule
