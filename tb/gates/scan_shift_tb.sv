// ============================================================================
// scan_shift_tb.sv   Shift test of every scan chain on the netlist
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CHAINS    = 52;
  localparam int LONGEST   = 1024;
  localparam int FLUSH     = LONGEST + 16;
  localparam int PATTERN   = LONGEST + 64;
  localparam int SCAN_HALF = 2500;

  // ==========================================================================
  // Ports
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
  logic [511:0] afe_sample  = '0;
  logic [1:0]   afe_band;
  logic [23:0]  afe_gain;
  logic [63:0]  dec_data;
  logic         dec_valid;
  logic         dec_last;
  logic         dec_error;
  logic         dec_ready   = 1'b0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode   = 1'b1;
  logic         scan_en     = 1'b1;
  logic [51:0]  scan_in     = 'x;
  logic [51:0]  scan_out;

  bbrx dut (.*);

  // Functional clocks stay low, because shift mode clocks every scanned
  // register from clk_scan.
  initial begin
    forever begin
      #(SCAN_HALF);
      clk_scan = ~clk_scan;
    end
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  logic [31:0] table_entry [CHAINS];
  int          expected_length [CHAINS];
  bit          expected_invert [CHAINS];

  // ==========================================================================
  // Measurement
  // ==========================================================================

  bit [PATTERN-1:0] pattern [CHAINS];
  int  known_from [CHAINS];
  int  arrival [CHAINS];
  bit  flushed [CHAINS];
  int  wrong_bits [CHAINS];
  int  failures = 0;

  // One maximal-length sequence, taken at a different offset for each
  // chain, with a leading one that marks its arrival after the flush.
  function automatic void make_patterns();
    bit [15:0] state;
    state = 16'hace1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int skip = 0; skip < 37 * chain + 1; skip++)
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      for (int position = 0; position < PATTERN; position++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][position] = (position == 0) ? 1'b1 : state[0];
      end
    end
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // scan_in changes on the falling edge, and scan_out is read just before
  // the next rising edge.
  task automatic shift(input logic [51:0] value);
    @(negedge clk_scan);
    scan_in = value;
    @(posedge clk_scan);
    #(SCAN_HALF / 2);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string table_file;
  logic [51:0] value;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL no chain table given (+chains=FILE)");
      $fatal(1, "scan shift testbench has no chain table");
    end
    for (int chain = 0; chain < CHAINS; chain++)
      table_entry[chain] = 32'hffff_ffff;
    $readmemh(table_file, table_entry);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (table_entry[chain] === 32'hffff_ffff || $isunknown(table_entry[chain]))
        $fatal(1, "chain table %s has no entry for chain %0d", table_file, chain);
      expected_length[chain] = table_entry[chain][15:0];
      expected_invert[chain] = table_entry[chain][16];
      known_from[chain] = -1;
      arrival[chain] = -1;
      wrong_bits[chain] = 0;
    end
    make_patterns();

    // Flush with zeros from the unknown start. A chain's output becomes
    // known after as many edges as it has registers.
    for (int cycle = 1; cycle <= FLUSH; cycle++) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(scan_out[chain]))
          known_from[chain] = -1;
        else if (known_from[chain] < 0)
          known_from[chain] = cycle;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      flushed[chain] = scan_out[chain];

    // Pattern, with its leading one opposite to the flushed value
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = pattern[chain][cycle];
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && scan_out[chain] !== flushed[chain])
          arrival[chain] = cycle + 1;
        if (arrival[chain] > 0) begin
          if (scan_out[chain] !== (pattern[chain][cycle + 1 - arrival[chain]] ^ flushed[chain]))
            wrong_bits[chain]++;
        end
      end
    end

    // ========================================================================
    // Results
    // ========================================================================

    $display("chain  expected  from X  arrival  inversion  wrong bits");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %8d  %6d  %7d  %9d  %10d", chain, expected_length[chain], known_from[chain],
               arrival[chain], flushed[chain], wrong_bits[chain]);
      if (known_from[chain] < 0 || $isunknown(scan_out[chain]))
        fail($sformatf("chain %0d never shows a known value", chain));
      else if (arrival[chain] < 0)
        fail($sformatf("chain %0d never passes the pattern", chain));
      else if (expected_length[chain] == 0)
        fail($sformatf("chain %0d passes the pattern in %0d cycles, but its trace in the netlist is broken",
                       chain, arrival[chain]));
      else begin
        if (known_from[chain] != expected_length[chain] || arrival[chain] != expected_length[chain])
          fail($sformatf("chain %0d is %0d registers long (%0d from the unknown start), expected %0d",
                         chain, arrival[chain], known_from[chain], expected_length[chain]));
        if (flushed[chain] != expected_invert[chain])
          fail($sformatf("chain %0d %s its data, expected the opposite", chain,
                         flushed[chain] ? "inverts" : "keeps"));
        if (wrong_bits[chain] != 0)
          fail($sformatf("chain %0d corrupts %0d bits of the pattern", chain, wrong_bits[chain]));
      end
    end

    if (failures != 0)
      $fatal(1, "scan-sim: FAIL, %0d faults", failures);
    $display("scan-sim: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
