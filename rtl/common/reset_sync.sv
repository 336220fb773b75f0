// Reset synchroniser

module reset_sync (
  input  logic clock,
  input  logic reset_in,
  output logic reset
);

  // Start set, as configuration leaves the flip-flops, so that a domain is
  // in reset before its first clock edge
  /* verilator lint_off PROCASSINIT */
  logic [1:0] stages = 2'b11;
  /* verilator lint_on PROCASSINIT */

  // Assert at once, release after two clocks
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) stages <= 2'b11;
    else stages <= {stages[0], 1'b0};
  end

  assign reset = stages[1];

endmodule
