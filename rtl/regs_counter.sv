// Event counter for the register file, saturating or wrapping
module regs_counter #(
    parameter int WIDTH    = 32,
    parameter bit SATURATE = 1'b1
) (
    input  logic             local_clk,
    input  logic             rst,
    input  logic             clear,
    input  logic             event_pulse,
    output logic [WIDTH-1:0] count
);

    // A clear in the same clock as an event wins, and the event is lost.
    always_ff @(posedge local_clk) begin
        if (rst || clear)
            count <= '0;
        else if (event_pulse && !(SATURATE && &count))
            count <= count + 1'b1;
    end

endmodule
