// LVDS lane receiver

module lane_receiver #(
  // Q output that holds the first bit of a slice in time, the rest follow in
  // ascending order with wrap-around
  parameter int FIRST_Q = 0
) (
  input  logic edge_clock,
  input  logic clock,
  input  logic gearbox_reset,
  input  logic pad,

  input  logic delay_load,
  input  logic delay_move,
  input  logic delay_down,

  input  logic [2:0] slip,
  input  logic word_delay,

  output logic [13:0] window,
  output logic [6:0] lane_bits
);

  logic delayed;
  logic [6:0] gearbox;
  logic [6:0] slice, previous_slice;
  logic [6:0] selected, selected_late;

  // Delay and deserialise, the trainer counts taps itself so CFLAG is not used
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
    .A(pad), .LOADN(!delay_load), .MOVE(delay_move), .DIRECTION(delay_down),
    .Z(delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDR71B gearing (
    .D(delayed), .SCLK(clock), .ECLK(edge_clock), .RST(gearbox_reset), .ALIGNWD(1'b0),
    .Q6(gearbox[6]), .Q5(gearbox[5]), .Q4(gearbox[4]), .Q3(gearbox[3]),
    .Q2(gearbox[2]), .Q1(gearbox[1]), .Q0(gearbox[0])
  );

  // Put the slice in wire order, first bit in bit 6
  always_ff @(posedge clock) begin
    for (int index = 0; index < 7; index++)
      slice[6 - index] <= gearbox[(FIRST_Q + index) % 7];
    previous_slice <= slice;
  end

  // Window of two slices, newest bit in bit 0
  assign window = {previous_slice, slice};

  // Select seven bits at the slip, then optionally one word later
  always_ff @(posedge clock) begin
    selected <= window[{1'b0, slip} +: 7];
    selected_late <= selected;
  end

  assign lane_bits = word_delay ? selected_late : selected;

endmodule
