Gain control within a packet (BBRX Design Plan, sections 2.1.1 to 2.1.3;
review rows V1 and V18 to V24): register AGC_STEP, the held band's windows,
logarithmic steps from the measured mean, restore after a failed confirmation.

diff --git a/rtl/bbrx.sv b/rtl/bbrx.sv
index 89f664d..5761daa 100644
--- a/rtl/bbrx.sv
+++ b/rtl/bbrx.sv
@@ -135,6 +135,9 @@ module bbrx #(
   logic [5:0]   config_agc_init;
   logic [7:0]   config_agc_low;
   logic [7:0]   config_agc_high;
+  logic [7:0]   config_agc_target;
+  logic [7:0]   config_agc_codes;
+  logic [3:0]   config_agc_settle;
   logic [2:0]   config_hop_lead;
   logic [4:0]   config_mrc_shift;
   logic [3:0]   config_soft_shift;
@@ -196,6 +199,9 @@ module bbrx #(
     .config_agc_init     (config_agc_init),
     .config_agc_low      (config_agc_low),
     .config_agc_high     (config_agc_high),
+    .config_agc_target   (config_agc_target),
+    .config_agc_codes    (config_agc_codes),
+    .config_agc_settle   (config_agc_settle),
     .config_hop_lead     (config_hop_lead),
     .config_mrc_shift    (config_mrc_shift),
     .config_soft_shift   (config_soft_shift),
@@ -226,6 +232,11 @@ module bbrx #(
   logic [6:0]   raw_write_address;
   logic [255:0] raw_write_data;
   logic         trigger;
+  logic [1:0]   sync_state;
+  logic [23:0]  peak_lag;
+  logic         held_lag;
+  logic         frame_sync_found;
+  logic         sync_timeout;
 
   bbrx_gearbox u_gearbox (
     .clk_word          (clk_word),
@@ -240,9 +251,17 @@ module bbrx #(
     .trigger           (trigger),
     .packet_active     (packet_receiving),
     .packet_end        (packet_end),
+    .sync_state        (sync_state),
+    .peak_lag          (peak_lag),
+    .held_lag          (held_lag),
+    .frame_sync_found  (frame_sync_found),
+    .sync_timeout      (sync_timeout),
     .config_agc_init   (config_agc_init),
     .config_agc_low    (config_agc_low),
     .config_agc_high   (config_agc_high),
+    .config_agc_target (config_agc_target),
+    .config_agc_codes  (config_agc_codes),
+    .config_agc_settle (config_agc_settle),
     .peer_word_reset   (peer_word_reset),
     .word_taken        (word_taken),
     .word_number       (word_number),
@@ -388,19 +407,15 @@ module bbrx #(
   // Synchronizer and offset estimator
   // ==========================================================================
 
-  logic [1:0]   sync_state;
   logic         locked;
   logic         tracking;
   logic         pattern_b;
-  logic [23:0]  peak_lag;
   logic         symbol_check;
   logic [6:0]   symbol_index;
   logic         symbol_accumulate;
   logic         symbol_negate;
-  logic         frame_sync_found;
   logic         frame_sync;
   logic [23:0]  tau0;
-  logic         sync_timeout;
   logic         search_enable;
   logic         packet_abort;
   logic [2:0]   abort_code;
@@ -437,7 +452,8 @@ module bbrx #(
     .frame_sync_found    (frame_sync_found),
     .frame_sync          (frame_sync),
     .tau0                (tau0),
-    .sync_timeout        (sync_timeout)
+    .sync_timeout        (sync_timeout),
+    .held_lag            (held_lag)
   );
 
   logic         product_request;
diff --git a/rtl/bbrx_apb_regs.sv b/rtl/bbrx_apb_regs.sv
index 190bdf0..c2256ff 100644
--- a/rtl/bbrx_apb_regs.sv
+++ b/rtl/bbrx_apb_regs.sv
@@ -44,6 +44,9 @@ module bbrx_apb_regs (
   output logic [5:0]   config_agc_init,
   output logic [7:0]   config_agc_low,
   output logic [7:0]   config_agc_high,
+  output logic [7:0]   config_agc_target,
+  output logic [7:0]   config_agc_codes,
+  output logic [3:0]   config_agc_settle,
   output logic [2:0]   config_hop_lead,
   output logic [4:0]   config_mrc_shift,
   output logic [3:0]   config_soft_shift,
@@ -77,6 +80,7 @@ module bbrx_apb_regs (
   localparam logic [9:0] INDEX_CFO       = 10'd11;
   localparam logic [9:0] INDEX_TIMING    = 10'd12;
   localparam logic [9:0] INDEX_PACKETS   = 10'd13;
+  localparam logic [9:0] INDEX_AGC_STEP  = 10'd14;
   localparam logic [9:0] INDEX_PILOT_REF = 10'd40;
 
   localparam logic [6:0] GROUP_PATTERN_A = 7'd2;
@@ -97,6 +101,9 @@ module bbrx_apb_regs (
   logic [5:0]   agc_init_q;
   logic [7:0]   agc_low_q;
   logic [7:0]   agc_high_q;
+  logic [7:0]   agc_target_q;
+  logic [7:0]   agc_codes_q;
+  logic [3:0]   agc_settle_q;
   logic [2:0]   hop_lead_q;
   logic [4:0]   scale_mrc_q;
   logic [3:0]   scale_soft_q;
@@ -275,6 +282,10 @@ module bbrx_apb_regs (
           read_value    = {8'd0, agc_high_q, agc_low_q, 2'd0, agc_init_q};
           configuration = 1'b1;
         end
+        INDEX_AGC_STEP: begin
+          read_value    = {12'd0, agc_settle_q, agc_codes_q, agc_target_q};
+          configuration = 1'b1;
+        end
         INDEX_HOP: begin
           read_value    = {29'd0, hop_lead_q};
           configuration = 1'b1;
@@ -326,6 +337,9 @@ module bbrx_apb_regs (
       agc_init_q        <= 6'd32;
       agc_low_q         <= 8'd16;
       agc_high_q        <= 8'd48;
+      agc_target_q      <= 8'd28;
+      agc_codes_q       <= 8'd96;
+      agc_settle_q      <= 4'd2;
       hop_lead_q        <= 3'd2;
       scale_mrc_q       <= 5'd12;
       scale_soft_q      <= 4'd4;
@@ -354,6 +368,11 @@ module bbrx_apb_regs (
           agc_low_q  <= apb_pwdata[15:8];
           agc_high_q <= apb_pwdata[23:16];
         end
+        INDEX_AGC_STEP: begin
+          agc_target_q <= apb_pwdata[7:0];
+          agc_codes_q  <= apb_pwdata[15:8];
+          agc_settle_q <= apb_pwdata[19:16];
+        end
         INDEX_HOP: begin
           hop_lead_q <= apb_pwdata[2:0];
         end
@@ -621,6 +640,9 @@ module bbrx_apb_regs (
     .register_agc_init       (agc_init_q),
     .register_agc_low        (agc_low_q),
     .register_agc_high       (agc_high_q),
+    .register_agc_target     (agc_target_q),
+    .register_agc_codes      (agc_codes_q),
+    .register_agc_settle     (agc_settle_q),
     .register_hop_lead       (hop_lead_q),
     .register_mrc_shift      (scale_mrc_q),
     .register_soft_shift     (scale_soft_q),
@@ -668,6 +690,9 @@ module bbrx_apb_regs (
     .config_agc_init         (config_agc_init),
     .config_agc_low          (config_agc_low),
     .config_agc_high         (config_agc_high),
+    .config_agc_target       (config_agc_target),
+    .config_agc_codes        (config_agc_codes),
+    .config_agc_settle       (config_agc_settle),
     .config_hop_lead         (config_hop_lead),
     .config_mrc_shift        (config_mrc_shift),
     .config_soft_shift       (config_soft_shift),
diff --git a/rtl/bbrx_config_port.sv b/rtl/bbrx_config_port.sv
index 06d6098..d249d2d 100644
--- a/rtl/bbrx_config_port.sv
+++ b/rtl/bbrx_config_port.sv
@@ -23,6 +23,9 @@ module bbrx_config_port (
   input  logic [5:0]   register_agc_init,
   input  logic [7:0]   register_agc_low,
   input  logic [7:0]   register_agc_high,
+  input  logic [7:0]   register_agc_target,
+  input  logic [7:0]   register_agc_codes,
+  input  logic [3:0]   register_agc_settle,
   input  logic [2:0]   register_hop_lead,
   input  logic [4:0]   register_mrc_shift,
   input  logic [3:0]   register_soft_shift,
@@ -76,6 +79,9 @@ module bbrx_config_port (
   output logic [5:0]   config_agc_init,
   output logic [7:0]   config_agc_low,
   output logic [7:0]   config_agc_high,
+  output logic [7:0]   config_agc_target,
+  output logic [7:0]   config_agc_codes,
+  output logic [3:0]   config_agc_settle,
   output logic [2:0]   config_hop_lead,
   output logic [4:0]   config_mrc_shift,
   output logic [3:0]   config_soft_shift,
@@ -212,6 +218,9 @@ module bbrx_config_port (
       config_agc_init     <= 6'd32;
       config_agc_low      <= 8'd16;
       config_agc_high     <= 8'd48;
+      config_agc_target   <= 8'd28;
+      config_agc_codes    <= 8'd96;
+      config_agc_settle   <= 4'd2;
       config_hop_lead     <= 3'd2;
       config_mrc_shift    <= 5'd12;
       config_soft_shift   <= 4'd4;
@@ -232,6 +241,9 @@ module bbrx_config_port (
       config_agc_init     <= register_agc_init;
       config_agc_low      <= register_agc_low;
       config_agc_high     <= register_agc_high;
+      config_agc_target   <= register_agc_target;
+      config_agc_codes    <= register_agc_codes;
+      config_agc_settle   <= register_agc_settle;
       config_hop_lead     <= register_hop_lead;
       config_mrc_shift    <= register_mrc_shift;
       config_soft_shift   <= register_soft_shift;
diff --git a/rtl/bbrx_gearbox.sv b/rtl/bbrx_gearbox.sv
index 7376913..53e3832 100644
--- a/rtl/bbrx_gearbox.sv
+++ b/rtl/bbrx_gearbox.sv
@@ -16,9 +16,17 @@ module bbrx_gearbox (
   input  logic          trigger,
   input  logic          packet_active,
   input  logic          packet_end,
+  input  logic [1:0]    sync_state,
+  input  logic [23:0]   peak_lag,
+  input  logic          held_lag,
+  input  logic          frame_sync_found,
+  input  logic          sync_timeout,
   input  logic [5:0]    config_agc_init,
   input  logic [7:0]    config_agc_low,
   input  logic [7:0]    config_agc_high,
+  input  logic [7:0]    config_agc_target,
+  input  logic [7:0]    config_agc_codes,
+  input  logic [3:0]    config_agc_settle,
   output logic          peer_word_reset,
   output logic          word_taken,
   output logic [20:0]   word_number,
@@ -239,7 +247,7 @@ module bbrx_gearbox (
   end
 
   // ==========================================================================
-  // Gain control
+  // Gain control between packets
   // ==========================================================================
 
   logic [8:0]  magnitude [BRANCHES];
@@ -253,6 +261,8 @@ module bbrx_gearbox (
   logic        decision_due;
   logic        end_seen;
   logic        gain_frozen;
+  logic [3:0]  idle_change;
+  logic [5:0]  idle_code [BRANCHES];
 
   // A trigger is decided eight cycles after its lag's sample, six cycles
   // after the block's sum is complete. The step waits for that decision, so
@@ -324,21 +334,409 @@ module bbrx_gearbox (
       end
     end
 
+    assign idle_change[branch] = decision_due && !gain_frozen && active_branches[branch]
+                                 && (step_down ? (gain_code[6*branch +: 6] != 6'd0)
+                                               : (step_up && (gain_code[6*branch +: 6] != 6'd63)));
+    assign idle_code[branch] = step_down ? gain_code[6*branch +: 6] - 6'd1 : gain_code[6*branch +: 6] + 6'd1;
+  end
+
+  // ==========================================================================
+  // Windows of the held band's lags
+  // ==========================================================================
+
+  logic        confirming;
+  logic        confirming_seen;
+  logic        confirm_start;
+  logic        acquisition_over;
+  logic        restore;
+  logic [7:0]  trigger_lag;
+  logic [7:0]  peak_distance;
+  logic [8:0]  start_offset;
+  logic [7:0]  position;
+  logic        first_window;
+  logic        at_start;
+  logic        at_middle;
+  logic        at_end;
+  logic        window_early;
+  logic        whole_active;
+  logic        half_active;
+  logic        whole_ok;
+  logic        half_ok;
+  logic        add_whole;
+  logic        add_half;
+  logic        first_whole;
+  logic        first_half;
+  logic        window_last;
+  logic        end_whole;
+  logic        end_half;
+  logic        window_whole;
+  logic        window_half;
+  logic [3:0]  window_word;
+  logic [15:0] window_sum [BRANCHES];
+  logic [14:0] half_sum [BRANCHES];
+  logic        settling;
+  logic [4:0]  settle_count;
+
+  assign confirming = sync_state[1];
+  assign confirm_start = confirming && !confirming_seen;
+
+  always_ff @(posedge clk_core) begin
+    if (trigger) begin
+      trigger_lag <= peak_lag[7:0];
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core) begin
+      confirming_seen <= 1'b0;
+    end else begin
+      confirming_seen <= confirming;
+    end
+  end
+
+  // Frame sync, a timeout or a packet end closes the acquisition, so that the
+  // synchronizer leaving the lock afterwards restores no codes.
+  always_ff @(posedge clk_core) begin
+    if (reset_core || trigger) begin
+      acquisition_over <= 1'b0;
+    end else if (frame_sync_found || sync_timeout || packet_end) begin
+      acquisition_over <= 1'b1;
+    end
+  end
+
+  assign restore = confirming_seen && !confirming && !acquisition_over && !packet_end;
+
+  // Window of lag P + 165j: samples P - 127 + 165j to P + 165j, the last 64
+  // from P - 63 + 165j. position is the place of the next sample in the
+  // 165-sample period from P + 38. The first sample compared is the one after
+  // the sample in force when the peak window closes, which lies 33 samples
+  // ahead of P + 38 to 98 after it, so nine bits of the difference suffice.
+  assign start_offset = sample_number[8:0] + 9'd1 - (peak_lag[8:0] + 9'd38);
+
+  always_ff @(posedge clk_core) begin
+    if (confirm_start) begin
+      position <= start_offset[8] ? 8'(start_offset + 9'd165) : start_offset[7:0];
+      peak_distance <= peak_lag[7:0] - trigger_lag;
+    end else if (sample_valid && confirming_seen) begin
+      position <= (position == 8'd164) ? 8'd0 : position + 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core) begin
+      first_window <= 1'b0;
+    end else if (confirm_start) begin
+      first_window <= 1'b1;
+    end else if (sample_valid && at_end) begin
+      first_window <= 1'b0;
+    end
+  end
+
+  assign at_start = confirming_seen && (position == 8'd0);
+  assign at_middle = confirming_seen && (position == 8'd64);
+  assign at_end = confirming_seen && (position == 8'd127);
+
+  // Only the window of j = 1 can start less than 144 samples after the
+  // trigger lag: in full when P lies less than 106 lags after it, in its
+  // last 64 samples when less than 42.
+  assign window_early = first_window && (at_start ? (peak_distance < 8'd106) : (peak_distance < 8'd42));
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core || !confirming) begin
+      whole_active <= 1'b0;
+      half_active <= 1'b0;
+      whole_ok <= 1'b0;
+      half_ok <= 1'b0;
+    end else if (sample_valid) begin
+      if (at_start) begin
+        whole_active <= 1'b1;
+        whole_ok <= !window_early && !settling;
+      end else if (at_end) begin
+        whole_active <= 1'b0;
+        whole_ok <= 1'b0;
+      end
+      if (at_middle) begin
+        half_active <= 1'b1;
+        half_ok <= !window_early && !settling;
+      end else if (at_end) begin
+        half_active <= 1'b0;
+        half_ok <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core) begin
+      add_whole <= 1'b0;
+      add_half <= 1'b0;
+      first_whole <= 1'b0;
+      first_half <= 1'b0;
+      window_last <= 1'b0;
+      end_whole <= 1'b0;
+      end_half <= 1'b0;
+    end else begin
+      add_whole <= sample_valid && (at_start || whole_active);
+      add_half <= sample_valid && (at_middle || half_active);
+      first_whole <= sample_valid && at_start;
+      first_half <= sample_valid && at_middle;
+      window_last <= sample_valid && at_end;
+      end_whole <= sample_valid && at_end && whole_ok;
+      end_half <= sample_valid && at_end && half_ok;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (sample_valid && at_end) begin
+      window_word <= sample_number[6:3];
+    end
+  end
+
+  // The qualified flags move with the window's last magnitude
+  always_ff @(posedge clk_core) begin
+    if (reset_core || !confirming || first_whole || first_half) begin
+      window_whole <= 1'b0;
+      window_half <= 1'b0;
+    end else if (window_last) begin
+      window_whole <= end_whole;
+      window_half <= end_half;
+    end
+  end
+
+  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_window
+    always_ff @(posedge clk_core) begin
+      if (add_whole) begin
+        window_sum[branch] <= (first_whole ? 16'd0 : window_sum[branch]) + 16'(magnitude[branch]);
+      end
+      if (add_half) begin
+        half_sum[branch] <= (first_half ? 15'd0 : half_sum[branch]) + 15'(magnitude[branch]);
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Steps within a packet
+  // ==========================================================================
+
+  // Rounded base-2 logarithms of 1 + k/16 in eighths
+  function automatic logic [3:0] log_fraction(input logic [3:0] k);
+    case (k)
+      4'd0:           log_fraction = 4'd0;
+      4'd1, 4'd2:     log_fraction = 4'd1;
+      4'd3:           log_fraction = 4'd2;
+      4'd4, 4'd5:     log_fraction = 4'd3;
+      4'd6, 4'd7:     log_fraction = 4'd4;
+      4'd8, 4'd9:     log_fraction = 4'd5;
+      4'd10, 4'd11,
+      4'd12:          log_fraction = 4'd6;
+      4'd13, 4'd14:   log_fraction = 4'd7;
+      default:        log_fraction = 4'd8;
+    endcase
+  endfunction
+
+  // Logarithm in eighths of an octave, 0 to 64
+  function automatic logic [6:0] log_eighths(input logic [8:0] value);
+    logic [6:0]  result;
+    logic [12:0] shifted;
+    result = '0;
+    for (int bit_index = 0; bit_index < 9; bit_index++) begin
+      if (value[bit_index]) begin
+        shifted = 13'(value) << 4;
+        result = 7'(8 * bit_index) + 7'(log_fraction(4'(shifted >> bit_index)));
+      end
+    end
+    return result;
+  endfunction
+
+  logic        step_ready;
+  logic        step_pending;
+  logic        restore_pending;
+  logic [1:0]  commit_count;
+  logic [3:0]  commit_distance;
+  logic [6:0]  target_log;
+  logic [5:0]  saved_code [BRANCHES];
+  logic [5:0]  step_code [BRANCHES];
+  logic [3:0]  step_commit;
+  logic [3:0]  step_differs;
+  logic [3:0]  restore_differs;
+  logic        pending_differs;
+  logic [4:0]  idle_distance;
+  logic [3:0]  settle_delay;
+  logic        commit;
+
+  assign settle_delay = (config_agc_settle == 4'd0) ? 4'd1 : config_agc_settle;
+  assign target_log = log_eighths((config_agc_target == 8'd0) ? 9'd1 : 9'(config_agc_target));
+  // Takes up to that of word W + 3, counted from the word that the core
+  // takes next. W + 3 lies at most two words past it when the step is known.
+  assign commit_distance = window_word + 4'd3 - word_count[3:0];
+  assign commit = take && (commit_count == 2'd1);
+
+  // Each window's steps are worked out one branch a cycle through one
+  // logarithm and one multiplier, in the seven cycles after the window's sums
+  // are complete, so they are known before its held lag is decided. A held
+  // lag whose window qualifies takes them, and they are made at the take of
+  // word W + 3.
+  logic [3:0]         sequence_log;
+  logic [3:0]         sequence_multiply;
+  logic [3:0]         sequence_clamp;
+  logic [1:0]         log_branch;
+  logic [8:0]         selected_mean;
+  logic [6:0]         mean_log;
+  logic signed [7:0]  log_difference;
+  logic signed [15:0] scaled;
+  logic signed [8:0]  step;
+  logic [5:0]         clamp_code;
+  logic signed [8:0]  stepped;
+  logic [1:0]         clamp_branch;
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core) begin
+      sequence_log <= '0;
+      sequence_multiply <= '0;
+      sequence_clamp <= '0;
+    end else begin
+      sequence_log <= {sequence_log[2:0], window_last};
+      sequence_multiply <= sequence_log;
+      sequence_clamp <= sequence_multiply;
+    end
+  end
+
+  always_comb begin
+    log_branch = 2'd0;
+    clamp_branch = 2'd0;
+    for (int index = 0; index < BRANCHES; index++) begin
+      if (sequence_log[index]) begin
+        log_branch = 2'(index);
+      end
+      if (sequence_clamp[index]) begin
+        clamp_branch = 2'(index);
+      end
+    end
+  end
+
+  assign selected_mean = window_whole ? window_sum[log_branch][15:7] : half_sum[log_branch][14:6];
+
+  always_ff @(posedge clk_core) begin
+    if (|sequence_log) begin
+      mean_log <= log_eighths(selected_mean);
+    end
+  end
+
+  assign log_difference = signed'({1'b0, target_log}) - signed'({1'b0, mean_log});
+
+  always_ff @(posedge clk_core) begin
+    if (|sequence_multiply) begin
+      scaled <= 16'(log_difference) * signed'({8'd0, config_agc_codes}) + 16'sd64;
+    end
+  end
+
+  assign step = 9'(scaled >>> 7);
+  assign clamp_code = gain_code[6*clamp_branch +: 6];
+  assign stepped = signed'({3'd0, clamp_code}) + step;
+
+  always_ff @(posedge clk_core) begin
+    if (|sequence_clamp) begin
+      if (stepped < 0) begin
+        step_code[clamp_branch] <= 6'd0;
+      end else if (stepped > 63) begin
+        step_code[clamp_branch] <= 6'd63;
+      end else begin
+        step_code[clamp_branch] <= 6'(stepped);
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core || packet_end) begin
+      step_ready <= 1'b0;
+    end else begin
+      step_ready <= held_lag && (window_whole || window_half);
+    end
+  end
+
+  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_step
+    always_ff @(posedge clk_core) begin
+      if (confirming && !confirming_seen) begin
+        saved_code[branch] <= gain_code[6*branch +: 6];
+      end
+    end
+
+    assign step_commit[branch] = commit && active_branches[branch] && (step_pending || restore_pending);
+    assign step_differs[branch] = active_branches[branch] && (step_code[branch] != gain_code[6*branch +: 6]);
+    assign restore_differs[branch] = active_branches[branch] && (saved_code[branch] != gain_code[6*branch +: 6]);
+
     always_ff @(posedge clk_core) begin
       if (reset_core || packet_end) begin
         gain_code[6*branch +: 6] <= config_agc_init;
-      end else if (decision_due && !gain_frozen && active_branches[branch]) begin
-        if (step_down) begin
-          if (gain_code[6*branch +: 6] != 6'd0) begin
-            gain_code[6*branch +: 6] <= gain_code[6*branch +: 6] - 6'd1;
-          end
-        end else if (step_up) begin
-          if (gain_code[6*branch +: 6] != 6'd63) begin
-            gain_code[6*branch +: 6] <= gain_code[6*branch +: 6] + 6'd1;
-          end
-        end
+      end else if (step_commit[branch]) begin
+        gain_code[6*branch +: 6] <= restore_pending ? saved_code[branch] : step_code[branch];
+      end else if (idle_change[branch]) begin
+        gain_code[6*branch +: 6] <= idle_code[branch];
+      end
+    end
+  end
+
+  // The new codes are known one cycle after step_ready, so whether they
+  // differ from the codes in force is taken then, ahead of the commit.
+  logic step_written;
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core || packet_end) begin
+      step_pending <= 1'b0;
+      restore_pending <= 1'b0;
+      step_written <= 1'b0;
+      commit_count <= 2'd0;
+    end else if (restore) begin
+      step_pending <= 1'b0;
+      restore_pending <= 1'b1;
+      step_written <= 1'b0;
+      commit_count <= 2'(commit_distance) + (take ? 2'd0 : 2'd1);
+      pending_differs <= |restore_differs;
+    end else if (step_ready) begin
+      step_pending <= 1'b1;
+      step_written <= 1'b1;
+      commit_count <= 2'(commit_distance) + (take ? 2'd0 : 2'd1);
+    end else if (commit) begin
+      step_pending <= 1'b0;
+      restore_pending <= 1'b0;
+      step_written <= 1'b0;
+      commit_count <= 2'd0;
+    end else begin
+      step_written <= 1'b0;
+      if (take && (commit_count != 2'd0)) begin
+        commit_count <= commit_count - 2'd1;
       end
     end
+    if (step_written) begin
+      pending_differs <= |step_differs;
+    end
   end
 
+  // ==========================================================================
+  // Settle word
+  // ==========================================================================
+
+  // After a change no set of samples qualifies until the core has taken the
+  // first word that the converter delivered with the new codes. The count
+  // holds the takes up to that word's. A step made at the take of W + 3 waits
+  // for W + 4 + D, a step between packets for B + 3 + D from a block whose
+  // last word B has 31 in its low bits, and a converter reset for the first
+  // word taken after it plus D.
+  assign idle_distance = 5'd31 - word_count[4:0] + 5'd3 + 5'(settle_delay) + (take ? 5'd0 : 5'd1);
+
+  always_ff @(posedge clk_core) begin
+    if (reset_core) begin
+      settle_count <= '0;
+    end else if (peer_word_reset) begin
+      settle_count <= 5'(settle_delay) + 5'd1;
+    end else if (|idle_change) begin
+      settle_count <= idle_distance;
+    end else if (commit && (step_pending || restore_pending) && pending_differs) begin
+      settle_count <= 5'(settle_delay) + 5'd1;
+    end else if (take && (settle_count != 5'd0)) begin
+      settle_count <= settle_count - 5'd1;
+    end
+  end
+
+  assign settling = (settle_count != 5'd0);
+
 endmodule
diff --git a/rtl/bbrx_packet_sync.sv b/rtl/bbrx_packet_sync.sv
index bac6a10..25bcce1 100644
--- a/rtl/bbrx_packet_sync.sv
+++ b/rtl/bbrx_packet_sync.sv
@@ -34,7 +34,8 @@ module bbrx_packet_sync #(
   output logic          frame_sync_found,
   output logic          frame_sync,
   output logic [23:0]   tau0,
-  output logic          sync_timeout
+  output logic          sync_timeout,
+  output logic          held_lag
 );
 
   localparam int WINDOWS = 4;
@@ -938,6 +939,15 @@ module bbrx_packet_sync #(
 
   assign check_found = check_negative;
 
+  // Lags of held-band symbols that trigger before frame sync, for gain control
+  always_ff @(posedge clk) begin
+    if (reset || !search_enable || packet_abort) begin
+      held_lag <= 1'b0;
+    end else begin
+      held_lag <= target_event && held && chosen_trigger && ((state == CONFIRM) || (state == LOCK));
+    end
+  end
+
   // ==========================================================================
   // Outputs to the control unit and the estimator
   // ==========================================================================
