// ============================================================================
// bbrx_tb.sv   Self-checking top-level testbench of the receiver
// ============================================================================

`timescale 1ns/1fs

module bbrx_tb;

  import bbrx_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Every clk_1056 edge lies on a multiple of 5 fs and the APB offset does
  // not, so no clk_apb edge ever meets a capture edge at the deadline.
  localparam real APB_PERIOD   = 10.0;
  localparam real APB_OFFSET   = 3.333333;
  localparam int  HEADER_WORDS = 19;
  localparam real PHY_MARGIN   = 500.0;
  localparam int  RESET_WORD   = 25;
  localparam int  EARLY_WORDS  = 32;
  localparam int  QUIET_WORDS  = 64;
  localparam int  STALL_CYCLES = 1000;
  localparam int  STALL_LEAD   = 500;
  localparam int  DEINT_STALL  = 6000;
  localparam int  GAIN_LAG     = 4;
  localparam real STATUS_DELAY = 300.0;
  localparam real SETTLE_DELAY = 500.0;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic         clk_1056    = 1'b0;
  logic         clk_528     = 1'b0;
  logic         clk_66      = 1'b0;
  logic         clk_apb     = 1'b0;
  logic         clk_scan    = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_dec_n   = 1'b0;
  logic         rst_afe_n   = 1'b0;
  logic         rst_apb_n   = 1'b0;
  logic [511:0] afe_sample;
  logic [1:0]   afe_band;
  logic [23:0]  afe_gain;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_error;
  logic         dec_ready;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [51:0]  scan_in     = '0;
  logic [51:0]  scan_out;

  bbrx dut (
    .afe_sample  (afe_sample),
    .afe_band    (afe_band),
    .afe_gain    (afe_gain),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_last    (dec_last),
    .dec_error   (dec_error),
    .dec_ready   (dec_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_1056    (clk_1056),
    .clk_528     (clk_528),
    .clk_66      (clk_66),
    .clk_apb     (clk_apb),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_dec_n   (rst_dec_n),
    .rst_afe_n   (rst_afe_n),
    .rst_apb_n   (rst_apb_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.94697;
  longint cycle     = 0;

  // All three synthesizer clocks change in one process, so they rise in the
  // same time step with no delta between them.
  initial begin
    int phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    phase = 0;
    forever begin
      #(period_ns / 2.0);
      clk_1056 = 1'b1;
      cycle    = cycle + 1;
      clk_528  = ~clk_528;
      if (phase == 0)
        clk_66 = 1'b1;
      if (phase == 8)
        clk_66 = 1'b0;
      phase = (phase + 1) % 16;
      #(period_ns / 2.0);
      clk_1056 = 1'b0;
    end
  end

  initial begin
    #(APB_OFFSET);
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD / 2.0);
      clk_apb = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Source, sink and scoreboard
  // ==========================================================================

  logic   source_start = 1'b0;
  logic   armed        = 1'b0;
  int     captured;
  int     word_count;
  int     stimulus_bands;
  real    first_capture;
  real    word_period;
  logic   random_ready = 1'b0;
  longint stall_until  = 0;

  int     settle_words = 2;

  bbrx_tb_source source (
    .clk_66         (clk_66),
    .start          (source_start),
    .afe_band       (afe_band),
    .afe_gain       (afe_gain),
    .settle         (settle_words),
    .afe_sample     (afe_sample),
    .captured       (captured),
    .word_count     (word_count),
    .stimulus_bands (stimulus_bands),
    .first_capture  (first_capture),
    .word_period    (word_period)
  );

  bbrx_tb_sink sink (
    .clk_1056     (clk_1056),
    .cycle        (cycle),
    .random_ready (random_ready),
    .stall_until  (stall_until),
    .dec_ready    (dec_ready)
  );

  bbrx_tb_scoreboard scoreboard (
    .clk_1056  (clk_1056),
    .cycle     (cycle),
    .armed     (armed),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_last  (dec_last),
    .dec_error (dec_error)
  );

  // ==========================================================================
  // Case
  // ==========================================================================

  string       test;
  logic [31:0] sizes       [0:SIZE_ENTRIES-1];
  logic [31:0] packets     [0:MAX_PACKETS*PACKET_FIELDS-1];
  logic [31:0] writes      [0:2*MAX_WRITES-1];
  logic [31:0] band_list   [0:2*MAX_BAND_CHANGES-1];
  logic [31:0] gain_list   [0:3*MAX_GAIN_CHANGES-1];
  logic [31:0] clip_list   [0:MAX_PACKETS*CLIP_FIELDS-1];
  logic [31:0] move_list   [0:4*MAX_MOVES-1];
  int          packet_count;
  int          write_count;
  int          band_count;
  int          gain_count;
  int          move_count;
  bit          case_loaded = 1'b0;

  // Run state. TIMING is known from the start because word 0 is the core's
  // first word, and is learned again after a reset or rate change.
  string       waiting_for    = "reset";
  bit          timing_known   = 1'b1;
  int          timing_offset  = 0;
  int          errors_so_far  = 0;
  int          ended_so_far   = 0;
  longint      overflows      = 0;
  int          stalls_made    = 0;
  int          words_at_reset = 0;

  initial begin
    test = test_name();
    $readmemh(case_path("sizes.hex"), sizes);
    packet_count = int'(sizes[SIZE_PACKETS]);
    write_count  = int'(sizes[SIZE_WRITES]);
    band_count   = int'(sizes[SIZE_BAND_CHANGES]);
    gain_count   = int'(sizes[SIZE_GAIN_CHANGES]);
    move_count   = int'(sizes[SIZE_MOVES]);
    if (int'(sizes[SIZE_FIELDS]) != PACKET_FIELDS)
      fail($sformatf("case has %0d packet fields, the bench reads %0d", sizes[SIZE_FIELDS], PACKET_FIELDS));
    if (packet_count < 1 || packet_count > MAX_PACKETS || write_count > MAX_WRITES
        || band_count > MAX_BAND_CHANGES || gain_count > MAX_GAIN_CHANGES || move_count > MAX_MOVES)
      fail("case is larger than the bench");
    $readmemh(case_path("packets.hex"), packets, 0, packet_count * PACKET_FIELDS - 1);
    $readmemh(case_path("apb.hex"), writes, 0, 2 * write_count - 1);
    if (band_count > 0)
      $readmemh(case_path("bands.hex"), band_list, 0, 2 * band_count - 1);
    if (gain_count > 0)
      $readmemh(case_path("gains.hex"), gain_list, 0, 3 * gain_count - 1);
    $readmemh(case_path("clips.hex"), clip_list, 0, packet_count * CLIP_FIELDS - 1);
    for (int i = 0; i < packet_count; i++)
      if (clip_list[i * CLIP_FIELDS + CLIP_SECTIONS] <= clip_list[i * CLIP_FIELDS])
        fail($sformatf("clips.hex gives packet %0d no samples", i));
    if (move_count > 0)
      $readmemh(case_path("moves.hex"), move_list, 0, 4 * move_count - 1);
    case_loaded = 1'b1;
  end

  function automatic int field(input int packet_index, input int name);
    return int'(packets[packet_index * PACKET_FIELDS + name]);
  endfunction

  function automatic bit reduced_rate(input int packet_index);
    return 1'((field(packet_index, FIELD_CONTROL) >> 1) & 1);
  endfunction

  // Band of code position 3, held while no packet is in progress
  function automatic int base_band(input int packet_index);
    return (field(packet_index, FIELD_TFC) >> 6) & 3;
  endfunction

  function automatic bit enabled(input int packet_index);
    return 1'(field(packet_index, FIELD_CONTROL) & 1);
  endfunction

  function automatic int packet_error(input int packet_index);
    return field(packet_index, FIELD_ERROR);
  endfunction

  // clk_66 edge that captures stimulus word 'word'
  function automatic real capture_time(input int word);
    return first_capture + word * word_period;
  endfunction

  // ==========================================================================
  // APB requester
  // ==========================================================================

  real apb_end_time;

  // With start_now the caller has just passed a rising edge and the setup
  // phase begins at once; otherwise it begins at the next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit start_now, output logic [31:0] read_data, output logic error);
    int waits;
    if (!start_now)
      @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : $urandom;
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(negedge clk_apb);
      if (apb_pready === 1'b1)
        break;
      waits = waits + 1;
      if (waits > 16)
        fail($sformatf("APB access to %03h never completed", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;

    @(posedge clk_apb);
    apb_end_time = $realtime;
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, 1'b0, unused, error);
    if (error !== 1'b0)
      miss($sformatf("write of %08h to %03h: pslverr %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 1'b0, data, error);
    if (error !== 1'b0)
      miss($sformatf("read of %03h: pslverr %b", address, error));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      miss($sformatf("%s: register %03h expected %08h (mask %08h), got %08h",
                     what, address, expected, mask, data));
  endtask

  task automatic expect_slave_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
    logic [31:0] unused;
    logic        error;
    apb_access(write, address, data, 1'b0, unused, error);
    if (error !== 1'b1)
      miss($sformatf("%s at %03h: pslverr %b, expected 1", what, address, error));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic write_packet_config(input int packet_index);
    write_register(ADDR_TFC, field(packet_index, FIELD_TFC));
    write_register(ADDR_SCALE, field(packet_index, FIELD_SCALE));
    write_register(ADDR_SYNC, field(packet_index, FIELD_SYNC));
    for (int i = 0; i < 4; i++)
      write_register(ADDR_PATTERN_A + 12'(4 * i), field(packet_index, FIELD_PATTERN + i));
    write_register(ADDR_AGC, field(packet_index, FIELD_AGC));
    write_register(ADDR_AGC_STEP, field(packet_index, FIELD_AGC_STEP));
    write_register(ADDR_CONTROL, field(packet_index, FIELD_CONTROL));
  endtask

  task automatic configure(input int packet_index);
    for (int i = 0; i < write_count; i++)
      write_register(writes[2 * i][11:0], writes[2 * i + 1]);
    write_packet_config(packet_index);
  endtask

  function automatic bit config_differs(input int first, input int second);
    for (int name = FIELD_SYNC; name < PACKET_FIELDS; name++)
      if (field(first, name) != field(second, name))
        return 1'b1;
    return field(first, FIELD_CONTROL) != field(second, FIELD_CONTROL)
        || field(first, FIELD_TFC) != field(second, FIELD_TFC)
        || field(first, FIELD_SCALE) != field(second, FIELD_SCALE);
  endfunction

  task automatic wait_for_rate(input bit reduced);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(ADDR_STATUS, status);
      if (status[STATUS_RATE] == reduced && !status[STATUS_SWITCHING])
        return;
    end
    fail($sformatf("rate change to %0d never completed, STATUS %08h", reduced, status));
  endtask

  // ==========================================================================
  // Register map check
  // ==========================================================================

  task automatic check_register_map();
    logic [11:0] unmapped [8] = '{12'h03C, 12'h050, 12'h05C, 12'h070, 12'h0A4, 12'h0A8, 12'h100, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_OVERFLOW, ADDR_CFO, ADDR_TIMING, ADDR_PACKETS};
    logic [31:0] read_only_reset [6] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

    // Reset values
    check_register(ADDR_ID,        ID_VALUE,     '1, "reset value of ID");
    check_register(ADDR_CONTROL,   32'h0,        '1, "reset value of CONTROL");
    check_register(ADDR_STATUS,    32'h0,        '1, "reset value of STATUS");
    check_register(ADDR_EVENTS,    32'h0,        '1, "reset value of EVENTS");
    check_register(ADDR_OVERFLOW,  32'h0,        '1, "reset value of OVERFLOW");
    check_register(ADDR_TFC,       32'h3000,     '1, "reset value of TFC");
    check_register(ADDR_SYNC,      32'h0020_4208, '1, "reset value of SYNC");
    check_register(ADDR_AGC,       32'h0030_1020, '1, "reset value of AGC");
    check_register(ADDR_AGC_STEP,  32'h0002_601C, '1, "reset value of AGC_STEP");
    check_register(ADDR_HOP,       32'h2,        '1, "reset value of HOP");
    check_register(ADDR_SCALE,     32'h40C,      '1, "reset value of SCALE");
    check_register(ADDR_PAYLOAD,   32'h0,        '1, "reset value of PAYLOAD");
    check_register(ADDR_CFO,       32'h0,        '1, "reset value of CFO");
    check_register(ADDR_TIMING,    32'h0,        '1, "reset value of TIMING");
    check_register(ADDR_PACKETS,   32'h0,        '1, "reset value of PACKETS");
    for (int i = 0; i < 4; i++) begin
      check_register(ADDR_PATTERN_A + 12'(4 * i), 32'h0, '1, "reset value of PATTERN_A");
      check_register(ADDR_PATTERN_B + 12'(4 * i), 32'h0, '1, "reset value of PATTERN_B");
    end
    for (int i = 0; i < 8; i++)
      check_register(ADDR_CE_REF + 12'(4 * i), 32'h0, '1, "reset value of CE_REF");
    check_register(ADDR_PILOT_REF, 32'h0, '1, "reset value of PILOT_REF");

    // Read and write, with unlisted bits reading zero
    write_register(ADDR_CONTROL, 32'hFFFF_FFFC);
    check_register(ADDR_CONTROL, 32'h0, '1, "CONTROL without its fields");
    write_register(ADDR_TFC, 32'hFFFF_FFFF);
    check_register(ADDR_TFC, 32'h0000_3FFF, '1, "TFC fields");
    write_register(ADDR_SYNC, 32'hFFFF_FFFF);
    check_register(ADDR_SYNC, 32'h003F_F33F, '1, "SYNC fields");
    write_register(ADDR_AGC, 32'hFFFF_FFFF);
    check_register(ADDR_AGC, 32'h00FF_FF3F, '1, "AGC fields");
    write_register(ADDR_AGC_STEP, 32'hFFFF_FFFF);
    check_register(ADDR_AGC_STEP, 32'h000F_FFFF, '1, "AGC_STEP fields");
    write_register(ADDR_HOP, 32'hFFFF_FFFF);
    check_register(ADDR_HOP, 32'h7, '1, "HOP fields");
    write_register(ADDR_SCALE, 32'hFFFF_FFFF);
    check_register(ADDR_SCALE, 32'hF1F, '1, "SCALE fields");
    write_register(ADDR_PAYLOAD, 32'hFFFF_FFFF);
    check_register(ADDR_PAYLOAD, 32'hFFF7, '1, "PAYLOAD fields");
    write_register(ADDR_PILOT_REF, 32'hFFFF_FFFF);
    check_register(ADDR_PILOT_REF, 32'h00FF_FFFF, '1, "PILOT_REF fields");
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_PATTERN_A + 12'(4 * i), 32'h1234_5678 + i);
      write_register(ADDR_PATTERN_B + 12'(4 * i), 32'h9ABC_DEF0 ^ i);
    end
    for (int i = 0; i < 8; i++)
      write_register(ADDR_CE_REF + 12'(4 * i), 32'hA5A5_0000 | i);
    for (int i = 0; i < 4; i++) begin
      check_register(ADDR_PATTERN_A + 12'(4 * i), 32'h1234_5678 + i, '1, "PATTERN_A read back");
      check_register(ADDR_PATTERN_B + 12'(4 * i), 32'h9ABC_DEF0 ^ i, '1, "PATTERN_B read back");
    end
    for (int i = 0; i < 8; i++)
      check_register(ADDR_CE_REF + 12'(4 * i), 32'hA5A5_0000 | i, '1, "CE_REF read back");

    // Address bits 1:0 are ignored
    write_register(ADDR_TFC | 12'h3, 32'h0000_2A55);
    check_register(ADDR_TFC, 32'h0000_2A55, '1, "TFC written at offset 3");
    check_register(ADDR_TFC | 12'h1, 32'h0000_2A55, '1, "TFC read at offset 1");

    // EVENTS is write-one-to-clear and accepts writes
    write_register(ADDR_EVENTS, 32'hFFFF_FFFF);
    check_register(ADDR_EVENTS, 32'h0, '1, "EVENTS after clearing");

    // Read-only registers refuse writes and keep their values
    for (int i = 0; i < 6; i++) begin
      expect_slave_error(1'b1, read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
      check_register(read_only[i], read_only_reset[i], '1, "read-only register after a refused write");
    end

    // Unmapped addresses
    for (int i = 0; i < 8; i++) begin
      expect_slave_error(1'b0, unmapped[i], 32'h0, "read of an unmapped address");
      expect_slave_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "write to an unmapped address");
    end
  endtask

  // ==========================================================================
  // Band checks
  // ==========================================================================

  // Within a packet afe_band follows the model's list exactly. Between its
  // end word and the next packet's start, the next packet's configuration
  // may take over, so either held band is accepted there. A packet that ends
  // late or by an overrun is followed exactly only up to its latch word,
  // because it returns to the held band when it ends. With a converter that
  // follows afe_band, the next held band must be in place by the converter
  // delay ahead of the start word, or the first preamble samples would come
  // from the wrong band.
  int  band_context  = -1;
  int  band_pointer  = 0;
  int  band_expected = 0;
  int  band_exact_to = -1;
  int  band_hold_to  = -1;
  int  band_checks   = 0;

  function automatic int packet_start(input int packet_index);
    return field(packet_index, FIELD_START);
  endfunction

  function automatic int band_context_start(input int packet_index);
    if (stimulus_bands == 1)
      return packet_start(packet_index);
    return packet_start(packet_index) - (CONVERTER_DELAY + 7) / 8;
  endfunction

  always @(negedge clk_66) begin
    if (case_loaded && captured >= 0)
      check_band(captured);
  end

  task automatic check_band(input int word);
    int last;
    bit allowed;

    while (band_context + 1 < packet_count && word >= band_context_start(band_context + 1)) begin
      band_context  = band_context + 1;
      band_pointer  = field(band_context, FIELD_BAND_FIRST);
      band_expected = base_band(band_context);
      band_exact_to = field(band_context, (packet_error(band_context) inside {ERROR_LATE, ERROR_DEINT})
                                          ? FIELD_LATCH : FIELD_END);
    end
    if (band_context >= 0) begin
      last = field(band_context, FIELD_BAND_FIRST) + field(band_context, FIELD_BAND_COUNT);
      while (band_pointer < last && int'(band_list[2 * band_pointer]) <= word) begin
        band_expected = int'(band_list[2 * band_pointer + 1]);
        band_pointer  = band_pointer + 1;
      end
    end
    if (word < band_hold_to)
      return;
    watch_moves(word);

    if (band_context < 0)
      allowed = afe_band == 2'd0 || afe_band == 2'(base_band(0));
    else if (word <= band_exact_to)
      allowed = afe_band == 2'(band_expected);
    else
      allowed = afe_band == 2'(band_expected)
             || (band_context + 1 < packet_count && afe_band == 2'(base_band(band_context + 1)));
    if (!allowed)
      fail($sformatf("afe_band %0d after the edge capturing word %0d, expected %0d (packet %0d)",
                     afe_band, word, band_expected, band_context));
    band_checks = band_checks + 1;
  endtask

  // ==========================================================================
  // Window moves
  // ==========================================================================

  // No register reports a move, so the bench infers them from afe_band. The
  // change after body symbol k lies on the word of tau_0 + 165k + o_k + 160,
  // less HOP.LEAD, which bounds the offset o_k to eight values. The offset
  // starts at zero at each packet and takes the nearest value within the
  // bounds, and each step of one sample is a move seen at symbol k.
  int hop_lead     = 2;
  int move_band    = -1;
  int move_context = -1;
  int seen_offset  = 0;
  int seen_count   = 0;
  int seen_packet    [MAX_MOVES];
  int seen_symbol    [MAX_MOVES];
  int seen_direction [MAX_MOVES];

  task automatic prepare_moves();
    for (int i = 0; i < write_count; i++)
      if (writes[2 * i][11:0] == ADDR_HOP)
        hop_lead = int'(writes[2 * i + 1][2:0]);
  endtask

  task automatic watch_moves(input int word);
    int changed;
    int tau0;
    int distance;
    int symbol;
    int low;
    int target;
    int direction;

    if (move_context != band_context) begin
      move_context = band_context;
      seen_offset  = 0;
    end
    changed   = move_band >= 0 && int'(afe_band) != move_band;
    move_band = int'(afe_band);
    if (!changed || band_context < 0 || !enabled(band_context) || field(band_context, FIELD_BODY) == 0
        || word < field(band_context, FIELD_BODY) || word > band_exact_to)
      return;

    tau0     = 8 * field(band_context, FIELD_BODY) + (field(band_context, FIELD_TIMING) & 7);
    distance = 8 * (word + hop_lead) - tau0 - 160;
    symbol   = (distance + 86) / 165;
    low      = distance - 165 * symbol;
    target   = (seen_offset < low) ? low : (seen_offset > low + 7) ? low + 7 : seen_offset;
    while (seen_offset != target) begin
      direction   = (target > seen_offset) ? 1 : -1;
      seen_offset = seen_offset + direction;
      if (seen_count >= MAX_MOVES)
        fail("more window moves than the bench holds");
      seen_packet[seen_count]    = band_context;
      seen_symbol[seen_count]    = symbol;
      seen_direction[seen_count] = direction;
      seen_count = seen_count + 1;
      $display("[%0.1f ns] packet %0d: afe_band at word %0d shows a window move of %0d sample at symbol %0d",
               $realtime, band_context, word, direction, symbol);
    end
  endtask

  // Each move must show at the symbol where the model's band list shows it
  task automatic report_moves();
    int seen;
    int listed;

    if (move_count == 0 && seen_count == 0)
      return;

    for (int p = 0; p < packet_count; p++) begin
      seen   = 0;
      listed = 0;
      for (int i = 0; i < seen_count; i++) begin
        if (seen_packet[i] != p)
          continue;
        $display("FIGURE window_move_p%0d_%0d %0d", p, seen, seen_symbol[i]);
        seen = seen + 1;
      end
      for (int i = 0; i < move_count; i++) begin
        if (int'(move_list[4 * i]) != p)
          continue;
        $display("packet %0d: model move %0d of %0d sample effective from symbol %0d, shown at symbol %0d", p,
                 listed, int'(move_list[4 * i + 2]), int'(move_list[4 * i + 1]), int'(move_list[4 * i + 3]));
        listed = listed + 1;
      end
      $display("FIGURE window_moves_p%0d %0d", p, seen);
      if (seen != listed)
        fail($sformatf("packet %0d: %0d window moves seen at afe_band, the model makes %0d", p, seen, listed));
    end

    for (int i = 0; i < seen_count; i++)
      if (seen_symbol[i] != int'(move_list[4 * i + 3]) || seen_direction[i] != int'(move_list[4 * i + 2]))
        fail($sformatf("window move %0d: %0d sample at symbol %0d of packet %0d, the model shows %0d at symbol %0d",
                       i, seen_direction[i], seen_symbol[i], seen_packet[i], int'(move_list[4 * i + 2]),
                       int'(move_list[4 * i + 3])));
  endtask

  // ==========================================================================
  // Gain checks
  // ==========================================================================

  // afe_gain follows the model's list word by word: every change must show
  // at the edge that captures the listed word, not an edge earlier or later.
  // At reduced rate only branches 0 and 1 are compared. A reset or a
  // deinterleaver overrun ends a packet where the model does not, so the
  // check pauses from there to GAIN_LAG words after the packet's end word.
  int          gain_pointer   = 0;
  int          gain_checks    = 0;
  int          gain_context   = 0;
  int          pause_from     [MAX_PACKETS];
  logic [23:0] gain_expected  = '0;

  function automatic int gain_entry(input int index, input int column);
    return int'(gain_list[3 * index + column]);
  endfunction

  task automatic prepare_gains();
    logic [5:0] initial_code;
    initial_code = 6'd32;
    for (int i = 0; i < write_count; i++) begin
      if (writes[2 * i][11:0] == ADDR_AGC)
        initial_code = writes[2 * i + 1][5:0];
      if (writes[2 * i][11:0] == ADDR_AGC_STEP)
        settle_words = (writes[2 * i + 1][19:16] == 4'd0) ? 1 : int'(writes[2 * i + 1][19:16]);
    end
    gain_expected = {4{initial_code}};
    for (int i = 0; i < packet_count; i++)
      pause_from[i] = (packet_error(i) == ERROR_DEINT) ? field(i, FIELD_LATCH) : 32'h7FFF_FFFF;
  endtask

  function automatic bit gain_paused(input int word);
    for (int i = 0; i < packet_count; i++)
      if (word >= pause_from[i] && word <= field(i, FIELD_END) + GAIN_LAG + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit gain_matches(input logic [23:0] want);
    logic [23:0] mask;
    mask = reduced_rate(gain_context) ? 24'h000FFF : 24'hFFFFFF;
    return ((afe_gain ^ want) & mask) == 24'h0;
  endfunction

  always @(negedge clk_66) begin
    if (case_loaded && captured >= 0 && captured < word_count)
      check_gain(captured);
  end

  task automatic check_gain(input int word);
    while (gain_context + 1 < packet_count && word >= packet_start(gain_context + 1) - GAIN_LAG)
      gain_context = gain_context + 1;
    while (gain_pointer < gain_count && gain_entry(gain_pointer, 0) <= word) begin
      gain_expected = gain_list[3 * gain_pointer + 1][23:0];
      gain_pointer  = gain_pointer + 1;
    end
    if (gain_paused(word))
      return;
    if (!gain_matches(gain_expected))
      miss($sformatf("afe_gain %06h after the edge capturing word %0d, expected %06h", afe_gain, word,
                     gain_expected));
    gain_checks = gain_checks + 1;
  endtask

  // ==========================================================================
  // Clipping
  // ==========================================================================

  // Clipped samples of the active branches in each section of a packet. The
  // converter model clips as the model's does, so the counts must be the
  // model's, except where the block ends a packet that the model goes on
  // with: a reset, and the payload after an overrun.
  function automatic int clip_field(input int packet_index, input int name);
    return int'(clip_list[packet_index * CLIP_FIELDS + name]);
  endfunction

  task automatic report_clips();
    string names [CLIP_SECTIONS];
    int    count;
    int    want;
    bit    compared;

    names = '{"preamble", "estimation", "header", "payload"};
    for (int p = 0; p < packet_count; p++) begin
      if (!enabled(p))
        continue;
      for (int section = 0; section < CLIP_SECTIONS; section++) begin
        count    = source.clipped_samples(clip_field(p, section), clip_field(p, section + 1), reduced_rate(p));
        want     = clip_field(p, CLIP_SECTIONS + 1 + section);
        compared = (reset_of(p) == RESET_NONE || (reset_in_step(p) && reset_of(p) == RESET_APB))
                && !(packet_error(p) == ERROR_DEINT && section == CLIP_SECTIONS - 1);
        $display("FIGURE clipped_p%0d_%s %0d", p, names[section], count);
        if (compared && count != want)
          miss($sformatf("packet %0d: %0d clipped samples in the %s, the model clips %0d", p, count,
                         names[section], want));
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int RESET_NONE = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_DEC  = 2;
  localparam int RESET_AFE  = 3;
  localparam int RESET_APB  = 4;

  function automatic int reset_of(input int packet_index);
    if (test != "resets")
      return RESET_NONE;
    case (packet_index)
      1, 9:    return RESET_CORE;
      3, 11:   return RESET_DEC;
      5, 12:   return RESET_AFE;
      7, 13:   return RESET_APB;
      default: return RESET_NONE;
    endcase
  endfunction

  // Packets from 9 on take their reset in the middle of a gain step, the
  // others once the decoder has words of them
  localparam int FIRST_STEP_RESET = 9;

  function automatic bit reset_in_step(input int packet_index);
    return reset_of(packet_index) != RESET_NONE && packet_index >= FIRST_STEP_RESET;
  endfunction

  // The last step of the packet's preamble, that of its first frame sync
  // symbol. The reset follows the edge at which afe_gain shows it, before
  // the converter has settled to it. No later symbol of the preamble can
  // lock the search that starts again after the reset.
  function automatic int step_word(input int packet_index);
    int word;
    word = -1;
    for (int i = 0; i < gain_count; i++)
      if (gain_entry(i, 2) == GAIN_STEP && gain_entry(i, 0) >= packet_start(packet_index)
          && gain_entry(i, 0) <= field(packet_index, FIELD_BODY))
        word = gain_entry(i, 0);
    return word;
  endfunction

  function automatic int reset_error(input int kind);
    case (kind)
      RESET_CORE: return ERROR_CORE_RESET;
      RESET_DEC:  return ERROR_DEC_RESET;
      RESET_AFE:  return ERROR_AFE_RESET;
      default:    return ERROR_NONE;
    endcase
  endfunction

  task automatic release_all_resets();
    repeat (8) @(posedge clk_66);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(negedge clk_1056);
    rst_core_n = 1'b1;
    rst_dec_n  = 1'b1;
    repeat (4) @(posedge clk_66);
  endtask

  // The converter domain stays in reset through the register setup, so that
  // the core takes no word before word 0. Its synchronizer releases it at the
  // second clk_66 edge after the pin, and word 0 is captured at the third.
  task automatic start_stimulus();
    @(negedge clk_66);
    rst_afe_n = 1'b1;
    @(negedge clk_66);
    source_start = 1'b1;
  endtask

  // dec_valid must stay low from the reset until the next packet starts
  task automatic watch_decoder_quiet(input int until_word);
    repeat (3) @(posedge clk_1056);
    while (captured < until_word) begin
      @(negedge clk_1056);
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid %b during or after rst_dec_n before the next packet", dec_valid));
    end
  endtask

  task automatic apply_reset(input int kind, input int packet_index);
    logic [31:0] data;
    logic        error;
    int          next_start;

    next_start = (packet_index + 1 < packet_count) ? packet_start(packet_index + 1) : word_count;
    if (!reset_in_step(packet_index)
        && (captured < field(packet_index, FIELD_BODY) || captured > field(packet_index, FIELD_END)))
      fail($sformatf("reset of packet %0d at word %0d, outside its body", packet_index, captured));
    if (kind != RESET_APB)
      band_hold_to = next_start;
    if (kind != RESET_APB)
      pause_from[packet_index] = captured;
    words_at_reset = scoreboard.words;

    case (kind)
      RESET_CORE: begin
        scoreboard.ending[packet_index] = END_ERROR_WORD;
        @(negedge clk_1056);
        rst_core_n = 1'b0;
        repeat (40) @(posedge clk_1056);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error);
        if (error !== 1'b0)
          fail("APB read in the first cycle after rst_core_n: pslverr");
        timing_known = 1'b0;
        configure(packet_index + 1 < packet_count ? packet_index + 1 : packet_index);
      end

      RESET_DEC: begin
        @(negedge clk_1056);
        rst_dec_n = 1'b0;
        fork
          watch_decoder_quiet(next_start);
        join_none
        repeat (3) @(posedge clk_1056);
        scoreboard.ending[packet_index] = END_CUT;
        repeat (37) @(posedge clk_1056);
        #(DRIVE_DELAY);
        rst_dec_n = 1'b1;
        @(negedge clk_1056);
        if (dec_ready !== 1'b1)
          fail("dec_ready is not high in the first cycle after rst_dec_n");
      end

      RESET_AFE: begin
        scoreboard.ending[packet_index] = END_ERROR_WORD;
        @(negedge clk_66);
        rst_afe_n = 1'b0;
        repeat (8) @(posedge clk_66);
        if (afe_gain !== 24'h0)
          miss($sformatf("afe_gain %06h during rst_afe_n, expected 0", afe_gain));
        #(DRIVE_DELAY);
        rst_afe_n = 1'b1;
        apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error);
        if (error !== 1'b0)
          fail("APB read in the first cycle after rst_afe_n: pslverr");
        timing_known = 1'b0;
      end

      RESET_APB: begin
        @(negedge clk_apb);
        rst_apb_n = 1'b0;
        repeat (2) @(posedge clk_apb);
        repeat (4) begin
          @(negedge clk_apb);
          if (apb_pready !== 1'b0)
            fail($sformatf("apb_pready %b during rst_apb_n", apb_pready));
        end
        @(posedge clk_apb);
        #(DRIVE_DELAY);
        rst_apb_n = 1'b1;
        apb_access(1'b0, ADDR_CONTROL, 32'h0, 1'b1, data, error);
        if (error !== 1'b0 || data !== 32'h0)
          fail($sformatf("first APB read after rst_apb_n: CONTROL %08h pslverr %b, expected reset value",
                         data, error));
        check_register(ADDR_SYNC, 32'h0020_4208, '1, "SYNC after rst_apb_n");
        configure(packet_index + 1 < packet_count ? packet_index + 1 : packet_index);
      end

      default: ;
    endcase

    if (captured + QUIET_WORDS > next_start)
      fail($sformatf("reset of packet %0d released at word %0d, too close to the next packet", packet_index,
                     captured));
  endtask

  // ==========================================================================
  // Decoder stalls
  // ==========================================================================

  // The first packet sees a random ready. In the second, ready is held low
  // around the moment each later block is completed, which is where its
  // first word would have been offered. The gap between the header blocks
  // tells when that is. A stall stays within the case's limit of 1,000
  // cycles, so no third block is ever due.
  initial begin
    int     packet_index;
    int     boundary;
    longint block_end;
    longint gap;

    wait (case_loaded);
    if (test == "stalls" && packet_count >= 2) begin
      random_ready = 1'b1;
      wait (scoreboard.packet >= 1);
      random_ready = 1'b0;

      packet_index = 1;
      wait (scoreboard.packet > packet_index || scoreboard.words >= HEADER_WORDS);
      block_end = cycle;
      wait (scoreboard.packet > packet_index || scoreboard.words >= HEADER_WORDS + 1);
      gap = cycle - block_end;

      boundary = 2 * HEADER_WORDS;
      while (boundary < field(packet_index, FIELD_DEC_COUNT) - 1) begin
        wait (scoreboard.packet > packet_index || scoreboard.words >= boundary);
        if (scoreboard.packet > packet_index)
          break;
        if (gap > STALL_LEAD)
          repeat (gap - STALL_LEAD) @(posedge clk_1056);
        stall_until = cycle + STALL_CYCLES;
        stalls_made = stalls_made + 1;
        $display("[%0.1f ns] dec_ready low for %0d cycles after word %0d of packet %0d, next block due in %0d",
                 $realtime, STALL_CYCLES, boundary, packet_index, (gap > STALL_LEAD) ? STALL_LEAD : gap);
        boundary = boundary + block_words(field(packet_index, FIELD_PAYLOAD) & 7);
      end
    end
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns)
      #(time_ns - $realtime);
  endtask

  // An early request ends near the capture of word latch - 32, or at once if
  // the PHY header came later. In the deadline run it follows a write of
  // other values, which it must replace. Otherwise the access phase ends two
  // clk_apb edges after the edge that the loop stops on, which is the first
  // edge within three periods of the latch word's capture for a request at
  // the deadline and within two for a late one.
  task automatic request_payload(input int packet_index);
    int          kind;
    real         capture;
    real         edge_time;
    real         lead;
    real         target;
    logic [31:0] unused;
    logic        error;

    kind = field(packet_index, FIELD_REQUEST);
    if (kind == REQUEST_EARLY) begin
      target = capture_time(field(packet_index, FIELD_LATCH) - EARLY_WORDS);
      @(posedge clk_apb);
      while ($realtime + 2.5 * APB_PERIOD < target)
        @(posedge clk_apb);
      if (test == "deadline") begin
        write_register(ADDR_PAYLOAD, 32'h0000_0000);
        write_register(ADDR_PAYLOAD, field(packet_index, FIELD_PAYLOAD));
      end else begin
        apb_access(1'b1, ADDR_PAYLOAD, field(packet_index, FIELD_PAYLOAD), 1'b1, unused, error);
        if (error !== 1'b0)
          fail("payload write: pslverr");
      end
      return;
    end

    capture = capture_time(field(packet_index, FIELD_LATCH));
    lead    = (kind == REQUEST_AT_DEADLINE) ? 3.0 * APB_PERIOD : 2.0 * APB_PERIOD;
    @(posedge clk_apb);
    edge_time = $realtime;
    if (edge_time + 2.0 * APB_PERIOD >= capture - ((kind == REQUEST_LATE) ? APB_PERIOD : 0.0))
      fail($sformatf("packet %0d: PHY header came too late to place the payload write", packet_index));
    while (edge_time + lead < capture) begin
      @(posedge clk_apb);
      edge_time = $realtime;
    end
    apb_access(1'b1, ADDR_PAYLOAD, field(packet_index, FIELD_PAYLOAD), 1'b1, unused, error);
    if (error !== 1'b0)
      fail("payload write: pslverr");

    if (kind == REQUEST_AT_DEADLINE && !(apb_end_time < capture && apb_end_time + APB_PERIOD > capture))
      fail($sformatf("payload write ended at %0.6f ns, not at the last edge before %0.6f ns", apb_end_time, capture));
    if (kind == REQUEST_LATE && !(apb_end_time > capture && apb_end_time - APB_PERIOD < capture))
      fail($sformatf("payload write ended at %0.6f ns, not at the first edge after %0.6f ns", apb_end_time, capture));
    $display("[%0.1f ns] packet %0d: payload write ends %0.3f ns %s the edge capturing latch word %0d",
             $realtime, packet_index, (apb_end_time > capture) ? apb_end_time - capture : capture - apb_end_time,
             (apb_end_time > capture) ? "after" : "before", field(packet_index, FIELD_LATCH));
  endtask

  task automatic check_header_event(input int packet_index);
    logic [31:0] events;
    waiting_for = $sformatf("first header block of packet %0d", packet_index);
    wait (scoreboard.packet > packet_index || scoreboard.words >= HEADER_WORDS);
    for (int poll = 0; poll < 20; poll++) begin
      read_register(ADDR_EVENTS, events);
      if ((events & EVENT_HEADER) != 0)
        return;
    end
    fail($sformatf("packet %0d: EVENTS.HEADER not set after the first header block, EVENTS %08h",
                   packet_index, events));
  endtask

  // A late packet sends only its first header block, so once that block's
  // event is cleared, neither the error word nor anything else of the packet
  // may set it again.
  task automatic clear_header_event(input int packet_index);
    check_header_event(packet_index);
    if (stall_until <= cycle || scoreboard.packet > packet_index)
      fail($sformatf("packet %0d: dec_ready was not held after the first header block", packet_index));
    write_register(ADDR_EVENTS, EVENT_HEADER);
    check_register(ADDR_EVENTS, 32'h0, EVENT_HEADER, $sformatf("EVENTS.HEADER of packet %0d after clearing",
                                                             packet_index));
    $display("[%0.1f ns] packet %0d: header event cleared with dec_ready low, error word still held",
             $realtime, packet_index);
    stall_until = cycle;
  endtask

  // A change of configuration for the next packet is written after the
  // latch word and must wait for the end of this one.
  task automatic check_in_progress(input int packet_index);
    logic [31:0] status;
    real         latch;
    bit          late;
    bit          change;
    bit          waiting;

    latch   = capture_time(field(packet_index, FIELD_LATCH));
    late    = field(packet_index, FIELD_REQUEST) == REQUEST_LATE;
    change  = packet_index + 1 < packet_count && config_differs(packet_index, packet_index + 1)
           && field(packet_index + 1, FIELD_CONFIG_AT) == CONFIG_DURING;
    waiting = packet_index + 1 < packet_count && config_differs(packet_index, packet_index + 1)
           && field(packet_index + 1, FIELD_CONFIG_AT) == CONFIG_IN_PREAMBLE
           || packet_index == configured_in_packet;
    if ($realtime > latch + 1000.0)
      fail($sformatf("packet %0d: the bench fell behind the packet", packet_index));
    wait_until(latch + STATUS_DELAY);

    if (!late) begin
      read_register(ADDR_STATUS, status);
      if (!status[STATUS_ACTIVE] || !status[STATUS_TAKEN] || status[STATUS_CONFIG] != waiting
          || status[STATUS_RATE] != reduced_rate(packet_index))
        fail($sformatf("packet %0d after its latch edge: STATUS %08h, expected ACTIVE 1 TAKEN 1 CONFIG %0d RATE %0d",
                       packet_index, status, waiting, reduced_rate(packet_index)));
    end

    if (change) begin
      write_packet_config(packet_index + 1);
      if (!late) begin
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_CONFIG])
          fail($sformatf("packet %0d: STATUS %08h, CONFIG not set by a write during the packet",
                         packet_index, status));
      end
      if (captured > field(packet_index, FIELD_END))
        fail($sformatf("packet %0d: configuration of the next packet written after the end word", packet_index));
    end
  endtask

  task automatic check_packet_end(input int packet_index, input int reset_kind);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] value;
    int          code;
    int          offset;
    logic [31:0] want_events;
    logic [31:0] want_overflow;

    code = (reset_kind != RESET_NONE) ? reset_error(reset_kind) : packet_error(packet_index);
    wait_until($realtime + SETTLE_DELAY);

    read_register(ADDR_STATUS, status);
    if (int'(status[10:8]) != code)
      fail($sformatf("packet %0d: STATUS.ERROR %0d, expected %0d (STATUS %08h)",
                     packet_index, status[10:8], code, status));
    if (code == ERROR_LATE && status[STATUS_TAKEN])
      fail($sformatf("packet %0d: STATUS.TAKEN set after a late request", packet_index));

    // A late packet had its header event cleared after its only header block
    want_events = EVENT_DONE | ((code != ERROR_NONE) ? EVENT_ERROR : 32'h0);
    if (reset_kind == RESET_NONE && code != ERROR_TIMEOUT && code != ERROR_LATE)
      want_events = want_events | EVENT_HEADER;
    read_register(ADDR_EVENTS, events);
    if ((events & (reset_kind == RESET_NONE ? 32'h7 : 32'h3)) !== want_events)
      fail($sformatf("packet %0d: EVENTS %08h, expected %08h", packet_index, events, want_events));
    write_register(ADDR_EVENTS, events);
    check_register(ADDR_EVENTS, 32'h0, 32'h7, "EVENTS after clearing");

    // The model gives no step or timing for a packet without frame sync, and
    // the register table sets both to zero.
    if (code == ERROR_TIMEOUT) begin
      check_register(ADDR_CFO, 32'h0, 32'hFF_FFFF, $sformatf("CFO of packet %0d without frame sync", packet_index));
      check_register(ADDR_TIMING, 32'h0, 32'hFFFF, $sformatf("TIMING of packet %0d without frame sync", packet_index));
    end else if (reset_kind == RESET_NONE) begin
      check_register(ADDR_CFO, field(packet_index, FIELD_CFO), 32'hFF_FFFF,
                     $sformatf("CFO of packet %0d", packet_index));
      read_register(ADDR_TIMING, value);
      offset = (int'(value[15:0]) - field(packet_index, FIELD_TIMING)) & 32'hFFFF;
      if (!timing_known) begin
        if (offset % 8 != 0)
          miss($sformatf("packet %0d: TIMING %04h is not a whole number of words from the model's %04h",
                         packet_index, value[15:0], field(packet_index, FIELD_TIMING)));
        timing_offset = offset;
        timing_known  = 1'b1;
      end else if (offset != timing_offset) begin
        miss($sformatf("packet %0d: TIMING %04h, expected %04h", packet_index, value[15:0],
                       (field(packet_index, FIELD_TIMING) + timing_offset) & 32'hFFFF));
      end
    end

    ended_so_far = ended_so_far + 1;
    if (code != ERROR_NONE)
      errors_so_far = errors_so_far + 1;
    if (test != "resets")
      check_register(ADDR_PACKETS, {16'(errors_so_far), 16'(ended_so_far)}, '1,
                     $sformatf("PACKETS after packet %0d", packet_index));

    // One overrun for the block dropped by a held stall, none elsewhere. The
    // model has no deinterleaver, so the count follows the specification.
    want_overflow = (code == ERROR_DEINT) ? 32'h0001_0000 : 32'h0;
    read_register(ADDR_OVERFLOW, value);
    if (code != ERROR_DEINT)
      overflows = overflows + longint'(value[15:0]) + longint'(value[31:16]);
    if (value !== want_overflow)
      fail($sformatf("packet %0d: OVERFLOW %08h (RAW %0d, DEINT %0d), expected %08h", packet_index, value,
                     value[15:0], value[31:16], want_overflow));
  endtask

  // The PHY header must have left by the latch word, or no MAC could make
  // the request in time.
  task automatic wait_for_words(input int packet_index, input int count);
    while (!(scoreboard.packet > packet_index
             || (scoreboard.packet == packet_index && scoreboard.words >= count))) begin
      @(posedge clk_apb);
      if (word_period > 0.0 && $realtime > capture_time(field(packet_index, FIELD_LATCH)))
        fail($sformatf("packet %0d: %0d decoder words by the latch word %0d, expected %0d",
                       packet_index, (scoreboard.packet == packet_index) ? scoreboard.words : 0,
                       field(packet_index, FIELD_LATCH), count));
    end
  endtask

  // With dec_ready high, the last word of the PHY header is taken at least
  // 500 ns before the latch edge.
  task automatic check_header_margin(input int packet_index);
    real latch_edge;
    real margin;

    latch_edge = capture_time(field(packet_index, FIELD_LATCH))
               + 2.0 * period_ns * (reduced_rate(packet_index) ? 2.0 : 1.0);
    margin     = latch_edge - scoreboard.phy_time[packet_index];
    $display("[%0.1f ns] packet %0d: PHY header taken %0.1f ns before the latch edge", $realtime, packet_index,
             margin);
    if (!scoreboard.phy_stalled[packet_index] && margin < PHY_MARGIN)
      fail($sformatf("packet %0d: PHY header taken %0.1f ns before the latch edge, expected at least %0.0f",
                     packet_index, margin, PHY_MARGIN));
  endtask

  // ==========================================================================
  // Packets without a payload
  // ==========================================================================

  task automatic wait_for_capture(input int word);
    while (captured < word)
      @(negedge clk_66);
  endtask

  // The model has no ENABLE. As specified, a block with ENABLE low must not
  // see the packet at all: no trigger, event, counter or band change.
  task automatic check_ignored(input int packet_index);
    logic [31:0] status;
    logic [31:0] events;

    waiting_for = $sformatf("middle of ignored packet %0d", packet_index);
    wait_for_capture((field(packet_index, FIELD_START) + field(packet_index, FIELD_END)) / 2);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_ACTIVE] || status[STATUS_CONFIG])
      fail($sformatf("packet %0d with ENABLE low: STATUS %08h, expected ACTIVE 0 CONFIG 0", packet_index, status));

    waiting_for = $sformatf("end of ignored packet %0d", packet_index);
    wait_for_capture(field(packet_index, FIELD_END) + 1);
    wait_until($realtime + SETTLE_DELAY);
    read_register(ADDR_EVENTS, events);
    if ((events & (EVENT_DONE | EVENT_ERROR | EVENT_HEADER)) != 0)
      fail($sformatf("packet %0d with ENABLE low: EVENTS %08h, expected none", packet_index, events));
    check_register(ADDR_PACKETS, {16'(errors_so_far), 16'(ended_so_far)}, '1,
                   $sformatf("PACKETS after ignored packet %0d", packet_index));
    $display("[%0.1f ns] packet %0d ignored with ENABLE low", $realtime, packet_index);
  endtask

  // Once the packet is active, SYNC.TIMEOUT is raised to its largest value.
  // The write must wait for the end of the packet, so the packet still times
  // out at the lag that the case gives. The later packets keep the raised
  // value, which changes nothing because they find frame sync early.
  task automatic raise_timeout(input int packet_index);
    logic [31:0] status;

    waiting_for = $sformatf("trigger of packet %0d", packet_index);
    wait_for_capture(field(packet_index, FIELD_START));
    do begin
      read_register(ADDR_STATUS, status);
      if (captured > field(packet_index, FIELD_LATCH))
        fail($sformatf("packet %0d never became active, STATUS %08h", packet_index, status));
    end while (!status[STATUS_ACTIVE]);

    write_register(ADDR_SYNC, field(packet_index, FIELD_SYNC) | 32'h003F_0000);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_ACTIVE] || !status[STATUS_CONFIG])
      fail($sformatf("packet %0d: STATUS %08h after a SYNC write during the packet, expected ACTIVE 1 CONFIG 1",
                     packet_index, status));
    $display("[%0.1f ns] packet %0d: SYNC.TIMEOUT raised at word %0d", $realtime, packet_index, captured);
  endtask

  // A timeout comes before any header block, so the packet sends no word
  task automatic check_timeout(input int packet_index);
    raise_timeout(packet_index);
    waiting_for = $sformatf("timeout of packet %0d", packet_index);
    wait_for_capture(field(packet_index, FIELD_LATCH) + 1);
    check_packet_end(packet_index, RESET_NONE);
    $display("[%0.1f ns] packet %0d timed out", $realtime, packet_index);
  endtask

  // A change that the case places after the end word is written with no
  // packet in progress, and must reach the core at once.
  task automatic write_next_config(input int packet_index);
    logic [31:0] status;
    int          next;

    next = packet_index + 1;
    if (next >= packet_count || field(next, FIELD_CONFIG_AT) != CONFIG_AFTER_END || !config_differs(packet_index, next))
      return;
    wait_for_capture(field(packet_index, FIELD_END) + 1);
    if (captured + QUIET_WORDS / 2 > packet_start(next))
      fail($sformatf("packet %0d: configuration written at word %0d, too close to the packet", next, captured));
    write_packet_config(next);
    wait_until($realtime + STATUS_DELAY);
    read_register(ADDR_STATUS, status);
    if (status[STATUS_ACTIVE] || status[STATUS_CONFIG])
      fail($sformatf("configuration of packet %0d written between packets: STATUS %08h, expected ACTIVE 0 CONFIG 0",
                     next, status));
  endtask

  // ==========================================================================
  // Packet sequence
  // ==========================================================================

  // Held low from the edge after the PHY header has left, which leaves the
  // first header block in the deinterleaver until a third block is due
  int stall_packet = -1;

  always @(negedge clk_1056) begin
    if (stall_packet >= 0 && scoreboard.packet == stall_packet && scoreboard.words >= PHY_WORDS) begin
      stall_until  = cycle + DEINT_STALL;
      stalls_made  = stalls_made + 1;
      $display("[%0.1f ns] dec_ready low for %0d cycles after word %0d of packet %0d", $realtime, DEINT_STALL,
               scoreboard.words, stall_packet);
      stall_packet = -1;
    end
  end

  // A late packet ends at its latch edge, shortly after the last word of its
  // first header block, so its error word would leave before the bench could
  // clear the header event. dec_ready is therefore held low from that word
  // until the event has been cleared.
  int hold_packet = -1;

  always @(negedge clk_1056) begin
    if (hold_packet >= 0 && scoreboard.packet == hold_packet && scoreboard.words >= HEADER_WORDS) begin
      stall_until = cycle + DEINT_STALL;
      hold_packet = -1;
    end
  end

  // With a converter that follows afe_band, STATUS is polled from the start
  // word to the body word. The last rise of ACTIVE is the trigger on which
  // the packet locked, and its time from the start word's capture, in
  // symbols, is printed as the acquisition time. It includes the 127 samples
  // of the correlation window and the STATUS crossing and polling, about
  // 0.2 symbols together.
  task automatic measure_acquisition(input int packet_index);
    logic [31:0] status;
    real         start_time;
    real         rise_time;
    bit          active;

    waiting_for = $sformatf("acquisition of packet %0d", packet_index);
    if (captured >= packet_start(packet_index) - 1)
      fail($sformatf("packet %0d: the bench reached it at word %0d, too late to time its acquisition",
                     packet_index, captured));
    wait_for_capture(packet_start(packet_index) - 1);
    start_time = capture_time(packet_start(packet_index));
    rise_time  = 0.0;
    active     = 1'b0;
    while (captured < field(packet_index, FIELD_BODY)) begin
      read_register(ADDR_STATUS, status);
      if (status[STATUS_ACTIVE] && !active)
        rise_time = $realtime;
      active = status[STATUS_ACTIVE];
    end
    if (!active)
      fail($sformatf("packet %0d: STATUS.ACTIVE low at its body word %0d", packet_index,
                     field(packet_index, FIELD_BODY)));
    if (rise_time == 0.0)
      fail($sformatf("packet %0d: STATUS.ACTIVE already high at its start word", packet_index));
    $display("FIGURE acquisition_symbols_%0d %0.2f", packet_index,
             (rise_time - start_time) / (word_period * 165.0 / 8.0));
  endtask

  // A reset of the APB domain during a packet is followed by a write of the
  // whole configuration, which then waits for the packet's end.
  int configured_in_packet = -1;

  task automatic reset_during_step(input int packet_index, input int kind);
    int word;
    word = step_word(packet_index);
    if (word < 0)
      fail($sformatf("packet %0d has no gain step for its reset", packet_index));
    waiting_for = $sformatf("gain step of packet %0d at word %0d", packet_index, word);
    wait_for_capture(word);
    $display("[%0.1f ns] packet %0d: reset %0d after the edge capturing word %0d, which shows a gain step settling at word %0d",
             $realtime, packet_index, kind, word, word + settle_words);
    apply_reset(kind, packet_index);
    if (kind != RESET_APB)
      scoreboard.ending[packet_index] = END_CUT;
    else
      configured_in_packet = packet_index;
  endtask

  // The next packet's configuration, AGC_STEP among it, is written while
  // this packet steps its gain. The packet keeps stepping with the values it
  // started with, and the next one takes the new ones.
  task automatic write_config_in_preamble(input int packet_index);
    logic [31:0] status;
    waiting_for = $sformatf("trigger of packet %0d", packet_index);
    wait_for_capture(packet_start(packet_index));
    do begin
      read_register(ADDR_STATUS, status);
      if (captured > field(packet_index, FIELD_BODY))
        fail($sformatf("packet %0d never became active, STATUS %08h", packet_index, status));
    end while (!status[STATUS_ACTIVE]);
    write_packet_config(packet_index + 1);
    read_register(ADDR_STATUS, status);
    if (!status[STATUS_ACTIVE] || !status[STATUS_CONFIG])
      miss($sformatf("packet %0d: STATUS %08h after a write while it steps its gain, expected ACTIVE 1 CONFIG 1",
                     packet_index, status));
    if (captured >= field(packet_index, FIELD_BODY))
      fail($sformatf("packet %0d: configuration written at word %0d, after its preamble", packet_index, captured));
    $display("[%0.1f ns] packet %0d: configuration of packet %0d written at word %0d, while it steps its gain",
             $realtime, packet_index, packet_index + 1, captured);
  endtask

  task automatic run_packet(input int packet_index);
    int reset_kind;

    reset_kind = reset_of(packet_index);
    if (packet_index > 0 && reduced_rate(packet_index) != reduced_rate(packet_index - 1))
      timing_known = 1'b0;

    if (!enabled(packet_index)) begin
      check_ignored(packet_index);
      write_next_config(packet_index);
      return;
    end
    if (packet_error(packet_index) == ERROR_TIMEOUT) begin
      check_timeout(packet_index);
      write_next_config(packet_index);
      return;
    end
    if (packet_error(packet_index) == ERROR_DEINT)
      stall_packet = packet_index;
    if (packet_error(packet_index) == ERROR_LATE)
      hold_packet = packet_index;
    if (stimulus_bands > 1)
      measure_acquisition(packet_index);
    if (packet_index + 1 < packet_count && field(packet_index + 1, FIELD_CONFIG_AT) == CONFIG_IN_PREAMBLE)
      write_config_in_preamble(packet_index);

    // A reset in the middle of a gain step. After a reset of the APB domain
    // the packet goes on with its steps, and is checked in full.
    if (reset_in_step(packet_index)) begin
      reset_during_step(packet_index, reset_kind);
      if (reset_kind != RESET_APB) begin
        check_packet_end(packet_index, reset_kind);
        $display("[%0.1f ns] packet %0d ended by a reset in the middle of a gain step", $realtime, packet_index);
        write_next_config(packet_index);
        return;
      end
      reset_kind = RESET_NONE;
    end

    // MAC emulation
    waiting_for = $sformatf("PHY header of packet %0d", packet_index);
    wait_for_words(packet_index, PHY_WORDS);
    check_header_margin(packet_index);
    request_payload(packet_index);
    if (packet_error(packet_index) == ERROR_LATE)
      clear_header_event(packet_index);

    // Reset in mid-traffic, or the state after the latch edge
    if (reset_kind != RESET_NONE) begin
      check_header_event(packet_index);
      waiting_for = $sformatf("word %0d of packet %0d", RESET_WORD, packet_index);
      wait (scoreboard.packet > packet_index || scoreboard.words >= RESET_WORD);
      if (scoreboard.packet > packet_index)
        fail($sformatf("packet %0d ended before its reset", packet_index));
      apply_reset(reset_kind, packet_index);
    end else begin
      check_in_progress(packet_index);
      if (packet_error(packet_index) != ERROR_LATE)
        check_header_event(packet_index);
    end

    // End of the stream
    waiting_for = $sformatf("end of packet %0d", packet_index);
    if (reset_kind != RESET_DEC)
      wait (scoreboard.packet > packet_index);
    if (reset_kind == RESET_CORE || reset_kind == RESET_AFE) begin
      if (!scoreboard.error_word[packet_index])
        fail($sformatf("packet %0d ended without the error word", packet_index));
    end
    check_packet_end(packet_index, reset_kind);
    if (reset_kind != RESET_NONE)
      $display("[%0.1f ns] packet %0d done: %0d words, %0d of them after the reset", $realtime, packet_index,
               scoreboard.received[packet_index], scoreboard.received[packet_index] - words_at_reset);
    else
      $display("[%0.1f ns] packet %0d done: %0d words", $realtime, packet_index, scoreboard.received[packet_index]);
    write_next_config(packet_index);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // A window starts 165 samples after the one before, which is 20.625
  // converter words, so a single symbol's time carries the quantization of
  // the word edges. Four blocks (24 payload symbols) are 495 whole words and
  // 7,920 cycles, so the spans from the first word of one payload block to
  // the first word of the fourth after it are exact if the block keeps
  // pace. Only spans with dec_ready high throughout count.
  task automatic report_workload();
    longint cycles;
    longint span;
    int     spans;
    int     first;
    int     last;
    real    mean;

    cycles = 0;
    spans  = 0;
    for (int i = 0; i < packet_count; i++) begin
      if (!enabled(i) || packet_error(i) != ERROR_NONE)
        continue;
      for (first = 2; first + 4 < scoreboard.blocks[i]; first++) begin
        last = first + 4;
        if (scoreboard.block_low[i][last] != scoreboard.block_low[i][first])
          continue;
        span   = scoreboard.block_cycle[i][last] - scoreboard.block_cycle[i][first];
        cycles = cycles + span;
        spans  = spans + 1;
        $display("packet %0d: payload blocks %0d to %0d, %0d cycles", i, first - 2, last - 2, span);
      end
    end
    if (spans == 0)
      fail("no span of 24 payload symbols with dec_ready high");
    mean = real'(cycles) / real'(24 * spans);
    $display("FIGURE symbol_cycles %0.1f", mean);
    $display("FIGURE overflows %0d", overflows);
    if (mean > 330.0)
      fail($sformatf("%0.3f clk_1056 cycles per payload symbol over %0d spans, the limit is 330", mean, spans));
  endtask

  initial begin
    wait (case_loaded);
    void'($urandom(seed()));
    $display("[%0.1f ns] run %s: %0d packets, %0d converter words", $realtime, test, packet_count,
             int'(sizes[SIZE_WORDS]));

    release_all_resets();
    armed = 1'b1;
    waiting_for = "configuration";
    if (test == "rate_change")
      check_register_map();
    configure(0);
    prepare_gains();
    prepare_moves();
    start_stimulus();

    // The rate switch is not made while the converter domain is in reset,
    // so a case that starts at reduced rate waits for it after word 0.
    if (reduced_rate(0))
      wait_for_rate(1'b1);

    for (int i = 0; i < packet_count; i++)
      run_packet(i);

    waiting_for = "end of the stimulus";
    wait (captured >= word_count);
    wait_until($realtime + 2000.0);
    if (scoreboard.closed() < packet_count)
      fail($sformatf("%0d of %0d packets closed", scoreboard.closed(), packet_count));
    if (test == "stalls" && stalls_made == 0)
      fail("no long stall was made");
    if (test == "workload")
      report_workload();
    report_moves();
    report_clips();
    $display("[%0.1f ns] %0d packets, %0d afe_band checks, %0d afe_gain checks, %0d stalls", $realtime,
             packet_count, band_checks, gain_checks, stalls_made);
    if (misses > 0)
      fail($sformatf("%0d checks missed", misses));
    $display("BENCH PASS");
    $finish;
  end

  function automatic int seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    wait (case_loaded);
    #(16.0 * period_ns * real'(sizes[SIZE_WORDS]) + 100000.0);
    fail($sformatf("watchdog: still waiting for %s", waiting_for));
  end

endmodule
