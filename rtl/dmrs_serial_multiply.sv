// Radix-4 Booth serial multiplier, two multiplier bits per clock. The caller
// holds a from the start until done. With accumulate the previous product is
// added, otherwise start_high, and with negate the product is subtracted.
module dmrs_serial_multiply #(
    parameter int A_BITS = 26,
    parameter int B_BITS = 22
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            start,
    input  logic                            accumulate,
    input  logic                            negate,
    input  logic signed [A_BITS+1:0]        start_high,
    input  logic signed [A_BITS-1:0]        a,
    input  logic signed [B_BITS-1:0]        b,
    output logic                            busy,
    output logic                            done,
    output logic signed [A_BITS+B_BITS-1:0] product
);

    localparam int STEPS        = B_BITS / 2;
    localparam int COUNT_BITS   = $clog2(STEPS + 1);
    localparam int HIGH_BITS    = A_BITS + 2;
    localparam int SUM_BITS     = A_BITS + 3;
    localparam int PRODUCT_BITS = A_BITS + B_BITS;

    logic signed [SUM_BITS-1:0] multiplicand;
    logic signed [HIGH_BITS-1:0] high;
    logic [B_BITS-1:0]           low;
    logic [COUNT_BITS-1:0]       count;
    logic                        running;

    assign multiplicand = SUM_BITS'(a);

    // Booth digit of the next step, decoded a clock ahead from the multiplier
    // bits that the shift brings down, its sign already flipped for negate
    logic one, two, negative;
    logic negate_held;

    function automatic logic [2:0] digit(input logic upper, input logic lower, input logic below);
        return {lower ^ below, (upper && !lower && !below) || (!upper && lower && below), upper};
    endfunction

    // A negative digit adds the inverted multiple with a carry in. The carry
    // goes in through an extra low bit, so each step stays one carry chain.
    logic signed [SUM_BITS-1:0] multiple, addend;
    // verilator lint_off UNUSEDSIGNAL
    logic [SUM_BITS:0]          extended;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [SUM_BITS-1:0] sum;
    logic                       carry_in;

    always_comb begin
        multiple = two ? multiplicand <<< 1 : multiplicand;
        addend   = (one || two) ? multiple ^ {SUM_BITS{negative}} : '0;
        carry_in = (one || two) && negative;
        extended = {SUM_BITS'(high), 1'b1} + {addend, carry_in};
        sum      = extended[SUM_BITS:1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            done    <= 1'b0;
        end else begin
            done <= running && count == COUNT_BITS'(1);
            if (start)
                running <= 1'b1;
            else if (count == COUNT_BITS'(1))
                running <= 1'b0;
        end

        // The previous product starts in the high half and comes out at
        // weight one, because every step shifts it down by two bits.
        if (start) begin
            high                  <= accumulate ? HIGH_BITS'({high, low}) : start_high;
            negate_held           <= negate;
            low                   <= b;
            {one, two, negative}  <= digit(b[1], b[0], 1'b0) ^ {2'b00, negate};
            count                 <= COUNT_BITS'(STEPS);
        end else if (running) begin
            high                  <= HIGH_BITS'(sum >>> 2);
            low                   <= {sum[1:0], low[B_BITS-1:2]};
            {one, two, negative}  <= digit(low[3], low[2], low[1]) ^ {2'b00, negate_held};
            count                 <= count - COUNT_BITS'(1);
        end
    end

    assign busy    = running;
    assign product = PRODUCT_BITS'({high, low});

endmodule
