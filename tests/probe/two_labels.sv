// Two label domains side by side, a routability probe and not part of the product

module two_labels
  import fg_pkg::*;
(
  input  logic [1:0] clock,
  input  logic [1:0] reset,
  input  logic [1:0][HEADS-1:0][77:0] run_data,
  input  logic [1:0][HEADS-1:0] run_valid,
  output logic [1:0][HEADS-1:0] run_read,
  output logic [1:0] record_write,
  output record_entry_t [1:0] record_data,
  input  logic [1:0] record_full,
  input  register_request_t [1:0] request,
  output register_response_t [1:0] response,
  output logic [1:0][31:0] merged_line,
  output logic [1:0] merged_valid
);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    label_domain label (
      .clock(clock[copy]), .reset(reset[copy]),
      .run_data(run_data[copy]), .run_valid(run_valid[copy]), .run_read(run_read[copy]),
      .record_write(record_write[copy]), .record_data(record_data[copy]), .record_full(record_full[copy]),
      .request(request[copy]), .response(response[copy]),
      .merged_line(merged_line[copy]), .merged_valid(merged_valid[copy])
    );
  end

endmodule
