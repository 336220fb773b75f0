// Line aligner

module line_aligner
  import fg_pkg::*;
#(
  parameter int GAP = 8
) (
  input  logic clock,
  input  logic reset,

  input  logic [28:0] link_data [HEADS],
  input  logic [HEADS-1:0] link_valid,
  output logic [HEADS-1:0] link_read,
  input  logic [HEADS-1:0] link_locked,

  input  logic [15:0] line_deadline,
  input  logic [HEADS-1:0] reload,

  output pixel_word_t pixels [HEADS],
  output logic line_start,
  output logic [31:0] line_now,
  output logic [HEADS-1:0] missed,
  output logic [7:0] head_status [HEADS]
);

  localparam int LOSS_MARKER = 28;

  typedef enum logic [1:0] {SEARCH, RUN, REST} state_t;

  state_t state;
  logic [31:0] next_line;
  logic [31:0] line_number;
  logic [10:0] word_count;
  logic started;
  logic [$clog2(GAP+1)-1:0] rest_count;
  logic [15:0] wait_count;
  logic expired, begin_line;

  logic [HEADS-1:0] deliver, lost, active, first_pending, first_line;
  logic running;

  // Two-word queue per head, each word stored with its header and stop flags
  logic [30:0] queue [HEADS][2];
  logic [1:0] queue_count [HEADS];
  logic [HEADS-1:0] front_valid, pop;
  logic [30:0] front [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_queue
    logic take;
    logic [1:0] count_next;
    logic [30:0] word;
    logic header;

    assign link_read[h] = queue_count[h] != 2'd2;
    assign take = link_valid[h] && link_read[h];
    assign front[h] = queue[h][0];
    assign header = !link_data[h][LOSS_MARKER] && link_data[h][BIT_VALID] && link_data[h][BIT_HEADER];
    assign word = {header || link_data[h][LOSS_MARKER], header, link_data[h]};

    always_comb begin
      count_next = queue_count[h];
      if (take && !pop[h]) count_next = queue_count[h] + 1'b1;
      else if (!take && pop[h]) count_next = queue_count[h] - 1'b1;
    end

    always_ff @(posedge clock) begin
      queue_count[h] <= count_next;
      front_valid[h] <= count_next != 2'd0;
      if (reset) begin
        queue_count[h] <= '0;
        front_valid[h] <= 1'b0;
      end

      if (pop[h]) queue[h][0] <= queue[h][1];
      if (take) begin
        if (queue_count[h] == 2'd0 || (queue_count[h] == 2'd1 && pop[h])) queue[h][0] <= word;
        else queue[h][1] <= word;
      end
    end
  end

  // Decode the front words
  logic [HEADS-1:0] is_marker, is_header, is_stop, is_late;
  logic [15:0] distance [HEADS];

  for (genvar h = 0; h < HEADS; h++) begin : g_decode
    assign is_marker[h] = front[h][LOSS_MARKER];
    assign is_header[h] = front[h][29];
    assign is_stop[h] = front[h][30];
    assign distance[h] = front[h][15:0] - next_line[15:0];
    assign is_late[h] = distance[h][15];
  end

  // Heads that are not taking part in a line
  logic [HEADS-1:0] idle, discard, late_seen, front_settled;

  assign idle = ~active;

  // Drop a late header one clock after it reaches the front, to keep the tag
  // subtraction off the pop path
  assign discard = idle & front_valid & (is_marker | ~is_header | (late_seen & front_settled));

  always_ff @(posedge clock) begin
    late_seen <= is_late;
    for (int h = 0; h < HEADS; h++)
      front_settled[h] <= !pop[h] && !(queue_count[h] == 2'd0 && link_valid[h]) && !begin_line;
    if (reset) front_settled <= '0;
  end

  // Register the waiting headers
  logic [HEADS-1:0] header_here;
  logic [14:0] header_distance [HEADS];

  always_ff @(posedge clock) begin
    for (int h = 0; h < HEADS; h++) begin
      header_here[h] <= idle[h] && front_valid[h] && is_header[h] && !is_late[h] && !pop[h];
      header_distance[h] <= distance[h][14:0];
    end
    if (reset) header_here <= '0;
  end

  // Pick the oldest waiting line over three clocks, carrying one snapshot along
  typedef struct packed {
    logic [HEADS-1:0] here;
    logic [HEADS-1:0] ready;
    logic [HEADS-1:0][14:0] distance;
  } snapshot_t;

  snapshot_t pair_snapshot, lowest_snapshot;
  logic [1:0][14:0] pair_low;
  logic [1:0] pair_here;
  logic [14:0] lowest;
  logic [HEADS-1:0] candidate;
  logic [31:0] candidate_line;
  logic candidate_any, candidate_ready;

  // Copy the indexed fields out of the snapshots, as Icarus cannot index a
  // member of a struct with a variable
  logic [HEADS-1:0] lowest_here;
  logic [HEADS-1:0][14:0] waiting_distance, lowest_distance;

  always_comb
    for (int h = 0; h < HEADS; h++) waiting_distance[h] = header_distance[h];

  assign lowest_here = lowest_snapshot.here;
  assign lowest_distance = lowest_snapshot.distance;

  always_ff @(posedge clock) begin
    pair_snapshot.here <= header_here;
    pair_snapshot.ready <= header_here | ~link_locked;
    pair_snapshot.distance <= waiting_distance;
    for (int p = 0; p < 2; p++) begin
      pair_here[p] <= header_here[2*p] || header_here[2*p+1];
      if (!header_here[2*p]) pair_low[p] <= header_distance[2*p+1];
      else if (!header_here[2*p+1]) pair_low[p] <= header_distance[2*p];
      else if (header_distance[2*p+1] < header_distance[2*p]) pair_low[p] <= header_distance[2*p+1];
      else pair_low[p] <= header_distance[2*p];
    end

    lowest_snapshot <= pair_snapshot;
    if (!pair_here[0]) lowest <= pair_low[1];
    else if (!pair_here[1]) lowest <= pair_low[0];
    else if (pair_low[1] < pair_low[0]) lowest <= pair_low[1];
    else lowest <= pair_low[0];

    for (int h = 0; h < HEADS; h++)
      candidate[h] <= lowest_here[h] && lowest_distance[h] == lowest;
    candidate_line <= next_line + {17'd0, lowest};
    candidate_any <= |lowest_snapshot.here;
    candidate_ready <= &lowest_snapshot.ready;

    if (reset) begin
      pair_snapshot.here <= '0;
      lowest_snapshot.here <= '0;
      candidate <= '0;
      candidate_any <= 1'b0;
      candidate_ready <= 1'b0;
    end
  end

  // Count the deadline from the first header
  assign begin_line = state == SEARCH && candidate_any && (candidate_ready || expired);

  always_ff @(posedge clock) begin
    if (reset || state != SEARCH || !candidate_any) begin
      wait_count <= '0;
      expired <= 1'b0;
    end else begin
      if (!expired) wait_count <= wait_count + 1'b1;
      expired <= wait_count >= line_deadline;
    end
  end

  // Watch for a dead head that left no loss marker
  logic [HEADS-1:0] starved;

  for (genvar h = 0; h < HEADS; h++) begin : g_starve
    logic [4:0] starve_count;

    always_ff @(posedge clock) begin
      if (reset || !active[h] || front_valid[h] || link_locked[h]) starve_count <= '0;
      else if (!starve_count[4]) starve_count <= starve_count + 1'b1;
    end

    assign starved[h] = starve_count[4];
  end

  // Step the lockstep stream
  logic [HEADS-1:0] abort, blocked;
  logic advance, last_word;

  assign abort = active & ((front_valid & is_stop) | starved);
  assign blocked = active & (~front_valid | is_stop | starved);
  assign advance = running && blocked == '0;
  assign last_word = word_count == 11'(HEAD_WORDS - 1);

  always_comb begin
    pop = discard;
    if (begin_line) pop = pop | candidate;
    if (running) begin
      if (abort != '0) pop = pop | (abort & front_valid & is_marker);
      else if (advance) pop = pop | active;
    end
  end

  // Keep the delivering heads that still have lock
  always_ff @(posedge clock) begin
    if (reset) active <= '0;
    else if (begin_line) active <= candidate;
    else if (advance && last_word) active <= '0;
    else active <= active & ~abort;
  end

  // Sequence the lines, with the run state also kept as a single flip-flop
  always_ff @(posedge clock) begin
    running <= state == RUN;
    if (begin_line) running <= 1'b1;
    else if (advance && last_word) running <= 1'b0;
    if (reset) running <= 1'b0;

    if (reset) begin
      state <= SEARCH;
      next_line <= '0;
      line_number <= '0;
      line_now <= '0;
      word_count <= '0;
      started <= 1'b0;
      rest_count <= '0;
      deliver <= '0;
      lost <= '0;
      first_line <= '0;
    end else begin
      case (state)
        SEARCH: begin
          if (begin_line) begin
            state <= RUN;
            deliver <= candidate;
            lost <= '0;
            first_line <= first_pending & candidate;
            line_number <= candidate_line;
            line_now <= candidate_line;
            next_line <= candidate_line + 1'b1;
            word_count <= '0;
            started <= 1'b0;
          end
        end
        RUN: begin
          lost <= lost | abort;
          if (advance) begin
            started <= 1'b1;
            word_count <= word_count + 1'b1;
            if (last_word) begin
              state <= REST;
              rest_count <= '0;
            end
          end
        end
        default: begin
          rest_count <= rest_count + 1'b1;
          if (rest_count == ($clog2(GAP+1))'(GAP - 1)) state <= SEARCH;
        end
      endcase
    end
  end

  // Mark a head's first line after a reset, a reload or a blank line
  always_ff @(posedge clock) begin
    if (reset) first_pending <= '1;
    else if (begin_line) first_pending <= ~candidate | reload;
    else if (advance && last_word) first_pending <= first_pending | (deliver & lost) | reload;
    else first_pending <= first_pending | reload;
  end

  // Keep the status byte of every header read, one clock later
  logic [HEADS-1:0] status_take;
  logic [7:0] status_byte [HEADS];

  always_ff @(posedge clock) begin
    status_take <= pop & is_header;
    for (int h = 0; h < HEADS; h++) status_byte[h] <= front[h][23:16];
    if (reset) status_take <= '0;
  end

  // Drive the streams
  always_ff @(posedge clock) begin
    line_start <= advance && !started;
    missed <= '0;
    if (begin_line) missed <= ~candidate;
    else if (advance && last_word) missed <= lost;

    for (int h = 0; h < HEADS; h++)
      if (status_take[h]) head_status[h] <= status_byte[h];

    if (reset) begin
      line_start <= 1'b0;
      missed <= '0;
      for (int h = 0; h < HEADS; h++) head_status[h] <= '0;
    end
  end

  // Give every head its own output register, even where the four hold the
  // same value, so that synthesis does not share one copy between pipelines
  // that are placed on opposite sides of the device
  for (genvar h = 0; h < HEADS; h++) begin : g_output
    pixel_word_t word;

    (* keep *) always_ff @(posedge clock) begin
      word.valid <= advance && (deliver[h] || !started);
      word.start <= !started;
      word.finish <= last_word || !deliver[h];
      word.blank <= !deliver[h] || (last_word && lost[h]);
      word.first <= !started && first_line[h];
      word.line <= line_number;
      word.pixel_odd <= active[h] ? front[h][23:12] : '0;
      word.pixel_even <= active[h] ? front[h][11:0] : '0;
      if (reset) word.valid <= 1'b0;
    end

    assign pixels[h] = word;
  end

endmodule
