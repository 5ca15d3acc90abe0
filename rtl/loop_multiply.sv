// Digit-serial multiply-accumulate of the loop engine, on two MULT18X18D.
//
// The multiplicand is taken 17 bits per clock from the bottom, and each digit
// is multiplied by both halves of the multiplier at once. The running sum is
// shifted right by 17 after each digit, and the digit that drops out becomes
// the next 17 bits of the result, so every product takes five clocks. Only the
// low 64 bits are kept, and the engine's products all fit them. With
// accumulate set, the product adds to the last result instead of the addend.
module loop_multiply (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic               accumulate,
    input  logic signed [63:0] addend,
    input  logic signed [63:0] multiplicand,
    input  logic [26:0]        multiplier,
    output logic               busy,
    output logic signed [63:0] result
);

    logic signed [63:0] digits, high;
    logic [26:0]        factor;
    logic [67:0]        low;
    logic [2:0]         phase;

    // digit products, registered behind the multipliers
    logic signed [17:0] digit;
    logic signed [35:0] product_low, product_high;

    // The last digit is the signed top of the multiplicand.
    assign digit = {(phase == 3'd3) ? digits[16] : 1'b0, digits[16:0]};

    always_ff @(posedge clk) begin
        product_low  <= digit * $signed({1'b0, factor[16:0]});
        product_high <= digit * $signed({8'd0, factor[26:17]});
    end

    wire signed [63:0] digit_product = 64'(product_low) + (64'(product_high) <<< 17);
    wire signed [63:0] sum = high + digit_product;

    assign result = low[63:0];

    always_ff @(posedge clk) begin
        if (start) begin
            high   <= accumulate ? result : addend;
            digits <= multiplicand;
            factor <= multiplier;
        end else if (busy) begin
            digits <= digits >>> 17;
            if (phase != 3'd0) begin
                high <= sum >>> 17;
                low  <= {sum[16:0], low[67:17]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start)
            phase <= 3'd0;
        else if (busy)
            phase <= phase + 3'd1;

        if (rst)
            busy <= 1'b0;
        else if (start)
            busy <= 1'b1;
        else if (phase == 3'd4)
            busy <= 1'b0;
    end

endmodule
