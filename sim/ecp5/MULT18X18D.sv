// ECP5 18 x 18 multiplier

module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);
  timeunit 1ps;
  timeprecision 1fs;
  /* verilator lint_off UNUSEDPARAM */
  /* verilator lint_off WIDTHEXPAND */

  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  // Bus views
  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [3:0] clocks = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enables = {CE3, CE2, CE1, CE0};
  wire [3:0] resets = {RST3, RST2, RST1, RST0};

  // Register selections, the last character of "CLKn", "CEn" or "RSTn"
  function automatic int choice(input [31:0] name);
    choice = int'(name[7:0]) - 48;
  endfunction

  localparam bit ASYNC_RESET = RESETMODE == "ASYNC";
  localparam bit A_HELD = REG_INPUTA_CLK != "NONE";
  localparam bit B_HELD = REG_INPUTB_CLK != "NONE";
  localparam bit C_HELD = REG_INPUTC_CLK != "NONE";
  localparam bit PIPELINE_HELD = REG_PIPELINE_CLK != "NONE";
  localparam bit OUTPUT_HELD = REG_OUTPUT_CLK != "NONE";
  localparam int A_CLOCK = A_HELD ? choice(REG_INPUTA_CLK) : 0;
  localparam int B_CLOCK = B_HELD ? choice(REG_INPUTB_CLK) : 0;
  localparam int C_CLOCK = C_HELD ? choice(REG_INPUTC_CLK) : 0;
  localparam int PIPELINE_CLOCK = PIPELINE_HELD ? choice(REG_PIPELINE_CLK) : 0;
  localparam int OUTPUT_CLOCK = OUTPUT_HELD ? choice(REG_OUTPUT_CLK) : 0;
  localparam int A_ENABLE = choice(REG_INPUTA_CE);
  localparam int B_ENABLE = choice(REG_INPUTB_CE);
  localparam int C_ENABLE = choice(REG_INPUTC_CE);
  localparam int PIPELINE_ENABLE = choice(REG_PIPELINE_CE);
  localparam int OUTPUT_ENABLE = choice(REG_OUTPUT_CE);
  localparam int A_RESET = choice(REG_INPUTA_RST);
  localparam int B_RESET = choice(REG_INPUTB_RST);
  localparam int C_RESET = choice(REG_INPUTC_RST);
  localparam int PIPELINE_RESET = choice(REG_PIPELINE_RST);
  localparam int OUTPUT_RESET = choice(REG_OUTPUT_RST);

  wire a_clock = clocks[A_CLOCK];
  wire b_clock = clocks[B_CLOCK];
  wire c_clock = clocks[C_CLOCK];
  wire pipeline_clock = clocks[PIPELINE_CLOCK];
  wire output_clock = clocks[OUTPUT_CLOCK];
  wire a_reset = resets[A_RESET];
  wire b_reset = resets[B_RESET];
  wire c_reset = resets[C_RESET];
  wire pipeline_reset = resets[PIPELINE_RESET];
  wire output_reset = resets[OUTPUT_RESET];
  wire a_async_reset = ASYNC_RESET && a_reset;
  wire b_async_reset = ASYNC_RESET && b_reset;
  wire c_async_reset = ASYNC_RESET && c_reset;
  wire pipeline_async_reset = ASYNC_RESET && pipeline_reset;
  wire output_async_reset = ASYNC_RESET && output_reset;

  // Input registers, each operand with its sign control
  logic [18:0] a_register;
  logic [18:0] b_register;
  logic [17:0] c_register;

  always @(posedge a_clock or posedge a_async_reset)
    if (a_reset) a_register <= '0;
    else if (enables[A_ENABLE]) a_register <= {SIGNEDA, a};

  always @(posedge b_clock or posedge b_async_reset)
    if (b_reset) b_register <= '0;
    else if (enables[B_ENABLE]) b_register <= {SIGNEDB, b};

  always @(posedge c_clock or posedge c_async_reset)
    if (c_reset) c_register <= '0;
    else if (enables[C_ENABLE]) c_register <= c;

  wire [18:0] a_operand = A_HELD ? a_register : {SIGNEDA, a};
  wire [18:0] b_operand = B_HELD ? b_register : {SIGNEDB, b};
  wire [17:0] c_operand = C_HELD ? c_register : c;

  // Extend each operand by its own sign control, so mixed signs also work
  wire [35:0] a_extended = {{18{a_operand[18] & a_operand[17]}}, a_operand[17:0]};
  wire [35:0] b_extended = {{18{b_operand[18] & b_operand[17]}}, b_operand[17:0]};
  wire [36:0] product = {a_operand[18] | b_operand[18], a_extended * b_extended};

  // Pipeline and output registers, the product with SIGNEDP
  logic [36:0] pipeline_register;
  logic [36:0] output_register;

  always @(posedge pipeline_clock or posedge pipeline_async_reset)
    if (pipeline_reset) pipeline_register <= '0;
    else if (enables[PIPELINE_ENABLE]) pipeline_register <= product;

  wire [36:0] pipelined = PIPELINE_HELD ? pipeline_register : product;

  always @(posedge output_clock or posedge output_async_reset)
    if (output_reset) output_register <= '0;
    else if (enables[OUTPUT_ENABLE]) output_register <= pipelined;

  wire [36:0] result = OUTPUT_HELD ? output_register : pipelined;

  assign {SIGNEDP, P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2,
          ROA1, ROA0} = a_operand[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2,
          ROB1, ROB0} = b_operand[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2,
          ROC1, ROC0} = c_operand;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5,
          SROA4, SROA3, SROA2, SROA1, SROA0} = a_operand[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5,
          SROB4, SROB3, SROB2, SROB1, SROB0} = b_operand[17:0];

  // Stop on the cascade inputs, which the model does not route
  task automatic check_sources();
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $fatal(1, "%m: MULT18X18D mode not modelled: SOURCEA or SOURCEB high selects the shift inputs");
  endtask

  initial #0 check_sources();
  always @(SOURCEA or SOURCEB) check_sources();

  // Stop on a configuration that the model does not cover
  function automatic bit legal_clock(input [31:0] name);
    legal_clock = name == "NONE" || name == "CLK0" || name == "CLK1" || name == "CLK2" || name == "CLK3";
  endfunction

  function automatic bit legal_enable(input [31:0] name);
    legal_enable = name == "CE0" || name == "CE1" || name == "CE2" || name == "CE3";
  endfunction

  function automatic bit legal_reset(input [31:0] name);
    legal_reset = name == "RST0" || name == "RST1" || name == "RST2" || name == "RST3";
  endfunction

  initial begin
    if (!legal_clock(REG_INPUTA_CLK) || !legal_clock(REG_INPUTB_CLK) || !legal_clock(REG_INPUTC_CLK)
        || !legal_clock(REG_PIPELINE_CLK) || !legal_clock(REG_OUTPUT_CLK))
      $fatal(1, "%m: MULT18X18D mode not modelled: register clock selection");
    if (!legal_enable(REG_INPUTA_CE) || !legal_enable(REG_INPUTB_CE) || !legal_enable(REG_INPUTC_CE)
        || !legal_enable(REG_PIPELINE_CE) || !legal_enable(REG_OUTPUT_CE))
      $fatal(1, "%m: MULT18X18D mode not modelled: register clock enable selection");
    if (!legal_reset(REG_INPUTA_RST) || !legal_reset(REG_INPUTB_RST) || !legal_reset(REG_INPUTC_RST)
        || !legal_reset(REG_PIPELINE_RST) || !legal_reset(REG_OUTPUT_RST))
      $fatal(1, "%m: MULT18X18D mode not modelled: register reset selection");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: MULT18X18D mode not modelled: RESETMODE %s", RESETMODE);
    if (MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE" || HIGHSPEED_CLK != "NONE" || SOURCEB_MODE != "B_SHIFT")
      $fatal(1, "%m: MULT18X18D mode not modelled: MULT_BYPASS, CAS_MATCH_REG, HIGHSPEED_CLK or SOURCEB_MODE");

    a_register = '0;
    b_register = '0;
    c_register = '0;
    pipeline_register = '0;
    output_register = '0;
  end
endmodule
