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

    // Booth digit of a step, from the multiplier bits that the shift brings
    // down, its sign flipped for negate
    logic negate_held;

    function automatic logic [2:0] digit(input logic upper, input logic lower, input logic below);
        return {lower ^ below, (upper && !lower && !below) || (!upper && lower && below), upper};
    endfunction

    // The addend of each step is formed a clock ahead from the held a and the
    // next digit, so a step runs from a register straight into the carry
    // chain. A negative digit adds the inverted multiple with a carry in,
    // which goes in through an extra low bit.
    function automatic logic [SUM_BITS:0] step_addend(input logic signed [SUM_BITS-1:0] value,
                                                      input logic [2:0] d);
        logic signed [SUM_BITS-1:0] multiple;
        multiple = d[1] ? value <<< 1 : value;
        return (d[2] || d[1]) ? {multiple ^ {SUM_BITS{d[0]}}, d[0]} : '0;
    endfunction

    logic [SUM_BITS:0]          addend;
    // verilator lint_off UNUSEDSIGNAL
    logic [SUM_BITS:0]          extended;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [SUM_BITS-1:0] sum;

    always_comb begin
        extended = {SUM_BITS'(high), 1'b1} + addend;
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
            addend                <= step_addend(multiplicand, digit(b[1], b[0], 1'b0) ^ {2'b00, negate});
            count                 <= COUNT_BITS'(STEPS);
        end else if (running) begin
            high                  <= HIGH_BITS'(sum >>> 2);
            low                   <= {sum[1:0], low[B_BITS-1:2]};
            addend                <= step_addend(multiplicand, digit(low[3], low[2], low[1]) ^ {2'b00, negate_held});
            count                 <= count - COUNT_BITS'(1);
        end
    end

    assign busy    = running;
    assign product = PRODUCT_BITS'({high, low});

endmodule
