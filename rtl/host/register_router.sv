// Register address router

module register_router (
  input  logic clock,
  input  logic reset,

  // Master side, address held for the whole operation
  input  fg_pkg::register_request_t request,
  output fg_pkg::register_response_t response,
  output logic target_ready,

  // Memory domain registers
  output fg_pkg::register_request_t memory_request,
  input  fg_pkg::register_response_t memory_response,

  // Board slow interfaces, memory domain
  output fg_pkg::register_request_t board_request,
  input  fg_pkg::register_response_t board_response,

  // Bridges: 0 link_left, 1 link_right, 2 pixel, 3 label
  output fg_pkg::register_request_t bridge_request [4],
  input  fg_pkg::register_response_t bridge_response [4],
  input  logic [3:0] bridge_ready
);

  localparam logic [2:0] TARGET_LINK_LEFT = 3'd0;
  localparam logic [2:0] TARGET_LINK_RIGHT = 3'd1;
  localparam logic [2:0] TARGET_PIXEL = 3'd2;
  localparam logic [2:0] TARGET_LABEL = 3'd3;
  localparam logic [2:0] TARGET_MEMORY = 3'd4;
  localparam logic [2:0] TARGET_NONE = 3'd5;
  localparam logic [2:0] TARGET_BOARD = 3'd6;

  logic [2:0] decoded, target;
  logic [11:0] offset;

  assign offset = request.address[11:0];

  // Decode the domain in two registered steps: the address ranges, then the
  // target. The master waits two clocks after it changes the address.
  logic aligned, memory_block, board_block, head_block, pixel_block, right_side;
  logic link_offset, pixel_offset, label_offset;

  always_ff @(posedge clock) begin
    aligned <= request.address[1:0] == 2'b00;
    memory_block <= request.address[31:12] == 20'h00000 || request.address[31:12] == 20'h00030;
    board_block <= request.address[31:12] == 20'h00040;
    head_block <= request.address[31:14] == 18'h00004;
    pixel_block <= request.address[31:13] == 19'h00010;
    right_side <= request.address[13];
    link_offset <= offset <= 12'h00B;
    pixel_offset <= offset <= 12'h03F;
    label_offset <= offset <= 12'h04F;
  end

  always_comb begin
    decoded = TARGET_NONE;
    if (!aligned) begin
      decoded = TARGET_NONE;
    end else if (memory_block) begin
      decoded = TARGET_MEMORY;
    end else if (board_block) begin
      decoded = TARGET_BOARD;
    end else if (head_block) begin
      if (link_offset) decoded = right_side ? TARGET_LINK_RIGHT : TARGET_LINK_LEFT;
      else if (pixel_offset) decoded = TARGET_PIXEL;
      else if (label_offset) decoded = TARGET_LABEL;
    end else if (pixel_block) begin
      decoded = TARGET_PIXEL;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) target <= TARGET_NONE;
    else target <= decoded;
  end

  // Fan out the request pulse a clock later, from a register per target.
  // The fields are held by the master for the whole operation.
  logic memory_valid, board_valid;
  logic [3:0] bridge_valid;

  always_ff @(posedge clock) begin
    memory_valid <= request.valid && target == TARGET_MEMORY;
    board_valid <= request.valid && target == TARGET_BOARD;
    for (int index = 0; index < 4; index++)
      bridge_valid[index] <= request.valid && target == 3'(index);

    if (reset) begin
      memory_valid <= 1'b0;
      board_valid <= 1'b0;
      bridge_valid <= '0;
    end
  end

  // Icarus cannot write a member of an array element, so each copy is made whole
  function automatic fg_pkg::register_request_t with_valid(input fg_pkg::register_request_t word,
                                                           input logic valid);
    fg_pkg::register_request_t result;
    result = word;
    result.valid = valid;
    return result;
  endfunction

  always_comb begin
    memory_request = with_valid(request, memory_valid);
    board_request = with_valid(request, board_valid);
    for (int index = 0; index < 4; index++) bridge_request[index] = with_valid(request, bridge_valid[index]);
  end

  // Answer an unmapped address here
  logic none_answer;

  always_ff @(posedge clock) begin
    if (reset) none_answer <= 1'b0;
    else none_answer <= request.valid && target == TARGET_NONE;
  end

  // Return the selected target's response a clock later
  fg_pkg::register_response_t selected;

  always_comb begin
    selected = '0;
    target_ready = 1'b1;
    case (target)
      TARGET_MEMORY: selected = memory_response;
      TARGET_BOARD: selected = board_response;
      TARGET_NONE: begin
        selected.valid = none_answer;
        selected.status = fg_pkg::STATUS_NO_REGISTER;
      end
      default: begin
        selected = bridge_response[target[1:0]];
        target_ready = bridge_ready[target[1:0]];
      end
    endcase
  end

  always_ff @(posedge clock) begin
    response <= selected;
    if (reset) response.valid <= 1'b0;
  end

endmodule
