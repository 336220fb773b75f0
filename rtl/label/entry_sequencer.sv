// Run FIFO entry sequencer

module entry_sequencer (
  input  logic clock,
  input  logic reset,

  // Run FIFO read side
  input  logic [77:0] fifo_data,
  input  logic fifo_valid,
  output logic fifo_read,

  // Entries for the matcher
  output logic [77:0] entry_data,
  output logic entry_valid,
  input  logic entry_read
);

  // Entry kinds at the FIFO's head
  logic is_end, is_number, is_flush, is_line_end;
  logic [31:0] head_line;

  assign is_end = fifo_data[77];
  assign is_number = is_end && fifo_data[76];
  assign is_flush = is_end && !fifo_data[76] && fifo_data[13];
  assign is_line_end = is_end && !fifo_data[76] && !fifo_data[13];
  assign head_line = fifo_data[75:44];

  // Line number of the labeler, known after a line end, a line-number entry
  // or a flush line
  logic numbered, mark_next, expanding;
  logic [31:0] next_line, flush_next;

  // Step a flush entry through the lines from the labeler's own line to
  // the flush line R + 1
  logic [31:0] flush_line, flush_current;
  logic flush_last;

  assign flush_line = head_line + 1'b1;
  assign flush_current = expanding ? flush_next
                       : numbered ? next_line
                       : flush_line - 32'(fifo_data[12:0]);
  assign flush_last = flush_current == flush_line;

  always_comb begin
    entry_data = fifo_data;
    if (is_flush) begin
      entry_data = {2'b10, flush_current, 2'b00, fifo_data[41:14], 1'b1, flush_last, mark_next, 11'd0};
    end else if (is_line_end) begin
      entry_data[11] = mark_next;
    end
  end

  assign entry_valid = fifo_valid && !is_number;
  assign fifo_read = fifo_valid && (is_number || (entry_read && (!is_flush || flush_last)));

  always_ff @(posedge clock) begin
    if (fifo_valid && is_number) begin
      numbered <= 1'b1;
      next_line <= head_line;
      mark_next <= 1'b1;
    end else if (entry_read && is_flush) begin
      mark_next <= 1'b0;
      expanding <= !flush_last;
      flush_next <= flush_current + 1'b1;
      if (flush_last) begin
        numbered <= 1'b1;
        next_line <= '0;
      end
    end else if (entry_read && is_line_end) begin
      numbered <= 1'b1;
      next_line <= head_line + 1'b1;
      mark_next <= 1'b0;
    end

    if (reset) begin
      numbered <= 1'b0;
      mark_next <= 1'b0;
      expanding <= 1'b0;
    end
  end

endmodule
