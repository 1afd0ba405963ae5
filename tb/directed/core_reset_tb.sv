// ============================================================================
// core_reset_tb.sv   Registers of packets ended by a core reset
// ============================================================================

`timescale 1ns/1fs

module core_reset_tb;

  import bbrx_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real APB_PERIOD    = 10.0;
  localparam real APB_OFFSET    = 3.333333;
  localparam real SETTLE_DELAY  = 500.0;
  localparam int  QUIET_WORDS   = 64;
  localparam int  PLACES        = 4;
  localparam int  STATUS_LOCKED = 3;

  // Where the reset meets the second packet of a pair
  localparam int IN_ESTIMATION = 0;
  localparam int IN_HEADER     = 1;
  localparam int IN_PAYLOAD    = 2;
  localparam int BEFORE_SYNC   = 3;

  // Place and length of the reset of packet 2i+1, by i modulo PLACES
  int  reset_place [PLACES] = '{IN_ESTIMATION, IN_HEADER, IN_PAYLOAD, BEFORE_SYNC};
  real reset_ns    [PLACES] = '{40.0, 200.0, 100.0, 150.0};

  // Reset words. Channel estimation symbol 1 lies 20 words after the body
  // word. With a burst preamble of code 1 the last confirmation lag lies
  // about 108 words before the body word, with code 5 earlier, and the
  // frame sync lag 46 before it, so a reset 80 words before it comes after
  // the lock and before frame sync.
  localparam int ESTIMATION_WORDS = 20;
  localparam int SYNC_WORDS       = -80;
  localparam int SYNC_LATEST      = -60;
  localparam int AFTER_LATCH      = 40;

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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (52'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.94697;
  longint cycle     = 0;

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
  // Converter, decoder and scoreboard
  // ==========================================================================

  logic source_start = 1'b0;
  logic armed        = 1'b0;
  int   captured;
  int   word_count;
  int   stimulus_bands;
  real  first_capture;
  real  word_period;

  bbrx_tb_source source (
    .clk_66         (clk_66),
    .start          (source_start),
    .afe_band       (afe_band),
    .afe_gain       (afe_gain),
    .settle         (2),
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
    .random_ready (1'b0),
    .stall_until  (64'd0),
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

  logic [31:0] sizes   [0:SIZE_ENTRIES-1];
  logic [31:0] packets [0:MAX_PACKETS*PACKET_FIELDS-1];
  logic [31:0] writes  [0:2*MAX_WRITES-1];
  int          packet_count;
  int          pair_count;
  int          write_count;

  initial begin
    $readmemh(case_path("sizes.hex"), sizes);
    packet_count = int'(sizes[SIZE_PACKETS]);
    write_count  = int'(sizes[SIZE_WRITES]);
    pair_count   = packet_count / 2;
    if (packet_count % 2 != 0 || packet_count > MAX_PACKETS || write_count > MAX_WRITES)
      fail($sformatf("case has %0d packets, the test needs pairs of at most %0d", packet_count, MAX_PACKETS));
    $readmemh(case_path("packets.hex"), packets, 0, packet_count * PACKET_FIELDS - 1);
    $readmemh(case_path("apb.hex"), writes, 0, 2 * write_count - 1);
  end

  function automatic int field(input int packet_index, input int name);
    return int'(packets[packet_index * PACKET_FIELDS + name]);
  endfunction

  // ==========================================================================
  // APB requester
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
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
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %03h: pslverr %b", address, apb_pslverr));

    @(posedge clk_apb);
    #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      miss($sformatf("%s: register %03h expected %08h, got %08h", what, address, expected & mask, data & mask));
  endtask

  // Both packets of a pair share one configuration. It is written only
  // at the start and after a core reset, so it may change only from one
  // pair to the next. The case's CONTROL write is skipped, because it holds
  // the rate of packet 0 and would switch the clock twice.
  task automatic configure(input int packet_index);
    for (int i = 0; i < write_count; i++)
      if (writes[2 * i][11:0] != ADDR_CONTROL)
        write_register(writes[2 * i][11:0], writes[2 * i + 1]);
    write_register(ADDR_TFC, field(packet_index, FIELD_TFC));
    write_register(ADDR_SCALE, field(packet_index, FIELD_SCALE));
    write_register(ADDR_SYNC, field(packet_index, FIELD_SYNC));
    for (int i = 0; i < 4; i++)
      write_register(ADDR_PATTERN_A + 12'(4 * i), field(packet_index, FIELD_PATTERN + i));
    write_register(ADDR_AGC, field(packet_index, FIELD_AGC));
    write_register(ADDR_AGC_STEP, field(packet_index, FIELD_AGC_STEP));
    write_register(ADDR_CONTROL, field(packet_index, FIELD_CONTROL));
  endtask

  function automatic bit same_configuration(input int first, input int second);
    int names [] = '{FIELD_CONTROL, FIELD_TFC, FIELD_SCALE, FIELD_SYNC, FIELD_PATTERN, FIELD_PATTERN + 1,
                     FIELD_PATTERN + 2, FIELD_PATTERN + 3, FIELD_AGC, FIELD_AGC_STEP};
    foreach (names[i])
      if (field(first, names[i]) != field(second, names[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  string waiting_for   = "reset";
  int    ended_so_far  = 0;
  int    errors_so_far = 0;
  bit    timing_known  = 1'b1;
  int    timing_offset = 0;

  task automatic wait_for_capture(input int word);
    while (captured < word)
      @(negedge clk_66);
  endtask

  // The MAC's payload write, once the PHY header has left
  task automatic request_payload(input int packet_index);
    waiting_for = $sformatf("PHY header of packet %0d", packet_index);
    wait (scoreboard.packet > packet_index
          || (scoreboard.packet == packet_index && scoreboard.words >= PHY_WORDS));
    if (captured >= field(packet_index, FIELD_LATCH) - 4)
      fail($sformatf("packet %0d: PHY header left after word %0d, too late for the payload write", packet_index,
                     captured));
    write_register(ADDR_PAYLOAD, field(packet_index, FIELD_PAYLOAD));
  endtask

  task automatic check_counters(input int packet_index, input int error, input logic [31:0] events_wanted,
                                input logic [31:0] events_mask);
    logic [31:0] status;
    logic [31:0] events;

    ended_so_far = ended_so_far + 1;
    if (error != ERROR_NONE)
      errors_so_far = errors_so_far + 1;

    read_register(ADDR_STATUS, status);
    if (int'(status[10:8]) != error)
      miss($sformatf("packet %0d: STATUS.ERROR %0d, expected %0d (STATUS %08h)", packet_index, status[10:8],
                     error, status));
    read_register(ADDR_EVENTS, events);
    if ((events & events_mask) !== events_wanted)
      miss($sformatf("packet %0d: EVENTS %08h, expected %08h (mask %08h)", packet_index, events, events_wanted,
                     events_mask));
    write_register(ADDR_EVENTS, events);
    check_register(ADDR_PACKETS, {16'(errors_so_far), 16'(ended_so_far)}, '1,
                   $sformatf("PACKETS after packet %0d", packet_index));
  endtask

  // A packet that ends normally gives the model's step, and its start
  // relative to the first packet since the last reset
  task automatic run_normal(input int packet_index);
    logic [31:0] value;
    int          offset;

    request_payload(packet_index);
    waiting_for = $sformatf("end of packet %0d", packet_index);
    wait (scoreboard.packet > packet_index);
    #(SETTLE_DELAY);

    check_counters(packet_index, ERROR_NONE, EVENT_DONE | EVENT_HEADER, 32'h7);
    check_register(ADDR_CFO, field(packet_index, FIELD_CFO), 32'hFF_FFFF, $sformatf("CFO of packet %0d", packet_index));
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
    $display("[%0.1f ns] packet %0d ended normally, expected CFO %06h, TIMING %04h read", $realtime, packet_index,
             field(packet_index, FIELD_CFO), value[15:0]);
  endtask

  task automatic pulse_core_reset(input real length_ns, input int next_packet);
    int          cycles;
    real         fall;
    logic [31:0] status;

    cycles = int'($ceil(length_ns / period_ns));
    @(negedge clk_1056);
    rst_core_n = 1'b0;
    fall = $realtime;
    repeat (cycles) @(posedge clk_1056);
    #(DRIVE_DELAY);
    rst_core_n = 1'b1;
    $display("[%0.1f ns] rst_core_n low for %0.1f ns", $realtime, $realtime - fall);

    // The configuration is written again, as the bench does after a core
    // reset, and here it is that of the next pair
    read_register(ADDR_STATUS, status);
    timing_known = 1'b0;
    configure(next_packet);
  endtask

  // The second packet of a pair, ended by a core reset. Its CFO and TIMING
  // are the model's values for it, or 0 when the reset came before frame
  // sync, and never those of the packet before it.
  task automatic run_reset(input int packet_index, input int place, input real length_ns);
    logic [31:0] status;
    int          body;
    int          reset_word;
    bit          words_sent;
    int          cfo_wanted;
    int          timing_wanted;

    body = field(packet_index, FIELD_BODY);
    if (field(packet_index, FIELD_CFO) == field(packet_index - 1, FIELD_CFO) || field(packet_index - 1, FIELD_CFO) == 0)
      fail($sformatf("packets %0d and %0d: the case gives no step that tells them apart", packet_index - 1,
                     packet_index));
    if (!same_configuration(packet_index - 1, packet_index))
      fail($sformatf("packets %0d and %0d: a pair needs one configuration", packet_index - 1, packet_index));

    case (place)
      IN_ESTIMATION: begin
        waiting_for = $sformatf("channel estimation of packet %0d", packet_index);
        wait_for_capture(body + ESTIMATION_WORDS);
      end
      IN_HEADER: request_payload(packet_index);
      IN_PAYLOAD: begin
        request_payload(packet_index);
        waiting_for = $sformatf("payload of packet %0d", packet_index);
        wait_for_capture(field(packet_index, FIELD_LATCH) + AFTER_LATCH);
      end
      default: begin
        waiting_for = $sformatf("lock of packet %0d", packet_index);
        wait_for_capture(body + SYNC_WORDS - 4);
        read_register(ADDR_STATUS, status);
        if (!status[STATUS_ACTIVE] || !status[STATUS_LOCKED])
          fail($sformatf("packet %0d: STATUS %08h before frame sync, expected ACTIVE 1 LOCKED 1", packet_index,
                         status));
        wait_for_capture(body + SYNC_WORDS);
        if (captured > body + SYNC_LATEST)
          fail($sformatf("packet %0d: reset at word %0d comes too close to frame sync", packet_index, captured));
      end
    endcase

    if (place == IN_HEADER && captured >= field(packet_index, FIELD_LATCH))
      fail($sformatf("packet %0d: reset at word %0d, after its latch word", packet_index, captured));
    words_sent = scoreboard.packet == packet_index && scoreboard.words > 0;
    if (words_sent != (place == IN_HEADER || place == IN_PAYLOAD))
      fail($sformatf("packet %0d: %0d decoder words before the reset", packet_index, scoreboard.words));
    scoreboard.ending[packet_index] = words_sent ? END_ERROR_WORD : END_CUT;
    reset_word = captured;
    pulse_core_reset(length_ns, (packet_index + 1 < packet_count) ? packet_index + 1 : packet_index);
    if (captured + QUIET_WORDS > ((packet_index + 1 < packet_count) ? field(packet_index + 1, FIELD_START) : word_count))
      fail($sformatf("reset of packet %0d released at word %0d, too close to the next packet", packet_index,
                     captured));

    if (words_sent) begin
      waiting_for = $sformatf("error word of packet %0d", packet_index);
      wait (scoreboard.packet > packet_index);
      if (!scoreboard.error_word[packet_index])
        fail($sformatf("packet %0d ended without the error word", packet_index));
    end
    #(SETTLE_DELAY);

    check_counters(packet_index, ERROR_CORE_RESET, EVENT_DONE | EVENT_ERROR, 32'h3);
    cfo_wanted    = (place == BEFORE_SYNC) ? 0 : field(packet_index, FIELD_CFO);
    timing_wanted = (place == BEFORE_SYNC) ? 0 : (field(packet_index, FIELD_TIMING) + timing_offset) & 32'hFFFF;
    check_register(ADDR_CFO, cfo_wanted, 32'hFF_FFFF,
                   $sformatf("CFO of packet %0d ended by a core reset at word %0d", packet_index, reset_word));
    check_register(ADDR_TIMING, timing_wanted, 32'hFFFF,
                   $sformatf("TIMING of packet %0d ended by a core reset at word %0d", packet_index, reset_word));
    $display("[%0.1f ns] packet %0d ended by a core reset of %0.0f ns at word %0d, expected CFO %06h TIMING %04h",
             $realtime, packet_index, length_ns, reset_word, cfo_wanted, timing_wanted);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int closed;

    $display("[%0.1f ns] run %s: %0d packets", $realtime, test_name(), packet_count);

    // Resets and setup, with the converter domain held until word 0
    repeat (8) @(posedge clk_66);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    @(negedge clk_1056);
    rst_core_n = 1'b1;
    rst_dec_n  = 1'b1;
    repeat (4) @(posedge clk_66);
    armed = 1'b1;
    waiting_for = "configuration";
    configure(0);
    @(negedge clk_66);
    rst_afe_n = 1'b1;
    @(negedge clk_66);
    source_start = 1'b1;

    for (int pair = 0; pair < pair_count; pair++) begin
      run_normal(2 * pair);
      run_reset(2 * pair + 1, reset_place[pair % PLACES], reset_ns[pair % PLACES]);
    end

    waiting_for = "end of the stimulus";
    wait (captured >= word_count);
    #2000.0;
    closed = scoreboard.closed();
    while (closed < packet_count && scoreboard.ending[closed] == END_CUT)
      closed = closed + 1;
    if (closed < packet_count)
      fail($sformatf("%0d of %0d packets closed", closed, packet_count));
    if (misses > 0)
      fail($sformatf("%0d checks missed", misses));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1.0;
    #(16.0 * period_ns * real'(sizes[SIZE_WORDS]) + 100000.0);
    fail($sformatf("watchdog: still waiting for %s", waiting_for));
  end

endmodule
