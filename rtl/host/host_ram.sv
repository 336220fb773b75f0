// Host buffer RAM

module host_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0] read_data
);

  // No buffer of the host reads a word in the clock that writes it, so the
  // collision logic that Yosys would add in front of the block RAM output
  // is left out
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clock) begin
    if (write_enable) memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
