// ============================================================================
// bbrx_packet_sync.sv   Preamble search, symbol timing and frame sync
// ============================================================================

module bbrx_packet_sync #(
  parameter int CORRELATORS = 4
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          rate_reduced,
  input  logic          search_enable,
  input  logic          packet_abort,
  input  logic          sample_valid,
  input  logic [63:0]   sample,
  input  logic [23:0]   sample_number,
  input  logic [127:0]  config_pattern_a,
  input  logic [127:0]  config_pattern_b,
  input  logic [5:0]    config_sync_ratio,
  input  logic [1:0]    config_sync_confirm,
  input  logic [5:0]    config_sync_timeout,
  input  logic [1:0]    config_distance,
  input  logic [11:0]   config_bands,
  output logic [1:0]    sync_state,
  output logic          trigger,
  output logic          locked,
  output logic          tracking,
  output logic          pattern_b,
  output logic [23:0]   peak_lag,
  output logic          symbol_check,
  output logic [6:0]    symbol_index,
  output logic          symbol_accumulate,
  output logic          symbol_negate,
  output logic          frame_sync_found,
  output logic          frame_sync,
  output logic [23:0]   tau0,
  output logic          sync_timeout,
  output logic          held_lag
);

  localparam int WINDOWS = 4;
  localparam int LENGTH = 128;
  localparam int LANES = 4;
  localparam int GROUPS = 2;
  localparam int GROUP_A = (CORRELATORS >= 4) ? 4 : 2;
  localparam int GROUP_B = (CORRELATORS >= 8) ? 4 : ((CORRELATORS >= 6) ? 2 : 0);
  localparam int SYMBOL = 165;
  localparam int PEAK_SPAN = 127;

  // Only even correlator counts are built. A third correlator for pattern A,
  // or a fifth or seventh, would have no lane of its own in a pass.
  function automatic int group_size(input int group);
    return (group == 0) ? GROUP_A : GROUP_B;
  endfunction

  // ==========================================================================
  // Search state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    PEAK,
    CONFIRM,
    LOCK,
    FOUND,
    EXPIRED
  } state_t;

  state_t      state;
  logic        chosen;
  logic [23:0] target_lag;
  logic        peak_pass;

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  // The configuration registers sit far away by the APB block and only
  // change while no search runs, so the unit keeps its own copies next to
  // the correlators and the threshold multipliers.
  logic [5:0] ratio;
  logic [1:0] confirm;
  logic [1:0] distance;
  logic       paired;
  logic [5:0] timeout;

  always_ff @(posedge clk) begin
    ratio <= config_sync_ratio;
    confirm <= (config_sync_confirm == 2'd0) ? 2'd1 : config_sync_confirm;
    distance <= (config_distance == 2'd0) ? 2'd3 : config_distance;
    paired <= (config_distance == 2'd1) && (config_bands[11:2] != {5{config_bands[1:0]}});
    timeout <= config_sync_timeout;
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // At reduced rate windows 0 and 1 both hold branch 0, and windows 2 and 3
  // hold branch 1 one sample late. A lag of branch 1 is then finished in the
  // cycle after the same lag of branch 0, from the same pair of streams.
  logic [16*LENGTH-1:0] window [WINDOWS];
  logic [15:0]  window_input [WINDOWS];
  logic [15:0]  delayed_branch1;
  logic         window_clock [WINDOWS];
  logic         window_run;
  logic         window_enable;

  // The windows stand still from frame sync until the next search. Every way
  // out of FOUND or EXPIRED passes IDLE, which clears the fill count, so no
  // eligible lag reads a sample from before the stop.
  assign window_run = (state == SEARCH) || (state == PEAK) || (state == CONFIRM) || (state == LOCK);
  assign window_enable = sample_valid && window_run;

  assign window_input[0] = sample[15:0];
  assign window_input[1] = rate_reduced ? sample[15:0] : sample[31:16];
  assign window_input[2] = rate_reduced ? delayed_branch1 : sample[47:32];
  assign window_input[3] = rate_reduced ? delayed_branch1 : sample[63:48];

  for (genvar index = 0; index < WINDOWS; index++) begin : g_window
    bbrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_enable),
      .test_enable (scan_en),
      .clk_gated   (window_clock[index])
    );

    logic [16*LENGTH-1:0] cells;

    always_ff @(posedge window_clock[index]) begin
      cells <= {window_input[index], cells[16*LENGTH-1:16]};
    end

    assign window[index] = cells;
  end

  always_ff @(posedge window_clock[0]) begin
    delayed_branch1 <= sample[31:16];
  end

  // ==========================================================================
  // Window energies and sums
  // ==========================================================================

  // The running sums subtract the departing sample only once the window has
  // been refilled since the search started, so they never read samples that
  // were in the window before. Each change is registered first and added in
  // the next cycle, so the sums trail the windows by one cycle.
  logic        [7:0]  fill_count;
  logic               window_full;
  logic               change_counted;
  logic        [15:0] energy [WINDOWS];
  logic signed [15:0] total_i [WINDOWS];
  logic signed [15:0] total_q [WINDOWS];

  assign window_full = fill_count[7];

  always_ff @(posedge clk) begin
    if (reset || (state == IDLE)) begin
      fill_count <= '0;
    end else if (sample_valid && !window_full) begin
      fill_count <= fill_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      change_counted <= 1'b0;
    end else begin
      change_counted <= sample_valid && (state != IDLE);
    end
  end

  for (genvar index = 0; index < WINDOWS; index++) begin : g_energy
    logic signed [8:0] new_i;
    logic signed [8:0] new_q;
    logic signed [8:0] old_i;
    logic signed [8:0] old_q;
    logic [8:0]        new_magnitude;
    logic [8:0]        old_magnitude;
    logic signed [9:0] change_energy;
    logic signed [9:0] change_i;
    logic signed [9:0] change_q;

    assign new_i = 9'(signed'(window_input[index][7:0]));
    assign new_q = 9'(signed'(window_input[index][15:8]));
    assign old_i = window_full ? 9'(signed'(window[index][7:0])) : 9'sd0;
    assign old_q = window_full ? 9'(signed'(window[index][15:8])) : 9'sd0;
    assign new_magnitude = (new_i[8] ? -new_i : new_i) + (new_q[8] ? -new_q : new_q);
    assign old_magnitude = (old_i[8] ? -old_i : old_i) + (old_q[8] ? -old_q : old_q);

    always_ff @(posedge clk) begin
      if (sample_valid) begin
        change_energy <= signed'(10'(new_magnitude)) - signed'(10'(old_magnitude));
        change_i <= 10'(new_i) - 10'(old_i);
        change_q <= 10'(new_q) - 10'(old_q);
      end
    end

    always_ff @(posedge clk) begin
      if (reset || (state == IDLE)) begin
        energy[index] <= '0;
        total_i[index] <= '0;
        total_q[index] <= '0;
      end else if (change_counted) begin
        energy[index] <= energy[index] + 16'(change_energy);
        total_i[index] <= total_i[index] + 16'(change_i);
        total_q[index] <= total_q[index] + 16'(change_q);
      end
    end
  end

  // ==========================================================================
  // Lag bookkeeping
  // ==========================================================================

  logic        fresh;
  logic        second_half;
  logic [23:0] lag_now;
  logic [23:0] lag_previous;
  logic        eligible_now;
  logic        eligible_previous;
  logic [7:0]  period_offset;
  logic        period_odd;
  logic [15:0] energy0_previous;
  logic        second_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
      second_issue <= 1'b0;
      second_half <= 1'b0;
      period_offset <= '0;
      period_odd <= 1'b0;
    end else begin
      fresh <= sample_valid;
      second_issue <= fresh;
      second_half <= fresh && !rate_reduced;
      if (sample_valid) begin
        if (period_offset == 8'(SYMBOL - 1)) begin
          period_offset <= '0;
          period_odd <= !period_odd;
        end else begin
          period_offset <= period_offset + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (state == IDLE)) begin
      eligible_previous <= 1'b0;
    end else if (sample_valid) begin
      eligible_previous <= eligible_now;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      lag_now <= sample_number;
      lag_previous <= lag_now;
    end
    if (second_issue) begin
      energy0_previous <= energy[0];
    end
  end

  assign eligible_now = window_full && (state != IDLE);

  // ==========================================================================
  // Streams and pair sums
  // ==========================================================================

  // A stream is half a window. At full rate it shows the older half in the
  // cycle after a sample and the newer half in the next. At reduced rate the
  // even streams show the older half and the odd streams the newer half.
  // The half select drives 1,024 multiplexers of a stream, so it is kept in
  // one register for each quarter of the stream and one for the pattern.
  localparam int QUARTERS = 4;

  logic          stream_upper [WINDOWS];
  logic [1023:0] stream [WINDOWS];
  logic [287:0]  sum_i [WINDOWS];
  logic [287:0]  sum_q [WINDOWS];

  for (genvar index = 0; index < WINDOWS; index++) begin : g_stream
    logic [QUARTERS:0] upper_copy;

    always_ff @(posedge clk) begin
      if (window_run) begin
        upper_copy <= {(QUARTERS + 1){rate_reduced ? (index % 2 == 1) : !sample_valid}};
      end
    end

    assign stream_upper[index] = upper_copy[QUARTERS];

    for (genvar position = 0; position < LENGTH / 2; position++) begin : g_position
      localparam int QUARTER = position / (LENGTH / 2 / QUARTERS);

      assign stream[index][16*position +: 16] = upper_copy[QUARTER] ? window[index][16*(position + LENGTH/2) +: 16] : window[index][16*position +: 16];
    end

    bbrx_pair_adder u_pair_adder (
      .samples (stream[index]),
      .sum_i   (sum_i[index]),
      .sum_q   (sum_q[index])
    );
  end

  // ==========================================================================
  // Issue decisions
  // ==========================================================================

  // Groups of two correlators work in two passes. At full rate the pass of
  // a lag follows its symbol period, and a confirmation or lock lag always
  // takes the pass of the peak. At reduced rate one lag of both branches is
  // evaluated every second cycle: the even lags, and once the peak is known
  // also the expected lag. An odd expected lag takes the slots of the even
  // lags on either side of it.
  logic [GROUPS-1:0] select_upper;
  logic [GROUPS-1:0] branch1_pending;
  logic [GROUPS-1:0] branch0_issue;
  logic [GROUPS-1:0] target_mode;
  logic              target_sample;
  logic              target_follows;

  assign target_sample = (sample_number == target_lag);
  assign target_follows = (sample_number + 24'd1 == target_lag);

  for (genvar group = 0; group < GROUPS; group++) begin : g_issue
    assign target_mode[group] = (chosen == 1'(group)) && ((state == CONFIRM) || (state == LOCK));

    always_ff @(posedge clk) begin
      if (reset) begin
        select_upper[group] <= 1'b0;
        branch1_pending[group] <= 1'b0;
        branch0_issue[group] <= 1'b0;
      end else if (sample_valid) begin
        if (group_size(group) == 4) begin
          select_upper[group] <= 1'b0;
          branch1_pending[group] <= 1'b0;
          branch0_issue[group] <= rate_reduced;
        end else if (!rate_reduced) begin
          select_upper[group] <= (target_mode[group] && target_sample) ? peak_pass : period_odd;
          branch1_pending[group] <= 1'b0;
          branch0_issue[group] <= 1'b0;
        end else if (branch1_pending[group]) begin
          select_upper[group] <= 1'b1;
          branch1_pending[group] <= 1'b0;
          branch0_issue[group] <= 1'b0;
        end else if (target_mode[group] ? (target_sample || (!sample_number[0] && !target_follows)) : !sample_number[0]) begin
          select_upper[group] <= 1'b0;
          branch1_pending[group] <= 1'b1;
          branch0_issue[group] <= 1'b1;
        end else begin
          select_upper[group] <= 1'b0;
          branch1_pending[group] <= 1'b0;
          branch0_issue[group] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Correlators and lane sums
  // ==========================================================================

  localparam int DELAY = 5;

  logic [GROUPS-1:0] event_issue;
  logic [GROUPS-1:0] event_tag [DELAY + 1];
  logic [GROUPS-1:0] branch0_tag [DELAY];
  logic [GROUPS-1:0] pass_tag [DELAY + 1];
  logic              eligible_issue;
  logic [DELAY:1]    eligible_tag;
  logic [23:0]       lag_tag [DELAY + 1];

  for (genvar group = 0; group < GROUPS; group++) begin : g_event_issue
    assign event_issue[group] = (group_size(group) != 0) && (rate_reduced ? (fresh && ((group_size(group) == 4) || select_upper[group])) : second_half);
  end

  assign event_tag[0] = event_issue;
  assign branch0_tag[0] = branch0_issue & {GROUPS{fresh}};
  assign pass_tag[0] = select_upper;
  assign eligible_issue = rate_reduced ? eligible_previous : eligible_now;
  assign lag_tag[0] = rate_reduced ? lag_previous : lag_now;

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (reset) begin
        event_tag[stage] <= '0;
      end else begin
        event_tag[stage] <= event_tag[stage - 1];
      end
      pass_tag[stage] <= pass_tag[stage - 1];
      lag_tag[stage] <= lag_tag[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (state == IDLE)) begin
      eligible_tag <= '0;
    end else begin
      eligible_tag <= {eligible_tag[DELAY-1:1], eligible_issue};
    end
  end

  // Window sums of the issue cycle, which the trailing sums show one cycle
  // later, for the lane stage three cycles after issue
  logic signed [16:0] total_tag_i [WINDOWS];
  logic signed [16:0] total_tag_q [WINDOWS];

  for (genvar index = 0; index < WINDOWS; index++) begin : g_total_tag
    logic signed [15:0] stage_i [2];
    logic signed [15:0] stage_q [2];

    always_ff @(posedge clk) begin
      stage_i[0] <= total_i[index];
      stage_q[0] <= total_q[index];
      stage_i[1] <= stage_i[0];
      stage_q[1] <= stage_q[0];
    end

    assign total_tag_i[index] = 17'(stage_i[1]);
    assign total_tag_q[index] = 17'(stage_q[1]);
  end

  for (genvar stage = 1; stage < DELAY; stage++) begin : g_branch0_tag
    always_ff @(posedge clk) begin
      if (reset) begin
        branch0_tag[stage] <= '0;
      end else begin
        branch0_tag[stage] <= branch0_tag[stage - 1];
      end
    end
  end

  // The lane, metric and threshold stages take the rate from a local copy,
  // one cycle late, to spare them the rate select's buffer tree. No search
  // runs across a rate change, so no value in flight is judged.
  logic lane_reduced;

  always_ff @(posedge clk) begin
    lane_reduced <= rate_reduced;
  end

  logic signed [15:0] event_i [GROUPS][LANES];
  logic signed [15:0] event_q [GROUPS][LANES];
  logic [LANES-1:0]   event_lanes [GROUPS];
  logic [17:0]        event_metric [GROUPS];
  logic [23:0]        threshold [GROUPS];
  logic [GROUPS-1:0]  energy_present;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int SIZE = group_size(group);

    if (SIZE == 0) begin : g_absent
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign event_i[group][lane] = '0;
        assign event_q[group][lane] = '0;
      end
      assign event_lanes[group] = '0;
      assign event_metric[group] = '0;
      assign threshold[group] = '0;
      assign energy_present[group] = 1'b0;
    end else begin : g_present
      logic [127:0]       pattern;
      logic signed [13:0] partial_i [SIZE];
      logic signed [13:0] partial_q [SIZE];
      logic signed [13:0] previous_i [SIZE];
      logic signed [13:0] previous_q [SIZE];
      logic signed [15:0] lane_i [LANES];
      logic signed [15:0] lane_q [LANES];
      logic signed [15:0] saved_i;
      logic signed [15:0] saved_q;

      always_ff @(posedge clk) begin
        pattern <= (group == 0) ? config_pattern_a : config_pattern_b;
      end

      // Correlators
      for (genvar index = 0; index < SIZE; index++) begin : g_correlator
        localparam int LOWER = index;
        localparam int UPPER = (SIZE == 4) ? index : index + 2;

        logic use_upper;

        assign use_upper = (SIZE == 2) && select_upper[group];

        bbrx_correlator u_correlator (
          .clk          (clk),
          .upper_half   (stream_upper[LOWER]),
          .pattern      (pattern),
          .samples      (use_upper ? stream[UPPER] : stream[LOWER]),
          .sum_i        (use_upper ? sum_i[UPPER] : sum_i[LOWER]),
          .sum_q        (use_upper ? sum_q[UPPER] : sum_q[LOWER]),
          .partial_i    (partial_i[index]),
          .partial_q    (partial_q[index])
        );

        always_ff @(posedge clk) begin
          previous_i[index] <= partial_i[index];
          previous_q[index] <= partial_q[index];
        end
      end

      // Lane values, the window sum less twice the negative-sign samples of
      // both halves
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (lane < SIZE) begin : g_used
          localparam int PAIR = (lane < SIZE / 2) ? 2 * lane : 0;
          localparam int REDUCED_WINDOW = (SIZE == 4) ? 2 * lane : 0;

          logic signed [13:0] first_i;
          logic signed [13:0] first_q;
          logic signed [13:0] second_i;
          logic signed [13:0] second_q;
          logic [1:0]         window_index;

          assign first_i = lane_reduced ? partial_i[PAIR] : previous_i[lane];
          assign first_q = lane_reduced ? partial_q[PAIR] : previous_q[lane];
          assign second_i = lane_reduced ? partial_i[PAIR + 1] : partial_i[lane];
          assign second_q = lane_reduced ? partial_q[PAIR + 1] : partial_q[lane];

          always_comb begin
            if (lane_reduced) begin
              window_index = 2'(REDUCED_WINDOW) | {pass_tag[3][group], 1'b0};
            end else begin
              window_index = 2'(lane) | {pass_tag[3][group], 1'b0};
            end
          end

          always_ff @(posedge clk) begin
            lane_i[lane] <= 16'(total_tag_i[window_index] - ((17'(first_i) + 17'(second_i)) <<< 1));
            lane_q[lane] <= 16'(total_tag_q[window_index] - ((17'(first_q) + 17'(second_q)) <<< 1));
          end
        end else begin : g_unused
          assign lane_i[lane] = '0;
          assign lane_q[lane] = '0;
        end
      end

      // Lag values; at reduced rate branch 0 of a lag was finished one event earlier
      always_ff @(posedge clk) begin
        if (branch0_tag[DELAY - 1][group]) begin
          saved_i <= lane_i[0];
          saved_q <= lane_q[0];
        end
      end

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          event_i[group][lane] = lane_i[lane];
          event_q[group][lane] = lane_q[lane];
        end
        event_lanes[group] = LANES'((1 << SIZE) - 1);
        if (lane_reduced) begin
          event_i[group][0] = saved_i;
          event_q[group][0] = saved_q;
          event_i[group][1] = (SIZE == 4) ? lane_i[1] : lane_i[0];
          event_q[group][1] = (SIZE == 4) ? lane_q[1] : lane_q[0];
          event_i[group][2] = '0;
          event_q[group][2] = '0;
          event_i[group][3] = '0;
          event_q[group][3] = '0;
          event_lanes[group] = 4'b0011;
        end
      end

      // Energy threshold, formed from the trailing sums one cycle after
      // issue while the correlators run
      logic [17:0]       energy_issue;
      logic [17:0]       energy_sum;
      logic [20:0]       product_low;
      logic [20:0]       product_high;
      logic [23:0]       threshold_stage;
      logic [2:0]        present_stage;

      always_comb begin
        if (lane_reduced) begin
          energy_issue = 18'(energy[2]) + 18'(energy0_previous);
        end else if (SIZE == 4) begin
          energy_issue = 18'(energy[0]) + 18'(energy[1]) + 18'(energy[2]) + 18'(energy[3]);
        end else if (pass_tag[1][group]) begin
          energy_issue = 18'(energy[2]) + 18'(energy[3]);
        end else begin
          energy_issue = 18'(energy[0]) + 18'(energy[1]);
        end
      end

      always_ff @(posedge clk) begin
        energy_sum <= energy_issue;
        product_low <= 21'(energy_sum) * 21'(ratio[2:0]);
        product_high <= 21'(energy_sum) * 21'(ratio[5:3]);
        threshold_stage <= 24'(product_low) + (24'(product_high) << 3);
        threshold[group] <= threshold_stage;
        present_stage[0] <= (energy_sum != '0);
        present_stage[2:1] <= present_stage[1:0];
      end

      assign energy_present[group] = present_stage[2];

      // Metric
      logic [15:0] magnitude_i [LANES];
      logic [15:0] magnitude_q [LANES];

      always_comb begin
        event_metric[group] = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          magnitude_i[lane] = event_i[group][lane][15] ? 16'(-event_i[group][lane]) : 16'(event_i[group][lane]);
          magnitude_q[lane] = event_q[group][lane][15] ? 16'(-event_q[group][lane]) : 16'(event_q[group][lane]);
          event_metric[group] = event_metric[group] + 18'(magnitude_i[lane]) + 18'(magnitude_q[lane]);
        end
      end
    end
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  logic signed [15:0] decision_i [GROUPS][LANES];
  logic signed [15:0] decision_q [GROUPS][LANES];
  logic [LANES-1:0]   decision_lanes [GROUPS];
  logic [17:0]        decision_metric [GROUPS];
  logic [GROUPS-1:0]  decision_event;
  logic [GROUPS-1:0]  decision_trigger;
  logic [23:0]        decision_lag;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        decision_i[group][lane] <= event_i[group][lane];
        decision_q[group][lane] <= event_q[group][lane];
      end
      decision_lanes[group] <= event_lanes[group];
      decision_metric[group] <= event_metric[group];
    end
  end

  assign decision_event = event_tag[DELAY];
  assign decision_lag = lag_tag[DELAY];

  for (genvar group = 0; group < GROUPS; group++) begin : g_trigger
    assign decision_trigger[group] = decision_event[group] && eligible_tag[DELAY] && energy_present[group]
                                   && ((24'(decision_metric[group]) << 4) >= threshold[group]);
  end

  // ==========================================================================
  // Search, peak and confirmation
  // ==========================================================================

  logic [23:0]        peak_start;
  logic [17:0]        peak_metric;
  logic [6:0]         symbol;
  logic               chosen_event;
  logic               chosen_trigger;
  logic [17:0]        chosen_metric;
  logic [23:0]        peak_offset;
  logic               peak_better;
  logic               target_event;
  logic               check_start;
  logic               check_done;
  logic               check_negative;
  logic               check_found;
  logic [3:0][LANES-1:0][15:0] history_i;
  logic [3:0][LANES-1:0][15:0] history_q;
  logic [LANES-1:0]   history_lanes;
  logic [2:0]         position;
  logic               held;
  logic               tested;
  logic [1:0]         confirmed;
  logic               confirm_last;
  logic               confirm_check;
  logic               confirm_found;
  logic [6:0]         last_symbol;
  logic               skip_check;

  // Symbols of the held band
  always_comb begin
    if (paired) begin
      held = (position <= 3'd1);
      tested = (position == 3'd1);
    end else begin
      case (distance)
        2'd1:    held = 1'b1;
        2'd2:    held = !position[0];
        default: held = (position == 3'd0) || (position == 3'd3);
      endcase
      tested = held;
    end
  end

  assign confirm_last = (confirmed + 2'd1 == confirm);
  assign confirm_check = held && tested && chosen_trigger;

  assign chosen_event = decision_event[chosen];
  assign chosen_trigger = decision_trigger[chosen];
  assign chosen_metric = decision_metric[chosen];
  assign peak_offset = decision_lag - peak_start;
  assign peak_better = (peak_offset <= 24'(PEAK_SPAN)) && (chosen_metric > peak_metric);
  assign target_event = chosen_event && (decision_lag == target_lag);

  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      state <= IDLE;
      chosen <= 1'b0;
      locked <= 1'b0;
      trigger <= 1'b0;
      check_start <= 1'b0;
      symbol <= '0;
      target_lag <= '0;
      peak_pass <= 1'b0;
      peak_lag <= '0;
    end else begin
      trigger <= 1'b0;
      check_start <= 1'b0;
      case (state)
        IDLE: begin
          state <= SEARCH;
        end

        SEARCH: begin
          if (decision_trigger[0] || decision_trigger[1]) begin
            state <= PEAK;
            chosen <= !decision_trigger[0];
            trigger <= 1'b1;
            peak_start <= decision_lag;
            peak_lag <= decision_lag;
            peak_metric <= decision_metric[!decision_trigger[0]];
            peak_pass <= pass_tag[DELAY][!decision_trigger[0]];
          end
        end

        PEAK: begin
          if (chosen_event) begin
            if (peak_better) begin
              peak_lag <= decision_lag;
              peak_metric <= chosen_metric;
              peak_pass <= pass_tag[DELAY][chosen];
            end
            if (peak_offset >= 24'(PEAK_SPAN)) begin
              state <= CONFIRM;
              symbol <= 7'd1;
              position <= 3'd1;
              confirmed <= '0;
              target_lag <= (peak_better ? decision_lag : peak_lag) + 24'(SYMBOL);
            end
          end
        end

        CONFIRM: begin
          if (target_event) begin
            check_start <= confirm_check;
            if (held && !chosen_trigger) begin
              state <= SEARCH;
            end else if (held && confirm_last) begin
              state <= ((timeout == 6'd0) && !confirm_check) ? EXPIRED : LOCK;
              locked <= (timeout != 6'd0) || confirm_check;
              last_symbol <= symbol + 7'(timeout);
            end
            if (held) begin
              confirmed <= confirmed + 2'd1;
            end
            symbol <= symbol + 7'd1;
            position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
            target_lag <= target_lag + 24'(SYMBOL);
          end
          if (check_done && check_found) begin
            state <= FOUND;
            locked <= 1'b1;
          end
        end

        LOCK: begin
          if (target_event) begin
            if (tested) begin
              check_start <= 1'b1;
            end else if (symbol == last_symbol) begin
              state <= EXPIRED;
              locked <= 1'b0;
            end
            symbol <= symbol + 7'd1;
            position <= (position == 3'd5) ? 3'd0 : position + 3'd1;
            target_lag <= target_lag + 24'(SYMBOL);
          end
          if (check_done) begin
            if (check_found) begin
              state <= FOUND;
            end else if (symbol_index == last_symbol) begin
              state <= EXPIRED;
              locked <= 1'b0;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // History of lag values: entry 0 is the latest symbol, entry D the one D
  // symbols before it. The peak window writes entry 0 in place.
  always_ff @(posedge clk) begin
    if ((state == SEARCH) && (decision_trigger[0] || decision_trigger[1])) begin
      for (int lane = 0; lane < LANES; lane++) begin
        history_i[0][lane] <= decision_i[!decision_trigger[0]][lane];
        history_q[0][lane] <= decision_q[!decision_trigger[0]][lane];
      end
      history_lanes <= decision_lanes[!decision_trigger[0]];
    end else if ((state == PEAK) && chosen_event && peak_better) begin
      for (int lane = 0; lane < LANES; lane++) begin
        history_i[0][lane] <= decision_i[chosen][lane];
        history_q[0][lane] <= decision_q[chosen][lane];
      end
    end else if (((state == CONFIRM) || (state == LOCK)) && target_event) begin
      for (int lane = 0; lane < LANES; lane++) begin
        history_i[0][lane] <= decision_i[chosen][lane];
        history_q[0][lane] <= decision_q[chosen][lane];
        for (int entry = 1; entry < 4; entry++) begin
          history_i[entry][lane] <= history_i[entry - 1][lane];
          history_q[entry][lane] <= history_q[entry - 1][lane];
        end
      end
    end
  end

  always_comb begin
    case (state)
      PEAK:    sync_state = 2'd1;
      CONFIRM: sync_state = 2'd2;
      LOCK,
      FOUND,
      EXPIRED: sync_state = 2'd3;
      default: sync_state = 2'd0;
    endcase
  end

  assign pattern_b = chosen;

  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      tracking <= 1'b0;
    end else begin
      tracking <= (state == CONFIRM) || (state == LOCK) || (state == FOUND);
    end
  end

  // ==========================================================================
  // Frame sync test
  // ==========================================================================

  // F is the sum over lanes of Re(now) * Re(then) + Im(now) * Im(then), one
  // product a cycle through one multiplier, so the test takes 13 cycles.
  logic [3:0]         step;
  logic               stepping;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  logic               factor_last;
  logic               factor_valid;
  logic signed [20:0] nibble_product [4];
  logic               nibble_last;
  logic               nibble_valid;
  logic signed [24:0] half_product [2];
  logic               half_last;
  logic               half_valid;
  logic signed [31:0] product;
  logic               product_last;
  logic               product_valid;
  logic signed [33:0] frame_test;
  logic [1:0]         lane_step;
  logic               lane_used;
  logic [23:0]        check_lag;

  assign lane_step = step[2:1];
  assign lane_used = history_lanes[lane_step];

  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      stepping <= 1'b0;
      step <= '0;
      factor_valid <= 1'b0;
    end else begin
      factor_valid <= stepping;
      if (check_start) begin
        stepping <= 1'b1;
        step <= '0;
      end else if (stepping) begin
        stepping <= (step != 4'd7);
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    factor_last <= (step == 4'd7);
    if (!lane_used) begin
      factor_a <= '0;
    end else if (step[0]) begin
      factor_a <= history_q[0][lane_step];
    end else begin
      factor_a <= history_i[0][lane_step];
    end
    if (step[0]) begin
      factor_b <= history_q[distance][lane_step];
    end else begin
      factor_b <= history_i[distance][lane_step];
    end
  end

  always_ff @(posedge clk) begin
    for (int nibble = 0; nibble < 3; nibble++) begin
      nibble_product[nibble] <= 21'(factor_a) * 21'(signed'({1'b0, factor_b[4*nibble +: 4]}));
    end
    nibble_product[3] <= 21'(factor_a) * 21'(signed'(factor_b[15:12]));
    half_product[0] <= 25'(nibble_product[0]) + (25'(nibble_product[1]) <<< 4);
    half_product[1] <= 25'(nibble_product[2]) + (25'(nibble_product[3]) <<< 4);
    product <= 32'(half_product[0]) + (32'(half_product[1]) <<< 8);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nibble_valid <= 1'b0;
      half_valid <= 1'b0;
      product_valid <= 1'b0;
      check_done <= 1'b0;
    end else begin
      nibble_valid <= factor_valid;
      half_valid <= nibble_valid;
      product_valid <= half_valid;
      check_done <= product_valid && product_last;
    end
    nibble_last <= factor_last;
    half_last <= nibble_last;
    product_last <= half_last;
  end

  always_ff @(posedge clk) begin
    if (check_start) begin
      frame_test <= '0;
    end else if (product_valid) begin
      frame_test <= frame_test + 34'(product);
    end
  end

  assign check_negative = frame_test[33];

  assign check_found = check_negative;

  // Lags of held-band symbols that trigger before frame sync, for gain control
  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      held_lag <= 1'b0;
    end else begin
      held_lag <= target_event && held && chosen_trigger && ((state == CONFIRM) || (state == LOCK));
    end
  end

  // ==========================================================================
  // Outputs to the control unit and the estimator
  // ==========================================================================

  // Symbols that take no frame sync test are reported to the estimator at
  // their lag: confirmation symbols of another band or untested, and the
  // untested symbols once locked.
  assign skip_check = target_event && (((state == CONFIRM) && (!held || (chosen_trigger && !tested))) || ((state == LOCK) && !tested));

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_index <= '0;
    end else if (check_start) begin
      symbol_index <= symbol - 7'd1;
    end
    if (check_start) begin
      check_lag <= target_lag - 24'(SYMBOL);
    end
  end

  // Frame sync on a confirmation symbol is reported one cycle after locked
  // rises, because the control unit takes frame_sync only once it has seen
  // the lock.
  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      confirm_found <= 1'b0;
    end else begin
      confirm_found <= (state == CONFIRM) && check_done && check_found;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !search_enable || packet_abort) begin
      symbol_check <= 1'b0;
      symbol_accumulate <= 1'b0;
      symbol_negate <= 1'b0;
      frame_sync_found <= 1'b0;
      frame_sync <= 1'b0;
      sync_timeout <= 1'b0;
      tau0 <= '0;
    end else begin
      symbol_check <= 1'b0;
      symbol_accumulate <= 1'b0;
      symbol_negate <= 1'b0;
      frame_sync_found <= 1'b0;
      frame_sync <= 1'b0;
      sync_timeout <= 1'b0;
      if (confirm_found || (check_done && ((state == LOCK) || ((state == CONFIRM) && !check_found)))) begin
        symbol_check <= 1'b1;
        symbol_accumulate <= (symbol_index >= 7'd2);
        symbol_negate <= check_found;
        frame_sync_found <= check_found;
        frame_sync <= check_found;
        sync_timeout <= (state == LOCK) && !check_found && (symbol_index == last_symbol);
        if (check_found) begin
          tau0 <= check_lag + 24'(3 * SYMBOL - 127);
        end
      end else if (skip_check) begin
        symbol_check <= 1'b1;
        sync_timeout <= (state == LOCK) ? (symbol == last_symbol) : (held && confirm_last && (timeout == 6'd0));
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset && sample_valid && !window_enable) begin
      window_stopped : assert ((state == IDLE) || (state == FOUND) || (state == EXPIRED));
    end
  end

endmodule
