// Simulation model of the ECP5 CLKDIVF, DIV "2.0" and "4.0" only
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input CLKI,
    input RST,
    input ALIGNWD,
    output reg CDIVX
);
    timeunit 1ns;
    timeprecision 1ps;

    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    integer count;
    reg align_last;

    initial begin
        CDIVX = 1'b0;
        count = 0;
        align_last = 1'b0;
        if (!(DIV == "2.0" || DIV == "4.0"))
            $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
    end

    // A rising ALIGNWD holds the divider for one CLKI cycle, which moves
    // CDIVX by one input period.
    always @(posedge CLKI or posedge RST)
        if (RST) begin
            CDIVX <= 1'b0;
            count <= 0;
            align_last <= 1'b0;
        end else begin
            align_last <= ALIGNWD;
            if (!(ALIGNWD && !align_last)) begin
                if (count == HALF - 1) begin
                    count <= 0;
                    CDIVX <= !CDIVX;
                end else begin
                    count <= count + 1;
                end
            end
        end
endmodule
/* verilator lint_on UNUSEDPARAM */
