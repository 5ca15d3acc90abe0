// Discriminator reading from the estimator's sums, with one serial division
module loop_divider (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [55:0] numerator,
    input  logic signed [57:0] denominator,
    input  logic signed [57:0] timing,

    // timing slope correction, added to the normalised numerator
    output logic               normalised,
    output logic signed [39:0] timing_shifted,
    input  logic               correct,
    input  logic               correct_subtract,
    input  logic signed [40:0] correction,

    output logic               busy,
    output logic               valid,
    output logic signed [18:0] reading
);

    typedef enum logic [2:0] {IDLE, NORMALISE, ADJUST, MAGNITUDE, CHECK, DIVIDE, FINISH} step_t;
    step_t step;

    logic signed [56:0] top;
    logic signed [57:0] slope_timing;
    logic [57:0] bottom;
    logic negative;
    logic [60:0] scaled;
    logic [29:0] remainder;
    logic [17:0] low_bits;
    logic [17:0] quotient;
    logic [4:0] count;

    logic [30:0] difference;
    assign difference = {remainder, low_bits[17]} - {1'b0, bottom[29:0]};
    assign busy = step != IDLE;
    assign normalised = step == ADJUST;

    // sat40 looks only at the bits above the target width
    wire timing_fits = slope_timing[57:39] == '0 || slope_timing[57:39] == '1;
    assign timing_shifted = timing_fits ? slope_timing[39:0] : {slope_timing[57], {39{!slope_timing[57]}}};

    // A negative numerator goes to its ones' complement u, one below the
    // magnitude, so 15 |top| is 16 u + 15 - u with no negation.
    wire        top_negative = top[56];
    wire [56:0] top_folded = top ^ {57{top_negative}};

    always_ff @(posedge clk) begin
        case (step)
            IDLE:
                if (start) begin
                    top <= 57'(numerator);
                    slope_timing <= timing;
                    bottom <= 58'(denominator);
                    valid <= 1'b0;
                    step <= step_t'((!denominator[57] && denominator != '0) ? NORMALISE : IDLE);
                end

            // Shift until the denominator is below 2^30. Floor shifts
            // compose, so one bit at a time gives the model's single shift.
            NORMALISE:
                if (bottom[57:30] != '0) begin
                    top <= top >>> 1;
                    slope_timing <= slope_timing >>> 1;
                    bottom <= bottom >> 1;
                end else begin
                    step <= ADJUST;
                end

            // N' = (N >> s) ± the rounded slope product
            ADJUST:
                if (correct) begin
                    top <= correct_subtract ? top - 57'(correction) : top + 57'(correction);
                    step <= MAGNITUDE;
                end

            // 491,520 |top| = (15 |top|) << 15
            MAGNITUDE: begin
                negative <= top_negative;
                scaled <= {top_folded, {4{top_negative}}} - {4'd0, top_folded};
                step <= CHECK;
            end

            CHECK: begin
                if (scaled[60:33] != '0 || scaled[32:3] >= bottom[29:0]) begin
                    quotient <= '1;
                    step <= FINISH;
                end else begin
                    remainder <= scaled[32:3];
                    low_bits <= {scaled[2:0], 15'd0};
                    quotient <= '0;
                    count <= 5'd18;
                    step <= DIVIDE;
                end
            end

            DIVIDE: begin
                if (!difference[30]) begin
                    remainder <= difference[29:0];
                    quotient <= {quotient[16:0], 1'b1};
                end else begin
                    remainder <= {remainder[28:0], low_bits[17]};
                    quotient <= {quotient[16:0], 1'b0};
                end
                low_bits <= low_bits << 1;
                count <= count - 5'd1;
                if (count == 5'd1)
                    step <= FINISH;
            end

            FINISH: begin
                reading <= negative ? -19'(quotient) : 19'(quotient);
                valid <= 1'b1;
                step <= IDLE;
            end

            default:
                step <= IDLE;
        endcase

        if (rst) begin
            step <= IDLE;
            valid <= 1'b0;
        end
    end

endmodule
