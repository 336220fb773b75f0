// Reset copy probe

module copies #(
  parameter int BRANCHES = 2,
  parameter int LEAVES = 2,
  parameter int LOADS = 8
) (
  input  logic clock,
  input  logic [1:0] link_reset,
  input  logic pixel_reset,
  input  logic label_reset,
  input  logic memory_reset,
  input  logic phy_rx_reset,
  input  logic [5:0][BRANCHES*LEAVES-1:0][LOADS-1:0] load,
  output logic [5:0][BRANCHES*LEAVES-1:0][LOADS-1:0] count
);

  logic [5:0] domain_reset;

  assign domain_reset = {phy_rx_reset, memory_reset, label_reset, pixel_reset, link_reset};

  for (genvar domain = 0; domain < 6; domain++) begin : g_domain
    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
      logic branch_reset;

      // Set at once and release a clock after the domain reset. Keep stops
      // opt_merge from folding identical copies into one.
`ifdef NO_KEEP
      always_ff @(posedge clock or posedge domain_reset[domain])
`else
      (* keep *) always_ff @(posedge clock or posedge domain_reset[domain])
`endif
        if (domain_reset[domain]) branch_reset <= 1'b1;
        else branch_reset <= 1'b0;

      for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        localparam int INDEX = branch * LEAVES + leaf;
        logic leaf_reset;

`ifdef NO_KEEP
        always_ff @(posedge clock or posedge branch_reset)
`else
        (* keep *) always_ff @(posedge clock or posedge branch_reset)
`endif
          if (branch_reset) leaf_reset <= 1'b1;
          else leaf_reset <= 1'b0;

        // Toggle each load unless its leaf holds it in reset. The
        // WRONG_DEPTH and ON_ROOT variants move the first pixel leaf's loads
        // to its branch or to the domain reset, which the check must refuse.
        logic load_reset;

`ifdef WRONG_DEPTH
        assign load_reset = domain == 2 && INDEX == 0 ? branch_reset : leaf_reset;
`elsif ON_ROOT
        assign load_reset = domain == 2 && INDEX == 0 ? domain_reset[domain] : leaf_reset;
`else
        assign load_reset = leaf_reset;
`endif

        always_ff @(posedge clock) begin
          if (load_reset) count[domain][INDEX] <= '0;
          else count[domain][INDEX] <= count[domain][INDEX] ^ load[domain][INDEX];
        end
      end
    end
  end

endmodule
