// Serial shift-and-add multiply-accumulate of the loop engine
module loop_multiply (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [63:0] addend,
    input  logic signed [63:0] multiplicand,
    input  logic [26:0]        multiplier,
    output logic               busy,
    output logic signed [63:0] result
);

    // One multiplier bit per clock, or four zero bits at once, stopping after
    // the highest set bit. The multiplier is never negative and every product
    // of the engine fits 64 bits, so no sign correction is needed.
    logic signed [63:0] shifted;
    logic [26:0] remaining;

    wire skip = remaining[3:0] == 4'd0;

    always_ff @(posedge clk) begin
        if (start) begin
            result <= addend;
            shifted <= multiplicand;
            remaining <= multiplier;
        end else if (busy) begin
            if (skip) begin
                shifted <= shifted <<< 4;
                remaining <= remaining >> 4;
            end else begin
                if (remaining[0])
                    result <= result + shifted;
                shifted <= shifted <<< 1;
                remaining <= remaining >> 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else if (start)
            busy <= multiplier != '0;
        else if (busy)
            busy <= skip ? (remaining >> 4) != '0 : (remaining >> 1) != '0;
    end

endmodule
