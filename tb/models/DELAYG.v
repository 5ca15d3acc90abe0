// Simulation model of the ECP5 DELAYG
/* verilator lint_off ZERODLY */
module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0,

    // Model only, assumed step per tap
    parameter real STEP_PS = 25.0
) (
    input A,
    output reg Z
);
    timeunit 1ns;
    timeprecision 1ps;

    // Factory modes other than USER_DEFINED are modelled as zero delay. The
    // queue below gives a transport delay, so bits shorter than the delay survive.
    localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * STEP_PS / 1000.0 : 0.0;
    localparam integer DEPTH = 64;

    real due [0:DEPTH-1];
    reg level [0:DEPTH-1];
    integer written;
    integer applied;

    initial begin
        Z = 1'b0;
        written = 0;
        applied = 0;
    end

    always @(posedge A or negedge A) begin
        due[written % DEPTH] = $realtime + DELAY_NS;
        level[written % DEPTH] = A;
        written = written + 1;
    end

    always begin
        wait (written != applied);
        if (due[applied % DEPTH] > $realtime)
            #(due[applied % DEPTH] - $realtime);
        Z = level[applied % DEPTH];
        applied = applied + 1;
    end
endmodule
/* verilator lint_on ZERODLY */
