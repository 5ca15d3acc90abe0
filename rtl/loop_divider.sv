// Discriminator reading from the estimator's sums, with one serial division
module loop_divider (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [55:0] numerator,
    input  logic signed [57:0] denominator,
    output logic               busy,
    output logic               valid,
    output logic signed [18:0] reading
);

    typedef enum logic [2:0] {IDLE, NORMALISE, MAGNITUDE, CHECK, DIVIDE, FINISH} step_t;
    step_t step;

    logic signed [55:0] top;
    logic [57:0] bottom;
    logic negative;
    logic [59:0] scaled;
    logic [29:0] remainder;
    logic [17:0] low_bits;
    logic [17:0] quotient;
    logic [4:0] count;

    logic [30:0] difference;
    assign difference = {remainder, low_bits[17]} - {1'b0, bottom[29:0]};
    assign busy = step != IDLE;

    always_ff @(posedge clk) begin
        case (step)
            // A negative numerator is held as its ones' complement, which
            // commutes with the floor shifts and is one below the magnitude.
            IDLE:
                if (start) begin
                    top <= numerator ^ {56{numerator[55]}};
                    negative <= numerator[55];
                    bottom <= 58'(denominator);
                    valid <= 1'b0;
                    step <= step_t'((!denominator[57] && denominator != '0) ? NORMALISE : IDLE);
                end

            // Shift both until the denominator is below 2^30. Floor shifts
            // compose, so one bit at a time gives the model's single shift.
            NORMALISE:
                if (bottom[57:30] != '0) begin
                    top <= top >>> 1;
                    bottom <= bottom >> 1;
                end else begin
                    step <= MAGNITUDE;
                end

            // 491,520 |top| = (15 |top|) << 15, and 15 (top + 1) is
            // 16 top + 15 - top
            MAGNITUDE: begin
                scaled <= {top, {4{negative}}} - {4'd0, top};
                step <= CHECK;
            end

            CHECK: begin
                if (scaled[59:33] != '0 || scaled[32:3] >= bottom[29:0]) begin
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
