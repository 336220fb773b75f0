// Background and defect classification

module defect_detector
  import fg_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  pixel_word_t pixels,

  input  logic [11:0] dark_threshold,
  input  logic [11:0] bright_threshold,
  input  logic [3:0] rate_normal,
  input  logic [3:0] rate_defect,
  input  logic [13:0] x_start,
  input  logic [13:0] seam_left,
  input  logic [13:0] seam_right,
  input  logic [11:0] owned_first,
  input  logic [11:0] owned_last,

  output logic run_write,
  output logic [77:0] run_data,
  input  logic run_full,
  input  logic label_reset,
  output logic overflow_line
);

  // Capture the line's settings on its first word
  logic line_first, line_blank;
  logic [11:0] line_dark, line_bright, line_owned_first, line_owned_last;
  logic [3:0] line_rate_normal, line_rate_defect;
  logic [13:0] line_x_start, line_seam_left, line_seam_right;
  logic [31:0] line_number;

  always_ff @(posedge clock) begin
    if (pixels.valid && pixels.start) begin
      line_first <= pixels.first;
      line_blank <= pixels.blank;
      line_dark <= dark_threshold;
      line_bright <= bright_threshold;
      line_rate_normal <= rate_normal;
      line_rate_defect <= rate_defect;
      line_owned_first <= owned_first;
      line_owned_last <= owned_last;
      line_x_start <= x_start;
      line_seam_left <= seam_left;
      line_seam_right <= seam_right;
      line_number <= pixels.line;
    end
  end

  // Read the background of both pixels
  logic [10:0] word_index, read_address;

  assign read_address = pixels.start ? '0 : word_index;

  always_ff @(posedge clock) begin
    if (reset) word_index <= '0;
    else if (pixels.valid) word_index <= read_address + 1'b1;
  end

  logic write_enable;
  logic [10:0] write_address;
  logic [15:0] write_even, write_odd, read_even, read_odd;

  pixel_ram #(.WIDTH(16), .DEPTH(HEAD_WORDS)) even_bank (
    .clock,
    .write_enable,
    .write_address,
    .write_data(write_even),
    .read_enable(pixels.valid),
    .read_address,
    .read_data(read_even)
  );

  pixel_ram #(.WIDTH(16), .DEPTH(HEAD_WORDS)) odd_bank (
    .clock,
    .write_enable,
    .write_address,
    .write_data(write_odd),
    .read_enable(pixels.valid),
    .read_address,
    .read_data(read_odd)
  );

  // Carry the word to the classifier
  typedef struct packed {
    logic valid;
    logic start;
    logic finish;
    logic blank;
    logic [11:0] pixel_odd;
    logic [11:0] pixel_even;
  } word_t;

  word_t word_1, word_2, word_3;
  logic [10:0] index_1, index_2, index_3;

  always_ff @(posedge clock) begin
    word_1 <= '{pixels.valid, pixels.start, pixels.finish, pixels.blank,
                pixels.pixel_odd, pixels.pixel_even};
    index_1 <= read_address;
    word_2 <= word_1;
    index_2 <= index_1;
    word_3 <= word_2;
    index_3 <= index_2;
    if (reset) begin
      word_1.valid <= 1'b0;
      word_2.valid <= 1'b0;
      word_3.valid <= 1'b0;
    end
  end

  // Register the background and move the thresholds onto the pixel
  typedef struct packed {
    logic [15:0] background;
    logic [12:0] dark_level;
    logic signed [13:0] bright_level;
    logic owned;
  } prepared_t;

  function automatic prepared_t prepare(input logic [15:0] background, input logic [11:0] value,
                                        input logic [11:0] index, input logic [11:0] dark_limit,
                                        input logic [11:0] bright_limit,
                                        input logic [11:0] first, input logic [11:0] last);
    prepared_t result;
    result.background = background;
    result.dark_level = 13'(value) + 13'(dark_limit);
    result.bright_level = $signed(14'(value)) - $signed(14'(bright_limit));
    result.owned = index >= first && index <= last;
    return result;
  endfunction

  prepared_t even_2, odd_2;

  always_ff @(posedge clock) begin
    even_2 <= prepare(read_even, word_1.pixel_even, {index_1, 1'b0}, line_dark, line_bright,
                      line_owned_first, line_owned_last);
    odd_2 <= prepare(read_odd, word_1.pixel_odd, {index_1, 1'b1}, line_dark, line_bright,
                     line_owned_first, line_owned_last);
  end

  // Classify and form the background step
  typedef struct packed {
    logic defect;
    logic polarity;
    logic [11:0] contrast;
    logic signed [16:0] difference;
    logic [15:0] background;
    logic [3:0] rate;
  } classified_t;

  function automatic classified_t classify(input prepared_t pixel, input logic [11:0] value,
                                           input logic enable, input logic [3:0] normal,
                                           input logic [3:0] slow);
    classified_t result;
    logic [11:0] level;
    logic dark, bright;
    level = pixel.background[15:4];
    dark = pixel.dark_level < 13'(level);
    bright = pixel.bright_level > $signed(14'(level));
    result.defect = enable && pixel.owned && (dark || bright);
    result.polarity = bright;
    result.contrast = bright ? value - level : level - value;
    result.difference = $signed({1'b0, value, 4'b0000}) - $signed({1'b0, pixel.background});
    result.background = pixel.background;
    result.rate = (dark || bright) ? slow : normal;
    return result;
  endfunction

  classified_t even_3, odd_3;
  logic enable_2;

  assign enable_2 = !line_first && !line_blank;

  always_ff @(posedge clock) begin
    even_3 <= classify(even_2, word_2.pixel_even, enable_2, line_rate_normal, line_rate_defect);
    odd_3 <= classify(odd_2, word_2.pixel_odd, enable_2, line_rate_normal, line_rate_defect);
  end

  // Find whether a pixel continues the run of the pixel before it
  typedef struct packed {
    logic defect;
    logic polarity;
    logic [11:0] contrast;
  } found_t;

  found_t even_4, odd_4;
  word_t word_4;
  logic held_defect, held_polarity, joins_before, joins_pair;

  always_ff @(posedge clock) begin
    even_4 <= '{even_3.defect, even_3.polarity, even_3.contrast};
    odd_4 <= '{odd_3.defect, odd_3.polarity, odd_3.contrast};
    word_4 <= word_3;
    joins_before <= !word_3.start && even_3.defect && held_defect
                    && even_3.polarity == held_polarity;
    joins_pair <= even_3.defect && odd_3.defect && even_3.polarity == odd_3.polarity;
    if (word_3.valid) begin
      held_defect <= odd_3.defect;
      held_polarity <= odd_3.polarity;
    end
    if (reset) word_4.valid <= 1'b0;
  end

  // Form the background step, rising by at least one
  function automatic logic signed [16:0] pull(input logic signed [16:0] difference,
                                              input logic [3:0] rate);
    logic [16:0] kept_bits;
    logic small_rise;

    // A rise below one step has no bits left above the shift
    kept_bits = 17'h1FFFF << rate;
    small_rise = !difference[16] && difference != 0 && (difference & kept_bits) == 0;
    return small_rise ? 17'sd1 : difference >>> rate;
  endfunction

  logic signed [16:0] step_even, step_odd;
  logic [15:0] base_even, base_odd;
  logic [11:0] value_even, value_odd;
  logic [10:0] index_4;

  always_ff @(posedge clock) begin
    step_even <= pull(even_3.difference, even_3.rate);
    step_odd <= pull(odd_3.difference, odd_3.rate);
    base_even <= even_3.background;
    base_odd <= odd_3.background;
    value_even <= word_3.pixel_even;
    value_odd <= word_3.pixel_odd;
    index_4 <= index_3;
  end

  // Write it back, or load the pixel on a first line
  always_ff @(posedge clock) begin
    write_enable <= word_4.valid && !line_blank;
    write_address <= index_4;
    write_even <= line_first ? {value_even, 4'b0000} : 16'($signed({1'b0, base_even}) + step_even);
    write_odd <= line_first ? {value_odd, 4'b0000} : 16'($signed({1'b0, base_odd}) + step_odd);
    if (reset) write_enable <= 1'b0;
  end

  // Encode the runs
  run_encoder encoder (
    .clock,
    .reset,
    .valid(word_4.valid),
    .start(word_4.start),
    .finish(word_4.finish),
    .blank(word_4.blank),
    .word_index(index_4),
    .joins_before,
    .joins_pair,
    .defect_even(even_4.defect),
    .polarity_even(even_4.polarity),
    .pixel_even(word_4.pixel_even),
    .contrast_even(even_4.contrast),
    .defect_odd(odd_4.defect),
    .polarity_odd(odd_4.polarity),
    .pixel_odd(word_4.pixel_odd),
    .contrast_odd(odd_4.contrast),
    .line(line_number),
    .x_start(line_x_start),
    .seam_left(line_seam_left),
    .seam_right(line_seam_right),
    .run_write,
    .run_data,
    .run_full,
    .label_reset,
    .overflow_line
  );

endmodule
