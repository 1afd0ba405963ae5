// ============================================================================
// bbrx_twiddle_rom.sv   FFT twiddle factors, 128 steps a turn
// ============================================================================

module bbrx_twiddle_rom (
    input  logic               clk,
    input  logic [6:0]         exponent,
    output logic signed [13:0] cosine,
    output logic signed [13:0] sine
);

    // ------------------------------------------------------------------------
    // Quarter-wave tables, round(8191 cos(2 pi e / 128))
    // ------------------------------------------------------------------------

    function automatic logic [12:0] quarter_cosine(input logic [4:0] offset);
        case (offset)
            5'd0 : quarter_cosine = 13'd8191;
            5'd1 : quarter_cosine = 13'd8181;
            5'd2 : quarter_cosine = 13'd8152;
            5'd3 : quarter_cosine = 13'd8102;
            5'd4 : quarter_cosine = 13'd8034;
            5'd5 : quarter_cosine = 13'd7946;
            5'd6 : quarter_cosine = 13'd7838;
            5'd7 : quarter_cosine = 13'd7712;
            5'd8 : quarter_cosine = 13'd7567;
            5'd9 : quarter_cosine = 13'd7405;
            5'd10: quarter_cosine = 13'd7224;
            5'd11: quarter_cosine = 13'd7026;
            5'd12: quarter_cosine = 13'd6811;
            5'd13: quarter_cosine = 13'd6579;
            5'd14: quarter_cosine = 13'd6332;
            5'd15: quarter_cosine = 13'd6069;
            5'd16: quarter_cosine = 13'd5792;
            5'd17: quarter_cosine = 13'd5501;
            5'd18: quarter_cosine = 13'd5196;
            5'd19: quarter_cosine = 13'd4879;
            5'd20: quarter_cosine = 13'd4551;
            5'd21: quarter_cosine = 13'd4211;
            5'd22: quarter_cosine = 13'd3861;
            5'd23: quarter_cosine = 13'd3502;
            5'd24: quarter_cosine = 13'd3135;
            5'd25: quarter_cosine = 13'd2759;
            5'd26: quarter_cosine = 13'd2378;
            5'd27: quarter_cosine = 13'd1990;
            5'd28: quarter_cosine = 13'd1598;
            5'd29: quarter_cosine = 13'd1202;
            5'd30: quarter_cosine = 13'd803;
            5'd31: quarter_cosine = 13'd402;
            default: quarter_cosine = 13'd0;
        endcase
    endfunction

    function automatic logic [12:0] quarter_sine(input logic [4:0] offset);
        case (offset)
            5'd0 : quarter_sine = 13'd0;
            5'd1 : quarter_sine = 13'd402;
            5'd2 : quarter_sine = 13'd803;
            5'd3 : quarter_sine = 13'd1202;
            5'd4 : quarter_sine = 13'd1598;
            5'd5 : quarter_sine = 13'd1990;
            5'd6 : quarter_sine = 13'd2378;
            5'd7 : quarter_sine = 13'd2759;
            5'd8 : quarter_sine = 13'd3135;
            5'd9 : quarter_sine = 13'd3502;
            5'd10: quarter_sine = 13'd3861;
            5'd11: quarter_sine = 13'd4211;
            5'd12: quarter_sine = 13'd4551;
            5'd13: quarter_sine = 13'd4879;
            5'd14: quarter_sine = 13'd5196;
            5'd15: quarter_sine = 13'd5501;
            5'd16: quarter_sine = 13'd5792;
            5'd17: quarter_sine = 13'd6069;
            5'd18: quarter_sine = 13'd6332;
            5'd19: quarter_sine = 13'd6579;
            5'd20: quarter_sine = 13'd6811;
            5'd21: quarter_sine = 13'd7026;
            5'd22: quarter_sine = 13'd7224;
            5'd23: quarter_sine = 13'd7405;
            5'd24: quarter_sine = 13'd7567;
            5'd25: quarter_sine = 13'd7712;
            5'd26: quarter_sine = 13'd7838;
            5'd27: quarter_sine = 13'd7946;
            5'd28: quarter_sine = 13'd8034;
            5'd29: quarter_sine = 13'd8102;
            5'd30: quarter_sine = 13'd8152;
            5'd31: quarter_sine = 13'd8181;
            default: quarter_sine = 13'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [4:0]  offset;
    logic [12:0] cosine_quarter;
    logic [12:0] sine_quarter;
    logic [12:0] cosine_magnitude;
    logic [12:0] sine_magnitude;
    logic        cosine_negative;
    logic        sine_negative;

    assign quadrant = exponent[6:5];
    assign offset = exponent[4:0];
    assign cosine_quarter = quarter_cosine(offset);
    assign sine_quarter = quarter_sine(offset);

    always_ff @(posedge clk) begin
        cosine_magnitude <= quadrant[0] ? sine_quarter : cosine_quarter;
        sine_magnitude <= quadrant[0] ? cosine_quarter : sine_quarter;
        cosine_negative <= quadrant[1] ^ quadrant[0];
        sine_negative <= quadrant[1];
    end

    // ------------------------------------------------------------------------
    // Sign
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        cosine <= cosine_negative ? -14'(cosine_magnitude) : 14'(cosine_magnitude);
        sine <= sine_negative ? -14'(sine_magnitude) : 14'(sine_magnitude);
    end

endmodule
