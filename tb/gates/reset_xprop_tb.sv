// ============================================================================
// reset_xprop_tb.sv   Known control outputs after each reset, netlist
// ============================================================================

`timescale 1ps/1fs

module reset_xprop_tb;

  // ==========================================================================
  // Settings (times in ps)
  // ==========================================================================

  localparam real FAST_HALF    = 473.485;
  localparam real APB_HALF     = 5000.0;
  localparam real APB_OFFSET   = 1234.5;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE       = 4;
  localparam int  WATCH        = 8;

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
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [51:0]  scan_in     = '0;
  logic [51:0]  scan_out;

  bbrx dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_1056, clk_528 and clk_66 rise together, as they do at the pins.
  int fast_rises = 0;

  initial begin
    forever begin
      #(FAST_HALF);
      clk_1056 = ~clk_1056;
      if (clk_1056) begin
        clk_528 = ~clk_528;
        if (fast_rises % 8 == 0)
          clk_66 = ~clk_66;
        fast_rises++;
      end
    end
  end

  initial begin
    #(APB_OFFSET);
    forever begin
      #(APB_HALF);
      clk_apb = ~clk_apb;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checks = 0;
  int unknown = 0;

  task automatic check_group(input string group, input string when);
    string names;
    names = "";
    if (group == "decoder" || group == "all") begin
      if ($isunknown(dec_valid))   names = {names, " dec_valid"};
      if ($isunknown(dec_last))    names = {names, " dec_last"};
      if ($isunknown(dec_error))   names = {names, " dec_error"};
    end
    if (group == "apb" || group == "all") begin
      if ($isunknown(apb_pready))  names = {names, " apb_pready"};
      if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    end
    if (group == "converter" || group == "all") begin
      if ($isunknown(afe_band))    names = {names, $sformatf(" afe_band=%b", afe_band)};
      if ($isunknown(afe_gain))    names = {names, $sformatf(" afe_gain=%h", afe_gain)};
    end
    checks++;
    if (names != "") begin
      unknown++;
      if (unknown <= 20)
        $display("FAIL unknown %s:%s at %.3f ns", when, names, $realtime / 1000.0);
    end
  endtask

  // Once every domain has left reset, each output is read at every edge of
  // its clock, through the later resets too.
  bit watching = 1'b0;

  always @(posedge clk_1056)
    if (watching)
      check_group("decoder", "decoder output");

  always @(posedge clk_apb)
    if (watching)
      check_group("apb", "APB output");

  always @(posedge clk_66)
    if (watching)
      check_group("converter", "converter output");

  task automatic cycles_of(input string domain, input int count);
    repeat (count) begin
      case (domain)
        "core": @(posedge clk_528);
        "dec":  @(posedge clk_1056);
        "afe":  @(posedge clk_66);
        "apb":  @(posedge clk_apb);
        default: $fatal(1, "no domain %s", domain);
      endcase
    end
  endtask

  // Release one reset, then check every output for a few cycles once the
  // domain has left reset.
  task automatic release_reset(input string domain);
    case (domain)
      "core": rst_core_n = 1'b1;
      "dec":  rst_dec_n = 1'b1;
      "afe":  rst_afe_n = 1'b1;
      "apb":  rst_apb_n = 1'b1;
    endcase
    cycles_of(domain, SETTLE);
    repeat (WATCH) begin
      cycles_of(domain, 1);
      check_group("all", $sformatf("after the %s reset", domain));
    end
  endtask

  task automatic pulse_reset(input string domain);
    case (domain)
      "core": rst_core_n = 1'b0;
      "dec":  rst_dec_n = 1'b0;
      "afe":  rst_afe_n = 1'b0;
      "apb":  rst_apb_n = 1'b0;
    endcase
    cycles_of(domain, RESET_CYCLES);
    release_reset(domain);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Every domain in reset from the unknown start
    repeat (RESET_CYCLES) @(posedge clk_66);

    // Releases in turn, then each reset alone
    release_reset("apb");
    release_reset("afe");
    release_reset("dec");
    release_reset("core");
    watching = 1'b1;
    cycles_of("afe", 2);
    pulse_reset("core");
    pulse_reset("dec");
    pulse_reset("afe");
    pulse_reset("apb");
    cycles_of("afe", 2);

    $display("dec_valid %b  dec_last %b  dec_error %b  apb_pready %b  apb_pslverr %b  afe_band %b  afe_gain %h",
             dec_valid, dec_last, dec_error, apb_pready, apb_pslverr, afe_band, afe_gain);
    $display("%0d checks, %0d with an unknown output", checks, unknown);
    if (unknown != 0)
      $fatal(1, "xprop-sim: FAIL");
    $display("xprop-sim: PASS");
    $finish;
  end

  initial begin
    #(64'd2_000_000);
    $fatal(1, "xprop-sim: FAIL, timed out");
  end

endmodule
