// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter int ADDRESS_BITS = $clog2(DEPTH),
  // Read through the block RAM output register, at one more clock from
  // an empty FIFO to read_valid
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic write_clock,
  input  logic write_reset,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic write_full,
  output logic [ADDRESS_BITS:0] write_level,

  input  logic read_clock,
  input  logic read_reset,
  input  logic read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic read_valid,
  output logic [ADDRESS_BITS:0] read_level
);

  // The near side sees the far side's reset through a synchronised flag and
  // treats the FIFO as full (write side) or empty (read side) until both
  // sides are out of reset, so nothing is accepted while either is in reset.

  logic [ADDRESS_BITS:0] write_pointer, write_gray, read_pointer, read_gray;
  logic [ADDRESS_BITS:0] read_gray_at_write, write_gray_at_read;
  logic [ADDRESS_BITS:0] read_pointer_at_write, write_pointer_at_read;
  logic read_reset_at_write, write_reset_at_read;
  logic head_valid;

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit from the bits above it, so that synthesis builds a
  // tree for every bit and not one chain through all of them
  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] value);
    logic [ADDRESS_BITS:0] result;
    for (int bit_index = 0; bit_index <= ADDRESS_BITS; bit_index++)
      result[bit_index] = ^(value >> bit_index);
    return result;
  endfunction

  // Cross the far side's reset
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) read_reset_sync (
    .clock(write_clock), .reset(write_reset), .in(read_reset), .out(read_reset_at_write));
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) write_reset_sync (
    .clock(read_clock), .reset(read_reset), .in(write_reset), .out(write_reset_at_read));

  // Cross the Gray pointers
  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) read_gray_sync (
    .clock(write_clock), .reset(write_reset), .in(read_gray), .out(read_gray_at_write));
  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) write_gray_sync (
    .clock(read_clock), .reset(read_reset), .in(write_gray), .out(write_gray_at_read));

  // Hold each side off for five more clocks after a reset, until the far
  // side's pointer has crossed and been decoded as zero
  logic [2:0] write_hold, read_hold;
  logic write_blocked, read_blocked;

  always_ff @(posedge write_clock) begin
    if (write_reset || read_reset_at_write) write_hold <= 3'd5;
    else if (write_hold != 0) write_hold <= write_hold - 1'b1;
  end

  always_ff @(posedge read_clock) begin
    if (read_reset || write_reset_at_read) read_hold <= 3'd5;
    else if (read_hold != 0) read_hold <= read_hold - 1'b1;
  end

  assign write_blocked = write_reset || read_reset_at_write || write_hold != 0;
  assign read_blocked = read_reset || write_reset_at_read || read_hold != 0;

  // Register the decoded far pointers. The extra clock only makes full and
  // empty later, which is safe, and keeps the decode out of the enable path.
  always_ff @(posedge write_clock) begin
    if (write_reset) read_pointer_at_write <= '0;
    else read_pointer_at_write <= from_gray(read_gray_at_write);
  end

  always_ff @(posedge read_clock) begin
    if (read_reset) write_pointer_at_read <= '0;
    else write_pointer_at_read <= from_gray(write_gray_at_read);
  end

  // Write side
  assign write_level = write_pointer - read_pointer_at_write;
  assign write_full = write_blocked || write_level >= (ADDRESS_BITS + 1)'(DEPTH);

  always_ff @(posedge write_clock) begin
    if (write_reset || read_reset_at_write) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable && !write_full) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Write the storage, and read it on the read side below
  logic storage_write;

  assign storage_write = write_enable && !write_full && !write_reset;

  // Read side. It shows empty from the clock in which the far reset
  // arrives, not a clock after it, so that no word is taken while the write
  // side is in reset.
  assign read_level = write_pointer_at_read - read_pointer;
  assign read_valid = head_valid && !write_reset_at_read;

  if (OUTPUT_REGISTER) begin : g_registered
    // The head word sits in the block RAM output register and the word
    // behind it in the RAM's latch. The fetch pointer runs up to two words
    // ahead of the head, and the RAM reads straight from its register.
    logic [ADDRESS_BITS:0] fetch_pointer;
    logic ahead_valid, move, fetch;

    // Compare the pointers in pairs of bits kept as nets, because abc
    // otherwise builds the compare as a chain in front of the fetch
    localparam int PAIRS = (ADDRESS_BITS + 2) / 2;

    (* keep *) logic [PAIRS-1:0] pair_differs;
    (* keep *) logic pointers_differ;
    logic [2*PAIRS-1:0] written_bits, fetch_bits;

    assign written_bits = (2 * PAIRS)'(write_pointer_at_read);
    assign fetch_bits = (2 * PAIRS)'(fetch_pointer);
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair_differs
      assign pair_differs[pair] = written_bits[2 * pair +: 2] != fetch_bits[2 * pair +: 2];
    end
    assign pointers_differ = pair_differs != 0;

    assign move = ahead_valid && (!head_valid || read_enable);
    assign fetch = !read_blocked && (!ahead_valid || move) && pointers_differ;

    ram_sdp_registered #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .write_clock, .write_enable(storage_write), .write_address(write_pointer[ADDRESS_BITS-1:0]), .write_data,
      .read_clock, .read_enable(fetch), .output_enable(move), .read_address(fetch_pointer[ADDRESS_BITS-1:0]),
      .read_data
    );

    always_ff @(posedge read_clock) begin
      if (read_reset || write_reset_at_read) begin
        read_pointer <= '0;
        read_gray <= '0;
        fetch_pointer <= '0;
        ahead_valid <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        if (read_valid && read_enable) begin
          read_pointer <= read_pointer + 1'b1;
          read_gray <= to_gray(read_pointer + 1'b1);
        end
        if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
        if (fetch) ahead_valid <= 1'b1;
        else if (move) ahead_valid <= 1'b0;
        if (move) head_valid <= 1'b1;
        else if (read_enable) head_valid <= 1'b0;
      end
    end
  end else begin : g_direct
    // One-word output register. The pointer after the head word is kept
    // in its own register, so that the read enable only picks between two
    // compares and two addresses and no adder lies on its path.
    logic [ADDRESS_BITS:0] read_pointer_next, read_gray_next;
    logic [ADDRESS_BITS-1:0] read_next;
    logic consume, fetch;

    ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .write_clock, .write_enable(storage_write), .write_address(write_pointer[ADDRESS_BITS-1:0]), .write_data,
      .read_clock, .read_enable(fetch), .read_address(read_next), .read_data
    );

    assign consume = read_valid && read_enable;
    assign read_next = consume ? read_pointer_next[ADDRESS_BITS-1:0] : read_pointer[ADDRESS_BITS-1:0];
    assign fetch = !read_blocked && (!head_valid || read_enable)
                   && (consume ? write_pointer_at_read != read_pointer_next
                               : write_pointer_at_read != read_pointer);

    always_ff @(posedge read_clock) begin
      if (read_reset || write_reset_at_read) begin
        read_pointer <= '0;
        read_gray <= '0;
        read_pointer_next <= (ADDRESS_BITS + 1)'(1);
        read_gray_next <= (ADDRESS_BITS + 1)'(1);
        head_valid <= 1'b0;
      end else begin
        if (consume) begin
          read_pointer <= read_pointer_next;
          read_gray <= read_gray_next;
          read_pointer_next <= read_pointer_next + 1'b1;
          read_gray_next <= to_gray(read_pointer_next + 1'b1);
        end
        if (fetch) head_valid <= 1'b1;
        else if (read_enable) head_valid <= 1'b0;
      end
    end
  end

endmodule
