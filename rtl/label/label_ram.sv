// Label domain block RAM

module label_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock) begin
    if (write_enable) memory[write_address] <= write_data;
  end

  // A read of the address written in the same clock returns an unknown word, as DP16KD does
  // across its ports. Every user of this RAM either never reads and writes one address in the
  // same clock or replaces the word with the write it saw, so no bypass is built.
  always_ff @(posedge clock) begin
    if (read_enable)
      read_data <= (write_enable && write_address == read_address) ? 'x : memory[read_address];
  end

endmodule
