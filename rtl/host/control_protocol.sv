// Control protocol

module control_protocol (
  input  logic clock,
  input  logic reset,

  // Requests from the receive side
  input  logic request_ready,
  input  logic [9:0] request_length,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  output logic [9:0] request_address,
  input  logic [7:0] request_byte,
  output logic request_done,

  // Session
  input  logic session_event,
  output logic [31:0] session,

  // Register master
  output logic operation_start,
  output logic operation_write,
  output logic [31:0] operation_address,
  output logic [31:0] operation_data,
  input  logic operation_done,
  input  logic [1:0] operation_status,
  input  logic [31:0] operation_result,

  // Answer to the transmit side
  output logic response_pending,
  output logic [9:0] response_length,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  input  logic [10:0] response_address,
  output logic [7:0] response_byte,
  input  logic response_sent
);

  import host_pkg::*;

  typedef enum logic [3:0] {
    CONTROL_IDLE,
    CONTROL_HEADER,
    CONTROL_CHECK,
    CONTROL_DECIDE,
    CONTROL_OPERATION_READ,
    CONTROL_OPERATION_ISSUE,
    CONTROL_OPERATION_WAIT,
    CONTROL_OPERATION_WRITE,
    CONTROL_OPERATION_NEXT,
    CONTROL_FINISH,
    CONTROL_SEND
  } control_state_t;

  control_state_t state;

  // Session number, set at configuration only. A memory reset after the
  // first release advances it like any other domain reset.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] session_number = 32'd1;
  logic powered_up = 1'b0;
  logic reset_before = 1'b1;
  logic session_advance = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    reset_before <= reset;
    if (!reset) powered_up <= 1'b1;
    if ((reset && !reset_before && powered_up) || (!reset && session_advance))
      session_number <= session_number + 1'b1;
  end

  assign session = session_number;

  // Expected sequence and kept response. The expected sequence has one bit
  // more than the field and stops at 65536, so a session never reuses a
  // sequence number and a late copy of sequence 0 cannot run twice.
  logic [16:0] expected, expected_previous;
  logic kept_valid;
  logic [15:0] kept_sequence;
  logic [6:0] kept_count;
  logic event_pending;

  // Byte reads from the request slot
  logic [9:0] fetch_address, fetch_start_address;
  logic [4:0] fetch_remaining;
  logic fetch_start, fetched, capture, fetch_busy;
  logic [191:0] header;
  logic [95:0] operation;

  assign request_address = fetch_address;
  assign fetch_busy = fetch_start || fetch_remaining != 0 || fetched || capture;

  // Request header fields
  logic [15:0] field_magic, field_sequence, field_count;
  logic [7:0] field_type, field_version;
  logic [31:0] field_session;
  logic [63:0] field_nonce;
  logic [15:0] expected_length;
  logic header_ok, is_open, is_command;
  logic open_request, command_request, session_match, sequence_match, repeat_match;
  logic no_operations;

  always_comb begin
    field_magic = header[15:0];
    field_type = header[23:16];
    field_version = header[31:24];
    field_session = header[63:32];
    field_sequence = header[79:64];
    field_count = header[95:80];
    field_nonce = header[191:128];
    is_open = header_ok && field_type == TYPE_OPEN && field_count == 0
              && request_length == 10'(CONTROL_HEADER_BYTES);
    is_command = header_ok && field_type == TYPE_COMMAND && field_count <= 16'(MAX_OPERATIONS)
                 && {6'd0, request_length} == expected_length;
  end

  // Check the magic, the version and the length a clock ahead. The header
  // is complete a clock before the check state.
  always_ff @(posedge clock) begin
    header_ok <= field_magic == MAGIC && field_version == PROTOCOL_VERSION;
    expected_length <= 16'(CONTROL_HEADER_BYTES) + (field_count << 3) + (field_count << 2);
  end

  // Operations
  logic [6:0] operations_left;
  logic [9:0] operation_base;
  logic [7:0] opcode;
  logic opcode_valid;
  logic [95:0] response_word;
  logic [9:0] write_address;
  logic [3:0] write_remaining;
  logic response_write;

  // Decide the step after an operation from registers, which settle while
  // the operation runs
  logic last_operation;
  logic [9:0] next_operation_base;

  always_ff @(posedge clock) begin
    last_operation <= operations_left == 7'd1;
    next_operation_base <= operation_base + 10'(OPERATION_BYTES);
  end

  assign opcode = operation[7:0];
  assign response_write = state == CONTROL_OPERATION_WRITE && write_remaining != 0;

  // Follow the answer of the operation until its bytes are written. The
  // master holds its status and result after done.
  always_ff @(posedge clock) begin
    if (state == CONTROL_OPERATION_WRITE) begin
      response_word <= {8'd0, response_word[95:8]};
      write_address <= write_address + 1'b1;
    end else begin
      response_word <= {!opcode_valid ? 32'd0 : operation_write ? operation_data : operation_result,
                        operation[63:32], 16'd0, 6'd0,
                        opcode_valid ? operation_status : fg_pkg::STATUS_NO_REGISTER, opcode};
      write_address <= operation_base - 10'(CONTROL_HEADER_BYTES);
    end
  end

  // Answer header
  logic [7:0] answer_type;
  logic [31:0] answer_session;
  logic [15:0] answer_sequence;
  logic [6:0] answer_count;
  logic [63:0] answer_extra;

  always_ff @(posedge clock) begin
    request_done <= 1'b0;
    operation_start <= 1'b0;
    session_advance <= 1'b0;
    fetch_start <= 1'b0;
    if (session_event) event_pending <= 1'b1;

    // Read bytes with two clocks of latency, started a clock after the request
    fetched <= fetch_remaining != 0;
    capture <= fetched;
    if (fetch_start) begin
      fetch_address <= fetch_start_address;
      fetch_remaining <= state == CONTROL_HEADER ? 5'(CONTROL_HEADER_BYTES) : 5'(OPERATION_BYTES);
    end else if (fetch_remaining != 0) begin
      fetch_address <= fetch_address + 1'b1;
      fetch_remaining <= fetch_remaining - 1'b1;
    end
    if (capture && state == CONTROL_HEADER) header <= {request_byte, header[191:8]};
    if (capture && state == CONTROL_OPERATION_READ) operation <= {request_byte, operation[95:8]};

    case (state)
      // The header fetch address is set while idle, away from the start
      CONTROL_IDLE: begin
        fetch_start_address <= '0;
        if (event_pending) begin
          // Apply a domain reset between requests
          session_advance <= 1'b1;
          expected <= '0;
          kept_valid <= 1'b0;
          event_pending <= session_event;
        end else if (request_ready && !request_done) begin
          response_mac <= request_mac;
          response_ip <= request_ip;
          response_port <= request_port;
          fetch_start <= 1'b1;
          state <= CONTROL_HEADER;
        end
      end

      CONTROL_HEADER:
        if (!fetch_busy) state <= CONTROL_CHECK;

      // Register the comparisons before deciding
      CONTROL_CHECK: begin
        open_request <= is_open;
        command_request <= is_command;
        session_match <= field_session == session_number;
        sequence_match <= {1'b0, field_sequence} == expected;
        repeat_match <= {1'b0, field_sequence} == expected_previous && kept_valid;
        no_operations <= field_count == 0;
        state <= CONTROL_DECIDE;
      end

      CONTROL_DECIDE: begin
        operations_left <= field_count[6:0];
        operation_base <= 10'(CONTROL_HEADER_BYTES);
        fetch_start_address <= 10'(CONTROL_HEADER_BYTES);
        answer_count <= '0;
        answer_extra <= '0;
        if (open_request) begin
          session_advance <= 1'b1;
          expected <= '0;
          kept_valid <= 1'b0;
          answer_type <= TYPE_OPEN_ACK;
          answer_session <= session_number + 1'b1;
          answer_sequence <= '0;
          answer_extra <= field_nonce;
          request_done <= 1'b1;
          state <= CONTROL_SEND;
        end else if (command_request && session_match && sequence_match) begin
          if (no_operations) state <= CONTROL_FINISH;
          else state <= CONTROL_OPERATION_READ;
          fetch_start <= !no_operations;
        end else if (command_request && session_match && repeat_match) begin
          // Send the kept response again without executing
          answer_type <= TYPE_RESPONSE;
          answer_session <= session_number;
          answer_sequence <= kept_sequence;
          answer_count <= kept_count;
          request_done <= 1'b1;
          state <= CONTROL_SEND;
        end else if (command_request) begin
          answer_type <= TYPE_REFUSED;
          answer_session <= field_session;
          answer_sequence <= field_sequence;
          answer_extra <= {16'd0, expected[15:0], session_number};
          request_done <= 1'b1;
          state <= CONTROL_SEND;
        end else begin
          // Drop a malformed datagram silently
          request_done <= 1'b1;
          state <= CONTROL_IDLE;
        end
      end

      CONTROL_OPERATION_READ:
        if (!fetch_busy) state <= CONTROL_OPERATION_ISSUE;

      CONTROL_OPERATION_ISSUE: begin
        opcode_valid <= opcode == OPCODE_READ || opcode == OPCODE_WRITE;
        operation_start <= opcode == OPCODE_READ || opcode == OPCODE_WRITE;
        operation_write <= opcode == OPCODE_WRITE;
        operation_address <= operation[63:32];
        operation_data <= operation[95:64];
        state <= CONTROL_OPERATION_WAIT;
      end

      CONTROL_OPERATION_WAIT:
        if (!opcode_valid || operation_done) begin
          write_remaining <= 4'(OPERATION_BYTES);
          state <= CONTROL_OPERATION_WRITE;
        end

      CONTROL_OPERATION_WRITE:
        if (write_remaining != 0) write_remaining <= write_remaining - 1'b1;
        else state <= CONTROL_OPERATION_NEXT;

      CONTROL_OPERATION_NEXT:
        if (last_operation) begin
          state <= CONTROL_FINISH;
        end else begin
          operations_left <= operations_left - 1'b1;
          operation_base <= next_operation_base;
          fetch_start <= 1'b1;
          fetch_start_address <= next_operation_base;
          state <= CONTROL_OPERATION_READ;
        end

      CONTROL_FINISH: begin
        expected <= {1'b0, field_sequence} + 1'b1;
        expected_previous <= {1'b0, field_sequence};
        kept_valid <= 1'b1;
        kept_sequence <= field_sequence;
        kept_count <= field_count[6:0];
        answer_type <= TYPE_RESPONSE;
        answer_session <= session_number;
        answer_sequence <= field_sequence;
        answer_count <= field_count[6:0];
        request_done <= 1'b1;
        state <= CONTROL_SEND;
      end

      CONTROL_SEND:
        if (!response_pending) begin
          response_length <= 10'(CONTROL_HEADER_BYTES)
                             + ({3'd0, answer_count} << 3) + ({3'd0, answer_count} << 2);
          response_pending <= 1'b1;
        end else if (response_sent) begin
          response_pending <= 1'b0;
          state <= CONTROL_IDLE;
        end

      default: state <= CONTROL_IDLE;
    endcase

    if (reset) begin
      state <= CONTROL_IDLE;
      expected <= '0;
      kept_valid <= 1'b0;
      event_pending <= 1'b0;
      fetch_remaining <= '0;
      fetch_start <= 1'b0;
      fetched <= 1'b0;
      capture <= 1'b0;
      request_done <= 1'b0;
      operation_start <= 1'b0;
      response_pending <= 1'b0;
      session_advance <= 1'b0;
    end
  end

  // Answer bytes for the transmit side, two clocks after the address. The
  // stored bytes come through the block RAM output register.
  logic [191:0] answer_header;
  logic [7:0] answer_bytes [CONTROL_HEADER_BYTES];
  logic [7:0] group_bytes [CONTROL_HEADER_BYTES / 4];
  logic [2:0] group;
  logic [7:0] header_byte_late;
  logic in_header, in_header_late;
  logic [7:0] stored_byte_late;
  logic [9:0] stored_address;

  assign answer_header = {answer_extra, 32'd0, 9'd0, answer_count, answer_sequence,
                          answer_session, PROTOCOL_VERSION, answer_type, MAGIC};
  for (genvar index = 0; index < CONTROL_HEADER_BYTES; index++) begin : answer_split
    assign answer_bytes[index] = answer_header[8 * index +: 8];
  end

  assign stored_address = response_address[9:0] - 10'(CONTROL_HEADER_BYTES);

  always_ff @(posedge clock) begin
    // Pick the byte within each group of four, then the group
    in_header <= response_address[10:5] == 0 && response_address[4:3] != 2'b11;
    for (int index = 0; index < CONTROL_HEADER_BYTES / 4; index++)
      group_bytes[index] <= answer_bytes[4 * index + int'(response_address[1:0])];
    group <= response_address[4:2];
    in_header_late <= in_header;
    header_byte_late <= group_bytes[group < 3'd6 ? group : 3'd0];
  end

  assign response_byte = in_header_late ? header_byte_late : stored_byte_late;

  ram_sdp_registered #(.WIDTH(8), .DEPTH(1024)) response_buffer (
    .write_clock(clock),
    .write_enable(response_write),
    .write_address(write_address),
    .write_data(response_word[7:0]),
    .read_clock(clock),
    .read_enable(1'b1),
    .output_enable(1'b1),
    .read_address(stored_address),
    .read_data(stored_byte_late)
  );

endmodule
