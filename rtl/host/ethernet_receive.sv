// Ethernet, ARP, IPv4 and UDP receive

module ethernet_receive #(
  parameter int SLOT_BYTES = 1024
) (
  input  logic clock,
  input  logic reset,
  input  logic receive_reset,

  // Receive frame FIFO
  input  logic [9:0] frame_entry,
  input  logic frame_valid,
  output logic frame_read,

  // Addresses
  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [31:0] host_ip,
  output logic [47:0] host_mac,
  output logic host_mac_known,

  // ARP reply request
  output logic arp_pending,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic arp_done,

  // Control datagrams, oldest first
  output logic request_ready,
  output logic [9:0] request_length,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  input  logic [9:0] request_address,
  output logic [7:0] request_byte,
  input  logic request_done
);

  localparam int SLOT_BITS = $clog2(SLOT_BYTES);

  logic parser_reset;
  assign parser_reset = reset || receive_reset;

  // Take every entry as it comes, through a register
  logic [9:0] entry;
  logic entry_valid;

  assign frame_read = 1'b1;

  always_ff @(posedge clock) begin
    entry <= frame_entry;
    if (parser_reset) entry_valid <= 1'b0;
    else entry_valid <= frame_valid;
  end

  logic [7:0] entry_byte;
  logic take_byte, take_marker;
  assign entry_byte = entry[7:0];
  assign take_byte = entry_valid && !entry[9];
  assign take_marker = entry_valid && entry[9];

  logic [10:0] position;
  logic [41:0] at_byte;
  logic [39:0] recent;
  logic [47:0] window;
  assign window = {recent, entry_byte};

  // Fields and checks, latched on the last byte of each field
  logic [47:0] source_mac;
  logic destination_ours, destination_broadcast;
  logic is_arp, is_ipv4;
  logic arp_header_ok, arp_target_ours;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic ip_header_ok, ip_unfragmented, ip_is_udp, ip_target_ours;
  logic [15:0] total_length;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic port_is_control;
  logic [15:0] udp_length, udp_expected;
  logic udp_checksum_present;
  logic [16:0] udp_end;
  logic [16:0] ip_end;
  logic total_ok, udp_matches, udp_fits;
  logic payload_lost;

  // Running ones' complement sums with the carry kept in bit 16
  logic [16:0] ip_sum, udp_sum;
  logic [15:0] word_value;
  logic in_ip_header, in_udp;

  // Where the byte being taken lies, worked out a byte ahead: past the 42
  // header bytes, before the end of the UDP datagram, inside a request slot
  logic past_header, before_udp_end, within_slot;

  always_ff @(posedge clock) begin
    if (parser_reset || take_marker) begin
      past_header <= 1'b0;
      before_udp_end <= 1'b0;
      within_slot <= 1'b1;
    end else if (take_byte) begin
      if (at_byte[41]) past_header <= 1'b1;
      before_udp_end <= {6'd0, position} + 17'd1 < udp_end;
      within_slot <= {1'b0, position} + 12'd1 < 12'(42 + SLOT_BYTES);
    end
  end
  assign word_value = position[0] ? {8'h00, entry_byte} : {entry_byte, 8'h00};
  assign in_ip_header = position >= 11'd14 && position < 11'd34;
  assign in_udp = position >= 11'd26 && (!past_header || before_udp_end);

  // Request slots
  logic [1:0] slot_full;
  logic write_slot, serve_slot;
  logic [9:0] slot_length [2];
  logic [47:0] slot_mac [2];
  logic [31:0] slot_ip [2];
  logic [15:0] slot_port [2];

  logic [SLOT_BITS-1:0] payload_offset;
  logic payload_byte, payload_write;
  assign payload_offset = SLOT_BITS'(position - 11'd42);
  assign payload_byte = take_byte && past_header && before_udp_end;
  assign payload_write = payload_byte && !slot_full[write_slot] && within_slot;

  always_ff @(posedge clock) begin
    if (parser_reset) begin
      position <= '0;
      ip_sum <= '0;
      udp_sum <= 17'd17;
      payload_lost <= 1'b0;
      udp_end <= '0;
    end else if (take_marker) begin
      position <= '0;
      ip_sum <= '0;
      udp_sum <= 17'd17;
      payload_lost <= 1'b0;
      udp_end <= '0;
    end else if (take_byte) begin
      if (position != '1) position <= position + 1'b1;
      recent <= window[39:0];

      // Sum the IP header, the UDP pseudo-header and datagram
      if (in_ip_header) ip_sum <= {1'b0, ip_sum[15:0]} + {16'd0, ip_sum[16]} + {1'b0, word_value};
      if (in_udp) udp_sum <= {1'b0, udp_sum[15:0]} + {16'd0, udp_sum[16]} + {1'b0, word_value};
      if (payload_byte && !payload_write) payload_lost <= 1'b1;
      if (at_byte[40]) udp_end <= 17'd34 + {1'b0, udp_length};
    end
  end

  // Mark the position of the byte being taken, one flag for each of bytes
  // 0 to 41, so the field latches need no wide compare
  always_ff @(posedge clock) begin
    if (parser_reset || take_marker) at_byte <= 42'd1;
    else if (take_byte) at_byte <= {at_byte[40:0], 1'b0};
  end

  // Latch each field on its last byte. The fields need no reset, because
  // nothing reads them before the end marker of a frame that wrote them.
  // Wide compares are made 16 or 32 bits at a time as the bytes arrive.
  logic mac_high_ours, mac_middle_ours, mac_high_ones, mac_middle_ones;
  logic arp_header_high, ip_high_ours, arp_target_high;

  always_ff @(posedge clock) begin
    if (take_byte) begin
      if (at_byte[1]) begin
        mac_high_ours <= window[15:0] == device_mac[47:32];
        mac_high_ones <= window[15:0] == '1;
      end
      if (at_byte[3]) begin
        mac_middle_ours <= window[15:0] == device_mac[31:16];
        mac_middle_ones <= window[15:0] == '1;
      end
      if (at_byte[5]) begin
        destination_ours <= mac_high_ours && mac_middle_ours && window[15:0] == device_mac[15:0];
        destination_broadcast <= mac_high_ones && mac_middle_ones && window[15:0] == '1;
      end
      if (at_byte[11]) source_mac <= window[47:0];
      if (at_byte[13]) begin
        is_arp <= window[15:0] == 16'h0806;
        is_ipv4 <= window[15:0] == 16'h0800;
      end
      if (at_byte[14]) ip_header_ok <= entry_byte == 8'h45;
      if (at_byte[17]) begin
        total_length <= window[15:0];
        arp_header_high <= window[31:0] == 32'h0001_0800;
      end
      if (at_byte[18]) begin
        ip_end <= {1'b0, total_length} + 17'd14;
        udp_expected <= total_length - 16'd20;
      end
      if (at_byte[21]) begin
        arp_header_ok <= arp_header_high && window[31:0] == 32'h0604_0001;
        ip_unfragmented <= window[13:0] == '0;
      end
      if (at_byte[23]) ip_is_udp <= entry_byte == 8'd17;
      if (at_byte[27]) arp_sender_mac <= window[47:0];
      if (at_byte[29]) source_ip <= window[31:0];
      if (at_byte[31]) begin
        arp_sender_ip <= window[31:0];
        ip_high_ours <= window[15:0] == device_ip[31:16];
      end
      if (at_byte[33]) ip_target_ours <= ip_high_ours && window[15:0] == device_ip[15:0];
      if (at_byte[35]) source_port <= window[15:0];
      if (at_byte[37]) port_is_control <= window[15:0] == host_pkg::CONTROL_PORT;
      if (at_byte[39]) begin
        udp_length <= window[15:0];
        arp_target_high <= window[15:0] == device_ip[31:16];
      end
      if (at_byte[40]) begin
        total_ok <= total_length >= 16'd28;
        udp_matches <= udp_length == udp_expected;
        udp_fits <= udp_length >= 16'd8 && udp_length < 16'(SLOT_BYTES + 8);
      end
      if (at_byte[41]) begin
        arp_target_ours <= arp_target_high && window[15:0] == device_ip[15:0];
        udp_checksum_present <= window[15:0] != '0;
      end
    end
  end

  // Judge the frame in four steps after its end marker. The next frame
  // changes no field used here before its sixth byte.
  logic [3:0] verdict_stage;
  logic frame_good;
  logic [10:0] frame_length;
  logic [16:0] ip_total, udp_total;
  logic [17:0] udp_with_length;
  logic ip_checksum_ok, udp_checksum_ok, lengths_ok;
  logic arp_accept, udp_accept, learn_host;
  logic arp_accepted, udp_accepted, host_learned;
  logic slot_commit;

  always_ff @(posedge clock) begin
    if (parser_reset) begin
      verdict_stage <= '0;
    end else begin
      verdict_stage <= {verdict_stage[2:0], take_marker};
    end

    // Snapshot the frame
    if (take_marker) begin
      frame_good <= entry[8];
      frame_length <= position;
      ip_total <= ip_sum;
      udp_total <= udp_sum;
    end

    // Fold the sums
    if (verdict_stage[0]) begin
      ip_total <= {1'b0, ip_total[15:0]} + {16'd0, ip_total[16]};
      udp_with_length <= {2'b0, udp_total[15:0]} + {17'd0, udp_total[16]} + {2'b0, udp_length};
      lengths_ok <= total_ok && udp_matches && udp_fits && {6'd0, frame_length} >= ip_end;
    end

    if (verdict_stage[1]) begin
      ip_checksum_ok <= ip_total == 17'h0FFFF;
      udp_total <= {1'b0, udp_with_length[15:0]} + {15'd0, udp_with_length[17:16]};
    end

    if (verdict_stage[2]) begin
      arp_accepted <= arp_accept;
      udp_accepted <= udp_accept;
      host_learned <= learn_host;
    end
  end

  // Compare the senders with HOST_IP ahead of the verdict
  logic arp_sender_is_host, source_is_host;

  always_ff @(posedge clock) begin
    arp_sender_is_host <= arp_sender_ip == host_ip;
    source_is_host <= source_ip == host_ip;
  end

  // Accept ARP requests for our address and control datagrams to our port
  always_comb begin
    udp_checksum_ok = !udp_checksum_present || udp_total == 17'h0FFFF;
    arp_accept = frame_good && is_arp && arp_header_ok && arp_target_ours
                 && (destination_ours || destination_broadcast) && frame_length >= 11'd42;
    udp_accept = frame_good && is_ipv4 && destination_ours && ip_header_ok && ip_checksum_ok
                 && ip_unfragmented && ip_is_udp && ip_target_ours && port_is_control
                 && lengths_ok && udp_checksum_ok && !payload_lost;
    learn_host = frame_good && ((is_arp && arp_header_ok && arp_sender_is_host)
                 || (is_ipv4 && destination_ours && ip_header_ok && ip_checksum_ok
                     && source_is_host));
  end

  // Commit
  logic [31:0] learned_ip;
  logic learned;

  always_ff @(posedge clock) begin
    slot_commit <= 1'b0;
    if (arp_done) arp_pending <= 1'b0;
    if (request_done) begin
      slot_full[serve_slot] <= 1'b0;
      serve_slot <= !serve_slot;
    end

    if (verdict_stage[3] && !receive_reset) begin
      if (arp_accepted && !arp_pending) begin
        arp_pending <= 1'b1;
        arp_mac <= arp_sender_mac;
        arp_ip <= arp_sender_ip;
      end
      if (host_learned) begin
        learned <= 1'b1;
        learned_ip <= host_ip;
        host_mac <= is_arp ? arp_sender_mac : source_mac;
      end
      if (udp_accepted && !slot_full[write_slot]) slot_commit <= 1'b1;
    end

    // Commit a clock later, the fields are still those of this frame
    if (slot_commit) begin
      slot_full[write_slot] <= 1'b1;
      slot_length[write_slot] <= 10'(udp_length - 16'd8);
      slot_mac[write_slot] <= source_mac;
      slot_ip[write_slot] <= source_ip;
      slot_port[write_slot] <= source_port;
      write_slot <= !write_slot;
    end

    if (reset) begin
      arp_pending <= 1'b0;
      learned <= 1'b0;
      slot_full <= '0;
      write_slot <= 1'b0;
      serve_slot <= 1'b0;
      slot_commit <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) host_mac_known <= 1'b0;
    else host_mac_known <= learned && learned_ip == host_ip;
  end

  assign request_ready = slot_full[serve_slot];
  assign request_length = slot_length[serve_slot];
  assign request_mac = slot_mac[serve_slot];
  assign request_ip = slot_ip[serve_slot];
  assign request_port = slot_port[serve_slot];

  // Request buffer, one slot per datagram, read two clocks after the
  // address through the block RAM output register
  ram_sdp_registered #(.WIDTH(8), .DEPTH(2 * SLOT_BYTES)) request_buffer (
    .write_clock(clock),
    .write_enable(payload_write),
    .write_address({write_slot, payload_offset[SLOT_BITS-1:0]}),
    .write_data(entry_byte),
    .read_clock(clock),
    .read_enable(1'b1),
    .output_enable(1'b1),
    .read_address({serve_slot, request_address}),
    .read_data(request_byte)
  );

endmodule
