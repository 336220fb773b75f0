// Run matcher of one labeler

module run_matcher
  import fg_pkg::*;
  import label_pkg::*;
#(
  parameter int HEAD = 0
) (
  input  logic clock,
  input  logic reset,

  input  logic [77:0] run_data,
  input  logic run_valid,
  output logic run_read,

  input  logic line_allowed,
  output logic line_started,
  output logic starved,
  input  logic [9:0] previous_dark,
  input  logic [9:0] previous_bright,
  input  logic previous_bank,

  output logic buffer_read,
  output logic [9:0] buffer_address,
  input  stored_run_t buffer_data,

  output logic token_valid,
  output token_t token,
  input  logic token_pop,

  input  logic [3:0] word_slot,
  output logic [76:0] word_data
);

  localparam int QUEUE = 3;
  localparam int TOKENS = 2;

  localparam logic [COLUMN_BITS-1:0] BASE = column_base(HEAD);

  // Run words by slot. Tokens carry the slot only, and the resolver reads the word while it
  // holds the token. At most ten runs are between the input queue and the resolver, so a slot
  // is never written again while a token still names it.
  (* ram_style = "distributed" *) logic [76:0] run_words [16];
  logic [3:0] write_slot;

  always_ff @(posedge clock) begin
    if (run_read) run_words[write_slot] <= run_data[76:0];
  end

  always_ff @(posedge clock) begin
    if (reset) write_slot <= '0;
    else if (run_read) write_slot <= write_slot + 1'b1;
  end

  assign word_data = run_words[word_slot];

  // Input queue of two runs, with the columns counted from the head's base
  typedef struct packed {
    logic kind;
    logic pol;
    logic [3:0] slot;
    logic [12:0] left_edge;
    logic [12:0] finish;
    logic [12:0] right_edge;
  } input_t;

  input_t [1:0] input_word;
  logic [1:0] input_count;
  logic input_pop;
  logic run_kind, run_pol;
  logic [12:0] run_left, run_finish, run_right;

  assign run_read = run_valid && input_count < 2'd2 && !reset;
  assign run_kind = input_word[0].kind;
  assign run_pol = input_word[0].pol;
  assign run_left = input_word[0].left_edge;
  assign run_finish = input_word[0].finish;
  assign run_right = input_word[0].right_edge;

  // Keep the column left of the run and the one right of it, so a step needs no adder
  input_t input_next;
  logic input_low;

  assign input_next = {run_data[77], run_data[76], write_slot,
                       run_data[75:62] > BASE ? 13'(run_data[75:62] - BASE - 1'b1) : 13'd0,
                       13'(run_data[61:48] - BASE),
                       13'(run_data[61:48] - BASE + 1'b1)};
  assign input_low = input_count == 2'd0 || (input_count == 2'd1 && input_pop);

  // Load or shift each word under its own enable, so a bit needs one multiplexer
  always_ff @(posedge clock) begin
    if (run_read && input_low) input_word[0] <= input_next;
    else if (input_pop) input_word[0] <= input_word[1];
    if (run_read && !input_low) input_word[1] <= input_next;
  end

  always_ff @(posedge clock) begin
    if (reset) input_count <= '0;
    else input_count <= input_count + {1'b0, run_read} - {1'b0, input_pop};
  end

  // Token queue
  token_t [TOKENS-1:0] token_word;
  logic [2:0] token_count;
  logic token_push;
  token_t token_next;

  assign token_valid = token_count != 0;
  assign token = token_word[0];

  logic token_shift;
  logic [2:0] token_free;

  assign token_shift = token_pop && token_valid;
  assign token_free = token_count - {2'b0, token_shift};

  // Write the first free word in every clock, so the step decision only counts
  always_ff @(posedge clock) begin
    for (int i = 0; i < TOKENS; i++) begin
      if (token_free == 3'(i)) token_word[i] <= token_next;
      else if (token_shift && i < TOKENS - 1) token_word[i] <= token_word[(i + 1) % TOKENS];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) token_count <= '0;
    else token_count <= token_count + {2'b0, token_push} - {2'b0, token_shift};
  end

  // Line state
  logic active;
  logic [9:0] run_count;
  logic [1:0][9:0] previous_count;
  logic [1:0][9:0] issued;
  logic [1:0] issue_done;
  logic run_limit;
  logic [1:0] in_flight;
  logic [1:0][2:0] queue_count;
  stored_run_t [1:0][QUEUE-1:0] queue;
  logic [1:0] queue_pop;
  logic [1:0] can_issue;
  logic issue;
  logic issue_pol;

  assign line_started = !active && line_allowed && input_count != 0;
  assign starved = active && input_count == 0;

  // Prefetch the previous line, dark runs upward from 0 and bright runs downward from 511
  always_comb begin
    for (int p = 0; p < 2; p++)
      can_issue[p] = active && !issue_done[p]
                     && ({1'b0, queue_count[p]} + {3'b0, in_flight[p]}) < 4'(QUEUE);
    if (can_issue[run_pol] && input_count != 0) begin
      issue = 1'b1;
      issue_pol = run_pol;
    end else begin
      issue = |can_issue;
      issue_pol = !can_issue[0];
    end
  end

  assign buffer_read = issue;
  assign buffer_address = {previous_bank,
                           issue_pol ? 9'(9'd511 - issued[1][8:0]) : issued[0][8:0]};

  always_ff @(posedge clock) begin
    if (line_started) begin
      active <= 1'b1;
      issued <= '0;
      issue_done <= {previous_bright == 10'd0, previous_dark == 10'd0};
      previous_count <= {previous_bright, previous_dark};
      run_count <= '0;
      run_limit <= 1'b0;
      queue_count <= '0;
      in_flight <= '0;
    end else begin
      if (token_push && token_next.line_end) active <= 1'b0;
      if (input_pop && !run_kind && !run_limit) begin
        run_count <= run_count + 1'b1;
        run_limit <= run_count == 10'(RUNS_PER_LINE - 1);
      end

      // Keep the last-run compares in flags, off the step decision
      in_flight <= '0;
      for (int p = 0; p < 2; p++) begin
        if (issue && issue_pol == 1'(p)) begin
          in_flight[p] <= 1'b1;
          issued[p] <= issued[p] + 1'b1;
          issue_done[p] <= 10'(issued[p] + 1'b1) == previous_count[p];
        end
      end

      for (int p = 0; p < 2; p++)
        queue_count[p] <= queue_count[p] - {2'b0, queue_pop[p]} + {2'b0, in_flight[p]};
    end

    if (reset) begin
      active <= 1'b0;
      in_flight <= '0;
      queue_count <= '0;
      issued <= '0;
      issue_done <= '1;
      previous_count <= '0;
      run_count <= '0;
      run_limit <= 1'b0;
    end
  end

  // Shift each polarity's queue, the read arriving behind the words that stay
  for (genvar p = 0; p < 2; p++) begin : previous_queue
    logic [1:0] base;

    assign base = 2'(queue_count[p] - {2'b0, queue_pop[p]});

    // Words past the count are never looked at, so neither reset nor a new line holds them
    always_ff @(posedge clock) begin
      for (int i = 0; i < QUEUE; i++) begin
        if (in_flight[p] && base == 2'(i)) queue[p][i] <= buffer_data;
        else if (queue_pop[p] && i < QUEUE - 1) queue[p][i] <= queue[p][(i + 1) % QUEUE];
      end
    end
  end

  // Two-pointer step, one decision per clock, with both polarities compared at once
  logic [1:0] passed, beyond, reaches, covered;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      passed[q] = {1'b0, queue[q][0].finish} < run_left;
      beyond[q] = {1'b0, queue[q][0].start} > run_right;
      reaches[q] = {1'b0, queue[q][0].finish} >= run_finish;
      covered[q] = {1'b0, queue[q][0].finish} <= run_finish;
    end
  end

  // Step decisions, written out so that only one gate follows the compares
  logic step_open, run_step;
  logic [1:0] head_ready, exhausted, head_pop;
  logic p_exhausted, p_ready, p_passed, p_beyond, p_reaches;

  assign step_open = active && input_count != 0 && token_count < 3'(TOKENS);
  assign run_step = step_open && !run_kind && !run_limit;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      head_ready[q] = queue_count[q] != 0;
      exhausted[q] = issue_done[q] && queue_count[q] == 0 && !in_flight[q];
      head_pop[q] = run_step && run_pol == 1'(q) && head_ready[q]
                    && (passed[q] || (!beyond[q] && covered[q]));
    end
  end

  assign p_exhausted = exhausted[run_pol];
  assign p_ready = head_ready[run_pol];
  assign p_passed = passed[run_pol];
  assign p_beyond = beyond[run_pol];
  assign p_reaches = reaches[run_pol];

  assign queue_pop = head_pop;
  assign input_pop = step_open
                     && (run_kind || run_limit || p_exhausted
                         || (p_ready && !p_passed && (p_beyond || p_reaches)));
  assign token_push = step_open
                      && (run_kind || (!run_limit && (p_exhausted || (p_ready && !p_passed))));

  always_comb begin
    token_next = '0;
    token_next.slot = input_word[0].slot;
    token_next.label = queue[run_pol][0].label;
    token_next.touched_start = queue[run_pol][0].start;
    token_next.touched_finish = queue[run_pol][0].finish;
    token_next.line_end = run_kind;
    token_next.touch = !run_kind && !p_exhausted && !p_beyond;
    token_next.finish = !run_kind && (p_exhausted || p_beyond || p_reaches);
  end

endmodule
