// Simulation model of the ECP5 ODDRX2F
/* verilator lint_off UNUSEDPARAM */
module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input SCLK,
    input ECLK,
    input RST,
    input D3,
    input D2,
    input D1,
    input D0,
    output reg Q
);
    timeunit 1ns;
    timeprecision 1ps;

    reg [3:0] word;
    reg [1:0] position;
    integer loaded;
    integer taken;

    initial begin
        word = 4'b0;
        position = 2'd3;
        loaded = 0;
        taken = 0;
        Q = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            word <= 4'b0;
        end else begin
            word <= {D3, D2, D1, D0};
            loaded <= loaded + 1;
        end

    // D0 is sent first. The serializer restarts at D0 on the first ECLK edge
    // that sees a new word, whichever order the two clock edges run in.
    always @(posedge ECLK or negedge ECLK or posedge RST)
        if (RST) begin
            Q <= 1'b0;
            position <= 2'd3;
        end else if (loaded != taken) begin
            Q <= word[0];
            position <= 2'd1;
            taken <= loaded;
        end else begin
            Q <= word[position];
            if (position != 2'd3)
                position <= position + 2'd1;
        end
endmodule
/* verilator lint_on UNUSEDPARAM */
