// Head link trainer

module link_trainer (
  input  logic clock,

  // Two leaves of the link reset, the search state and then the best
  // window found with the error history
  input  logic [1:0] reset,

  // Lane windows, lanes 0 to 3 data and lane 4 clock, and the checks of
  // the aligned word
  input  logic [4:0][13:0] window,
  input  logic word_valid,
  input  logic word_error,
  input  logic training_word,
  input  logic clock_good,

  // Lane controls
  output logic [4:0] delay_load,
  output logic [4:0] delay_move,
  output logic delay_down,
  output logic [4:0][2:0] slip,
  output logic [4:0] word_delay,

  // Status
  output logic locked,
  output logic training,
  output logic lost,
  output logic loss,
  output logic [2:0] clock_slip,
  output logic [3:0][6:0] data_taps,
  output logic [15:0] word_errors,
  output logic [31:0] retrains
);

  import fg_pkg::*;

  localparam int LANES = 5;
  localparam int CLOCK_LANE = 4;
  localparam int SEARCH_RUN = 16;
  localparam int SEARCH_LIMIT = 64;
  localparam int TAP_STEP = 4;
  localparam int TAP_POINTS = 32;
  localparam int SETTLE_WORDS = 4;
  localparam int SAMPLE_WORDS = 32;
  localparam int LOCK_WORDS = 64;
  localparam int VERIFY_LIMIT = 4095;
  localparam int POINT_LIMIT = 3072;
  localparam int SHORTEST_RUN = 6;
  localparam int MARGIN_TAPS = 10;
  localparam int CLOCK_FAILURE_LIMIT = 4;
  localparam int ERROR_COUNT = 16;
  localparam int ERROR_SPAN = 256;
  localparam int SEARCH_TAP_STEP = 32;

  typedef enum logic [3:0] {
    SEARCH, LOAD, MOVE, SETTLE, SAMPLE, EVALUATE, CHOOSE, VERIFY, LOCK
  } state_t;

  typedef enum logic [2:0] {
    PHASE_SEARCH, PHASE_SWEEP, PHASE_EARLY, PHASE_LATE, PHASE_CENTER
  } phase_t;

  state_t state;
  phase_t phase;
  logic [11:0] timer;

  // Match every slip of every lane against its training slice
  logic [LANES-1:0][6:0] reference;
  logic [LANES-1:0][6:0] hit;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      reference[lane] = TRAINING_WORD[7 * lane +: 7];
    reference[CLOCK_LANE] = CLOCK_PATTERN;
  end

  function automatic logic [6:0] match_slips(input logic [13:0] lane_window, input logic [6:0] slice);
    logic [6:0] result;
    for (int position = 0; position < 7; position++)
      result[position] = lane_window[position +: 7] == slice;
    return result;
  endfunction

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      hit[lane] = match_slips(window[lane], reference[lane]);

  // Judge a sweep window only when every sample, or half the samples of this
  // window and of the one before, matched a training slice on some data
  // lane. Line words seldom match, so a window that holds them is taken again
  // instead of failing a point inside the eye.
  logic training_seen;
  logic [5:0] qualified;
  logic mixed_before;
  logic window_mixed, window_clean, point_expired;

  assign training_seen = |hit[3:0];
  assign window_mixed = qualified >= 6'(SAMPLE_WORDS / 2);
  assign window_clean = qualified == 6'(SAMPLE_WORDS) || (window_mixed && mixed_before);
  assign point_expired = timer >= 12'(POINT_LIMIT);

  // Encode a one-hot slip, the slices are unique under rotation
  function automatic logic [2:0] encode(input logic [6:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int position = 0; position < 7; position++)
      if (onehot[position]) result = 3'(position);
    return result;
  endfunction

  // Clock lane search
  logic [2:0] search_slip;
  logic [4:0] search_run;
  logic search_hit;
  logic [2:0] search_position;

  assign search_hit = |hit[CLOCK_LANE];
  assign search_position = encode(hit[CLOCK_LANE]);

  // Tap positions and targets
  logic [LANES-1:0][6:0] tap, target;
  logic move_high;
  logic [LANES-1:0] load_mask;
  logic all_placed;

  assign all_placed = tap == target;

  // Relative move targets
  logic [6:0] step;
  logic [LANES-1:0][6:0] stepped;

  always_comb begin
    case (phase)
      PHASE_SWEEP: step = 7'(TAP_STEP);
      PHASE_EARLY: step = 7'(2 * MARGIN_TAPS);
      default: step = 7'(128 - MARGIN_TAPS);
    endcase
    for (int lane = 0; lane < LANES; lane++)
      stepped[lane] = tap[lane] + step;
  end

  always_comb
    for (int lane = 0; lane < 4; lane++)
      data_taps[lane] = tap[lane];

  // Sweep records per lane
  logic [4:0] tap_index;
  logic [LANES-1:0][6:0] pass;
  logic [LANES-1:0] run_active;
  logic [LANES-1:0][4:0] run_start, best_start;
  logic [LANES-1:0][5:0] run_length, best_length;
  logic [LANES-1:0][2:0] run_slip, best_slip;

  // Run update at the end of each tap
  logic [LANES-1:0][2:0] tap_slip;
  logic [LANES-1:0] tap_passed, run_extends;
  logic [LANES-1:0][4:0] next_start;
  logic [LANES-1:0][5:0] next_length;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tap_passed[lane] = window_clean && pass[lane] != '0;
      tap_slip[lane] = encode(pass[lane]);
      run_extends[lane] = run_active[lane] && tap_slip[lane] == run_slip[lane];
      next_start[lane] = run_extends[lane] ? run_start[lane] : tap_index;
      next_length[lane] = run_extends[lane] ? run_length[lane] + 1'b1 : 6'd1;
    end
  end

  // Alignment chosen from the sweep
  logic [LANES-1:0] lane_found;
  logic [LANES-1:0][6:0] early;
  logic [2:0] chosen_clock;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_found[lane] = best_length[lane] >= 6'(SHORTEST_RUN);
      early[lane] = 7'({best_start[lane], 2'b00}) + 7'({best_length[lane] - 6'(SHORTEST_RUN), 1'b0});
    end
  end

  // A data lane takes the word one clock later when its slip, taken within
  // 3 bits of the clock lane slip, falls past the end of the two-slice
  // window. The clock lane reference is kept at 3 to 9 bits back, so every
  // data lane position from 0 to 12 bits is reachable.
  function automatic logic [63:0] delay_table();
    logic [63:0] table_bits;
    int clock_reference, offset;
    table_bits = '0;
    for (int clock_position = 0; clock_position < 7; clock_position++)
      for (int lane_position = 0; lane_position < 7; lane_position++) begin
        clock_reference = clock_position < 3 ? clock_position + 7 : clock_position;
        offset = (lane_position - clock_position + 7) % 7;
        if (offset > 3) offset = offset - 7;
        table_bits[8 * clock_position + lane_position] = clock_reference + offset >= 7;
      end
    return table_bits;
  endfunction

  localparam logic [63:0] WORD_DELAY = delay_table();

  assign chosen_clock = best_slip[CLOCK_LANE];

  // Locked word checks
  logic word_good;
  logic word_line;

  assign word_good = clock_good && training_word;
  assign word_line = clock_good && !word_error && word_valid;

  // Error spacing over the last 16 errors, each gap saturated at 256 words
  logic [5:0] good_words;
  logic [1:0] clock_failures;
  logic [8:0] since_error;
  logic [8:0] gaps [ERROR_COUNT-1];
  logic [11:0] span, next_span;

  assign next_span = span + 12'(since_error) - 12'(gaps[ERROR_COUNT-2]);

  always_ff @(posedge clock) begin
    if (state == SEARCH && !locked) training <= 1'b1;
    delay_load <= '0;
    delay_move <= '0;
    loss <= 1'b0;
    timer <= timer + 1'b1;

    case (state)
      // Find the clock lane slip
      SEARCH: begin
        if (search_hit && (search_run == 0 || search_position == search_slip))
          search_run <= search_run + 1'b1;
        else
          search_run <= 5'(search_hit);
        search_slip <= search_position;

        if (search_hit && search_position == search_slip && search_run == 5'(SEARCH_RUN - 1)) begin
          phase <= PHASE_SWEEP;
          load_mask <= '1;
          state <= LOAD;
        end else if (timer == 12'(SEARCH_LIMIT - 1)) begin
          // Step the clock lane off a bit edge and look again
          search_run <= '0;
          if (tap[CLOCK_LANE] >= 7'(128 - SEARCH_TAP_STEP)) begin
            load_mask <= 5'b10000;
            state <= LOAD;
          end else begin
            target[CLOCK_LANE] <= tap[CLOCK_LANE] + 7'(SEARCH_TAP_STEP);
            state <= MOVE;
          end
        end
      end

      // Reload the delay lines to tap 0
      LOAD: begin
        delay_load <= load_mask;
        for (int lane = 0; lane < LANES; lane++)
          if (load_mask[lane]) begin
            tap[lane] <= '0;
            target[lane] <= '0;
          end
        timer <= '0;
        good_words <= '0;
        case (phase)
          PHASE_SWEEP: begin
            tap_index <= '0;
            run_active <= '0;
            best_length <= '0;
            run_length <= '0;
            state <= SAMPLE;
          end
          PHASE_EARLY: begin
            target <= early;
            state <= MOVE;
          end
          default: begin
            search_run <= '0;
            state <= SEARCH;
          end
        endcase
      end

      // Step the delay lines one tap per two clocks until each is on its target
      MOVE: begin
        timer <= '0;
        good_words <= '0;
        if (move_high) begin
          move_high <= 1'b0;
        end else if (all_placed) begin
          search_run <= '0;
          delay_down <= 1'b0;
          case (phase)
            PHASE_SEARCH: state <= SEARCH;
            PHASE_SWEEP: state <= SAMPLE;
            default: state <= SETTLE;
          endcase
        end else begin
          for (int lane = 0; lane < LANES; lane++)
            if (tap[lane] != target[lane]) begin
              delay_move[lane] <= 1'b1;
              tap[lane] <= tap[lane] + {{6{delay_down}}, 1'b1};
            end
          move_high <= 1'b1;
        end
      end

      SETTLE: begin
        if (timer == 12'(SETTLE_WORDS - 1)) begin
          timer <= '0;
          state <= VERIFY;
        end
      end

      // Keep the slips that match in every sample after the settling words
      SAMPLE: begin
        good_words <= good_words + 1'b1;
        if (good_words < 6'(SETTLE_WORDS)) begin
          pass <= '1;
          qualified <= '0;
        end else begin
          for (int lane = 0; lane < LANES; lane++)
            pass[lane] <= pass[lane] & hit[lane];
          qualified <= qualified + 6'(training_seen);
        end
        if (good_words == 6'(SETTLE_WORDS + SAMPLE_WORDS - 1))
          state <= EVALUATE;
      end

      // Sample a point again while it sees a line, then extend or restart
      // each lane's run of passing taps
      EVALUATE: begin
        good_words <= '0;
        if (!window_clean && !point_expired) begin
          mixed_before <= window_mixed;
          state <= SAMPLE;
        end else begin
          mixed_before <= 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            run_active[lane] <= tap_passed[lane];
            if (tap_passed[lane]) begin
              run_start[lane] <= next_start[lane];
              run_length[lane] <= next_length[lane];
              run_slip[lane] <= tap_slip[lane];
              if (next_length[lane] > best_length[lane]) begin
                best_start[lane] <= next_start[lane];
                best_length[lane] <= next_length[lane];
                best_slip[lane] <= tap_slip[lane];
              end
            end
          end

          if (tap_index == 5'(TAP_POINTS - 1)) begin
            state <= CHOOSE;
          end else begin
            tap_index <= tap_index + 1'b1;
            target <= stepped;
            state <= MOVE;
          end
        end
      end

      // Center every lane and set its slip relative to the clock lane
      CHOOSE: begin
        if (&lane_found) begin
          clock_slip <= chosen_clock;
          slip[CLOCK_LANE] <= chosen_clock;
          word_delay[CLOCK_LANE] <= 1'b0;
          for (int lane = 0; lane < 4; lane++) begin
            slip[lane] <= best_slip[lane];
            word_delay[lane] <= WORD_DELAY[{chosen_clock, best_slip[lane]}];
          end
          phase <= PHASE_EARLY;
          load_mask <= '1;
          state <= LOAD;
        end else begin
          phase <= PHASE_SEARCH;
          search_run <= '0;
          timer <= '0;
          state <= SEARCH;
        end
      end

      // Read clean training words MARGIN_TAPS early and late, then lock at
      // the centre. Only whole training words count here, so line words
      // cannot pass a tap without margin.
      VERIFY: begin
        if (timer < 12'(SETTLE_WORDS)) begin
          good_words <= '0;
        end else if (word_good && good_words == 6'(LOCK_WORDS - 1) && phase != PHASE_CENTER) begin
          target <= stepped;
          delay_down <= phase == PHASE_LATE;
          if (phase == PHASE_EARLY) phase <= PHASE_LATE;
          else phase <= PHASE_CENTER;
          state <= MOVE;
        end else if (word_good && good_words == 6'(LOCK_WORDS - 1)) begin
          locked <= 1'b1;
          training <= 1'b0;
          lost <= 1'b0;
          retrains <= retrains + 1'b1;
          clock_failures <= '0;
          since_error <= 9'(ERROR_SPAN);
          span <= 12'((ERROR_COUNT - 1) * ERROR_SPAN);
          for (int index = 0; index < ERROR_COUNT - 1; index++)
            gaps[index] <= 9'(ERROR_SPAN);
          state <= LOCK;
        end else if (word_good && timer != 12'(VERIFY_LIMIT)) begin
          good_words <= good_words + 1'b1;
        end else if (word_line && timer != 12'(VERIFY_LIMIT)) begin
          good_words <= '0;
        end else begin
          phase <= PHASE_SEARCH;
          timer <= '0;
          search_run <= '0;
          state <= SEARCH;
        end
      end

      // Watch the clock lane and the word errors
      LOCK: begin
        if (clock_good)
          clock_failures <= '0;
        else
          clock_failures <= clock_failures + 1'b1;

        if (word_error) begin
          since_error <= 9'd1;
          span <= next_span;
          gaps[0] <= since_error;
          for (int index = 1; index < ERROR_COUNT - 1; index++)
            gaps[index] <= gaps[index - 1];
          if (word_errors != '1)
            word_errors <= word_errors + 1'b1;
        end else if (since_error != 9'(ERROR_SPAN)) begin
          since_error <= since_error + 1'b1;
        end

        if ((!clock_good && clock_failures == 2'(CLOCK_FAILURE_LIMIT - 1))
            || (word_error && next_span < 12'(ERROR_SPAN))) begin
          locked <= 1'b0;
          training <= 1'b1;
          lost <= 1'b1;
          loss <= 1'b1;
          phase <= PHASE_SEARCH;
          timer <= '0;
          search_run <= '0;
          state <= SEARCH;
        end
      end

      default: state <= SEARCH;
    endcase


    if (reset[0]) begin
      state <= SEARCH;
      phase <= PHASE_SEARCH;
      timer <= '0;
      search_slip <= '0;
      search_run <= '0;
      tap <= '0;
      target <= '0;
      move_high <= 1'b0;
      load_mask <= '0;
      delay_load <= '0;
      delay_move <= '0;
      delay_down <= 1'b0;
      slip <= '0;
      word_delay <= '0;
      tap_index <= '0;
      pass <= '0;
      qualified <= '0;
      mixed_before <= 1'b0;
      run_active <= '0;
      run_start <= '0;
      run_length <= '0;
    end
    if (reset[1]) begin
      run_slip <= '0;
      best_start <= '0;
      best_length <= '0;
      best_slip <= '0;
      locked <= 1'b0;
      training <= 1'b0;
      lost <= 1'b0;
      loss <= 1'b0;
      clock_slip <= '0;
      good_words <= '0;
      clock_failures <= '0;
      since_error <= 9'(ERROR_SPAN);
      span <= 12'((ERROR_COUNT - 1) * ERROR_SPAN);
      for (int index = 0; index < ERROR_COUNT - 1; index++)
        gaps[index] <= 9'(ERROR_SPAN);
      word_errors <= '0;
      retrains <= '0;
    end
  end

endmodule
