// SDRAM model read timing test

module tb_sdram_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 12.0;
  localparam real T_AC = 5.4;
  localparam real T_OH = 2.7;

  localparam logic [3:0] COMMAND_NOP = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE = 4'b0011;
  localparam logic [3:0] COMMAND_READ = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH = 4'b0001;
  localparam logic [3:0] COMMAND_MODE = 4'b0000;

  logic clock = 1'b0;
  logic cke = 1'b0;
  logic [3:0] command = COMMAND_NOP;
  logic [1:0] bank = '0;
  logic [11:0] address = '0;
  logic [3:0] dqm = '0;
  logic drive = 1'b0;
  logic [31:0] write_word = '0;
  wire [31:0] dq;

  assign dq = drive ? write_word : 'z;

  initial forever #(PERIOD / 2) clock = ~clock;

  sdram_model #(.POWER_UP(100.0), .T_AC(T_AC), .T_OH(T_OH), .NAME("device")) device (
    .clock, .cke, .cs_n(command[3]), .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
    .bank, .address, .dqm, .dq);

  // With +break=late every case expects the word a clock later, so each must fail
  int shift = 0;
  int passed = 0, failed = 0;

  initial if ($test$plusargs("break=late")) shift = 1;

  function automatic void verdict(input string name, input string problem);
    if (problem == "") begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, problem);
    end
  endfunction

  // Put a command on the bus for one rising edge and give that edge's time
  task automatic issue(input logic [3:0] kind, input logic [1:0] bank_index, input logic [11:0] value,
                       output realtime edge_time);
    @(negedge clock);
    command = kind;
    bank = bank_index;
    address = value;
    @(posedge clock);
    edge_time = $realtime;
    #1;
    command = COMMAND_NOP;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks) @(posedge clock);
    #1;
  endtask

  // Load the mode register for burst length 1 and open row 5 of bank 0
  task automatic open_row(input int cas_latency);
    realtime edge_time;
    issue(COMMAND_PRECHARGE, 2'd0, 12'h400, edge_time);
    idle(2);
    issue(COMMAND_MODE, 2'd0, 12'(cas_latency << 4), edge_time);
    idle(2);
    issue(COMMAND_ACTIVE, 2'd0, 12'd5, edge_time);
    idle(2);
  endtask

  // Sample the pins at a time after an edge
  task automatic sample_at(input realtime when, output logic [31:0] value);
    #(when - $realtime);
    value = dq;
  endtask

  // Check the window of a READ: not valid before tAC after edge n + CL - 1,
  // valid from there until tOH after edge n + CL, and gone after it
  task automatic check_read(input string name, input int cas_latency, input int column, input logic [31:0] word);
    realtime edge_time, first, last;
    logic [31:0] early, opening, closing, late;
    string problem = "";
    device.poke(0, 5, column, word);
    issue(COMMAND_READ, 2'd0, 12'(column), edge_time);
    first = edge_time + (cas_latency - 1 + shift) * PERIOD + T_AC;
    last = edge_time + (cas_latency + shift) * PERIOD + T_OH;
    sample_at(first - 0.3, early);
    sample_at(first + 0.1, opening);
    sample_at(last - 0.1, closing);
    sample_at(last + 0.3, late);
    if (early === word) problem = $sformatf("word on the pins %0.1f ns before tAC", 0.3);
    else if (opening !== word) problem = $sformatf("0x%08h just after tAC, expected 0x%08h", opening, word);
    else if (closing !== word) problem = $sformatf("0x%08h just before tOH, expected 0x%08h", closing, word);
    else if (late === word) problem = "word still on the pins after tOH";
    verdict(name, problem);
    idle(4);
  endtask

  // DQM at edge n + CL - 2 masks its lane of the word available at edge n + CL,
  // and DQM at the edges either side does not
  task automatic check_dqm();
    realtime edge_time, middle;
    logic [31:0] value;
    logic [31:0] word = 32'hC3A5_5A3C;
    string problem = "";
    device.poke(0, 5, 9, word);
    dqm = 4'b0100;
    issue(COMMAND_READ, 2'd0, 12'd9, edge_time);
    dqm = 4'b0010;
    @(posedge clock);
    #1;
    dqm = 4'b0100;
    @(posedge clock);
    #1;
    dqm = 4'b0000;
    middle = edge_time + (2 + shift) * PERIOD + (T_AC + PERIOD + T_OH) / 2;
    sample_at(middle, value);
    if (value[15:8] === word[15:8]) problem = "lane 1 driven although DQM was high two clocks ahead";
    else if ({value[31:16], value[7:0]} !== {word[31:16], word[7:0]})
      problem = $sformatf("0x%08h on the unmasked lanes, expected 0x%08h", value, word);
    verdict("dqm_read_latency", problem);
    idle(4);
  endtask

  // A WRITE at edge n + gap after a READ at edge n, with DQM high from edge
  // n + mask_from on (none for 0)
  task automatic check_write(input string name, input int gap, input int mask_from, input bit error_expected);
    realtime edge_time, write_edge;
    int errors_before;
    errors_before = device.errors;
    issue(COMMAND_READ, 2'd0, 12'd11, edge_time);
    if (mask_from > 0) begin
      #(edge_time + (mask_from - 1) * PERIOD + 1.0 - $realtime);
      dqm = 4'b1111;
    end
    #(edge_time + (gap - 1) * PERIOD + 1.0 - $realtime);
    write_word = 32'h1234_5678;
    drive = 1'b1;
    issue(COMMAND_WRITE, 2'd0, 12'd12, write_edge);
    drive = 1'b0;
    dqm = 4'b0000;
    idle(4);
    if ((device.errors != errors_before) != error_expected)
      verdict(name, $sformatf("%0d model errors for a WRITE %0d clocks after the READ, expected %0s",
                              device.errors - errors_before, gap, error_expected ? "one or more" : "none"));
    else verdict(name, "");
  endtask

  initial begin
    realtime edge_time;

    // Power up and initialise
    idle(2);
    cke = 1'b1;
    idle(12);
    issue(COMMAND_PRECHARGE, 2'd0, 12'h400, edge_time);
    idle(2);
    for (int index = 0; index < 2; index++) begin
      issue(COMMAND_REFRESH, 2'd0, 12'd0, edge_time);
      idle(6);
    end

    // Read at CAS latency 3, then 2
    open_row(3);
    check_read("read_cl3", 3, 7, 32'h1E2D_3C4B);
    check_dqm();
    check_write("write_after_read", 3 + shift, 0, 1'b1);
    check_write("write_after_read_ends", 4, 0, shift == 1);
    check_write("write_after_masked_read", 3, 1 + shift, 1'b0);
    idle(4);
    open_row(2);
    check_read("read_cl2", 2, 8, 32'h6A59_4837);

    $display("[tb] %0d passed, %0d failed, %0d model errors", passed, failed, device.errors);
    $display("[tb] finished");
    $finish;
  end

endmodule
