// Carry chain mapping for synthesis

// The first half cell of every chain makes the carry in from CI, and the
// carries out are rebuilt in LUTs from the sums. nextpnr adds a feed-in cell
// to a chain whose CIN has a net and a feed-out cell to a chain whose COUT has
// one, so scripts/carry_ends.py leaves the chain's CIN and COUT unconnected.
(* techmap_celltype = "$alu" *)
module _70_ccu2c_alu_fed (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;

  (* force_downto *)
  input [A_WIDTH-1:0] A;
  (* force_downto *)
  input [B_WIDTH-1:0] B;
  (* force_downto *)
  output [Y_WIDTH-1:0] X, Y;
  input CI, BI;
  (* force_downto *)
  output [Y_WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  // Half cells: carry in, then one a bit
  localparam HALVES = Y_WIDTH + 1;
  localparam CELLS = (HALVES + 1) / 2;

  (* force_downto *)
  wire [Y_WIDTH-1:0] a_bits, b_bits;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_extend (.A(A), .Y(a_bits));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_extend (.A(B), .Y(b_bits));

  (* force_downto *)
  wire [Y_WIDTH-1:0] b_used = BI ? ~b_bits : b_bits;

  // Lay out the LUT inputs and functions of every half cell
  (* force_downto *)
  wire [2*CELLS-1:0] in_a, in_b, in_c, sum;

  assign in_a[0] = CI;
  assign in_b[0] = 1'b1;
  assign in_c[0] = 1'b1;
  assign in_a[Y_WIDTH:1] = a_bits;
  assign in_b[Y_WIDTH:1] = b_bits;
  assign in_c[Y_WIDTH:1] = {Y_WIDTH{BI}};
  generate if (HALVES < 2 * CELLS) begin : filler
    assign in_a[2*CELLS-1] = 1'b1;
    assign in_b[2*CELLS-1] = 1'b1;
    assign in_c[2*CELLS-1] = 1'b1;
  end endgenerate

  function [15:0] half_init(input integer half);
    if (half == 0)
      half_init = 16'h000A;
    else if (half <= Y_WIDTH)
      half_init = 16'h96AA;
    else
      half_init = 16'h0000;
  endfunction

  (* force_downto *)
  wire [CELLS:0] chain;

  genvar position;
  generate for (position = 0; position < CELLS; position = position + 1) begin : slice
    if (position == 0) begin : first
      CCU2C #(
        .INIT0(half_init(0)),
        .INIT1(half_init(1)),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) ccu2c_i (
        .A0(in_a[0]), .B0(in_b[0]), .C0(in_c[0]), .D0(1'b1),
        .A1(in_a[1]), .B1(in_b[1]), .C1(in_c[1]), .D1(1'b1),
        .S0(sum[0]), .S1(sum[1]),
        .COUT(chain[1])
      );
    end else begin : next
      CCU2C #(
        .INIT0(half_init(2 * position)),
        .INIT1(half_init(2 * position + 1)),
        .INJECT1_0("NO"),
        .INJECT1_1("NO")
      ) ccu2c_i (
        .CIN(chain[position]),
        .A0(in_a[2*position]), .B0(in_b[2*position]), .C0(in_c[2*position]), .D0(1'b1),
        .A1(in_a[2*position+1]), .B1(in_b[2*position+1]), .C1(in_c[2*position+1]), .D1(1'b1),
        .S0(sum[2*position]), .S1(sum[2*position+1]),
        .COUT(chain[position+1])
      );
    end
  end endgenerate

  // Take the sums, and the carries that made them
  assign Y = sum[Y_WIDTH:1];
  assign X = a_bits ^ b_used;

  genvar bit_index;
  generate for (bit_index = 0; bit_index < Y_WIDTH; bit_index = bit_index + 1) begin : carry_out
    wire carry_in = sum[bit_index+1] ^ a_bits[bit_index] ^ b_used[bit_index];
    assign CO[bit_index] = (a_bits[bit_index] & b_used[bit_index]) |
                           (carry_in & (a_bits[bit_index] | b_used[bit_index]));
  end endgenerate
endmodule
