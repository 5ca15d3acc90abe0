// Toggle handshake receiver
module toggle_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst,
    input  logic toggle,
    output logic pulse,
    output logic seen
);

    logic synced;

    sync_level #(.STAGES(STAGES)) toggle_level (
        .clk   (clk),
        .level (toggle),
        .synced(synced)
    );

    // seen follows the synchronized toggle on every clock and pulse is held off
    // in reset, so a transfer that arrives during our reset is dropped and none
    // is replayed after it. seen doubles as the acknowledge to the sender.
    // verilator lint_off PROCASSINIT
    logic seen_flop = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk)
        seen_flop <= synced;

    assign seen = seen_flop;
    assign pulse = !rst && (synced != seen_flop);

endmodule
