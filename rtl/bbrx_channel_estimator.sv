// ============================================================================
// bbrx_channel_estimator.sv   Channel estimate update of one word
// ============================================================================

module bbrx_channel_estimator (
  input  logic        clk,
  input  logic        first,
  input  logic [3:0]  ce_reference,
  input  logic [63:0] spectrum_word,
  input  logic [63:0] estimate_word,
  output logic [63:0] estimate_next
);

  // --------------------------------------------------------------------------
  // P = Y * conj(c) for both bins of the word
  // --------------------------------------------------------------------------

  // Bin q is in bits 31:0 and bin q+64 in bits 63:32, in-phase part low.
  // Each part of c is +1 or -1 (bit 0 set: negative in-phase part). P takes
  // 18 bits, because parts of -32768 give +65536.
  logic [1:0][1:0][17:0] product;
  logic [63:0]           estimate_held;
  logic                  first_held;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      automatic logic signed [17:0] y_i = 18'(signed'(spectrum_word[32 * n +: 16]));
      automatic logic signed [17:0] y_q = 18'(signed'(spectrum_word[32 * n + 16 +: 16]));
      case (ce_reference[2 * n +: 2])
        2'b00: begin
          product[n][0] <= y_i + y_q;
          product[n][1] <= y_q - y_i;
        end
        2'b01: begin
          product[n][0] <= y_q - y_i;
          product[n][1] <= -(y_q + y_i);
        end
        2'b10: begin
          product[n][0] <= y_i - y_q;
          product[n][1] <= y_q + y_i;
        end
        default: begin
          product[n][0] <= -(y_i + y_q);
          product[n][1] <= y_i - y_q;
        end
      endcase
    end
    estimate_held <= estimate_word;
    first_held <= first;
  end

  // --------------------------------------------------------------------------
  // H = sat_16(H + (P >>> 1)), from zero on the first symbol of a band
  // --------------------------------------------------------------------------

  logic [63:0] estimate_sum;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      automatic logic signed [16:0] previous = first_held ? 17'sd0 : 17'(signed'(estimate_held[16 * n +: 16]));
      automatic logic signed [16:0] updated = previous + 17'(signed'(product[n / 2][n % 2]) >>> 1);
      if (updated > 17'sd32767) begin
        estimate_sum[16 * n +: 16] <= 16'h7FFF;
      end else if (updated < -17'sd32768) begin
        estimate_sum[16 * n +: 16] <= 16'h8000;
      end else begin
        estimate_sum[16 * n +: 16] <= updated[15:0];
      end
    end
  end

  // The extra register puts the write three cycles behind this module's
  // input, which keeps the writes of a channel buffer on the cycles that its
  // reads leave free.
  always_ff @(posedge clk) begin
    estimate_next <= estimate_sum;
  end

endmodule
