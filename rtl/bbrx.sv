// ============================================================================
// bbrx.sv   Receive baseband datapath, top level
// ============================================================================

module bbrx #(
  parameter int CORRELATORS = 4
) (
  // converter
  input  logic [511:0] afe_sample,
  output logic [1:0]   afe_band,
  output logic [23:0]  afe_gain,

  // decoder
  output logic [63:0]  dec_data,
  output logic         dec_valid,
  output logic         dec_last,
  output logic         dec_error,
  input  logic         dec_ready,

  // configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // clocks and resets
  input  logic         clk_1056,
  input  logic         clk_528,
  input  logic         clk_66,
  input  logic         clk_apb,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_dec_n,
  input  logic         rst_afe_n,
  input  logic         rst_apb_n,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core;
  logic clk_read;
  logic clk_word;
  logic clk_reg;
  logic reset_core;
  logic reset_read;
  logic reset_word;
  logic reset_reg;
  logic rate_reduced;
  logic rate_request;

  bbrx_clock_mux u_clock_mux (
    .clk_1056       (clk_1056),
    .clk_528        (clk_528),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .reset_n        (rst_core_n),
    .select_reduced (rate_request),
    .rate_reduced   (rate_reduced),
    .clk_core       (clk_core)
  );

  bbrx_clock_test_mux u_test_mux_read (
    .clk_functional (clk_1056),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_read)
  );

  bbrx_clock_test_mux u_test_mux_word (
    .clk_functional (clk_66),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_word)
  );

  bbrx_clock_test_mux u_test_mux_reg (
    .clk_functional (clk_apb),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (clk_reg)
  );

  bbrx_reset_sync u_reset_core (
    .clk     (clk_core),
    .reset_n (rst_core_n),
    .reset   (reset_core)
  );

  bbrx_reset_sync u_reset_read (
    .clk     (clk_read),
    .reset_n (rst_dec_n),
    .reset   (reset_read)
  );

  bbrx_reset_sync u_reset_word (
    .clk     (clk_word),
    .reset_n (rst_afe_n),
    .reset   (reset_word)
  );

  bbrx_reset_sync u_reset_reg (
    .clk     (clk_reg),
    .reset_n (rst_apb_n),
    .reset   (reset_reg)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 52'd0;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         config_busy;
  logic         config_enable;
  logic         config_reduced;
  logic [11:0]  config_bands;
  logic [1:0]   config_distance;
  logic [5:0]   config_sync_ratio;
  logic [1:0]   config_sync_confirm;
  logic [3:0]   config_sync_backoff;
  logic [5:0]   config_sync_timeout;
  logic [5:0]   config_agc_init;
  logic [7:0]   config_agc_low;
  logic [7:0]   config_agc_high;
  logic [7:0]   config_agc_target;
  logic [7:0]   config_agc_codes;
  logic [3:0]   config_agc_settle;
  logic [2:0]   config_hop_lead;
  logic [4:0]   config_mrc_shift;
  logic [3:0]   config_soft_shift;
  logic [127:0] config_pattern_a;
  logic [127:0] config_pattern_b;
  logic [255:0] config_ce_ref;
  logic [23:0]  config_pilot_ref;
  logic         payload_taken;
  logic         payload_late;
  logic [2:0]   payload_rate;
  logic [11:0]  payload_length;

  logic         packet_active;
  logic         packet_done;
  logic [2:0]   packet_error;
  logic         header_sent;
  logic         raw_overrun;
  logic         deint_overrun;
  logic [23:0]  cfo_step;
  logic [15:0]  ce_start;
  logic         rate_switching;
  logic         timing_locked;
  logic         payload_latch;

  bbrx_apb_regs u_apb_regs (
    .clk_reg             (clk_reg),
    .reset_reg           (reset_reg),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .clk_core            (clk_core),
    .reset_core          (reset_core),
    .packet_active       (packet_active),
    .packet_done         (packet_done),
    .packet_error        (packet_error),
    .header_sent         (header_sent),
    .raw_overrun         (raw_overrun),
    .deint_overrun       (deint_overrun),
    .cfo_step            (cfo_step),
    .ce_start            (ce_start),
    .rate_reduced        (rate_reduced),
    .rate_switching      (rate_switching),
    .timing_locked       (timing_locked),
    .payload_latch       (payload_latch),
    .config_busy         (config_busy),
    .config_enable       (config_enable),
    .config_reduced      (config_reduced),
    .config_bands        (config_bands),
    .config_distance     (config_distance),
    .config_sync_ratio   (config_sync_ratio),
    .config_sync_confirm (config_sync_confirm),
    .config_sync_backoff (config_sync_backoff),
    .config_sync_timeout (config_sync_timeout),
    .config_agc_init     (config_agc_init),
    .config_agc_low      (config_agc_low),
    .config_agc_high     (config_agc_high),
    .config_agc_target   (config_agc_target),
    .config_agc_codes    (config_agc_codes),
    .config_agc_settle   (config_agc_settle),
    .config_hop_lead     (config_hop_lead),
    .config_mrc_shift    (config_mrc_shift),
    .config_soft_shift   (config_soft_shift),
    .config_pattern_a    (config_pattern_a),
    .config_pattern_b    (config_pattern_b),
    .config_ce_ref       (config_ce_ref),
    .config_pilot_ref    (config_pilot_ref),
    .payload_taken       (payload_taken),
    .payload_late        (payload_late),
    .payload_rate        (payload_rate),
    .payload_length      (payload_length)
  );

  // ==========================================================================
  // Gearbox and raw sample buffers
  // ==========================================================================

  logic [1:0]   band_next;
  logic         packet_receiving;
  logic         packet_end;
  logic         peer_word_reset;
  logic         word_taken;
  logic [20:0]  word_number;
  logic         sample_valid;
  logic [63:0]  sample;
  logic [23:0]  sample_number;
  logic [3:0]   raw_write_enable;
  logic [6:0]   raw_write_address;
  logic [255:0] raw_write_data;
  logic         trigger;
  logic [1:0]   sync_state;
  logic [23:0]  peak_lag;
  logic         held_lag;
  logic         frame_sync_found;
  logic         sync_timeout;

  bbrx_gearbox u_gearbox (
    .clk_word          (clk_word),
    .reset_word        (reset_word),
    .afe_sample        (afe_sample),
    .afe_band          (afe_band),
    .afe_gain          (afe_gain),
    .clk_core          (clk_core),
    .reset_core        (reset_core),
    .rate_reduced      (rate_reduced),
    .band_next         (band_next),
    .trigger           (trigger),
    .packet_active     (packet_receiving),
    .packet_end        (packet_end),
    .sync_state        (sync_state),
    .peak_lag          (peak_lag),
    .held_lag          (held_lag),
    .frame_sync_found  (frame_sync_found),
    .sync_timeout      (sync_timeout),
    .config_agc_init   (config_agc_init),
    .config_agc_low    (config_agc_low),
    .config_agc_high   (config_agc_high),
    .config_agc_target (config_agc_target),
    .config_agc_codes  (config_agc_codes),
    .config_agc_settle (config_agc_settle),
    .peer_word_reset   (peer_word_reset),
    .word_taken        (word_taken),
    .word_number       (word_number),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .sample_number     (sample_number),
    .raw_write_enable  (raw_write_enable),
    .raw_write_address (raw_write_address),
    .raw_write_data    (raw_write_data)
  );

  logic         estimator_request;
  logic [6:0]   estimator_address;
  logic [3:0]   estimator_grant;
  logic [3:0]   rotator_request;
  logic [6:0]   rotator_address;
  logic [3:0]   rotator_grant;
  logic [255:0] raw_read_data;

  logic [3:0]   raw_chip_enable;
  logic [3:0]   raw_ram_write_enable;
  logic [27:0]  raw_ram_address;
  logic [255:0] raw_ram_write_data;
  logic [255:0] raw_ram_read_data;

  bbrx_raw_port u_raw_port0 (
    .clk               (clk_core),
    .reset             (reset_core),
    .write_enable      (raw_write_enable[0]),
    .write_address     (raw_write_address),
    .write_data        (raw_write_data[63:0]),
    .estimator_request (estimator_request),
    .estimator_address (estimator_address),
    .estimator_grant   (estimator_grant[0]),
    .rotator_request   (rotator_request[0]),
    .rotator_address   (rotator_address),
    .rotator_grant     (rotator_grant[0]),
    .read_data         (raw_read_data[63:0]),
    .ram_chip_enable   (raw_chip_enable[0]),
    .ram_write_enable  (raw_ram_write_enable[0]),
    .ram_address       (raw_ram_address[6:0]),
    .ram_write_data    (raw_ram_write_data[63:0]),
    .ram_read_data     (raw_ram_read_data[63:0])
  );

  bbrx_sram_128x64 u_raw_ram0 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .chip_enable  (raw_chip_enable[0]),
    .write_enable (raw_ram_write_enable[0]),
    .address      (raw_ram_address[6:0]),
    .write_data   (raw_ram_write_data[63:0]),
    .read_data    (raw_ram_read_data[63:0])
  );

  bbrx_raw_port u_raw_port1 (
    .clk               (clk_core),
    .reset             (reset_core),
    .write_enable      (raw_write_enable[1]),
    .write_address     (raw_write_address),
    .write_data        (raw_write_data[127:64]),
    .estimator_request (estimator_request),
    .estimator_address (estimator_address),
    .estimator_grant   (estimator_grant[1]),
    .rotator_request   (rotator_request[1]),
    .rotator_address   (rotator_address),
    .rotator_grant     (rotator_grant[1]),
    .read_data         (raw_read_data[127:64]),
    .ram_chip_enable   (raw_chip_enable[1]),
    .ram_write_enable  (raw_ram_write_enable[1]),
    .ram_address       (raw_ram_address[13:7]),
    .ram_write_data    (raw_ram_write_data[127:64]),
    .ram_read_data     (raw_ram_read_data[127:64])
  );

  bbrx_sram_128x64 u_raw_ram1 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .chip_enable  (raw_chip_enable[1]),
    .write_enable (raw_ram_write_enable[1]),
    .address      (raw_ram_address[13:7]),
    .write_data   (raw_ram_write_data[127:64]),
    .read_data    (raw_ram_read_data[127:64])
  );

  bbrx_raw_port u_raw_port2 (
    .clk               (clk_core),
    .reset             (reset_core),
    .write_enable      (raw_write_enable[2]),
    .write_address     (raw_write_address),
    .write_data        (raw_write_data[191:128]),
    .estimator_request (estimator_request),
    .estimator_address (estimator_address),
    .estimator_grant   (estimator_grant[2]),
    .rotator_request   (rotator_request[2]),
    .rotator_address   (rotator_address),
    .rotator_grant     (rotator_grant[2]),
    .read_data         (raw_read_data[191:128]),
    .ram_chip_enable   (raw_chip_enable[2]),
    .ram_write_enable  (raw_ram_write_enable[2]),
    .ram_address       (raw_ram_address[20:14]),
    .ram_write_data    (raw_ram_write_data[191:128]),
    .ram_read_data     (raw_ram_read_data[191:128])
  );

  bbrx_sram_128x64 u_raw_ram2 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .chip_enable  (raw_chip_enable[2]),
    .write_enable (raw_ram_write_enable[2]),
    .address      (raw_ram_address[20:14]),
    .write_data   (raw_ram_write_data[191:128]),
    .read_data    (raw_ram_read_data[191:128])
  );

  bbrx_raw_port u_raw_port3 (
    .clk               (clk_core),
    .reset             (reset_core),
    .write_enable      (raw_write_enable[3]),
    .write_address     (raw_write_address),
    .write_data        (raw_write_data[255:192]),
    .estimator_request (estimator_request),
    .estimator_address (estimator_address),
    .estimator_grant   (estimator_grant[3]),
    .rotator_request   (rotator_request[3]),
    .rotator_address   (rotator_address),
    .rotator_grant     (rotator_grant[3]),
    .read_data         (raw_read_data[255:192]),
    .ram_chip_enable   (raw_chip_enable[3]),
    .ram_write_enable  (raw_ram_write_enable[3]),
    .ram_address       (raw_ram_address[27:21]),
    .ram_write_data    (raw_ram_write_data[255:192]),
    .ram_read_data     (raw_ram_read_data[255:192])
  );

  bbrx_sram_128x64 u_raw_ram3 (
    .clk          (clk_core),
    .test_enable  (scan_en),
    .chip_enable  (raw_chip_enable[3]),
    .write_enable (raw_ram_write_enable[3]),
    .address      (raw_ram_address[27:21]),
    .write_data   (raw_ram_write_data[255:192]),
    .read_data    (raw_ram_read_data[255:192])
  );

  // ==========================================================================
  // Synchronizer and offset estimator
  // ==========================================================================

  logic         locked;
  logic         tracking;
  logic         pattern_b;
  logic         symbol_check;
  logic [6:0]   symbol_index;
  logic         symbol_accumulate;
  logic         symbol_negate;
  logic         frame_sync;
  logic [23:0]  tau0;
  logic         search_enable;
  logic         packet_abort;
  logic [2:0]   abort_code;

  bbrx_packet_sync #(
    .CORRELATORS (CORRELATORS)
  ) u_packet_sync (
    .clk                 (clk_core),
    .reset               (reset_core),
    .scan_en             (scan_en),
    .rate_reduced        (rate_reduced),
    .search_enable       (search_enable),
    .packet_abort        (packet_abort),
    .sample_valid        (sample_valid),
    .sample              (sample),
    .sample_number       (sample_number),
    .config_pattern_a    (config_pattern_a),
    .config_pattern_b    (config_pattern_b),
    .config_sync_ratio   (config_sync_ratio),
    .config_sync_confirm (config_sync_confirm),
    .config_sync_timeout (config_sync_timeout),
    .config_distance     (config_distance),
    .config_bands        (config_bands),
    .sync_state          (sync_state),
    .trigger             (trigger),
    .locked              (locked),
    .tracking            (tracking),
    .pattern_b           (pattern_b),
    .peak_lag            (peak_lag),
    .symbol_check        (symbol_check),
    .symbol_index        (symbol_index),
    .symbol_accumulate   (symbol_accumulate),
    .symbol_negate       (symbol_negate),
    .frame_sync_found    (frame_sync_found),
    .frame_sync          (frame_sync),
    .tau0                (tau0),
    .sync_timeout        (sync_timeout),
    .held_lag            (held_lag)
  );

  logic         product_request;
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic         product_valid;
  logic [33:0]  product_re;
  logic [33:0]  product_im;
  logic [23:0]  delta;
  logic         delta_valid;

  bbrx_cfo_estimator u_cfo_estimator (
    .clk               (clk_core),
    .reset             (reset_core),
    .config_reduced    (rate_reduced),
    .config_distance   (config_distance),
    .sample_valid      (sample_valid),
    .sample            (sample),
    .sample_number     (sample_number),
    .tracking          (tracking),
    .peak_lag          (peak_lag),
    .symbol_check      (symbol_check),
    .symbol_accumulate (symbol_accumulate),
    .symbol_negate     (symbol_negate),
    .frame_sync        (frame_sync),
    .packet_abort      (packet_abort),
    .raw_read_request  (estimator_request),
    .raw_read_address  (estimator_address),
    .raw_read_grant    (estimator_grant[0]),
    .raw_read_data     (raw_read_data),
    .product_request   (product_request),
    .product_a         (product_a),
    .product_b         (product_b),
    .product_valid     (product_valid),
    .product_re        (product_re),
    .product_im        (product_im),
    .delta             (delta),
    .delta_valid       (delta_valid)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic         window_busy;
  logic         window_start;
  logic [23:0]  window_sample;
  logic [23:0]  window_token;
  logic         soft_block_end;
  logic         soft_block_last;
  logic         read_side_reset;
  logic         slope_valid;
  logic [15:0]  slope;
  logic [7:0]   slope_symbol;
  logic         slope_payload;

  bbrx_control u_control (
    .clk              (clk_core),
    .reset            (reset_core),
    .config_busy      (config_busy),
    .config_enable    (config_enable),
    .config_reduced   (config_reduced),
    .config_bands     (config_bands),
    .config_sync_backoff (config_sync_backoff),
    .config_hop_lead  (config_hop_lead),
    .payload_taken    (payload_taken),
    .payload_late     (payload_late),
    .payload_rate     (payload_rate),
    .payload_length   (payload_length),
    .payload_latch    (payload_latch),
    .rate_reduced     (rate_reduced),
    .rate_request     (rate_request),
    .rate_switching   (rate_switching),
    .word_taken       (word_taken),
    .word_number      (word_number),
    .sample_valid     (sample_valid),
    .sample_number    (sample_number),
    .peer_word_reset  (peer_word_reset),
    .band_next        (band_next),
    .packet_receiving (packet_receiving),
    .packet_end       (packet_end),
    .sync_state       (sync_state),
    .locked           (locked),
    .frame_sync       (frame_sync),
    .tau0             (tau0),
    .sync_timeout     (sync_timeout),
    .search_enable    (search_enable),
    .window_busy      (window_busy),
    .window_start     (window_start),
    .window_sample    (window_sample),
    .window_token     (window_token),
    .soft_block_end   (soft_block_end),
    .soft_block_last  (soft_block_last),
    .deint_overrun    (deint_overrun),
    .read_side_reset  (read_side_reset),
    .delta            (delta),
    .delta_valid      (delta_valid),
    .slope_valid      (slope_valid),
    .slope            (slope),
    .slope_symbol     (slope_symbol),
    .slope_payload    (slope_payload),
    .packet_active    (packet_active),
    .packet_abort     (packet_abort),
    .abort_code       (abort_code),
    .packet_done      (packet_done),
    .packet_error     (packet_error),
    .timing_locked    (timing_locked),
    .raw_overrun      (raw_overrun),
    .ce_start         (ce_start),
    .cfo_step         (cfo_step)
  );

  // ==========================================================================
  // Rotator and FFT
  // ==========================================================================

  logic         u_valid;
  logic         u_first;
  logic         u_last;
  logic [3:0]   u_column;
  logic [1:0]   u_branch;
  logic [23:0]  u_token;
  logic [51:0]  u_data;

  bbrx_rotator u_rotator (
    .clk              (clk_core),
    .reset            (reset_core),
    .packet_abort     (packet_abort),
    .reduced_rate     (rate_reduced),
    .delta            (delta),
    .delta_valid      (delta_valid),
    .window_start     (window_start),
    .window_sample    (window_sample),
    .window_token     (window_token),
    .window_busy      (window_busy),
    .raw_read_request (rotator_request),
    .raw_read_address (rotator_address),
    .raw_read_grant   (rotator_grant),
    .raw_read_data    (raw_read_data),
    .product_request  (product_request),
    .product_a        (product_a),
    .product_b        (product_b),
    .product_valid    (product_valid),
    .product_re       (product_re),
    .product_im       (product_im),
    .u_valid          (u_valid),
    .u_first          (u_first),
    .u_last           (u_last),
    .u_column         (u_column),
    .u_branch         (u_branch),
    .u_token          (u_token),
    .u_data           (u_data)
  );

  logic         spectrum_write;
  logic [1:0]   spectrum_write_buffer;
  logic [6:0]   spectrum_write_address;
  logic [63:0]  spectrum_write_data;
  logic         spectrum_done;
  logic [23:0]  spectrum_token;

  bbrx_fft u_fft (
    .clk                    (clk_core),
    .reset                  (reset_core),
    .scan_en                (scan_en),
    .packet_abort           (packet_abort),
    .u_valid                (u_valid),
    .u_first                (u_first),
    .u_column               (u_column),
    .u_branch               (u_branch),
    .u_last                 (u_last),
    .u_token                (u_token),
    .u_data                 (u_data),
    .spectrum_write         (spectrum_write),
    .spectrum_write_buffer  (spectrum_write_buffer),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .spectrum_done          (spectrum_done),
    .spectrum_token         (spectrum_token)
  );

  // ==========================================================================
  // Combiner, demapper and deinterleaver
  // ==========================================================================

  logic         tone_valid;
  logic [31:0]  tone;
  logic [6:0]   tone_index;
  logic [14:0]  tone_gain;
  logic [23:0]  tone_token;

  bbrx_combiner u_combiner (
    .clk                    (clk_core),
    .reset                  (reset_core),
    .scan_en                (scan_en),
    .packet_abort           (packet_abort),
    .config_reduced         (rate_reduced),
    .config_ce_ref          (config_ce_ref),
    .config_pilot_ref       (config_pilot_ref),
    .config_mrc_shift       (config_mrc_shift),
    .spectrum_write         (spectrum_write),
    .spectrum_write_buffer  (spectrum_write_buffer),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .spectrum_done          (spectrum_done),
    .spectrum_token         (spectrum_token),
    .tone_valid             (tone_valid),
    .tone                   (tone),
    .tone_index             (tone_index),
    .tone_gain              (tone_gain),
    .tone_token             (tone_token),
    .slope_valid            (slope_valid),
    .slope                  (slope),
    .slope_symbol           (slope_symbol),
    .slope_payload          (slope_payload)
  );

  logic         soft_write;
  logic [6:0]   soft_write_address;
  logic [63:0]  soft_write_data;
  logic [63:0]  soft_write_mask;
  logic         soft_block_start;
  logic [2:0]   soft_block_rate;
  logic         soft_block_first;

  bbrx_demapper u_demapper (
    .clk                  (clk_core),
    .reset                (reset_core),
    .packet_abort         (packet_abort),
    .config_soft_shift    (config_soft_shift),
    .config_bands         (config_bands),
    .tone_valid           (tone_valid),
    .tone                 (tone),
    .tone_index           (tone_index),
    .tone_gain            (tone_gain),
    .tone_token           (tone_token),
    .soft_write           (soft_write),
    .soft_write_address   (soft_write_address),
    .soft_write_data      (soft_write_data),
    .soft_write_mask      (soft_write_mask),
    .soft_block_start     (soft_block_start),
    .soft_block_end       (soft_block_end),
    .soft_block_rate      (soft_block_rate),
    .soft_block_last      (soft_block_last),
    .soft_block_first     (soft_block_first)
  );

  bbrx_deinterleaver u_deinterleaver (
    .clk_core           (clk_core),
    .reset_core         (reset_core),
    .clk_read           (clk_read),
    .reset_read         (reset_read),
    .scan_en            (scan_en),
    .packet_abort       (packet_abort),
    .soft_write         (soft_write),
    .soft_write_address (soft_write_address),
    .soft_write_data    (soft_write_data),
    .soft_write_mask    (soft_write_mask),
    .soft_block_start   (soft_block_start),
    .soft_block_end     (soft_block_end),
    .soft_block_rate    (soft_block_rate),
    .soft_block_last    (soft_block_last),
    .soft_block_first   (soft_block_first),
    .deint_overrun      (deint_overrun),
    .header_sent        (header_sent),
    .read_side_reset    (read_side_reset),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_last           (dec_last),
    .dec_error          (dec_error),
    .dec_ready          (dec_ready)
  );

endmodule
