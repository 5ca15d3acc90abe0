// Derotator of one NCO unit, one stream sample per clock.
//
// We first fold the quadrant of k into the sample as an exact swap and
// negation, giving (a, b), so that the table only has to supply the
// non-negative first-quadrant cosine A and sine B. The product (a + jb)(A - jB)
// then takes three multipliers, and all their operands fit 18 bits because
// A - B, a + b and b - a do.
module nco_derotator #(
    parameter SINE_TABLE = "rtl/gen/nco_sine.hex",
    parameter INFO_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  in_valid,
    input  logic [11:0]           in_phase,
    input  logic signed [15:0]    in_re,
    input  logic signed [15:0]    in_im,
    input  logic [INFO_WIDTH-1:0] in_info,
    output logic                  out_valid,
    output logic signed [17:0]    out_re,
    output logic signed [17:0]    out_im,
    output logic [INFO_WIDTH-1:0] out_info,
    output logic [INFO_WIDTH-1:0] early_info
);

    localparam int STAGES = 7;

    // side band
    logic [STAGES-1:0] valid_pipe;
    logic [INFO_WIDTH-1:0] info_pipe [STAGES];

    always_ff @(posedge clk) begin
        if (rst)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
        info_pipe[0] <= in_info;
        for (int i = 1; i < STAGES; i++)
            info_pipe[i] <= info_pipe[i-1];
    end

    assign out_valid = valid_pipe[STAGES-1];
    assign out_info = info_pipe[STAGES-1];

    // one clock ahead of out_info
    assign early_info = info_pipe[STAGES-2];

    // quarter-wave table
    (* ram_style = "block" *)
    logic [17:0] sine_table [0:1023];
    initial $readmemh(SINE_TABLE, sine_table);

    logic [17:0] sine_word, cosine_word;
    logic [1:0] quadrant_1;
    logic signed [15:0] x_re_1, x_im_1;

    // Port B reads T[1023 - j], which is T[~j] for a 10-bit j.
    always_ff @(posedge clk) begin
        sine_word <= sine_table[in_phase[9:0]];
        cosine_word <= sine_table[~in_phase[9:0]];
        quadrant_1 <= in_phase[11:10];
        x_re_1 <= in_re;
        x_im_1 <= in_im;
    end

    // table output register
    logic signed [17:0] sine_2, cosine_2;
    logic [1:0] quadrant_2;
    logic signed [15:0] x_re_2, x_im_2;

    always_ff @(posedge clk) begin
        sine_2 <= sine_word;
        cosine_2 <= cosine_word;
        quadrant_2 <= quadrant_1;
        x_re_2 <= x_re_1;
        x_im_2 <= x_im_1;
    end

    // quadrant fold, x times (-j)^q
    logic signed [16:0] wide_re, wide_im;
    logic signed [16:0] fold_re_3, fold_im_3;
    logic signed [17:0] sine_3, cosine_3;

    assign wide_re = 17'(x_re_2);
    assign wide_im = 17'(x_im_2);

    always_ff @(posedge clk) begin
        case (quadrant_2)
            2'd0: begin fold_re_3 <= wide_re;  fold_im_3 <= wide_im;  end
            2'd1: begin fold_re_3 <= wide_im;  fold_im_3 <= -wide_re; end
            2'd2: begin fold_re_3 <= -wide_re; fold_im_3 <= -wide_im; end
            2'd3: begin fold_re_3 <= -wide_im; fold_im_3 <= wide_re;  end
        endcase
        sine_3 <= sine_2;
        cosine_3 <= cosine_2;
    end

    // Pre-adders. The operand and product registers are those inside the
    // MULT18X18D, because fabric registers were placed up to 3 ns of routing
    // away on either side of the multiplier.
    logic signed [17:0] table_difference_3, sample_sum_3, sample_difference_3;

    assign table_difference_3 = cosine_3 - sine_3;
    assign sample_sum_3 = 18'(fold_re_3) + 18'(fold_im_3);
    assign sample_difference_3 = 18'(fold_im_3) - 18'(fold_re_3);

    // three products
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] common_5, real_part_5, imag_part_5;
    /* verilator lint_on UNUSEDSIGNAL */

    dsp_multiply common_product (
        .clk,
        .a(18'(fold_re_3)),
        .b(table_difference_3),
        .p(common_5)
    );

    dsp_multiply real_product (
        .clk,
        .a(sine_3),
        .b(sample_sum_3),
        .p(real_part_5)
    );

    dsp_multiply imag_product (
        .clk,
        .a(cosine_3),
        .b(sample_difference_3),
        .p(imag_part_5)
    );

    // Products and sums are kept to 34 bits. A product is at most
    // 131071 * 65536 and a sum at most 46341 * 131072 in magnitude, both below 2^33.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] sum_re_6, sum_im_6;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        sum_re_6 <= common_5[33:0] + real_part_5[33:0];
        sum_im_6 <= common_5[33:0] + imag_part_5[33:0];
    end

    // round half up to 18 bits
    always_ff @(posedge clk) begin
        out_re <= sum_re_6[33:16] + 18'(sum_re_6[15]);
        out_im <= sum_im_6[33:16] + 18'(sum_im_6[15]);
    end

endmodule
