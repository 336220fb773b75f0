// Host interface

module host_domain #(
  // 10 ms at 125 MHz. Testbenches set a few clocks.
  parameter int PHY_RESET_CLOCKS = 1_250_000,
  parameter int MDC_HALF_PERIOD = 25
) (
  input  logic memory_clock,
  input  logic phy_rx_clock,

  // Reset branches, and the register path's leaf for the clock block's
  // status synchronisers
  input  logic memory_branch,
  input  logic phy_rx_branch,
  output logic register_reset,

  // RGMII
  input  logic rgmii_rx_control,
  input  logic [3:0] rgmii_rx_data,
  output logic rgmii_tx_clock,
  output logic rgmii_tx_control,
  output logic [3:0] rgmii_tx_data,

  // PHY management
  output logic phy_mdc,
  inout  wire  phy_mdio,
  output logic phy_reset_n,

  // Record FIFO read side
  input  fg_pkg::record_entry_t record_data,
  input  logic record_valid,
  output logic record_read,

  // Thumbnail groups from the cutter
  input  logic thumbnail_valid,
  input  logic [7:0] thumbnail_data,
  input  logic thumbnail_last,
  output logic thumbnail_ready,

  // Status and resets
  input  logic [31:0] line_now_gray,
  output logic [5:0] domain_reset_request,
  input  logic [5:0] domain_in_reset,
  input  logic [3:0] pll_locked,
  input  logic reset_event,

  // Memory domain units
  input  logic [1:0] sdram_status,
  input  logic [31:0] history_line,
  input  logic [31:0] write_overruns,
  input  logic [31:0] thumbnails_dropped,
  output logic [8:0] thumb_width,
  output logic [8:0] thumb_height,
  output logic thumbnails_enable,
  output logic numbering_stale,
  output logic numbering_cut,

  // Board slow interfaces
  output fg_pkg::register_request_t board_request,
  input  fg_pkg::register_response_t board_response,

  // Register bridges
  input  logic link_left_clock,
  input  logic link_left_reset,
  output fg_pkg::register_request_t link_left_request,
  input  fg_pkg::register_response_t link_left_response,
  input  logic link_right_clock,
  input  logic link_right_reset,
  output fg_pkg::register_request_t link_right_request,
  input  fg_pkg::register_response_t link_right_response,
  input  logic pixel_clock,
  input  logic pixel_reset,
  output fg_pkg::register_request_t pixel_request,
  input  fg_pkg::register_response_t pixel_response,
  input  logic label_clock,
  input  logic label_reset,
  output fg_pkg::register_request_t label_request,
  input  fg_pkg::register_response_t label_response
);

  // Make the leaves of the memory and receive resets
  logic control_reset, master_reset, phy_rx_reset;
  logic [1:0] bridge_reset, stream_reset;

  reset_copy register_leaf (.clock(memory_clock), .parent(memory_branch), .copy(register_reset));
  reset_copy control_leaf (.clock(memory_clock), .parent(memory_branch), .copy(control_reset));
  reset_copy master_leaf (.clock(memory_clock), .parent(memory_branch), .copy(master_reset));
  reset_copy receive_leaf (.clock(phy_rx_clock), .parent(phy_rx_branch), .copy(phy_rx_reset));

  for (genvar index = 0; index < 2; index++) begin : g_bridge_leaf
    reset_copy leaf (.clock(memory_clock), .parent(memory_branch), .copy(bridge_reset[index]));
  end

  for (genvar index = 0; index < 2; index++) begin : g_stream_leaf
    reset_copy leaf (.clock(memory_clock), .parent(memory_branch), .copy(stream_reset[index]));
  end

  // Synchronise status inputs
  logic [3:0] pll_locked_seen;
  logic [5:0] domain_in_reset_seen;
  logic reset_event_seen, reset_event_before;
  logic receive_reset;
  logic [31:0] line_gray_seen, line_now;

  sync_bits #(.WIDTH(4)) pll_sync (
    .clock(memory_clock), .reset(register_reset), .in(pll_locked), .out(pll_locked_seen));
  sync_bits #(.WIDTH(6), .RESET_VALUE(6'h3F)) domain_sync (
    .clock(memory_clock), .reset(register_reset), .in(domain_in_reset), .out(domain_in_reset_seen));
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) event_sync (
    .clock(memory_clock), .reset(control_reset), .in(reset_event), .out(reset_event_seen));
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) receive_reset_sync (
    .clock(memory_clock), .reset(control_reset), .in(phy_rx_reset), .out(receive_reset));
  // The line number comes from a handshake that no reset touches, so its
  // copy here needs none either
  sync_bits #(.WIDTH(32)) line_sync (
    .clock(memory_clock), .reset(1'b0), .in(line_now_gray), .out(line_gray_seen));

  // Convert the line number from Gray code
  always_ff @(posedge memory_clock) begin
    for (int bit_index = 0; bit_index < 32; bit_index++)
      line_now[bit_index] <= ^(line_gray_seen >> bit_index);
    reset_event_before <= control_reset || reset_event_seen;
  end

  logic session_event;
  assign session_event = reset_event_seen && !reset_event_before;

  // Registers
  logic [47:0] device_mac, host_mac;
  logic [31:0] device_ip, host_ip, session;
  logic [15:0] host_port;
  logic stream_enable, thumbnails_setting, host_mac_known;
  logic [31:0] records_sent, records_dropped, stream_sequence, thumbnails_lost;
  fg_pkg::register_request_t memory_request;
  fg_pkg::register_response_t memory_response;

  memory_registers registers (
    .clock(memory_clock),
    .reset(register_reset),
    .request(memory_request),
    .response(memory_response),
    .session(session),
    .line_now(line_now),
    .records_sent(records_sent),
    .records_dropped(records_dropped),
    .stream_sequence(stream_sequence),
    .pll_locked(pll_locked_seen),
    .domain_in_reset(domain_in_reset_seen),
    .sdram_status(sdram_status),
    .history_line(history_line),
    .write_overruns(write_overruns),
    .thumbnails_dropped(thumbnails_lost),
    .domain_reset_request(domain_reset_request),
    .device_mac(device_mac),
    .device_ip(device_ip),
    .host_ip(host_ip),
    .host_port(host_port),
    .stream_enable(stream_enable),
    .thumbnails_enable(thumbnails_setting),
    .thumb_width(thumb_width),
    .thumb_height(thumb_height)
  );

  // Receive path
  logic [9:0] frame_entry;
  logic frame_valid, frame_read;

  rgmii_receive receive_mac (
    .phy_rx_clock(phy_rx_clock),
    .phy_rx_reset(phy_rx_reset),
    .rgmii_rx_control(rgmii_rx_control),
    .rgmii_rx_data(rgmii_rx_data),
    .memory_clock(memory_clock),
    .memory_reset(control_reset),
    .frame_entry(frame_entry),
    .frame_valid(frame_valid),
    .frame_read(frame_read)
  );

  logic arp_pending, arp_done;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic request_ready, request_done;
  logic [9:0] request_length, request_address;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [7:0] request_byte;

  ethernet_receive receive_stack (
    .clock(memory_clock),
    .reset(control_reset),
    .receive_reset(receive_reset),
    .frame_entry(frame_entry),
    .frame_valid(frame_valid),
    .frame_read(frame_read),
    .device_mac(device_mac),
    .device_ip(device_ip),
    .host_ip(host_ip),
    .host_mac(host_mac),
    .host_mac_known(host_mac_known),
    .arp_pending(arp_pending),
    .arp_mac(arp_mac),
    .arp_ip(arp_ip),
    .arp_done(arp_done),
    .request_ready(request_ready),
    .request_length(request_length),
    .request_mac(request_mac),
    .request_ip(request_ip),
    .request_port(request_port),
    .request_address(request_address),
    .request_byte(request_byte),
    .request_done(request_done)
  );

  // Control protocol and register bus
  logic operation_start, operation_write, operation_done;
  logic [31:0] operation_address, operation_data, operation_result;
  logic [1:0] operation_status;
  logic response_pending, response_sent;
  logic [9:0] response_length;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [7:0] response_byte;
  logic [10:0] fetch_address;

  control_protocol control (
    .clock(memory_clock),
    .reset(control_reset),
    .request_ready(request_ready),
    .request_length(request_length),
    .request_mac(request_mac),
    .request_ip(request_ip),
    .request_port(request_port),
    .request_address(request_address),
    .request_byte(request_byte),
    .request_done(request_done),
    .session_event(session_event),
    .session(session),
    .operation_start(operation_start),
    .operation_write(operation_write),
    .operation_address(operation_address),
    .operation_data(operation_data),
    .operation_done(operation_done),
    .operation_status(operation_status),
    .operation_result(operation_result),
    .response_pending(response_pending),
    .response_length(response_length),
    .response_mac(response_mac),
    .response_ip(response_ip),
    .response_port(response_port),
    .response_address(fetch_address),
    .response_byte(response_byte),
    .response_sent(response_sent)
  );

  fg_pkg::register_request_t bus_request;
  fg_pkg::register_response_t bus_response;
  logic target_ready;

  register_master master (
    .clock(memory_clock),
    .reset(master_reset),
    .start(operation_start),
    .write(operation_write),
    .address(operation_address),
    .data(operation_data),
    .done(operation_done),
    .status(operation_status),
    .result(operation_result),
    .request(bus_request),
    .response(bus_response),
    .target_ready(target_ready)
  );

  fg_pkg::register_request_t bridge_request [4];
  fg_pkg::register_response_t bridge_response [4];
  logic [3:0] bridge_ready;

  register_router router (
    .clock(memory_clock),
    .reset(master_reset),
    .request(bus_request),
    .response(bus_response),
    .target_ready(target_ready),
    .memory_request(memory_request),
    .memory_response(memory_response),
    .board_request(board_request),
    .board_response(board_response),
    .bridge_request(bridge_request),
    .bridge_response(bridge_response),
    .bridge_ready(bridge_ready)
  );

  // One bridge per destination domain
  logic [3:0] destination_clock, destination_reset;
  fg_pkg::register_request_t destination_request [4];
  fg_pkg::register_response_t destination_response [4];

  assign destination_clock = {label_clock, pixel_clock, link_right_clock, link_left_clock};
  assign destination_reset = {label_reset, pixel_reset, link_right_reset, link_left_reset};
  assign link_left_request = destination_request[0];
  assign link_right_request = destination_request[1];
  assign pixel_request = destination_request[2];
  assign label_request = destination_request[3];
  assign destination_response[0] = link_left_response;
  assign destination_response[1] = link_right_response;
  assign destination_response[2] = pixel_response;
  assign destination_response[3] = label_response;

  for (genvar index = 0; index < 4; index++) begin : bridges
    register_bridge bridge (
      .memory_clock(memory_clock),
      .memory_reset(bridge_reset[index / 2]),
      .request(bridge_request[index]),
      .response(bridge_response[index]),
      .ready(bridge_ready[index]),
      .destination_clock(destination_clock[index]),
      .destination_reset(destination_reset[index]),
      .destination_request(destination_request[index]),
      .destination_response(destination_response[index])
    );
  end

  // Record stream
  logic stream_pending, stream_sent;
  logic [10:0] stream_length;
  logic [7:0] stream_byte;

  record_stream stream (
    .clock(memory_clock),
    .reset(stream_reset),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_read(record_read),
    .line_now(line_now),
    .pixel_in_reset(domain_in_reset_seen[2]),
    .label_in_reset(domain_in_reset_seen[3]),
    .numbering_stale,
    .numbering_cut,
    .stream_enable(stream_enable),
    .thumbnails_enable(thumbnails_setting),
    .records_sent(records_sent),
    .records_dropped(records_dropped),
    .stream_sequence(stream_sequence),
    .stream_pending(stream_pending),
    .stream_length(stream_length),
    .stream_address(fetch_address),
    .stream_byte(stream_byte),
    .stream_sent(stream_sent),
    .thumbnail_valid(thumbnail_valid),
    .thumbnail_data(thumbnail_data),
    .thumbnail_last(thumbnail_last),
    .thumbnail_ready(thumbnail_ready),
    .cutter_dropped(thumbnails_dropped),
    .thumbnails_dropped(thumbnails_lost)
  );

  // Records read with the stream off are thrown away and ask for no thumbnail
  assign thumbnails_enable = stream_enable && thumbnails_setting;

  // Transmit path
  logic transmit_idle, transmit_valid, transmit_last;
  logic [7:0] transmit_data;

  ethernet_transmit transmit_stack (
    .clock(memory_clock),
    .reset(control_reset),
    .device_mac(device_mac),
    .device_ip(device_ip),
    .host_mac(host_mac),
    .host_mac_known(host_mac_known),
    .host_ip(host_ip),
    .host_port(host_port),
    .arp_pending(arp_pending),
    .arp_mac(arp_mac),
    .arp_ip(arp_ip),
    .arp_done(arp_done),
    .response_pending(response_pending),
    .response_length(response_length),
    .response_mac(response_mac),
    .response_ip(response_ip),
    .response_port(response_port),
    .response_byte(response_byte),
    .response_sent(response_sent),
    .stream_pending(stream_pending),
    .stream_length(stream_length),
    .stream_byte(stream_byte),
    .stream_sent(stream_sent),
    .fetch_address(fetch_address),
    .transmit_idle(transmit_idle),
    .frame_valid(transmit_valid),
    .frame_data(transmit_data),
    .frame_last(transmit_last)
  );

  rgmii_transmit transmit_mac (
    .clock(memory_clock),
    .reset(control_reset),
    .frame_valid(transmit_valid),
    .frame_data(transmit_data),
    .frame_last(transmit_last),
    .idle(transmit_idle),
    .rgmii_tx_clock(rgmii_tx_clock),
    .rgmii_tx_control(rgmii_tx_control),
    .rgmii_tx_data(rgmii_tx_data)
  );

  // PHY management: MDC runs, MDIO is left released
  logic [$clog2(MDC_HALF_PERIOD)-1:0] mdc_count;

  always_ff @(posedge memory_clock) begin
    if (control_reset) begin
      mdc_count <= '0;
      phy_mdc <= 1'b0;
    end else if (mdc_count == $bits(mdc_count)'(MDC_HALF_PERIOD - 1)) begin
      mdc_count <= '0;
      phy_mdc <= !phy_mdc;
    end else begin
      mdc_count <= mdc_count + 1'b1;
    end
  end

  // Hold the PHY in reset after configuration only. The count starts from
  // its bitstream value and has no reset, so a memory reset leaves the PHY up.
  localparam int PHY_RESET_BITS = $clog2(PHY_RESET_CLOCKS + 1);
  /* verilator lint_off PROCASSINIT */
  logic [PHY_RESET_BITS-1:0] phy_reset_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge memory_clock) begin
    if (phy_reset_count != PHY_RESET_BITS'(PHY_RESET_CLOCKS))
      phy_reset_count <= phy_reset_count + 1'b1;
  end

  assign phy_reset_n = phy_reset_count == PHY_RESET_BITS'(PHY_RESET_CLOCKS);

endmodule
