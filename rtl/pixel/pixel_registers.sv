// Pixel domain registers

module pixel_registers
  import fg_pkg::*;
(
  input  logic clock,

  // Five leaves of the pixel reset, to keep each within its load limit.
  // Leaf 4 also serves the register bus and answers.
  input  logic [4:0] reset,

  input  register_request_t request,
  output register_response_t response,

  // Head settings
  output logic [11:0] dark_threshold [HEADS],
  output logic [11:0] bright_threshold [HEADS],
  output logic [3:0] rate_normal [HEADS],
  output logic [3:0] rate_defect [HEADS],
  output logic [HEADS-1:0] reload,
  output logic [HEADS-1:0] coef_write,
  output logic [11:0] coef_pixel,
  output logic [35:6] coef_data,
  output logic [HEADS-1:0] gain_write,
  output logic [17:0] gain_value,
  input  logic [17:0] gain_setting [HEADS],

  // Head status
  input  logic [HEADS-1:0] missed,
  input  logic [HEADS-1:0] overflow_line,
  input  logic [7:0] head_status [HEADS],

  // Seam settings and status
  output logic [1:0] seam_mode [SEAMS],
  output logic [12:0] window_lines [SEAMS],
  output logic [31:0] min_energy [SEAMS],
  output logic [4:0] margin_shift [SEAMS],
  output logic [17:0] gain_step [SEAMS],
  output logic [4:0] gain_tolerance_shift [SEAMS],
  output logic [SEAMS-1:0] target_host_write,
  output logic [5:0] target_host_value,
  input  logic signed [5:0] offset_target [SEAMS],
  input  logic signed [5:0] offset_applied [SEAMS],
  input  logic [8:0] last_peak [SEAMS],
  input  logic [SEAMS-1:0] window_accepted,
  input  logic [SEAMS-1:0] window_held,

  // Line and trigger settings
  output logic [1:0] reference_head,
  output logic [15:0] line_deadline,
  output logic [1:0] trigger_source,
  output logic trigger_enable,
  output logic [15:0] trigger_divider,
  output logic [23:0] trigger_min_period,
  output logic [23:0] internal_period,
  output logic [15:0] filter_length,
  output logic [15:0] strobe_width,
  input  logic [31:0] encoder_position,
  input  logic trigger_sent,
  input  logic trigger_suppressed
);

  // Register the request with its address already decoded
  logic access, write, head_space, seam_space, line_space;
  logic [31:0] data;
  logic [1:0] head, seam;
  logic [3:0] item;

  always_ff @(posedge clock) begin
    access <= request.valid && !reset[4];
    write <= request.write;
    data <= request.data;
    head <= request.address[13:12];
    seam <= request.address[9:8];
    item <= request.address[5:2];
    head_space <= request.address[31:16] == BASE_HEAD[31:16] && request.address[15:14] == 2'b00
                  && request.address[11:6] == '0 && request.address[1:0] == '0;
    seam_space <= request.address[31:12] == BASE_SEAM[31:12] && request.address[11:10] == 2'b00
                  && request.address[9:8] != 2'b11 && request.address[7:6] == '0
                  && request.address[1:0] == '0;
    line_space <= request.address[31:12] == BASE_PIXEL[31:12] && request.address[11:6] == '0
                  && request.address[1:0] == '0;
  end

  // Count events
  logic [31:0] missed_lines [HEADS], overflow_lines [HEADS];
  logic [31:0] windows_accepted [SEAMS], windows_held [SEAMS];
  logic [31:0] triggers_sent, triggers_suppressed;

  always_ff @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      if (missed[h]) missed_lines[h] <= missed_lines[h] + 1'b1;
      if (overflow_line[h]) overflow_lines[h] <= overflow_lines[h] + 1'b1;
    end
    for (int c = 0; c < SEAMS; c++) begin
      if (window_accepted[c]) windows_accepted[c] <= windows_accepted[c] + 1'b1;
      if (window_held[c]) windows_held[c] <= windows_held[c] + 1'b1;
    end
    if (trigger_sent) triggers_sent <= triggers_sent + 1'b1;
    if (trigger_suppressed) triggers_suppressed <= triggers_suppressed + 1'b1;

    if (reset[0]) begin
      for (int h = 0; h < HEADS; h++) missed_lines[h] <= '0;
      for (int c = 0; c < SEAMS; c++) windows_accepted[c] <= '0;
    end
    if (reset[1]) begin
      for (int h = 0; h < HEADS; h++) overflow_lines[h] <= '0;
      for (int c = 0; c < SEAMS; c++) windows_held[c] <= '0;
    end
    if (reset[2]) begin
      triggers_sent <= '0;
      triggers_suppressed <= '0;
    end
  end

  // Look up the addressed register
  logic [11:0] coef_index;
  logic [31:0] coef_low;
  logic [3:0] coef_high;


  logic head_found, seam_found, line_found;
  logic [31:0] head_value, seam_value, line_value;

  always_comb begin
    head_found = 1'b1;
    head_value = '0;
    case (item)
      4'h3: head_value = missed_lines[head];
      4'h4: head_value = 32'(gain_setting[head]);
      4'h5: head_value = 32'(dark_threshold[head]);
      4'h6: head_value = 32'(bright_threshold[head]);
      4'h7: head_value = {20'd0, rate_defect[head], 4'd0, rate_normal[head]};
      4'h8: head_value = '0;
      4'h9: head_value = overflow_lines[head];
      4'hA: head_value = 32'(head_status[head]);
      4'hC: head_value = 32'(coef_index);
      4'hD: head_value = coef_low;
      4'hE: head_value = 32'(coef_high);
      default: head_found = 1'b0;
    endcase
    if (!head_space) begin
      head_found = 1'b0;
      head_value = '0;
    end
  end

  always_comb begin
    seam_found = 1'b1;
    seam_value = '0;
    case (item)
      4'h0: seam_value = 32'(seam_mode[seam]);
      4'h1: seam_value = 32'(window_lines[seam]);
      4'h2: seam_value = min_energy[seam];
      4'h3: seam_value = 32'(margin_shift[seam]);
      4'h4: seam_value = 32'(gain_step[seam]);
      4'h5: seam_value = 32'(gain_tolerance_shift[seam]);
      4'h6: seam_value = 32'(unsigned'(offset_target[seam]));
      4'h7: seam_value = 32'(unsigned'(offset_applied[seam]));
      4'h8: seam_value = 32'(last_peak[seam]);
      4'h9: seam_value = windows_accepted[seam];
      4'hA: seam_value = windows_held[seam];
      default: seam_found = 1'b0;
    endcase
    if (!seam_space) begin
      seam_found = 1'b0;
      seam_value = '0;
    end
  end

  always_comb begin
    line_found = 1'b1;
    line_value = '0;
    case (item)
      4'h0: line_value = 32'(reference_head);
      4'h1: line_value = 32'(line_deadline);
      4'h4: line_value = {27'd0, trigger_enable, 2'd0, trigger_source};
      4'h5: line_value = 32'(trigger_divider);
      4'h6: line_value = 32'(trigger_min_period);
      4'h7: line_value = 32'(internal_period);
      4'h8: line_value = 32'(filter_length);
      4'h9: line_value = encoder_position;
      4'hA: line_value = triggers_sent;
      4'hB: line_value = triggers_suppressed;
      4'hC: line_value = 32'(strobe_width);
      default: line_found = 1'b0;
    endcase
    if (!line_space) begin
      line_found = 1'b0;
      line_value = '0;
    end
  end

  // Answer every request three clocks after it arrives
  logic answer, answer_write;
  logic [2:0] found_in;
  logic [31:0] head_read, seam_read, line_read;

  always_ff @(posedge clock) begin
    answer <= access && !reset[4];
    answer_write <= write;
    found_in <= {head_found, seam_found, line_found};
    head_read <= head_value;
    seam_read <= seam_value;
    line_read <= line_value;

    response.valid <= answer && !reset[4];
    response.status <= found_in != '0 ? STATUS_DONE : STATUS_NO_REGISTER;
    response.data <= (found_in != '0 && !answer_write) ? head_read | seam_read | line_read : '0;
  end

  // Write the settings
  logic write_head, write_seam, write_line;

  assign write_head = access && write && head_space;
  assign write_seam = access && write && seam_space;
  assign write_line = access && write && line_space;

  always_ff @(posedge clock) begin
    reload <= '0;
    coef_write <= '0;
    gain_write <= '0;
    target_host_write <= '0;

    if (write_head) begin
      case (item)
        4'h4: begin
          gain_write[head] <= 1'b1;
          gain_value <= data[17:0];
        end
        4'h5: dark_threshold[head] <= data[11:0];
        4'h6: bright_threshold[head] <= data[11:0];
        4'h7: begin
          rate_normal[head] <= data[3:0];
          rate_defect[head] <= data[11:8];
        end
        4'h8: reload[head] <= data[0];
        4'hC: coef_index <= data[11:0];
        4'hD: coef_low <= data;
        4'hE: begin
          coef_high <= data[3:0];
          coef_data <= {data[3:0], coef_low[31:6]};
          coef_pixel <= coef_index;
          coef_write[head] <= 1'b1;
          coef_index <= coef_index + 1'b1;
        end
        default: ;
      endcase
    end

    if (write_seam) begin
      case (item)
        4'h0: seam_mode[seam] <= data[1:0];
        4'h1: window_lines[seam] <= data < 32'd16 ? 13'd16 : data > 32'd4096 ? 13'd4096 : data[12:0];
        4'h2: min_energy[seam] <= data;
        4'h3: margin_shift[seam] <= data[4:0];
        4'h4: gain_step[seam] <= data[17:0];
        4'h5: gain_tolerance_shift[seam] <= data[4:0];
        4'h6: begin
          target_host_write[seam] <= 1'b1;
          target_host_value <= data[5:0];
        end
        default: ;
      endcase
    end

    if (write_line) begin
      case (item)
        4'h0: reference_head <= data[1:0];
        4'h1: line_deadline <= data[15:0];
        4'h4: begin
          trigger_source <= data[1:0];
          trigger_enable <= data[4];
        end
        4'h5: trigger_divider <= data[15:0];
        4'h6: trigger_min_period <= data[23:0];
        4'h7: internal_period <= data[23:0];
        4'h8: filter_length <= data[15:0];
        4'hC: strobe_width <= data[15:0];
        default: ;
      endcase
    end

    if (reset[2]) begin
      reload <= '0;
      coef_write <= '0;
      gain_write <= '0;
      target_host_write <= '0;
      coef_index <= '0;
      coef_low <= '0;
      coef_high <= '0;
      for (int c = 0; c < SEAMS; c++) min_energy[c] <= 32'h100;
    end
    if (reset[3]) begin
      for (int h = 0; h < HEADS; h++) begin
        dark_threshold[h] <= 12'd200;
        bright_threshold[h] <= 12'd200;
        rate_normal[h] <= 4'd5;
        rate_defect[h] <= 4'd11;
      end
      for (int c = 0; c < SEAMS; c++) begin
        window_lines[c] <= 13'd256;
        gain_step[c] <= 18'd16;
      end
    end
    if (reset[4]) begin
      for (int c = 0; c < SEAMS; c++) begin
        seam_mode[c] <= 2'd3;
        margin_shift[c] <= 5'd3;
        gain_tolerance_shift[c] <= 5'd9;
      end
      reference_head <= 2'd1;
      line_deadline <= 16'd256;
      trigger_source <= 2'd0;
      trigger_enable <= 1'b0;
      trigger_divider <= 16'd4;
      trigger_min_period <= 24'd3300;
      internal_period <= 24'd3333;
      filter_length <= 16'd8;
      strobe_width <= 16'd100;
    end
  end

endmodule
