// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic arst,
    output logic rst
);

    if (STAGES < 2) begin : stages_check
        $error("reset_sync needs at least two stages");
    end

    // Power-up value is reset, so the domain starts in reset before any clock.
    // verilator lint_off PROCASSINIT
    logic [STAGES-1:0] cdc_chain = '1;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk or posedge arst)
        if (arst)
            cdc_chain <= '1;
        else
            cdc_chain <= {cdc_chain[STAGES-2:0], 1'b0};

    assign rst = cdc_chain[STAGES-1];

endmodule
