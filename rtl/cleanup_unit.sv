// Inter-carrier cleanup beside one FFT unit.
//
// During a symbol's body we look its allocation up and build the edge table of
// the unit's two paths. While the FFT writes the symbol's bins, the tap bins
// of every edge are summed into four weighted moments, and in the cleanup
// window the covered REs are corrected in place through port B. The edge
// table is copied for the summing and once per bank for the window, and the
// moments are kept per bank.
module cleanup_unit #(
    parameter int UNIT = 0,
    parameter TAPS_TABLE = "rtl/gen/cleanup_taps.hex",
    parameter SPAN_TABLE = "rtl/gen/cleanup_span.hex",
    parameter CORE_TABLE = "rtl/gen/cleanup_core.hex"
) (
    input  logic                local_clk,
    input  logic                rst,

    input  logic                smp_valid,
    input  logic [10:0]         smp_index,
    input  logic [1:0]          smp_tag_slot,
    input  logic [4:0][39:0]    path_freq,
    input  logic [15:0]         untracked_offset,

    input  logic                bin_valid,
    input  logic [1:0]          bin_stream,
    input  logic [10:0]         bin_k,
    input  logic signed [17:0]  bin_re,
    input  logic signed [17:0]  bin_im,

    output logic [1:0]          alloc_slot,
    input  logic [4:0]          alloc_tracked,
    input  logic [4:0][6:0]     alloc_first_prb,
    input  logic [4:0][6:0]     alloc_prb_count,

    input  logic                cln_start,
    input  logic [10:0]         cln_tag,
    input  logic [2:0]          cln_bank,
    input  logic [2:0]          cln_ok,

    output logic [13:0]         bufb_addr,
    output logic                bufb_we,
    output logic [35:0]         bufb_wdata,
    input  logic [35:0]         bufb_rdata,
    output logic                cln_busy
);

    import cleanup_pkg::*;

    // Symbol s takes the bank that symbol_bank holds at its body sample 0,
    // as in the FFT, so symbol_bank is the other one during the body.
    logic sample_zero, symbol_bank, capture;
    logic [4:0] capture_count;

    assign sample_zero = smp_valid && smp_index == 11'd0;
    assign capture = capture_count == 5'd1;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            symbol_bank <= 1'b0;
            capture_count <= '0;
            alloc_slot <= '0;
        end else begin
            if (sample_zero) begin
                symbol_bank <= !symbol_bank;
                alloc_slot <= smp_tag_slot;
            end
            if (sample_zero)
                capture_count <= 5'd16;
            else if (capture_count != 5'd0)
                capture_count <= capture_count - 5'd1;
        end
    end

    // A symbol's bins start with its DC bin (k = 600, stream 0), which the FFT
    // sends with the symbol's own last samples, ahead of the next body. We
    // switch the summing bank and copy the edge table on that bin, because a
    // switch at the next body sample 0 would add the DC bins to the previous
    // symbol's moments. The window takes its bank's copy at cln_start.
    logic frame_start, clear, summing_bank;
    cleanup_edge_t [3:0] edge_table, summing_edges, window_edges;
    cleanup_edge_t [1:0][3:0] bank_edges;

    assign frame_start = bin_valid && bin_k == 11'd600 && bin_stream == 2'd0;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            clear <= 1'b0;
            summing_bank <= 1'b0;
            summing_edges <= '0;
            bank_edges <= '0;
        end else begin
            clear <= frame_start;
            if (frame_start) begin
                summing_bank <= !symbol_bank;
                summing_edges <= edge_table;
                bank_edges[!symbol_bank] <= edge_table;
            end
        end
    end

    assign window_edges = bank_edges[cln_bank[UNIT]];

    cleanup_edges #(
        .UNIT(UNIT)
    ) edges (
        .clk(local_clk),
        .rst(rst),
        .capture(capture),
        .alloc_tracked(alloc_tracked),
        .alloc_first_prb(alloc_first_prb),
        .alloc_prb_count(alloc_prb_count),
        .path_freq(path_freq),
        .untracked_offset(untracked_offset),
        .edge_table(edge_table)
    );

    // moments
    logic read_bank;
    logic [3:0] read_index;
    logic [3:0][35:0] read_moment;

    cleanup_moments #(
        .TAPS_TABLE(TAPS_TABLE)
    ) moments (
        .clk(local_clk),
        .rst(rst),
        .clear(clear),
        .bank(summing_bank),
        .edges(summing_edges),
        .bin_valid(bin_valid),
        .bin_stream(bin_stream),
        .bin_k(bin_k),
        .bin_re(bin_re),
        .bin_im(bin_im),
        .read_bank(read_bank),
        .read_index(read_index),
        .read_moment(read_moment)
    );

    // window
    cleanup_window #(
        .SPAN_TABLE(SPAN_TABLE),
        .CORE_TABLE(CORE_TABLE)
    ) window (
        .clk(local_clk),
        .rst(rst),
        .start(cln_start && cln_ok[UNIT]),
        .bank(cln_bank[UNIT]),
        .edge_table(window_edges),
        .read_bank(read_bank),
        .read_index(read_index),
        .read_moment(read_moment),
        .bufb_addr(bufb_addr),
        .bufb_we(bufb_we),
        .bufb_wdata(bufb_wdata),
        .bufb_rdata(bufb_rdata),
        .cln_busy(cln_busy)
    );

endmodule
