// Board I2C master

module i2c_master (
  input  logic clock,
  input  logic reset,

  // Byte-level commands
  input  logic command_valid,
  input  logic [2:0] command,
  input  logic [7:0] command_data,
  input  logic [9:0] quarter_period,
  output logic busy,
  output logic owned,
  output logic [7:0] received,
  output logic ack_missing,

  // Open-drain lines
  output logic scl_low,
  output logic sda_low,
  input  logic scl,
  input  logic sda
);

  localparam logic [2:0] COMMAND_RELEASE = 3'd0;
  localparam logic [2:0] COMMAND_START = 3'd1;
  localparam logic [2:0] COMMAND_STOP = 3'd2;
  localparam logic [2:0] COMMAND_WRITE = 3'd3;
  localparam logic [2:0] COMMAND_READ_ACK = 3'd4;
  localparam logic [2:0] COMMAND_READ_NACK = 3'd5;

  // Synchronise the lines
  logic scl_seen, sda_seen;

  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) line_sync (
    .clock(clock), .reset(reset), .in({scl, sda}), .out({scl_seen, sda_seen}));

  // Step table, one quarter of an SCL period a step. A byte takes nine bits
  // of four steps (SCL low, set SDA, release SCL, SCL high) and a closing
  // step that leaves SCL low, so SDA never moves in the step that lowers SCL.
  logic [2:0] active;
  logic [5:0] step;
  logic [7:0] shift;
  logic step_scl_low, step_hold_sda, step_sda_low, step_wait_high, step_last;
  logic [1:0] quarter;
  logic ninth_bit, read_command;

  assign quarter = step[1:0];
  assign ninth_bit = step[5:2] == 4'd8;
  assign read_command = active == COMMAND_READ_ACK || active == COMMAND_READ_NACK;

  always_comb begin
    step_scl_low = 1'b0;
    step_hold_sda = 1'b0;
    step_sda_low = 1'b0;
    step_wait_high = 1'b0;
    step_last = 1'b0;
    case (active)
      COMMAND_START: begin
        step_scl_low = step == 6'd0 || step == 6'd5;
        step_sda_low = step >= 6'd3;
        step_wait_high = step == 6'd1;
        step_last = step == 6'd5;
      end

      COMMAND_STOP: begin
        step_scl_low = step == 6'd0;
        step_sda_low = step <= 6'd2;
        step_wait_high = step == 6'd1;
        step_last = step == 6'd4;
      end

      default:
        if (step == 6'd36) begin
          step_scl_low = 1'b1;
          step_hold_sda = 1'b1;
          step_last = 1'b1;
        end else begin
          step_scl_low = quarter[1] == 1'b0;
          step_hold_sda = quarter != 2'd1;
          step_wait_high = quarter == 2'd2;
          if (ninth_bit) step_sda_low = active == COMMAND_READ_ACK;
          else step_sda_low = !read_command && !shift[7];
        end
    endcase
  end

  // Run the steps. A quarter counts only once SCL is seen high in a step
  // that releases it, which lets a slave stretch the clock.
  logic [9:0] timer;
  logic step_end;

  assign step_end = timer == 10'd0 && !(step_wait_high && !scl_seen);

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      owned <= 1'b0;
      active <= COMMAND_RELEASE;
      step <= '0;
      timer <= '0;
      shift <= '0;
      received <= '0;
      ack_missing <= 1'b0;
      scl_low <= 1'b0;
      sda_low <= 1'b0;
    end else if (command_valid && command == COMMAND_RELEASE) begin
      busy <= 1'b0;
      owned <= 1'b0;
      scl_low <= 1'b0;
      sda_low <= 1'b0;
    end else if (!busy) begin
      if (command_valid && command <= COMMAND_READ_NACK) begin
        busy <= 1'b1;
        active <= command;
        step <= command == COMMAND_START && !owned ? 6'd1 : 6'd0;
        timer <= quarter_period;
        shift <= command_data;
      end
    end else begin
      scl_low <= step_scl_low;
      if (!step_hold_sda) sda_low <= step_sda_low;

      if (step_wait_high && !scl_seen) timer <= quarter_period;
      else if (timer != 10'd0) timer <= timer - 1'b1;

      if (step_end) begin
        timer <= quarter_period;
        step <= step + 1'b1;
        if (quarter == 2'd2 && active >= COMMAND_WRITE) begin
          if (!ninth_bit) shift <= {shift[6:0], sda_seen};
          else if (active == COMMAND_WRITE) ack_missing <= sda_seen;
        end
        if (step_last) begin
          busy <= 1'b0;
          owned <= active != COMMAND_STOP;
          if (read_command) received <= shift;
        end
      end
    end
  end

endmodule
