// RGMII PHY and host model

module rgmii_host (
  // PHY to device
  output logic rx_clock,
  output logic rx_control,
  output logic [3:0] rx_data,

  // Device to PHY
  input  logic tx_clock,
  input  logic tx_control,
  input  logic [3:0] tx_data,

  // Newest line tag seen on the trigger pair, for the line directive
  input  int line_tag,

  output bit done,
  output int frames_sent,
  output int replies,
  output int datagrams,
  output int records,
  output int resends
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam int MAX_FRAME = 1600;
  localparam real NOMINAL_PERIOD_PS = 8000.0;
  localparam real TX_SAMPLE_DELAY_PS = 2000.0;
  localparam int CONTROL_PORT = 18023;
  localparam int STREAM_PORT = 18024;

  // Frame flags written by the host script
  localparam int FLAG_WAIT = 1;
  localparam int FLAG_SESSION = 2;
  localparam int FLAG_SILENT = 4;
  localparam int FLAG_OPEN = 8;
  localparam int FLAG_OLD_SESSION = 16;

  string frames_path;
  string capture_path;
  int capture;
  real phy_ppm;
  real wander_ps;
  real wander_period_us;

  initial begin
    if (!$value$plusargs("frames=%s", frames_path)) $fatal(1, "rgmii_host: +frames is not set");
    if (!$value$plusargs("capture=%s", capture_path)) $fatal(1, "rgmii_host: +capture is not set");
    if (!$value$plusargs("phy_ppm=%f", phy_ppm)) phy_ppm = 100.0;
    if (!$value$plusargs("phy_wander_ps=%f", wander_ps)) wander_ps = 300.0;
    if (!$value$plusargs("phy_wander_us=%f", wander_period_us)) wander_period_us = 700.0;
    capture = $fopen(capture_path, "w");
    if (capture == 0) $fatal(1, "rgmii_host: cannot write %s", capture_path);
  end

  // CRC-32 of Ethernet, reflected
  function automatic bit [31:0] crc_step(input bit [31:0] crc, input bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int index = 0; index < 8; index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // Receive clock with a frequency offset and a slow triangular phase wander.
  // Data changes a quarter period ahead of each clock edge, as from a PHY
  // with its receive clock delay switched on.
  bit [7:0] wire_bytes [$];
  bit wire_busy;

  initial begin
    real period;
    real quarter;
    real cycle;
    real fraction;
    real slope;
    bit [7:0] value;
    bit enable;
    rx_clock = 1'b0;
    rx_control = 1'b0;
    rx_data = '0;
    period = NOMINAL_PERIOD_PS / (1.0 + phy_ppm * 1.0e-6);
    $display("[host] PHY receive clock %0.4f ps (%0.1f ppm), phase wander %0.0f ps over %0.0f us",
             period, phy_ppm, wander_ps, wander_period_us);
    forever begin
      // Stretch or shrink every cycle so the phase ramps up and down
      cycle = wander_period_us * 1.0e6;
      fraction = $realtime / cycle - $floor($realtime / cycle);
      slope = 4.0 * wander_ps / cycle * period;
      quarter = (period + (fraction < 0.5 ? slope : -slope)) / 4.0;

      enable = wire_bytes.size() != 0;
      value = enable ? wire_bytes.pop_front() : 8'h00;
      wire_busy = enable;
      rx_data = value[3:0];
      rx_control = enable;
      #(quarter) rx_clock = 1'b1;
      #(quarter) rx_data = value[7:4];
      rx_control = enable;
      #(quarter) rx_clock = 1'b0;
      #(quarter);
    end
  end

  // Put one frame on the wire with preamble, SFD, FCS and the gap
  task automatic send_wire(input bit [7:0] frame [], input int length);
    bit [31:0] crc;
    crc = '1;
    for (int index = 0; index < 7; index++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    for (int index = 0; index < length; index++) begin
      wire_bytes.push_back(frame[index]);
      crc = crc_step(crc, frame[index]);
    end
    crc = ~crc;
    for (int index = 0; index < 4; index++) wire_bytes.push_back(crc[8 * index +: 8]);
    // Poll the queue on the rising edge after each byte is taken, because Icarus
    // cannot wait on the size of a queue from an automatic task
    while (wire_bytes.size() != 0) @(posedge rx_clock);
    @(negedge rx_clock);
    repeat (12) @(negedge rx_clock);
  endtask

  // Received frames, sampled after the PHY's own transmit delay. A four-state
  // run also marks every byte that carried an unknown bit.
  bit [3:0] low_nibble;
  bit low_unknown;
  bit rise_control;
  bit [7:0] frame_bytes [MAX_FRAME];
  bit frame_unknown [MAX_FRAME];
  int frame_length;
  bit in_frame;
  event frame_received;
  bit [7:0] last_frame [MAX_FRAME];
  int last_length;

  always @(posedge tx_clock) begin
    #(TX_SAMPLE_DELAY_PS);
    low_nibble = tx_data;
    low_unknown = $isunknown(tx_data);
    rise_control = tx_control;
  end

  always @(negedge tx_clock) begin
    bit [7:0] value;
    bit error;
    #(TX_SAMPLE_DELAY_PS);
    value = {tx_data, low_nibble};
    error = rise_control ^ tx_control;
    if (rise_control) begin
      if (frame_length < MAX_FRAME) begin
        frame_bytes[frame_length] = value;
        frame_unknown[frame_length] = low_unknown || $isunknown(tx_data);
      end
      frame_length = frame_length + 1;
      if (error) $display("[host] %0.0f ps: transmit error signalled", $realtime);
      in_frame = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      finish_frame();
      frame_length = 0;
    end
  end

  // Strip the preamble, check the FCS and log the frame
  task automatic finish_frame();
    int start;
    bit [31:0] crc;
    bit fcs_good;
    int length;
    string text;
    string unknown;
    start = 0;
    while (start < frame_length && start < MAX_FRAME && frame_bytes[start] == 8'h55) start++;
    if (start >= frame_length || frame_bytes[start] != 8'hD5 || frame_length > MAX_FRAME) begin
      $fdisplay(capture, "bad %0.0f %0d", $realtime, frame_length);
      return;
    end
    start = start + 1;
    length = frame_length - start;
    crc = '1;
    for (int index = 0; index < length; index++) crc = crc_step(crc, frame_bytes[start + index]);
    fcs_good = crc == 32'hDEBB20E3;
    length = length - 4;
    text = "";
    unknown = "";
    for (int index = 0; index < length; index++) begin
      last_frame[index] = frame_bytes[start + index];
      text = {text, $sformatf("%02x", frame_bytes[start + index])};
      if (frame_unknown[start + index])
        unknown = {unknown, (unknown == "") ? " unknown=" : ",", $sformatf("%0d", index)};
    end
    last_length = length;
    $fdisplay(capture, "rx %0.0f %0d %0d %s%s", $realtime, fcs_good, length, text, unknown);

    // Count stream datagrams and their records
    if (length >= 58 && last_frame[12] == 8'h08 && last_frame[13] == 8'h00 && last_frame[23] == 8'd17
        && {last_frame[34], last_frame[35]} == 16'(STREAM_PORT)) begin
      datagrams = datagrams + 1;
      records = records + int'({last_frame[42 + 13], last_frame[42 + 12]});
    end
    -> frame_received;
  endtask

  // Check the last received frame against a request. It reads last_frame in
  // place because Icarus cannot pass a fixed-size array to a function.
  function automatic bit is_reply(input bit [7:0] sent []);
    if (last_length < 42) return 1'b0;
    if ({sent[12], sent[13]} == 16'h0806)
      return {last_frame[12], last_frame[13]} == 16'h0806 && {last_frame[20], last_frame[21]} == 16'h0002;
    return {last_frame[12], last_frame[13]} == 16'h0800 && last_frame[23] == 8'd17
           && {last_frame[34], last_frame[35]} == 16'(CONTROL_PORT)
           && {last_frame[36], last_frame[37]} == {sent[34], sent[35]};
  endfunction

  // Sum the pseudo-header, header and payload with the checksum field at zero.
  // The frame is passed by value, as Icarus takes no reference ports.
  function automatic bit [15:0] udp_checksum(input bit [7:0] frame []);
    bit [31:0] sum;
    int udp_length;
    udp_length = int'({frame[38], frame[39]});
    frame[40] = 8'h00;
    frame[41] = 8'h00;
    sum = 32'd17 + 32'(udp_length);
    for (int index = 26; index < 34; index += 2) sum += {16'd0, frame[index], frame[index + 1]};
    for (int index = 0; index < udp_length; index += 2)
      sum += {16'd0, frame[34 + index], (index + 1 < udp_length) ? frame[35 + index] : 8'h00};
    while (sum >> 16 != 0) sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum & 32'hFFFF;
    if (sum == 0) sum = 32'hFFFF;
    return sum[15:0];
  endfunction

  // Play the script
  bit [31:0] session;
  bit [31:0] old_session;
  bit [63:0] open_nonce;

  initial begin
    int script;
    int code;
    string word;
    int number;
    int flags;
    int timeout_ns;
    int retries;
    int length;
    int value;
    bit [7:0] frame [];
    bit answered;

    #1;
    script = $fopen(frames_path, "r");
    if (script == 0) $fatal(1, "rgmii_host: cannot open %s", frames_path);

    forever begin
      code = $fscanf(script, "%s", word);
      if (code != 1 || word == "end") break;

      if (word == "pause") begin
        code = $fscanf(script, "%d", value);
        #(real'(value) * 1000.0);

      end else if (word == "line") begin
        code = $fscanf(script, "%d", value);
        wait (line_tag >= value);

      end else if (word == "note") begin
        code = $fgets(word, script);
        $fdisplay(capture, "note %0.0f %s", $realtime, word.substr(1, word.len() - 2));

      end else if (word == "frame") begin
        code = $fscanf(script, "%d %d %d %d %d", number, flags, timeout_ns, retries, length);
        if (code != 5) $fatal(1, "rgmii_host: bad frame line in %s", frames_path);
        frame = new[length];
        for (int index = 0; index < length; index++) begin
          code = $fscanf(script, "%h", value);
          frame[index] = 8'(value);
        end

        // Patch the session from the last open, then redo the UDP checksum
        if ((flags & (FLAG_SESSION | FLAG_OLD_SESSION)) != 0) begin
          bit [31:0] use_session;
          use_session = (flags & FLAG_OLD_SESSION) != 0 ? old_session : session;
          for (int index = 0; index < 4; index++) frame[46 + index] = use_session[8 * index +: 8];
        end
        if ({frame[12], frame[13]} == 16'h0800) begin
          bit [15:0] checksum;
          checksum = udp_checksum(frame);
          frame[40] = checksum[15:8];
          frame[41] = checksum[7:0];
        end
        if ((flags & FLAG_OPEN) != 0)
          for (int index = 0; index < 8; index++) open_nonce[8 * index +: 8] = frame[58 + index];

        // Send, and resend unchanged on a time-out
        answered = 1'b0;
        for (int attempt = 0; attempt <= retries && !answered; attempt++) begin
          if (attempt > 0) resends = resends + 1;
          $fdisplay(capture, "tx %0.0f %0d %0d %0d", $realtime, number, attempt,
                    (length >= 50) ? {frame[49], frame[48], frame[47], frame[46]} : 32'd0);
          frames_sent = frames_sent + 1;
          send_wire(frame, length);
          if ((flags & (FLAG_WAIT | FLAG_SILENT)) == 0) break;
          fork
            begin
              forever begin
                @frame_received;
                if (is_reply(frame)) begin
                  answered = 1'b1;
                  break;
                end
              end
            end
            #(real'(timeout_ns) * 1000.0);
          join_any
          disable fork;
          if ((flags & FLAG_SILENT) != 0) begin
            if (answered) $fdisplay(capture, "unexpected %0.0f %0d", $realtime, number);
            break;
          end
          if (!answered) $fdisplay(capture, "timeout %0.0f %0d %0d", $realtime, number, attempt);
        end

        // Take the session of an acknowledged open
        if (answered) begin
          replies = replies + 1;
          if ((flags & FLAG_OPEN) != 0 && last_frame[44] == 8'h81
              && {last_frame[65], last_frame[64], last_frame[63], last_frame[62],
                  last_frame[61], last_frame[60], last_frame[59], last_frame[58]} == open_nonce) begin
            old_session = session;
            session = {last_frame[49], last_frame[48], last_frame[47], last_frame[46]};
          end
        end

      end else begin
        $fatal(1, "rgmii_host: unknown script word %s", word);
      end
    end

    $fdisplay(capture, "end %0.0f", $realtime);
    done = 1'b1;
  end

  final $fclose(capture);

endmodule
