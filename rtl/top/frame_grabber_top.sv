// Frame grabber top level

module frame_grabber_top
  import fg_pkg::*;
(
  // Heads
  input  logic [15:0] head_data_p,
  input  logic [15:0] head_data_n,
  input  logic [3:0] head_clock_p,
  input  logic [3:0] head_clock_n,
  output logic [3:0] head_reference_p,
  output logic [3:0] head_reference_n,
  output logic [3:0] head_trigger_p,
  output logic [3:0] head_trigger_n,
  output logic [3:0] head_serial_out_p,
  output logic [3:0] head_serial_out_n,
  input  logic [3:0] head_serial_in_p,
  input  logic [3:0] head_serial_in_n,

  // PLL references
  input  logic reference_left,
  input  logic reference_right,
  input  logic reference_upper_left,
  input  logic reference_upper_right,

  // SDRAM
  inout  wire  [63:0] sdram_dq,
  output logic [7:0] sdram_dqm,
  output logic [11:0] sdram_address,
  output logic [1:0] sdram_bank,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic sdram_cke,
  output logic [1:0] sdram_clock,

  // RGMII and PHY management
  input  logic rgmii_rx_clock,
  input  logic rgmii_rx_control,
  input  logic [3:0] rgmii_rx_data,
  output logic rgmii_tx_clock,
  output logic rgmii_tx_control,
  output logic [3:0] rgmii_tx_data,
  output logic phy_mdc,
  inout  wire  phy_mdio,
  output logic phy_reset_n,
  input  logic phy_interrupt_n,

  // Encoder, trigger, strobes, I2C and LEDs
  input  logic encoder_a,
  input  logic encoder_b,
  input  logic encoder_z,
  input  logic trigger_in,
  output logic [1:0] strobe_out,
  inout  wire  i2c_scl,
  inout  wire  i2c_sda,
  output logic [3:0] status_led,

  // Configuration flash
  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso
);

  // Clocks and resets
  logic [1:0] edge_clock, link_clock, gearbox_reset;
  logic pixel_clock, label_clock, memory_clock;

  // Keep the domain roots at the top, where the reset load check and the
  // testbenches find them. Only the clock block's branches load them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] link_reset;
  logic pixel_reset, label_reset, memory_reset, phy_rx_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] link_branch;
  logic [3:0] pixel_branch;
  logic [2:0] label_branch;
  logic [3:2] memory_branch;
  logic phy_rx_branch;
  logic status_reset;
  logic [5:0] domain_reset_request, domain_in_reset;
  logic [3:0] pll_locked;
  logic reset_event;

  // Buffer the PHY receive clock in the netlist, as the clock block does
  // with its fabric-only clocks, so that nextpnr serves it last
  logic phy_rx_clock;

  DCCA phy_rx_buffer (.CLKI(rgmii_rx_clock), .CE(1'b1), .CLKO(phy_rx_clock));

  clock_reset clocks (
    .reference_left(reference_left),
    .reference_right(reference_right),
    .reference_upper_left(reference_upper_left),
    .reference_upper_right(reference_upper_right),
    .phy_rx_clock(phy_rx_clock),
    .edge_clock(edge_clock),
    .link_clock(link_clock),
    .link_reset(link_reset),
    .gearbox_reset(gearbox_reset),
    .pixel_clock(pixel_clock),
    .pixel_reset(pixel_reset),
    .label_clock(label_clock),
    .label_reset(label_reset),
    .memory_clock(memory_clock),
    .memory_reset(memory_reset),
    .phy_rx_reset(phy_rx_reset),
    .link_branch(link_branch),
    .pixel_branch(pixel_branch),
    .label_branch(label_branch),
    .memory_branch(memory_branch),
    .phy_rx_branch(phy_rx_branch),
    .head_reference(head_reference_p),
    .sdram_clock(sdram_clock),
    .status_reset(status_reset),
    .domain_reset_request(domain_reset_request),
    .domain_in_reset(domain_in_reset),
    .pll_locked(pll_locked),
    .reset_event(reset_event)
  );

  // Leaves of the pixel domain that serve the link FIFOs' read ends
  logic [HEADS-1:0] pixel_head_reset;

  // Link receivers, heads 0 and 1 on the left side and 2 and 3 on the right
  logic [28:0] link_data [HEADS];
  logic [HEADS-1:0] link_valid, link_read;
  logic [HEADS-1:0] link_locked, link_training, link_lost;
  logic [HEADS-1:0][2:0] clock_slip;
  logic [HEADS-1:0][3:0][6:0] data_taps;
  logic [HEADS-1:0][15:0] word_errors;
  logic [HEADS-1:0][31:0] retrains;

  for (genvar head = 0; head < HEADS; head++) begin : g_head
    localparam int SIDE = head / 2;
    logic [1:0] receiver_reset;

    for (genvar index = 0; index < 2; index++) begin : g_leaf
      reset_copy leaf (.clock(link_clock[SIDE]), .parent(link_branch[SIDE]), .copy(receiver_reset[index]));
    end

    link_receiver receiver (
      .edge_clock(edge_clock[SIDE]),
      .clock(link_clock[SIDE]),
      .reset(receiver_reset),
      .gearbox_reset(gearbox_reset[SIDE]),
      .data_pad(head_data_p[4 * head +: 4]),
      .clock_pad(head_clock_p[head]),
      .pixel_clock(pixel_clock),
      .pixel_reset(pixel_head_reset[head]),
      .link_read(link_read[head]),
      .link_data(link_data[head]),
      .link_valid(link_valid[head]),
      .locked(link_locked[head]),
      .training(link_training[head]),
      .lost(link_lost[head]),
      .clock_slip(clock_slip[head]),
      .data_taps(data_taps[head]),
      .word_errors(word_errors[head]),
      .retrains(retrains[head])
    );
  end

  register_request_t [1:0] link_request;
  register_response_t [1:0] link_response;
  logic [1:0] link_registers_reset;

  // The registers' leaf also serves the bridge's destination side
  for (genvar side = 0; side < 2; side++) begin : g_side
    reset_copy leaf (.clock(link_clock[side]), .parent(link_branch[side]), .copy(link_registers_reset[side]));

    link_registers #(.FIRST_HEAD(2 * side)) registers (
      .clock(link_clock[side]),
      .reset(link_registers_reset[side]),
      .request(link_request[side]),
      .response(link_response[side]),
      .locked(link_locked[2 * side +: 2]),
      .training(link_training[2 * side +: 2]),
      .lost(link_lost[2 * side +: 2]),
      .clock_slip(clock_slip[2 * side +: 2]),
      .data_taps(data_taps[2 * side +: 2]),
      .word_errors(word_errors[2 * side +: 2]),
      .retrains(retrains[2 * side +: 2])
    );
  end

  assign status_led = link_locked;

  // Pixel domain and seam correlators
  logic [HEADS-1:0] run_write, run_full;
  logic label_reset_seen;
  logic [77:0] run_write_data [HEADS];
  logic [31:0] line_now;
  logic [HEADS-1:0] trigger_serial;
  logic [1:0] strobe;
  register_request_t pixel_request;
  register_response_t pixel_response;
  pixel_word_t history [HEADS];
  logic [1:0] seam_mode [SEAMS];
  logic [12:0] window_lines [SEAMS];
  logic [31:0] min_energy [SEAMS];
  logic [4:0] margin_shift [SEAMS];
  logic [4:0] gain_tolerance_shift [SEAMS];
  logic [1:0] reference_head;
  logic [SEAMS-1:0] target_write, window_accepted, window_held;
  logic signed [5:0] target_value [SEAMS];
  logic [HEADS-1:0] gain_step_up, gain_step_down;
  logic [8:0] last_peak [SEAMS];

  correlators seam_correlators (
    .clock(pixel_clock),
    .branch({pixel_branch[REGION_RIGHT], pixel_branch[REGION_MIDDLE], pixel_branch[REGION_LEFT]}),
    .history(history),
    .seam_mode(seam_mode),
    .window_lines(window_lines),
    .min_energy(min_energy),
    .margin_shift(margin_shift),
    .gain_tolerance_shift(gain_tolerance_shift),
    .reference_head(reference_head),
    .target_write(target_write),
    .target_value(target_value),
    .gain_step_up(gain_step_up),
    .gain_step_down(gain_step_down),
    .last_peak(last_peak),
    .window_accepted(window_accepted),
    .window_held(window_held)
  );

  // Line place of each head for the stitcher, which takes the offsets for
  // its metadata from the seam positions
  logic [13:0] history_x_start [HEADS], history_seam_left [HEADS], history_seam_right [HEADS];

  logic pixel_line_reset, pixel_registers_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  pixel_domain pixel (
    .clock(pixel_clock),
    .branch(pixel_branch),
    .head_reset(pixel_head_reset),
    .line_reset(pixel_line_reset),
    .registers_reset(pixel_registers_reset),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_read(link_read),
    .link_locked_async(link_locked),
    .run_write(run_write),
    .run_data(run_write_data),
    .run_full(run_full),
    .label_reset(label_reset_seen),
    .history(history),
    .history_x_start(history_x_start),
    .history_seam_left(history_seam_left),
    .history_seam_right(history_seam_right),
    .offset_applied(),
    .seam_gain(),
    .seam_mode(seam_mode),
    .window_lines(window_lines),
    .min_energy(min_energy),
    .margin_shift(margin_shift),
    .gain_tolerance_shift(gain_tolerance_shift),
    .reference_head(reference_head),
    .target_write(target_write),
    .target_value(target_value),
    .gain_step_up(gain_step_up),
    .gain_step_down(gain_step_down),
    .last_peak(last_peak),
    .window_accepted(window_accepted),
    .window_held(window_held),
    .line_now(line_now),
    .line_start(),
    .encoder_a(encoder_a),
    .encoder_b(encoder_b),
    .encoder_z(encoder_z),
    .trigger_in(trigger_in),
    .trigger_serial(trigger_serial),
    .strobe(strobe),
    .request(pixel_request),
    .response(pixel_response)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign head_trigger_p = trigger_serial;
  assign strobe_out = strobe;

  // Label domain
  logic [HEADS-1:0][77:0] run_read_data;
  logic [HEADS-1:0] run_valid, run_read;
  logic record_write, record_full, record_none_free;
  record_entry_t record_write_data;
  register_request_t label_request;
  register_response_t label_response;
  logic [HEADS-1:0] label_run_reset;
  logic label_record_reset, label_registers_reset;

  // The merged line number has no user until the stitcher exists
  /* verilator lint_off PINCONNECTEMPTY */
  label_domain label (
    .clock(label_clock),
    .branch(label_branch),
    .run_reset(label_run_reset),
    .record_reset(label_record_reset),
    .registers_reset(label_registers_reset),
    .run_data(run_read_data),
    .run_valid(run_valid),
    .run_read(run_read),
    .record_write(record_write),
    .record_data(record_write_data),
    .record_full(record_full),
    .record_none_free(record_none_free),
    .request(label_request),
    .response(label_response),
    .merged_line(),
    .merged_valid()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Crossings between the pixel, label and memory domains
  logic record_read, record_valid;
  record_entry_t record_read_data;
  logic [31:0] line_now_gray;

  logic memory_controller_reset;

  crossings crossing (
    .pixel_clock(pixel_clock),
    .label_clock(label_clock),
    .memory_clock(memory_clock),
    .run_write_reset(pixel_head_reset),
    .run_read_reset(label_run_reset),
    .record_write_reset(label_record_reset),
    .record_read_reset(memory_controller_reset),
    .line_reset(pixel_line_reset),
    .run_write(run_write),
    .run_write_data(run_write_data),
    .run_full(run_full),
    .label_reset_seen(label_reset_seen),
    .run_read(run_read),
    .run_read_data(run_read_data),
    .run_valid(run_valid),
    .record_write(record_write),
    .record_write_data(record_write_data),
    .record_full(record_full),
    .record_none_free(record_none_free),
    .record_read(record_read),
    .record_read_data(record_read_data),
    .record_valid(record_valid),
    .line_now(line_now),
    .line_now_gray(line_now_gray)
  );

  // History, SDRAM and thumbnails. The cutter follows the record FIFO's read
  // side, where the record stream numbers every record it takes.
  logic [1:0] sdram_status;
  logic [31:0] history_line, write_overruns, thumbnails_dropped;
  logic [8:0] thumb_width, thumb_height;
  logic thumbnails_enable, thumbnail_valid, thumbnail_last, thumbnail_ready;
  logic numbering_stale, numbering_cut;
  logic [7:0] thumbnail_data;

  memory_domain memory (
    .pixel_clock(pixel_clock),
    .pixel_branch(pixel_branch[REGION_FREE]),
    .history(history),
    .history_x_start(history_x_start),
    .history_seam_left(history_seam_left),
    .history_seam_right(history_seam_right),
    .clock(memory_clock),
    .branch(memory_branch),
    .controller_reset(memory_controller_reset),
    .record_taken(record_read && record_valid),
    .record(record_read_data),
    .thumb_width(thumb_width),
    .thumb_height(thumb_height),
    .thumbnails_enable(thumbnails_enable),
    .numbering_stale(numbering_stale),
    .numbering_cut(numbering_cut),
    .sdram_status(sdram_status),
    .history_line(history_line),
    .write_overruns(write_overruns),
    .thumbnails_dropped(thumbnails_dropped),
    .thumbnail_valid(thumbnail_valid),
    .thumbnail_data(thumbnail_data),
    .thumbnail_last(thumbnail_last),
    .thumbnail_ready(thumbnail_ready),
    .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm),
    .sdram_address(sdram_address),
    .sdram_bank(sdram_bank),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_cke(sdram_cke)
  );

  // Memory domain and Ethernet
  register_request_t board_request;
  register_response_t board_response;

  /* verilator lint_off PINCONNECTEMPTY */
  host_domain host (
    .memory_clock(memory_clock),
    .phy_rx_clock(phy_rx_clock),
    .memory_branch(memory_branch[REGION_FREE]),
    .phy_rx_branch(phy_rx_branch),
    .register_reset(status_reset),
    .rgmii_rx_control(rgmii_rx_control),
    .rgmii_rx_data(rgmii_rx_data),
    .rgmii_tx_clock(rgmii_tx_clock),
    .rgmii_tx_control(rgmii_tx_control),
    .rgmii_tx_data(rgmii_tx_data),
    .phy_mdc(phy_mdc),
    .phy_mdio(phy_mdio),
    .phy_reset_n(phy_reset_n),
    .record_data(record_read_data),
    .record_valid(record_valid),
    .record_read(record_read),
    .thumbnail_valid(thumbnail_valid),
    .thumbnail_data(thumbnail_data),
    .thumbnail_last(thumbnail_last),
    .thumbnail_ready(thumbnail_ready),
    .line_now_gray(line_now_gray),
    .domain_reset_request(domain_reset_request),
    .domain_in_reset(domain_in_reset),
    .pll_locked(pll_locked),
    .reset_event(reset_event),
    .sdram_status(sdram_status),
    .history_line(history_line),
    .write_overruns(write_overruns),
    .thumbnails_dropped(thumbnails_dropped),
    .thumb_width(thumb_width),
    .thumb_height(thumb_height),
    .thumbnails_enable(thumbnails_enable),
    .numbering_stale(numbering_stale),
    .numbering_cut(numbering_cut),
    .board_request(board_request),
    .board_response(board_response),
    .link_left_clock(link_clock[0]),
    .link_left_reset(link_registers_reset[0]),
    .link_left_request(link_request[0]),
    .link_left_response(link_response[0]),
    .link_right_clock(link_clock[1]),
    .link_right_reset(link_registers_reset[1]),
    .link_right_request(link_request[1]),
    .link_right_response(link_response[1]),
    .pixel_clock(pixel_clock),
    .pixel_reset(pixel_registers_reset),
    .pixel_request(pixel_request),
    .pixel_response(pixel_response),
    .label_clock(label_clock),
    .label_reset(label_registers_reset),
    .label_request(label_request),
    .label_response(label_response)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Head setup links, I2C and flash
  logic i2c_scl_low, i2c_sda_low;
  logic [1:0] board_reset;

  for (genvar index = 0; index < 2; index++) begin : g_board_leaf
    reset_copy leaf (.clock(memory_clock), .parent(memory_branch[REGION_FREE]), .copy(board_reset[index]));
  end

  board_registers board (
    .clock(memory_clock),
    .reset(board_reset),
    .request(board_request),
    .response(board_response),
    .serial_out(head_serial_out_p),
    .serial_in(head_serial_in_p),
    .i2c_scl_low(i2c_scl_low),
    .i2c_sda_low(i2c_sda_low),
    .i2c_scl(i2c_scl),
    .i2c_sda(i2c_sda),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // Read_slang turns a plain 'z into an undefined driver, so the open-drain
  // pins are tristates with an enable
  assign i2c_scl = i2c_scl_low ? 1'b0 : 1'bz;
  assign i2c_sda = i2c_sda_low ? 1'b0 : 1'bz;

  // The LVDS pads make the complement pins in hardware and synthesis deletes
  // these ports, so drive them for the simulation models only
`ifndef SYNTHESIS
  assign head_reference_n = ~head_reference_p;
  assign head_trigger_n = ~head_trigger_p;
  assign head_serial_out_n = ~head_serial_out_p;
`endif

  // Inputs that no unit reads yet, and the complements that the pads handle
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{head_data_n, head_clock_n, head_serial_in_n, phy_interrupt_n};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
