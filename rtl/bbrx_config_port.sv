// ============================================================================
// bbrx_config_port.sv   Core side of the register crossings
// ============================================================================

module bbrx_config_port (
  input  logic         clk_core,
  input  logic         reset_core,

  // From the register domain
  input  logic         reset_reg,
  input  logic         core_reset_seen,
  input  logic         config_request,
  input  logic         config_commit,
  input  logic         payload_request,
  input  logic         register_enable,
  input  logic         register_reduced,
  input  logic [11:0]  register_bands,
  input  logic [1:0]   register_distance,
  input  logic [5:0]   register_sync_ratio,
  input  logic [1:0]   register_sync_confirm,
  input  logic [3:0]   register_sync_backoff,
  input  logic [5:0]   register_sync_timeout,
  input  logic [5:0]   register_agc_init,
  input  logic [7:0]   register_agc_low,
  input  logic [7:0]   register_agc_high,
  input  logic [7:0]   register_agc_target,
  input  logic [7:0]   register_agc_codes,
  input  logic [3:0]   register_agc_settle,
  input  logic [2:0]   register_hop_lead,
  input  logic [4:0]   register_mrc_shift,
  input  logic [3:0]   register_soft_shift,
  input  logic [127:0] register_pattern_a,
  input  logic [127:0] register_pattern_b,
  input  logic [255:0] register_ce_ref,
  input  logic [23:0]  register_pilot_ref,
  input  logic [2:0]   register_payload_rate,
  input  logic [11:0]  register_payload_length,

  // To the register domain
  output logic         apb_reset_seen,
  output logic         config_ack,
  output logic         done_event,
  output logic         header_event,
  output logic         raw_event,
  output logic         deint_event,
  output logic [2:0]   report_error,
  output logic [23:0]  report_cfo,
  output logic [15:0]  report_timing,
  output logic [23:0]  ended_cfo,
  output logic [15:0]  ended_timing,
  output logic         status_active,
  output logic         status_rate,
  output logic         status_switching,
  output logic         status_locked,
  output logic         status_taken,

  // Core status and events
  input  logic         packet_active,
  input  logic         packet_done,
  input  logic [2:0]   packet_error,
  input  logic         header_sent,
  input  logic         raw_overrun,
  input  logic         deint_overrun,
  input  logic [23:0]  cfo_step,
  input  logic [15:0]  ce_start,
  input  logic         rate_reduced,
  input  logic         rate_switching,
  input  logic         timing_locked,
  input  logic         payload_latch,

  // Core configuration
  output logic         config_busy,
  output logic         config_enable,
  output logic         config_reduced,
  output logic [11:0]  config_bands,
  output logic [1:0]   config_distance,
  output logic [5:0]   config_sync_ratio,
  output logic [1:0]   config_sync_confirm,
  output logic [3:0]   config_sync_backoff,
  output logic [5:0]   config_sync_timeout,
  output logic [5:0]   config_agc_init,
  output logic [7:0]   config_agc_low,
  output logic [7:0]   config_agc_high,
  output logic [7:0]   config_agc_target,
  output logic [7:0]   config_agc_codes,
  output logic [3:0]   config_agc_settle,
  output logic [2:0]   config_hop_lead,
  output logic [4:0]   config_mrc_shift,
  output logic [3:0]   config_soft_shift,
  output logic [127:0] config_pattern_a,
  output logic [127:0] config_pattern_b,
  output logic [255:0] config_ce_ref,
  output logic [23:0]  config_pilot_ref,
  output logic         payload_taken,
  output logic         payload_late,
  output logic [2:0]   payload_rate,
  output logic [11:0]  payload_length
);

  logic apb_reset_sync;
  logic apb_reset_prev_q;
  logic apb_reset_mask;
  logic core_reset_echo;
  logic crossing_clear;
  logic request_sync;
  logic request_seen_q;
  logic request_new;
  logic capture;
  logic commit_sync;
  logic commit_seen_q;
  logic commit_new;
  logic verified_q;
  logic payload_sync;
  logic payload_seen_q;
  logic payload_new;
  logic payload_open;
  logic payload_latched_q;
  logic payload_requested_q;
  logic payload_take;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  bbrx_sync_bit u_sync_apb_reset (
    .clk      (clk_core),
    .data_in  (reset_reg),
    .data_out (apb_reset_sync)
  );

  bbrx_sync_bit u_sync_core_reset (
    .clk      (clk_core),
    .data_in  (core_reset_seen),
    .data_out (core_reset_echo)
  );

  bbrx_sync_bit u_sync_request (
    .clk      (clk_core),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  bbrx_sync_bit u_sync_commit (
    .clk      (clk_core),
    .data_in  (config_commit),
    .data_out (commit_sync)
  );

  bbrx_sync_bit u_sync_payload (
    .clk      (clk_core),
    .data_in  (payload_request),
    .data_out (payload_sync)
  );

  // ==========================================================================
  // Reset exchange
  // ==========================================================================

  // The register domain's reset is masked one cycle beyond its synchronized
  // end, because its toggles may clear in its last reset cycle and arrive a
  // cycle after the reset state through their own synchronizers.
  always_ff @(posedge clk_core) begin
    apb_reset_prev_q <= apb_reset_sync;
  end

  assign apb_reset_seen = apb_reset_sync;
  assign apb_reset_mask = apb_reset_sync | apb_reset_prev_q;

  // Crossing registers clear only once the register domain has seen the
  // core reset. A reset too short for it to see leaves them as they are,
  // so it never reads a cleared toggle as a transfer.
  assign crossing_clear = reset_core & core_reset_echo;

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  assign request_new = (request_sync ^ request_seen_q) & ~apb_reset_mask;
  assign capture = request_new & ~packet_active & ~reset_core;
  assign commit_new = (commit_sync ^ commit_seen_q) & ~apb_reset_mask;

  // A capture is trusted only after the register domain confirms that no
  // write met it, so no packet starts between a capture and its commit.
  assign config_busy = request_new | ~verified_q;

  always_ff @(posedge clk_core) begin
    commit_seen_q <= commit_sync;
    if (capture | crossing_clear | apb_reset_mask)
      request_seen_q <= request_sync;
  end

  always_ff @(posedge clk_core) begin
    if (reset_core | apb_reset_mask)
      verified_q <= 1'b1;
    else if (capture)
      verified_q <= 1'b0;
    else if (commit_new)
      verified_q <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (crossing_clear)
      config_ack <= 1'b0;
    else if (capture)
      config_ack <= ~config_ack;
  end

  // Core copy, with the reserved zero codes of DISTANCE and CONFIRM mapped
  // to the values that they stand for
  always_ff @(posedge clk_core) begin
    if (crossing_clear) begin
      config_enable       <= 1'b0;
      config_reduced      <= 1'b0;
      config_bands        <= 12'd0;
      config_distance     <= 2'd3;
      config_sync_ratio   <= 6'd8;
      config_sync_confirm <= 2'd2;
      config_sync_backoff <= 4'd4;
      config_sync_timeout <= 6'd32;
      config_agc_init     <= 6'd32;
      config_agc_low      <= 8'd16;
      config_agc_high     <= 8'd48;
      config_agc_target   <= 8'd28;
      config_agc_codes    <= 8'd96;
      config_agc_settle   <= 4'd2;
      config_hop_lead     <= 3'd2;
      config_mrc_shift    <= 5'd12;
      config_soft_shift   <= 4'd4;
      config_pattern_a    <= 128'd0;
      config_pattern_b    <= 128'd0;
      config_ce_ref       <= 256'd0;
      config_pilot_ref    <= 24'd0;
    end
    else if (capture) begin
      config_enable       <= register_enable;
      config_reduced      <= register_reduced;
      config_bands        <= register_bands;
      config_distance     <= (register_distance == 2'd0) ? 2'd3 : register_distance;
      config_sync_ratio   <= register_sync_ratio;
      config_sync_confirm <= (register_sync_confirm == 2'd0) ? 2'd1 : register_sync_confirm;
      config_sync_backoff <= register_sync_backoff;
      config_sync_timeout <= register_sync_timeout;
      config_agc_init     <= register_agc_init;
      config_agc_low      <= register_agc_low;
      config_agc_high     <= register_agc_high;
      config_agc_target   <= register_agc_target;
      config_agc_codes    <= register_agc_codes;
      config_agc_settle   <= register_agc_settle;
      config_hop_lead     <= register_hop_lead;
      config_mrc_shift    <= register_mrc_shift;
      config_soft_shift   <= register_soft_shift;
      config_pattern_a    <= register_pattern_a;
      config_pattern_b    <= register_pattern_b;
      config_ce_ref       <= register_ce_ref;
      config_pilot_ref    <= register_pilot_ref;
    end
  end

  // ==========================================================================
  // Payload request
  // ==========================================================================

  // Every write flips the request toggle, and writes are at least two
  // clk_apb cycles apart, so each flip is seen on its own and the data
  // beside it is stable when it is copied.
  assign payload_new = (payload_sync ^ payload_seen_q) & ~apb_reset_mask;
  assign payload_open = packet_active & ~payload_latched_q;
  assign payload_take = payload_latch & payload_open & ((payload_requested_q & ~apb_reset_mask) | payload_new);

  always_ff @(posedge clk_core) begin
    payload_seen_q <= payload_sync;
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      payload_latched_q   <= 1'b0;
      payload_requested_q <= 1'b0;
      payload_taken       <= 1'b0;
      payload_late        <= 1'b0;
      payload_rate        <= 3'd0;
      payload_length      <= 12'd0;
    end
    else begin
      if (!packet_active)
        payload_latched_q <= 1'b0;
      else if (payload_latch)
        payload_latched_q <= 1'b1;

      if (!payload_open || apb_reset_mask || payload_latch)
        payload_requested_q <= 1'b0;
      else if (payload_new)
        payload_requested_q <= 1'b1;

      if (payload_new && payload_open) begin
        payload_rate   <= register_payload_rate;
        payload_length <= register_payload_length;
      end

      if (!packet_active)
        payload_taken <= 1'b0;
      else if (payload_take)
        payload_taken <= 1'b1;

      payload_late <= payload_latch & payload_open & ~payload_take;
    end
  end

  // ==========================================================================
  // Events and status
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (crossing_clear) begin
      done_event    <= 1'b0;
      header_event  <= 1'b0;
      raw_event     <= 1'b0;
      deint_event   <= 1'b0;
      report_error  <= 3'd0;
      report_cfo    <= 24'd0;
      report_timing <= 16'd0;
    end
    else if (!reset_core) begin
      if (packet_done) begin
        done_event    <= ~done_event;
        report_error  <= packet_error;
        report_cfo    <= cfo_step;
        report_timing <= ce_start;
      end
      if (header_sent)
        header_event <= ~header_event;
      if (raw_overrun)
        raw_event <= ~raw_event;
      if (deint_overrun)
        deint_event <= ~deint_event;
    end
  end

  // The step and start of the packet in progress, for a packet that a core
  // reset ends. The core's own registers clear in the reset, while these
  // keep the values of the last cycle before it until the register domain
  // takes them at the synchronized start of the reset. They read 0 until
  // the packet's values are found.
  always_ff @(posedge clk_core) begin
    if (apb_reset_sync) begin
      ended_cfo    <= 24'd0;
      ended_timing <= 16'd0;
    end
    else if (!reset_core && packet_active) begin
      ended_cfo    <= cfo_step;
      ended_timing <= ce_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      status_active    <= 1'b0;
      status_rate      <= 1'b0;
      status_switching <= 1'b0;
      status_locked    <= 1'b0;
    end
    else begin
      status_active    <= packet_active;
      status_rate      <= rate_reduced;
      status_switching <= rate_switching;
      status_locked    <= timing_locked;
    end
  end

  assign status_taken = payload_taken;

endmodule
