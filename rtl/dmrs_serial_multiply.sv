// Radix-4 Booth serial multiplier, two multiplier bits per clock
module dmrs_serial_multiply #(
    parameter int A_BITS = 26,
    parameter int B_BITS = 22
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            start,
    input  logic signed [A_BITS-1:0]        a,
    input  logic signed [B_BITS-1:0]        b,
    output logic                            busy,
    output logic                            done,
    output logic signed [A_BITS+B_BITS-1:0] product
);

    localparam int STEPS        = B_BITS / 2;
    localparam int COUNT_BITS   = $clog2(STEPS + 1);
    localparam int WIDE_BITS    = A_BITS + 1;
    localparam int HIGH_BITS    = A_BITS + 2;
    localparam int SUM_BITS     = A_BITS + 3;
    localparam int PRODUCT_BITS = A_BITS + B_BITS;

    logic signed [WIDE_BITS-1:0] multiplicand, negated;
    logic signed [HIGH_BITS-1:0] high;
    logic [B_BITS-1:0]           low;
    logic [COUNT_BITS-1:0]       count;
    logic                        running;

    // Booth digit of the next step, decoded a clock ahead from the multiplier
    // bits that the shift brings down
    logic one, two, negative;

    function automatic logic [2:0] digit(input logic upper, input logic lower, input logic below);
        return {lower ^ below, (upper && !lower && !below) || (!upper && lower && below), upper};
    endfunction

    // The negated multiplicand is kept in a register, so each step is one
    // carry chain.
    logic signed [SUM_BITS-1:0] addend;
    logic signed [SUM_BITS-1:0] sum;

    always_comb begin
        addend = '0;
        if (one)
            addend = negative ? SUM_BITS'(negated) : SUM_BITS'(multiplicand);
        else if (two)
            addend = negative ? SUM_BITS'(negated) <<< 1 : SUM_BITS'(multiplicand) <<< 1;
        sum = SUM_BITS'(high) + addend;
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

        if (start) begin
            multiplicand          <= WIDE_BITS'(a);
            negated               <= -WIDE_BITS'(a);
            high                  <= '0;
            low                   <= b;
            {one, two, negative}  <= digit(b[1], b[0], 1'b0);
            count                 <= COUNT_BITS'(STEPS);
        end else if (running) begin
            high                  <= HIGH_BITS'(sum >>> 2);
            low                   <= {sum[1:0], low[B_BITS-1:2]};
            {one, two, negative}  <= digit(low[3], low[2], low[1]);
            count                 <= count - COUNT_BITS'(1);
        end
    end

    assign busy    = running;
    assign product = PRODUCT_BITS'({high, low});

endmodule
