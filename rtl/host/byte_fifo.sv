// Sixteen-byte FIFO in LUT RAM

module byte_fifo (
  input  logic clock,
  input  logic reset,

  // A write while full or a read while empty is ignored
  input  logic write,
  input  logic [7:0] write_data,
  input  logic read,
  output logic [7:0] read_data,
  output logic full,
  output logic empty
);

  logic [7:0] storage [16];
  logic [4:0] write_pointer, read_pointer;

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer ^ read_pointer) == 5'b10000;
  assign read_data = storage[read_pointer[3:0]];

  always_ff @(posedge clock) begin
    if (write && !full) storage[write_pointer[3:0]] <= write_data;
  end

  always_ff @(posedge clock) begin
    if (write && !full) write_pointer <= write_pointer + 1'b1;
    if (read && !empty) read_pointer <= read_pointer + 1'b1;

    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end
  end

endmodule
