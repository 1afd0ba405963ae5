// ============================================================================
// bbrx_fft.sv   128-point FFT, radix 8, 8 and 2
// ============================================================================

module bbrx_fft (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        packet_abort,

    input  logic        u_valid,
    input  logic        u_first,
    input  logic [3:0]  u_column,
    input  logic [1:0]  u_branch,
    input  logic        u_last,
    input  logic [23:0] u_token,
    input  logic [51:0] u_data,

    output logic        spectrum_write,
    output logic [1:0]  spectrum_write_buffer,
    output logic [6:0]  spectrum_write_address,
    output logic [63:0] spectrum_write_data,
    output logic        spectrum_done,
    output logic [23:0] spectrum_token
);

    localparam int U_WIDTH = 13;
    localparam int A_WIDTH = U_WIDTH + 4;
    localparam int B_WIDTH = 14;
    localparam int C_WIDTH = B_WIDTH + 4;
    localparam int D_WIDTH = 15;
    localparam int W_WIDTH = 14;
    localparam int P_WIDTH = C_WIDTH + W_WIDTH + 1;
    localparam int TOKEN_NUMBER = 16;

    logic flush;

    assign flush = reset || packet_abort;

    // ========================================================================
    // Input register
    // ========================================================================

    logic                      in_valid;
    logic [5:0]                in_position;
    logic [3:0]                in_column;
    logic                      in_frame;
    logic signed [U_WIDTH-1:0] in_re [2];
    logic signed [U_WIDTH-1:0] in_im [2];
    logic [5:0]                next_position;
    logic                      write_frame;

    // Branch symbol details by stage buffer frame
    logic [1:0]  frame_branch [2];
    logic        frame_last [2];
    logic [23:0] frame_token [2];

    always_ff @(posedge clk) begin
        if (flush) begin
            in_valid <= 1'b0;
            next_position <= '0;
            write_frame <= 1'b0;
        end else begin
            in_valid <= u_valid;
            if (u_valid) begin
                next_position <= u_first ? 6'd1 : next_position + 6'd1;
            end
            if (u_valid && u_first) begin
                write_frame <= ~write_frame;
            end
        end
    end

    always_ff @(posedge clk) begin
        in_position <= u_first ? 6'd0 : next_position;
        in_column <= u_column;
        in_frame <= u_first ? ~write_frame : write_frame;
        in_re[0] <= signed'(u_data[12:0]);
        in_im[0] <= signed'(u_data[25:13]);
        in_re[1] <= signed'(u_data[38:26]);
        in_im[1] <= signed'(u_data[51:39]);
        if (u_valid && u_first) begin
            frame_branch[~write_frame] <= u_branch;
            frame_last[~write_frame] <= u_last;
            frame_token[~write_frame] <= u_token;
        end
    end

    // ========================================================================
    // Stage 1: radix 8 over n1, two columns a path
    // ========================================================================

    // Path 0 takes lanes 0 and 2 of each row, path 1 lanes 1 and 3, so the
    // column of path 1 is always one above that of path 0.
    typedef struct packed {
        logic       frame;
        logic       last;
        logic [3:0] column;
    } stage1_side_t;

    stage1_side_t              stage1_in_side;
    logic                      stage1_valid;
    logic [2:0]                stage1_k;
    stage1_side_t              stage1_side;
    logic [1:0][A_WIDTH-1:0]   stage1_re;
    logic [1:0][A_WIDTH-1:0]   stage1_im;

    assign stage1_in_side = '{frame: in_frame, last: in_position == 6'd63, column: in_column};

    bbrx_radix8 #(
        .IN_WIDTH        (U_WIDTH),
        .INTERLEAVE_BITS (1),
        .SIDE_WIDTH      ($bits(stage1_side_t)),
        .LOOKAHEAD       (3)
    ) u_stage1_radix (
        .clk         (clk),
        .reset       (reset),
        .flush       (packet_abort),
        .in_valid    (in_valid),
        .in_index    (in_position[3:0]),
        .in_side     (stage1_in_side),
        .in_re       ({in_re[1], in_re[0]}),
        .in_im       ({in_im[1], in_im[0]}),
        .early_valid (stage1_valid),
        .early_k     (stage1_k),
        .early_side  (stage1_side),
        .out_re      (stage1_re),
        .out_im      (stage1_im)
    );

    // ------------------------------------------------------------------------
    // Stage 1 twiddles W(n2 k1)
    // ------------------------------------------------------------------------

    logic [6:0]                stage1_exponent [2];
    logic signed [W_WIDTH-1:0] stage1_cosine [2];
    logic signed [W_WIDTH-1:0] stage1_sine [2];

    always_ff @(posedge clk) begin
        stage1_exponent[0] <= 7'(stage1_side.column * stage1_k);
        stage1_exponent[1] <= 7'(4'(stage1_side.column + 4'd1) * stage1_k);
    end

    logic signed [A_WIDTH+W_WIDTH:0] stage1_product_re [2];
    logic signed [A_WIDTH+W_WIDTH:0] stage1_product_im [2];

    for (genvar p = 0; p < 2; p++) begin : g_stage1_twiddle
        bbrx_twiddle_rom u_rom (
            .clk      (clk),
            .exponent (stage1_exponent[p]),
            .cosine   (stage1_cosine[p]),
            .sine     (stage1_sine[p])
        );

        bbrx_complex_mult #(
            .A_WIDTH (A_WIDTH),
            .B_WIDTH (W_WIDTH)
        ) u_mult (
            .clk         (clk),
            .enable      (1'b1),
            .conjugate_b (1'b1),
            .a_re        (signed'(stage1_re[p])),
            .a_im        (signed'(stage1_im[p])),
            .b_re        (stage1_cosine[p]),
            .b_im        (stage1_sine[p]),
            .p_re        (stage1_product_re[p]),
            .p_im        (stage1_product_im[p])
        );
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    // Rounds (v + 2^14) >>> 15 and clamps to the given width. The range test
    // works on v >>> 14, ahead of the increment, so it runs beside the add.
    function automatic logic [D_WIDTH-1:0] round_saturate(
        input logic signed [P_WIDTH-1:0] value,
        input int                        width
    );
        logic signed [P_WIDTH-15:0] coarse;
        logic signed [P_WIDTH-15:0] high;
        logic signed [P_WIDTH-15:0] low;
        logic [D_WIDTH-1:0]         rounded;
        coarse = (P_WIDTH - 14)'(value >>> 14);
        high = (P_WIDTH - 14)'((1 << width) - 1);
        low = -(P_WIDTH - 14)'((1 << width) + 1);
        rounded = D_WIDTH'((coarse + (P_WIDTH - 14)'(1)) >>> 1);
        if (coarse >= high) begin
            return D_WIDTH'((1 << (width - 1)) - 1);
        end else if (coarse <= low) begin
            return D_WIDTH'(-(1 << (width - 1)));
        end else begin
            return D_WIDTH'(rounded);
        end
    endfunction

    typedef struct packed {
        logic       valid;
        logic [2:0] k;
        logic       frame;
        logic       last;
        logic [3:0] column;
    } stage1_tag_t;

    stage1_tag_t               stage1_tags [7];
    logic signed [B_WIDTH-1:0] write_re [2];
    logic signed [B_WIDTH-1:0] write_im [2];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 7; i++) begin
            if (i == 0) begin
                stage1_tags[i] <= '{valid: stage1_valid, k: stage1_k, frame: stage1_side.frame,
                                    last: stage1_side.last, column: stage1_side.column};
            end else begin
                stage1_tags[i] <= stage1_tags[i-1];
            end
            if (flush) begin
                stage1_tags[i].valid <= 1'b0;
            end
        end
        for (int p = 0; p < 2; p++) begin
            write_re[p] <= B_WIDTH'(round_saturate(P_WIDTH'(stage1_product_re[p]), B_WIDTH));
            write_im[p] <= B_WIDTH'(round_saturate(P_WIDTH'(stage1_product_im[p]), B_WIDTH));
        end
    end

    // ========================================================================
    // Stage buffers
    // ========================================================================

    // B[k1][n2] lies in bank k1[0] ^ n2[0] at address {k1, n2[3:1]}. Two
    // columns of a write differ in n2[0], and the two butterflies read
    // together differ in m2 = n2[0], so each bank takes one access a cycle.
    stage1_tag_t write_tag;
    logic        write_bank;
    logic [2:0]  write_next_pair;
    logic [5:0]  write_address [2];
    logic [27:0] write_word [2];

    assign write_tag = stage1_tags[6];
    assign write_bank = write_tag.k[0] ^ write_tag.column[0];
    assign write_address[0] = {write_tag.k, write_tag.column[3:1]};
    assign write_next_pair = write_tag.column[3:1] + 3'(write_tag.column[0]);
    assign write_address[1] = {write_tag.k, write_next_pair};
    assign write_word[0] = {write_im[0], write_re[0]};
    assign write_word[1] = {write_im[1], write_re[1]};

    logic       read_active;
    logic       read_frame;
    logic [5:0] read_count;
    logic       frame_complete;

    assign frame_complete = write_tag.valid && write_tag.last;

    logic        ram_chip_enable [4];
    logic        ram_write_enable [4];
    logic [5:0]  ram_address [4];
    logic [27:0] ram_write_data [4];
    logic [27:0] ram_read_data [4];

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            ram_write_enable[r] = write_tag.valid && (write_tag.frame == r[1]);
            ram_chip_enable[r] = ram_write_enable[r] || (read_active && (read_frame == r[1]));
            if (ram_write_enable[r] && ((write_bank == r[0]) == 1'b1)) begin
                ram_address[r] = write_address[0];
                ram_write_data[r] = write_word[0];
            end else if (ram_write_enable[r]) begin
                ram_address[r] = write_address[1];
                ram_write_data[r] = write_word[1];
            end else begin
                ram_address[r] = read_count;
                ram_write_data[r] = write_word[0];
            end
        end
    end

    bbrx_sram_64x28 u_stage_ram0 (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (ram_chip_enable[0]),
        .write_enable (ram_write_enable[0]),
        .address      (ram_address[0]),
        .write_data   (ram_write_data[0]),
        .read_data    (ram_read_data[0])
    );

    bbrx_sram_64x28 u_stage_ram1 (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (ram_chip_enable[1]),
        .write_enable (ram_write_enable[1]),
        .address      (ram_address[1]),
        .write_data   (ram_write_data[1]),
        .read_data    (ram_read_data[1])
    );

    bbrx_sram_64x28 u_stage_ram2 (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (ram_chip_enable[2]),
        .write_enable (ram_write_enable[2]),
        .address      (ram_address[2]),
        .write_data   (ram_write_data[2]),
        .read_data    (ram_read_data[2])
    );

    bbrx_sram_64x28 u_stage_ram3 (
        .clk          (clk),
        .test_enable  (scan_en),
        .chip_enable  (ram_chip_enable[3]),
        .write_enable (ram_write_enable[3]),
        .address      (ram_address[3]),
        .write_data   (ram_write_data[3]),
        .read_data    (ram_read_data[3])
    );

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    // A frame is read from the cycle after its last write, 64 cycles at two
    // samples a cycle. Branch symbols arrive at least 64 cycles apart, so a
    // frame is read out before the symbol after next writes it again.
    logic [1:0]  stage2_branch;
    logic        stage2_last_branch;
    logic [23:0] stage2_token;

    always_ff @(posedge clk) begin
        if (flush) begin
            read_active <= 1'b0;
            read_count <= '0;
            read_frame <= 1'b0;
        end else if (frame_complete) begin
            read_active <= 1'b1;
            read_count <= '0;
            read_frame <= write_tag.frame;
        end else if (read_active) begin
            read_count <= read_count + 6'd1;
            if (read_count == 6'd63) begin
                read_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_complete) begin
            stage2_branch <= frame_branch[write_tag.frame];
            stage2_last_branch <= frame_last[write_tag.frame];
            stage2_token <= frame_token[write_tag.frame];
        end
    end

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       frame;
        logic [5:0] count;
    } read_tag_t;

    read_tag_t   read_tags [2];
    logic [27:0] read_word [2];

    always_ff @(posedge clk) begin
        read_tags[0] <= '{valid: read_active, frame: read_frame, count: read_count};
        read_tags[1] <= read_tags[0];
        if (flush) begin
            read_tags[0].valid <= 1'b0;
            read_tags[1].valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        read_word[0] <= read_tags[0].frame ? ram_read_data[2] : ram_read_data[0];
        read_word[1] <= read_tags[0].frame ? ram_read_data[3] : ram_read_data[1];
    end

    // ========================================================================
    // Stage 2: radix 8 over m1, butterflies m2 = 0 and 1 side by side
    // ========================================================================

    typedef struct packed {
        logic       first;
        logic       last;
        logic [2:0] k1;
    } stage2_side_t;

    stage2_side_t              stage2_in_side;
    logic                      stage2_in_swap;
    logic [27:0]               stage2_in_word [2];
    logic                      stage2_valid;
    logic [2:0]                stage2_k;
    stage2_side_t              stage2_side;
    logic [1:0][C_WIDTH-1:0]   stage2_re;
    logic [1:0][C_WIDTH-1:0]   stage2_im;

    assign stage2_in_side = '{first: read_tags[1].count == 6'd0,
                              last: read_tags[1].count == 6'd63,
                              k1: read_tags[1].count[5:3]};
    assign stage2_in_swap = read_tags[1].count[3];
    assign stage2_in_word[0] = stage2_in_swap ? read_word[1] : read_word[0];
    assign stage2_in_word[1] = stage2_in_swap ? read_word[0] : read_word[1];

    bbrx_radix8 #(
        .IN_WIDTH        (B_WIDTH),
        .INTERLEAVE_BITS (0),
        .SIDE_WIDTH      ($bits(stage2_side_t)),
        .LOOKAHEAD       (3)
    ) u_stage2_radix (
        .clk         (clk),
        .reset       (reset),
        .flush       (packet_abort),
        .in_valid    (read_tags[1].valid),
        .in_index    (read_tags[1].count[2:0]),
        .in_side     (stage2_in_side),
        .in_re       ({stage2_in_word[1][13:0], stage2_in_word[0][13:0]}),
        .in_im       ({stage2_in_word[1][27:14], stage2_in_word[0][27:14]}),
        .early_valid (stage2_valid),
        .early_k     (stage2_k),
        .early_side  (stage2_side),
        .out_re      (stage2_re),
        .out_im      (stage2_im)
    );

    // ------------------------------------------------------------------------
    // Stage 2 twiddles: W(0) for m2 = 0, W(8 k2) for m2 = 1
    // ------------------------------------------------------------------------

    // W(0) is 8191, so the m2 = 0 product is 8192 v - v, formed in the same
    // three cycles as the multiplier of the other path.
    logic signed [C_WIDTH-1:0] unit_re;
    logic signed [C_WIDTH-1:0] unit_im;
    logic signed [P_WIDTH-1:0] unit_scaled_re;
    logic signed [P_WIDTH-1:0] unit_scaled_im;
    logic signed [P_WIDTH-1:0] stage2_product_re [2];
    logic signed [P_WIDTH-1:0] stage2_product_im [2];

    always_ff @(posedge clk) begin
        unit_re <= signed'(stage2_re[0]);
        unit_im <= signed'(stage2_im[0]);
        unit_scaled_re <= (P_WIDTH'(unit_re) <<< 13) - P_WIDTH'(unit_re);
        unit_scaled_im <= (P_WIDTH'(unit_im) <<< 13) - P_WIDTH'(unit_im);
        stage2_product_re[0] <= unit_scaled_re;
        stage2_product_im[0] <= unit_scaled_im;
    end

    logic [6:0]                stage2_exponent;
    logic signed [W_WIDTH-1:0] stage2_cosine;
    logic signed [W_WIDTH-1:0] stage2_sine;

    always_ff @(posedge clk) begin
        stage2_exponent <= {1'b0, stage2_k, 3'b000};
    end

    bbrx_twiddle_rom u_stage2_rom (
        .clk      (clk),
        .exponent (stage2_exponent),
        .cosine   (stage2_cosine),
        .sine     (stage2_sine)
    );

    bbrx_complex_mult #(
        .A_WIDTH (C_WIDTH),
        .B_WIDTH (W_WIDTH)
    ) u_stage2_mult (
        .clk         (clk),
        .enable      (1'b1),
        .conjugate_b (1'b1),
        .a_re        (signed'(stage2_re[1])),
        .a_im        (signed'(stage2_im[1])),
        .b_re        (stage2_cosine),
        .b_im        (stage2_sine),
        .p_re        (stage2_product_re[1]),
        .p_im        (stage2_product_im[1])
    );

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [2:0] k1;
        logic [2:0] k2;
    } stage2_tag_t;

    stage2_tag_t               stage2_tags [7];
    logic signed [D_WIDTH-1:0] half_re [2];
    logic signed [D_WIDTH-1:0] half_im [2];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 7; i++) begin
            if (i == 0) begin
                stage2_tags[i] <= '{valid: stage2_valid, first: stage2_side.first,
                                    last: stage2_side.last, k1: stage2_side.k1, k2: stage2_k};
            end else begin
                stage2_tags[i] <= stage2_tags[i-1];
            end
            if (flush) begin
                stage2_tags[i].valid <= 1'b0;
            end
        end
        for (int p = 0; p < 2; p++) begin
            half_re[p] <= round_saturate(stage2_product_re[p], D_WIDTH);
            half_im[p] <= round_saturate(stage2_product_im[p], D_WIDTH);
        end
    end

    // ========================================================================
    // Stage 3: radix 2 over m2
    // ========================================================================

    logic signed [D_WIDTH:0] bin_low_re;
    logic signed [D_WIDTH:0] bin_low_im;
    logic signed [D_WIDTH:0] bin_high_re;
    logic signed [D_WIDTH:0] bin_high_im;

    bbrx_radix2 #(
        .WIDTH (D_WIDTH)
    ) u_stage3 (
        .clk           (clk),
        .a_re          (half_re[0]),
        .a_im          (half_im[0]),
        .b_re          (half_re[1]),
        .b_im          (half_im[1]),
        .sum_re        (bin_low_re),
        .sum_im        (bin_low_im),
        .difference_re (bin_high_re),
        .difference_im (bin_high_im)
    );

    logic        output_valid;
    logic        output_last;
    logic [2:0]  output_k1;
    logic [2:0]  output_k2;
    logic [1:0]  output_branch;
    logic        output_last_branch;
    logic [23:0] output_token;

    always_ff @(posedge clk) begin
        if (flush) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= stage2_tags[6].valid;
        end
        output_last <= stage2_tags[6].last;
        output_k1 <= stage2_tags[6].k1;
        output_k2 <= stage2_tags[6].k2;
    end

    // The details move on at the first bin, because the next frame may be
    // read while the last bins of this one are still in the pipeline.
    always_ff @(posedge clk) begin
        if (stage2_tags[6].valid && stage2_tags[6].first) begin
            output_branch <= stage2_branch;
            output_last_branch <= stage2_last_branch;
            output_token <= stage2_token;
        end
    end

    // ========================================================================
    // Output buffer writes
    // ========================================================================

    assign spectrum_write = output_valid;
    assign spectrum_write_buffer = {output_token[TOKEN_NUMBER], output_branch[0]};
    assign spectrum_write_address = {output_branch[1], output_k2, output_k1};
    assign spectrum_write_data = {bin_high_im, bin_high_re, bin_low_im, bin_low_re};
    assign spectrum_done = output_valid && output_last && output_last_branch;
    assign spectrum_token = output_token;

endmodule
