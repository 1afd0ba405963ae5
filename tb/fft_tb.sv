// ============================================================================
// fft_tb.sv   Unit testbench of the FFT against the model's frames
// ============================================================================

`timescale 1ns/1ps

module fft_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD      = 0.94697;
  localparam real DRIVE_DELAY = 0.001;
  localparam int  MAX_FRAMES  = 64;
  localparam int  BRANCHES    = 4;
  localparam int  PASSES      = 2;
  localparam int  AFTER_ABORT = 8;

  // ==========================================================================
  // Block
  // ==========================================================================

  logic        clk          = 1'b0;
  logic        reset        = 1'b1;
  logic        packet_abort = 1'b0;
  logic        u_valid      = 1'b0;
  logic        u_first      = 1'b0;
  logic [3:0]  u_column     = '0;
  logic [1:0]  u_branch     = '0;
  logic        u_last       = 1'b0;
  logic [23:0] u_token      = '0;
  logic [51:0] u_data       = '0;
  logic        spectrum_write;
  logic [1:0]  spectrum_write_buffer;
  logic [6:0]  spectrum_write_address;
  logic [63:0] spectrum_write_data;
  logic        spectrum_done;
  logic [23:0] spectrum_token;

  bbrx_fft dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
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

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] inputs  [0:128*MAX_FRAMES-1];
  logic [63:0] outputs [0:64*MAX_FRAMES-1];
  logic [31:0] sizes   [0:0];
  int          frames;

  initial begin
    $readmemh("tests/cases/fft/sizes.hex", sizes);
    frames = int'(sizes[0]);
    if (frames < 1 || frames > MAX_FRAMES)
      fail($sformatf("%0d frames do not fit the bench", frames));
    $readmemh("tests/cases/fft/input.hex", inputs, 0, 128 * frames - 1);
    $readmemh("tests/cases/fft/output.hex", outputs, 0, 64 * frames - 1);
  end

  task automatic fail(input string message);
    $display("[%0.1f ns] BENCH FAIL %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // ==========================================================================
  // Branch symbols
  // ==========================================================================

  // Every frame is sent once per pass. The branch and body symbol number
  // step with the frame, so every output buffer and both halves of each are
  // written, and the last branch of each group of four carries the flag.
  localparam int SYMBOLS = PASSES * MAX_FRAMES + AFTER_ABORT;

  int          sent_frame  [SYMBOLS];
  logic [1:0]  sent_branch [SYMBOLS];
  logic [23:0] sent_token  [SYMBOLS];
  int          sent_count = 0;

  function automatic logic [23:0] make_token(input int symbol, input logic last);
    logic [7:0] number;
    number = 8'(symbol / BRANCHES + 6);
    return {number, 2'd2, 2'(symbol % 3), 3'd7, 8'd160, last};
  endfunction

  function automatic logic signed [12:0] part(input logic [15:0] value);
    return value[12:0];
  endfunction

  // Sample n of a frame is 16 n1 + n2, row n1 and column n2. The columns
  // come in four groups of four, each group row by row, and a row of a group
  // in two cycles of two adjacent columns. u_column names the first of them.
  task automatic send_symbol(input int frame, input int symbol);
    logic [31:0] first;
    logic [31:0] second;
    logic        last;

    last = (symbol % BRANCHES) == BRANCHES - 1;
    sent_frame[symbol]  = frame;
    sent_branch[symbol] = 2'(symbol % BRANCHES);
    sent_token[symbol]  = make_token(symbol, last);

    for (int position = 0; position < 64; position++) begin
      int column;
      int row;
      column = 4 * (position / 16) + 2 * (position % 2);
      row    = (position % 16) / 2;
      first  = inputs[128 * frame + 16 * row + column];
      second = inputs[128 * frame + 16 * row + column + 1];
      @(posedge clk);
      #(DRIVE_DELAY);
      u_valid  = 1'b1;
      u_first  = position == 0;
      u_column = 4'(column);
      u_branch = sent_branch[symbol];
      u_last   = last;
      u_token  = sent_token[symbol];
      u_data   = {part(second[31:16]), part(second[15:0]), part(first[31:16]), part(first[15:0])};
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      u_valid = 1'b0;
      u_first = 1'b0;
    end
  endtask

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Writes of one branch symbol come in any address order, 64 of them, and
  // the symbols finish in the order they were sent.
  int checked   = 0;
  int written   = 0;
  int done_seen = 0;
  bit seen [64];

  always @(negedge clk) begin
    if (!reset && spectrum_write === 1'b1)
      check_write();
    if (!reset && spectrum_done === 1'b1)
      check_done();
  end

  task automatic check_write();
    int          frame;
    int          branch;
    int          number;
    int          buffer;
    int          base;
    int          word;
    logic [63:0] want;

    if (checked >= sent_count)
      fail($sformatf("spectrum write to %0d:%0d with no branch symbol outstanding",
                     spectrum_write_buffer, spectrum_write_address));
    frame  = sent_frame[checked];
    branch = sent_branch[checked];
    number = sent_token[checked][23:16];
    buffer = 2 * (number % 2) + branch % 2;
    base   = 64 * (branch / 2);
    word   = int'(spectrum_write_address) - base;

    if (int'(spectrum_write_buffer) != buffer || word < 0 || word > 63)
      fail($sformatf("symbol %0d (frame %0d, branch %0d, k %0d): write to buffer %0d address %0d, expected buffer %0d addresses %0d to %0d",
                     checked, frame, branch, number, spectrum_write_buffer, spectrum_write_address,
                     buffer, base, base + 63));
    if (seen[word])
      fail($sformatf("symbol %0d: address %0d written twice", checked, spectrum_write_address));
    seen[word] = 1'b1;

    want = outputs[64 * frame + word];
    if (spectrum_write_data !== want)
      fail($sformatf("frame %0d word %0d: expected %016h, got %016h", frame, word, want, spectrum_write_data));

    written = written + 1;
    if (written == 64) begin
      written = 0;
      checked = checked + 1;
      for (int i = 0; i < 64; i++)
        seen[i] = 1'b0;
    end
  endtask

  // spectrum_done closes a body symbol, after the branch that carried the
  // last flag has been written.
  task automatic check_done();
    int symbol;
    symbol = BRANCHES * done_seen + BRANCHES - 1;
    if (checked <= symbol)
      fail($sformatf("spectrum_done with %0d of %0d branch symbols written", checked, symbol + 1));
    if (spectrum_token !== sent_token[symbol])
      fail($sformatf("spectrum_done token %06h, expected %06h", spectrum_token, sent_token[symbol]));
    done_seen = done_seen + 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    for (int i = 0; i < 64; i++)
      seen[i] = 1'b0;
    repeat (8) @(posedge clk);
    #(DRIVE_DELAY);
    reset = 1'b0;
    repeat (4) @(posedge clk);

    // Back to back in the first pass, with idle cycles between symbols in
    // the second
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int frame = 0; frame < frames; frame++) begin
        send_symbol(frame, sent_count);
        sent_count = sent_count + 1;
        if (pass == 1)
          idle($urandom_range(20, 0));
      end
    end
    idle(1000);

    // A packet abort halfway through a branch symbol leaves no write of it,
    // and the symbols after it are whole
    for (int position = 0; position < 30; position++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      u_valid  = 1'b1;
      u_first  = position == 0;
      u_column = 4'(position);
      u_data   = {26'h2AA_AAAA, 26'h155_5555};
    end
    @(posedge clk);
    #(DRIVE_DELAY);
    u_valid      = 1'b0;
    u_first      = 1'b0;
    packet_abort = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    packet_abort = 1'b0;
    idle(200);
    for (int frame = 0; frame < AFTER_ABORT; frame++) begin
      send_symbol(frame % frames, sent_count);
      sent_count = sent_count + 1;
    end
    idle(1000);

    if (checked != sent_count)
      fail($sformatf("%0d of %0d branch symbols written", checked, sent_count));
    if (done_seen != sent_count / BRANCHES)
      fail($sformatf("%0d spectrum_done pulses, expected %0d", done_seen, sent_count / BRANCHES));
    $display("%0d branch symbols of %0d frames matched", checked, frames);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(PERIOD * 200000.0);
    fail("watchdog");
  end

endmodule
