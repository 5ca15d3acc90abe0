// Twiddle multiplier after the second butterfly of a stage pair.
//
// The word at position (L/2)k1 + (L/4)k2 + n3 of a block of length L is
// multiplied by W_2048^e with e = n3 (k1 + 2 k2) 2048/L. The table holds only
// the first quadrant of e at this pair's step, and the quadrant is applied as
// an exact swap and negation. The butterfly in front gives each word's arrival
// LEAD clocks before the word itself, so the factor is fetched by the time the
// word comes. The complex product takes three multipliers, and an operand
// wider than 18 bits is split into an 18-bit high part for the multiplier and
// one or two low bits added in logic, so every product is exact.
module fft_twiddle #(
    parameter int LENGTH = 2048,
    parameter int IN_WIDTH = 18,
    parameter int LEAD = 4,
    parameter TABLE = "rtl/gen/fft_twiddle_1.hex"
) (
    input  logic               clk,
    input  logic               rst,

    input  logic               ahead_valid,
    input  logic               ahead_first,

    input  logic               in_valid,
    input  logic               in_first,
    input  logic               in_push,
    input  logic signed [18:0] in_re,
    input  logic signed [18:0] in_im,

    output logic               out_valid,
    output logic               out_first,
    output logic               out_push,
    output logic signed [18:0] out_re,
    output logic signed [18:0] out_im
);

    localparam int LOG_LENGTH = $clog2(LENGTH);
    localparam int ENTRIES = LENGTH / 4;
    localparam int INDEX_BITS = LOG_LENGTH - 2;
    localparam int LATENCY = 6;

    // After the exponent register a table small enough for LUTs takes a
    // clock to read, and a block RAM table one more for its slow data output.
    // The quadrant takes the last clock.
    localparam bit LOGIC_TABLE = ENTRIES <= 64;
    localparam int FACTOR_CLOCKS = LOGIC_TABLE ? 3 : 4;
    localparam int STROBE_DELAY = LEAD - FACTOR_CLOCKS;

    if (STROBE_DELAY < 0) begin : lead_check
        $error("fft_twiddle needs a lead of at least %0d clocks", FACTOR_CLOCKS);
    end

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

    function automatic logic signed [18:0] saturate(input logic signed [22:0] value);
        if (value[22:17] == '0 || value[22:17] == '1)
            return 19'(value);
        return value[22] ? -19'sd131072 : 19'sd131071;
    endfunction

    // side band
    logic [LATENCY-1:0] valid_pipe, first_pipe, push_pipe;

    always_ff @(posedge clk) begin
        if (rst)
            valid_pipe <= '0;
        else
            valid_pipe <= LATENCY'({valid_pipe, in_valid});
        first_pipe <= LATENCY'({first_pipe, in_first});
        push_pipe <= LATENCY'({push_pipe, in_push});
    end

    assign out_valid = valid_pipe[LATENCY-1];
    assign out_first = first_pipe[LATENCY-1];
    assign out_push = push_pipe[LATENCY-1];

    // arrival strobes, held back by whatever the lead leaves over
    logic fetch_valid, fetch_first;

    if (STROBE_DELAY > 0) begin : strobe_delay
        logic [STROBE_DELAY-1:0] valid_delay, first_delay;

        always_ff @(posedge clk) begin
            if (rst)
                valid_delay <= '0;
            else
                valid_delay <= STROBE_DELAY'({valid_delay, ahead_valid});
            first_delay <= STROBE_DELAY'({first_delay, ahead_first});
        end

        assign fetch_valid = valid_delay[STROBE_DELAY-1];
        assign fetch_first = first_delay[STROBE_DELAY-1];
    end else begin : no_strobe_delay
        assign fetch_valid = ahead_valid;
        assign fetch_first = ahead_first;
    end

    // position of the coming word in its frame
    logic [LOG_LENGTH+1:0] position, next_position;

    assign position = fetch_first ? '0 : next_position;

    always_ff @(posedge clk)
        if (rst)
            next_position <= (LOG_LENGTH+2)'(1);
        else if (fetch_valid)
            next_position <= position + 1'b1;

    // exponent n3 (k1 + 2 k2) in units of the step
    logic [LOG_LENGTH-1:0] block_position;
    logic [INDEX_BITS-1:0] n3;
    logic [LOG_LENGTH-1:0] n3_wide, exponent;

    assign block_position = position[LOG_LENGTH+1:2];
    assign n3 = block_position[INDEX_BITS-1:0];
    assign n3_wide = LOG_LENGTH'(n3);

    logic [1:0] k;

    assign k = {block_position[LOG_LENGTH-2], block_position[LOG_LENGTH-1]};
    assign exponent = k == 2'd0 ? '0
                    : k == 2'd1 ? n3_wide
                    : k == 2'd2 ? n3_wide << 1
                    : n3_wide + (n3_wide << 1);

    logic [LOG_LENGTH-1:0] exponent_1;

    always_ff @(posedge clk)
        exponent_1 <= exponent;

    // first-quadrant table, then W times (-j)^q
    logic [35:0] table_rom [ENTRIES];
    initial $readmemh(TABLE, table_rom);

    function automatic logic [35:0] turn(input logic [35:0] word, input logic [1:0] quadrant);
        logic signed [17:0] table_re, table_im;
        table_re = word[35:18];
        table_im = word[17:0];
        case (quadrant)
            2'd0: return {table_re, table_im};
            2'd1: return {table_im, -table_re};
            2'd2: return {-table_re, -table_im};
            default: return {-table_im, table_re};
        endcase
    endfunction

    logic [INDEX_BITS-1:0] index;
    logic [1:0] quadrant;
    logic signed [17:0] w_re, w_im;

    assign index = exponent_1[INDEX_BITS-1:0];
    assign quadrant = exponent_1[LOG_LENGTH-1:INDEX_BITS];

    // The table word is registered straight from the read, because Yosys
    // would otherwise move the exponent register behind the table logic.
    logic [35:0] table_word;
    logic [1:0] table_quadrant;

    if (LOGIC_TABLE) begin : logic_table
        always_ff @(posedge clk) begin
            table_word <= table_rom[index];
            table_quadrant <= quadrant;
        end
    end else begin : block_table
        logic [35:0] read_word;
        logic [1:0] read_quadrant;

        always_ff @(posedge clk) begin
            read_word <= table_rom[index];
            read_quadrant <= quadrant;
            table_word <= read_word;
            table_quadrant <= read_quadrant;
        end
    end

    always_ff @(posedge clk)
        {w_re, w_im} <= turn(table_word, table_quadrant);

    // pre-adders, Gauss form
    // The k1 correction is a multiple of w_r plus the rounding half LSB, and
    // all four are ready before the product, so k1 and k2 stay two-operand sums.
    logic signed [17:0] w_re_1, w_sum_1, w_difference_1;
    logic signed [21:0] rounded_1 [4];
    logic signed [IN_WIDTH:0] sample_sum_1;
    logic signed [IN_WIDTH-1:0] x_re_1, x_im_1;

    always_ff @(posedge clk) begin
        w_re_1 <= w_re;
        w_sum_1 <= w_re + w_im;
        w_difference_1 <= w_im - w_re;
        rounded_1[0] <= 22'sd32768;
        rounded_1[1] <= 22'(w_re) + 22'sd32768;
        rounded_1[2] <= (22'(w_re) <<< 1) + 22'sd32768;
        rounded_1[3] <= 22'(w_re) + (22'(w_re) <<< 1) + 22'sd32768;
        sample_sum_1 <= (IN_WIDTH+1)'(in_re) + (IN_WIDTH+1)'(in_im);
        x_re_1 <= in_re[IN_WIDTH-1:0];
        x_im_1 <= in_im[IN_WIDTH-1:0];
    end

    // The operand and product registers are those inside the MULT18X18D,
    // because in the fabric nextpnr placed them up to 3.6 ns of routing away
    // on either side of the multiplier.
    logic signed [21:0] common_low_2, re_low_2, im_low_2;
    logic [1:0] sum_low, re_low, im_low;

    assign sum_low = 2'(sample_sum_1) & 2'((1 << SUM_LOW) - 1);
    assign re_low = 2'(x_re_1) & 2'((1 << DATA_LOW) - 1);
    assign im_low = 2'(x_im_1) & 2'((1 << DATA_LOW) - 1);

    always_ff @(posedge clk) begin
        common_low_2 <= rounded_1[sum_low];
        re_low_2 <= low_product(re_low, w_difference_1);
        im_low_2 <= low_product(im_low, w_sum_1);
    end

    // three products
    logic signed [35:0] common_3, re_part_3, im_part_3;
    logic signed [21:0] common_low_3, re_low_3, im_low_3;

    dsp_multiply common_product (
        .clk,
        .a(18'(sample_sum_1 >>> SUM_LOW)),
        .b(w_re_1),
        .p(common_3)
    );

    dsp_multiply re_product (
        .clk,
        .a(18'(x_re_1 >>> DATA_LOW)),
        .b(w_difference_1),
        .p(re_part_3)
    );

    dsp_multiply im_product (
        .clk,
        .a(18'(x_im_1 >>> DATA_LOW)),
        .b(w_sum_1),
        .p(im_part_3)
    );

    always_ff @(posedge clk) begin
        common_low_3 <= common_low_2;
        re_low_3 <= re_low_2;
        im_low_3 <= im_low_2;
    end

    // k1 = w_r (x_r + x_i), k2 = x_r (w_i - w_r), k3 = x_i (w_r + w_i)
    // With 18-bit operands a product is at most 2 ** 34 in size, so k1 with
    // its shift of up to two bits needs 38 bits and k1 - k3 needs 39.
    logic signed [37:0] k1_4, k2_4, k3_4;

    always_ff @(posedge clk) begin
        k1_4 <= (38'(common_3) <<< SUM_LOW) + 38'(common_low_3);
        k2_4 <= (38'(re_part_3) <<< DATA_LOW) + 38'(re_low_3);
        k3_4 <= (38'(im_part_3) <<< DATA_LOW) + 38'(im_low_3);
    end

    // rounding and saturation
    logic signed [22:0] re_5, im_5;

    always_ff @(posedge clk) begin
        re_5 <= 23'((39'(k1_4) - 39'(k3_4)) >>> 16);
        im_5 <= 23'((39'(k1_4) + 39'(k2_4)) >>> 16);
        out_re <= saturate(re_5);
        out_im <= saturate(im_5);
    end

`ifndef SYNTHESIS
    // The position fetched ahead must be the one the word has on arrival.
    logic [FACTOR_CLOCKS-1:0] lead_valid;
    logic [LOG_LENGTH+1:0] lead_position [FACTOR_CLOCKS];
    logic [LOG_LENGTH+1:0] arrival_position, next_arrival_position;

    assign arrival_position = in_first ? '0 : next_arrival_position;

    always_ff @(posedge clk) begin
        if (rst) begin
            lead_valid <= '0;
            next_arrival_position <= (LOG_LENGTH+2)'(1);
        end else begin
            lead_valid <= FACTOR_CLOCKS'({lead_valid, fetch_valid});
            if (in_valid)
                next_arrival_position <= arrival_position + 1'b1;
        end
        lead_position[0] <= position;
        for (int i = 1; i < FACTOR_CLOCKS; i++)
            lead_position[i] <= lead_position[i-1];
    end

    always @(posedge clk)
        if (!rst) begin
            assert (lead_valid[FACTOR_CLOCKS-1] == in_valid)
                else $error("%m: word arrived out of step with its lead");
            assert (!in_valid || lead_position[FACTOR_CLOCKS-1] == arrival_position)
                else $error("%m: factor fetched for position %0d, word has %0d",
                            lead_position[FACTOR_CLOCKS-1], arrival_position);
        end
`endif

endmodule
