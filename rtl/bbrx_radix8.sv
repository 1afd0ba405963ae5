// ============================================================================
// bbrx_radix8.sv   Streaming radix-8 butterfly, single-path delay feedback
// ============================================================================

module bbrx_radix8 #(
    parameter int IN_WIDTH = 13,
    parameter int INTERLEAVE_BITS = 1,
    parameter int SIDE_WIDTH = 1,
    parameter int LOOKAHEAD = 3
) (
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                flush,

    input  logic                                in_valid,
    input  logic [INTERLEAVE_BITS+2:0]          in_index,
    input  logic [SIDE_WIDTH-1:0]               in_side,
    input  logic [1:0][IN_WIDTH-1:0]            in_re,
    input  logic [1:0][IN_WIDTH-1:0]            in_im,

    output logic                                early_valid,
    output logic [2:0]                          early_k,
    output logic [SIDE_WIDTH-1:0]               early_side,

    output logic [1:0][IN_WIDTH+3:0]            out_re,
    output logic [1:0][IN_WIDTH+3:0]            out_im
);

    localparam int TOP = INTERLEAVE_BITS + 2;
    localparam int SPAN = 1 << INTERLEAVE_BITS;
    localparam int DELAY1 = 4 * SPAN;
    localparam int DELAY2 = 2 * SPAN;
    localparam int DELAY3 = SPAN;
    localparam int WIDTH1 = IN_WIDTH + 1;
    localparam int WIDTH_SUM = IN_WIDTH + 2;
    localparam int WIDTH_PRODUCT = WIDTH_SUM + 13;
    localparam int WIDTH2 = IN_WIDTH + 3;
    localparam int WIDTH3 = IN_WIDTH + 4;
    localparam int TAP_ROTATE = DELAY1 + 1;
    localparam int TAP_LEVEL2 = TAP_ROTATE + 3;
    localparam int TAP_LEVEL3 = TAP_LEVEL2 + DELAY2 + 1;
    localparam int LATENCY = TAP_LEVEL3 + DELAY3 + 1;
    localparam int EARLY = LATENCY - LOOKAHEAD;
    localparam int DEPTH = (EARLY > TAP_LEVEL3) ? EARLY : TAP_LEVEL3;

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    // The data of every level leaves with the tag that entered that level's
    // delay line, so a shift register of input tags labels each level.
    typedef struct packed {
        logic                  valid;
        logic [TOP:0]          index;
        logic [SIDE_WIDTH-1:0] side;
    } tag_t;

    tag_t tags [DEPTH+1];

    assign tags[0] = '{valid: in_valid, index: in_index, side: in_side};

    always_ff @(posedge clk) begin
        for (int i = 1; i <= DEPTH; i++) begin
            if (reset || flush) begin
                tags[i].valid <= 1'b0;
            end else begin
                tags[i].valid <= tags[i-1].valid;
            end
            tags[i].index <= tags[i-1].index;
            tags[i].side <= tags[i-1].side;
        end
    end

    // ------------------------------------------------------------------------
    // Level controls
    // ------------------------------------------------------------------------

    logic       butterfly1;
    logic       rotate_difference;
    logic [1:0] rotate_row;
    logic       butterfly2;
    logic       butterfly3;
    logic       turn3;

    assign butterfly1 = in_valid && in_index[TOP];
    assign rotate_difference = tags[TAP_ROTATE].index[TOP];
    assign rotate_row = tags[TAP_ROTATE].index[TOP-1:TOP-2];
    assign butterfly2 = tags[TAP_LEVEL2].valid && tags[TAP_LEVEL2].index[TOP-1];
    assign butterfly3 = tags[TAP_LEVEL3].valid && tags[TAP_LEVEL3].index[TOP-2];
    assign turn3 = tags[TAP_LEVEL3].index[TOP-1];

    // ------------------------------------------------------------------------
    // Scaling by 5793 / 8192
    // ------------------------------------------------------------------------

    // Carry-save rows with the rounding constant. Unscaled values are placed
    // 13 bits up, so the same final add and shift pass them unchanged.
    function automatic logic [1:0][WIDTH_PRODUCT-1:0] scale_rows(
        input logic signed [WIDTH_SUM-1:0] value,
        input logic                        scale
    );
        logic [6:0][WIDTH_PRODUCT-1:0] rows;
        logic [WIDTH_PRODUCT-1:0]      extended;
        logic [WIDTH_PRODUCT-1:0]      x;
        logic [WIDTH_PRODUCT-1:0]      y;
        logic [WIDTH_PRODUCT-1:0]      z;
        int count;
        int next;
        extended = WIDTH_PRODUCT'(value);
        if (scale) begin
            rows[0] = extended << 12;
            rows[1] = extended << 10;
            rows[2] = extended << 9;
            rows[3] = extended << 7;
            rows[4] = extended << 5;
            rows[5] = extended;
            rows[6] = WIDTH_PRODUCT'(4096);
        end else begin
            rows = '0;
            rows[0] = extended << 13;
        end
        count = 7;
        for (int level = 0; level < 4; level++) begin
            if (count > 2) begin
                next = 0;
                for (int i = 0; i < 7; i += 3) begin
                    if (i + 2 < count) begin
                        x = rows[i];
                        y = rows[i+1];
                        z = rows[i+2];
                        rows[next] = x ^ y ^ z;
                        rows[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
                        next = next + 2;
                    end else if (i < count) begin
                        rows[next] = rows[i];
                        next = next + 1;
                        if (i + 1 < count) begin
                            rows[next] = rows[i+1];
                            next = next + 1;
                        end
                    end
                end
                count = next;
            end
        end
        return {rows[1], rows[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Datapath of each path
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 2; p++) begin : g_path

        // Level 1: rows m and m+4

        logic signed [WIDTH1-1:0] line1_re [DELAY1];
        logic signed [WIDTH1-1:0] line1_im [DELAY1];
        logic signed [WIDTH1-1:0] level1_re;
        logic signed [WIDTH1-1:0] level1_im;

        always_ff @(posedge clk) begin
            for (int i = 1; i < DELAY1; i++) begin
                line1_re[i] <= line1_re[i-1];
                line1_im[i] <= line1_im[i-1];
            end
            if (butterfly1) begin
                line1_re[0] <= line1_re[DELAY1-1] - WIDTH1'(signed'(in_re[p]));
                line1_im[0] <= line1_im[DELAY1-1] - WIDTH1'(signed'(in_im[p]));
                level1_re <= line1_re[DELAY1-1] + WIDTH1'(signed'(in_re[p]));
                level1_im <= line1_im[DELAY1-1] + WIDTH1'(signed'(in_im[p]));
            end else begin
                line1_re[0] <= WIDTH1'(signed'(in_re[p]));
                line1_im[0] <= WIDTH1'(signed'(in_im[p]));
                level1_re <= line1_re[DELAY1-1];
                level1_im <= line1_im[DELAY1-1];
            end
        end

        // Rotation of the differences by W8^m

        // Rows 1 and 3 take a sum or difference of the parts ahead of the
        // 1/sqrt(2) scaling, and row 2 is turned by -j exactly.
        logic signed [WIDTH_SUM-1:0] presum_re;
        logic signed [WIDTH_SUM-1:0] presum_im;
        logic                        presum_scale;

        always_ff @(posedge clk) begin
            presum_scale <= 1'b0;
            if (rotate_difference && (rotate_row == 2'd1)) begin
                presum_re <= WIDTH_SUM'(level1_re) + WIDTH_SUM'(level1_im);
                presum_im <= WIDTH_SUM'(level1_im) - WIDTH_SUM'(level1_re);
                presum_scale <= 1'b1;
            end else if (rotate_difference && (rotate_row == 2'd3)) begin
                presum_re <= WIDTH_SUM'(level1_im) - WIDTH_SUM'(level1_re);
                presum_im <= ~WIDTH_SUM'(level1_re) + ~WIDTH_SUM'(level1_im) + WIDTH_SUM'(2);
                presum_scale <= 1'b1;
            end else if (rotate_difference && (rotate_row == 2'd2)) begin
                presum_re <= WIDTH_SUM'(level1_im);
                presum_im <= -WIDTH_SUM'(level1_re);
            end else begin
                presum_re <= WIDTH_SUM'(level1_re);
                presum_im <= WIDTH_SUM'(level1_im);
            end
        end

        logic [1:0][WIDTH_PRODUCT-1:0] scaled_re;
        logic [1:0][WIDTH_PRODUCT-1:0] scaled_im;

        always_ff @(posedge clk) begin
            scaled_re <= scale_rows(presum_re, presum_scale);
            scaled_im <= scale_rows(presum_im, presum_scale);
        end

        logic signed [WIDTH_SUM-1:0] rotated_re;
        logic signed [WIDTH_SUM-1:0] rotated_im;

        always_ff @(posedge clk) begin
            rotated_re <= signed'(WIDTH_SUM'((scaled_re[0] + scaled_re[1]) >> 13));
            rotated_im <= signed'(WIDTH_SUM'((scaled_im[0] + scaled_im[1]) >> 13));
        end

        // Level 2: rows m and m+2

        logic signed [WIDTH2-1:0] line2_re [DELAY2];
        logic signed [WIDTH2-1:0] line2_im [DELAY2];
        logic signed [WIDTH2-1:0] level2_re;
        logic signed [WIDTH2-1:0] level2_im;

        always_ff @(posedge clk) begin
            for (int i = 1; i < DELAY2; i++) begin
                line2_re[i] <= line2_re[i-1];
                line2_im[i] <= line2_im[i-1];
            end
            if (butterfly2) begin
                line2_re[0] <= line2_re[DELAY2-1] - WIDTH2'(rotated_re);
                line2_im[0] <= line2_im[DELAY2-1] - WIDTH2'(rotated_im);
                level2_re <= line2_re[DELAY2-1] + WIDTH2'(rotated_re);
                level2_im <= line2_im[DELAY2-1] + WIDTH2'(rotated_im);
            end else begin
                line2_re[0] <= WIDTH2'(rotated_re);
                line2_im[0] <= WIDTH2'(rotated_im);
                level2_re <= line2_re[DELAY2-1];
                level2_im <= line2_im[DELAY2-1];
            end
        end

        // Level 3: rows m and m+1

        // The second value of the odd pairs is turned by -j, which only
        // swaps the parts and the signs of the two adds.
        logic signed [WIDTH3-1:0] line3_re [DELAY3];
        logic signed [WIDTH3-1:0] line3_im [DELAY3];

        always_ff @(posedge clk) begin
            for (int i = 1; i < DELAY3; i++) begin
                line3_re[i] <= line3_re[i-1];
                line3_im[i] <= line3_im[i-1];
            end
            if (butterfly3 && turn3) begin
                line3_re[0] <= line3_re[DELAY3-1] - WIDTH3'(level2_im);
                line3_im[0] <= line3_im[DELAY3-1] + WIDTH3'(level2_re);
                out_re[p] <= line3_re[DELAY3-1] + WIDTH3'(level2_im);
                out_im[p] <= line3_im[DELAY3-1] - WIDTH3'(level2_re);
            end else if (butterfly3) begin
                line3_re[0] <= line3_re[DELAY3-1] - WIDTH3'(level2_re);
                line3_im[0] <= line3_im[DELAY3-1] - WIDTH3'(level2_im);
                out_re[p] <= line3_re[DELAY3-1] + WIDTH3'(level2_re);
                out_im[p] <= line3_im[DELAY3-1] + WIDTH3'(level2_im);
            end else begin
                line3_re[0] <= WIDTH3'(level2_re);
                line3_im[0] <= WIDTH3'(level2_im);
                out_re[p] <= line3_re[DELAY3-1];
                out_im[p] <= line3_im[DELAY3-1];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Output order
    // ------------------------------------------------------------------------

    // Output k is the bit reversal of the three row bits of its tag. The
    // labels are given LOOKAHEAD cycles ahead of the data they describe, so
    // that a twiddle lookup can start early.
    assign early_valid = tags[EARLY].valid;
    assign early_side = tags[EARLY].side;
    assign early_k = {tags[EARLY].index[TOP-2],
                      tags[EARLY].index[TOP-1],
                      tags[EARLY].index[TOP]};

endmodule
