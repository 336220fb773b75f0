// Window ring against the shifting ring

`timescale 1ns / 1ps

module tb_window_ring;
  localparam int ENTRIES = 33;
  localparam int WIDTH = 48;
  localparam int ADDEND_BITS = 33;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic signed [ADDEND_BITS-1:0] addend = '0;
  logic replace = 1'b0;
  logic signed [WIDTH-1:0] head_entry;
  logic [5:0] head_index, head_ahead;

  always #5 clock = !clock;

  window_ring #(.ENTRIES(ENTRIES), .WIDTH(WIDTH), .ADDEND_BITS(ADDEND_BITS)) dut (
    .clock,
    .reset,
    .addend,
    .replace,
    .head_entry,
    .head_index,
    .head_ahead
  );

  // Shift every entry one place a clock, as the flip-flop ring did
  logic signed [WIDTH-1:0] shifted [ENTRIES];
  logic [5:0] shifted_index, shifted_ahead;

  always_ff @(posedge clock) begin
    for (int index = 0; index < ENTRIES - 1; index++) shifted[index] <= shifted[index + 1];
    if (replace) shifted[ENTRIES - 1] <= WIDTH'(addend);
    else shifted[ENTRIES - 1] <= shifted[0] + WIDTH'(addend);
  end

  // Number the entry at the head from the clocks since reset
  int since_reset;

  always_ff @(posedge clock) begin
    if (reset) since_reset <= 0;
    else since_reset <= since_reset + 1;
  end

  assign shifted_index = 6'(since_reset % ENTRIES);
  assign shifted_ahead = 6'((since_reset + 2) % ENTRIES);

  // Register both heads as the peak search does
  logic signed [WIDTH-1:0] candidate, shifted_candidate;

  always_ff @(posedge clock) begin
    candidate <= head_entry;
    shifted_candidate <= shifted[0];
  end

  // Mark the entries replaced since the last reset. A reset restarts the
  // pointer but not the data, so the two rings hold their old sums in a
  // different order until each entry is replaced, as the first line of
  // every window does.
  logic [ENTRIES-1:0] replaced;
  logic candidate_replaced;

  always_ff @(posedge clock) begin
    if (reset) replaced <= '0;
    else if (replace) replaced[shifted_index] <= 1'b1;
    candidate_replaced <= !reset && replaced[shifted_index];
  end

  // Compare every clock
  int clocks = 0, compares = 0, errors = 0;

  always @(negedge clock) begin
    clocks++;
    if (head_index !== shifted_index || head_ahead !== shifted_ahead) begin
      errors++;
      if (errors <= 5)
        $display("[ring] clock %0d: head %0d ahead %0d, shifting ring head %0d ahead %0d",
                 clocks, head_index, head_ahead, shifted_index, shifted_ahead);
    end
    if (replaced[shifted_index]) begin
      compares++;
      if (head_entry !== shifted[0] || (candidate_replaced && candidate !== shifted_candidate)) begin
        errors++;
        if (errors <= 5)
          $display("[ring] clock %0d: head %0d entry %0d candidate %0d, shifting ring entry %0d candidate %0d",
                   clocks, head_index, head_entry, candidate, shifted[0], shifted_candidate);
      end
    end
    if (clocks % 20000 == 0)
      $display("[ring] %0d clocks, %0d compares, %0d mismatches", clocks, compares, errors);
  end

  // Drive random sums, replaces, idle stretches and resets
  int total = 60000, seed = 1, resets = 0, dummy;
  logic pulse;

  initial begin
    void'($value$plusargs("clocks=%d", total));
    void'($value$plusargs("seed=%d", seed));
    $display("[ring] %0d clocks, seed %0d", total, seed);
    dummy = $urandom(seed);
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    for (int step = 1; step <= total; step++) begin
      @(posedge clock);
      addend <= $urandom_range(3, 0) == 0 ? '0 : ADDEND_BITS'({$urandom, $urandom});
      replace <= $urandom_range(7, 0) == 0;
      pulse = step % 20000 == 0 || $urandom_range(9999, 0) == 0;
      reset <= pulse;
      resets += int'(pulse);
    end
    @(posedge clock);

    $display("[ring] %0d clocks, %0d compares, %0d resets, %0d mismatches", clocks, compares, resets, errors);
    if (errors == 0 && compares > total / 2 && resets > 0) $display("PASS window_ring");
    else $display("FAIL window_ring");
    $finish;
  end

endmodule
