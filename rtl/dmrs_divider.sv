// Serial floor divider with a signed dividend and a saturated quotient
module dmrs_divider #(
    parameter int DIVIDEND_BITS = 35,
    parameter int DIVISOR_BITS  = 19,
    parameter int STEPS         = 12,
    parameter int QUOTIENT_BITS = 13
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            start,
    input  logic signed [DIVIDEND_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]         divisor,
    output logic                            busy,
    output logic                            done,
    output logic signed [QUOTIENT_BITS-1:0] quotient,
    output logic [DIVISOR_BITS-1:0]         remainder
);

    localparam int MAGNITUDE_BITS = DIVIDEND_BITS + 1;
    localparam int HIGH_BITS      = MAGNITUDE_BITS - STEPS;
    localparam int COUNT_BITS     = $clog2(STEPS + 1);
    localparam int WIDE_BITS      = HIGH_BITS > DIVISOR_BITS ? HIGH_BITS : DIVISOR_BITS;

    localparam int CHECK_BITS     = STEPS + 1;

    localparam logic [STEPS:0] QUOTIENT_MAX = CHECK_BITS'((64'd1 << (QUOTIENT_BITS - 1)) - 1);

    logic [DIVISOR_BITS-1:0]   divisor_held;
    logic [MAGNITUDE_BITS-1:0] magnitude;
    logic                      negative;
    logic                      overflow;
    logic [DIVISOR_BITS-1:0]   partial;
    logic [STEPS-1:0]          bits;
    logic [COUNT_BITS-1:0]     count;
    logic                      loading;
    logic                      running;
    logic                      finishing;

    // A negative dividend x is divided as divisor - 1 - x, which turns the
    // truncating division of the magnitude into floor division.
    logic [MAGNITUDE_BITS-1:0] dividend_wide;
    logic [MAGNITUDE_BITS-1:0] negated;

    assign dividend_wide = MAGNITUDE_BITS'(dividend);
    assign negated       = MAGNITUDE_BITS'(divisor) + ~dividend_wide;

    // one restoring step
    logic [DIVISOR_BITS:0] trial;
    logic                  fits;

    assign trial = {partial, bits[STEPS-1]};
    assign fits  = trial >= {1'b0, divisor_held};

    always_ff @(posedge clk) begin
        if (rst) begin
            loading   <= 1'b0;
            running   <= 1'b0;
            finishing <= 1'b0;
            done      <= 1'b0;
        end else begin
            done      <= finishing;
            finishing <= 1'b0;
            if (start) begin
                loading <= 1'b1;
                running <= 1'b0;
            end else if (loading) begin
                loading <= 1'b0;
                running <= 1'b1;
            end else if (running && count == COUNT_BITS'(1)) begin
                running   <= 1'b0;
                finishing <= 1'b1;
            end
        end

        // operands
        if (start) begin
            divisor_held <= divisor;
            negative     <= dividend < 0;
            magnitude    <= dividend < 0 ? negated : dividend_wide;
        end

        // split and range check
        if (loading) begin
            overflow <= WIDE_BITS'(magnitude[MAGNITUDE_BITS-1:STEPS]) >= WIDE_BITS'(divisor_held);
            partial  <= DIVISOR_BITS'(magnitude[MAGNITUDE_BITS-1:STEPS]);
            bits     <= magnitude[STEPS-1:0];
            count    <= COUNT_BITS'(STEPS);
        end

        // quotient bits shift in as the dividend bits shift out
        if (running) begin
            partial <= fits ? DIVISOR_BITS'(trial - {1'b0, divisor_held}) : DIVISOR_BITS'(trial);
            bits    <= {bits[STEPS-2:0], fits};
            count   <= count - COUNT_BITS'(1);
        end

        // sign and saturation
        // verilator lint_off CMPCONST
        if (finishing) begin
            remainder <= partial;
            if (!negative)
                quotient <= (overflow || {1'b0, bits} > QUOTIENT_MAX)
                            ? QUOTIENT_BITS'(QUOTIENT_MAX) : QUOTIENT_BITS'(bits);
            else if (overflow || {1'b0, bits} > QUOTIENT_MAX + 1'b1)
                quotient <= -QUOTIENT_BITS'(QUOTIENT_MAX) - QUOTIENT_BITS'(1);
            else
                quotient <= -QUOTIENT_BITS'(bits);
        end
        // verilator lint_on CMPCONST
    end

    assign busy = loading || running || finishing;

endmodule
