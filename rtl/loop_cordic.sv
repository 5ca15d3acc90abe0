// Vectoring CORDIC for the angle of the DMRS pair product
module loop_cordic (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [43:0] real_part,
    input  logic signed [43:0] imag_part,
    output logic               busy,
    output logic [15:0]        angle
);

    // round(2^16 atan(2^-i) / 2 pi)
    function automatic logic [15:0] arctangent(input logic [3:0] k);
        case (k)
            4'd0: return 16'd8192;
            4'd1: return 16'd4836;
            4'd2: return 16'd2555;
            4'd3: return 16'd1297;
            4'd4: return 16'd651;
            4'd5: return 16'd326;
            4'd6: return 16'd163;
            4'd7: return 16'd81;
            4'd8: return 16'd41;
            4'd9: return 16'd20;
            4'd10: return 16'd10;
            4'd11: return 16'd5;
            4'd12: return 16'd3;
            4'd13: return 16'd1;
            4'd14: return 16'd1;
            default: return 16'd0;
        endcase
    endfunction

    typedef enum logic [2:0] {IDLE, NORMALISE, FOLD, LOAD, ROTATE} step_t;
    step_t step;

    // x and y hold the full inputs while they are normalised and only their
    // low 25 bits during the rotations
    logic signed [43:0] x, y;
    logic x_lost, y_lost;
    logic [15:0] z;
    logic [3:0] i, shift_count;
    logic signed [24:0] x_shifted, y_shifted;

    logic signed [24:0] x_low, y_low;

    assign x_low = x[24:0];
    assign y_low = y[24:0];

    // |v| >= 2^22 of the value before the right shifts so far, where lost
    // tells -2^22 exactly from a value just below it
    function automatic logic above(input logic signed [43:0] v, input logic lost);
        return !(v[43:22] == '0 || (v[43:22] == '1 && (v[21:0] != '0 || lost)));
    endfunction

    function automatic logic below(input logic signed [43:0] v);
        return v[43:21] == '0 || (v[43:21] == '1 && v[20:0] != '0);
    endfunction

    // x + δ (y >> i) is x + ((y >> i) ^ m) + (m & 1), with m all ones when
    // δ is -1, so each part needs one adder. The fold to the right half-plane
    // negates through the same adders.
    wire down = y_low[24];
    wire fold = step == FOLD;
    wire x_invert = fold || down;
    wire y_invert = fold || !down;

    wire signed [24:0] x_sum = (fold ? 25'sd0 : x_low) + ((fold ? x_low : y_shifted) ^ {25{x_invert}})
                               + 25'(x_invert);
    wire signed [24:0] y_sum = (fold ? 25'sd0 : y_low) + ((fold ? y_low : x_shifted) ^ {25{y_invert}})
                               + 25'(y_invert);

    assign busy = step != IDLE;
    assign angle = z;

    always_ff @(posedge clk) begin
        case (step)
            IDLE:
                if (start) begin
                    x <= real_part;
                    y <= imag_part;
                    x_lost <= 1'b0;
                    y_lost <= 1'b0;
                    step <= NORMALISE;
                end

            // Bring max(|x|, |y|) to exactly 22 significant bits, as one shift
            // of the inputs would. A small vector is shifted left, or its angle
            // would be lost in the rotations.
            NORMALISE:
                if (above(x, x_lost) || above(y, y_lost)) begin
                    x <= x >>> 1;
                    y <= y >>> 1;
                    x_lost <= x_lost || x[0];
                    y_lost <= y_lost || y[0];
                end else if (below(x) && below(y)) begin
                    x <= x <<< 1;
                    y <= y <<< 1;
                end else begin
                    step <= FOLD;
                end

            FOLD: begin
                if (x[43]) begin
                    x[24:0] <= x_sum;
                    y[24:0] <= y_sum;
                    z <= 16'h8000;
                end else begin
                    z <= 16'h0000;
                end
                i <= 4'd0;
                step <= LOAD;
            end

            // Both parts shift one bit per clock, so rotation i takes i clocks
            // (two for the first) and needs no barrel shifter.
            LOAD: begin
                x_shifted <= x_low;
                y_shifted <= y_low;
                shift_count <= i;
                step <= ROTATE;
            end

            ROTATE:
                if (shift_count != 4'd0) begin
                    x_shifted <= x_shifted >>> 1;
                    y_shifted <= y_shifted >>> 1;
                    shift_count <= shift_count - 4'd1;
                end else begin
                    x[24:0] <= x_sum;
                    y[24:0] <= y_sum;
                    z <= z + (arctangent(i) ^ {16{down}}) + 16'(down);
                    i <= i + 4'd1;

                    // the next rotation starts from the new values one bit down
                    x_shifted <= x_sum >>> 1;
                    y_shifted <= y_sum >>> 1;
                    shift_count <= i;
                    if (i == 4'd15)
                        step <= IDLE;
                end

            default:
                step <= IDLE;
        endcase

        if (rst)
            step <= IDLE;
    end

endmodule
