// Twiddle multiplier after the second butterfly of a stage pair.
//
// The word at position (L/2)k1 + (L/4)k2 + n3 of a block of length L is
// multiplied by W_2048^e with e = n3 (k1 + 2 k2) 2048/L. The table holds only
// the first quadrant of e at this pair's step, and the quadrant is applied as
// an exact swap and negation. The complex product takes three multipliers, and
// an operand wider than 18 bits is split into an 18-bit high part for the
// multiplier and one or two low bits added in logic, so every product is exact.
module fft_twiddle #(
    parameter int LENGTH = 2048,
    parameter int IN_WIDTH = 18,
    parameter TABLE = "rtl/gen/fft_twiddle_1.hex"
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic [11:0]        in_mark,
    input  logic               in_push,
    input  logic [12:0]        in_position,
    input  logic signed [18:0] in_re,
    input  logic signed [18:0] in_im,

    output logic               out_valid,
    output logic               out_first,
    output logic [11:0]        out_mark,
    output logic               out_push,
    output logic [12:0]        out_position,
    output logic signed [18:0] out_re,
    output logic signed [18:0] out_im
);

    localparam int LOG_LENGTH = $clog2(LENGTH);
    localparam int ENTRIES = LENGTH / 4;
    localparam int INDEX_BITS = LOG_LENGTH - 2;
    localparam int LATENCY = 11;

    // low parts of the split operands
    localparam int DATA_LOW = IN_WIDTH - 18;
    localparam int SUM_LOW = IN_WIDTH + 1 - 18;

    function automatic logic signed [21:0] low_product(input logic [1:0] low, input logic signed [17:0] coefficient);
        logic signed [21:0] result;
        result = '0;
        for (int i = 0; i < 2; i++)
            if (low[i])
                result = result + (22'(coefficient) <<< i);
        return result;
    endfunction

    function automatic logic signed [18:0] saturate(input logic signed [25:0] value);
        if (value[25:17] == '0 || value[25:17] == '1)
            return 19'(value);
        return value[25] ? -19'sd131072 : 19'sd131071;
    endfunction

    // side band
    logic [LATENCY-1:0] valid_pipe, first_pipe, push_pipe;
    logic [11:0] mark_pipe [LATENCY];
    logic [12:0] position_pipe [LATENCY];

    always_ff @(posedge clk) begin
        if (rst)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        first_pipe <= {first_pipe[LATENCY-2:0], in_first};
        push_pipe <= {push_pipe[LATENCY-2:0], in_push};
        mark_pipe[0] <= in_mark;
        position_pipe[0] <= in_position;
        for (int i = 1; i < LATENCY; i++) begin
            mark_pipe[i] <= mark_pipe[i-1];
            position_pipe[i] <= position_pipe[i-1];
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_first = first_pipe[LATENCY-1];
    assign out_push = push_pipe[LATENCY-1];
    assign out_mark = mark_pipe[LATENCY-1];
    assign out_position = position_pipe[LATENCY-1];

    // exponent n3 (k1 + 2 k2) in units of the step
    logic [LOG_LENGTH-1:0] block_position;
    logic [INDEX_BITS-1:0] n3;
    logic [LOG_LENGTH-1:0] n3_wide, exponent;

    assign block_position = in_position[LOG_LENGTH+1:2];
    assign n3 = block_position[INDEX_BITS-1:0];
    assign n3_wide = LOG_LENGTH'(n3);

    logic [1:0] k;

    assign k = {block_position[LOG_LENGTH-2], block_position[LOG_LENGTH-1]};
    assign exponent = k == 2'd0 ? '0
                    : k == 2'd1 ? n3_wide
                    : k == 2'd2 ? n3_wide << 1
                    : n3_wide + (n3_wide << 1);

    logic [INDEX_BITS-1:0] index_1;
    logic [1:0] quadrant_1, quadrant_2, quadrant_3;

    always_ff @(posedge clk) begin
        index_1 <= exponent[INDEX_BITS-1:0];
        quadrant_1 <= exponent[LOG_LENGTH-1:INDEX_BITS];
        quadrant_2 <= quadrant_1;
        quadrant_3 <= quadrant_2;
    end

    // first-quadrant table
    logic [35:0] table_rom [ENTRIES];
    initial $readmemh(TABLE, table_rom);

    logic [35:0] table_word_2, table_word_3;

    always_ff @(posedge clk) begin
        table_word_2 <= table_rom[index_1];
        table_word_3 <= table_word_2;
    end

    // quadrant, W times (-j)^q
    logic signed [17:0] table_re, table_im;
    logic signed [17:0] w_re_4, w_im_4;

    assign table_re = table_word_3[35:18];
    assign table_im = table_word_3[17:0];

    always_ff @(posedge clk) begin
        case (quadrant_3)
            2'd0: begin w_re_4 <= table_re;  w_im_4 <= table_im;  end
            2'd1: begin w_re_4 <= table_im;  w_im_4 <= -table_re; end
            2'd2: begin w_re_4 <= -table_re; w_im_4 <= -table_im; end
            default: begin w_re_4 <= -table_im; w_im_4 <= table_re; end
        endcase
    end

    // data waits for its twiddle
    logic signed [18:0] data_re [4];
    logic signed [18:0] data_im [4];

    always_ff @(posedge clk) begin
        data_re[0] <= in_re;
        data_im[0] <= in_im;
        for (int i = 1; i < 4; i++) begin
            data_re[i] <= data_re[i-1];
            data_im[i] <= data_im[i-1];
        end
    end

    // pre-adders, Gauss form
    // The k1 correction is a multiple of w_r plus the rounding half LSB, and
    // all four are ready before the product, so k1 and k2 stay two-operand sums.
    logic signed [17:0] w_re_5, w_sum_5, w_difference_5;
    logic signed [21:0] rounded_5 [4];
    logic signed [IN_WIDTH:0] sample_sum_5;
    logic signed [IN_WIDTH-1:0] x_re_5, x_im_5;

    always_ff @(posedge clk) begin
        w_re_5 <= w_re_4;
        w_sum_5 <= w_re_4 + w_im_4;
        w_difference_5 <= w_im_4 - w_re_4;
        rounded_5[0] <= 22'sd32768;
        rounded_5[1] <= 22'(w_re_4) + 22'sd32768;
        rounded_5[2] <= (22'(w_re_4) <<< 1) + 22'sd32768;
        rounded_5[3] <= 22'(w_re_4) + (22'(w_re_4) <<< 1) + 22'sd32768;
        sample_sum_5 <= (IN_WIDTH+1)'(data_re[3]) + (IN_WIDTH+1)'(data_im[3]);
        x_re_5 <= data_re[3][IN_WIDTH-1:0];
        x_im_5 <= data_im[3][IN_WIDTH-1:0];
    end

    // Multiplier operands and products get registers of their own, which
    // nextpnr places next to the MULT18X18D; a register shared with other
    // logic ends up far away and costs about 1.5 ns of routing each side.
    logic signed [17:0] sum_high_6, re_high_6, im_high_6;
    logic signed [17:0] w_re_6, w_sum_6, w_difference_6;
    logic signed [21:0] common_low_6, re_low_6, im_low_6;
    logic [1:0] sum_low, re_low, im_low;

    assign sum_low = 2'(sample_sum_5) & 2'((1 << SUM_LOW) - 1);
    assign re_low = 2'(x_re_5) & 2'((1 << DATA_LOW) - 1);
    assign im_low = 2'(x_im_5) & 2'((1 << DATA_LOW) - 1);

    always_ff @(posedge clk) begin
        sum_high_6 <= 18'(sample_sum_5 >>> SUM_LOW);
        re_high_6 <= 18'(x_re_5 >>> DATA_LOW);
        im_high_6 <= 18'(x_im_5 >>> DATA_LOW);
        w_re_6 <= w_re_5;
        w_sum_6 <= w_sum_5;
        w_difference_6 <= w_difference_5;
        common_low_6 <= rounded_5[sum_low];
        re_low_6 <= low_product(re_low, w_difference_5);
        im_low_6 <= low_product(im_low, w_sum_5);
    end

    // three products
    logic signed [35:0] common_7, re_part_7, im_part_7, common_8, re_part_8, im_part_8;
    logic signed [21:0] common_low_7, re_low_7, im_low_7, common_low_8, re_low_8, im_low_8;

    always_ff @(posedge clk) begin
        common_7 <= sum_high_6 * w_re_6;
        re_part_7 <= re_high_6 * w_difference_6;
        im_part_7 <= im_high_6 * w_sum_6;
        common_8 <= common_7;
        re_part_8 <= re_part_7;
        im_part_8 <= im_part_7;
        common_low_7 <= common_low_6;
        re_low_7 <= re_low_6;
        im_low_7 <= im_low_6;
        common_low_8 <= common_low_7;
        re_low_8 <= re_low_7;
        im_low_8 <= im_low_7;
    end

    // k1 = w_r (x_r + x_i), k2 = x_r (w_i - w_r), k3 = x_i (w_r + w_i)
    logic signed [39:0] k1_9, k2_9, k3_9;

    always_ff @(posedge clk) begin
        k1_9 <= (40'(common_8) <<< SUM_LOW) + 40'(common_low_8);
        k2_9 <= (40'(re_part_8) <<< DATA_LOW) + 40'(re_low_8);
        k3_9 <= (40'(im_part_8) <<< DATA_LOW) + 40'(im_low_8);
    end

    // rounding and saturation
    logic signed [25:0] re_10, im_10;

    always_ff @(posedge clk) begin
        re_10 <= 26'((42'(k1_9) - 42'(k3_9)) >>> 16);
        im_10 <= 26'((42'(k1_9) + 42'(k2_9)) >>> 16);
        out_re <= saturate(re_10);
        out_im <= saturate(im_10);
    end

endmodule
