// ============================================================================
// bbrx_apb_regs.sv   APB register map and its core crossings
// ============================================================================

module bbrx_apb_regs (
  // APB completer
  input  logic         clk_reg,
  input  logic         reset_reg,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core status and events
  input  logic         clk_core,
  input  logic         reset_core,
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

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4242_5258;

  localparam logic [9:0] INDEX_ID        = 10'd0;
  localparam logic [9:0] INDEX_CONTROL   = 10'd1;
  localparam logic [9:0] INDEX_STATUS    = 10'd2;
  localparam logic [9:0] INDEX_EVENTS    = 10'd3;
  localparam logic [9:0] INDEX_OVERFLOW  = 10'd4;
  localparam logic [9:0] INDEX_TFC       = 10'd5;
  localparam logic [9:0] INDEX_SYNC      = 10'd6;
  localparam logic [9:0] INDEX_AGC       = 10'd7;
  localparam logic [9:0] INDEX_HOP       = 10'd8;
  localparam logic [9:0] INDEX_SCALE     = 10'd9;
  localparam logic [9:0] INDEX_PAYLOAD   = 10'd10;
  localparam logic [9:0] INDEX_CFO       = 10'd11;
  localparam logic [9:0] INDEX_TIMING    = 10'd12;
  localparam logic [9:0] INDEX_PACKETS   = 10'd13;
  localparam logic [9:0] INDEX_AGC_STEP  = 10'd14;
  localparam logic [9:0] INDEX_PILOT_REF = 10'd40;

  localparam logic [6:0] GROUP_PATTERN_A = 7'd2;
  localparam logic [6:0] GROUP_PATTERN_B = 7'd3;
  localparam logic [6:0] GROUP_CE_REF    = 7'd4;

  localparam logic [2:0] ERROR_CORE_RESET = 3'd4;

  // Configuration registers
  logic         control_enable_q;
  logic         control_reduced_q;
  logic [11:0]  tfc_bands_q;
  logic [1:0]   tfc_distance_q;
  logic [5:0]   sync_ratio_q;
  logic [1:0]   sync_confirm_q;
  logic [3:0]   sync_backoff_q;
  logic [5:0]   sync_timeout_q;
  logic [5:0]   agc_init_q;
  logic [7:0]   agc_low_q;
  logic [7:0]   agc_high_q;
  logic [7:0]   agc_target_q;
  logic [7:0]   agc_codes_q;
  logic [3:0]   agc_settle_q;
  logic [2:0]   hop_lead_q;
  logic [4:0]   scale_mrc_q;
  logic [3:0]   scale_soft_q;
  logic [3:0][31:0] pattern_a_q;
  logic [3:0][31:0] pattern_b_q;
  logic [7:0][31:0] ce_ref_q;
  logic [23:0]  pilot_ref_q;
  logic [2:0]   payload_rate_q;
  logic [11:0]  payload_length_q;

  // Status, events and counters
  logic [2:0]   events_q;
  logic [15:0]  raw_count_q;
  logic [15:0]  deint_count_q;
  logic [15:0]  packet_count_q;
  logic [15:0]  error_count_q;
  logic [2:0]   last_error_q;
  logic [23:0]  cfo_q;
  logic [15:0]  timing_q;

  // Access
  logic [9:0]   index;
  logic [2:0]   word_select;
  logic         ready_q;
  logic         access_start;
  logic         access_end;
  logic         register_write;
  logic         config_write;
  logic         payload_write;
  logic         events_write;
  logic         overflow_read;
  logic         mapped;
  logic         read_only;
  logic         configuration;
  logic [31:0]  read_value;
  logic [31:0]  status_value;

  // Crossings
  logic         core_reset_sync;
  logic         core_reset_prev_q;
  logic         core_reset_mask;
  logic         core_reset_start;
  logic         apb_reset_seen;
  logic         apb_reset_echo;
  logic         crossing_clear;
  logic         config_pending_q;
  logic         config_outstanding_q;
  logic         config_send;
  logic         config_request_q;
  logic         config_commit_q;
  logic         payload_request_q;
  logic         config_ack;
  logic         ack_sync;
  logic         ack_seen_q;
  logic         ack_new;
  logic         done_event;
  logic         done_sync;
  logic         done_seen_q;
  logic         done_new;
  logic         header_event;
  logic         header_sync;
  logic         header_seen_q;
  logic         header_new;
  logic         raw_event;
  logic         raw_sync;
  logic         raw_seen_q;
  logic         raw_new;
  logic         deint_event;
  logic         deint_sync;
  logic         deint_seen_q;
  logic         deint_new;
  logic [2:0]   report_error;
  logic [23:0]  report_cfo;
  logic [15:0]  report_timing;
  logic [23:0]  ended_cfo;
  logic [15:0]  ended_timing;
  logic         status_active;
  logic         status_rate;
  logic         status_switching;
  logic         status_locked;
  logic         status_taken;
  logic         active_sync;
  logic         active_prev_q;
  logic         rate_sync;
  logic         switching_sync;
  logic         locked_sync;
  logic         taken_sync;
  logic         reset_ended_packet;
  logic         packet_end;
  logic [2:0]   end_error;

  // ==========================================================================
  // Access control
  // ==========================================================================

  // The response is registered at the end of the setup phase, so pready is
  // high in the access phase. An access that meets the end of reset waits
  // in its access phase until the response is ready.
  assign index = apb_paddr[11:2];
  assign word_select = apb_paddr[4:2];
  assign access_start = apb_psel & ~(apb_penable & ready_q);
  assign apb_pready = ready_q & ~reset_reg;
  assign access_end = apb_psel & apb_penable & apb_pready;
  assign register_write = access_end & apb_pwrite & mapped & ~read_only;
  assign config_write = register_write & configuration;
  assign payload_write = register_write & (index == INDEX_PAYLOAD);
  assign events_write = register_write & (index == INDEX_EVENTS);
  assign overflow_read = access_start & ~apb_pwrite & (index == INDEX_OVERFLOW);

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      ready_q     <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end
    else begin
      ready_q     <= access_start;
      apb_pslverr <= access_start & (~mapped | (apb_pwrite & read_only));
      if (access_start)
        apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end
  end

  // ==========================================================================
  // Decode and read data
  // ==========================================================================

  assign status_value = {21'd0, last_error_q, 2'd0, taken_sync, config_pending_q | config_outstanding_q,
                         locked_sync, switching_sync, rate_sync, active_sync};

  always_comb begin
    read_value    = 32'd0;
    mapped        = 1'b1;
    read_only     = 1'b0;
    configuration = 1'b0;
    if (index[9:3] == GROUP_PATTERN_A && !word_select[2]) begin
      read_value    = pattern_a_q[word_select[1:0]];
      configuration = 1'b1;
    end
    else if (index[9:3] == GROUP_PATTERN_B && !word_select[2]) begin
      read_value    = pattern_b_q[word_select[1:0]];
      configuration = 1'b1;
    end
    else if (index[9:3] == GROUP_CE_REF) begin
      read_value    = ce_ref_q[word_select];
      configuration = 1'b1;
    end
    else begin
      case (index)
        INDEX_ID: begin
          read_value = ID_VALUE;
          read_only  = 1'b1;
        end
        INDEX_CONTROL: begin
          read_value    = {30'd0, control_reduced_q, control_enable_q};
          configuration = 1'b1;
        end
        INDEX_STATUS: begin
          read_value = status_value;
          read_only  = 1'b1;
        end
        INDEX_EVENTS: begin
          read_value = {29'd0, events_q};
        end
        INDEX_OVERFLOW: begin
          read_value = {deint_count_q, raw_count_q};
          read_only  = 1'b1;
        end
        INDEX_TFC: begin
          read_value    = {18'd0, tfc_distance_q, tfc_bands_q};
          configuration = 1'b1;
        end
        INDEX_SYNC: begin
          read_value    = {10'd0, sync_timeout_q, sync_backoff_q, 2'd0, sync_confirm_q, 2'd0, sync_ratio_q};
          configuration = 1'b1;
        end
        INDEX_AGC: begin
          read_value    = {8'd0, agc_high_q, agc_low_q, 2'd0, agc_init_q};
          configuration = 1'b1;
        end
        INDEX_AGC_STEP: begin
          read_value    = {12'd0, agc_settle_q, agc_codes_q, agc_target_q};
          configuration = 1'b1;
        end
        INDEX_HOP: begin
          read_value    = {29'd0, hop_lead_q};
          configuration = 1'b1;
        end
        INDEX_SCALE: begin
          read_value    = {20'd0, scale_soft_q, 3'd0, scale_mrc_q};
          configuration = 1'b1;
        end
        INDEX_PAYLOAD: begin
          read_value = {16'd0, payload_length_q, 1'b0, payload_rate_q};
        end
        INDEX_CFO: begin
          read_value = {8'd0, cfo_q};
          read_only  = 1'b1;
        end
        INDEX_TIMING: begin
          read_value = {16'd0, timing_q};
          read_only  = 1'b1;
        end
        INDEX_PACKETS: begin
          read_value = {error_count_q, packet_count_q};
          read_only  = 1'b1;
        end
        INDEX_PILOT_REF: begin
          read_value    = {8'd0, pilot_ref_q};
          configuration = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Writable registers
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      control_enable_q  <= 1'b0;
      control_reduced_q <= 1'b0;
      tfc_bands_q       <= 12'd0;
      tfc_distance_q    <= 2'd3;
      sync_ratio_q      <= 6'd8;
      sync_confirm_q    <= 2'd2;
      sync_backoff_q    <= 4'd4;
      sync_timeout_q    <= 6'd32;
      agc_init_q        <= 6'd32;
      agc_low_q         <= 8'd16;
      agc_high_q        <= 8'd48;
      agc_target_q      <= 8'd28;
      agc_codes_q       <= 8'd96;
      agc_settle_q      <= 4'd2;
      hop_lead_q        <= 3'd2;
      scale_mrc_q       <= 5'd12;
      scale_soft_q      <= 4'd4;
      pilot_ref_q       <= 24'd0;
      payload_rate_q    <= 3'd0;
      payload_length_q  <= 12'd0;
    end
    else if (register_write) begin
      case (index)
        INDEX_CONTROL: begin
          control_enable_q  <= apb_pwdata[0];
          control_reduced_q <= apb_pwdata[1];
        end
        INDEX_TFC: begin
          tfc_bands_q    <= apb_pwdata[11:0];
          tfc_distance_q <= apb_pwdata[13:12];
        end
        INDEX_SYNC: begin
          sync_ratio_q   <= apb_pwdata[5:0];
          sync_confirm_q <= apb_pwdata[9:8];
          sync_backoff_q <= apb_pwdata[15:12];
          sync_timeout_q <= apb_pwdata[21:16];
        end
        INDEX_AGC: begin
          agc_init_q <= apb_pwdata[5:0];
          agc_low_q  <= apb_pwdata[15:8];
          agc_high_q <= apb_pwdata[23:16];
        end
        INDEX_AGC_STEP: begin
          agc_target_q <= apb_pwdata[7:0];
          agc_codes_q  <= apb_pwdata[15:8];
          agc_settle_q <= apb_pwdata[19:16];
        end
        INDEX_HOP: begin
          hop_lead_q <= apb_pwdata[2:0];
        end
        INDEX_SCALE: begin
          scale_mrc_q  <= apb_pwdata[4:0];
          scale_soft_q <= apb_pwdata[11:8];
        end
        INDEX_PAYLOAD: begin
          payload_rate_q   <= apb_pwdata[2:0];
          payload_length_q <= apb_pwdata[15:4];
        end
        INDEX_PILOT_REF: begin
          pilot_ref_q <= apb_pwdata[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Pattern and reference tables
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      pattern_a_q <= '0;
      pattern_b_q <= '0;
      ce_ref_q    <= '0;
    end
    else if (register_write) begin
      if (index[9:3] == GROUP_PATTERN_A && !word_select[2])
        pattern_a_q[word_select[1:0]] <= apb_pwdata;
      if (index[9:3] == GROUP_PATTERN_B && !word_select[2])
        pattern_b_q[word_select[1:0]] <= apb_pwdata;
      if (index[9:3] == GROUP_CE_REF)
        ce_ref_q[word_select] <= apb_pwdata;
    end
  end

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  bbrx_sync_bit u_sync_core_reset (
    .clk      (clk_reg),
    .data_in  (reset_core),
    .data_out (core_reset_sync)
  );

  bbrx_sync_bit u_sync_apb_reset (
    .clk      (clk_reg),
    .data_in  (apb_reset_seen),
    .data_out (apb_reset_echo)
  );

  bbrx_sync_bit u_sync_ack (
    .clk      (clk_reg),
    .data_in  (config_ack),
    .data_out (ack_sync)
  );

  bbrx_sync_bit u_sync_done (
    .clk      (clk_reg),
    .data_in  (done_event),
    .data_out (done_sync)
  );

  bbrx_sync_bit u_sync_header (
    .clk      (clk_reg),
    .data_in  (header_event),
    .data_out (header_sync)
  );

  bbrx_sync_bit u_sync_raw (
    .clk      (clk_reg),
    .data_in  (raw_event),
    .data_out (raw_sync)
  );

  bbrx_sync_bit u_sync_deint (
    .clk      (clk_reg),
    .data_in  (deint_event),
    .data_out (deint_sync)
  );

  bbrx_sync_bit u_sync_active (
    .clk      (clk_reg),
    .data_in  (status_active),
    .data_out (active_sync)
  );

  bbrx_sync_bit u_sync_rate (
    .clk      (clk_reg),
    .data_in  (status_rate),
    .data_out (rate_sync)
  );

  bbrx_sync_bit u_sync_switching (
    .clk      (clk_reg),
    .data_in  (status_switching),
    .data_out (switching_sync)
  );

  bbrx_sync_bit u_sync_locked (
    .clk      (clk_reg),
    .data_in  (status_locked),
    .data_out (locked_sync)
  );

  bbrx_sync_bit u_sync_taken (
    .clk      (clk_reg),
    .data_in  (status_taken),
    .data_out (taken_sync)
  );

  // ==========================================================================
  // Reset exchange
  // ==========================================================================

  // The core reset is masked one cycle beyond its synchronized end, because
  // the core's toggles may clear in its last reset cycle.
  always_ff @(posedge clk_reg) begin
    core_reset_prev_q <= core_reset_sync;
    active_prev_q     <= active_sync;
  end

  assign core_reset_mask = core_reset_sync | core_reset_prev_q;
  assign core_reset_start = core_reset_sync & ~core_reset_prev_q;
  assign crossing_clear = reset_reg & apb_reset_echo;

  // ==========================================================================
  // Events from the core
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    ack_seen_q    <= ack_sync;
    done_seen_q   <= done_sync;
    header_seen_q <= header_sync;
    raw_seen_q    <= raw_sync;
    deint_seen_q  <= deint_sync;
  end

  assign ack_new = (ack_sync ^ ack_seen_q) & config_outstanding_q & ~core_reset_mask;
  assign done_new = (done_sync ^ done_seen_q) & ~core_reset_mask;
  assign header_new = (header_sync ^ header_seen_q) & ~core_reset_mask;
  assign raw_new = (raw_sync ^ raw_seen_q) & ~core_reset_mask;
  assign deint_new = (deint_sync ^ deint_seen_q) & ~core_reset_mask;

  // A core reset ends a packet in progress, which the core itself can no
  // longer report: CFO and TIMING are then taken from the core port's copy
  // of the packet's values. Both samples of ACTIVE are used, because it may
  // fall in the same cycle as the reset state rises.
  assign reset_ended_packet = core_reset_start & (active_sync | active_prev_q);
  assign packet_end = done_new | reset_ended_packet;
  assign end_error = reset_ended_packet ? ERROR_CORE_RESET : report_error;

  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      events_q       <= 3'd0;
      raw_count_q    <= 16'd0;
      deint_count_q  <= 16'd0;
      packet_count_q <= 16'd0;
      error_count_q  <= 16'd0;
      last_error_q   <= 3'd0;
      cfo_q          <= 24'd0;
      timing_q       <= 16'd0;
    end
    else begin
      // Sticky events, a new event wins over its clear
      events_q <= (events_q & ~(events_write ? apb_pwdata[2:0] : 3'd0))
                | {header_new, packet_end & (end_error != 3'd0), packet_end};

      // Overrun counters, cleared as they are read
      if (overflow_read) begin
        raw_count_q   <= {15'd0, raw_new};
        deint_count_q <= {15'd0, deint_new};
      end
      else begin
        raw_count_q   <= raw_count_q + {15'd0, raw_new};
        deint_count_q <= deint_count_q + {15'd0, deint_new};
      end

      if (packet_end) begin
        packet_count_q <= packet_count_q + 16'd1;
        last_error_q   <= end_error;
      end
      if (packet_end && end_error != 3'd0)
        error_count_q <= error_count_q + 16'd1;

      if (done_new) begin
        cfo_q    <= report_cfo;
        timing_q <= report_timing;
      end
      else if (reset_ended_packet) begin
        cfo_q    <= ended_cfo;
        timing_q <= ended_timing;
      end
    end
  end

  // ==========================================================================
  // Configuration transfer and payload request
  // ==========================================================================

  // A write to configuration marks it pending. A pending copy is requested
  // once no request is outstanding, and the acknowledge commits it only when
  // no write came after the request. Otherwise the core copies again.
  assign config_send = config_pending_q & ~config_outstanding_q & ~core_reset_mask;

  always_ff @(posedge clk_reg) begin
    if (reset_reg)
      config_pending_q <= 1'b0;
    else if (core_reset_mask)
      config_pending_q <= 1'b1;
    else if (config_write)
      config_pending_q <= 1'b1;
    else if (config_send)
      config_pending_q <= 1'b0;
  end

  // Crossing registers clear only once the core has seen the register
  // domain's reset, so a reset that it missed never reads as a transfer.
  always_ff @(posedge clk_reg) begin
    if (crossing_clear) begin
      config_outstanding_q <= 1'b0;
      config_request_q     <= 1'b0;
      config_commit_q      <= 1'b0;
    end
    else if (core_reset_mask) begin
      config_outstanding_q <= 1'b0;
    end
    else if (!reset_reg) begin
      if (config_send) begin
        config_outstanding_q <= 1'b1;
        config_request_q     <= ~config_request_q;
      end
      else if (ack_new) begin
        config_outstanding_q <= 1'b0;
        if (!config_pending_q && !config_write)
          config_commit_q <= ~config_commit_q;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (crossing_clear)
      payload_request_q <= 1'b0;
    else if (payload_write)
      payload_request_q <= ~payload_request_q;
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  bbrx_config_port u_core_port (
    .clk_core                (clk_core),
    .reset_core              (reset_core),
    .reset_reg               (reset_reg),
    .core_reset_seen         (core_reset_sync),
    .config_request          (config_request_q),
    .config_commit           (config_commit_q),
    .payload_request         (payload_request_q),
    .register_enable         (control_enable_q),
    .register_reduced        (control_reduced_q),
    .register_bands          (tfc_bands_q),
    .register_distance       (tfc_distance_q),
    .register_sync_ratio     (sync_ratio_q),
    .register_sync_confirm   (sync_confirm_q),
    .register_sync_backoff   (sync_backoff_q),
    .register_sync_timeout   (sync_timeout_q),
    .register_agc_init       (agc_init_q),
    .register_agc_low        (agc_low_q),
    .register_agc_high       (agc_high_q),
    .register_agc_target     (agc_target_q),
    .register_agc_codes      (agc_codes_q),
    .register_agc_settle     (agc_settle_q),
    .register_hop_lead       (hop_lead_q),
    .register_mrc_shift      (scale_mrc_q),
    .register_soft_shift     (scale_soft_q),
    .register_pattern_a      (pattern_a_q),
    .register_pattern_b      (pattern_b_q),
    .register_ce_ref         (ce_ref_q),
    .register_pilot_ref      (pilot_ref_q),
    .register_payload_rate   (payload_rate_q),
    .register_payload_length (payload_length_q),
    .apb_reset_seen          (apb_reset_seen),
    .config_ack              (config_ack),
    .done_event              (done_event),
    .header_event            (header_event),
    .raw_event               (raw_event),
    .deint_event             (deint_event),
    .report_error            (report_error),
    .report_cfo              (report_cfo),
    .report_timing           (report_timing),
    .ended_cfo               (ended_cfo),
    .ended_timing            (ended_timing),
    .status_active           (status_active),
    .status_rate             (status_rate),
    .status_switching        (status_switching),
    .status_locked           (status_locked),
    .status_taken            (status_taken),
    .packet_active           (packet_active),
    .packet_done             (packet_done),
    .packet_error            (packet_error),
    .header_sent             (header_sent),
    .raw_overrun             (raw_overrun),
    .deint_overrun           (deint_overrun),
    .cfo_step                (cfo_step),
    .ce_start                (ce_start),
    .rate_reduced            (rate_reduced),
    .rate_switching          (rate_switching),
    .timing_locked           (timing_locked),
    .payload_latch           (payload_latch),
    .config_busy             (config_busy),
    .config_enable           (config_enable),
    .config_reduced          (config_reduced),
    .config_bands            (config_bands),
    .config_distance         (config_distance),
    .config_sync_ratio       (config_sync_ratio),
    .config_sync_confirm     (config_sync_confirm),
    .config_sync_backoff     (config_sync_backoff),
    .config_sync_timeout     (config_sync_timeout),
    .config_agc_init         (config_agc_init),
    .config_agc_low          (config_agc_low),
    .config_agc_high         (config_agc_high),
    .config_agc_target       (config_agc_target),
    .config_agc_codes        (config_agc_codes),
    .config_agc_settle       (config_agc_settle),
    .config_hop_lead         (config_hop_lead),
    .config_mrc_shift        (config_mrc_shift),
    .config_soft_shift       (config_soft_shift),
    .config_pattern_a        (config_pattern_a),
    .config_pattern_b        (config_pattern_b),
    .config_ce_ref           (config_ce_ref),
    .config_pilot_ref        (config_pilot_ref),
    .payload_taken           (payload_taken),
    .payload_late            (payload_late),
    .payload_rate            (payload_rate),
    .payload_length          (payload_length)
  );

endmodule
