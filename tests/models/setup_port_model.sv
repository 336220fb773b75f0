// Head setup port

module setup_port_model #(
  parameter int HEAD = 0,
  parameter real RATE_OFFSET = 0.0
) (
  input  wire  listen,
  output logic answer
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam real BAUD = 115200.0;

  // The head answers every byte with its complement, at its own rate
  real bit_ps;
  bit wrong_answer;

  initial begin
    bit_ps = 1.0e12 / (BAUD * (1.0 + RATE_OFFSET));
    wrong_answer = $test$plusargs("fault_head_answer") && HEAD == 2;
    answer = 1'b1;
  end

  // Keep the edge times of the grabber's line for the bit time of each frame
  real edges [$];

  always @(listen) edges.push_back($realtime);

  // Hear each frame in the middle of its bits at the head's own bit time
  bit [7:0] answers [$];
  int heard;

  initial begin
    forever begin
      real start;
      real edge_time;
      real bit_time;
      int slots;
      bit [7:0] value;
      bit stop;

      @(negedge listen);
      start = $realtime;
      #(bit_ps / 2.0);
      if (listen) begin
        $display("[pins] setup_glitch %0d %0.0f", HEAD, start);
        edges.delete();
        continue;
      end
      for (int index = 0; index < 8; index++) begin
        #(bit_ps);
        value[index] = listen;
      end
      #(bit_ps);
      stop = listen;

      // Take the bit time from the last edge of the frame, a whole number of bits after the start edge
      bit_time = 0.0;
      foreach (edges[index]) begin
        edge_time = edges[index] - start;
        slots = int'(edge_time / bit_ps);
        if (slots > 0) bit_time = edge_time / real'(slots);
      end
      edges.delete();
      $display("[pins] setup_out %0d %0.0f %02x %0d %0.1f", HEAD, start, value, stop, bit_time);

      if (stop) begin
        answers.push_back(wrong_answer ? ~value ^ 8'h10 : ~value);
        heard = heard + 1;
      end
    end
  end

  // Send the answers one bit time after the stop bit's middle, back to back
  int sent;

  initial begin
    forever begin
      bit [7:0] value;
      wait (heard > sent);
      #(bit_ps);
      value = answers.pop_front();
      $display("[pins] setup_in %0d %0.0f %02x", HEAD, $realtime, value);
      answer = 1'b0;
      for (int index = 0; index < 8; index++) begin
        #(bit_ps);
        answer = value[index];
      end
      #(bit_ps);
      answer = 1'b1;
      #(bit_ps);
      sent = sent + 1;
    end
  end

endmodule
