// Toggle handshake sender
module cdc_toggle_send #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic send,
    input  logic acknowledge,
    output logic toggle,
    output logic busy
);

    logic acknowledge_synced;

    sync_level #(.STAGES(STAGES)) acknowledge_level (
        .clk   (clk),
        .level (acknowledge),
        .synced(acknowledge_synced)
    );

    // The toggle is never reset. A reset that cleared it would look like a
    // transfer to the receiver.
    // verilator lint_off PROCASSINIT
    logic toggle_flop = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk)
        if (!rst && send && !busy)
            toggle_flop <= !toggle_flop;

    assign toggle = toggle_flop;
    assign busy = toggle_flop != acknowledge_synced;

endmodule
