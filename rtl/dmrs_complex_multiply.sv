// Conjugate product a b* on four multipliers, four clocks, with a power mode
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
    input  logic signed [17:0]         left_2,
    input  logic signed [17:0]         left_3,
    input  logic [TAG_BITS-1:0]        in_tag,

    output logic [TAG_BITS-1:0]        middle_tag,

    output logic                       out_valid,
    output logic [TAG_BITS-1:0]        out_tag,
    output logic signed [36:0]         out_re,
    output logic signed [36:0]         out_im
);
    // operands
    // In power mode the second pair of multipliers squares b, so out_im is
    // |b|^2 while out_re is still Re(a b*). The caller gives their left
    // operands, b in power mode and a otherwise, already selected from its
    // registers, so that no select sits in front of the multipliers.
    logic signed [17:0] left [4];
    logic signed [17:0] right [4];
    logic               valid_1, power_1;

    assign left[0]  = a_re;
    assign right[0] = b_re;
    assign left[1]  = a_im;
    assign right[1] = b_im;
    assign left[2]  = left_2;
    assign left[3]  = left_3;
    assign right[2] = b_re;
    assign right[3] = b_im;

    always_ff @(posedge clk)
        power_1 <= in_power;

    // tags
    // The tag waits in a LUT RAM ring, read two clocks on for the middle tag
    // and three clocks on into the output register.
    logic [TAG_BITS-1:0] tag_ring [16];
    logic [3:0]          tag_index;

    always_ff @(posedge clk)
        if (rst)
            tag_index <= '0;
        else
            tag_index <= tag_index + 4'd1;

    always_ff @(posedge clk)
        tag_ring[tag_index] <= in_tag;

    assign middle_tag = tag_ring[tag_index - 4'd2];

    // products
    // The operand and product registers are those inside the MULT18X18D, and
    // every multiplier keeps its own copy of b. Outputs without out_valid
    // carry whatever the operands held.
    logic signed [35:0] product [4];
    logic               valid_2, power_2;

    for (genvar i = 0; i < 4; i++) begin : product_cell
        dsp_multiply multiplier (
            .clk,
            .a(left[i]),
            .b(right[i]),
            .p(product[i])
        );
    end

    always_ff @(posedge clk)
        power_2 <= power_1;

    // Each product is registered once more, so the register next to the
    // multiplier and the sum can be placed apart.
    logic signed [35:0] product_held [4];
    logic               valid_3, power_3;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++)
            product_held[i] <= product[i];
        power_3 <= power_2;
    end

    // sums
    always_ff @(posedge clk) begin
        out_re  <= 37'(product_held[0]) + 37'(product_held[1]);
        out_im  <= power_3 ? 37'(product_held[2]) + 37'(product_held[3])
                           : 37'(product_held[2]) - 37'(product_held[3]);
        out_tag <= tag_ring[tag_index - 4'd3];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1   <= 1'b0;
            valid_2   <= 1'b0;
            valid_3   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_1   <= in_valid;
            valid_2   <= valid_1;
            valid_3   <= valid_2;
            out_valid <= valid_3;
        end
    end

endmodule
