// Simulation model of the ECP5 ECLKSYNCB
/* verilator lint_off LATCH */
module ECLKSYNCB (
    input ECLKI,
    input STOP,
    output ECLKO
);
    timeunit 1ns;
    timeprecision 1ps;

    // STOP only takes effect while the clock is low, so no runt pulse leaves.
    reg stopped;

    initial stopped = 1'b0;

    always @(ECLKI or STOP)
        if (!ECLKI)
            stopped = STOP;

    assign ECLKO = ECLKI && !stopped;
endmodule
/* verilator lint_on LATCH */
