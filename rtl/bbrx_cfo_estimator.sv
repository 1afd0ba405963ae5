// ============================================================================
// bbrx_cfo_estimator.sv   Carrier offset estimate from repeated preamble symbols
// ============================================================================

module bbrx_cfo_estimator (
  input  logic         clk,
  input  logic         reset,
  input  logic         config_reduced,
  input  logic [1:0]   config_distance,
  input  logic         sample_valid,
  input  logic [63:0]  sample,
  input  logic [23:0]  sample_number,
  input  logic         tracking,
  input  logic [23:0]  peak_lag,
  input  logic         symbol_check,
  input  logic         symbol_accumulate,
  input  logic         symbol_negate,
  input  logic         frame_sync,
  input  logic         packet_abort,
  output logic         raw_read_request,
  output logic [6:0]   raw_read_address,
  input  logic         raw_read_grant,
  input  logic [255:0] raw_read_data,
  output logic         product_request,
  output logic [31:0]  product_a,
  output logic [31:0]  product_b,
  input  logic         product_valid,
  input  logic [33:0]  product_re,
  input  logic [33:0]  product_im,
  output logic [23:0]  delta,
  output logic         delta_valid
);

  localparam int PATTERN = 128;
  localparam int SYMBOL = 165;
  localparam int FIFO_DEPTH = 3;
  localparam int DRAIN_CYCLES = 15;

  // ==========================================================================
  // Distance and step scale
  // ==========================================================================

  logic [8:0]  lag_back;
  logic [8:0]  step_scale;

  always_comb begin
    case (config_distance)
      2'd1: begin
        lag_back = 9'd165;
        step_scale = 9'd397;
      end
      2'd2: begin
        lag_back = 9'd330;
        step_scale = 9'd199;
      end
      default: begin
        lag_back = 9'd495;
        step_scale = 9'd132;
      end
    endcase
  end

  // ==========================================================================
  // Arming
  // ==========================================================================

  // The estimator arms when the peak window closes and disarms when a
  // confirmation fails, which drops the symbols taken so far. At frame sync
  // it stays armed until the frame sync symbol's own sum is in Z.
  logic tracking_q;
  logic arm;
  logic active;
  logic finishing;
  logic cordic_start;

  assign arm = tracking && !tracking_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tracking_q <= 1'b0;
    end else begin
      tracking_q <= tracking;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !tracking) begin
      active <= 1'b0;
    end else if (arm) begin
      active <= 1'b1;
    end else if (cordic_start) begin
      active <= 1'b0;
    end
  end

  // ==========================================================================
  // Symbol windows
  // ==========================================================================

  // The first window followed is that of symbol 2. It starts at least 330
  // samples after the search restarted, when the rotator has left
  // multipliers 0 and 1.
  logic [23:0] latest_number;
  logic [23:0] next_start;
  logic [23:0] start_distance;
  logic        catching_up;
  logic        scheduled;
  logic        in_window;
  logic [6:0]  window_index;
  logic        window_begin;
  logic        window_sample;
  logic        window_close;
  logic [1:0]  old_position;
  logic [23:0] old_start;
  logic        catch_done;

  assign start_distance = next_start - latest_number;
  assign old_start = next_start - 24'(lag_back);
  assign window_begin = sample_valid && scheduled && !in_window && (sample_number == next_start);
  assign window_sample = sample_valid && (in_window || window_begin);
  assign window_close = window_sample && (window_index == 7'(PATTERN - 1));
  assign catch_done = catching_up && !start_distance[23] && (start_distance >= 24'd8);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      latest_number <= sample_number;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort) begin
      catching_up <= 1'b0;
      scheduled <= 1'b0;
      in_window <= 1'b0;
      window_index <= '0;
    end else if (arm) begin
      catching_up <= 1'b1;
      scheduled <= 1'b0;
      in_window <= 1'b0;
      window_index <= '0;
      next_start <= peak_lag + 24'(2 * SYMBOL - PATTERN + 1);
    end else if (!active || finishing) begin
      catching_up <= 1'b0;
      scheduled <= 1'b0;
      in_window <= 1'b0;
      window_index <= '0;
    end else if (catching_up) begin
      if (catch_done) begin
        catching_up <= 1'b0;
        scheduled <= 1'b1;
      end else begin
        next_start <= next_start + 24'(SYMBOL);
      end
    end else if (window_sample) begin
      window_index <= window_index + 7'd1;
      in_window <= !window_close;
      if (window_close) begin
        next_start <= next_start + 24'(SYMBOL);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_begin) begin
      old_position <= old_start[1:0] + 2'd1;
    end else if (window_sample) begin
      old_position <= old_position + 2'd1;
    end
  end

  // ==========================================================================
  // Raw word prefetch
  // ==========================================================================

  // Reads run ahead of the window by up to three raw words, and a read is
  // issued only once the gearbox has written its word, which is the case
  // when the stream has passed the word's last sample. With D of 1 and a
  // peak late in the peak window, the first older samples of symbol 2 are
  // still ahead of the stream when the estimator arms. A word read is never
  // overwritten before its partner has been used: the older sample lies at
  // most 495 samples back in a buffer of 512. A word that is fetched lies
  // fewer than 16 raw words ahead of the stream's word and fewer than 128
  // behind it, so the 9-bit difference of the word numbers orders them.
  logic [23:0] fetch_first;
  logic [8:0]  fetch_word;
  logic [8:0]  fetch_distance;
  logic        fetch_written;
  logic [5:0]  fetch_left;
  logic        fetch_reload;
  logic        fetch_enabled;
  logic [1:0]  reserved;
  logic        fifo_pop;
  logic        fetch_issue;
  logic        request_stale;
  logic        land_q1;
  logic        land_q2;

  assign fetch_distance = latest_number[10:2] - fetch_word;
  assign fetch_written = !fetch_distance[8] && (fetch_distance != 9'd0);
  assign fetch_issue = fetch_enabled && !fetch_reload && (fetch_left != 0) && fetch_written &&
                       (reserved < 2'(FIFO_DEPTH)) && (!raw_read_request || raw_read_grant);

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      fetch_enabled <= 1'b0;
      fetch_reload <= 1'b0;
      fetch_left <= '0;
    end else if (catch_done) begin
      fetch_enabled <= 1'b1;
      fetch_reload <= 1'b1;
      fetch_first <= old_start;
    end else if (fetch_reload) begin
      fetch_reload <= 1'b0;
      fetch_word <= fetch_first[10:2];
      fetch_left <= (fetch_first[1:0] == 2'd0) ? 6'd32 : 6'd33;
    end else if (fetch_issue) begin
      fetch_word <= fetch_word + 9'd1;
      fetch_left <= fetch_left - 6'd1;
      if (fetch_left == 6'd1) begin
        fetch_reload <= 1'b1;
        fetch_first <= fetch_first + 24'(SYMBOL);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_read_request <= 1'b0;
      raw_read_address <= '0;
    end else if (fetch_issue) begin
      raw_read_request <= 1'b1;
      raw_read_address <= fetch_word[6:0];
    end else if (raw_read_grant) begin
      raw_read_request <= 1'b0;
    end
  end

  // A request pending at an abort is still held until its grant, and its
  // data is dropped when it lands.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_stale <= 1'b0;
    end else if ((packet_abort || !active) && raw_read_request && !raw_read_grant) begin
      request_stale <= 1'b1;
    end else if (raw_read_grant) begin
      request_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      land_q1 <= 1'b0;
      land_q2 <= 1'b0;
    end else begin
      land_q1 <= raw_read_request && raw_read_grant && !request_stale;
      land_q2 <= land_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      reserved <= '0;
    end else if (fetch_issue && !fifo_pop) begin
      reserved <= reserved + 2'd1;
    end else if (fifo_pop && !fetch_issue) begin
      reserved <= reserved - 2'd1;
    end
  end

  // ==========================================================================
  // Old sample FIFO
  // ==========================================================================

  logic [255:0] fifo_word [FIFO_DEPTH];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [255:0] head_word;
  logic [63:0]  old_samples;
  logic [1:0]   head_position;

  always_comb begin
    case (fifo_read)
      2'd1:    head_word = fifo_word[1];
      2'd2:    head_word = fifo_word[2];
      default: head_word = fifo_word[0];
    endcase
  end
  assign head_position = window_begin ? old_start[1:0] : old_position;
  assign fifo_pop = window_sample && ((head_position == 2'd3) || window_close);

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      if (land_q2) begin
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (land_q2 && (fifo_write == 2'(e))) begin
        fifo_word[e] <= raw_read_data;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      old_samples[16*b +: 16] = head_word[64*b + 16*head_position +: 16];
    end
  end

  // ==========================================================================
  // Operand pairs to the shared multipliers
  // ==========================================================================

  logic [63:0] new_held;
  logic [63:0] old_held;
  logic        issue_low;
  logic        issue_high;

  always_ff @(posedge clk) begin
    if (window_sample) begin
      new_held <= sample;
      old_held <= old_samples;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      issue_low <= 1'b0;
      issue_high <= 1'b0;
    end else begin
      issue_low <= window_sample;
      issue_high <= issue_low && !config_reduced;
    end
  end

  assign product_request = issue_low || issue_high;
  assign product_a = issue_high ? new_held[63:32] : new_held[31:0];
  assign product_b = issue_high ? old_held[63:32] : old_held[31:0];

  // ==========================================================================
  // Symbol sums
  // ==========================================================================

  // The 26-bit symbol sum is kept as a 16-bit low part and a 10-bit high
  // part with a registered carry, to hold each stage to one 16-bit add.
  logic signed [17:0] lane_sum_re;
  logic signed [17:0] lane_sum_im;
  logic               lane_sum_valid;
  logic [15:0]        sum_low_re;
  logic [15:0]        sum_low_im;
  logic [9:0]         sum_high_re;
  logic [9:0]         sum_high_im;
  logic [9:0]         addend_high_re;
  logic [9:0]         addend_high_im;
  logic               carry_re;
  logic               carry_im;
  logic [16:0]        low_next_re;
  logic [16:0]        low_next_im;
  logic [4:0]         drain_count;
  logic               draining;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_sum_valid <= 1'b0;
    end else begin
      lane_sum_valid <= product_valid && active;
    end
    lane_sum_re <= 18'(signed'(product_re[16:0])) + 18'(signed'(product_re[33:17]));
    lane_sum_im <= 18'(signed'(product_im[16:0])) + 18'(signed'(product_im[33:17]));
  end

  assign low_next_re = {1'b0, sum_low_re} + {1'b0, lane_sum_re[15:0]};
  assign low_next_im = {1'b0, sum_low_im} + {1'b0, lane_sum_im[15:0]};

  always_ff @(posedge clk) begin
    if (reset || window_begin) begin
      sum_low_re <= '0;
      sum_low_im <= '0;
      sum_high_re <= '0;
      sum_high_im <= '0;
      addend_high_re <= '0;
      addend_high_im <= '0;
      carry_re <= 1'b0;
      carry_im <= 1'b0;
    end else begin
      if (lane_sum_valid) begin
        sum_low_re <= low_next_re[15:0];
        sum_low_im <= low_next_im[15:0];
        carry_re <= low_next_re[16];
        carry_im <= low_next_im[16];
        addend_high_re <= {{8{lane_sum_re[17]}}, lane_sum_re[17:16]};
        addend_high_im <= {{8{lane_sum_im[17]}}, lane_sum_im[17:16]};
      end else begin
        carry_re <= 1'b0;
        carry_im <= 1'b0;
        addend_high_re <= '0;
        addend_high_im <= '0;
      end
      sum_high_re <= sum_high_re + addend_high_re + 10'(carry_re);
      sum_high_im <= sum_high_im + addend_high_im + 10'(carry_im);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      draining <= 1'b0;
      drain_count <= '0;
      sum_done <= 1'b0;
    end else begin
      sum_done <= draining && (drain_count == 5'(DRAIN_CYCLES));
      if (window_close) begin
        draining <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN_CYCLES)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Decisions from the frame sync test
  // ==========================================================================

  // A window waits for the frame sync test of its symbol. A window whose
  // symbol is not tested is dropped when the next window closes.
  logic [25:0] held_re;
  logic [25:0] held_im;
  logic        held_valid;
  logic        awaiting;
  logic        decided;
  logic        decided_accumulate;
  logic        decided_negate;
  logic        commit_start;

  assign commit_start = held_valid && decided && decided_accumulate;

  always_ff @(posedge clk) begin
    if (sum_done) begin
      held_re <= {sum_high_re, sum_low_re};
      held_im <= {sum_high_im, sum_low_im};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || packet_abort || !active) begin
      awaiting <= 1'b0;
      decided <= 1'b0;
      decided_accumulate <= 1'b0;
      decided_negate <= 1'b0;
      held_valid <= 1'b0;
    end else if (window_close) begin
      awaiting <= 1'b1;
      decided <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (symbol_check && awaiting) begin
        decided <= 1'b1;
        decided_accumulate <= symbol_accumulate;
        decided_negate <= symbol_negate;
      end
      if (sum_done) begin
        held_valid <= 1'b1;
      end
      if (held_valid && decided) begin
        awaiting <= 1'b0;
        decided <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Offset sums Z
  // ==========================================================================

  // Z is updated once per symbol in three steps (bits 15:0, 31:16, 39:32)
  // with the carry held between them.
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic [39:0]        addend_re;
  logic [39:0]        addend_im;
  logic [1:0]         commit_step;
  logic [16:0]        chunk_re;
  logic [16:0]        chunk_im;
  logic               chunk_carry_re;
  logic               chunk_carry_im;
  logic               subtract;

  // The frame sync symbol is subtracted as the inverted sum plus a carry
  // into bit 0.
  always_ff @(posedge clk) begin
    if (commit_start) begin
      subtract <= decided_negate;
    end
  end

  assign addend_re = 40'(signed'(held_re)) ^ {40{(commit_step == 2'd0) ? decided_negate : subtract}};
  assign addend_im = 40'(signed'(held_im)) ^ {40{(commit_step == 2'd0) ? decided_negate : subtract}};

  always_comb begin
    case (commit_step)
      2'd1: begin
        chunk_re = {1'b0, sum_re[31:16]} + {1'b0, addend_re[31:16]} + 17'(chunk_carry_re);
        chunk_im = {1'b0, sum_im[31:16]} + {1'b0, addend_im[31:16]} + 17'(chunk_carry_im);
      end
      2'd2: begin
        chunk_re = {9'd0, sum_re[39:32]} + {9'd0, addend_re[39:32]} + 17'(chunk_carry_re);
        chunk_im = {9'd0, sum_im[39:32]} + {9'd0, addend_im[39:32]} + 17'(chunk_carry_im);
      end
      default: begin
        chunk_re = {1'b0, sum_re[15:0]} + {1'b0, addend_re[15:0]} + 17'(decided_negate);
        chunk_im = {1'b0, sum_im[15:0]} + {1'b0, addend_im[15:0]} + 17'(decided_negate);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      commit_step <= '0;
      chunk_carry_re <= 1'b0;
      chunk_carry_im <= 1'b0;
    end else if (commit_start) begin
      commit_step <= 2'd1;
      chunk_carry_re <= chunk_re[16];
      chunk_carry_im <= chunk_im[16];
    end else if (commit_step != 2'd0) begin
      commit_step <= (commit_step == 2'd2) ? 2'd0 : commit_step + 2'd1;
      chunk_carry_re <= chunk_re[16];
      chunk_carry_im <= chunk_im[16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (commit_start || (commit_step != 2'd0)) begin
      case (commit_step)
        2'd0: begin
          sum_re[15:0] <= chunk_re[15:0];
          sum_im[15:0] <= chunk_im[15:0];
        end
        2'd1: begin
          sum_re[31:16] <= chunk_re[15:0];
          sum_im[31:16] <= chunk_im[15:0];
        end
        default: begin
          sum_re[39:32] <= chunk_re[7:0];
          sum_im[39:32] <= chunk_im[7:0];
        end
      endcase
    end
  end

  // ==========================================================================
  // Angle and step
  // ==========================================================================

  logic        finish_request;
  logic        cordic_busy;
  logic        cordic_done;
  logic [15:0] theta;

  assign finish_request = frame_sync && active;
  assign cordic_start = finishing && !awaiting && !commit_start && (commit_step == 2'd0) && !cordic_busy;

  always_ff @(posedge clk) begin
    if (reset || packet_abort) begin
      finishing <= 1'b0;
      cordic_busy <= 1'b0;
    end else if (finish_request) begin
      finishing <= 1'b1;
    end else if (cordic_start) begin
      finishing <= 1'b0;
      cordic_busy <= 1'b1;
    end else if (cordic_done) begin
      cordic_busy <= 1'b0;
    end
  end

  bbrx_cordic #(
    .WIDTH (40)
  ) u_cordic (
    .clk   (clk),
    .reset (reset || packet_abort),
    .start (cordic_start),
    .x     (sum_re),
    .y     (sum_im),
    .done  (cordic_done),
    .angle (theta)
  );

  // The angle is taken as two's complement, so that a negative offset gives
  // a negative step. The product is formed by shift-add over the nine bits
  // of the scale, least significant first, and its last partial sum is
  // already the product shifted right by eight.
  logic               scaling;
  logic [3:0]         scale_bit;
  logic [8:0]         scale_left;
  logic signed [17:0] scale_high;
  logic signed [17:0] scale_sum;

  assign scale_sum = scale_high + (scale_left[0] ? 18'(signed'(theta)) : 18'sd0);

  always_ff @(posedge clk) begin
    if (reset || packet_abort) begin
      scaling <= 1'b0;
      scale_bit <= '0;
    end else if (cordic_done && cordic_busy) begin
      scaling <= 1'b1;
      scale_bit <= '0;
      scale_left <= step_scale;
      scale_high <= '0;
    end else if (scaling) begin
      scale_high <= scale_sum >>> 1;
      scale_left <= scale_left >> 1;
      scale_bit <= scale_bit + 4'd1;
      if (scale_bit == 4'd8) begin
        scaling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta <= '0;
      delta_valid <= 1'b0;
    end else if (arm) begin
      delta <= '0;
      delta_valid <= 1'b0;
    end else if (packet_abort) begin
      delta_valid <= 1'b0;
    end else if (scaling && (scale_bit == 4'd8)) begin
      delta <= 24'(scale_sum);
      delta_valid <= 1'b1;
    end
  end

endmodule
