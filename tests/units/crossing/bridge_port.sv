// Register bridge port under reset

module bridge_port (
  input logic memory_clock,
  input logic memory_reset,
  input logic destination_clock,
  input logic destination_reset
);
  import fg_pkg::*;

  register_request_t request = '0, destination_request;
  register_response_t response, destination_response = '0;
  logic ready;

  register_bridge bridge (.*);

  function automatic logic [31:0] answer_of(logic [64:0] fields);
    return fields[63:32] ^ {fields[15:0], fields[31:16]} ^ {31'd0, fields[64]};
  endfunction

  function automatic logic [64:0] fields_of(register_request_t word);
    return {word.write, word.address, word.data};
  endfunction

  function automatic register_request_t random_request();
    register_request_t word;
    word.valid = 1'b1;
    word.write = 1'($urandom);
    word.address = $urandom;
    word.data = $urandom;
    return word;
  endfunction

  // The access in flight, from the clock that presents it to its response
  typedef enum {PLAIN, IN_DESTINATION_RESET, AFTER_MEMORY, AFTER_DESTINATION} kind_t;

  bit busy, presenting, served;
  kind_t kind;
  logic [64:0] fields;
  int waited;
  int shortest [4] = '{default: 1000}, longest [4];
  bit met_reset;
  int started_epoch;

  // Requests presented in the memory reset, which must go nowhere. The one
  // whose level was up when the reset came may still be served once.
  logic [64:0] forbidden [$];
  logic [64:0] dropped;
  bit dropped_pending;

  always @(posedge memory_reset) begin
    dropped = fields;
    dropped_pending = busy && !presenting && !served;
  end

  int destination_resets, gap;
  bit in_reset_access_made;
  int destination_reset_clocks;

  always @(posedge destination_reset) begin
    destination_resets++;
    met_reset = busy;
    in_reset_access_made = 1'b0;
  end

  task automatic present(kind_t new_kind);
    request = random_request();
    fields = fields_of(request);
    kind = new_kind;
    busy = 1'b1;
    presenting = 1'b1;
    served = 1'b0;
    waited = 0;
    met_reset = destination_reset;
    started_epoch = destination_resets;
  endtask

  // Present a request in the first memory clock after the destination's
  // release, reacting to the port's own reset input
  int not_idle_at_release;

  always @(negedge destination_reset)
    if (!memory_reset) begin
      if (busy) begin
        not_idle_at_release++;
        $display("[tb] %0t: %m still busy with a %s access at the destination release", $time, kind.name());
      end else begin
        present(AFTER_DESTINATION);
      end
    end

  // Drive the memory side. Every clock of the memory reset and the first
  // clock after it carry a request.
  bit memory_reset_before = 1'b1;

  always @(negedge memory_clock) begin
    destination_reset_clocks = destination_reset ? destination_reset_clocks + 1 : 0;
    if (memory_reset) begin
      busy = 1'b0;
      presenting = 1'b0;
      request = random_request();
      forbidden.push_back(fields_of(request));
      if (forbidden.size() > 8) void'(forbidden.pop_front());
    end else if (memory_reset_before) begin
      present(AFTER_MEMORY);
    end else if (!presenting) begin
      request.valid = 1'b0;
      if (!busy && gap > 0) gap--;
      if (!busy && gap == 0 && !destination_reset) present(PLAIN);
      else if (!busy && destination_reset_clocks >= 4 && !in_reset_access_made) begin
        present(IN_DESTINATION_RESET);
        in_reset_access_made = 1'b1;
      end
    end
    memory_reset_before = memory_reset;
  end

  // Judge the memory side at each memory clock
  int memory_releases, memory_first_attempts, memory_first_ready;
  int destination_releases, destination_first_attempts;
  int memory_errors, memory_first_errors, destination_first_errors, answer_errors, answered;
  bit memory_reset_sampled = 1'b1, destination_reset_sampled = 1'b1;

  function automatic bit right_answer();
    return response.status == STATUS_DONE && response.data == answer_of(fields);
  endfunction

  always @(posedge memory_clock) begin
    if (memory_reset_sampled && !memory_reset) begin
      memory_releases++;
      if (request.valid) memory_first_attempts++;
      if (request.valid && ready) memory_first_ready++;
    end
    if (destination_reset_sampled && !destination_reset && !memory_reset) begin
      destination_releases++;
      if (request.valid && kind == AFTER_DESTINATION) destination_first_attempts++;
    end

    // A response registered before the reset may show in its first clock
    if (response.valid && !(memory_reset && !memory_reset_sampled)) begin
      if (memory_reset || !busy || presenting) begin
        memory_errors++;
        $display("[tb] %0t: FAIL %m answered a request it was never given", $time);
      end else begin
        answered++;
        case (kind)
          AFTER_MEMORY:
            if (!(right_answer() || met_reset && response.status == STATUS_IN_RESET)) begin
              memory_first_errors++;
              if (memory_first_errors <= 3)
                $display("[tb] %0t: %m first request after the memory release ended with status %0d", $time,
                         response.status);
            end
          AFTER_DESTINATION:
            if (!right_answer()) begin
              destination_first_errors++;
              if (destination_first_errors <= 3)
                $display("[tb] %0t: %m first request after the destination release ended with status %0d",
                         $time, response.status);
            end
          IN_DESTINATION_RESET:
            if (!(response.status == STATUS_IN_RESET && response.data == 0 && !served)) begin
              answer_errors++;
              $display("[tb] %0t: FAIL %m request to a destination in reset ended with status %0d", $time,
                       response.status);
            end
          default:
            if (!(right_answer() || met_reset && response.status == STATUS_IN_RESET && response.data == 0))
            begin
              answer_errors++;
              $display("[tb] %0t: FAIL %m answer %h with status %0d", $time, response.data, response.status);
            end
        endcase
        // Count the clocks from the take to the response
        if (waited + 1 < shortest[kind]) shortest[kind] = waited + 1;
        if (waited + 1 > longest[kind]) longest[kind] = waited + 1;
        busy = 1'b0;
        gap = kind == PLAIN ? $urandom_range(12) : 8 + $urandom_range(12);
      end
    end else if (busy && !presenting) begin
      waited++;
      if (waited > 200) begin
        answer_errors++;
        $display("[tb] %0t: FAIL %m no response in 200 clocks", $time);
        busy = 1'b0;
      end
    end

    if (request.valid && ready && !memory_reset && presenting) presenting = 1'b0;
    memory_reset_sampled = memory_reset;
    destination_reset_sampled = destination_reset;
  end

  // Answer each request three destination clocks later and judge what
  // reaches the destination. Its request is registered, so a pulse in the
  // clock in which the reset rises is the last of the old traffic.
  int destination_errors, served_count;
  logic [1:0] answer_delay;
  logic [64:0] answering;
  bit destination_reset_before = 1'b1;

  always @(posedge destination_clock) begin
    destination_response <= '0;
    if (destination_request.valid) begin
      automatic logic [64:0] seen = fields_of(destination_request);
      automatic bit first_reset_clock = destination_reset && !destination_reset_before;
      if (destination_reset && destination_reset_before) begin
        destination_errors++;
        $display("[tb] %0t: FAIL %m request reached the destination in its reset", $time);
      end
      foreach (forbidden[index])
        if (forbidden[index] == seen) begin
          memory_errors++;
          $display("[tb] %0t: FAIL %m request made in the memory reset reached the destination", $time);
        end
      if (dropped_pending && seen == dropped) begin
        dropped_pending = 1'b0;
      end else begin
        if (!busy || seen != fields || served || started_epoch != destination_resets && !first_reset_clock) begin
          destination_errors++;
          $display("[tb] %0t: FAIL %m destination got %h, not the access in flight", $time, seen);
        end
        served = 1'b1;
      end
      served_count++;
      answering = seen;
      answer_delay = 2'd3;
    end else if (destination_reset) begin
      answer_delay = 2'd0;
    end else if (answer_delay != 0) begin
      answer_delay--;
      if (answer_delay == 0) begin
        destination_response.valid <= 1'b1;
        destination_response.status <= STATUS_DONE;
        destination_response.data <= answer_of(answering);
      end
    end
    destination_reset_before = destination_reset;
  end

endmodule
