// Global and memory domain registers

module memory_registers (
  input  logic clock,
  input  logic reset,

  input  fg_pkg::register_request_t request,
  output fg_pkg::register_response_t response,

  // Status
  input  logic [31:0] session,
  input  logic [31:0] line_now,
  input  logic [31:0] records_sent,
  input  logic [31:0] records_dropped,
  input  logic [31:0] stream_sequence,
  input  logic [3:0] pll_locked,
  input  logic [5:0] domain_in_reset,
  input  logic [1:0] sdram_status,
  input  logic [31:0] history_line,
  input  logic [31:0] write_overruns,
  input  logic [31:0] thumbnails_dropped,

  // Settings
  output logic [5:0] domain_reset_request,
  output logic [47:0] device_mac,
  output logic [31:0] device_ip,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic stream_enable,
  output logic thumbnails_enable,
  output logic [8:0] thumb_width,
  output logic [8:0] thumb_height
);

  localparam logic [31:0] DESIGN_ID = 32'h4647_5231;
  localparam logic [31:0] DESIGN_VERSION = 32'h0001_0000;

  // Register numbers
  typedef enum int {
    REGISTER_ID,
    REGISTER_VERSION,
    REGISTER_SESSION,
    REGISTER_DOMAIN_RESET,
    REGISTER_DOMAIN_STATUS,
    REGISTER_LINE_NOW,
    REGISTER_RECORDS_SENT,
    REGISTER_RECORDS_DROPPED,
    REGISTER_STREAM_SEQUENCE,
    REGISTER_THUMBNAILS_DROPPED,
    REGISTER_MAC_HIGH,
    REGISTER_MAC_LOW,
    REGISTER_DEVICE_IP,
    REGISTER_HOST_IP,
    REGISTER_HOST_PORT,
    REGISTER_STREAM_CONTROL,
    REGISTER_THUMB_WIDTH,
    REGISTER_THUMB_HEIGHT,
    REGISTER_SDRAM_STATUS,
    REGISTER_HISTORY_LINE,
    REGISTER_WRITE_OVERRUNS,
    REGISTER_COUNT
  } register_number_t;

  // Decode the address into a one-hot select in two registered steps. The
  // address is held for more than two clocks before the request pulse.
  logic [REGISTER_COUNT-1:0] decoded, decoded_late, selected;
  logic global_block, memory_block;
  logic [11:0] offset;

  assign offset = request.address[11:0];

  always_ff @(posedge clock) begin
    global_block <= request.address[31:12] == 20'h00000;
    memory_block <= request.address[31:12] == 20'h00030;
    decoded_late <= decoded;
  end

  always_comb begin
    decoded = '0;
    if (global_block) begin
      case (offset)
        12'h000: decoded[REGISTER_ID] = 1'b1;
        12'h004: decoded[REGISTER_VERSION] = 1'b1;
        12'h008: decoded[REGISTER_SESSION] = 1'b1;
        12'h00C: decoded[REGISTER_DOMAIN_RESET] = 1'b1;
        12'h010: decoded[REGISTER_DOMAIN_STATUS] = 1'b1;
        12'h014: decoded[REGISTER_LINE_NOW] = 1'b1;
        12'h018: decoded[REGISTER_RECORDS_SENT] = 1'b1;
        12'h01C: decoded[REGISTER_RECORDS_DROPPED] = 1'b1;
        12'h020: decoded[REGISTER_STREAM_SEQUENCE] = 1'b1;
        12'h024: decoded[REGISTER_THUMBNAILS_DROPPED] = 1'b1;
        12'h030: decoded[REGISTER_MAC_HIGH] = 1'b1;
        12'h034: decoded[REGISTER_MAC_LOW] = 1'b1;
        12'h038: decoded[REGISTER_DEVICE_IP] = 1'b1;
        12'h03C: decoded[REGISTER_HOST_IP] = 1'b1;
        12'h040: decoded[REGISTER_HOST_PORT] = 1'b1;
        12'h044: decoded[REGISTER_STREAM_CONTROL] = 1'b1;
        default: ;
      endcase
    end
    if (memory_block) begin
      case (offset)
        12'h000: decoded[REGISTER_THUMB_WIDTH] = 1'b1;
        12'h004: decoded[REGISTER_THUMB_HEIGHT] = 1'b1;
        12'h008: decoded[REGISTER_SDRAM_STATUS] = 1'b1;
        12'h00C: decoded[REGISTER_HISTORY_LINE] = 1'b1;
        12'h010: decoded[REGISTER_WRITE_OVERRUNS] = 1'b1;
        default: ;
      endcase
    end
  end

  // Read values
  logic [31:0] values [REGISTER_COUNT];
  logic [31:0] read_value;

  always_comb begin
    values[REGISTER_ID] = DESIGN_ID;
    values[REGISTER_VERSION] = DESIGN_VERSION;
    values[REGISTER_SESSION] = session;
    values[REGISTER_DOMAIN_RESET] = {26'd0, domain_reset_request};
    values[REGISTER_DOMAIN_STATUS] = {18'd0, domain_in_reset, 4'd0, pll_locked};
    values[REGISTER_LINE_NOW] = line_now;
    values[REGISTER_RECORDS_SENT] = records_sent;
    values[REGISTER_RECORDS_DROPPED] = records_dropped;
    values[REGISTER_STREAM_SEQUENCE] = stream_sequence;
    values[REGISTER_THUMBNAILS_DROPPED] = thumbnails_dropped;
    values[REGISTER_MAC_HIGH] = {16'd0, device_mac[47:32]};
    values[REGISTER_MAC_LOW] = device_mac[31:0];
    values[REGISTER_DEVICE_IP] = device_ip;
    values[REGISTER_HOST_IP] = host_ip;
    values[REGISTER_HOST_PORT] = {16'd0, host_port};
    values[REGISTER_STREAM_CONTROL] = {30'd0, thumbnails_enable, stream_enable};
    values[REGISTER_THUMB_WIDTH] = {23'd0, thumb_width};
    values[REGISTER_THUMB_HEIGHT] = {23'd0, thumb_height};
    values[REGISTER_SDRAM_STATUS] = {30'd0, sdram_status};
    values[REGISTER_HISTORY_LINE] = history_line;
    values[REGISTER_WRITE_OVERRUNS] = write_overruns;

    // AND-OR selection keeps the multiplexer shallow
    read_value = '0;
    for (int index = 0; index < REGISTER_COUNT; index++)
      read_value |= selected[index] ? values[index] : '0;
  end

  // Access a clock after the decode, answer a clock later. A write to a
  // read-only register completes with no effect.
  logic pending, pending_write;
  logic [31:0] pending_data;
  logic [3:0] phy_rx_held;

  always_ff @(posedge clock) begin
    pending <= request.valid;
    if (request.valid) begin
      selected <= decoded_late;
      pending_write <= request.write;
      pending_data <= request.data;
    end

    response.valid <= pending;
    response.status <= selected != 0 ? fg_pkg::STATUS_DONE : fg_pkg::STATUS_NO_REGISTER;
    response.data <= pending_write ? '0 : read_value;

    // Clear the phy_rx bit 16 clocks after that domain shows in reset,
    // because every request that could clear it arrives through phy_rx
    if (domain_reset_request[5] && domain_in_reset[5]) phy_rx_held <= phy_rx_held + 1'b1;
    if (phy_rx_held == 4'd15) domain_reset_request[5] <= 1'b0;
    if (!domain_reset_request[5]) phy_rx_held <= '0;

    if (pending && pending_write) begin
      if (selected[REGISTER_DOMAIN_RESET]) begin
        domain_reset_request[3:0] <= pending_data[3:0];
        if (pending_data[5]) domain_reset_request[5] <= 1'b1;
      end
      if (selected[REGISTER_MAC_HIGH]) device_mac[47:32] <= pending_data[15:0];
      if (selected[REGISTER_MAC_LOW]) device_mac[31:0] <= pending_data;
      if (selected[REGISTER_DEVICE_IP]) device_ip <= pending_data;
      if (selected[REGISTER_HOST_IP]) host_ip <= pending_data;
      if (selected[REGISTER_HOST_PORT]) host_port <= pending_data[15:0];
      if (selected[REGISTER_STREAM_CONTROL]) {thumbnails_enable, stream_enable} <= pending_data[1:0];
      if (selected[REGISTER_THUMB_WIDTH]) thumb_width <= pending_data[8:0];
      if (selected[REGISTER_THUMB_HEIGHT]) thumb_height <= pending_data[8:0];
    end

    if (reset) begin
      pending <= 1'b0;
      selected <= '0;
      response.valid <= 1'b0;
      domain_reset_request <= '0;
      phy_rx_held <= '0;
      device_mac <= 48'h0250_C2A4_4701;
      device_ip <= 32'hC0A8_0164;
      host_ip <= 32'hC0A8_0101;
      host_port <= 16'h4648;
      stream_enable <= 1'b1;
      thumbnails_enable <= 1'b0;
      thumb_width <= 9'd64;
      thumb_height <= 9'd64;
    end
  end

endmodule
