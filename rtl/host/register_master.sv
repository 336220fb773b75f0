// Register bus master

module register_master #(
  parameter int TIMEOUT_CLOCKS = 64
) (
  input  logic clock,
  input  logic reset,

  // One operation at a time from the control protocol
  input  logic start,
  input  logic write,
  input  logic [31:0] address,
  input  logic [31:0] data,
  output logic done,
  output logic [1:0] status,
  output logic [31:0] result,

  // Router
  output fg_pkg::register_request_t request,
  input  fg_pkg::register_response_t response,
  input  logic target_ready
);

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_DECODE,
    MASTER_WAIT_READY,
    MASTER_WAIT_RESPONSE
  } master_state_t;

  master_state_t state;
  logic [$clog2(TIMEOUT_CLOCKS)-1:0] timer;
  logic expired;

  assign expired = timer == $bits(timer)'(TIMEOUT_CLOCKS - 1);

  always_ff @(posedge clock) begin
    done <= 1'b0;
    request.valid <= 1'b0;
    if (state != MASTER_IDLE) timer <= timer + 1'b1;

    case (state)
      MASTER_IDLE:
        if (start) begin
          request.write <= write;
          request.address <= address;
          request.data <= data;
          timer <= '0;
          state <= MASTER_DECODE;
        end

      // Give the router two clocks to decode the new address
      MASTER_DECODE: if (timer[0]) state <= MASTER_WAIT_READY;

      // A response seen here belongs to an earlier operation that timed out
      MASTER_WAIT_READY:
        if (expired) begin
          done <= 1'b1;
          status <= fg_pkg::STATUS_TIMEOUT;
          result <= '0;
          state <= MASTER_IDLE;
        end else if (target_ready) begin
          request.valid <= 1'b1;
          state <= MASTER_WAIT_RESPONSE;
        end

      MASTER_WAIT_RESPONSE:
        if (response.valid) begin
          done <= 1'b1;
          status <= response.status;
          result <= response.status == fg_pkg::STATUS_DONE ? response.data : '0;
          state <= MASTER_IDLE;
        end else if (expired) begin
          done <= 1'b1;
          status <= fg_pkg::STATUS_TIMEOUT;
          result <= '0;
          state <= MASTER_IDLE;
        end

      default: state <= MASTER_IDLE;
    endcase

    if (reset) begin
      state <= MASTER_IDLE;
      request.valid <= 1'b0;
      done <= 1'b0;
      status <= fg_pkg::STATUS_DONE;
      timer <= '0;
    end
  end

endmodule
