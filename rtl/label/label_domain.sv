// Label domain

module label_domain
  import fg_pkg::*;
(
  input  logic clock,

  // Reset branches by floorplan region, and the leaves of the run FIFO
  // read ends, the record FIFO write end and the register bridge
  input  logic [2:0] branch,
  output logic [HEADS-1:0] run_reset,
  output logic record_reset,
  output logic registers_reset,

  input  logic [HEADS-1:0][77:0] run_data,
  input  logic [HEADS-1:0] run_valid,
  output logic [HEADS-1:0] run_read,

  output logic record_write,
  output record_entry_t record_data,
  input  logic record_full,
  input  logic record_none_free,

  input  register_request_t request,
  output register_response_t response,

  output logic [31:0] merged_line,
  output logic merged_valid
);

  logic [HEADS-1:0] event_valid, event_ready;
  fragment_event_t [HEADS-1:0] event_data;
  logic [7:0] merger_lines;
  logic [HEADS-1:0][31:0] peak_labels, worst_line_cycles, slot_overflows;

  for (genvar h = 0; h < HEADS; h++) begin : head
    localparam int REGION = h < HEADS / 2 ? REGION_LEFT : REGION_RIGHT;
    logic labeler_reset;

    reset_copy labeler_leaf (.clock, .parent(branch[REGION]), .copy(labeler_reset));
    reset_copy run_leaf (.clock, .parent(branch[REGION]), .copy(run_reset[h]));

    blob_labeler #(.HEAD(h)) labeler (
      .clock, .reset(labeler_reset),
      .run_data(run_data[h]), .run_valid(run_valid[h]), .run_read(run_read[h]),
      .event_valid(event_valid[h]), .event_data(event_data[h]), .event_ready(event_ready[h]),
      .merger_lines,
      .peak_labels(peak_labels[h]), .worst_line_cycles(worst_line_cycles[h]),
      .slot_overflows(slot_overflows[h])
    );
  end

  // The merger's first leaf also serves the record FIFO's write end
  logic lists_reset;

  reset_copy merger_leaf (.clock, .parent(branch[REGION_MIDDLE]), .copy(record_reset));
  reset_copy lists_leaf (.clock, .parent(branch[REGION_MIDDLE]), .copy(lists_reset));
  reset_copy registers_leaf (.clock, .parent(branch[REGION_MIDDLE]), .copy(registers_reset));

  blob_merger merger (
    .clock, .reset({lists_reset, record_reset}),
    .event_valid, .event_data, .event_ready,
    .record_write, .record_data, .record_full, .record_none_free,
    .finished_lines(merger_lines), .finished_line(merged_line), .finished_valid(merged_valid)
  );

  label_registers registers (
    .clock, .reset(registers_reset),
    .request, .response,
    .peak_labels, .worst_line_cycles, .slot_overflows
  );

endmodule
