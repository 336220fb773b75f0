// Flat field and seam gain

module flat_field
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  pixel_word_t raw,
  input  logic [17:0] seam_gain,

  input  logic coef_write,
  input  logic [11:0] coef_index,
  input  logic [35:6] coef_data,

  output pixel_word_t corrected
);

  localparam logic [29:0] UNITY = 30'h0001_0000;

  // Address the coefficients by word, one clock ahead of the read
  logic [10:0] word_index, next_address, read_address;
  logic reading;

  assign next_address = raw.start ? '0 : word_index;

  always_ff @(posedge clock) begin
    if (raw.valid) word_index <= next_address + 1'b1;
    read_address <= next_address;
    reading <= raw.valid;
    if (reset) begin
      word_index <= '0;
      reading <= 1'b0;
    end
  end

  // Store in a clock whose read is another word, decided one clock ahead
  logic store_bank, store_go;

  // Start with no write pending, because the banks' first clock edge comes
  // before the domain reset reaches these flip-flops
  /* verilator lint_off PROCASSINIT */
  logic store_pending = 1'b0;
  logic write_even = 1'b0;
  logic write_odd = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [10:0] store_address, write_address;
  logic [29:0] store_data, write_data;

  assign store_go = store_pending && !(raw.valid && store_address == next_address);

  always_ff @(posedge clock) begin
    write_even <= store_go && !store_bank;
    write_odd <= store_go && store_bank;
    write_address <= store_address;
    write_data <= store_data;

    if (coef_write) begin
      store_bank <= coef_index[0];
      store_address <= coef_index[11:1];
      store_data <= coef_data[35:6];
    end
    if (reset) store_pending <= 1'b0;
    else if (coef_write) store_pending <= 1'b1;
    else if (store_go) store_pending <= 1'b0;

    if (reset) begin
      write_even <= 1'b0;
      write_odd <= 1'b0;
    end
  end

  logic [29:0] coef_even, coef_odd, read_even, read_odd;

  pixel_ram #(.WIDTH(30), .DEPTH(HEAD_WORDS), .FILL(UNITY)) even_bank (
    .clock,
    .write_enable(write_even),
    .write_address,
    .write_data,
    .read_enable(reading),
    .read_address,
    .read_data(read_even)
  );

  pixel_ram #(.WIDTH(30), .DEPTH(HEAD_WORDS), .FILL(UNITY)) odd_bank (
    .clock,
    .write_enable(write_odd),
    .write_address,
    .write_data,
    .read_enable(reading),
    .read_address,
    .read_data(read_odd)
  );

  // Register the RAM outputs, whose clock-to-output delay is long
  always_ff @(posedge clock) begin
    coef_even <= read_even;
    coef_odd <= read_odd;
  end

  // Carry the word along the pipeline. Icarus cannot select a member of an
  // array element, so the valid flag is cleared through a function and the
  // stages that are read are copied out whole, of which some fields go unused.
  pixel_word_t stage [1:7];
  /* verilator lint_off UNUSEDSIGNAL */
  pixel_word_t offset_stage, gain_stage;
  /* verilator lint_on UNUSEDSIGNAL */
  pixel_word_t last_stage;

  function automatic pixel_word_t unless_reset(input pixel_word_t word, input logic clear);
    pixel_word_t result;
    result = word;
    if (clear) result.valid = 1'b0;
    return result;
  endfunction

  always_ff @(posedge clock) begin
    stage[1] <= unless_reset(raw, reset);
    for (int s = 2; s <= 7; s++) stage[s] <= unless_reset(stage[s-1], reset);
  end

  assign offset_stage = stage[3];
  assign gain_stage = stage[5];
  assign last_stage = stage[7];

  // Subtract the offset
  logic [11:0] net_even, net_odd;
  logic [17:0] gain_even, gain_odd;
  logic [11:0] offset_even, offset_odd;

  assign offset_even = coef_even[29:18];
  assign offset_odd = coef_odd[29:18];

  always_ff @(posedge clock) begin
    net_even <= offset_stage.pixel_even > offset_even ? offset_stage.pixel_even - offset_even : '0;
    net_odd <= offset_stage.pixel_odd > offset_odd ? offset_stage.pixel_odd - offset_odd : '0;
    gain_even <= coef_even[17:0];
    gain_odd <= coef_odd[17:0];
  end

  // Apply the pixel gain
  logic [29:0] product_even, product_odd;

  always_ff @(posedge clock) begin
    product_even <= net_even * gain_even;
    product_odd <= net_odd * gain_odd;
  end

  // Round to Q14.0 and pick up the line's seam gain
  logic [13:0] flat_even, flat_odd;
  logic [17:0] line_gain;

  function automatic logic [13:0] round_flat(input logic [29:0] product);
    logic [14:0] rounded;
    rounded = 15'((31'(product) + 31'd32768) >> 16);
    return rounded > 15'd16383 ? 14'd16383 : rounded[13:0];
  endfunction

  always_ff @(posedge clock) begin
    flat_even <= round_flat(product_even);
    flat_odd <= round_flat(product_odd);
    if (gain_stage.valid && gain_stage.start) line_gain <= seam_gain;
    if (reset) line_gain <= 18'h04000;
  end

  // Apply the seam gain
  logic [31:0] scaled_even, scaled_odd;

  always_ff @(posedge clock) begin
    scaled_even <= flat_even * line_gain;
    scaled_odd <= flat_odd * line_gain;
  end

  // Round and saturate to 12 bits
  function automatic logic [11:0] round_pixel(input logic [31:0] scaled);
    logic [18:0] rounded;
    rounded = 19'((33'(scaled) + 33'd8192) >> 14);
    return rounded > 19'd4095 ? 12'd4095 : rounded[11:0];
  endfunction

  always_ff @(posedge clock) begin
    corrected <= last_stage;
    corrected.pixel_even <= last_stage.blank ? '0 : round_pixel(scaled_even);
    corrected.pixel_odd <= last_stage.blank ? '0 : round_pixel(scaled_odd);
    if (reset) corrected.valid <= 1'b0;
  end

endmodule
