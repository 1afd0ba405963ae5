// ============================================================================
// bbrx_sincos.sv   Cosine and sine table, 512 steps a turn
// ============================================================================

module bbrx_sincos (
    input  logic               clk,
    input  logic [8:0]         index,
    output logic signed [13:0] cosine,
    output logic signed [13:0] sine
);

    // ------------------------------------------------------------------------
    // Quarter-wave tables, round(8191 cos(2 pi n / 512))
    // ------------------------------------------------------------------------

    function automatic logic [12:0] quarter_cosine(input logic [6:0] offset);
        case (offset)
            7'd0  : quarter_cosine = 13'd8191;
            7'd1  : quarter_cosine = 13'd8190;
            7'd2  : quarter_cosine = 13'd8189;
            7'd3  : quarter_cosine = 13'd8185;
            7'd4  : quarter_cosine = 13'd8181;
            7'd5  : quarter_cosine = 13'd8176;
            7'd6  : quarter_cosine = 13'd8169;
            7'd7  : quarter_cosine = 13'd8161;
            7'd8  : quarter_cosine = 13'd8152;
            7'd9  : quarter_cosine = 13'd8141;
            7'd10 : quarter_cosine = 13'd8129;
            7'd11 : quarter_cosine = 13'd8116;
            7'd12 : quarter_cosine = 13'd8102;
            7'd13 : quarter_cosine = 13'd8087;
            7'd14 : quarter_cosine = 13'd8070;
            7'd15 : quarter_cosine = 13'd8053;
            7'd16 : quarter_cosine = 13'd8034;
            7'd17 : quarter_cosine = 13'd8013;
            7'd18 : quarter_cosine = 13'd7992;
            7'd19 : quarter_cosine = 13'd7969;
            7'd20 : quarter_cosine = 13'd7946;
            7'd21 : quarter_cosine = 13'd7921;
            7'd22 : quarter_cosine = 13'd7894;
            7'd23 : quarter_cosine = 13'd7867;
            7'd24 : quarter_cosine = 13'd7838;
            7'd25 : quarter_cosine = 13'd7809;
            7'd26 : quarter_cosine = 13'd7778;
            7'd27 : quarter_cosine = 13'd7745;
            7'd28 : quarter_cosine = 13'd7712;
            7'd29 : quarter_cosine = 13'd7678;
            7'd30 : quarter_cosine = 13'd7642;
            7'd31 : quarter_cosine = 13'd7605;
            7'd32 : quarter_cosine = 13'd7567;
            7'd33 : quarter_cosine = 13'd7528;
            7'd34 : quarter_cosine = 13'd7488;
            7'd35 : quarter_cosine = 13'd7447;
            7'd36 : quarter_cosine = 13'd7405;
            7'd37 : quarter_cosine = 13'd7361;
            7'd38 : quarter_cosine = 13'd7316;
            7'd39 : quarter_cosine = 13'd7271;
            7'd40 : quarter_cosine = 13'd7224;
            7'd41 : quarter_cosine = 13'd7176;
            7'd42 : quarter_cosine = 13'd7127;
            7'd43 : quarter_cosine = 13'd7077;
            7'd44 : quarter_cosine = 13'd7026;
            7'd45 : quarter_cosine = 13'd6973;
            7'd46 : quarter_cosine = 13'd6920;
            7'd47 : quarter_cosine = 13'd6866;
            7'd48 : quarter_cosine = 13'd6811;
            7'd49 : quarter_cosine = 13'd6754;
            7'd50 : quarter_cosine = 13'd6697;
            7'd51 : quarter_cosine = 13'd6638;
            7'd52 : quarter_cosine = 13'd6579;
            7'd53 : quarter_cosine = 13'd6519;
            7'd54 : quarter_cosine = 13'd6457;
            7'd55 : quarter_cosine = 13'd6395;
            7'd56 : quarter_cosine = 13'd6332;
            7'd57 : quarter_cosine = 13'd6267;
            7'd58 : quarter_cosine = 13'd6202;
            7'd59 : quarter_cosine = 13'd6136;
            7'd60 : quarter_cosine = 13'd6069;
            7'd61 : quarter_cosine = 13'd6001;
            7'd62 : quarter_cosine = 13'd5932;
            7'd63 : quarter_cosine = 13'd5863;
            7'd64 : quarter_cosine = 13'd5792;
            7'd65 : quarter_cosine = 13'd5720;
            7'd66 : quarter_cosine = 13'd5648;
            7'd67 : quarter_cosine = 13'd5575;
            7'd68 : quarter_cosine = 13'd5501;
            7'd69 : quarter_cosine = 13'd5426;
            7'd70 : quarter_cosine = 13'd5350;
            7'd71 : quarter_cosine = 13'd5274;
            7'd72 : quarter_cosine = 13'd5196;
            7'd73 : quarter_cosine = 13'd5118;
            7'd74 : quarter_cosine = 13'd5039;
            7'd75 : quarter_cosine = 13'd4960;
            7'd76 : quarter_cosine = 13'd4879;
            7'd77 : quarter_cosine = 13'd4798;
            7'd78 : quarter_cosine = 13'd4716;
            7'd79 : quarter_cosine = 13'd4634;
            7'd80 : quarter_cosine = 13'd4551;
            7'd81 : quarter_cosine = 13'd4467;
            7'd82 : quarter_cosine = 13'd4382;
            7'd83 : quarter_cosine = 13'd4297;
            7'd84 : quarter_cosine = 13'd4211;
            7'd85 : quarter_cosine = 13'd4124;
            7'd86 : quarter_cosine = 13'd4037;
            7'd87 : quarter_cosine = 13'd3950;
            7'd88 : quarter_cosine = 13'd3861;
            7'd89 : quarter_cosine = 13'd3772;
            7'd90 : quarter_cosine = 13'd3683;
            7'd91 : quarter_cosine = 13'd3593;
            7'd92 : quarter_cosine = 13'd3502;
            7'd93 : quarter_cosine = 13'd3411;
            7'd94 : quarter_cosine = 13'd3319;
            7'd95 : quarter_cosine = 13'd3227;
            7'd96 : quarter_cosine = 13'd3135;
            7'd97 : quarter_cosine = 13'd3041;
            7'd98 : quarter_cosine = 13'd2948;
            7'd99 : quarter_cosine = 13'd2854;
            7'd100: quarter_cosine = 13'd2759;
            7'd101: quarter_cosine = 13'd2665;
            7'd102: quarter_cosine = 13'd2569;
            7'd103: quarter_cosine = 13'd2474;
            7'd104: quarter_cosine = 13'd2378;
            7'd105: quarter_cosine = 13'd2281;
            7'd106: quarter_cosine = 13'd2185;
            7'd107: quarter_cosine = 13'd2088;
            7'd108: quarter_cosine = 13'd1990;
            7'd109: quarter_cosine = 13'd1893;
            7'd110: quarter_cosine = 13'd1795;
            7'd111: quarter_cosine = 13'd1696;
            7'd112: quarter_cosine = 13'd1598;
            7'd113: quarter_cosine = 13'd1499;
            7'd114: quarter_cosine = 13'd1400;
            7'd115: quarter_cosine = 13'd1301;
            7'd116: quarter_cosine = 13'd1202;
            7'd117: quarter_cosine = 13'd1102;
            7'd118: quarter_cosine = 13'd1003;
            7'd119: quarter_cosine = 13'd903;
            7'd120: quarter_cosine = 13'd803;
            7'd121: quarter_cosine = 13'd703;
            7'd122: quarter_cosine = 13'd603;
            7'd123: quarter_cosine = 13'd502;
            7'd124: quarter_cosine = 13'd402;
            7'd125: quarter_cosine = 13'd301;
            7'd126: quarter_cosine = 13'd201;
            7'd127: quarter_cosine = 13'd101;
            default: quarter_cosine = 13'd0;
        endcase
    endfunction

    function automatic logic [12:0] quarter_sine(input logic [6:0] offset);
        case (offset)
            7'd0  : quarter_sine = 13'd0;
            7'd1  : quarter_sine = 13'd101;
            7'd2  : quarter_sine = 13'd201;
            7'd3  : quarter_sine = 13'd301;
            7'd4  : quarter_sine = 13'd402;
            7'd5  : quarter_sine = 13'd502;
            7'd6  : quarter_sine = 13'd603;
            7'd7  : quarter_sine = 13'd703;
            7'd8  : quarter_sine = 13'd803;
            7'd9  : quarter_sine = 13'd903;
            7'd10 : quarter_sine = 13'd1003;
            7'd11 : quarter_sine = 13'd1102;
            7'd12 : quarter_sine = 13'd1202;
            7'd13 : quarter_sine = 13'd1301;
            7'd14 : quarter_sine = 13'd1400;
            7'd15 : quarter_sine = 13'd1499;
            7'd16 : quarter_sine = 13'd1598;
            7'd17 : quarter_sine = 13'd1696;
            7'd18 : quarter_sine = 13'd1795;
            7'd19 : quarter_sine = 13'd1893;
            7'd20 : quarter_sine = 13'd1990;
            7'd21 : quarter_sine = 13'd2088;
            7'd22 : quarter_sine = 13'd2185;
            7'd23 : quarter_sine = 13'd2281;
            7'd24 : quarter_sine = 13'd2378;
            7'd25 : quarter_sine = 13'd2474;
            7'd26 : quarter_sine = 13'd2569;
            7'd27 : quarter_sine = 13'd2665;
            7'd28 : quarter_sine = 13'd2759;
            7'd29 : quarter_sine = 13'd2854;
            7'd30 : quarter_sine = 13'd2948;
            7'd31 : quarter_sine = 13'd3041;
            7'd32 : quarter_sine = 13'd3135;
            7'd33 : quarter_sine = 13'd3227;
            7'd34 : quarter_sine = 13'd3319;
            7'd35 : quarter_sine = 13'd3411;
            7'd36 : quarter_sine = 13'd3502;
            7'd37 : quarter_sine = 13'd3593;
            7'd38 : quarter_sine = 13'd3683;
            7'd39 : quarter_sine = 13'd3772;
            7'd40 : quarter_sine = 13'd3861;
            7'd41 : quarter_sine = 13'd3950;
            7'd42 : quarter_sine = 13'd4037;
            7'd43 : quarter_sine = 13'd4124;
            7'd44 : quarter_sine = 13'd4211;
            7'd45 : quarter_sine = 13'd4297;
            7'd46 : quarter_sine = 13'd4382;
            7'd47 : quarter_sine = 13'd4467;
            7'd48 : quarter_sine = 13'd4551;
            7'd49 : quarter_sine = 13'd4634;
            7'd50 : quarter_sine = 13'd4716;
            7'd51 : quarter_sine = 13'd4798;
            7'd52 : quarter_sine = 13'd4879;
            7'd53 : quarter_sine = 13'd4960;
            7'd54 : quarter_sine = 13'd5039;
            7'd55 : quarter_sine = 13'd5118;
            7'd56 : quarter_sine = 13'd5196;
            7'd57 : quarter_sine = 13'd5274;
            7'd58 : quarter_sine = 13'd5350;
            7'd59 : quarter_sine = 13'd5426;
            7'd60 : quarter_sine = 13'd5501;
            7'd61 : quarter_sine = 13'd5575;
            7'd62 : quarter_sine = 13'd5648;
            7'd63 : quarter_sine = 13'd5720;
            7'd64 : quarter_sine = 13'd5792;
            7'd65 : quarter_sine = 13'd5863;
            7'd66 : quarter_sine = 13'd5932;
            7'd67 : quarter_sine = 13'd6001;
            7'd68 : quarter_sine = 13'd6069;
            7'd69 : quarter_sine = 13'd6136;
            7'd70 : quarter_sine = 13'd6202;
            7'd71 : quarter_sine = 13'd6267;
            7'd72 : quarter_sine = 13'd6332;
            7'd73 : quarter_sine = 13'd6395;
            7'd74 : quarter_sine = 13'd6457;
            7'd75 : quarter_sine = 13'd6519;
            7'd76 : quarter_sine = 13'd6579;
            7'd77 : quarter_sine = 13'd6638;
            7'd78 : quarter_sine = 13'd6697;
            7'd79 : quarter_sine = 13'd6754;
            7'd80 : quarter_sine = 13'd6811;
            7'd81 : quarter_sine = 13'd6866;
            7'd82 : quarter_sine = 13'd6920;
            7'd83 : quarter_sine = 13'd6973;
            7'd84 : quarter_sine = 13'd7026;
            7'd85 : quarter_sine = 13'd7077;
            7'd86 : quarter_sine = 13'd7127;
            7'd87 : quarter_sine = 13'd7176;
            7'd88 : quarter_sine = 13'd7224;
            7'd89 : quarter_sine = 13'd7271;
            7'd90 : quarter_sine = 13'd7316;
            7'd91 : quarter_sine = 13'd7361;
            7'd92 : quarter_sine = 13'd7405;
            7'd93 : quarter_sine = 13'd7447;
            7'd94 : quarter_sine = 13'd7488;
            7'd95 : quarter_sine = 13'd7528;
            7'd96 : quarter_sine = 13'd7567;
            7'd97 : quarter_sine = 13'd7605;
            7'd98 : quarter_sine = 13'd7642;
            7'd99 : quarter_sine = 13'd7678;
            7'd100: quarter_sine = 13'd7712;
            7'd101: quarter_sine = 13'd7745;
            7'd102: quarter_sine = 13'd7778;
            7'd103: quarter_sine = 13'd7809;
            7'd104: quarter_sine = 13'd7838;
            7'd105: quarter_sine = 13'd7867;
            7'd106: quarter_sine = 13'd7894;
            7'd107: quarter_sine = 13'd7921;
            7'd108: quarter_sine = 13'd7946;
            7'd109: quarter_sine = 13'd7969;
            7'd110: quarter_sine = 13'd7992;
            7'd111: quarter_sine = 13'd8013;
            7'd112: quarter_sine = 13'd8034;
            7'd113: quarter_sine = 13'd8053;
            7'd114: quarter_sine = 13'd8070;
            7'd115: quarter_sine = 13'd8087;
            7'd116: quarter_sine = 13'd8102;
            7'd117: quarter_sine = 13'd8116;
            7'd118: quarter_sine = 13'd8129;
            7'd119: quarter_sine = 13'd8141;
            7'd120: quarter_sine = 13'd8152;
            7'd121: quarter_sine = 13'd8161;
            7'd122: quarter_sine = 13'd8169;
            7'd123: quarter_sine = 13'd8176;
            7'd124: quarter_sine = 13'd8181;
            7'd125: quarter_sine = 13'd8185;
            7'd126: quarter_sine = 13'd8189;
            7'd127: quarter_sine = 13'd8190;
            default: quarter_sine = 13'd0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Quadrant folding
    // ------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [6:0]  offset;
    logic [12:0] cosine_quarter;
    logic [12:0] sine_quarter;
    logic [12:0] cosine_magnitude;
    logic [12:0] sine_magnitude;
    logic        cosine_negative;
    logic        sine_negative;

    assign quadrant = index[8:7];
    assign offset = index[6:0];
    assign cosine_quarter = quarter_cosine(offset);
    assign sine_quarter = quarter_sine(offset);
    assign cosine_magnitude = quadrant[0] ? sine_quarter : cosine_quarter;
    assign sine_magnitude = quadrant[0] ? cosine_quarter : sine_quarter;
    assign cosine_negative = quadrant[1] ^ quadrant[0];
    assign sine_negative = quadrant[1];

    always_ff @(posedge clk) begin
        cosine <= cosine_negative ? -14'(cosine_magnitude) : 14'(cosine_magnitude);
        sine <= sine_negative ? -14'(sine_magnitude) : 14'(sine_magnitude);
    end

endmodule
