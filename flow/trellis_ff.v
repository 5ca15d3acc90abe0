// Port list of the ECP5 flip-flop, which cells_bb.v does not declare
(* blackbox *)
module TRELLIS_FF #(
    parameter GSR = "ENABLED",
    parameter CEMUX = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET",
    parameter LSRMODE = "LSR"
) (
    input  CLK,
    input  LSR,
    input  CE,
    input  DI,
    input  M,
    output Q
);
endmodule
