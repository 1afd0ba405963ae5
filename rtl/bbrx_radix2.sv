// ============================================================================
// bbrx_radix2.sv   Last FFT stage, sum and difference of two halves
// ============================================================================

module bbrx_radix2 #(
    parameter int WIDTH = 15
) (
    input  logic                    clk,
    input  logic signed [WIDTH-1:0] a_re,
    input  logic signed [WIDTH-1:0] a_im,
    input  logic signed [WIDTH-1:0] b_re,
    input  logic signed [WIDTH-1:0] b_im,
    output logic signed [WIDTH:0]   sum_re,
    output logic signed [WIDTH:0]   sum_im,
    output logic signed [WIDTH:0]   difference_re,
    output logic signed [WIDTH:0]   difference_im
);

    always_ff @(posedge clk) begin
        sum_re <= (WIDTH + 1)'(a_re) + (WIDTH + 1)'(b_re);
        sum_im <= (WIDTH + 1)'(a_im) + (WIDTH + 1)'(b_im);
        difference_re <= (WIDTH + 1)'(a_re) - (WIDTH + 1)'(b_re);
        difference_im <= (WIDTH + 1)'(a_im) - (WIDTH + 1)'(b_im);
    end

endmodule
