// Record stream

module record_stream (
  input  logic clock,
  // Two leaves of the memory reset, the second for the counters that the
  // host reads
  input  logic [1:0] reset,

  // Record FIFO read side
  input  fg_pkg::record_entry_t record_data,
  input  logic record_valid,
  output logic record_read,

  input  logic [31:0] line_now,
  input  logic pixel_in_reset,
  input  logic label_in_reset,
  output logic numbering_stale,
  output logic numbering_cut,
  input  logic stream_enable,
  input  logic thumbnails_enable,

  // Counters
  output logic [31:0] records_sent,
  output logic [31:0] records_dropped,
  output logic [31:0] stream_sequence,

  // Datagram to the transmit side
  output logic stream_pending,
  output logic [10:0] stream_length,
  input  logic [10:0] stream_address,
  output logic [7:0] stream_byte,
  input  logic stream_sent,

  // Thumbnail groups from the cutter
  input  logic thumbnail_valid,
  input  logic [7:0] thumbnail_data,
  input  logic thumbnail_last,
  output logic thumbnail_ready,

  // Thumbnails lost in the cutter, and in all
  input  logic [31:0] cutter_dropped,
  output logic [31:0] thumbnails_dropped
);

  import host_pkg::*;

  localparam int STAGE_WORDS = 512;
  localparam int STAGE_ROOM = STAGE_WORDS - 12;
  localparam int GROUP_SLOTS = 16;
  localparam logic [7:0] ENTRY_HEADER = 8'h03;

  // Judge the head entry in three clocks: a copy away from the FIFO's block
  // RAM, the close line plus 7, then the compare
  fg_pkg::record_entry_t head;
  logic [1:0] head_age;
  logic [31:0] close_limit;
  logic late;
  logic head_ready;

  always_ff @(posedge clock) begin
    if (reset[0] || record_read || !record_valid) head_age <= '0;
    else if (head_age != 2'd3) head_age <= head_age + 1'b1;

    head <= record_data;
    close_limit <= head.record.first_line + {19'd0, head.record.line_count}
                   + (head.record.clipped ? 32'd6 : 32'd7);
    late <= $signed(line_now - close_limit) >= 0;
  end

  assign head_ready = record_valid && head_age == 2'd3;

  // The line number of a line-end entry is not needed, each record carries
  // its own close line
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] line_end_line;
  assign line_end_line = head.line;
  /* verilator lint_on UNUSEDSIGNAL */

  // Thumbnail intake. Whole groups are gathered into a staging ring, four
  // bytes to a word, and their sizes in entries into a small table. Groups
  // are held there while the stream or the thumbnails are off.
  logic room;
  logic [1:0] byte_lane;
  logic [4:0] entry_byte;
  logic [5:0] group_entries, entries_after;
  logic [23:0] gathered;
  logic [9:0] write_pointer, free_pointer, copy_pointer;
  logic [4:0] commit_index, free_index, copy_index;
  logic [5:0] group_size [GROUP_SLOTS];
  logic group_final [GROUP_SLOTS];
  logic stage_write;
  logic [31:0] stage_data, copy_word;

  // Find the last group of a thumbnail in its header, where the first row
  // and the rows of the group add up to the height
  logic header_group, final_commit;
  logic [8:0] rows_short;

  // The ready flag is registered, and the margin of the ring covers the
  // bytes that it can let through while the fill is counted
  logic ready_late;
  logic [9:0] stage_used;
  logic [4:0] groups_used;

  assign thumbnail_ready = ready_late && !reset[0];
  assign stage_write = thumbnail_valid && thumbnail_ready && byte_lane == 2'd3;
  assign stage_data = {thumbnail_data, gathered};
  assign final_commit = thumbnail_valid && thumbnail_ready && thumbnail_last && header_group && rows_short == 0;

  always_ff @(posedge clock) begin
    if (thumbnail_valid && thumbnail_ready && group_entries == 0) begin
      if (entry_byte == 5'd0) header_group <= thumbnail_data == ENTRY_HEADER;
      if (entry_byte == 5'd16) rows_short <= {1'b0, thumbnail_data};
      if (entry_byte == 5'd17) rows_short[8] <= thumbnail_data[0];
      if (entry_byte == 5'd18 || entry_byte == 5'd20) rows_short <= rows_short - 9'(thumbnail_data);
    end
  end

  always_ff @(posedge clock) begin
    ready_late <= room;

    // Hold the port while the ring or the size table is nearly full, in
    // two steps, the fill and then the limits
    stage_used <= write_pointer - free_pointer;
    groups_used <= commit_index - free_index;
    room <= stage_used < 10'(STAGE_ROOM) && groups_used < 5'(GROUP_SLOTS - 1);

    // Gather bytes without the reset on the enable, because the staged word
    // is written only out of reset
    if (thumbnail_valid && ready_late) gathered <= stage_data[31:8];

    if (thumbnail_valid && thumbnail_ready) begin
      byte_lane <= byte_lane + 1'b1;
      entry_byte <= entry_byte + 1'b1;
      if (entry_byte == 5'd31) begin
        group_entries <= entries_after;
        entries_after <= entries_after + 1'b1;
      end
      if (byte_lane == 2'd3) write_pointer <= write_pointer + 1'b1;

      // Close the group at its last byte. The count plus one is kept in
      // a register, so that no adder feeds the size table.
      if (thumbnail_last) begin
        byte_lane <= '0;
        entry_byte <= '0;
        group_entries <= '0;
        entries_after <= 6'd1;
        group_size[commit_index[3:0]] <= entry_byte == 5'd31 ? entries_after : group_entries;
        group_final[commit_index[3:0]] <= final_commit;
        commit_index <= commit_index + 1'b1;
      end
    end

    if (reset[0]) begin
      byte_lane <= '0;
      entry_byte <= '0;
      group_entries <= '0;
      entries_after <= 6'd1;
      write_pointer <= '0;
      commit_index <= '0;
      room <= 1'b0;
      ready_late <= 1'b0;
      stage_used <= '0;
      groups_used <= '0;
    end
  end

  ram_sdp_registered #(.WIDTH(32), .DEPTH(STAGE_WORDS)) staging (
    .write_clock(clock),
    .write_enable(stage_write),
    .write_address(write_pointer[8:0]),
    .write_data(stage_data),
    .read_clock(clock),
    .read_enable(1'b1),
    .output_enable(1'b1),
    .read_address(copy_pointer[8:0]),
    .read_data(copy_word)
  );

  // Datagram buffers: one filling, one queued for the wire. The filling
  // buffer holds either records or thumbnail groups, never both.
  logic build_buffer;
  logic [5:0] build_count, record_count;
  logic records_held, thumbnails_held, buffer_full;
  logic queued;
  logic [5:0] queued_entries;
  logic [31:0] queued_sequence;
  logic [31:0] queued_dropped;
  logic [31:0] pending_dropped;
  logic [31:0] blob_number;

  // Thumbnails whose last group has been taken and not yet sent, in the
  // filling buffer and in the queued one
  logic [5:0] build_finals, queued_finals;

  // Record write, one 32-bit word per clock. The record register follows
  // the head until a write starts.
  logic [3:0] write_remaining;
  logic [5:0] write_entry;
  logic [2:0] write_word;
  logic [255:0] write_record;
  logic writing;

  assign writing = write_remaining != 0;

  // Group copy from the staging ring into the filling buffer, two clocks
  // from the ring address to the buffer write. The size of the next group
  // and its fit are registered, so a start waits two clocks after any
  // change of the copy index or the entry count.
  logic copy_active, copy_read, copy_write, copy_busy;
  logic [1:0] copy_settle;
  logic [8:0] copy_remaining, copy_destination, read_destination, write_destination;
  logic [5:0] copy_entries, next_entries;
  logic copy_final, next_final;
  logic group_waiting, group_fits, group_fills;
  logic thumbnails_on, record_waiting, copy_start, copy_abort, copy_done;

  assign copy_busy = copy_active || copy_read || copy_write;
  assign copy_done = copy_active && copy_remaining == 9'd1;

  // See a record at the head a clock early, from the judging count, so that
  // the copy gives way without a long path. A wrong guess only stops a copy.
  always_ff @(posedge clock) begin
    record_waiting <= record_valid && !record_read && head_age >= 2'd2 && !head.line_end
                      && stream_enable;
    thumbnails_on <= stream_enable && thumbnails_enable;

    if (reset[0]) begin
      record_waiting <= 1'b0;
      thumbnails_on <= 1'b0;
    end
  end

  // A group is seen two clocks after its commit, once its size has passed
  // through both registers
  logic [4:0] commit_index_late;

  always_ff @(posedge clock) begin
    commit_index_late <= commit_index;
    next_entries <= group_size[copy_index[3:0]];
    next_final <= group_final[copy_index[3:0]];
    group_waiting <= copy_index != commit_index_late;
    group_fits <= 7'(build_count) + 7'(next_entries) <= 7'(MAX_ENTRIES);
    group_fills <= build_count + next_entries == 6'(MAX_ENTRIES);
  end

  // Give way to a record or to the stream being turned off
  logic flush_due, handing_over;

  assign copy_abort = (thumbnails_held || copy_active) && (record_waiting || !thumbnails_on) && !handing_over;
  assign copy_start = copy_settle == 0 && !copy_active && !handing_over && thumbnails_on && !records_held
                      && !record_waiting && group_waiting && group_fits;

  // Hand a buffer over a clock after it is found due
  assign flush_due = !writing && !copy_busy && !queued && !handing_over
                     && (records_held ? buffer_full || (head_ready && head.line_end)
                                      : thumbnails_held && thumbnails_on && !record_waiting
                                        && copy_settle == 0 && !(group_waiting && group_fits));

  fg_pkg::blob_record_t numbered;

  always_comb begin
    numbered = head.record;
    numbered.blob = blob_number;
  end

  always_ff @(posedge clock) begin
    if (!writing) write_record <= numbered;
    read_destination <= copy_destination;
    write_destination <= read_destination;
  end

  // Count a read entry a clock after it is taken, while the head still shows it
  logic read_dropped;
  logic [31:0] read_number_step, read_drop_step;

  assign read_number_step = head.line_end ? head.record.blob : 32'd1;
  assign read_drop_step = head.line_end ? head.record.blob : {31'd0, read_dropped};

  always_ff @(posedge clock) begin
    if (record_read) begin
      blob_number <= blob_number + read_number_step;
      records_dropped <= records_dropped + read_drop_step;
    end
    pending_dropped <= (handing_over ? '0 : pending_dropped) + (record_read ? read_drop_step : '0);

    if (reset[1]) begin
      blob_number <= '0;
      records_dropped <= '0;
      pending_dropped <= '0;
    end
  end

  always_ff @(posedge clock) begin
    record_read <= 1'b0;
    read_dropped <= 1'b0;
    handing_over <= flush_due;
    if (stream_sent) queued <= 1'b0;
    copy_read <= copy_active;
    copy_write <= copy_read;
    if (copy_settle != 0) copy_settle <= copy_settle - 1'b1;

    // Copy the staged groups that fit, one word a clock
    if (copy_abort) begin
      copy_active <= 1'b0;
      copy_settle <= 2'd2;
      build_count <= '0;
      build_finals <= '0;
      thumbnails_held <= 1'b0;
      buffer_full <= 1'b0;
      copy_pointer <= free_pointer;
      copy_index <= free_index;
    end else if (copy_start) begin
      copy_entries <= next_entries;
      copy_final <= next_final;
      copy_remaining <= {next_entries, 3'd0};
      copy_destination <= {build_count, 3'd0};
      buffer_full <= group_fills;
      if (next_entries != 0) begin
        copy_active <= 1'b1;
      end else begin
        copy_index <= copy_index + 1'b1;
        copy_settle <= 2'd2;
      end
    end else if (copy_active) begin
      copy_pointer <= copy_pointer + 1'b1;
      copy_destination <= copy_destination + 1'b1;
      copy_remaining <= copy_remaining - 1'b1;
      if (copy_done) begin
        copy_active <= 1'b0;
        copy_settle <= 2'd2;
        copy_index <= copy_index + 1'b1;
        build_count <= build_count + copy_entries;
        build_finals <= build_finals + 6'(copy_final);
        thumbnails_held <= 1'b1;
      end
    end

    if (writing) begin
      write_remaining <= write_remaining - 1'b1;
      write_word <= write_word + 1'b1;
    end

    if (handing_over) begin
      // Hand the filled buffer to the transmit side
      queued <= 1'b1;
      queued_entries <= build_count;
      stream_length <= 11'(STREAM_HEADER_BYTES) + 11'(build_count) * 11'(ENTRY_BYTES);
      queued_sequence <= stream_sequence;
      queued_dropped <= pending_dropped;
      queued_finals <= build_finals;
      stream_sequence <= stream_sequence + 1'b1;
      records_sent <= records_sent + {26'd0, record_count};
      build_buffer <= !build_buffer;
      build_count <= '0;
      build_finals <= '0;
      record_count <= '0;
      records_held <= 1'b0;
      thumbnails_held <= 1'b0;
      buffer_full <= 1'b0;
      copy_settle <= 2'd2;
      free_pointer <= copy_pointer;
      free_index <= copy_index;

      // Records that the merger could not queue count for the next datagram
      if (head_ready && head.line_end) record_read <= 1'b1;
    end else if (head_ready && !record_read && !writing) begin
      if (head.line_end) begin
        if (!records_held) record_read <= 1'b1;
      end else if (!stream_enable) begin
        record_read <= 1'b1;
      end else if (late && !numbering_stale) begin
        // Drop a record that can no longer make its deadline
        record_read <= 1'b1;
        read_dropped <= 1'b1;
      end else if (!buffer_full && !copy_busy && !thumbnails_held) begin
        record_read <= 1'b1;
        write_entry <= build_count;
        write_word <= '0;
        write_remaining <= 4'd8;
        build_count <= build_count + 1'b1;
        record_count <= record_count + 1'b1;
        records_held <= 1'b1;
        buffer_full <= build_count == 6'(MAX_ENTRIES - 1);
      end
    end

    if (reset[0]) begin
      build_buffer <= 1'b0;
      build_count <= '0;
      record_count <= '0;
      records_held <= 1'b0;
      thumbnails_held <= 1'b0;
      buffer_full <= 1'b0;
      queued <= 1'b0;
      write_remaining <= '0;
      record_read <= 1'b0;
      read_dropped <= 1'b0;
      handing_over <= 1'b0;
      copy_active <= 1'b0;
      copy_read <= 1'b0;
      copy_write <= 1'b0;
      copy_settle <= 2'd2;
      free_pointer <= '0;
      copy_pointer <= '0;
      free_index <= '0;
      copy_index <= '0;
      build_finals <= '0;
      queued_finals <= '0;
    end
    if (reset[1]) begin
      records_sent <= '0;
      stream_sequence <= '0;
    end
  end

  // Records of the line numbering that a pixel domain reset ended. The flag
  // rises with the domain's reset status and falls at the flush line's
  // line-end entry. A label domain reset empties the record FIFO, and can
  // empty the run FIFOs of their flush entries, so it clears the flag too.
  logic pixel_reset_before;

  always_ff @(posedge clock) begin
    pixel_reset_before <= pixel_in_reset;
    numbering_cut <= pixel_in_reset && !pixel_reset_before;
    if (label_in_reset) numbering_stale <= 1'b0;
    else if (pixel_in_reset && !pixel_reset_before) numbering_stale <= 1'b1;
    else if (record_read && head.line_end && head.record.reset_cut) numbering_stale <= 1'b0;

    if (reset[0]) begin
      numbering_cut <= 1'b0;
      numbering_stale <= 1'b0;
    end
  end

  // Count the thumbnails that a reset finds in the ring or the buffers. The
  // count has no reset, so that it keeps them, and it is added to the
  // cutter's own count. At most 16 groups wait in the ring and 22 whole
  // thumbnails in the queued datagram, so six bits hold the staged ones.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] reset_losses = '0;
  /* verilator lint_on PROCASSINIT */

  // Count the staged thumbnails a clock late, away from the commit
  // decision. The staged ones move into the count in the clock after a
  // reset starts, once the last commit before it has been counted.
  /* verilator lint_off PROCASSINIT */
  logic commit_late = 1'b0;
  logic flush = 1'b0;
  logic [5:0] sent_late = '0;
  logic [5:0] thumbnails_staged = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    commit_late <= !reset[0] && final_commit;
    sent_late <= (!reset[0] && stream_sent) ? queued_finals : 6'd0;
    flush <= reset[0];
    if (flush) begin
      reset_losses <= reset_losses + 32'(thumbnails_staged);
      thumbnails_staged <= '0;
    end else begin
      thumbnails_staged <= thumbnails_staged + 6'(commit_late) - sent_late;
    end
    thumbnails_dropped <= cutter_dropped + reset_losses;
  end

  // Datagram storage, 64 entry places per buffer
  logic [31:0] stored_word_late;
  logic [10:0] entry_offset;
  logic [127:0] header;
  logic [7:0] header_byte, header_byte_late;
  logic in_header, in_header_late;
  logic [1:0] lane, lane_late;

  assign entry_offset = stream_address - 11'(STREAM_HEADER_BYTES);
  assign header = {16'd0, 10'd0, queued_entries, queued_dropped, queued_sequence,
                   PROTOCOL_VERSION, TYPE_STREAM, MAGIC};
  assign stream_pending = queued;

  // Records and group copies never write in the same clock
  logic buffer_write;
  logic [9:0] buffer_address;
  logic [31:0] buffer_data;

  assign buffer_write = writing || copy_write;
  assign buffer_address = copy_write ? {build_buffer, write_destination}
                                      : {build_buffer, write_entry, write_word};
  assign buffer_data = copy_write ? copy_word : write_record[32 * write_word +: 32];

  ram_sdp_registered #(.WIDTH(32), .DEPTH(1024)) datagram_buffer (
    .write_clock(clock),
    .write_enable(buffer_write),
    .write_address(buffer_address),
    .write_data(buffer_data),
    .read_clock(clock),
    .read_enable(1'b1),
    .output_enable(1'b1),
    .read_address({!build_buffer, entry_offset[10:2]}),
    .read_data(stored_word_late)
  );

  always_ff @(posedge clock) begin
    in_header <= stream_address < 11'(STREAM_HEADER_BYTES);
    header_byte <= header[8 * stream_address[3:0] +: 8];
    lane <= entry_offset[1:0];
    in_header_late <= in_header;
    header_byte_late <= header_byte;
    lane_late <= lane;
  end

  assign stream_byte = in_header_late ? header_byte_late : stored_word_late[8 * lane_late +: 8];

endmodule
