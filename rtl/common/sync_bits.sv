// Two-flop synchroniser

module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true" *) logic [WIDTH-1:0] first;
  (* async_reg = "true" *) logic [WIDTH-1:0] second;

`ifdef SYNC_SKEW
  // Testbenches define SYNC_SKEW and SYNC_WINDOW (in ps) to model routing
  // and metastability. Each bit arrives after its own delay, bit 0 the
  // slowest, and a bit that changed within the window before an edge
  // resolves to either value.
  logic [WIDTH-1:0] arrived;
  time changed [WIDTH];

  for (genvar index = 0; index < WIDTH; index++) begin : g_skew
    assign #(`SYNC_SKEW * (15 - (index * 7) % 16) / 15) arrived[index] = in[index];
    always @(arrived[index]) changed[index] = $time;
  end

  always @(posedge clock) begin
    if (reset) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      for (int index = 0; index < WIDTH; index++)
        if ($time - changed[index] >= `SYNC_WINDOW || $urandom_range(1) == 1)
          first[index] <= arrived[index];
      second <= first;
    end
  end
`else
  always_ff @(posedge clock) begin
    if (reset) begin
      first <= RESET_VALUE;
      second <= RESET_VALUE;
    end else begin
      first <= in;
      second <= first;
    end
  end
`endif

  assign out = second;

endmodule
