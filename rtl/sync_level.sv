// Two-flop synchronizer for levels
module sync_level #(
    parameter int WIDTH = 1,
    parameter int STAGES = 2,
    parameter logic [WIDTH-1:0] INIT = '0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] level,
    output logic [WIDTH-1:0] synced
);

    if (STAGES < 2) begin : stages_check
        $error("sync_level needs at least two stages");
    end

    // Each bit crosses on its own, so a bus must be Gray-coded or held stable.
    // The chain is never reset, so it shows the far level as soon as a local
    // reset ends. Drive level straight from a flop of the far domain, to keep
    // the crossing one register hop.
    // verilator lint_off PROCASSINIT
    logic [STAGES-1:0][WIDTH-1:0] cdc_chain = {STAGES{INIT}};
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk)
        cdc_chain <= {cdc_chain[STAGES-2:0], level};

    assign synced = cdc_chain[STAGES-1];

endmodule
