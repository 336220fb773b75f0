// Synchronous FIFO

module label_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 512,
  parameter bit DISTRIBUTED = 1'b0,
  parameter bit BOUNDED = 1'b0,
  parameter int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic clock,
  input  logic reset,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic full,
  output logic room,
  input  logic read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic read_valid
);

  logic [ADDRESS_BITS:0] write_pointer, read_pointer;

  // A caller that can never overfill the queue sets BOUNDED, and writes are then not gated
  logic write_take;

  assign full = write_pointer[ADDRESS_BITS] != read_pointer[ADDRESS_BITS]
                && write_pointer[ADDRESS_BITS-1:0] == read_pointer[ADDRESS_BITS-1:0];
  assign write_take = BOUNDED ? write_enable : write_enable && !full;

  // Room for four more words, so a caller may look at it a clock late and push a clock late
  always_ff @(posedge clock) begin
    if (reset) room <= 1'b0;
    else room <= (write_pointer - read_pointer) < (ADDRESS_BITS + 1)'(DEPTH - 4);
  end

  always_ff @(posedge clock) begin
    if (reset) write_pointer <= '0;
    else if (write_take) write_pointer <= write_pointer + 1'b1;
  end

  // Short queues sit in LUT RAM and show their head word straight from it. Long ones read
  // block RAM ahead into a registered head word, one pop per clock.
  if (DISTRIBUTED) begin : lut_storage
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clock) begin
      if (write_take) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
    end

    assign read_data = memory[read_pointer[ADDRESS_BITS-1:0]];
    assign read_valid = write_pointer != read_pointer;

    always_ff @(posedge clock) begin
      if (reset) read_pointer <= '0;
      else if (read_valid && read_enable) read_pointer <= read_pointer + 1'b1;
    end
  end else begin : block_storage
    logic head_valid, fetch;
    logic [ADDRESS_BITS:0] read_next;

    assign read_next = read_pointer + {{ADDRESS_BITS{1'b0}}, head_valid && read_enable};
    assign fetch = (write_pointer != read_next) && (!head_valid || read_enable);
    assign read_valid = head_valid;

    label_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .clock,
      .write_enable(write_take),
      .write_address(write_pointer[ADDRESS_BITS-1:0]),
      .write_data(write_data),
      .read_enable(fetch),
      .read_address(read_next[ADDRESS_BITS-1:0]),
      .read_data(read_data)
    );

    always_ff @(posedge clock) begin
      read_pointer <= read_next;
      if (fetch) head_valid <= 1'b1;
      else if (read_enable) head_valid <= 1'b0;

      if (reset) begin
        read_pointer <= '0;
        head_valid <= 1'b0;
      end
    end
  end

endmodule
