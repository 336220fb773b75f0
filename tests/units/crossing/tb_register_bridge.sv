// Register bridge reset testbench

module tb_register_bridge;
  import fg_pkg::*;

  localparam int MEMORY_PERIOD = 7919;
  localparam int DESTINATION_PERIOD = 10000;

  logic memory_clock = 1'b0, destination_clock = 1'b0;
  always #(MEMORY_PERIOD / 2) memory_clock = !memory_clock;
  always #(DESTINATION_PERIOD / 2) destination_clock = !destination_clock;

  // Domain resets, asserted at any time and released in their own clock
  logic memory_hold = 1'b1, destination_hold = 1'b1;
  logic memory_reset, destination_reset;

  reset_sync memory_sync (.clock(memory_clock), .reset_in(memory_hold), .reset(memory_reset));
  reset_sync destination_sync (
    .clock(destination_clock), .reset_in(destination_hold), .reset(destination_reset));

  register_request_t request, destination_request;
  register_response_t response, destination_response;
  logic ready;

  register_bridge dut (.*);

  // Answer each request three clocks later with a value made from its fields
  function automatic logic [31:0] answer_of(logic write, logic [31:0] address, logic [31:0] data);
    return address ^ {data[15:0], data[31:16]} ^ {31'd0, write};
  endfunction

  register_request_t issued [$];
  int unknown_requests, served;
  logic [2:0] answer_delay;
  register_request_t answering;

  always_ff @(posedge destination_clock) begin
    destination_response <= '0;
    if (destination_reset) begin
      answer_delay <= '0;
    end else begin
      if (destination_request.valid) begin
        automatic bit known = 1'b0;
        foreach (issued[index])
          if ({issued[index].write, issued[index].address, issued[index].data} ==
              {destination_request.write, destination_request.address, destination_request.data})
            known = 1'b1;
        if (!known) begin
          unknown_requests++;
          if (unknown_requests <= 5)
            $display("[tb] %0t: the destination got address %h data %h, which was never sent", $time,
                     destination_request.address, destination_request.data);
        end
        served++;
        answering <= destination_request;
        answer_delay <= 3'd3;
      end else if (answer_delay != 0) begin
        answer_delay <= answer_delay - 1'b1;
        if (answer_delay == 3'd1) begin
          destination_response.valid <= 1'b1;
          destination_response.status <= STATUS_DONE;
          destination_response.data <= answer_of(answering.write, answering.address, answering.data);
        end
      end
    end
  end

  // Make one access from the memory side and judge its response. A memory
  // reset ends the wait without a response.
  int wrong_answers, answered;

  task automatic access();
    register_request_t sent;
    int waited;
    sent.valid = 1'b1;
    sent.write = 1'($urandom);
    sent.address = $urandom;
    sent.data = $urandom;
    @(negedge memory_clock);
    while (!(ready && !memory_reset)) @(negedge memory_clock);
    issued.push_back(sent);
    if (issued.size() > 4) void'(issued.pop_front());
    request = sent;
    @(negedge memory_clock);
    request.valid = 1'b0;
    waited = 0;
    while (!response.valid && !memory_reset && waited < 200) begin
      @(negedge memory_clock);
      waited++;
    end
    if (memory_reset || waited >= 200) begin
      if (!memory_reset) $display("[tb] %0t: no response in 200 clocks", $time);
      return;
    end
    answered++;
    if (!(response.status == STATUS_DONE && response.data == answer_of(sent.write, sent.address, sent.data))
        && !(response.status == STATUS_IN_RESET && response.data == 0)) begin
      wrong_answers++;
      if (wrong_answers <= 5)
        $display("[tb] %0t: answer %h with status %0d, expected %h", $time, response.data, response.status,
                 answer_of(sent.write, sent.address, sent.data));
    end
  endtask

  // Reset the memory side half a clock after it raises its level, for a
  // shortest number of clocks and a random spread
  task automatic cut_request(int shortest, int spread);
    @(posedge dut.request_level);
    #(MEMORY_PERIOD / 2);
    memory_hold = 1'b1;
    #(MEMORY_PERIOD * (shortest + $urandom_range(spread)));
    memory_hold = 1'b0;
  endtask

  // Make an access and reset one side half a clock after that side raises
  // its level, so that the level falls a clock after it rose
  task automatic reset_in_handshake(bit destination);
    #($urandom_range(DESTINATION_PERIOD));
    fork
      access();
      if (destination) begin
        @(posedge dut.acknowledge_level);
        #(DESTINATION_PERIOD / 2);
        destination_hold = 1'b1;
        #(DESTINATION_PERIOD * (3 + $urandom_range(4)));
        destination_hold = 1'b0;
      end else begin
        cut_request(3, 4);
      end
    join
    #(DESTINATION_PERIOD * 20);
  endtask

  // Reset the memory side for four to six clocks, half a clock after it
  // raises its level, and make the next access in the first clock after the
  // release
  task automatic first_access_after_cut();
    #($urandom_range(DESTINATION_PERIOD));
    fork
      access();
      cut_request(2, 2);
    join
    @(negedge memory_reset);
    access();
    #(DESTINATION_PERIOD * 20);
  endtask

`include "tally.svh"

  initial begin
    int trials;
    if (!$value$plusargs("cases=%d", trials)) trials = 40;
    request = '0;
    $timeformat(-12, 0, " ps", 0);
    $display("[tb] memory %0d ps, destination %0d ps", MEMORY_PERIOD, DESTINATION_PERIOD);
    #(DESTINATION_PERIOD * 5);
    memory_hold = 1'b0;
    destination_hold = 1'b0;
    #(DESTINATION_PERIOD * 10);

    // Plain accesses
    for (int trial = 0; trial < trials; trial++) begin
      #($urandom_range(DESTINATION_PERIOD));
      access();
    end
    check($sformatf("%0d accesses without a reset answered right", trials),
          wrong_answers == 0 && unknown_requests == 0 && answered == trials);

    // Destination reset in the clock after the acknowledge rises
    $display("[tb] destination reset after the acknowledge, %0d times", 4 * trials);
    wrong_answers = 0;
    for (int trial = 0; trial < 4 * trials; trial++) reset_in_handshake(1'b1);
    $display("[tb] destination reset after the acknowledge: %0d wrong answers", wrong_answers);
    check("destination reset after the acknowledge gives no wrong answer", wrong_answers == 0);

    // Memory reset in the clock after the request rises
    $display("[tb] memory reset after the request, %0d times", 4 * trials);
    unknown_requests = 0;
    for (int trial = 0; trial < 4 * trials; trial++) reset_in_handshake(1'b0);
    $display("[tb] memory reset after the request: %0d requests never sent", unknown_requests);
    check("memory reset after the request gives no request that was never sent", unknown_requests == 0);

    // Short memory reset with an access in the first clock after it
    $display("[tb] short memory reset after the request, then a first access, %0d times", 4 * trials);
    wrong_answers = 0;
    unknown_requests = 0;
    answered = 0;
    for (int trial = 0; trial < 4 * trials; trial++) first_access_after_cut();
    $display("[tb] short memory reset then a first access: %0d answered, %0d wrong answers, %0d requests never sent",
             answered, wrong_answers, unknown_requests);
    check("first access after a short memory reset is answered right",
          answered == 4 * trials && wrong_answers == 0 && unknown_requests == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
