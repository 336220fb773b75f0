// Head setup UART

module setup_uart (
  input  logic clock,
  input  logic reset,
  input  logic sample_tick,
  input  logic bit_tick,

  // Register side
  input  logic transmit_write,
  input  logic [7:0] transmit_data,
  input  logic receive_read,
  input  logic clear_flags,
  output logic [7:0] receive_data,
  output logic transmit_full,
  output logic receive_empty,
  output logic transmit_idle,
  output logic framing_error,
  output logic overrun,
  output logic overflow,

  // Line
  output logic serial_out,
  input  logic serial_in
);

  // Transmit FIFO
  logic [7:0] transmit_head;
  logic transmit_take, transmit_empty;
  logic [3:0] transmit_bits;

  byte_fifo transmit_fifo (
    .clock(clock),
    .reset(reset),
    .write(transmit_write),
    .write_data(transmit_data),
    .read(transmit_take),
    .read_data(transmit_head),
    .full(transmit_full),
    .empty(transmit_empty)
  );

  // Shift a frame out on the shared bit tick. A frame that follows another
  // gets a second stop bit, which keeps the bit count in one counter.
  logic [8:0] transmit_shift;

  assign transmit_take = bit_tick && transmit_bits == 4'd0 && !transmit_empty;
  assign transmit_idle = transmit_bits == 4'd0 && transmit_empty;

  always_ff @(posedge clock) begin
    if (reset) begin
      transmit_shift <= '1;
      transmit_bits <= '0;
      serial_out <= 1'b1;
    end else if (transmit_take) begin
      transmit_shift <= {1'b1, transmit_head};
      transmit_bits <= 4'd10;
      serial_out <= 1'b0;
    end else if (bit_tick && transmit_bits != 4'd0) begin
      serial_out <= transmit_shift[0];
      transmit_shift <= {1'b1, transmit_shift[8:1]};
      transmit_bits <= transmit_bits - 1'b1;
    end
  end

  // Synchronise the line
  logic line;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) line_sync (
    .clock(clock), .reset(reset), .in(serial_in), .out(line));

  // Sample each bit in its middle, eight ticks after the start edge is seen.
  // A start bit that is high again at its middle is taken as a glitch.
  logic [7:0] receive_shift;
  logic [3:0] receive_phase, receive_bits;
  logic receive_busy, receive_done, receive_stop, receive_full;

  always_ff @(posedge clock) begin
    receive_done <= 1'b0;
    if (sample_tick) begin
      if (!receive_busy) begin
        receive_busy <= !line;
        receive_phase <= '0;
        receive_bits <= '0;
      end else begin
        receive_phase <= receive_phase + 1'b1;
        if (receive_phase == 4'd7) begin
          receive_bits <= receive_bits + 1'b1;
          if (receive_bits == 4'd0 && line) receive_busy <= 1'b0;
          if (receive_bits != 4'd0 && receive_bits != 4'd9) receive_shift <= {line, receive_shift[7:1]};
          if (receive_bits == 4'd9) begin
            receive_busy <= 1'b0;
            receive_done <= 1'b1;
            receive_stop <= line;
          end
        end
      end
    end

    if (reset) begin
      receive_busy <= 1'b0;
      receive_phase <= '0;
      receive_bits <= '0;
      receive_done <= 1'b0;
      receive_stop <= 1'b1;
    end
  end

  // Keep a frame whose stop bit is high
  logic receive_store;

  assign receive_store = receive_done && receive_stop && !receive_full;

  byte_fifo receive_fifo (
    .clock(clock),
    .reset(reset),
    .write(receive_store),
    .write_data(receive_shift),
    .read(receive_read),
    .read_data(receive_data),
    .full(receive_full),
    .empty(receive_empty)
  );

  // Sticky flags, cleared by the status read that returns them
  always_ff @(posedge clock) begin
    framing_error <= (framing_error && !clear_flags) || (receive_done && !receive_stop);
    overrun <= (overrun && !clear_flags) || (receive_done && receive_stop && receive_full);
    overflow <= (overflow && !clear_flags) || (transmit_write && transmit_full);

    if (reset) begin
      framing_error <= 1'b0;
      overrun <= 1'b0;
      overflow <= 1'b0;
    end
  end

endmodule
