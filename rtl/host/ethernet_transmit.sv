// Ethernet, ARP, IPv4 and UDP transmit

module ethernet_transmit (
  input  logic clock,
  input  logic reset,

  // Addresses
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [47:0] host_mac,
  input  logic host_mac_known,
  input  logic [31:0] host_ip,
  input  logic [15:0] host_port,

  // ARP replies
  input  logic arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic arp_done,

  // Control answers
  input  logic response_pending,
  input  logic [9:0] response_length,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [7:0] response_byte,
  output logic response_sent,

  // Stream datagrams
  input  logic stream_pending,
  input  logic [10:0] stream_length,
  input  logic [7:0] stream_byte,
  output logic stream_sent,

  // Payload byte address, answered two clocks later by the selected source
  output logic [10:0] fetch_address,

  // Frame bytes to the MAC
  input  logic transmit_idle,
  output logic frame_valid,
  output logic [7:0] frame_data,
  output logic frame_last
);

  import host_pkg::*;

  typedef enum logic [1:0] {
    TRANSMIT_IDLE,
    TRANSMIT_PREPARE,
    TRANSMIT_SEND,
    TRANSMIT_DRAIN
  } transmit_state_t;

  transmit_state_t state;
  frame_source_t source;

  // Frame fields, latched per frame
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [16:0] target_sum;
  logic [15:0] source_port, target_port;
  logic [10:0] payload_length;
  logic [10:0] payload_end;
  logic [10:0] final_position;
  logic [15:0] total_length, udp_length;
  logic [15:0] identification;
  logic [15:0] checksum;
  logic [19:0] sum_a, sum_b;
  logic [5:0] prepare_step;

  // Fixed header words, the total length less the payload and the
  // identification, summed ahead of the checksum
  logic [19:0] identification_sum;

  always_ff @(posedge clock) identification_sum <= 20'hC511 + 20'd28 + {4'd0, identification};

  // Header bytes of both frame kinds
  logic [7:0] ip_header [HEADER_BYTES];
  logic [7:0] arp_frame [HEADER_BYTES];

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      ip_header[index] = target_mac[8 * (5 - index) +: 8];
      ip_header[6 + index] = device_mac[8 * (5 - index) +: 8];
      arp_frame[index] = target_mac[8 * (5 - index) +: 8];
      arp_frame[6 + index] = device_mac[8 * (5 - index) +: 8];
      arp_frame[22 + index] = device_mac[8 * (5 - index) +: 8];
      arp_frame[32 + index] = target_mac[8 * (5 - index) +: 8];
    end
    for (int index = 0; index < 4; index++) begin
      ip_header[26 + index] = device_ip[8 * (3 - index) +: 8];
      ip_header[30 + index] = target_ip[8 * (3 - index) +: 8];
      arp_frame[28 + index] = device_ip[8 * (3 - index) +: 8];
      arp_frame[38 + index] = target_ip[8 * (3 - index) +: 8];
    end
    ip_header[12] = 8'h08;
    ip_header[13] = 8'h00;
    ip_header[14] = 8'h45;
    ip_header[15] = 8'h00;
    ip_header[16] = total_length[15:8];
    ip_header[17] = total_length[7:0];
    ip_header[18] = identification[15:8];
    ip_header[19] = identification[7:0];
    ip_header[20] = 8'h40;
    ip_header[21] = 8'h00;
    ip_header[22] = 8'd64;
    ip_header[23] = 8'd17;
    ip_header[24] = checksum[15:8];
    ip_header[25] = checksum[7:0];
    ip_header[34] = source_port[15:8];
    ip_header[35] = source_port[7:0];
    ip_header[36] = target_port[15:8];
    ip_header[37] = target_port[7:0];
    ip_header[38] = udp_length[15:8];
    ip_header[39] = udp_length[7:0];
    ip_header[40] = 8'h00;
    ip_header[41] = 8'h00;
    arp_frame[12] = 8'h08;
    arp_frame[13] = 8'h06;
    arp_frame[14] = 8'h00;
    arp_frame[15] = 8'h01;
    arp_frame[16] = 8'h08;
    arp_frame[17] = 8'h00;
    arp_frame[18] = 8'h06;
    arp_frame[19] = 8'h04;
    arp_frame[20] = 8'h00;
    arp_frame[21] = 8'h02;
  end

  // Byte pipeline: position, then header or fetched byte, then output. The
  // header is loaded into a shift register to keep a wide multiplexer off
  // the byte path.
  logic [7:0] header_shift [HEADER_BYTES];
  logic [10:0] position, remaining;
  logic active_position, last_position;
  logic active_fetch, last_fetch, header_fetch, payload_fetch;
  logic active_select, last_select, header_select, payload_select;
  logic [7:0] header_fetch_byte, header_byte, source_byte;


  always_comb begin
    case (source)
      SOURCE_CONTROL: source_byte = response_byte;
      SOURCE_STREAM: source_byte = stream_byte;
      default: source_byte = 8'h00;
    endcase
  end

  always_ff @(posedge clock) begin
    arp_done <= 1'b0;
    response_sent <= 1'b0;
    stream_sent <= 1'b0;

    case (state)
      // Pick ARP, then control, then stream. The counters of the next
      // frame are cleared while idle, away from the start of the frame.
      TRANSMIT_IDLE: begin
        prepare_step <= 6'd1;
        position <= '0;
        last_position <= 1'b0;
        fetch_address <= 11'(-HEADER_BYTES);
        if (transmit_idle && (arp_pending || response_pending || stream_pending)) begin
          state <= TRANSMIT_PREPARE;
          if (arp_pending) source <= SOURCE_ARP;
          else if (response_pending) source <= SOURCE_CONTROL;
          else source <= SOURCE_STREAM;
        end
      end

      // Addresses a clock after the pick, then the lengths and the IPv4
      // header checksum, with the total length folded into the first sum.
      // The halves of the target address are added as it is loaded.
      TRANSMIT_PREPARE: begin
        prepare_step <= {prepare_step[4:0], 1'b0};
        if (prepare_step[0]) begin
          case (source)
            SOURCE_ARP: begin
              target_mac <= arp_mac;
              target_ip <= arp_ip;
              target_sum <= {1'b0, arp_ip[31:16]} + {1'b0, arp_ip[15:0]};
              payload_length <= '0;
            end
            SOURCE_CONTROL: begin
              target_mac <= response_mac;
              target_ip <= response_ip;
              target_sum <= {1'b0, response_ip[31:16]} + {1'b0, response_ip[15:0]};
              source_port <= CONTROL_PORT;
              target_port <= response_port;
              payload_length <= {1'b0, response_length};
            end
            default: begin
              target_mac <= host_mac_known ? host_mac : '1;
              target_ip <= host_ip;
              target_sum <= {1'b0, host_ip[31:16]} + {1'b0, host_ip[15:0]};
              source_port <= STREAM_PORT;
              target_port <= host_port;
              payload_length <= stream_length;
            end
          endcase
        end
        if (prepare_step[1]) begin
          total_length <= 16'd28 + {5'd0, payload_length};
          udp_length <= 16'd8 + {5'd0, payload_length};
          payload_end <= 11'(HEADER_BYTES) + payload_length;
          final_position <= source == SOURCE_ARP ? 11'(MIN_FRAME_BYTES - 1)
                                                 : 11'(HEADER_BYTES - 1) + payload_length;
          sum_a <= identification_sum + {9'd0, payload_length};
          sum_b <= {4'd0, device_ip[31:16]} + {4'd0, device_ip[15:0]} + {3'd0, target_sum};
        end
        if (prepare_step[2]) sum_a <= sum_a + sum_b;
        if (prepare_step[3]) sum_a <= {4'd0, sum_a[15:0]} + {16'd0, sum_a[19:16]};
        if (prepare_step[4]) checksum <= ~(sum_a[15:0] + {15'd0, sum_a[16]});
        if (prepare_step[5]) begin
          for (int index = 0; index < HEADER_BYTES; index++)
            header_shift[index] <= source == SOURCE_ARP ? arp_frame[index] : ip_header[index];
          remaining <= final_position;
          active_position <= 1'b1;
          state <= TRANSMIT_SEND;
        end
      end

      TRANSMIT_SEND: begin
        position <= position + 1'b1;
        fetch_address <= fetch_address + 1'b1;
        remaining <= remaining - 1'b1;
        last_position <= remaining == 11'd1;
        if (last_position) begin
          active_position <= 1'b0;
          state <= TRANSMIT_DRAIN;
        end
        for (int index = 0; index < HEADER_BYTES - 1; index++)
          header_shift[index] <= header_shift[index + 1];
      end

      // Wait for the last byte to leave the pipeline
      TRANSMIT_DRAIN:
        if (frame_valid && frame_last) begin
          if (source != SOURCE_ARP) identification <= identification + 1'b1;
          arp_done <= source == SOURCE_ARP;
          response_sent <= source == SOURCE_CONTROL;
          stream_sent <= source == SOURCE_STREAM;
          state <= TRANSMIT_IDLE;
        end

      default: state <= TRANSMIT_IDLE;
    endcase

    // Wait for the source, then select the byte
    active_fetch <= active_position;
    last_fetch <= last_position && active_position;
    header_fetch <= position < 11'(HEADER_BYTES);
    payload_fetch <= position < payload_end;
    header_fetch_byte <= header_shift[0];
    active_select <= active_fetch;
    last_select <= last_fetch;
    header_select <= header_fetch;
    payload_select <= payload_fetch;
    header_byte <= header_fetch_byte;

    // Present it to the MAC
    frame_valid <= active_select;
    frame_last <= last_select;
    frame_data <= header_select ? header_byte : payload_select ? source_byte : 8'h00;

    if (reset) begin
      state <= TRANSMIT_IDLE;
      source <= SOURCE_ARP;
      identification <= '0;
      active_position <= 1'b0;
      active_fetch <= 1'b0;
      active_select <= 1'b0;
      frame_valid <= 1'b0;
      arp_done <= 1'b0;
      response_sent <= 1'b0;
      stream_sent <= 1'b0;
    end
  end

endmodule
