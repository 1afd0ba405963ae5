// ============================================================================
// bbrx_control.sv   Packet sequence, symbol schedule and hop schedule
// ============================================================================

module bbrx_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_busy,
  input  logic        config_enable,
  input  logic        config_reduced,
  input  logic [11:0] config_bands,
  input  logic [3:0]  config_sync_backoff,
  input  logic [2:0]  config_hop_lead,
  input  logic        payload_taken,
  input  logic        payload_late,
  input  logic [2:0]  payload_rate,
  input  logic [11:0] payload_length,
  output logic        payload_latch,
  input  logic        rate_reduced,
  output logic        rate_request,
  output logic        rate_switching,
  input  logic        word_taken,
  input  logic [20:0] word_number,
  input  logic        sample_valid,
  input  logic [23:0] sample_number,
  input  logic        peer_word_reset,
  output logic [1:0]  band_next,
  output logic        packet_receiving,
  output logic        packet_end,
  input  logic [1:0]  sync_state,
  input  logic        locked,
  input  logic        frame_sync,
  input  logic [23:0] tau0,
  input  logic        sync_timeout,
  output logic        search_enable,
  input  logic        window_busy,
  output logic        window_start,
  output logic [23:0] window_sample,
  output logic [23:0] window_token,
  input  logic        soft_block_end,
  input  logic        soft_block_last,
  input  logic        deint_overrun,
  input  logic        read_side_reset,
  input  logic [23:0] delta,
  input  logic        delta_valid,
  input  logic        slope_valid,
  input  logic [15:0] slope,
  input  logic [7:0]  slope_symbol,
  input  logic        slope_payload,
  output logic        packet_active,
  output logic        packet_abort,
  output logic [2:0]  abort_code,
  output logic        packet_done,
  output logic [2:0]  packet_error,
  output logic        timing_locked,
  output logic        raw_overrun,
  output logic [15:0] ce_start,
  output logic [23:0] cfo_step
);

  localparam int SYMBOL = 165;
  localparam int WINDOW = 160;
  localparam int HEADER_FIRST = 6;
  localparam int PAYLOAD_FIRST = 18;

  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_LATE = 3'd1;
  localparam logic [2:0] ERROR_TIMEOUT = 3'd2;
  localparam logic [2:0] ERROR_DEINT = 3'd3;
  localparam logic [2:0] ERROR_DEC_RESET = 3'd5;
  localparam logic [2:0] ERROR_AFE_RESET = 3'd6;

  // ==========================================================================
  // Word and sample order
  // ==========================================================================

  // Word and sample numbers wrap, so a number is reached when the distance
  // to it is below half the range.
  function automatic logic word_reached(input logic [20:0] newest, input logic [20:0] target);
    return 21'(newest - target) < 21'h100000;
  endfunction

  function automatic logic sample_reached(input logic [23:0] newest, input logic [23:0] target);
    return 24'(newest - target) < 24'h800000;
  endfunction

  function automatic logic [1:0] band_of(input logic [11:0] bands, input logic [2:0] slot);
    case (slot)
      3'd1:    return bands[3:2];
      3'd2:    return bands[5:4];
      3'd3:    return bands[7:6];
      3'd4:    return bands[9:8];
      3'd5:    return bands[11:10];
      default: return bands[1:0];
    endcase
  endfunction

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  // The search restarts at the packet's end sample while the back end still
  // works on the last symbols, so a packet stays in progress (draining) until
  // its last block is written, and the next one may already be acquired.
  // packet_active drops for the cycle in which a packet ends even then, so
  // that the payload request logic starts afresh. A configuration copy that
  // waits at that point wins over the packet being acquired, whose search
  // restarts after the copy.
  typedef enum logic [2:0] {
    IDLE,
    SWITCH,
    SEARCH,
    ACQUIRE,
    LOCK,
    BODY,
    RESTART,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        request_next;
  logic        acquiring;
  logic        draining;
  logic        draining_next;
  logic        in_packet;
  logic        peer_reset;
  logic        search_stop;
  logic        abort_now;
  logic [2:0]  abort_cause;
  logic        normal_end;
  logic        packet_start;
  logic        last_known;
  logic [23:0] end_last;
  logic [20:0] latch_word;
  logic [23:0] restart_last;
  logic [23:0] restart_early;
  logic        restart_now;
  logic        restart_ready;
  logic        window_move_apply;
  logic        window_done;
  logic [23:0] move_step;

  assign acquiring = (state == ACQUIRE) || (state == LOCK) || (state == BODY);
  assign in_packet = acquiring || draining;
  assign peer_reset = peer_word_reset || read_side_reset;
  assign search_stop = config_busy || (config_reduced != rate_request) || !config_enable || peer_reset;
  assign packet_start = (state == SEARCH) && (state_next == ACQUIRE);

  // Errors of one cycle are ranked by code, highest first.
  always_comb begin
    if (peer_word_reset) begin
      abort_cause = ERROR_AFE_RESET;
    end else if (read_side_reset) begin
      abort_cause = ERROR_DEC_RESET;
    end else if (deint_overrun) begin
      abort_cause = ERROR_DEINT;
    end else if (sync_timeout) begin
      abort_cause = ERROR_TIMEOUT;
    end else begin
      abort_cause = ERROR_LATE;
    end
  end

  assign abort_now = (in_packet && peer_reset) ||
                     (draining && (deint_overrun || payload_late)) ||
                     (((state == ACQUIRE) || (state == LOCK)) && sync_timeout);
  assign normal_end = draining && soft_block_end && soft_block_last && !abort_now;
  assign draining_next = (draining || ((state == LOCK) && frame_sync)) && !abort_now && !normal_end;

  assign restart_now = sample_valid && restart_ready && sample_reached(sample_number, restart_early);

  always_comb begin
    state_next = state;
    request_next = rate_request;
    case (state)
      IDLE: begin
        if (!config_busy && !peer_reset) begin
          if (config_reduced != rate_request) begin
            if (!draining) begin
              state_next = SWITCH;
              request_next = config_reduced;
            end
          end else if (config_enable) begin
            state_next = SEARCH;
          end
        end
      end
      SWITCH: begin
        if (rate_reduced == rate_request) begin
          state_next = IDLE;
        end
      end
      SEARCH: begin
        if (search_stop) begin
          state_next = IDLE;
        end else if (sync_state != 2'd0) begin
          state_next = ACQUIRE;
        end
      end
      ACQUIRE: begin
        if (abort_now) begin
          state_next = FINISH;
        end else if (normal_end && config_busy) begin
          state_next = IDLE;
        end else if (locked) begin
          state_next = LOCK;
        end else if (sync_state == 2'd0) begin
          state_next = SEARCH;
        end
      end
      LOCK: begin
        if (abort_now) begin
          state_next = FINISH;
        end else if (normal_end && config_busy) begin
          state_next = IDLE;
        end else if (frame_sync) begin
          state_next = BODY;
        end
      end
      BODY: begin
        if (abort_now) begin
          state_next = (abort_cause == ERROR_LATE) ? RESTART : FINISH;
        end else if (last_known) begin
          state_next = RESTART;
        end
      end
      RESTART: begin
        if (abort_now) begin
          state_next = FINISH;
        end else if (restart_now) begin
          state_next = search_stop ? IDLE : SEARCH;
        end
      end
      default: begin
        if (!window_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      rate_request <= 1'b0;
      draining <= 1'b0;
    end else begin
      state <= state_next;
      rate_request <= request_next;
      draining <= draining_next;
    end
  end

  // The synchronizer counts a sample into the new search when search_enable
  // was high in the cycle before it, so the rise is timed from the last
  // sample of the packet, or from the one before it at one sample a cycle.
  // A LATE packet ends with its latch word.
  // restart_early trails restart_last by a cycle, so that the rate does not
  // reach the window moves' adder, and restart_ready holds the restart back
  // for that cycle.
  always_ff @(posedge clk) begin
    if ((state == BODY) && abort_now) begin
      restart_last <= {latch_word, 3'b111};
    end else if ((state == BODY) && last_known) begin
      restart_last <= end_last;
    end else if (window_move_apply) begin
      restart_last <= restart_last + move_step;
    end
    restart_early <= restart_last - 24'(rate_reduced);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_ready <= 1'b0;
    end else begin
      restart_ready <= (state == RESTART);
    end
  end

  // ==========================================================================
  // Packet status and events
  // ==========================================================================

  logic        end_pending;
  logic        end_reached;
  logic        cfo_loaded;

  assign end_reached = end_pending && sample_valid && sample_reached(sample_number, restart_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_active <= 1'b0;
      search_enable <= 1'b0;
      timing_locked <= 1'b0;
      rate_switching <= 1'b0;
      packet_abort <= 1'b0;
      abort_code <= ERROR_NONE;
      packet_done <= 1'b0;
      packet_error <= ERROR_NONE;
      packet_receiving <= 1'b0;
      packet_end <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      packet_active <= ((state_next == ACQUIRE) || (state_next == LOCK) || (state_next == BODY) || draining_next) &&
                       !abort_now && !normal_end;
      search_enable <= (state_next == SEARCH) || (state_next == ACQUIRE) || (state_next == LOCK) ||
                       (state_next == BODY);
      timing_locked <= (state_next == LOCK) || (state_next == BODY);
      rate_switching <= (config_reduced != rate_reduced);
      packet_abort <= abort_now;
      packet_done <= abort_now || normal_end;
      if (abort_now) begin
        abort_code <= abort_cause;
        packet_error <= abort_cause;
      end else if (normal_end) begin
        packet_error <= ERROR_NONE;
      end else if (packet_start) begin
        abort_code <= ERROR_NONE;
      end

      // The packet's samples end at its end sample, or at once for an error
      // other than LATE.
      packet_end <= (packet_receiving && abort_now && (abort_cause != ERROR_LATE)) || end_reached;
      if ((packet_receiving && abort_now && (abort_cause != ERROR_LATE)) || end_reached) begin
        packet_receiving <= 1'b0;
        end_pending <= 1'b0;
      end else if (packet_start) begin
        packet_receiving <= 1'b1;
      end else if (((state == ACQUIRE) || (state == LOCK)) && ((state_next == SEARCH) || (state_next == IDLE))) begin
        packet_receiving <= 1'b0;
      end else if ((state == BODY) && (state_next == RESTART)) begin
        end_pending <= 1'b1;
      end
    end
  end

  // TIMING and CFO describe the packet that ends, and read 0 for one that
  // ended before frame sync or before its step was estimated.
  always_ff @(posedge clk) begin
    if (reset || packet_done) begin
      ce_start <= '0;
      cfo_step <= '0;
      cfo_loaded <= 1'b0;
    end else if ((state == LOCK) && frame_sync) begin
      ce_start <= tau0[15:0];
      cfo_loaded <= 1'b0;
    end else if (draining && delta_valid && !cfo_loaded) begin
      cfo_step <= delta;
      cfo_loaded <= 1'b1;
    end
  end

  // ==========================================================================
  // Word timing and payload latch
  // ==========================================================================

  // The latch is raised in the cycle that ends at the take edge of the
  // latch word, one cycle before its word_taken, so it is predicted from the
  // word cadence, which is exact because clk_66 and the core clock share
  // edges.
  logic [20:0] newest_word;
  logic [3:0]  word_phase;
  logic [3:0]  latch_phase;
  logic [23:0] tau0_held;
  logic [20:0] latch_previous;
  logic        latch_done;

  assign latch_phase = rate_reduced ? 4'd5 : 4'd13;

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_word <= '0;
      word_phase <= '0;
    end else if (word_taken) begin
      newest_word <= word_number;
      word_phase <= '0;
    end else if (word_phase != 4'd15) begin
      word_phase <= word_phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOCK) && frame_sync) begin
      tau0_held <= tau0;
      latch_previous <= 21'((tau0 + 24'(PAYLOAD_FIRST * SYMBOL - 8) - 24'(config_sync_backoff)) >> 3);
      latch_word <= 21'((tau0 + 24'(PAYLOAD_FIRST * SYMBOL) - 24'(config_sync_backoff)) >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !draining) begin
      payload_latch <= 1'b0;
      latch_done <= 1'b0;
    end else begin
      payload_latch <= !latch_done && !word_taken && (word_phase == latch_phase) && (newest_word == latch_previous);
      if (payload_latch) begin
        latch_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Payload length in symbols
  // ==========================================================================

  // N_SYM = 6 * ceil((8 * LENGTH + 38) / N_IBP6S), by restoring division of
  // 8 * LENGTH + 38 + N_IBP6S - 1, one quotient bit a cycle. The last body
  // symbol 17 + N_SYM is odd, so only its upper ten bits are kept. The last
  // sample of the packet, w_last + 159, is tau_0 + 2964 - BACKOFF + 2 * 495q,
  // with 495q formed as 512q - 16q - q.
  logic [9:0]  bits_per_block;
  logic [9:0]  round_up;
  logic [15:0] dividend;
  logic [9:0]  remainder;
  logic [10:0] trial;
  logic [8:0]  quotient;
  logic [4:0]  divide_step;
  logic        dividing;
  logic        taken_q;
  logic [9:0]  last_half;
  logic [2:0]  rate_taken;
  logic [18:0] end_half;

  always_comb begin
    case (payload_rate)
      3'd0:    bits_per_block = 10'd100;
      3'd1:    bits_per_block = 10'd150;
      3'd2:    bits_per_block = 10'd200;
      3'd3:    bits_per_block = 10'd300;
      3'd4:    bits_per_block = 10'd375;
      3'd5:    bits_per_block = 10'd600;
      3'd6:    bits_per_block = 10'd750;
      default: bits_per_block = 10'd900;
    endcase
  end

  assign round_up = bits_per_block + 10'd37;
  assign trial = {remainder, dividend[15]} - {1'b0, bits_per_block};

  always_ff @(posedge clk) begin
    if (reset || !draining) begin
      taken_q <= 1'b0;
      dividing <= 1'b0;
      last_known <= 1'b0;
      divide_step <= '0;
    end else begin
      taken_q <= payload_taken;
      if (payload_taken && !taken_q) begin
        dividing <= 1'b1;
        divide_step <= '0;
        dividend <= {1'b0, payload_length, 3'b000} + {6'd0, round_up};
        remainder <= '0;
        quotient <= '0;
        rate_taken <= payload_rate;
      end else if (dividing) begin
        dividend <= {dividend[14:0], 1'b0};
        if (!trial[10]) begin
          remainder <= trial[9:0];
          quotient <= {quotient[7:0], 1'b1};
        end else begin
          remainder <= {remainder[8:0], dividend[15]};
          quotient <= {quotient[7:0], 1'b0};
        end
        divide_step <= divide_step + 5'd1;
        if (divide_step == 5'd15) begin
          dividing <= 1'b0;
        end
      end else if (divide_step == 5'd16) begin
        last_half <= 10'((PAYLOAD_FIRST - 1) / 2) + {1'b0, quotient} + {quotient, 1'b0};
        end_half <= {1'b0, quotient, 9'd0} - {6'd0, quotient, 4'd0};
        divide_step <= 5'd17;
      end else if (divide_step == 5'd17) begin
        end_half <= end_half - {10'd0, quotient};
        divide_step <= 5'd18;
      end else if (divide_step == 5'd18) begin
        end_last <= tau0_held + 24'({end_half, 1'b0}) + 24'((PAYLOAD_FIRST - 1) * SYMBOL + WINDOW - 1) -
                      24'(config_sync_backoff);
        divide_step <= 5'd19;
      end else if (divide_step == 5'd19) begin
        last_known <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drift tracking
  // ==========================================================================

  // The tracked slope takes thetaS of each header and payload symbol in five
  // steps, one a cycle, while the slope and its symbol number stay on the
  // combiner's outputs until the next symbol. Symbol numbers arrive modulo
  // 256, and a packet can pass 256 with a move pending, so every order test
  // takes the sign of an 8-bit difference. That is exact because a move is
  // pending only until a slope of its effective symbol or a later one
  // arrives, at most four symbols on.
  localparam logic signed [17:0] DRIFT_SAMPLE = 18'sd5120;
  localparam logic signed [17:0] DRIFT_HALF = 18'sd2560;
  localparam logic [7:0]         DRIFT_DELAY = 8'd4;

  logic               move_pending;
  logic               move_up;
  logic [7:0]         move_symbol;
  logic               window_move;
  logic               hop_move;
  logic               hop_move_apply;
  logic               hop_done;
  logic [4:0]         drift_stage;
  logic               drift_before;
  logic signed [17:0] drift_slope;
  logic signed [17:0] drift_difference;
  logic signed [17:0] tracked;
  logic               tracked_low;
  logic               tracked_high;
  logic               slope_before;
  logic [7:0]         slope_distance;

  assign slope_distance = slope_symbol - move_symbol;
  assign slope_before = move_pending && slope_distance[7];
  assign move_step = move_up ? 24'd1 : 24'hFFFFFF;

  always_ff @(posedge clk) begin
    if (reset || ((state == LOCK) && frame_sync) || abort_now) begin
      drift_stage <= '0;
      tracked <= '0;
      move_pending <= 1'b0;
      window_move <= 1'b0;
      hop_move <= 1'b0;
    end else begin
      drift_stage <= {drift_stage[3:0], slope_valid && draining};

      // Correct
      if (slope_valid) begin
        drift_before <= slope_before;
        drift_slope <= 18'(signed'(slope));
      end
      if (drift_stage[0] && drift_before) begin
        drift_slope <= move_up ? drift_slope + DRIFT_SAMPLE : drift_slope - DRIFT_SAMPLE;
      end

      // Track
      if (drift_stage[1]) begin
        drift_difference <= drift_slope - tracked;
      end
      if (drift_stage[2]) begin
        tracked <= tracked + (drift_difference >>> 3);
      end
      if (drift_stage[3]) begin
        tracked_low <= tracked < -DRIFT_HALF;
        tracked_high <= tracked > DRIFT_HALF;
      end

      // Decide
      if (drift_stage[4] && !drift_before) begin
        move_pending <= 1'b0;
        if (slope_payload && (tracked_low || tracked_high)) begin
          tracked <= tracked_low ? tracked + DRIFT_SAMPLE : tracked - DRIFT_SAMPLE;
          move_pending <= 1'b1;
          move_up <= tracked_low;
          move_symbol <= slope_symbol + DRIFT_DELAY;
          window_move <= 1'b1;
          hop_move <= 1'b1;
        end
      end
      // Each scheduler takes the move into its own tau, or drops it once it
      // is done: it has then placed its last symbol, and no word of it
      // changes. For a code whose band never changes, the hop scheduler
      // waits for no word and is done as soon as the payload length is
      // known.
      if (window_move_apply || window_done) begin
        window_move <= 1'b0;
      end
      if (hop_move_apply || hop_done) begin
        hop_move <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Hop schedule
  // ==========================================================================

  // The band changes at the antenna at h_k = 8 * floor((tau_k + 160) / 8)
  // and afe_band leads by LEAD words, so band_next is changed right after
  // the take of the word before floor((tau_k + 160) / 8) - LEAD. Outside a
  // packet the band of position 3 is held. The schedule starts at the last
  // frame sync symbol, taken as a symbol in that band, and after the last
  // symbol the following band is that band again.
  typedef enum logic [1:0] {
    HOP_PREPARE,
    HOP_WAIT,
    HOP_DONE
  } hop_state_t;

  hop_state_t  hop_state;
  logic [10:0] hop_symbol;
  logic [2:0]  hop_slot;
  logic [23:0] hop_tau;
  logic [20:0] hop_word;
  logic [7:0]  hop_offset;
  logic [1:0]  hop_band;
  logic        hop_past_last;
  logic        hop_lead_in;
  logic        hop_is_last;
  logic [1:0]  hop_band_now;
  logic [1:0]  hop_band_after;
  logic [1:0]  held_band;
  logic [7:0]  hop_move_distance;

  assign held_band = config_bands[7:6];
  assign hop_offset = 8'd152 - {2'b00, config_hop_lead, 3'b000};
  assign hop_move_distance = hop_symbol[7:0] - move_symbol;
  assign hop_done = (hop_state == HOP_DONE);
  assign hop_move_apply = hop_move && !hop_move_distance[7] && !hop_done;
  assign hop_past_last = last_known && !hop_symbol[0] && (hop_symbol[10:1] == last_half + 10'd1);
  assign hop_is_last = last_known && !hop_lead_in && hop_symbol[0] && (hop_symbol[10:1] == last_half);
  assign hop_band_now = hop_lead_in ? held_band : band_of(config_bands, hop_slot);
  assign hop_band_after = hop_is_last ? held_band : band_of(config_bands, slot_after(hop_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      hop_state <= HOP_DONE;
      band_next <= '0;
    end else if ((state == LOCK) && frame_sync && !abort_now) begin
      hop_state <= HOP_PREPARE;
      hop_lead_in <= 1'b1;
      hop_symbol <= '0;
      hop_slot <= 3'd5;
      hop_tau <= tau0 - 24'(SYMBOL);
    end else if (abort_now) begin
      hop_state <= HOP_DONE;
      band_next <= held_band;
    end else if (hop_move_apply) begin
      hop_tau <= hop_tau + move_step;
      hop_state <= HOP_PREPARE;
    end else begin
      case (hop_state)
        HOP_PREPARE: begin
          if (hop_past_last || ((hop_symbol >= 11'(PAYLOAD_FIRST)) && !last_known && !draining)) begin
            hop_state <= HOP_DONE;
          end else if ((hop_symbol < 11'(PAYLOAD_FIRST)) || last_known) begin
            if (hop_band_after == hop_band_now) begin
              hop_lead_in <= 1'b0;
              hop_symbol <= hop_symbol + 11'(!hop_lead_in);
              hop_slot <= slot_after(hop_slot);
              hop_tau <= hop_tau + 24'(SYMBOL);
            end else begin
              hop_word <= 21'((hop_tau + 24'(hop_offset)) >> 3);
              hop_band <= hop_band_after;
              hop_state <= HOP_WAIT;
            end
          end
        end
        HOP_WAIT: begin
          if (word_taken && word_reached(word_number, hop_word)) begin
            band_next <= hop_band;
            hop_lead_in <= 1'b0;
            hop_symbol <= hop_symbol + 11'(!hop_lead_in);
            hop_slot <= slot_after(hop_slot);
            hop_tau <= hop_tau + 24'(SYMBOL);
            hop_state <= HOP_PREPARE;
          end
        end
        default: begin
          if (!draining) begin
            band_next <= held_band;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Symbol windows
  // ==========================================================================

  // Window k starts once the word holding w_k + 159 is taken and the rotator
  // is free. A window not started by the take of the word holding
  // w_k + 368 could not be read before its first samples are overwritten,
  // so it is skipped and counted. The last symbol is never skipped, so that
  // the packet still ends.
  typedef enum logic [1:0] {
    WINDOW_PREPARE,
    WINDOW_AIM,
    WINDOW_WAIT,
    WINDOW_DONE
  } window_state_t;

  window_state_t window_state;
  logic [10:0]   window_symbol;
  logic [2:0]    window_slot;
  logic [23:0]   window_tau;
  logic [23:0]   window_first;
  logic [20:0]   ready_word;
  logic [20:0]   overdue_word;
  logic [7:0]    window_cut;
  logic          window_last;
  logic          window_is_last;
  logic          window_change;
  logic [1:0]    window_kind;

  logic [7:0]    window_move_distance;

  assign window_is_last = last_known && window_symbol[0] && (window_symbol[10:1] == last_half);
  assign window_move_distance = window_symbol[7:0] - move_symbol;
  assign window_done = (window_state == WINDOW_DONE);
  assign window_move_apply = window_move && !window_move_distance[7] && !window_done;
  assign window_change = (window_is_last ? held_band : band_of(config_bands, slot_after(window_slot))) != band_of(config_bands, window_slot);

  always_comb begin
    if (window_symbol < 11'(HEADER_FIRST)) begin
      window_kind = 2'd0;
    end else if (window_symbol < 11'(PAYLOAD_FIRST)) begin
      window_kind = 2'd1;
    end else begin
      window_kind = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_state <= WINDOW_DONE;
      window_start <= 1'b0;
      raw_overrun <= 1'b0;
    end else begin
      window_start <= 1'b0;
      raw_overrun <= 1'b0;
      if ((state == LOCK) && frame_sync && !abort_now) begin
        window_state <= WINDOW_PREPARE;
        window_symbol <= '0;
        window_slot <= '0;
        window_tau <= tau0;
      end else if (abort_now) begin
        window_state <= WINDOW_DONE;
      end else if (window_move_apply) begin
        window_tau <= window_tau + move_step;
        window_state <= WINDOW_PREPARE;
      end else begin
        case (window_state)
          WINDOW_PREPARE: begin
            if ((window_symbol < 11'(PAYLOAD_FIRST)) || last_known) begin
              window_first <= window_tau - 24'(config_sync_backoff);
              window_last <= window_is_last;
              if (window_change) begin
                window_cut <= 8'(WINDOW) + {4'd0, config_sync_backoff} - {5'd0, window_tau[2:0]};
              end else begin
                window_cut <= 8'(WINDOW);
              end
              window_state <= WINDOW_AIM;
            end else if (!draining) begin
              window_state <= WINDOW_DONE;
            end
          end
          WINDOW_AIM: begin
            ready_word <= 21'((window_first + 24'(WINDOW - 1)) >> 3);
            overdue_word <= 21'((window_first + 24'd368) >> 3);
            window_state <= WINDOW_WAIT;
          end
          WINDOW_WAIT: begin
            if (word_reached(newest_word, overdue_word) && !window_last) begin
              raw_overrun <= 1'b1;
              window_symbol <= window_symbol + 11'd1;
              window_slot <= slot_after(window_slot);
              window_tau <= window_tau + 24'(SYMBOL);
              window_state <= WINDOW_PREPARE;
            end else if (word_reached(newest_word, ready_word) && !window_busy) begin
              window_start <= 1'b1;
              window_sample <= window_first;
              window_token <= {window_symbol[7:0],
                               window_kind,
                               band_of(config_bands, window_slot),
                               (window_kind == 2'd2) ? rate_taken : 3'd0,
                               window_cut,
                               window_last};
              window_symbol <= window_symbol + 11'd1;
              window_slot <= slot_after(window_slot);
              window_tau <= window_tau + 24'(SYMBOL);
              window_state <= window_last ? WINDOW_DONE : WINDOW_PREPARE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A move must reach the window of its own symbol before that window
  // starts, or the windows would no longer follow the model. A pending move
  // lies at most four symbols ahead of every symbol compared with it, or the
  // 8-bit order tests would fail.
  always_ff @(posedge clk) begin
    if (!reset) begin
      move_before_window : assert (!window_move_apply || (window_move_distance == 8'd0));
      move_window_near : assert (!window_move || (window_state == WINDOW_DONE) ||
                                 (8'(move_symbol - window_symbol[7:0]) <= DRIFT_DELAY));
      move_hop_near : assert (!hop_move || (hop_state == HOP_DONE) ||
                              (8'(move_symbol - hop_symbol[7:0]) <= DRIFT_DELAY));
      move_slope_near : assert (!slope_valid || !slope_before || (8'(move_symbol - slope_symbol) <= DRIFT_DELAY));
      move_taken_before_next : assert (!(drift_stage[4] && !drift_before && slope_payload &&
                                         (tracked_low || tracked_high) && (window_move || hop_move)));
    end
  end

endmodule
