// Reset tree copy

module reset_copy (
  input  logic clock,
  input  logic parent,
  output logic copy
);

  // Start set, as configuration leaves the flip-flop
  /* verilator lint_off PROCASSINIT */
  logic copy_state = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Keep must stand on the process, so that it reaches the flip-flop cell
  // and opt_merge leaves the copies of one parent apart
  (* keep *) always_ff @(posedge clock or posedge parent)
    if (parent) copy_state <= 1'b1;
    else copy_state <= 1'b0;

  assign copy = copy_state;

endmodule
