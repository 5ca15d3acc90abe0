// Simulation model of the ECP5 IDDRX2F
/* verilator lint_off UNUSEDPARAM */
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input D,
    input SCLK,
    input ECLK,
    input RST,
    input ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);
    timeunit 1ns;
    timeprecision 1ps;

    reg [7:0] history;
    reg [1:0] slip;

    initial begin
        history = 8'b0;
        slip = 2'd0;
        {Q0, Q1, Q2, Q3} = 4'b0;
    end

    // history[0] holds the newest bit
    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST)
            history <= 8'b0;
        else
            history <= {history[6:0], D};

    // Q0 is the first received bit of the word and Q3 the last. Every SCLK
    // edge that sees ALIGNWD high slips the boundary one bit later, and the
    // fourth slip returns to the starting alignment.
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            slip <= 2'd0;
            {Q0, Q1, Q2, Q3} <= 4'b0;
        end else begin
            if (ALIGNWD)
                slip <= slip + 2'd1;
            Q0 <= history[3'd3 + {1'b0, slip}];
            Q1 <= history[3'd2 + {1'b0, slip}];
            Q2 <= history[3'd1 + {1'b0, slip}];
            Q3 <= history[{1'b0, slip}];
        end
endmodule
/* verilator lint_on UNUSEDPARAM */
