// Register that synthesis keeps apart from every other copy of the same signal
module copy_register #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] INIT = '0,
    parameter bit ASYNC = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
    // Yosys merges flip-flops with equal inputs whatever their keep
    // attributes, so each bit is placed as its own TRELLIS_FF, which opt_merge
    // never compares. The parameters and the open CE and M pins are those of
    // Yosys' own mapping, because the packer needs M free for DI. rst sets a
    // bit back to its INIT value, at once if ASYNC is set.
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        TRELLIS_FF #(
            .GSR("DISABLED"),
            .CEMUX("1"),
            .CLKMUX("CLK"),
            .LSRMUX("LSR"),
            .SRMODE(ASYNC ? "ASYNC" : "LSR_OVER_CE"),
            .REGSET(INIT[bit_index] ? "SET" : "RESET")
        ) flop (
            .CLK(clk),
            .LSR(rst),
            .DI(d[bit_index]),
            .Q(q[bit_index])
        );
    end
`else
    // verilator lint_off PROCASSINIT
    logic [WIDTH-1:0] held = INIT;
    // verilator lint_on PROCASSINIT

    if (ASYNC) begin : g_async
        always_ff @(posedge clk or posedge rst)
            if (rst)
                held <= INIT;
            else
                held <= d;
    end else begin : g_sync
        always_ff @(posedge clk)
            if (rst)
                held <= INIT;
            else
                held <= d;
    end

    assign q = held;
`endif

endmodule
