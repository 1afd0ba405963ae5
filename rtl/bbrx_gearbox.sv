// ============================================================================
// bbrx_gearbox.sv   Converter word capture, sample stream and gain control
// ============================================================================

module bbrx_gearbox (
  input  logic          clk_word,
  input  logic          reset_word,
  input  logic [511:0]  afe_sample,
  output logic [1:0]    afe_band,
  output logic [23:0]   afe_gain,

  input  logic          clk_core,
  input  logic          reset_core,
  input  logic          rate_reduced,
  input  logic [1:0]    band_next,
  input  logic          trigger,
  input  logic          packet_active,
  input  logic          packet_end,
  input  logic [1:0]    sync_state,
  input  logic [23:0]   peak_lag,
  input  logic          held_lag,
  input  logic          frame_sync_found,
  input  logic          sync_timeout,
  input  logic [5:0]    config_agc_init,
  input  logic [7:0]    config_agc_low,
  input  logic [7:0]    config_agc_high,
  input  logic [7:0]    config_agc_target,
  input  logic [7:0]    config_agc_codes,
  input  logic [3:0]    config_agc_settle,
  output logic          peer_word_reset,
  output logic          word_taken,
  output logic [20:0]   word_number,
  output logic          sample_valid,
  output logic [63:0]   sample,
  output logic [23:0]   sample_number,
  output logic [3:0]    raw_write_enable,
  output logic [6:0]    raw_write_address,
  output logic [255:0]  raw_write_data
);

  localparam int BRANCHES = 4;

  // ==========================================================================
  // Peer reset states
  // ==========================================================================

  logic peer_core_reset;
  logic core_reset_held;

  // The core's reset state is held until the converter side has seen it, so
  // that side also pauses for a core reset shorter than a clk_66 period.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      core_reset_held <= 1'b1;
    end else if (peer_core_reset) begin
      core_reset_held <= 1'b0;
    end
  end

  bbrx_sync_bit u_sync_core_reset (
    .clk      (clk_word),
    .data_in  (core_reset_held),
    .data_out (peer_core_reset)
  );

  bbrx_sync_bit u_sync_word_reset (
    .clk      (clk_core),
    .data_in  (reset_word),
    .data_out (peer_word_reset)
  );

  // ==========================================================================
  // Converter domain
  // ==========================================================================

  logic [511:0] capture;
  logic         word_toggle;
  logic [23:0]  gain_code;

  always_ff @(posedge clk_word) begin
    if (reset_word) begin
      capture <= '0;
    end else begin
      capture <= afe_sample;
    end
  end

  // The toggle is cleared only once the core shows that it has seen this
  // reset, because the core would take a toggle that falls while it still
  // believes the converter domain is running as a new word.
  always_ff @(posedge clk_word) begin
    if (reset_word) begin
      if (peer_word_reset) begin
        word_toggle <= 1'b0;
      end
    end else if (!peer_core_reset) begin
      word_toggle <= ~word_toggle;
    end
  end

  always_ff @(posedge clk_word) begin
    if (reset_word) begin
      afe_band <= '0;
      afe_gain <= '0;
    end else begin
      afe_band <= band_next;
      afe_gain <= gain_code;
    end
  end

  // ==========================================================================
  // Word detection
  // ==========================================================================

  logic toggle_seen;
  logic toggle_taken;
  logic take;

  // Both registers follow the toggle in every cycle, also in reset, so a word
  // is taken only when the toggle moves while both domains run. After a core
  // reset no word is taken until the converter side has let go of it too,
  // because that side pauses the toggle for up to three words meanwhile and
  // a word taken before the pause would leave a gap in the sample numbers.
  always_ff @(posedge clk_core) begin
    toggle_seen <= word_toggle;
    toggle_taken <= toggle_seen;
  end

  assign take = (toggle_seen != toggle_taken) && !peer_word_reset && !peer_core_reset && !core_reset_held;

  // ==========================================================================
  // Word numbering and raw buffer writes
  // ==========================================================================

  logic [20:0] word_count;
  logic        second_write;
  logic [3:0]  active_branches;

  assign active_branches = rate_reduced ? 4'b0011 : 4'b1111;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      word_count <= '0;
      word_number <= '0;
      word_taken <= 1'b0;
    end else begin
      word_taken <= take;
      if (take) begin
        word_count <= word_count + 21'd1;
        word_number <= word_count;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      raw_write_enable <= '0;
      second_write <= 1'b0;
    end else begin
      second_write <= take;
      if (take) begin
        raw_write_enable <= active_branches;
      end else if (!second_write) begin
        raw_write_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      raw_write_address <= {word_count[5:0], 1'b0};
    end else if (second_write) begin
      raw_write_address[0] <= 1'b1;
    end
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_raw_data
    always_ff @(posedge clk_core) begin
      if (take) begin
        raw_write_data[64*branch +: 64] <= capture[128*branch +: 64];
      end else if (second_write) begin
        raw_write_data[64*branch +: 64] <= capture[128*branch + 64 +: 64];
      end
    end
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Sample 7 is copied at the take edge, because at reduced rate it leaves the
  // stream one cycle after the next clk_66 edge has overwritten the capture
  // register. Samples 0 to 6 are read from the capture register directly.
  logic [63:0] last_sample;
  logic [2:0]  next_index;
  logic        stream_busy;
  logic        stream_hold;
  logic [2:0]  source_index;
  logic [63:0] source_sample;

  assign source_index = take ? 3'd0 : next_index;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_source
    always_comb begin
      source_sample[16*branch +: 16] = last_sample[16*branch +: 16];
      for (int index = 0; index < 7; index++) begin
        if (source_index == 3'(index)) begin
          source_sample[16*branch +: 16] = capture[128*branch + 16*index +: 16];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (take) begin
        last_sample[16*branch +: 16] <= capture[128*branch + 112 +: 16];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      sample_valid <= 1'b0;
      stream_busy <= 1'b0;
      stream_hold <= 1'b0;
      next_index <= '0;
    end else if (take) begin
      sample_valid <= 1'b1;
      stream_busy <= 1'b1;
      stream_hold <= !rate_reduced;
      next_index <= 3'd1;
    end else if (stream_busy && !stream_hold) begin
      sample_valid <= 1'b1;
      stream_busy <= (next_index != 3'd7);
      stream_hold <= !rate_reduced;
      next_index <= next_index + 3'd1;
    end else begin
      sample_valid <= 1'b0;
      stream_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take || (stream_busy && !stream_hold)) begin
      sample <= source_sample;
      sample_number <= {take ? word_count : sample_number[23:3], source_index};
    end
  end

  // ==========================================================================
  // Gain control between packets
  // ==========================================================================

  logic [8:0]  magnitude [BRANCHES];
  logic        magnitude_valid;
  logic        block_first;
  logic        block_last;
  logic        block_second_last;
  logic [16:0] block_sum [BRANCHES];
  logic        block_done;
  logic [5:0]  decision_wait;
  logic        decision_due;
  logic        end_seen;
  logic        gain_frozen;
  logic [3:0]  idle_change;
  logic [5:0]  idle_code [BRANCHES];

  // A trigger is decided eight cycles after its lag's sample, six cycles
  // after the block's sum is complete. The step waits for that decision, so
  // that a trigger on one of the block's last lags still holds it.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      magnitude_valid <= 1'b0;
      block_done <= 1'b0;
      decision_wait <= '0;
    end else begin
      magnitude_valid <= sample_valid;
      block_done <= magnitude_valid && block_last;
      decision_wait <= {decision_wait[4:0], block_done};
    end
  end

  assign decision_due = decision_wait[5];

  always_ff @(posedge clk_core) begin
    if (sample_valid) begin
      block_first <= (sample_number[7:0] == 8'd0);
      block_last <= (sample_number[7:0] == 8'd255);
      block_second_last <= (sample_number[7:0] == 8'd254);
    end
  end

  // Packet ended at or after the block's last sample. packet_end follows the
  // sample before the end sample, so ends are counted from the block's
  // second-last sample on.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      end_seen <= 1'b0;
    end else if (packet_end) begin
      end_seen <= 1'b1;
    end else if (magnitude_valid && block_second_last) begin
      end_seen <= 1'b0;
    end
  end

  assign gain_frozen = trigger || packet_active || end_seen;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_gain
    logic signed [8:0] part_i;
    logic signed [8:0] part_q;
    logic [8:0]        mean;
    logic              step_down;
    logic              step_up;

    assign part_i = 9'(signed'(sample[16*branch +: 8]));
    assign part_q = 9'(signed'(sample[16*branch + 8 +: 8]));
    assign mean = block_sum[branch][16:8];

    always_ff @(posedge clk_core) begin
      if (sample_valid) begin
        magnitude[branch] <= (part_i[8] ? -part_i : part_i) + (part_q[8] ? -part_q : part_q);
      end
    end

    always_ff @(posedge clk_core) begin
      if (magnitude_valid) begin
        block_sum[branch] <= (block_first ? 17'd0 : block_sum[branch]) + 17'(magnitude[branch]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (block_done) begin
        step_down <= (mean > 9'(config_agc_high));
        step_up <= (mean < 9'(config_agc_low));
      end
    end

    assign idle_change[branch] = decision_due && !gain_frozen && active_branches[branch]
                                 && (step_down ? (gain_code[6*branch +: 6] != 6'd0)
                                               : (step_up && (gain_code[6*branch +: 6] != 6'd63)));
    assign idle_code[branch] = step_down ? gain_code[6*branch +: 6] - 6'd1 : gain_code[6*branch +: 6] + 6'd1;
  end

  // ==========================================================================
  // Windows of the held band's lags
  // ==========================================================================

  logic        confirming;
  logic        confirming_seen;
  logic        confirm_start;
  logic        acquisition_over;
  logic        restore;
  logic [7:0]  trigger_lag;
  logic [7:0]  peak_distance;
  logic [8:0]  start_offset;
  logic [7:0]  position;
  logic        first_window;
  logic        at_start;
  logic        at_middle;
  logic        at_end;
  logic        window_early;
  logic        whole_active;
  logic        half_active;
  logic        whole_ok;
  logic        half_ok;
  logic        add_whole;
  logic        add_half;
  logic        first_whole;
  logic        first_half;
  logic        window_last;
  logic        end_whole;
  logic        end_half;
  logic        window_whole;
  logic        window_half;
  logic [3:0]  window_word;
  logic [15:0] window_sum [BRANCHES];
  logic [14:0] half_sum [BRANCHES];
  logic        settling;
  logic [4:0]  settle_count;

  assign confirming = sync_state[1];
  assign confirm_start = confirming && !confirming_seen;

  always_ff @(posedge clk_core) begin
    if (trigger) begin
      trigger_lag <= peak_lag[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      confirming_seen <= 1'b0;
    end else begin
      confirming_seen <= confirming;
    end
  end

  // Frame sync, a timeout or a packet end closes the acquisition, so that the
  // synchronizer leaving the lock afterwards restores no codes.
  always_ff @(posedge clk_core) begin
    if (reset_core || trigger) begin
      acquisition_over <= 1'b0;
    end else if (frame_sync_found || sync_timeout || packet_end) begin
      acquisition_over <= 1'b1;
    end
  end

  assign restore = confirming_seen && !confirming && !acquisition_over && !packet_end;

  // Window of lag P + 165j: samples P - 127 + 165j to P + 165j, the last 64
  // from P - 63 + 165j. position is the place of the next sample in the
  // 165-sample period from P + 38. The first sample compared is the one after
  // the sample in force when the peak window closes, which lies 33 samples
  // ahead of P + 38 to 98 after it, so nine bits of the difference suffice.
  assign start_offset = sample_number[8:0] + 9'd1 - (peak_lag[8:0] + 9'd38);

  always_ff @(posedge clk_core) begin
    if (confirm_start) begin
      position <= start_offset[8] ? 8'(start_offset + 9'd165) : start_offset[7:0];
      peak_distance <= peak_lag[7:0] - trigger_lag;
    end else if (sample_valid && confirming_seen) begin
      position <= (position == 8'd164) ? 8'd0 : position + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      first_window <= 1'b0;
    end else if (confirm_start) begin
      first_window <= 1'b1;
    end else if (sample_valid && at_end) begin
      first_window <= 1'b0;
    end
  end

  assign at_start = confirming_seen && (position == 8'd0);
  assign at_middle = confirming_seen && (position == 8'd64);
  assign at_end = confirming_seen && (position == 8'd127);

  // Only the window of j = 1 can start less than 144 samples after the
  // trigger lag: in full when P lies less than 106 lags after it, in its
  // last 64 samples when less than 42.
  assign window_early = first_window && (at_start ? (peak_distance < 8'd106) : (peak_distance < 8'd42));

  always_ff @(posedge clk_core) begin
    if (reset_core || !confirming) begin
      whole_active <= 1'b0;
      half_active <= 1'b0;
      whole_ok <= 1'b0;
      half_ok <= 1'b0;
    end else if (sample_valid) begin
      if (at_start) begin
        whole_active <= 1'b1;
        whole_ok <= !window_early && !settling;
      end else if (at_end) begin
        whole_active <= 1'b0;
        whole_ok <= 1'b0;
      end
      if (at_middle) begin
        half_active <= 1'b1;
        half_ok <= !window_early && !settling;
      end else if (at_end) begin
        half_active <= 1'b0;
        half_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      add_whole <= 1'b0;
      add_half <= 1'b0;
      first_whole <= 1'b0;
      first_half <= 1'b0;
      window_last <= 1'b0;
      end_whole <= 1'b0;
      end_half <= 1'b0;
    end else begin
      add_whole <= sample_valid && (at_start || whole_active);
      add_half <= sample_valid && (at_middle || half_active);
      first_whole <= sample_valid && at_start;
      first_half <= sample_valid && at_middle;
      window_last <= sample_valid && at_end;
      end_whole <= sample_valid && at_end && whole_ok;
      end_half <= sample_valid && at_end && half_ok;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample_valid && at_end) begin
      window_word <= sample_number[6:3];
    end
  end

  // The qualified flags move with the window's last magnitude
  always_ff @(posedge clk_core) begin
    if (reset_core || !confirming || first_whole || first_half) begin
      window_whole <= 1'b0;
      window_half <= 1'b0;
    end else if (window_last) begin
      window_whole <= end_whole;
      window_half <= end_half;
    end
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_window
    always_ff @(posedge clk_core) begin
      if (add_whole) begin
        window_sum[branch] <= (first_whole ? 16'd0 : window_sum[branch]) + 16'(magnitude[branch]);
      end
      if (add_half) begin
        half_sum[branch] <= (first_half ? 15'd0 : half_sum[branch]) + 15'(magnitude[branch]);
      end
    end
  end

  // ==========================================================================
  // Steps within a packet
  // ==========================================================================

  // Rounded base-2 logarithms of 1 + k/16 in eighths
  function automatic logic [3:0] log_fraction(input logic [3:0] k);
    case (k)
      4'd0:           log_fraction = 4'd0;
      4'd1, 4'd2:     log_fraction = 4'd1;
      4'd3:           log_fraction = 4'd2;
      4'd4, 4'd5:     log_fraction = 4'd3;
      4'd6, 4'd7:     log_fraction = 4'd4;
      4'd8, 4'd9:     log_fraction = 4'd5;
      4'd10, 4'd11,
      4'd12:          log_fraction = 4'd6;
      4'd13, 4'd14:   log_fraction = 4'd7;
      default:        log_fraction = 4'd8;
    endcase
  endfunction

  // Logarithm in eighths of an octave, 0 to 64
  function automatic logic [6:0] log_eighths(input logic [8:0] value);
    logic [6:0]  result;
    logic [12:0] shifted;
    result = '0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (value[bit_index]) begin
        shifted = 13'(value) << 4;
        result = 7'(8 * bit_index) + 7'(log_fraction(4'(shifted >> bit_index)));
      end
    end
    return result;
  endfunction

  logic        step_ready;
  logic        step_pending;
  logic        restore_pending;
  logic [1:0]  commit_count;
  logic [3:0]  commit_distance;
  logic [6:0]  target_log;
  logic [5:0]  saved_code [BRANCHES];
  logic [5:0]  step_code [BRANCHES];
  logic [3:0]  step_commit;
  logic [3:0]  step_differs;
  logic [3:0]  restore_differs;
  logic        pending_differs;
  logic [4:0]  idle_distance;
  logic [3:0]  settle_delay;
  logic        commit;

  assign settle_delay = (config_agc_settle == 4'd0) ? 4'd1 : config_agc_settle;
  assign target_log = log_eighths((config_agc_target == 8'd0) ? 9'd1 : 9'(config_agc_target));
  // Takes up to that of word W + 3, counted from the word that the core
  // takes next. W + 3 lies at most two words past it when the step is known.
  assign commit_distance = window_word + 4'd3 - word_count[3:0];
  assign commit = take && (commit_count == 2'd1);

  // Each window's steps are worked out one branch a cycle through one
  // logarithm and one multiplier, in the seven cycles after the window's sums
  // are complete, so they are known before its held lag is decided. A held
  // lag whose window qualifies takes them, and they are made at the take of
  // word W + 3.
  logic [3:0]         sequence_log;
  logic [3:0]         sequence_multiply;
  logic [3:0]         sequence_clamp;
  logic [1:0]         log_branch;
  logic [8:0]         selected_mean;
  logic [6:0]         mean_log;
  logic signed [7:0]  log_difference;
  logic signed [15:0] scaled;
  logic signed [8:0]  step;
  logic [5:0]         clamp_code;
  logic signed [8:0]  stepped;
  logic [1:0]         clamp_branch;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      sequence_log <= '0;
      sequence_multiply <= '0;
      sequence_clamp <= '0;
    end else begin
      sequence_log <= {sequence_log[2:0], window_last};
      sequence_multiply <= sequence_log;
      sequence_clamp <= sequence_multiply;
    end
  end

  always_comb begin
    log_branch = 2'd0;
    clamp_branch = 2'd0;
    for (int index = 0; index < BRANCHES; index++) begin
      if (sequence_log[index]) begin
        log_branch = 2'(index);
      end
      if (sequence_clamp[index]) begin
        clamp_branch = 2'(index);
      end
    end
  end

  assign selected_mean = window_whole ? window_sum[log_branch][15:7] : half_sum[log_branch][14:6];

  always_ff @(posedge clk_core) begin
    if (|sequence_log) begin
      mean_log <= log_eighths(selected_mean);
    end
  end

  assign log_difference = signed'({1'b0, target_log}) - signed'({1'b0, mean_log});

  always_ff @(posedge clk_core) begin
    if (|sequence_multiply) begin
      scaled <= 16'(log_difference) * signed'({8'd0, config_agc_codes}) + 16'sd64;
    end
  end

  assign step = 9'(scaled >>> 7);
  assign clamp_code = gain_code[6*clamp_branch +: 6];
  assign stepped = signed'({3'd0, clamp_code}) + step;

  always_ff @(posedge clk_core) begin
    if (|sequence_clamp) begin
      if (stepped < 0) begin
        step_code[clamp_branch] <= 6'd0;
      end else if (stepped > 63) begin
        step_code[clamp_branch] <= 6'd63;
      end else begin
        step_code[clamp_branch] <= 6'(stepped);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core || packet_end) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= held_lag && (window_whole || window_half);
    end
  end

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_step
    always_ff @(posedge clk_core) begin
      if (confirming && !confirming_seen) begin
        saved_code[branch] <= gain_code[6*branch +: 6];
      end
    end

    assign step_commit[branch] = commit && active_branches[branch] && (step_pending || restore_pending);
    assign step_differs[branch] = active_branches[branch] && (step_code[branch] != gain_code[6*branch +: 6]);
    assign restore_differs[branch] = active_branches[branch] && (saved_code[branch] != gain_code[6*branch +: 6]);

    always_ff @(posedge clk_core) begin
      if (reset_core || packet_end) begin
        gain_code[6*branch +: 6] <= config_agc_init;
      end else if (step_commit[branch]) begin
        gain_code[6*branch +: 6] <= restore_pending ? saved_code[branch] : step_code[branch];
      end else if (idle_change[branch]) begin
        gain_code[6*branch +: 6] <= idle_code[branch];
      end
    end
  end

  // The new codes are known one cycle after step_ready, so whether they
  // differ from the codes in force is taken then, ahead of the commit.
  logic step_written;

  always_ff @(posedge clk_core) begin
    if (reset_core || packet_end) begin
      step_pending <= 1'b0;
      restore_pending <= 1'b0;
      step_written <= 1'b0;
      commit_count <= 2'd0;
    end else if (restore) begin
      step_pending <= 1'b0;
      restore_pending <= 1'b1;
      step_written <= 1'b0;
      commit_count <= 2'(commit_distance) + (take ? 2'd0 : 2'd1);
      pending_differs <= |restore_differs;
    end else if (step_ready) begin
      step_pending <= 1'b1;
      step_written <= 1'b1;
      commit_count <= 2'(commit_distance) + (take ? 2'd0 : 2'd1);
    end else if (commit) begin
      step_pending <= 1'b0;
      restore_pending <= 1'b0;
      step_written <= 1'b0;
      commit_count <= 2'd0;
    end else begin
      step_written <= 1'b0;
      if (take && (commit_count != 2'd0)) begin
        commit_count <= commit_count - 2'd1;
      end
    end
    if (step_written) begin
      pending_differs <= |step_differs;
    end
  end

  // ==========================================================================
  // Settle word
  // ==========================================================================

  // After a change no set of samples qualifies until the core has taken the
  // first word that the converter delivered with the new codes. The count
  // holds the takes up to that word's. A step made at the take of W + 3 waits
  // for W + 4 + D, a step between packets for B + 3 + D from a block whose
  // last word B has 31 in its low bits, and a converter reset for the first
  // word taken after it plus D.
  assign idle_distance = 5'd31 - word_count[4:0] + 5'd3 + 5'(settle_delay) + (take ? 5'd0 : 5'd1);

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      settle_count <= '0;
    end else if (peer_word_reset) begin
      settle_count <= 5'(settle_delay) + 5'd1;
    end else if (|idle_change) begin
      settle_count <= idle_distance;
    end else if (commit && (step_pending || restore_pending) && pending_differs) begin
      settle_count <= 5'(settle_delay) + 5'd1;
    end else if (take && (settle_count != 5'd0)) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign settling = (settle_count != 5'd0);

endmodule
