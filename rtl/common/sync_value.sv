// Multi-bit value crossing by toggle handshake

module sync_value #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic source_clock,
  input  logic source_reset,
  input  logic [WIDTH-1:0] value,
  input  logic destination_clock,
  output logic [WIDTH-1:0] copy
);

  // The handshake registers start from their initial values and are never
  // reset. A reset on either side then cannot change the held value or a
  // toggle while the other side may be sampling them.
  /* verilator lint_off PROCASSINIT */
  logic [WIDTH-1:0] held = RESET_VALUE;
  logic request = 1'b0;
  logic loaded = 1'b0;
  logic acknowledge = 1'b0;
  logic request_seen, acknowledge_seen;
  logic [WIDTH-1:0] held_seen;
  logic [WIDTH-1:0] taken = RESET_VALUE;
  /* verilator lint_on PROCASSINIT */

  // Cross the toggles and the held value
  sync_bits #(.WIDTH(1)) request_sync (
    .clock(destination_clock), .reset(1'b0), .in(request), .out(request_seen));
  sync_bits #(.WIDTH(WIDTH)) value_sync (
    .clock(destination_clock), .reset(1'b0), .in(held), .out(held_seen));
  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clock(source_clock), .reset(1'b0), .in(acknowledge), .out(acknowledge_seen));

  // Load the value once the last one is acknowledged, then toggle a clock
  // later so that every held bit has settled before the toggle is sampled
  always_ff @(posedge source_clock) begin
    if (loaded) begin
      request <= !request;
      loaded <= 1'b0;
    end else if (acknowledge_seen == request) begin
      held <= source_reset ? RESET_VALUE : value;
      loaded <= 1'b1;
    end
  end

  // Take the value on each new toggle
  always_ff @(posedge destination_clock) begin
    if (request_seen != acknowledge) begin
      taken <= held_seen;
      acknowledge <= request_seen;
    end
  end

  assign copy = taken;

endmodule
