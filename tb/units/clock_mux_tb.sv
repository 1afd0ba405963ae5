// ============================================================================
// clock_mux_tb.sv   Rate change testbench for the core clock mux
// ============================================================================

`timescale 1fs/1fs

module clock_mux_tb;

  // ==========================================================================
  // Settings (times in fs)
  // ==========================================================================

  localparam longint FAST_HALF      = 473485;
  localparam longint SLOW_HALF      = 2 * FAST_HALF;
  localparam longint SLOW_PERIOD    = 2 * SLOW_HALF;
  localparam longint SCAN_HALF      = 2500000;
  localparam longint PULSE_LIMIT    = 473000;
  localparam longint CHANGE_LIMIT   = 16 * SLOW_PERIOD;
  localparam longint CHANGE_TIMEOUT = 64 * SLOW_PERIOD;
  localparam int     CHANGES        = 200;
  localparam int     STRESS_TOGGLES = 100;

  localparam int KIND_OTHER = 0;
  localparam int KIND_FAST  = 1;
  localparam int KIND_SLOW  = 2;

  logic clk_1056       = 1'b0;
  logic clk_528        = 1'b0;
  logic clk_scan       = 1'b0;
  logic scan_mode      = 1'b0;
  logic reset_n        = 1'b0;
  logic select_reduced = 1'b0;
  logic rate_reduced;
  logic clk_core;

  int passed = 0;
  int failed = 0;

  bbrx_clock_mux dut (
    .clk_1056       (clk_1056),
    .clk_528        (clk_528),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .reset_n        (reset_n),
    .select_reduced (select_reduced),
    .rate_reduced   (rate_reduced),
    .clk_core       (clk_core)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both functional clocks change in one process, so they are edge-aligned
  // with no delta cycle between them.
  initial begin
    forever begin
      #(FAST_HALF);
      clk_1056 = ~clk_1056;
      if (clk_1056)
        clk_528 = ~clk_528;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      clk_scan = ~clk_scan;
    end
  end

  // ==========================================================================
  // Pulse monitor
  // ==========================================================================

  bit     monitor_on    = 1'b0;
  bit     steady_check  = 1'b0;
  bit     edge_seen     = 1'b0;
  longint last_edge     = 0;
  longint rise_time     = 0;
  longint min_high      = 64'h7fff_ffff_ffff_ffff;
  longint min_low       = 64'h7fff_ffff_ffff_ffff;
  int     bad_pulses    = 0;
  int     current_kind  = KIND_FAST;

  bit     change_open   = 1'b0;
  int     change_kind   = KIND_FAST;
  logic   change_target = 1'b0;
  longint change_start  = 0;
  longint change_end    = 0;
  bit     change_ack_ok = 1'b0;

  function automatic int pulse_kind(longint width);
    if (width == FAST_HALF)
      return KIND_FAST;
    if (width == SLOW_HALF)
      return KIND_SLOW;
    return KIND_OTHER;
  endfunction

  function automatic string ps(longint femtoseconds);
    return $sformatf("%0d.%03d ps", femtoseconds / 1000, femtoseconds % 1000);
  endfunction

  always @(clk_core) begin
    longint now;
    longint width;
    int     kind;
    now = $time;
    width = now - last_edge;
    if (monitor_on && edge_seen) begin
      if (clk_core) begin
        if (width < min_low)
          min_low = width;
        if (width < PULSE_LIMIT) begin
          bad_pulses++;
          $display("FAIL low pulse of %s ending at %0d fs", ps(width), now);
        end
      end
      else begin
        kind = pulse_kind(width);
        if (width < min_high)
          min_high = width;
        if (width < PULSE_LIMIT) begin
          bad_pulses++;
          $display("FAIL high pulse of %s ending at %0d fs", ps(width), now);
        end
        else if (kind == KIND_OTHER) begin
          bad_pulses++;
          $display("FAIL high pulse of %s matches neither clock, at %0d fs", ps(width), now);
        end
        if (change_open && kind == change_kind && rise_time > change_start) begin
          change_open = 1'b0;
          change_end = rise_time;
          change_ack_ok = (rate_reduced == change_target);
        end
        else if (steady_check && !change_open && kind != current_kind) begin
          bad_pulses++;
          $display("FAIL pulse of the wrong clock at %0d fs", now);
        end
      end
    end
    if (clk_core)
      rise_time = now;
    last_edge = now;
    edge_seen = monitor_on;
  end

  // ==========================================================================
  // Gate overlap monitor
  // ==========================================================================

  // Each gated clock may rise only while the other is low and has been low
  // for at least the pulse limit. This catches pulses that merge at the OR.
  longint fast_fall = 0;
  longint slow_fall = 0;

  always @(negedge dut.clk_fast_gated)
    fast_fall = $time;

  always @(negedge dut.clk_slow_gated)
    slow_fall = $time;

  always @(posedge dut.clk_fast_gated) begin
    if (monitor_on && (dut.clk_slow_gated || $time - slow_fall < PULSE_LIMIT)) begin
      bad_pulses++;
      $display("FAIL fast gate opens %s after the slow gate closed, at %0d fs", ps($time - slow_fall), $time);
    end
  end

  always @(posedge dut.clk_slow_gated) begin
    if (monitor_on && (dut.clk_fast_gated || $time - fast_fall < PULSE_LIMIT)) begin
      bad_pulses++;
      $display("FAIL slow gate opens %s after the fast gate closed, at %0d fs", ps($time - fast_fall), $time);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic wait_slow(input int cycles);
    repeat (cycles) @(posedge clk_528);
  endtask

  // Runs the core for a while and checks that only the expected clock
  // reaches the output.
  task automatic check_steady(input string name);
    int bad_before;
    bad_before = bad_pulses;
    steady_check = 1'b1;
    repeat (24) @(posedge clk_core);
    check(bad_pulses == bad_before && rate_reduced == select_reduced, name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  longint worst_change = 0;
  longint change_time;
  int     bad_before;
  int     scan_errors;
  bit     timed_out;

  initial begin
    void'($urandom(1056));

    // Reset selects full rate
    wait_slow(8);
    reset_n = 1'b1;
    wait_slow(8);
    monitor_on = 1'b1;
    current_kind = KIND_FAST;
    check_steady("full rate after reset");

    // Rate changes requested from the core clock domain
    for (int change = 0; change < CHANGES; change++) begin
      repeat (2 + $urandom_range(30)) @(posedge clk_core);
      bad_before = bad_pulses;
      change_target = ~select_reduced;
      change_kind = change_target ? KIND_SLOW : KIND_FAST;
      change_start = $time;
      change_open = 1'b1;
      select_reduced = change_target;
      timed_out = 1'b0;
      fork
        wait (!change_open);
        begin
          #(CHANGE_TIMEOUT);
          timed_out = 1'b1;
        end
      join_any
      disable fork;
      if (timed_out) begin
        change_open = 1'b0;
        check(1'b0, $sformatf("change %0d did not complete", change));
      end
      else begin
        change_time = change_end - change_start;
        if (change_time > worst_change)
          worst_change = change_time;
        current_kind = change_kind;
        check(change_time <= CHANGE_LIMIT && change_ack_ok && bad_pulses == bad_before,
              $sformatf("change %0d to %s took %s", change, change_target ? "reduced" : "full", ps(change_time)));
      end
    end

    // Requests that reverse in flight, on clk_1056 edges
    steady_check = 1'b0;
    bad_before = bad_pulses;
    for (int toggle = 0; toggle < STRESS_TOGGLES; toggle++) begin
      repeat (1 + $urandom_range(12)) @(posedge clk_1056);
      select_reduced = ~select_reduced;
    end
    wait_slow(24);
    current_kind = select_reduced ? KIND_SLOW : KIND_FAST;
    check_steady("reversed requests leave the requested clock");
    check(bad_pulses == bad_before, "no short pulse under reversed requests");

    // Scan mode passes clk_scan alone
    monitor_on = 1'b0;
    steady_check = 1'b0;
    reset_n = 1'b0;
    wait_slow(8);
    scan_mode = 1'b1;
    repeat (4) @(posedge clk_scan);
    scan_errors = 0;
    repeat (40) begin
      @(clk_scan);
      #1;
      if (clk_core !== clk_scan || dut.clk_fast_gated !== 1'b0 || dut.clk_slow_gated !== 1'b0)
        scan_errors++;
    end
    check(scan_errors == 0, "scan mode passes clk_scan alone");

    // Back to functional operation
    scan_mode = 1'b0;
    select_reduced = 1'b0;
    wait_slow(8);
    reset_n = 1'b1;
    wait_slow(8);
    edge_seen = 1'b0;
    monitor_on = 1'b1;
    current_kind = KIND_FAST;
    check_steady("full rate after scan mode");

    // Summary
    $display("minimum high pulse    %s", ps(min_high));
    $display("minimum low pulse     %s", ps(min_low));
    $display("worst change          %s (%0d.%02d cycles of clk_528)", ps(worst_change),
             worst_change / SLOW_PERIOD, (worst_change % SLOW_PERIOD) * 100 / SLOW_PERIOD);
    $display("short or odd pulses   %0d", bad_pulses);
    $display("clock mux: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || bad_pulses != 0)
      $fatal(1, "clock mux testbench failed");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(64'd20_000 * SLOW_PERIOD);
    $fatal(1, "clock mux testbench timed out");
  end

endmodule
