// Link registers of one side

module link_registers #(
  parameter int FIRST_HEAD = 0
) (
  input  logic clock,
  input  logic reset,

  // Every register here is read-only, so the write data is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  fg_pkg::register_request_t request,
  /* verilator lint_on UNUSEDSIGNAL */
  output fg_pkg::register_response_t response,

  input  logic [1:0] locked,
  input  logic [1:0] training,
  input  logic [1:0] lost,
  input  logic [1:0][2:0] clock_slip,
  input  logic [1:0][3:0][6:0] data_taps,
  input  logic [1:0][15:0] word_errors,
  input  logic [1:0][31:0] retrains
);

  import fg_pkg::*;

  localparam logic [11:0] LINK_STATUS = 12'h000;
  localparam logic [11:0] LINK_RETRAINS = 12'h004;
  localparam logic [11:0] LANE_DELAY = 12'h008;

  // Decode the head and register
  logic head_match;
  logic head;
  logic [3:0][6:0] head_taps;
  logic [31:0] read_data;
  logic listed;

  always_comb begin
    head_match = 1'b0;
    head = 1'b0;
    if (request.address[31:16] == BASE_HEAD[31:16]) begin
      if (request.address[15:12] == 4'(FIRST_HEAD)) begin
        head_match = 1'b1;
      end else if (request.address[15:12] == 4'(FIRST_HEAD + 1)) begin
        head_match = 1'b1;
        head = 1'b1;
      end
    end

    listed = head_match;
    head_taps = data_taps[head];
    read_data = '0;
    case (request.address[11:0])
      LINK_STATUS:
        read_data = {word_errors[head], 5'd0, clock_slip[head], 5'd0, lost[head], training[head],
                     locked[head]};
      LINK_RETRAINS:
        read_data = retrains[head];
      LANE_DELAY:
        read_data = {1'b0, head_taps[3], 1'b0, head_taps[2], 1'b0, head_taps[1], 1'b0, head_taps[0]};
      default:
        listed = 1'b0;
    endcase
  end

  // Answer in the next clock, writes to these read-only registers have no effect
  always_ff @(posedge clock) begin
    response.valid <= request.valid;
    response.status <= listed ? STATUS_DONE : STATUS_NO_REGISTER;
    response.data <= (listed && !request.write) ? read_data : '0;

    if (reset) response.valid <= 1'b0;
  end

endmodule
