// Reset tree copy

module reset_copy (
  input  logic clock,
  input  logic parent,
  output logic copy
);

  // Keep must stand on the process, so that it reaches the flip-flop cell
  // and opt_merge leaves the copies of one parent apart
  (* keep *) always_ff @(posedge clock or posedge parent)
    if (parent) copy <= 1'b1;
    else copy <= 1'b0;

endmodule
