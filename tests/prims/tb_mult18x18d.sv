// MULT18X18D multiplier test

// One multiplier with its 18-bit buses gathered
module mult_under_test #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  bit [17:0] a,
  input  bit [17:0] b,
  input  bit [17:0] c,
  input  bit signed_a,
  input  bit signed_b,
  input  bit [3:0] clocks,
  input  bit [3:0] enables,
  input  bit [3:0] resets,
  output wire [35:0] p,
  output wire signed_p,
  output wire [17:0] a_out,
  output wire [17:0] b_out,
  output wire [17:0] c_out
);
  timeunit 1ps;
  timeprecision 1fs;

  MULT18X18D #(
    .REG_INPUTA_CLK(REG_INPUTA_CLK), .REG_INPUTA_CE(REG_INPUTA_CE), .REG_INPUTA_RST(REG_INPUTA_RST),
    .REG_INPUTB_CLK(REG_INPUTB_CLK), .REG_INPUTB_CE(REG_INPUTB_CE), .REG_INPUTB_RST(REG_INPUTB_RST),
    .REG_INPUTC_CLK(REG_INPUTC_CLK),
    .REG_PIPELINE_CLK(REG_PIPELINE_CLK), .REG_PIPELINE_CE(REG_PIPELINE_CE), .REG_PIPELINE_RST(REG_PIPELINE_RST),
    .REG_OUTPUT_CLK(REG_OUTPUT_CLK), .REG_OUTPUT_CE(REG_OUTPUT_CE), .REG_OUTPUT_RST(REG_OUTPUT_RST),
    .RESETMODE(RESETMODE)
  ) multiplier (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(c[17]), .C16(c[16]), .C15(c[15]), .C14(c[14]), .C13(c[13]), .C12(c[12]), .C11(c[11]), .C10(c[10]),
    .C9(c[9]), .C8(c[8]), .C7(c[7]), .C6(c[6]), .C5(c[5]), .C4(c[4]), .C3(c[3]), .C2(c[2]), .C1(c[1]), .C0(c[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK3(clocks[3]), .CLK2(clocks[2]), .CLK1(clocks[1]), .CLK0(clocks[0]),
    .CE3(enables[3]), .CE2(enables[2]), .CE1(enables[1]), .CE0(enables[0]),
    .RST3(resets[3]), .RST2(resets[2]), .RST1(resets[1]), .RST0(resets[0]),
    .SRIA17(1'b0), .SRIA16(1'b0), .SRIA15(1'b0), .SRIA14(1'b0), .SRIA13(1'b0), .SRIA12(1'b0), .SRIA11(1'b0),
    .SRIA10(1'b0), .SRIA9(1'b0), .SRIA8(1'b0), .SRIA7(1'b0), .SRIA6(1'b0), .SRIA5(1'b0), .SRIA4(1'b0),
    .SRIA3(1'b0), .SRIA2(1'b0), .SRIA1(1'b0), .SRIA0(1'b0),
    .SRIB17(1'b0), .SRIB16(1'b0), .SRIB15(1'b0), .SRIB14(1'b0), .SRIB13(1'b0), .SRIB12(1'b0), .SRIB11(1'b0),
    .SRIB10(1'b0), .SRIB9(1'b0), .SRIB8(1'b0), .SRIB7(1'b0), .SRIB6(1'b0), .SRIB5(1'b0), .SRIB4(1'b0),
    .SRIB3(1'b0), .SRIB2(1'b0), .SRIB1(1'b0), .SRIB0(1'b0),
    .SROA17(), .SROA16(), .SROA15(), .SROA14(), .SROA13(), .SROA12(), .SROA11(), .SROA10(), .SROA9(), .SROA8(),
    .SROA7(), .SROA6(), .SROA5(), .SROA4(), .SROA3(), .SROA2(), .SROA1(), .SROA0(),
    .SROB17(), .SROB16(), .SROB15(), .SROB14(), .SROB13(), .SROB12(), .SROB11(), .SROB10(), .SROB9(), .SROB8(),
    .SROB7(), .SROB6(), .SROB5(), .SROB4(), .SROB3(), .SROB2(), .SROB1(), .SROB0(),
    .ROA17(a_out[17]), .ROA16(a_out[16]), .ROA15(a_out[15]), .ROA14(a_out[14]), .ROA13(a_out[13]),
    .ROA12(a_out[12]), .ROA11(a_out[11]), .ROA10(a_out[10]), .ROA9(a_out[9]), .ROA8(a_out[8]), .ROA7(a_out[7]),
    .ROA6(a_out[6]), .ROA5(a_out[5]), .ROA4(a_out[4]), .ROA3(a_out[3]), .ROA2(a_out[2]), .ROA1(a_out[1]),
    .ROA0(a_out[0]),
    .ROB17(b_out[17]), .ROB16(b_out[16]), .ROB15(b_out[15]), .ROB14(b_out[14]), .ROB13(b_out[13]),
    .ROB12(b_out[12]), .ROB11(b_out[11]), .ROB10(b_out[10]), .ROB9(b_out[9]), .ROB8(b_out[8]), .ROB7(b_out[7]),
    .ROB6(b_out[6]), .ROB5(b_out[5]), .ROB4(b_out[4]), .ROB3(b_out[3]), .ROB2(b_out[2]), .ROB1(b_out[1]),
    .ROB0(b_out[0]),
    .ROC17(c_out[17]), .ROC16(c_out[16]), .ROC15(c_out[15]), .ROC14(c_out[14]), .ROC13(c_out[13]),
    .ROC12(c_out[12]), .ROC11(c_out[11]), .ROC10(c_out[10]), .ROC9(c_out[9]), .ROC8(c_out[8]), .ROC7(c_out[7]),
    .ROC6(c_out[6]), .ROC5(c_out[5]), .ROC4(c_out[4]), .ROC3(c_out[3]), .ROC2(c_out[2]), .ROC1(c_out[1]),
    .ROC0(c_out[0]),
    .P35(p[35]), .P34(p[34]), .P33(p[33]), .P32(p[32]), .P31(p[31]), .P30(p[30]), .P29(p[29]), .P28(p[28]),
    .P27(p[27]), .P26(p[26]), .P25(p[25]), .P24(p[24]), .P23(p[23]), .P22(p[22]), .P21(p[21]), .P20(p[20]),
    .P19(p[19]), .P18(p[18]), .P17(p[17]), .P16(p[16]), .P15(p[15]), .P14(p[14]), .P13(p[13]), .P12(p[12]),
    .P11(p[11]), .P10(p[10]), .P9(p[9]), .P8(p[8]), .P7(p[7]), .P6(p[6]), .P5(p[5]), .P4(p[4]), .P3(p[3]),
    .P2(p[2]), .P1(p[1]), .P0(p[0]), .SIGNEDP(signed_p)
  );
endmodule

module tb_mult18x18d;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real PERIOD = 10000.0;

  bit [3:0] clocks;
  bit [3:0] enables = 4'b1111;
  bit [3:0] resets;
  bit [17:0] a, b, c;
  bit signed_a, signed_b;
  int errors;

  // CLK0 and CLK1 in phase, CLK2 at half the rate and rising with them
  initial forever #(PERIOD / 2.0) clocks[1:0] = ~clocks[1:0];
  initial begin
    #(PERIOD / 2.0);
    forever begin
      clocks[2] = !clocks[2];
      #(PERIOD);
    end
  end

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("[tb_mult18x18d] FAIL %s", what);
      errors = errors + 1;
    end
  endtask

  // Reference product, each operand extended by its own sign control
  function automatic bit [35:0] expected_product(input bit [17:0] x, input bit [17:0] y, input bit x_signed,
                                                 input bit y_signed);
    longint wide_x = x_signed ? longint'($signed(x)) : longint'(x);
    longint wide_y = y_signed ? longint'($signed(y)) : longint'(y);
`ifdef BREAK
    wide_y = longint'(y);
`endif
    return 36'(wide_x * wide_y);
  endfunction

  // Unregistered, as synth_ecp5 maps inferred products
  wire [35:0] plain_p;
  wire plain_signed;
  mult_under_test plain (
    .a(a), .b(b), .c(c), .signed_a(signed_a), .signed_b(signed_b), .clocks(clocks), .enables(enables),
    .resets(resets), .p(plain_p), .signed_p(plain_signed), .a_out(), .b_out(), .c_out()
  );

  // Input and output registers on CLK0, as the correlators instantiate it
  wire [35:0] registered_p;
  mult_under_test #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0")) registered (
    .a(a), .b(b), .c(c), .signed_a(signed_a), .signed_b(signed_b), .clocks(clocks), .enables(enables),
    .resets(resets), .p(registered_p), .signed_p(), .a_out(), .b_out(), .c_out()
  );

  // Every register, the pipeline on CLK1 with CE1 and RST1, asynchronous reset
  wire [35:0] piped_p;
  wire piped_signed;
  wire [17:0] piped_c;
  mult_under_test #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_INPUTC_CLK("CLK0"),
    .REG_PIPELINE_CLK("CLK1"), .REG_PIPELINE_CE("CE1"), .REG_PIPELINE_RST("RST1"),
    .REG_OUTPUT_CLK("CLK0"), .RESETMODE("ASYNC")
  ) piped (
    .a(a), .b(b), .c(c), .signed_a(signed_a), .signed_b(signed_b), .clocks(clocks), .enables(enables),
    .resets(resets), .p(piped_p), .signed_p(piped_signed), .a_out(), .b_out(), .c_out(piped_c)
  );

  // Input registers on the slow CLK2 with CE2, synchronous RST2
  wire [35:0] slow_p;
  wire [17:0] slow_a;
  mult_under_test #(
    .REG_INPUTA_CLK("CLK2"), .REG_INPUTA_CE("CE2"), .REG_INPUTA_RST("RST2"),
    .REG_INPUTB_CLK("CLK2"), .REG_INPUTB_CE("CE2"), .REG_INPUTB_RST("RST2")
  ) slow (
    .a(a), .b(b), .c(c), .signed_a(signed_a), .signed_b(signed_b), .clocks(clocks), .enables(enables),
    .resets(resets), .p(slow_p), .signed_p(), .a_out(slow_a), .b_out(), .c_out()
  );

  // Operand history, newest first
  bit [17:0] a_history [4];
  bit [17:0] b_history [4];
  bit [17:0] c_history [4];
  bit signed_a_history [4];
  bit signed_b_history [4];
  int compared;

  // Drive on the falling edge, so every register samples settled inputs
  task automatic drive(input bit [17:0] x, input bit [17:0] y, input bit x_signed, input bit y_signed);
    @(negedge clocks[0]);
    a = x;
    b = y;
    c = 18'($urandom);
    signed_a = x_signed;
    signed_b = y_signed;
    #1;
    for (int i = 3; i > 0; i--) begin
      a_history[i] = a_history[i - 1];
      b_history[i] = b_history[i - 1];
      c_history[i] = c_history[i - 1];
      signed_a_history[i] = signed_a_history[i - 1];
      signed_b_history[i] = signed_b_history[i - 1];
    end
    a_history[0] = a;
    b_history[0] = b;
    c_history[0] = c;
    signed_a_history[0] = signed_a;
    signed_b_history[0] = signed_b;
  endtask

  // Compare every stage against the operands of its latency
  task automatic compare_all(input string what);
    bit [35:0] now, two_back, three_back;
    now = expected_product(a_history[0], b_history[0], signed_a_history[0], signed_b_history[0]);
    two_back = expected_product(a_history[2], b_history[2], signed_a_history[2], signed_b_history[2]);
    three_back = expected_product(a_history[3], b_history[3], signed_a_history[3], signed_b_history[3]);
    check(plain_p == now, $sformatf("%s: unregistered %h * %h (signed %b%b) gives %h, expected %h", what,
                                    a_history[0], b_history[0], signed_a_history[0], signed_b_history[0],
                                    plain_p, now));
    check(plain_signed == (signed_a_history[0] | signed_b_history[0]), $sformatf("%s: SIGNEDP", what));
    check(registered_p == two_back, $sformatf("%s: registered gives %h, expected %h two clocks late", what,
                                              registered_p, two_back));
    check(piped_p == three_back, $sformatf("%s: pipelined gives %h, expected %h three clocks late", what,
                                           piped_p, three_back));
    check(piped_signed == (signed_a_history[3] | signed_b_history[3]), $sformatf("%s: pipelined SIGNEDP", what));
    check(piped_c == c_history[1], $sformatf("%s: ROC gives %h, expected %h one clock late", what, piped_c,
                                             c_history[1]));
    compared = compared + 1;
  endtask

  bit [17:0] corners [6] = '{18'h00000, 18'h00001, 18'h1FFFF, 18'h20000, 18'h3FFFF, 18'h2AAAA};

  initial begin
    // Corner operands in all four sign combinations
    foreach (corners[i])
      foreach (corners[j])
        for (int signs = 0; signs < 4; signs++) begin
          drive(corners[i], corners[j], signs[1], signs[0]);
          compare_all("corner");
        end

    // Random operands, signed as the correlators use them
    repeat (2000) begin
      drive(18'($urandom), 18'($urandom), 1'($urandom_range(1)), 1'($urandom_range(1)));
      compare_all("random");
    end
    $display("[tb_mult18x18d] %0d products compared on four configurations", compared);

    // Clock enable low holds the pipeline register
    drive(18'd3, 18'd5, 1'b0, 1'b0);
    drive(18'd7, 18'd11, 1'b0, 1'b0);
    drive(18'd13, 18'd17, 1'b0, 1'b0);
    drive(18'd19, 18'd23, 1'b0, 1'b0);
    enables[1] = 1'b0;
    drive(18'd29, 18'd31, 1'b0, 1'b0);
    drive(18'd37, 18'd41, 1'b0, 1'b0);
    check(piped_p == 36'd77, $sformatf("CE1 low: pipelined gives %0d, expected 7 * 11 held", piped_p));
    enables[1] = 1'b1;
    drive(18'd43, 18'd47, 1'b0, 1'b0);
    drive(18'd53, 18'd59, 1'b0, 1'b0);
    check(piped_p == 36'd899, $sformatf("CE1 back: pipelined gives %0d, expected 29 * 31", piped_p));

    // Asynchronous RST1 clears the pipeline register between edges
    @(posedge clocks[0]);
    #1000;
    resets[1] = 1'b1;
    #1;
    check(piped_p != 36'd0, "RST1 reached the output register between edges");
    @(posedge clocks[0]);
    #1;
    check(piped_p == 36'd0, "RST1 did not clear the pipeline register");
    resets[1] = 1'b0;

    // Slow input registers on CLK2, held by CE2 and cleared by synchronous RST2
    @(posedge clocks[2]);
    drive(18'd100, 18'd3, 1'b0, 1'b0);
    @(posedge clocks[2]);
    #1;
    check(slow_p == 36'd300 && slow_a == 18'd100, $sformatf("CLK2 registers give %0d", slow_p));
    enables[2] = 1'b0;
    drive(18'd200, 18'd3, 1'b0, 1'b0);
    @(posedge clocks[2]);
    #1;
    check(slow_p == 36'd300, "CE2 low did not hold the CLK2 registers");
    enables[2] = 1'b1;
    resets[2] = 1'b1;
    #1;
    check(slow_p == 36'd300, "synchronous RST2 acted before the clock edge");
    @(posedge clocks[2]);
    #1;
    check(slow_p == 36'd0 && slow_a == 18'd0, "RST2 did not clear the CLK2 registers");
    resets[2] = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_mult18x18d");
      $finish;
    end else begin
      $fatal(1, "FAIL tb_mult18x18d: %0d errors", errors);
    end
  end
endmodule
