// Conjugate product a b* on four multipliers, five clocks, with a power mode
module dmrs_complex_multiply #(
    parameter int TAG_BITS = 16
) (
    input  logic                       clk,
    input  logic                       rst,

    input  logic                       in_valid,
    input  logic                       in_power,
    input  logic signed [17:0]         a_re,
    input  logic signed [17:0]         a_im,
    input  logic signed [17:0]         b_re,
    input  logic signed [17:0]         b_im,
    input  logic [TAG_BITS-1:0]        in_tag,

    output logic                       out_valid,
    output logic [TAG_BITS-1:0]        out_tag,
    output logic signed [36:0]         out_re,
    output logic signed [36:0]         out_im
);

    // The inputs are registered as they come, so the operand registers in
    // front of the multipliers can be placed next to them.
    logic               valid_0, power_0;
    logic signed [17:0] a_re_0, a_im_0, b_re_0, b_im_0;
    logic [TAG_BITS-1:0] tag_0;

    always_ff @(posedge clk) begin
        power_0 <= in_power;
        a_re_0  <= a_re;
        a_im_0  <= a_im;
        b_re_0  <= b_re;
        b_im_0  <= b_im;
        tag_0   <= in_tag;
    end

    // operands
    // In power mode the second pair of multipliers squares b, so out_im is
    // |b|^2 while out_re is still Re(a b*).
    logic signed [17:0] left [4];
    logic signed [17:0] right [4];
    logic               valid_1, power_1;
    logic [TAG_BITS-1:0] tag_1;

    // The second pair loads only with a valid operation. Otherwise synthesis
    // merges right[2] with right[0] and right[3] with right[1], and one
    // register cannot sit next to two multipliers.
    always_ff @(posedge clk) begin
        left[0]  <= a_re_0;
        right[0] <= b_re_0;
        left[1]  <= a_im_0;
        right[1] <= b_im_0;
        left[2]  <= power_0 ? b_re_0 : a_im_0;
        left[3]  <= power_0 ? b_im_0 : a_re_0;
        if (valid_0) begin
            right[2] <= b_re_0;
            right[3] <= b_im_0;
        end
        power_1  <= power_0;
        tag_1    <= tag_0;
    end

    // products
    logic signed [35:0] product [4];
    logic               valid_2, power_2;
    logic [TAG_BITS-1:0] tag_2;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            product[i] <= left[i] * right[i];
        power_2 <= power_1;
        tag_2   <= tag_1;
    end

    // Each product is registered once more, so the register next to the
    // multiplier and the sum can be placed apart.
    logic signed [35:0] product_held [4];
    logic               valid_3, power_3;
    logic [TAG_BITS-1:0] tag_3;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            product_held[i] <= product[i];
        power_3      <= power_2;
        tag_3        <= tag_2;
    end

    // sums
    always_ff @(posedge clk) begin
        out_re  <= 37'(product_held[0]) + 37'(product_held[1]);
        out_im  <= power_3 ? 37'(product_held[2]) + 37'(product_held[3])
                           : 37'(product_held[2]) - 37'(product_held[3]);
        out_tag <= tag_3;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_0   <= 1'b0;
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_0   <= in_valid;
            valid_1   <= valid_0;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            out_valid <= valid_3;
        end
    end

endmodule
