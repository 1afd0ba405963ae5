// ============================================================================
// bbrx_complex_mult.sv   Pipelined complex multiplier, Booth radix 4
// ============================================================================

module bbrx_complex_mult #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                            clk,
    input  logic                            enable,
    input  logic                            conjugate_b,
    input  logic signed [A_WIDTH-1:0]       a_re,
    input  logic signed [A_WIDTH-1:0]       a_im,
    input  logic signed [B_WIDTH-1:0]       b_re,
    input  logic signed [B_WIDTH-1:0]       b_im,
    output logic signed [A_WIDTH+B_WIDTH:0] p_re,
    output logic signed [A_WIDTH+B_WIDTH:0] p_im
);

    localparam int P = A_WIDTH + B_WIDTH + 1;
    localparam int DIGITS = (B_WIDTH + 1) / 2;
    localparam int ROWS = 2 * DIGITS + 3;
    localparam int LEVELS = 8;

    // ------------------------------------------------------------------------
    // Booth digits
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic negative;
        logic one;
        logic two;
    } digit_t;

    function automatic digit_t [DIGITS-1:0] booth_digits(input logic [B_WIDTH-1:0] value);
        logic [2*DIGITS:0] padded;
        digit_t [DIGITS-1:0] digits;
        padded = {(2 * DIGITS)'(signed'(value)), 1'b0};
        for (int j = 0; j < DIGITS; j++) begin
            digits[j].negative = padded[2*j+2];
            digits[j].one = padded[2*j+1] ^ padded[2*j];
            digits[j].two = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j])
                          | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
        end
        return digits;
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: operands and recoded multipliers
    // ------------------------------------------------------------------------

    logic signed [A_WIDTH-1:0] stage1_a_re;
    logic signed [A_WIDTH-1:0] stage1_a_im;
    digit_t [DIGITS-1:0]       stage1_digits_re;
    digit_t [DIGITS-1:0]       stage1_digits_im;
    logic                      stage1_conjugate;

    always_ff @(posedge clk) begin
        if (enable) begin
            stage1_a_re <= a_re;
            stage1_a_im <= a_im;
            stage1_digits_re <= booth_digits(b_re);
            stage1_digits_im <= booth_digits(b_im);
            stage1_conjugate <= conjugate_b;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: partial products reduced to carry-save form
    // ------------------------------------------------------------------------

    // Each Booth row keeps A_WIDTH+1 bits with its sign bit inverted, and the
    // sign extensions of all rows are folded into one constant row.
    function automatic logic [ROWS-1:0][P-1:0] product_rows(
        input logic signed [A_WIDTH-1:0] first_a,
        input digit_t [DIGITS-1:0]       first_digits,
        input logic                      first_negate,
        input logic signed [A_WIDTH-1:0] second_a,
        input digit_t [DIGITS-1:0]       second_digits,
        input logic                      second_negate
    );
        logic [ROWS-1:0][P-1:0] rows;
        logic [A_WIDTH:0]       magnitude;
        logic [A_WIDTH:0]       value;
        logic                   negative;
        logic [P-1:0]           constant;
        rows = '0;
        constant = '0;
        for (int j = 0; j < 2 * DIGITS; j++) begin
            if (j < DIGITS) begin
                negative = first_digits[j].negative ^ first_negate;
                magnitude = first_digits[j].one ? (A_WIDTH + 1)'(first_a)
                          : first_digits[j].two ? {first_a, 1'b0} : '0;
            end else begin
                negative = second_digits[j-DIGITS].negative ^ second_negate;
                magnitude = second_digits[j-DIGITS].one ? (A_WIDTH + 1)'(second_a)
                          : second_digits[j-DIGITS].two ? {second_a, 1'b0} : '0;
            end
            value = negative ? ~magnitude : magnitude;
            rows[j] = P'({~value[A_WIDTH], value[A_WIDTH-1:0]}) << (2 * (j % DIGITS));
            rows[2*DIGITS+j/DIGITS][2*(j%DIGITS)] = negative;
            constant = constant - (P'(1) << (A_WIDTH + 2 * (j % DIGITS)));
        end
        rows[ROWS-1] = constant;
        return rows;
    endfunction

    // Wallace tree of 3:2 compressors down to a sum and a carry row
    function automatic logic [1:0][P-1:0] reduce(input logic [ROWS-1:0][P-1:0] rows);
        logic [ROWS-1:0][P-1:0] work;
        logic [P-1:0]           x;
        logic [P-1:0]           y;
        logic [P-1:0]           z;
        int count;
        int next;
        work = rows;
        count = ROWS;
        for (int level = 0; level < LEVELS; level++) begin
            if (count > 2) begin
                next = 0;
                for (int i = 0; i < ROWS; i += 3) begin
                    if (i + 2 < count) begin
                        x = work[i];
                        y = work[i+1];
                        z = work[i+2];
                        work[next] = x ^ y ^ z;
                        work[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
                        next = next + 2;
                    end else if (i < count) begin
                        work[next] = work[i];
                        next = next + 1;
                        if (i + 1 < count) begin
                            work[next] = work[i+1];
                            next = next + 1;
                        end
                    end
                end
                count = next;
            end
        end
        return {work[1], work[0]};
    endfunction

    logic [1:0][P-1:0] stage2_re;
    logic [1:0][P-1:0] stage2_im;

    always_ff @(posedge clk) begin
        if (enable) begin
            stage2_re <= reduce(product_rows(stage1_a_re, stage1_digits_re, 1'b0,
                                             stage1_a_im, stage1_digits_im, ~stage1_conjugate));
            stage2_im <= reduce(product_rows(stage1_a_im, stage1_digits_re, 1'b0,
                                             stage1_a_re, stage1_digits_im, stage1_conjugate));
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: final add
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (enable) begin
            p_re <= signed'(stage2_re[0] + stage2_re[1]);
            p_im <= signed'(stage2_im[0] + stage2_im[1]);
        end
    end

endmodule
