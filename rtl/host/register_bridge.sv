// Register bus clock-crossing bridge

module register_bridge #(
  parameter int DESTINATION_TIMEOUT = 24
) (
  // Memory side
  input  logic memory_clock,
  input  logic memory_reset,
  input  fg_pkg::register_request_t request,
  output fg_pkg::register_response_t response,
  output logic ready,

  // Destination side
  input  logic destination_clock,
  input  logic destination_reset,
  output fg_pkg::register_request_t destination_request,
  input  fg_pkg::register_response_t destination_response
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_ARM,
    BRIDGE_REQUEST,
    BRIDGE_RELEASE
  } bridge_state_t;

  typedef enum logic [1:0] {
    FAR_IDLE,
    FAR_WAIT,
    FAR_HOLD,
    FAR_ACKNOWLEDGE
  } far_state_t;

  // Handshake levels, held requests and answers
  logic request_level, acknowledge_level;
  logic [64:0] held_request;
  logic [33:0] held_answer;
  logic armed;

  // Crossed copies
  logic request_seen, acknowledge_seen, armed_seen, destination_in_reset;
  logic [64:0] request_fields;
  logic [33:0] answer_fields;

  sync_bits #(.WIDTH(1)) request_sync (
    .clock(destination_clock), .reset(destination_reset),
    .in(request_level), .out(request_seen));
  // The fields are read only under a level, so their copies have no reset
  sync_bits #(.WIDTH(65)) request_fields_sync (
    .clock(destination_clock), .reset(1'b0),
    .in(held_request), .out(request_fields));

  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clock(memory_clock), .reset(memory_reset),
    .in(acknowledge_level), .out(acknowledge_seen));
  sync_bits #(.WIDTH(34)) answer_sync (
    .clock(memory_clock), .reset(1'b0),
    .in(held_answer), .out(answer_fields));
  sync_bits #(.WIDTH(1)) armed_sync (
    .clock(memory_clock), .reset(memory_reset),
    .in(armed), .out(armed_seen));
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) destination_reset_sync (
    .clock(memory_clock), .reset(memory_reset),
    .in(destination_reset), .out(destination_in_reset));

  // Memory side: four-phase request, aborted with status 1 when the
  // destination is seen in reset
  bridge_state_t state;
  logic [1:0] settle;
  logic settled;

  // Trust a reset view only from the fourth clock after the take. The
  // synchroniser holds its reset value for two clocks after a memory reset,
  // and a release just before the take shows up to four clocks later (the
  // routed delay, a late first stage and both stages), so an earlier view
  // can still read a released destination as in reset.
  assign settled = settle == 2'd3;

  // The held request and the answer fields have no reset. The request is
  // loaded only in the idle state, where its level has been low since the
  // far side dropped its acknowledge.
  always_ff @(posedge memory_clock) begin
    response.valid <= 1'b0;

    case (state)
      BRIDGE_IDLE:
        if (request.valid) begin
          held_request <= {request.write, request.address, request.data};
          settle <= '0;
          state <= BRIDGE_ARM;
        end

      // Raise the request a clock after the fields settle
      BRIDGE_ARM: begin
        if (!settled) settle <= settle + 1'b1;
        if (!destination_in_reset && armed_seen && !acknowledge_seen) begin
          request_level <= 1'b1;
          state <= BRIDGE_REQUEST;
        end else if (destination_in_reset && settled) begin
          response.valid <= 1'b1;
          response.status <= fg_pkg::STATUS_IN_RESET;
          response.data <= '0;
          state <= BRIDGE_IDLE;
        end
      end

      BRIDGE_REQUEST:
        if (acknowledge_seen) begin
          response.valid <= 1'b1;
          response.status <= answer_fields[33:32];
          response.data <= answer_fields[31:0];
          request_level <= 1'b0;
          state <= BRIDGE_RELEASE;
        end else if (destination_in_reset) begin
          response.valid <= 1'b1;
          response.status <= fg_pkg::STATUS_IN_RESET;
          response.data <= '0;
          request_level <= 1'b0;
          state <= BRIDGE_RELEASE;
        end

      BRIDGE_RELEASE:
        if (!acknowledge_seen) state <= BRIDGE_IDLE;

      default: state <= BRIDGE_IDLE;
    endcase

    if (memory_reset) begin
      state <= BRIDGE_IDLE;
      request_level <= 1'b0;
      response.valid <= 1'b0;
    end
  end

  assign ready = state == BRIDGE_IDLE;

  // Destination side. It arms when it sees the request level low and
  // disarms when it takes a request, so a request raised before a
  // destination reset is never served. A level that falls while an access
  // runs here was dropped by a memory reset. That access then ends without
  // an acknowledge, because a new level may already be up and would take the
  // old answer.
  far_state_t far_state;
  logic [$clog2(DESTINATION_TIMEOUT)-1:0] far_timer;

  // The held answer changes only in the waiting state, while the
  // acknowledge is low, so it needs no reset either
  always_ff @(posedge destination_clock) begin
    destination_request.valid <= 1'b0;
    if (!request_seen) armed <= 1'b1;

    case (far_state)
      // Take the fields with the request and hold them to the end of the access
      FAR_IDLE: begin
        destination_request.write <= request_fields[64];
        destination_request.address <= request_fields[63:32];
        destination_request.data <= request_fields[31:0];
        if (armed && request_seen) begin
          destination_request.valid <= 1'b1;
          armed <= 1'b0;
          far_timer <= '0;
          far_state <= FAR_WAIT;
        end
      end

      FAR_WAIT: begin
        far_timer <= far_timer + 1'b1;
        if (destination_response.valid) begin
          held_answer <= {destination_response.status, destination_response.data};
          far_state <= FAR_HOLD;
        end else if (far_timer == $bits(far_timer)'(DESTINATION_TIMEOUT - 1)) begin
          held_answer <= {fg_pkg::STATUS_TIMEOUT, 32'd0};
          far_state <= FAR_HOLD;
        end
      end

      // Let the answer settle a clock before the acknowledge rises, and
      // drop an access whose level has fallen
      FAR_HOLD:
        if (armed || !request_seen) begin
          far_state <= FAR_IDLE;
        end else begin
          acknowledge_level <= 1'b1;
          far_state <= FAR_ACKNOWLEDGE;
        end

      FAR_ACKNOWLEDGE:
        if (!request_seen) begin
          acknowledge_level <= 1'b0;
          far_state <= FAR_IDLE;
        end

      default: far_state <= FAR_IDLE;
    endcase

    if (destination_reset) begin
      far_state <= FAR_IDLE;
      armed <= 1'b0;
      acknowledge_level <= 1'b0;
      destination_request.valid <= 1'b0;
      far_timer <= '0;
    end
  end

endmodule
