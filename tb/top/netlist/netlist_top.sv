// The synthesized netlist under the name dfc_top, with the testbench's latency probes

module dfc_top (
    input  logic       radio_clk,
    input  logic [3:0] radio_data,
    input  logic       radio_frame,

    output logic       bb_clk,
    output logic [2:0] bb_data,
    output logic       bb_frame,

    input  logic       ref_clk,
    input  logic       reset_n,

    input  logic       spi_sck,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output wire        spi_miso,
    output logic       irq_n
);

    dfc_top_netlist u_netlist (.*);

    // Probes
    // Synthesis removes symbol_event because nothing in the design reads it,
    // so it is formed again from the broadcast registers, as the RTL does.
    // netlist_sim.py stops if the RTL's own assignment has changed.
    logic local_clk, link_start, symbol_event;

    assign local_clk = u_netlist.local_clk;
    assign link_start = u_netlist.link_start;
    assign symbol_event = u_netlist.bcast_valid && u_netlist.bcast_index == 11'd2047;
endmodule
