// Label domain registers

module label_registers
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  // Every label register is read-only, so write data is never looked at
  /* verilator lint_off UNUSEDSIGNAL */
  input  register_request_t request,
  /* verilator lint_on UNUSEDSIGNAL */
  output register_response_t response,

  input  logic [HEADS-1:0][31:0] peak_labels,
  input  logic [HEADS-1:0][31:0] worst_line_cycles,
  input  logic [HEADS-1:0][31:0] slot_overflows
);

  logic [1:0] head;
  logic in_head_block;

  assign head = request.address[13:12];
  assign in_head_block = request.address[31:16] == BASE_HEAD[31:16]
                         && request.address[15:14] == 2'd0;

  always_ff @(posedge clock) begin
    response.valid <= request.valid;
    response.status <= STATUS_NO_REGISTER;
    response.data <= '0;
    if (request.valid && in_head_block) begin
      case (request.address[11:0])
        12'h040: begin
          response.status <= STATUS_DONE;
          response.data <= peak_labels[head];
        end
        12'h044: begin
          response.status <= STATUS_DONE;
          response.data <= worst_line_cycles[head];
        end
        12'h048: begin
          response.status <= STATUS_DONE;
          response.data <= slot_overflows[head];
        end
        default: ;
      endcase
    end

    if (reset) response.valid <= 1'b0;
  end

endmodule
