// ============================================================================
// bbrx_combiner.sv   Channel estimation, branch combining and derotation
// ============================================================================

module bbrx_combiner (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         packet_abort,
  input  logic         config_reduced,
  input  logic [255:0] config_ce_ref,
  input  logic [23:0]  config_pilot_ref,
  input  logic [4:0]   config_mrc_shift,
  input  logic         spectrum_write,
  input  logic [1:0]   spectrum_write_buffer,
  input  logic [6:0]   spectrum_write_address,
  input  logic [63:0]  spectrum_write_data,
  input  logic         spectrum_done,
  input  logic [23:0]  spectrum_token,
  output logic         tone_valid,
  output logic [31:0]  tone,
  output logic [6:0]   tone_index,
  output logic [14:0]  tone_gain,
  output logic [23:0]  tone_token,
  output logic         slope_valid,
  output logic [15:0]  slope,
  output logic [7:0]   slope_symbol,
  output logic         slope_payload
);

  localparam logic [1:0] KIND_ESTIMATE = 2'd0;

  logic clear;

  assign clear = reset || packet_abort;

  // ==========================================================================
  // Symbol sequence
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Symbols waiting
  // --------------------------------------------------------------------------

  // The FFT fills the other pair of output buffers while a symbol is read,
  // so at most one symbol waits.
  logic        waiting;
  logic [23:0] waiting_token;
  logic        take_symbol;

  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= 1'b0;
    end else if (spectrum_done) begin
      waiting <= 1'b1;
    end else if (take_symbol) begin
      waiting <= 1'b0;
    end
    if (spectrum_done) begin
      waiting_token <= spectrum_token;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    ESTIMATE_DRAIN,
    PILOTS,
    ANGLES,
    TONES
  } sequence_t;

  sequence_t   state;
  logic [23:0] symbol_token;
  logic        symbol_parity;
  logic [1:0]  symbol_band;
  logic        symbol_dcm;
  logic        estimate_first;
  logic [3:0]  bands_seen;
  logic [6:0]  step;
  logic        pair;
  logic        last_pair;
  logic        angles_ready;

  // Pilot p sits on t = -55 + 10p. Data tones below DC run from t = -56 and
  // those above from t = 1, each stepping over the pilots.
  logic [6:0] pilot_tone;
  logic [6:0] lower_tone;
  logic [3:0] lower_phase;
  logic       lower_past_pilot;
  logic [6:0] upper_tone;
  logic [3:0] upper_phase;
  logic       upper_past_pilot;
  logic [6:0] lower_count;
  logic [6:0] upper_count;
  logic       use_upper;
  logic [6:0] next_tone;
  logic [6:0] next_index;

  assign take_symbol = (state == IDLE) && waiting;
  assign last_pair = config_reduced || pair;
  assign use_upper = symbol_dcm ? step[0] : (step >= 7'd50);
  assign next_tone = use_upper ? upper_tone : lower_tone;
  assign next_index = use_upper ? upper_count : lower_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
      bands_seen <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take_symbol) begin
            if (waiting_token[15:14] == KIND_ESTIMATE) begin
              state <= ESTIMATE;
              if (waiting_token[23:16] == 8'd0) begin
                bands_seen <= 4'b0001 << waiting_token[13:12];
              end else begin
                bands_seen <= bands_seen | (4'b0001 << waiting_token[13:12]);
              end
            end else begin
              state <= PILOTS;
            end
          end
        end
        ESTIMATE: begin
          if (step == 7'd127) begin
            state <= ESTIMATE_DRAIN;
          end
        end
        ESTIMATE_DRAIN: begin
          if (step == 7'd6) begin
            state <= IDLE;
          end
        end
        PILOTS: begin
          if ((step == 7'd11) && last_pair) begin
            state <= ANGLES;
          end
        end
        ANGLES: begin
          if (angles_ready) begin
            state <= TONES;
          end
        end
        TONES: begin
          if ((step == 7'd99) && last_pair) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_symbol) begin
      symbol_token <= waiting_token;
      symbol_parity <= waiting_token[16];
      symbol_band <= waiting_token[13:12];
      symbol_dcm <= (waiting_token[11:9] >= 3'd5) && (waiting_token[15:14] != KIND_ESTIMATE);
      estimate_first <= (waiting_token[23:16] == 8'd0) || !bands_seen[waiting_token[13:12]];
    end
  end

  // Step counts words in ESTIMATE (two branch pairs each), drain cycles,
  // pilots and data tones. The pair bit alternates at full rate only.
  always_ff @(posedge clk) begin
    if (take_symbol || ((state == ESTIMATE) && (step == 7'd127)) || ((state == PILOTS) && (step == 7'd11) && last_pair)) begin
      step <= '0;
      pair <= 1'b0;
    end else begin
      case (state)
        ESTIMATE, ESTIMATE_DRAIN: begin
          step <= step + 7'd1;
        end
        PILOTS, TONES: begin
          if (last_pair) begin
            step <= step + 7'd1;
            pair <= 1'b0;
          end else begin
            pair <= 1'b1;
          end
        end
        default: begin
          step <= '0;
          pair <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != TONES) begin
      lower_tone <= -7'sd56;
      lower_phase <= 4'd9;
      lower_past_pilot <= 1'b0;
      lower_count <= 7'd0;
      upper_tone <= 7'd1;
      upper_phase <= 4'd6;
      upper_past_pilot <= 1'b0;
      upper_count <= 7'd50;
    end else if (last_pair) begin
      if (use_upper) begin
        upper_tone <= upper_tone + ((upper_phase == 4'd9) ? 7'd2 : 7'd1);
        upper_phase <= (upper_phase == 4'd9) ? 4'd1 : upper_phase + 4'd1;
        upper_past_pilot <= (upper_phase == 4'd9);
        upper_count <= upper_count + 7'd1;
      end else begin
        lower_tone <= lower_tone + ((lower_phase == 4'd9) ? 7'd2 : 7'd1);
        lower_phase <= (lower_phase == 4'd9) ? 4'd1 : lower_phase + 4'd1;
        lower_past_pilot <= (lower_phase == 4'd9);
        lower_count <= lower_count + 7'd1;
      end
    end
    if (state != PILOTS) begin
      pilot_tone <= -7'sd55;
    end else if (last_pair) begin
      pilot_tone <= pilot_tone + 7'd10;
    end
  end

  // --------------------------------------------------------------------------
  // Pilot polarity
  // --------------------------------------------------------------------------

  // The scrambler state belongs to body symbol polarity_number, and every
  // channel estimation symbol sets it to that of symbol 6. After a header or
  // payload symbol is taken it steps once a cycle up to that symbol. The
  // first pilot takes its reference ten cycles after the take, so up to
  // eight skipped symbols are caught up in time.
  logic [6:0] polarity_state;
  logic [7:0] polarity_number;
  logic       polarity_step;
  logic       polarity;

  assign polarity = polarity_state[6] ^ polarity_state[3];
  assign polarity_step = (symbol_token[15:14] != KIND_ESTIMATE) && (polarity_number != symbol_token[23:16]);

  always_ff @(posedge clk) begin
    if (take_symbol && (waiting_token[15:14] == KIND_ESTIMATE)) begin
      polarity_state <= 7'h7F;
      polarity_number <= 8'd6;
    end else if (polarity_step) begin
      polarity_state <= {polarity_state[5:0], polarity};
      polarity_number <= polarity_number + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Index is the pilot number or the data tone number. Past_pilot marks a
  // data tone two subcarriers on from the one before in its half.
  typedef struct packed {
    logic       estimate;
    logic       pilot;
    logic       data;
    logic       pair;
    logic       first_pair;
    logic       last_pair;
    logic [1:0] band;
    logic       band_first;
    logic [6:0] tone;
    logic       past_pilot;
    logic [6:0] index;
  } item_t;

  typedef struct packed {
    logic       pilot;
    logic       data;
    logic       lower;
    logic       past_pilot;
    logic [6:0] index;
  } tone_item_t;

  typedef struct packed {
    logic       pilot;
    logic       data;
    logic [6:0] index;
  } result_item_t;

  logic  issue_valid;
  logic  issue_parity;
  item_t issue;

  always_ff @(posedge clk) begin
    if (clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= ((state == ESTIMATE) && !(config_reduced && step[0]))
                  || (state == PILOTS) || (state == TONES);
    end
  end

  always_ff @(posedge clk) begin
    issue.estimate <= (state == ESTIMATE);
    issue.pilot <= (state == PILOTS);
    issue.data <= (state == TONES);
    issue_parity <= symbol_parity;
    issue.band <= symbol_band;
    issue.band_first <= estimate_first;
    issue.index <= (state == PILOTS) ? step : next_index;
    issue.past_pilot <= use_upper ? upper_past_pilot : lower_past_pilot;
    if (state == ESTIMATE) begin
      issue.pair <= step[0];
      issue.first_pair <= 1'b1;
      issue.last_pair <= 1'b1;
      issue.tone <= {1'b0, step[6:1]};
    end else begin
      issue.pair <= pair;
      issue.first_pair <= !pair;
      issue.last_pair <= last_pair;
      issue.tone <= (state == PILOTS) ? pilot_tone : next_tone;
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  // Bin t mod 128 of a word q holds bin q in its low half and q + 64 in its
  // high half, so t gives the word in bits 5:0 and the half in bit 6.
  logic [5:0] issue_word;

  assign issue_word = issue.tone[5:0];

  // --------------------------------------------------------------------------
  // FFT output buffers
  // --------------------------------------------------------------------------

  // Buffer 2 * (k mod 2) + (b mod 2) holds branch b of symbol k at word
  // 64 * (b / 2) + q. The FFT writes the other parity, which the check below
  // holds to.
  logic [3:0][63:0] spectrum_read_data;
  logic [3:0]       spectrum_read;
  logic [3:0]       spectrum_writing;

  for (genvar s = 0; s < 4; s++) begin : g_spectrum
    assign spectrum_read[s] = issue_valid && (issue_parity == s[1]);
    assign spectrum_writing[s] = spectrum_write && (spectrum_write_buffer == 2'(s));
  end

  bbrx_sram_128x64 u_spectrum_ram0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (spectrum_writing[0] || spectrum_read[0]),
    .write_enable (spectrum_writing[0]),
    .address      (spectrum_writing[0] ? spectrum_write_address : {issue.pair, issue_word}),
    .write_data   (spectrum_write_data),
    .read_data    (spectrum_read_data[0])
  );

  bbrx_sram_128x64 u_spectrum_ram1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (spectrum_writing[1] || spectrum_read[1]),
    .write_enable (spectrum_writing[1]),
    .address      (spectrum_writing[1] ? spectrum_write_address : {issue.pair, issue_word}),
    .write_data   (spectrum_write_data),
    .read_data    (spectrum_read_data[1])
  );

  bbrx_sram_128x64 u_spectrum_ram2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (spectrum_writing[2] || spectrum_read[2]),
    .write_enable (spectrum_writing[2]),
    .address      (spectrum_writing[2] ? spectrum_write_address : {issue.pair, issue_word}),
    .write_data   (spectrum_write_data),
    .read_data    (spectrum_read_data[2])
  );

  bbrx_sram_128x64 u_spectrum_ram3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (spectrum_writing[3] || spectrum_read[3]),
    .write_enable (spectrum_writing[3]),
    .address      (spectrum_writing[3] ? spectrum_write_address : {issue.pair, issue_word}),
    .write_data   (spectrum_write_data),
    .read_data    (spectrum_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Channel estimate buffers
  // --------------------------------------------------------------------------

  // Buffer b holds band n at words 64n + q. During channel estimation a
  // buffer is read on every other cycle and written five cycles after each
  // read, on the cycles between.
  logic [3:0][63:0] channel_read_data;
  logic [3:0]       channel_read;
  logic [3:0]       channel_writing;
  logic [1:0][63:0] estimate_next;
  logic             update_valid;
  logic             update_pair;
  logic [7:0]       update_address;

  for (genvar b = 0; b < 4; b++) begin : g_channel
    assign channel_read[b] = issue_valid && (issue.pair == b[1]);
    assign channel_writing[b] = update_valid && (update_pair == b[1]);
  end

  bbrx_sram_256x64 u_channel_ram0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (channel_writing[0] || channel_read[0]),
    .write_enable (channel_writing[0]),
    .address      (channel_writing[0] ? update_address : {issue.band, issue_word}),
    .write_data   (estimate_next[0]),
    .read_data    (channel_read_data[0])
  );

  bbrx_sram_256x64 u_channel_ram1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (channel_writing[1] || channel_read[1]),
    .write_enable (channel_writing[1]),
    .address      (channel_writing[1] ? update_address : {issue.band, issue_word}),
    .write_data   (estimate_next[1]),
    .read_data    (channel_read_data[1])
  );

  bbrx_sram_256x64 u_channel_ram2 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (channel_writing[2] || channel_read[2]),
    .write_enable (channel_writing[2]),
    .address      (channel_writing[2] ? update_address : {issue.band, issue_word}),
    .write_data   (estimate_next[0]),
    .read_data    (channel_read_data[2])
  );

  bbrx_sram_256x64 u_channel_ram3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (channel_writing[3] || channel_read[3]),
    .write_enable (channel_writing[3]),
    .address      (channel_writing[3] ? update_address : {issue.band, issue_word}),
    .write_data   (estimate_next[1]),
    .read_data    (channel_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic             fetch_valid;
  logic             fetch_parity;
  item_t            fetch;
  logic             word_valid;
  item_t            word;
  logic [1:0][63:0] spectrum_word;
  logic [1:0][63:0] estimate_word;
  logic [3:0]       ce_reference;

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      word_valid <= fetch_valid;
    end
    fetch <= issue;
    fetch_parity <= issue_parity;
    word <= fetch;
  end

  // Lane l reads branch l + 2 * pair.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      spectrum_word[l] <= spectrum_read_data[{fetch_parity, 1'(l)}];
      estimate_word[l] <= channel_read_data[{fetch.pair, 1'(l)}];
    end
    ce_reference <= {config_ce_ref[2 * {1'b1, fetch.tone[5:0]} +: 2], config_ce_ref[2 * {1'b0, fetch.tone[5:0]} +: 2]};
  end

  // ==========================================================================
  // Channel estimation
  // ==========================================================================

  bbrx_channel_estimator u_estimator0 (
    .clk           (clk),
    .first         (word.band_first),
    .ce_reference  (ce_reference),
    .spectrum_word (spectrum_word[0]),
    .estimate_word (estimate_word[0]),
    .estimate_next (estimate_next[0])
  );

  bbrx_channel_estimator u_estimator1 (
    .clk           (clk),
    .first         (word.band_first),
    .ce_reference  (ce_reference),
    .spectrum_word (spectrum_word[1]),
    .estimate_word (estimate_word[1]),
    .estimate_next (estimate_next[1])
  );

  logic [1:0]       update_delay_valid;
  logic [1:0][8:0]  update_delay;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_delay_valid <= '0;
      update_valid <= 1'b0;
    end else begin
      update_delay_valid <= {update_delay_valid[0], word_valid && word.estimate};
      update_valid <= update_delay_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    update_delay[0] <= {word.pair, word.band, word.tone[5:0]};
    update_delay[1] <= update_delay[0];
    {update_pair, update_address} <= update_delay[1];
  end

  // ==========================================================================
  // Branch products
  // ==========================================================================

  // conj(H) * Y and |H|^2 of lane l, on the half of the word that holds the
  // tone
  logic [1:0][32:0] product_re;
  logic [1:0][32:0] product_im;
  logic [1:0][31:0] power;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [31:0] spectrum_half;
    logic [31:0] estimate_half;

    assign spectrum_half = word.tone[6] ? spectrum_word[l][63:32] : spectrum_word[l][31:0];
    assign estimate_half = word.tone[6] ? estimate_word[l][63:32] : estimate_word[l][31:0];

    bbrx_complex_mult #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_branch_mult (
      .clk         (clk),
      .enable      (1'b1),
      .conjugate_b (1'b1),
      .a_re        (spectrum_half[15:0]),
      .a_im        (spectrum_half[31:16]),
      .b_re        (estimate_half[15:0]),
      .b_im        (estimate_half[31:16]),
      .p_re        (product_re[l]),
      .p_im        (product_im[l])
    );

    bbrx_tone_power #(
      .WIDTH (16)
    ) u_power (
      .clk      (clk),
      .value_re (estimate_half[15:0]),
      .value_im (estimate_half[31:16]),
      .power    (power[l])
    );
  end

  // --------------------------------------------------------------------------
  // Combining
  // --------------------------------------------------------------------------

  logic [2:0]       multiply_valid;
  logic [2:0]       multiply_first;
  logic [2:0]       multiply_last;
  tone_item_t [2:0] multiply;

  always_ff @(posedge clk) begin
    if (clear) begin
      multiply_valid <= '0;
    end else begin
      multiply_valid <= {multiply_valid[1:0], word_valid && !word.estimate};
    end
    multiply_first <= {multiply_first[1:0], word.first_pair};
    multiply_last <= {multiply_last[1:0], word.last_pair};
    multiply[0] <= '{word.pilot, word.data, word.tone[6], word.past_pilot, word.index};
    multiply[1] <= multiply[0];
    multiply[2] <= multiply[1];
  end

  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  tone_item_t         pair_item;
  logic signed [33:0] pair_sum_re;
  logic signed [33:0] pair_sum_im;
  logic [32:0]        pair_power;

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= multiply_valid[2];
    end
    pair_item <= multiply[2];
    pair_first <= multiply_first[2];
    pair_last <= multiply_last[2];
    pair_sum_re <= 34'(signed'(product_re[0])) + 34'(signed'(product_re[1]));
    pair_sum_im <= 34'(signed'(product_im[0])) + 34'(signed'(product_im[1]));
    pair_power <= 33'(power[0]) + 33'(power[1]);
  end

  logic               sum_valid;
  tone_item_t         sum_item;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [33:0]        sum_power;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid && pair_last;
    end
    if (pair_valid) begin
      sum_item <= pair_item;
      sum_re <= (pair_first ? 35'sd0 : sum_re) + 35'(pair_sum_re);
      sum_im <= (pair_first ? 35'sd0 : sum_im) + 35'(pair_sum_im);
      sum_power <= (pair_first ? 34'd0 : sum_power) + 34'(pair_power);
    end
  end

  logic               shift_valid;
  result_item_t       shift_item;
  logic signed [34:0] shifted_re;
  logic signed [34:0] shifted_im;
  logic [33:0]        power_shifted;
  logic [14:0]        shifted_gain;

  assign power_shifted = sum_power >> config_mrc_shift;

  always_ff @(posedge clk) begin
    if (clear) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_valid;
    end
    shift_item <= '{sum_item.pilot, sum_item.data, sum_item.index};
    shifted_re <= sum_re >>> config_mrc_shift;
    shifted_im <= sum_im >>> config_mrc_shift;
    shifted_gain <= (power_shifted > 34'd32767) ? 15'h7FFF : power_shifted[14:0];
  end

  logic               combined_valid;
  result_item_t       combined_item;
  logic [1:0]         combined_reference;
  logic [31:0]        pilot_references;

  // Padded to 16 entries, because the index of a data tone can pass 11.
  assign pilot_references = {8'b0, config_pilot_ref};
  logic signed [15:0] combined_re;
  logic signed [15:0] combined_im;
  logic [14:0]        combined_gain;

  function automatic logic signed [15:0] saturate_16(input logic signed [34:0] value);
    if (value > 35'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -35'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= shift_valid;
    end
    combined_item <= shift_item;
    combined_reference <= pilot_references[2 * shift_item.index[3:0] +: 2] ^ {2{polarity}};
    combined_re <= saturate_16(shifted_re);
    combined_im <= saturate_16(shifted_im);
    combined_gain <= shifted_gain;
  end

  // ==========================================================================
  // Pilots and derotation
  // ==========================================================================

  logic               product_request;
  logic signed [15:0] pilot_a_re;
  logic signed [15:0] pilot_a_im;
  logic signed [15:0] pilot_b_re;
  logic signed [15:0] pilot_b_im;
  logic               pilot_product_valid;
  logic signed [32:0] rotation_re;
  logic signed [32:0] rotation_im;
  logic [8:0]         phase_index;

  bbrx_pilot_tracker u_pilot_tracker (
    .clk              (clk),
    .reset            (reset),
    .packet_abort     (packet_abort),
    .pilot_valid      (combined_valid && combined_item.pilot),
    .pilot_first      (combined_item.index == 7'd0),
    .pilot_reference  (combined_reference),
    .pilot_value      ({combined_im, combined_re}),
    .product_request  (product_request),
    .product_a_re     (pilot_a_re),
    .product_a_im     (pilot_a_im),
    .product_b_re     (pilot_b_re),
    .product_b_im     (pilot_b_im),
    .product_valid    (pilot_product_valid),
    .product_re       (rotation_re),
    .product_im       (rotation_im),
    .angles_ready     (angles_ready),
    .slope_angle      (slope),
    .phase_step       (sum_valid && sum_item.data),
    .phase_lower      (sum_item.lower),
    .phase_double     (sum_item.past_pilot),
    .phase_index      (phase_index)
  );

  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  bbrx_sincos u_sincos (
    .clk    (clk),
    .index  (phase_index),
    .cosine (cosine),
    .sine   (sine)
  );

  // --------------------------------------------------------------------------
  // Derotation multiplier
  // --------------------------------------------------------------------------

  // The slope products of the pilots use the derotation multiplier, which no
  // data tone needs until the angles are known.
  logic               rotate_valid;
  logic [6:0]         rotate_index;
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;
  logic [14:0]        rotate_gain;

  always_ff @(posedge clk) begin
    if (clear) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= combined_valid && combined_item.data;
    end
    rotate_index <= combined_item.index;
    rotate_re <= combined_re;
    rotate_im <= combined_im;
    rotate_gain <= combined_gain;
  end

  bbrx_complex_mult #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_rotation_mult (
    .clk         (clk),
    .enable      (1'b1),
    .conjugate_b (1'b1),
    .a_re        (product_request ? pilot_a_re : rotate_re),
    .a_im        (product_request ? pilot_a_im : rotate_im),
    .b_re        (product_request ? pilot_b_re : 16'(cosine)),
    .b_im        (product_request ? pilot_b_im : 16'(sine)),
    .p_re        (rotation_re),
    .p_im        (rotation_im)
  );

  logic [2:0]      rotation_data;
  logic [2:0]      rotation_pilot;
  logic [2:0][6:0] rotation_index;
  logic [2:0][14:0] rotation_gain;

  always_ff @(posedge clk) begin
    if (clear) begin
      rotation_data <= '0;
      rotation_pilot <= '0;
    end else begin
      rotation_data <= {rotation_data[1:0], rotate_valid && !product_request};
      rotation_pilot <= {rotation_pilot[1:0], product_request};
    end
    rotation_index[0] <= rotate_index;
    rotation_index[1] <= rotation_index[0];
    rotation_index[2] <= rotation_index[1];
    rotation_gain[0] <= rotate_gain;
    rotation_gain[1] <= rotation_gain[0];
    rotation_gain[2] <= rotation_gain[1];
  end

  assign pilot_product_valid = rotation_pilot[2];

  // --------------------------------------------------------------------------
  // Tone output
  // --------------------------------------------------------------------------

  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;

  assign rounded_re = (34'(rotation_re) + 34'sd4096) >>> 13;
  assign rounded_im = (34'(rotation_im) + 34'sd4096) >>> 13;

  always_ff @(posedge clk) begin
    if (clear) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= rotation_data[2];
    end
    tone <= {saturate_16(35'(rounded_im)), saturate_16(35'(rounded_re))};
    tone_index <= rotation_index[2];
    tone_gain <= rotation_gain[2];
  end

  always_ff @(posedge clk) begin
    if ((state == ANGLES) && angles_ready) begin
      tone_token <= symbol_token;
    end
  end

  // Slope for drift tracking
  always_ff @(posedge clk) begin
    if (clear) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= (state == ANGLES) && angles_ready;
    end
  end

  assign slope_symbol = tone_token[23:16];
  assign slope_payload = tone_token[15];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clear) begin
      buffers_apart : assert ((spectrum_writing & spectrum_read) == 4'b0000);
      one_waiting : assert (!(spectrum_done && waiting && !take_symbol));
      rotation_free : assert (!(product_request && rotate_valid));
      polarity_settled : assert (!(shift_valid && shift_item.pilot && polarity_step));
    end
  end

endmodule
