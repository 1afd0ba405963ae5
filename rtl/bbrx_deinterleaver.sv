// ============================================================================
// bbrx_deinterleaver.sv   Soft value blocks and decoder stream
// ============================================================================

module bbrx_deinterleaver (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        clk_read,
  input  logic        reset_read,
  input  logic        scan_en,
  input  logic        packet_abort,
  input  logic        soft_write,
  input  logic [6:0]  soft_write_address,
  input  logic [63:0] soft_write_data,
  input  logic [63:0] soft_write_mask,
  input  logic        soft_block_start,
  input  logic        soft_block_end,
  input  logic [2:0]  soft_block_rate,
  input  logic        soft_block_last,
  input  logic        soft_block_first,
  output logic        deint_overrun,
  output logic        header_sent,
  output logic        read_side_reset,
  output logic [63:0] dec_data,
  output logic        dec_valid,
  output logic        dec_last,
  output logic        dec_error,
  input  logic        dec_ready
);

  // ==========================================================================
  // Crossing registers
  // ==========================================================================

  // Core side, read on clk_read as single-cycle paths
  logic [1:0] written;
  logic [1:0][2:0] info_rate;
  logic [1:0] info_last;
  logic [1:0] info_first;
  logic [1:0][1:0] info_packet;
  logic       abort_toggle;
  logic [1:0] abort_packet;
  logic       core_down;
  logic       read_down_seen;

  // Read side, read on clk_core as single-cycle paths
  logic [1:0] taken;
  logic       header_toggle;
  logic       read_down;
  logic       core_down_seen;

  // Each side stretches its reset state until the other side has seen it,
  // because a one-cycle clk_read reset can fall between two clk_528 edges.
  bbrx_sync_bit u_sync_core_down (
    .clk      (clk_read),
    .data_in  (core_down),
    .data_out (core_down_seen)
  );

  bbrx_sync_bit u_sync_read_down (
    .clk      (clk_core),
    .data_in  (read_down),
    .data_out (read_down_seen)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic       core_resetting;
  logic       core_link_down;
  logic       write_block;
  logic       writing;
  logic       packet_open;
  logic       packet_blocks;
  logic [1:0] packet_number;
  logic [1:0] core_free;
  logic       block_done;
  logic       packet_done;
  logic       abort_open;

  assign core_resetting = reset_core || core_down;
  assign core_link_down = core_resetting || read_down_seen;
  assign core_free = ~written & ~taken;
  assign block_done = soft_block_end && writing && !packet_abort;
  assign packet_done = block_done && soft_block_last;
  assign abort_open = packet_abort && packet_open && packet_blocks;

  always_ff @(posedge clk_core) begin
    core_down <= reset_core || (core_down && !core_down_seen);
  end

  // --------------------------------------------------------------------------
  // Block flags
  // --------------------------------------------------------------------------

  // The flags of a resetting core are cleared only once the read side has
  // seen the reset, and a read-side reset empties both blocks at once.
  always_ff @(posedge clk_core) begin
    if (core_resetting) begin
      if (core_down_seen) begin
        written <= '0;
        abort_toggle <= 1'b0;
        abort_packet <= '0;
      end
    end else if (read_down_seen) begin
      written <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_done && (write_block == 1'(b))) begin
          written[b] <= 1'b1;
        end else if (written[b] && taken[b]) begin
          written[b] <= 1'b0;
        end
      end
      if (abort_open) begin
        abort_toggle <= !abort_toggle;
        abort_packet <= packet_number;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (block_done) begin
      info_rate[write_block] <= soft_block_rate;
      info_last[write_block] <= soft_block_last;
      info_first[write_block] <= soft_block_first;
      info_packet[write_block] <= packet_number;
    end
  end

  // --------------------------------------------------------------------------
  // Block in writing
  // --------------------------------------------------------------------------

  // A block that starts with no free block is dropped whole, and the control
  // unit ends the packet on the overrun pulse. An early end drops the block
  // in writing and keeps the complete ones, which the read side sends before
  // the error word. Packets are numbered so that the read side can tell
  // where the ended packet stops.
  always_ff @(posedge clk_core) begin
    if (core_link_down) begin
      write_block <= 1'b0;
      writing <= 1'b0;
      packet_open <= 1'b0;
      packet_blocks <= 1'b0;
      packet_number <= '0;
      deint_overrun <= 1'b0;
    end else begin
      deint_overrun <= soft_block_start && !core_free[write_block] && !packet_abort;
      if (packet_abort) begin
        writing <= 1'b0;
        packet_open <= 1'b0;
        packet_blocks <= 1'b0;
        packet_number <= packet_number + 2'(packet_open);
      end else if (block_done) begin
        write_block <= !write_block;
        writing <= 1'b0;
        packet_open <= !soft_block_last;
        packet_blocks <= !soft_block_last;
        packet_number <= packet_number + 2'(packet_done);
      end else if (soft_block_start) begin
        writing <= core_free[write_block];
        packet_open <= 1'b1;
      end
    end
  end

  logic [1:0] write_enable;

  assign write_enable[0] = soft_write && writing && !write_block && !core_link_down;
  assign write_enable[1] = soft_write && writing && write_block && !core_link_down;

  // --------------------------------------------------------------------------
  // Status to the control unit
  // --------------------------------------------------------------------------

  logic header_seen;

  always_ff @(posedge clk_core) begin
    header_seen <= header_toggle;
    if (core_link_down) begin
      header_sent <= 1'b0;
    end else begin
      header_sent <= header_seen != header_toggle;
    end
  end

  assign read_side_reset = read_down_seen;

  // ==========================================================================
  // Block macros
  // ==========================================================================

  logic [1:0]  read_enable;
  (* keep *) logic [1:0] read_clock_enable;
  logic [6:0]  read_address;
  logic [1:0][63:0] read_data;

  bbrx_regfile_128x64 u_block_ram0 (
    .test_enable       (scan_en),
    .write_clk         (clk_core),
    .write_enable      (write_enable[0]),
    .write_address     (soft_write_address),
    .write_data        (soft_write_data),
    .write_mask        (soft_write_mask),
    .read_clk          (clk_read),
    .read_clock_enable (read_clock_enable[0]),
    .read_enable       (read_enable[0]),
    .read_address      (read_address),
    .read_data         (read_data[0])
  );

  bbrx_regfile_128x64 u_block_ram1 (
    .test_enable       (scan_en),
    .write_clk         (clk_core),
    .write_enable      (write_enable[1]),
    .write_address     (soft_write_address),
    .write_data        (soft_write_data),
    .write_mask        (soft_write_mask),
    .read_clk          (clk_read),
    .read_clock_enable (read_clock_enable[1]),
    .read_enable       (read_enable[1]),
    .read_address      (read_address),
    .read_data         (read_data[1])
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       read_resetting;
  logic [1:0] read_full;
  logic       abort_seen;
  logic       terminate;
  logic       error_due;
  logic       error_after;
  logic [1:0] error_packet;
  logic       started;
  logic [1:0] read_packet;

  // A core reset empties both blocks and ends the packet on the port at
  // once. An early end from the control unit ends it after its last
  // complete block instead (error_after).
  assign read_resetting = reset_read || read_down;
  assign read_full = written & ~taken & {2{!read_resetting && !core_down_seen && !read_down_seen}};
  assign terminate = !read_resetting && core_down_seen;

  always_ff @(posedge clk_read) begin
    read_down <= reset_read || (read_down && !read_down_seen);
    abort_seen <= abort_toggle;
  end

  // --------------------------------------------------------------------------
  // Address generator, stage 1: counters
  // --------------------------------------------------------------------------

  // Value u of a block is coded bit q of distinct symbol j, with
  // j = u mod J, r = u / J and q = ((r mod 10) * N_Tint + r / 10 - 33 j) mod N_CBPS.
  // It is the sum of one, two or four stored values (spreading copies).
  // The tone position (r mod 10) * N_Tint + r / 10, the same plus N_CBPS, and
  // 33 j are kept as running values, so that stage 2 needs one subtraction.
  logic        advance;
  logic        generating;
  logic        generate_block;
  logic        block_fds;
  logic        block_tds;
  logic        block_wide;
  logic [10:0] block_size;
  logic        block_last;
  logic        block_first;
  logic [10:0] value_count;
  logic [2:0]  symbol_count;
  logic [3:0]  row_low;
  logic [4:0]  row_high;
  logic [7:0]  tone_position;
  logic [8:0]  tone_wrapped;
  logic [7:0]  cyclic_offset;
  logic [1:0]  copy_count;
  logic [1:0]  copy_final;
  logic        final_copy;
  logic        final_value;
  logic [2:0]  start_rate;
  logic        start_block;
  logic        new_packet;
  logic        drained;

  assign start_rate = info_rate[generate_block];
  assign new_packet = (info_packet[generate_block] != read_packet);
  assign start_block = advance && !generating && read_full[generate_block] && !error_due
                    && !(error_after && (info_packet[generate_block] != error_packet))
                    && (drained || !new_packet);
  assign copy_final = {block_fds, block_tds};
  assign final_copy = (copy_count == copy_final);
  assign final_value = (value_count == block_size - 11'd1);

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      generating <= 1'b0;
      generate_block <= 1'b0;
      read_packet <= '0;
    end else if (start_block) begin
      generating <= 1'b1;
      read_packet <= info_packet[generate_block];
    end else if (advance && generating && final_copy && final_value) begin
      generating <= 1'b0;
      generate_block <= !generate_block;
    end
  end

  always_ff @(posedge clk_read) begin
    if (advance) begin
      if (!generating) begin
        block_fds <= (start_rate <= 3'd1);
        block_tds <= (start_rate <= 3'd4);
        block_wide <= (start_rate >= 3'd2);
        block_size <= (start_rate <= 3'd1) ? 11'd300 : (start_rate <= 3'd4) ? 11'd600 : 11'd1200;
        block_last <= info_last[generate_block];
        block_first <= info_first[generate_block];
        value_count <= '0;
        symbol_count <= '0;
        row_low <= '0;
        row_high <= '0;
        tone_position <= '0;
        tone_wrapped <= (start_rate >= 3'd2) ? 9'd200 : 9'd100;
        cyclic_offset <= '0;
        copy_count <= '0;
      end else if (final_copy) begin
        copy_count <= '0;
        value_count <= value_count + 11'd1;
        if (symbol_count == (block_tds ? 3'd2 : 3'd5)) begin
          symbol_count <= '0;
          cyclic_offset <= '0;
          if (row_low == 4'd9) begin
            row_low <= '0;
            row_high <= row_high + 5'd1;
            tone_position <= 8'(row_high) + 8'd1;
            tone_wrapped <= 9'(row_high) + (block_wide ? 9'd201 : 9'd101);
          end else begin
            row_low <= row_low + 4'd1;
            tone_position <= tone_position + (block_wide ? 8'd20 : 8'd10);
            tone_wrapped <= tone_wrapped + (block_wide ? 9'd20 : 9'd10);
          end
        end else begin
          symbol_count <= symbol_count + 3'd1;
          cyclic_offset <= cyclic_offset + 8'd33;
        end
      end else begin
        copy_count <= copy_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address generator, stage 2: coded bit in the symbol
  // --------------------------------------------------------------------------

  logic       stage2_valid;
  logic       stage2_block;
  logic [7:0] stage2_bit;
  logic [2:0] stage2_symbol;
  logic       stage2_mirror;
  logic [3:0] stage2_slot;
  logic       stage2_first;
  logic       stage2_last;
  logic       stage2_word_end;
  logic       stage2_block_end;
  logic       stage2_packet_last;
  logic       stage2_header;
  logic [8:0] shifted_bit;
  logic [7:0] wrapped_bit;

  assign shifted_bit = 9'(tone_position) - 9'(cyclic_offset);
  assign wrapped_bit = 8'(tone_wrapped - 9'(cyclic_offset));

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= generating;
    end
  end

  always_ff @(posedge clk_read) begin
    if (advance) begin
      stage2_block <= generate_block;
      stage2_bit <= shifted_bit[8] ? wrapped_bit : shifted_bit[7:0];
      if (block_fds) begin
        stage2_symbol <= {symbol_count[1:0], copy_count[1]};
        stage2_mirror <= copy_count[0];
      end else if (block_tds) begin
        stage2_symbol <= {symbol_count[1:0], copy_count[0]};
        stage2_mirror <= 1'b0;
      end else begin
        stage2_symbol <= symbol_count;
        stage2_mirror <= 1'b0;
      end
      stage2_slot <= value_count[3:0];
      stage2_first <= (copy_count == 2'd0);
      stage2_last <= final_copy;
      stage2_word_end <= final_copy && ((value_count[3:0] == 4'd15) || final_value);
      stage2_block_end <= final_copy && final_value;
      stage2_packet_last <= block_last;
      stage2_header <= block_first;
    end
  end

  // --------------------------------------------------------------------------
  // Address generator, stage 3: stored value address
  // --------------------------------------------------------------------------

  // The FDS copy of bit q sits at 2 * (99 - q / 2) + q mod 2.
  logic [7:0]  stored_position;
  logic [10:0] symbol_base;
  logic [10:0] value_address;

  assign stored_position = !stage2_mirror ? stage2_bit : stage2_bit[0] ? 8'd200 - stage2_bit : 8'd198 - stage2_bit;
  assign symbol_base = 11'(stage2_symbol) * 11'd200;
  assign value_address = symbol_base + 11'(stored_position);

  typedef struct packed {
    logic [3:0] slot;
    logic       first;
    logic       last;
    logic       word_end;
    logic       block_end;
    logic       packet_last;
    logic       header;
  } value_entry_t;

  typedef struct packed {
    logic         block;
    logic [3:0]   nibble;
    value_entry_t value;
  } fetch_entry_t;

  typedef struct packed {
    logic [6:0]   word;
    fetch_entry_t fetch;
  } read_entry_t;

  logic        stage3_valid;
  read_entry_t stage3_entry;

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk_read) begin
    if (advance) begin
      stage3_entry.word <= value_address[10:4];
      stage3_entry.fetch.block <= stage2_block;
      stage3_entry.fetch.nibble <= value_address[3:0];
      stage3_entry.fetch.value <= '{stage2_slot, stage2_first, stage2_last, stage2_word_end,
                                    stage2_block_end, stage2_packet_last, stage2_header};
    end
  end

  // --------------------------------------------------------------------------
  // Read queue
  // --------------------------------------------------------------------------

  // Two entries decouple the generator from the read, so that dec_ready
  // reaches only the read enable, the queue pointers and the output register.
  read_entry_t [1:0] queue;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  read_entry_t head;
  logic        head_valid;
  logic        go_taken;
  logic        issue_now;
  logic        issue_on_take;
  logic [1:0]  queue_filled;

  assign advance = (queue_count != 2'd2);
  assign queue_filled = queue_count + 2'(stage3_valid && advance);
  assign head = queue[queue_read];
  assign head_valid = (queue_count != 2'd0);

  always_ff @(posedge clk_read) begin
    if (stage3_valid && advance) begin
      queue[queue_write] <= stage3_entry;
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= dec_ready ? (queue_filled - 2'(go_taken)) : (queue_filled - 2'(issue_now));
      queue_write <= queue_write ^ (stage3_valid && advance);
      queue_read <= dec_ready ? (queue_read ^ go_taken) : (queue_read ^ issue_now);
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // A word may finish in the packer only when the staging register will be
  // free, which the count of unsent finished words ensures. dec_ready enters
  // the read enable through one gate, because a word taken in this cycle
  // makes room for the read. Every register that dec_ready reaches takes it
  // as the last select, with both outcomes formed ahead (go_taken, issue_now).
  logic [1:0] outstanding;
  logic       dec_header;
  logic       completes_word;

  assign completes_word = head.fetch.value.last && head.fetch.value.word_end;
  assign issue_now = head_valid && (!completes_word || (outstanding <= 2'd1));
  assign issue_on_take = head_valid && completes_word && (outstanding == 2'd2) && dec_valid;
  assign go_taken = issue_now || issue_on_take;

  // Synthesis must keep the two terms of each block, or it folds dec_ready
  // into their logic and puts three gates between the port and the macro.
  (* keep *) logic [1:0] read_now;
  (* keep *) logic [1:0] read_on_take;

  assign read_now[0] = issue_now && !head.fetch.block;
  assign read_now[1] = issue_now && head.fetch.block;
  assign read_on_take[0] = issue_on_take && !head.fetch.block;
  assign read_on_take[1] = issue_on_take && head.fetch.block;
  assign read_enable[0] = read_now[0] || (read_on_take[0] && dec_ready);
  assign read_enable[1] = read_now[1] || (read_on_take[1] && dec_ready);
  assign read_address = head.word;

  // The read clock gates open on either term whatever dec_ready does, and
  // their enables are kept apart from the read enables, so that dec_ready
  // still passes one gate on its way to the macro.
  assign read_clock_enable[0] = read_now[0] || read_on_take[0];
  assign read_clock_enable[1] = read_now[1] || read_on_take[1];

  // Blocks are released as their last read is made.
  logic [1:0] taken_held;
  logic [1:0] taken_ready;
  logic       block_read;

  assign block_read = head.fetch.value.last && head.fetch.value.block_end;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken_held[b] = taken[b] && written[b];
      taken_ready[b] = taken_held[b];
      if (block_read && (head.fetch.block == 1'(b))) begin
        taken_held[b] = taken_held[b] || issue_now;
        taken_ready[b] = taken_ready[b] || go_taken;
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_resetting) begin
      if (read_down_seen) begin
        taken <= '0;
        header_toggle <= 1'b0;
      end
    end else if (terminate) begin
      taken <= '0;
    end else begin
      taken <= dec_ready ? taken_ready : taken_held;
      header_toggle <= dec_ready ? (header_toggle ^ (dec_valid && dec_header)) : header_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and sums
  // --------------------------------------------------------------------------

  logic         fetch_valid;
  fetch_entry_t fetch_entry;
  logic         nibble_valid;
  value_entry_t nibble_entry;
  logic [3:0]   nibble;
  logic [63:0]  fetch_data;

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      fetch_valid <= 1'b0;
      nibble_valid <= 1'b0;
    end else begin
      fetch_valid <= dec_ready ? go_taken : issue_now;
      nibble_valid <= fetch_valid;
    end
  end

  assign fetch_data = read_data[fetch_entry.block];

  always_ff @(posedge clk_read) begin
    fetch_entry <= head.fetch;
    nibble_entry <= fetch_entry.value;
    nibble <= fetch_data[4 * fetch_entry.nibble +: 4];
  end

  logic signed [5:0] partial_sum;
  logic signed [5:0] value_sum;
  logic [3:0]        soft_value;

  assign value_sum = (nibble_entry.first ? 6'sd0 : partial_sum) + 6'(signed'(nibble));
  assign soft_value = (value_sum > 6'sd7) ? 4'd7 : (value_sum < -6'sd8) ? 4'd8 : value_sum[3:0];

  always_ff @(posedge clk_read) begin
    if (nibble_valid) begin
      partial_sum <= value_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  logic [63:0] packer;
  logic [63:0] packed_word;
  logic        staged_valid;
  logic [63:0] staged_data;
  logic        staged_last;
  logic        staged_header;
  logic        word_done;

  assign packed_word = packer | (64'(soft_value) << (4 * nibble_entry.slot));
  assign word_done = nibble_valid && nibble_entry.last && nibble_entry.word_end;

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      packer <= '0;
    end else if (nibble_valid && nibble_entry.last) begin
      packer <= nibble_entry.word_end ? '0 : packed_word;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic load_word;
  logic load_error;
  logic error_end;

  // The output register loads only while empty. A word then waits one cycle
  // after a transfer, which costs nothing at one word in 16 reads or more,
  // and dec_ready reaches only dec_valid and a few state registers.

  // A new packet starts only behind the last word of the one before, so that
  // an early end of the new packet never cuts the older one short.
  assign drained = !stage2_valid && !stage3_valid && (queue_count == 2'd0) && !fetch_valid && !nibble_valid && !staged_valid;
  assign load_word = staged_valid && !terminate && !error_due && !dec_valid;
  assign load_error = !dec_valid && ((error_due && !core_down_seen) || error_end);

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate) begin
      staged_valid <= 1'b0;
    end else if (word_done) begin
      staged_valid <= 1'b1;
    end else if (load_word) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_read) begin
    if (word_done) begin
      staged_data <= packed_word;
      staged_last <= nibble_entry.block_end && nibble_entry.packet_last;
      staged_header <= nibble_entry.block_end && nibble_entry.header;
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_resetting) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= load_word || load_error || (dec_valid && !dec_ready);
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_resetting) begin
      dec_last <= 1'b0;
      dec_error <= 1'b0;
      dec_header <= 1'b0;
      dec_data <= '0;
    end else if (load_error) begin
      dec_last <= 1'b1;
      dec_error <= 1'b1;
      dec_header <= 1'b0;
      dec_data <= '0;
    end else if (load_word) begin
      dec_last <= staged_last;
      dec_error <= 1'b0;
      dec_header <= staged_header;
      dec_data <= staged_data;
    end
  end

  // --------------------------------------------------------------------------
  // Packet end
  // --------------------------------------------------------------------------

  // A packet ends with one all-zero word with dec_last and dec_error. After a
  // control-unit abort it follows the last word of the packet's last
  // complete block. After a core reset it follows the word on offer, if the
  // packet has put any word on the port, and waits until the core is out of
  // reset.
  // The test for the end of the ended packet's blocks is registered. It
  // cannot turn false a cycle later, because no block may start meanwhile.

  always_ff @(posedge clk_read) begin
    if (read_resetting || terminate || load_error) begin
      error_end <= 1'b0;
    end else begin
      error_end <= error_after && (read_packet == error_packet) && !generating && drained
                   && !(read_full[generate_block] && (info_packet[generate_block] == error_packet));
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_resetting) begin
      started <= 1'b0;
      error_due <= 1'b0;
      error_after <= 1'b0;
    end else if (terminate) begin
      started <= 1'b0;
      error_due <= error_due || started;
      error_after <= 1'b0;
    end else begin
      if (load_word) begin
        started <= !staged_last;
      end
      if (load_error) begin
        started <= 1'b0;
        error_due <= 1'b0;
      end
      if (abort_toggle != abort_seen) begin
        error_after <= 1'b1;
        error_packet <= abort_packet;
      end else if (load_error) begin
        error_after <= 1'b0;
      end
    end
  end

  // Both outcomes of dec_ready are formed ahead of it.
  logic [1:0] outstanding_held;
  logic [1:0] outstanding_ready;

  assign outstanding_held = outstanding + 2'(issue_now && completes_word) + 2'(load_error);
  assign outstanding_ready = outstanding_held + 2'(issue_on_take) - 2'(dec_valid);

  always_ff @(posedge clk_read) begin
    if (read_resetting) begin
      outstanding <= '0;
    end else if (terminate) begin
      outstanding <= 2'(dec_valid && !dec_ready);
    end else begin
      outstanding <= dec_ready ? outstanding_ready : outstanding_held;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_read) begin
    if (!read_resetting) begin
      staging_free : assert (!(word_done && staged_valid && !load_word));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_link_down) begin
      write_into_free : assert (!(soft_write && writing && (written[write_block] || taken[write_block])));
    end
  end

endmodule
