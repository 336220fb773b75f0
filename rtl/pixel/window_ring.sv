// Ring of window sums

module window_ring #(
  parameter int ENTRIES = 33,
  parameter int WIDTH = 48,
  parameter int ADDEND_BITS = 33
) (
  input  logic clock,
  input  logic reset,

  input  logic signed [ADDEND_BITS-1:0] addend,
  input  logic replace,

  output logic signed [WIDTH-1:0] head_entry,
  output logic [5:0] head_index,
  output logic [5:0] head_ahead
);

  // Count the entry at the head, the next one, and the one due two clocks later
  logic [5:0] head_next;

  always_ff @(posedge clock) begin
    if (reset) begin
      head_index <= '0;
      head_next <= 6'd1;
      head_ahead <= 6'd2;
    end else begin
      head_index <= head_index == 6'(ENTRIES - 1) ? '0 : head_index + 1'b1;
      head_next <= head_next == 6'(ENTRIES - 1) ? '0 : head_next + 1'b1;
      head_ahead <= head_ahead == 6'(ENTRIES - 1) ? '0 : head_ahead + 1'b1;
    end
  end

  // Add to the head entry in place, so the ring turns by its pointer alone
  (* ram_style = "distributed" *) logic signed [WIDTH-1:0] sums [ENTRIES];

  always_ff @(posedge clock) begin
    if (replace) sums[head_index] <= WIDTH'(addend);
    else sums[head_index] <= head_entry + WIDTH'(addend);
  end

  // Read the next entry one clock early to keep the LUT RAM read and its
  // bank select out of the adder path. That entry was written 32 clocks
  // before, so the write at the same edge never meets it.
  always_ff @(posedge clock) head_entry <= sums[head_next];

endmodule
