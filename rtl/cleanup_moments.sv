// Tap moments of every edge, summed from the bin bus while the FFT writes a symbol.
//
// A bin that falls in a tap range of its path is queued. Every two clocks one
// queued bin is taken, and its two parts are multiplied by the near weights
// q = 0, 1 on the first clock and by q = 2 and the far weight on the second.
// The floored products are added into the moment memories of the bin's bank.
module cleanup_moments #(
    parameter TAPS_TABLE = "rtl/gen/cleanup_taps.hex"
) (
    input  logic                                 clk,
    input  logic                                 rst,

    input  logic                                 clear,
    input  logic                                 bank,
    input  cleanup_pkg::cleanup_edge_t [3:0]     edges,

    input  logic                                 bin_valid,
    input  logic [1:0]                           bin_stream,
    input  logic [10:0]                          bin_k,
    input  logic signed [17:0]                   bin_re,
    input  logic signed [17:0]                   bin_im,

    input  logic                                 read_bank,
    input  logic [3:0]                           read_index,
    output logic [3:0][35:0]                     read_moment
);

    import cleanup_pkg::*;

    // bin register
    logic in_valid;
    logic [1:0] in_stream;
    logic [10:0] in_k;
    logic signed [17:0] in_re, in_im;

    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= bin_valid;
        in_stream <= bin_stream;
        in_k <= bin_k;
        in_re <= bin_re;
        in_im <= bin_im;
    end

    // tap match against the two edges of the bin's path
    cleanup_edge_t lower, upper;
    logic match_valid, match_bank, hit_lower, hit_upper;
    logic [1:0] match_stream;
    logic [7:0] m_lower, m_upper, width_lower, width_upper;
    logic signed [17:0] match_re, match_im;

    assign lower = edges[{in_stream[1], 1'b0}];
    assign upper = edges[{in_stream[1], 1'b1}];

    always_ff @(posedge clk) begin
        if (rst)
            match_valid <= 1'b0;
        else
            match_valid <= in_valid;
        hit_lower <= lower.valid && in_k >= lower.tap_low && in_k <= lower.tap_high;
        hit_upper <= upper.valid && in_k >= upper.tap_low && in_k <= upper.tap_high;
        m_lower <= 8'(lower.boundary - in_k);
        m_upper <= 8'(in_k - upper.boundary);
        width_lower <= lower.width;
        width_upper <= upper.width;
        match_bank <= bank;
        match_stream <= in_stream;
        match_re <= in_re;
        match_im <= in_im;
    end

    // queue word: bank, edge, antenna, m, width, re, im
    localparam int ENTRY = 1 + 2 + 1 + 8 + 8 + 18 + 18;

    logic push;
    logic [ENTRY-1:0] push_entry;

    always_ff @(posedge clk) begin
        if (rst)
            push <= 1'b0;
        else
            push <= match_valid && (hit_lower || hit_upper);
        push_entry <= {match_bank, match_stream[1], hit_upper, match_stream[0], hit_upper ? m_upper : m_lower,
                       hit_upper ? width_upper : width_lower, match_re, match_im};
    end

    // eight-entry queue
    logic [ENTRY-1:0] queue [8];
    logic [2:0] write_pointer, read_pointer;
    logic [3:0] fill;
    logic pop;

    logic issue_valid, issue_half;

    assign pop = fill != 4'd0 && (!issue_valid || issue_half);

    always_ff @(posedge clk) begin
        if (push)
            queue[write_pointer] <= push_entry;
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(push);
            read_pointer <= read_pointer + 3'(pop);
            fill <= fill + 4'(push) - 4'(pop);
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && push && !pop && fill == 4'd8)
            $error("cleanup_moments: tap queue overflow");
`endif

    // issue, two clocks per bin
    logic issue_bank, issue_antenna;
    logic [1:0] issue_edge;
    logic [7:0] issue_m, issue_width;
    logic signed [17:0] issue_re, issue_im;

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_half <= 1'b0;
        end else if (pop) begin
            issue_valid <= 1'b1;
            issue_half <= 1'b0;
        end else if (issue_valid && !issue_half) begin
            issue_half <= 1'b1;
        end else begin
            issue_valid <= 1'b0;
        end
        if (pop)
            {issue_bank, issue_edge, issue_antenna, issue_m, issue_width, issue_re, issue_im}
                <= queue[read_pointer];
    end

    // tap weights
    (* ram_style = "block" *)
    logic [17:0] taps [768];
    logic [9:0] address_a, address_b;
    logic signed [17:0] weight_a, weight_b;

    initial $readmemh(TAPS_TABLE, taps);

    assign address_a = issue_half ? 10'd383 + 10'(issue_m) : 10'(issue_m) - 10'd1;
    assign address_b = issue_half ? 10'd576 + 10'(issue_width) - 10'(issue_m) : 10'd191 + 10'(issue_m);

    // Block RAM data is registered once more before the multipliers, because
    // the read without the output register takes 4.3 ns of the 6.1 ns period.
    logic signed [17:0] weight_a_q, weight_b_q;

    always_ff @(posedge clk) begin
        weight_a <= taps[address_a];
        weight_b <= taps[address_b];
        weight_a_q <= weight_a;
        weight_b_q <= weight_b;
    end

    // operands, products, read and write of the moment memories
    logic [4:0] stage_valid;
    logic [4:0] stage_index [5];
    logic signed [17:0] stage_re, stage_im, stage_re_q, stage_im_q;
    logic signed [17:0] operand_weight_a, operand_weight_b, operand_re, operand_im;
    logic signed [35:0] product [4];
    logic signed [27:0] term [4];

    always_ff @(posedge clk) begin
        if (rst)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[3:0], issue_valid};
        stage_index[0] <= {issue_bank, issue_edge, issue_antenna, issue_half};
        for (int s = 1; s < 5; s++)
            stage_index[s] <= stage_index[s-1];
        stage_re <= issue_re;
        stage_im <= issue_im;
        stage_re_q <= stage_re;
        stage_im_q <= stage_im;

        operand_weight_a <= weight_a_q;
        operand_weight_b <= weight_b_q;
        operand_re <= stage_re_q;
        operand_im <= stage_im_q;

        product[0] <= operand_weight_a * operand_re;
        product[1] <= operand_weight_a * operand_im;
        product[2] <= operand_weight_b * operand_re;
        product[3] <= operand_weight_b * operand_im;

        for (int i = 0; i < 4; i++)
            term[i] <= 28'(product[i] >>> 8);
    end

    // Memory i holds the sums of product i, with q = 2 half + i / 2. Its word
    // for a bank, edge, antenna and half is read on stage 4 and written on
    // stage 5, and a queued bin takes two clocks, so the next access to the
    // same word always sees the write. A sum starts at 1,024, the rounding
    // constant of G, which keeps an adder out of the window's read. An empty
    // word reads as zero and still gives G = 0.
    logic [31:0] filled;
    logic old_filled;
    logic [35:0] old_sum [4];
    logic [35:0] new_sum [4];

    always_ff @(posedge clk) begin
        if (rst)
            filled <= '0;
        else begin
            if (clear)
                filled[{bank, 4'd0} +: 16] <= '0;
            if (stage_valid[4])
                filled[stage_index[4]] <= 1'b1;
        end
        old_filled <= filled[stage_index[3]];
    end

    // The window's read takes two clocks. The filled bit is selected and
    // registered first, to keep the select off the reset of 144 flip-flops.
    logic [4:0] read_address;
    logic read_filled;

    always_ff @(posedge clk) begin
        read_address <= {read_bank, read_index};
        read_filled <= filled[{read_bank, read_index}];
    end

    for (genvar i = 0; i < 4; i++) begin : moment
        logic [35:0] sums [32];

        assign new_sum[i] = (old_filled ? old_sum[i] : 36'd1024) + 36'(term[i]);

        always_ff @(posedge clk) begin
            old_sum[i] <= sums[stage_index[3]];
            if (stage_valid[4])
                sums[stage_index[4]] <= new_sum[i];
            read_moment[i] <= read_filled ? sums[read_address] : 36'd0;
        end
    end

endmodule
