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

    input  logic                                 bin_valid,
    input  logic [1:0]                           bin_stream,
    input  logic [10:0]                          bin_k,
    input  logic signed [17:0]                   bin_re,
    input  logic signed [17:0]                   bin_im,
    input  cleanup_pkg::cleanup_edge_t           bin_lower,
    input  cleanup_pkg::cleanup_edge_t           bin_upper,

    input  logic                                 read_enable,
    input  logic                                 read_bank,
    input  logic [3:0]                           read_index,
    output logic [3:0][35:0]                     read_moment
);

    import cleanup_pkg::*;

    // bin register, with the two edges of the bin's path
    logic in_valid;
    logic [1:0] in_stream;
    logic [10:0] in_k;
    logic signed [17:0] in_re, in_im;
    cleanup_edge_t lower, upper;

    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= bin_valid;
        in_stream <= bin_stream;
        in_k <= bin_k;
        in_re <= bin_re;
        in_im <= bin_im;
        lower <= bin_lower;
        upper <= bin_upper;
    end

    // Tap match. A tap bin lies m = 1 to width bins beyond its edge, so m is
    // positive and width - m is not negative.
    logic match_valid, match_bank, hit_lower, hit_upper;
    logic [1:0] match_stream;
    logic [7:0] m_lower, m_upper, far_lower, far_upper;
    logic signed [17:0] match_re, match_im;
    logic [11:0] distance_lower, distance_upper;
    logic [8:0] rest_lower, rest_upper;

    assign distance_lower = {1'b0, lower.boundary} - {1'b0, in_k};
    assign distance_upper = {1'b0, in_k} - {1'b0, upper.boundary};
    assign rest_lower = {1'b0, lower.width} - {1'b0, distance_lower[7:0]};
    assign rest_upper = {1'b0, upper.width} - {1'b0, distance_upper[7:0]};

    always_ff @(posedge clk) begin
        if (rst)
            match_valid <= 1'b0;
        else
            match_valid <= in_valid;
        hit_lower <= lower.valid && distance_lower[11:8] == 4'd0 && distance_lower[7:0] != 8'd0 && !rest_lower[8];
        hit_upper <= upper.valid && distance_upper[11:8] == 4'd0 && distance_upper[7:0] != 8'd0 && !rest_upper[8];
        m_lower <= distance_lower[7:0];
        m_upper <= distance_upper[7:0];
        far_lower <= rest_lower[7:0];
        far_upper <= rest_upper[7:0];
        match_bank <= bank;
        match_stream <= in_stream;
        match_re <= in_re;
        match_im <= in_im;
    end

    // Eight-entry queue, written straight from the match. The bin's parts
    // are kept apart from its control word and read again as the multiplier
    // operands, three clocks after the pop. The parts memory has 16 words, so
    // a popped entry is not written again for at least eight more pushes.
    localparam int CONTROL = 1 + 2 + 1 + 8 + 8;

    logic push, pop;
    logic [CONTROL-1:0] push_control;
    logic [CONTROL-1:0] queue_control [16];
    logic [35:0] queue_parts [16];
    logic [3:0] write_pointer, read_pointer;
    logic [3:0] fill;

    logic issue_valid, issue_half;

    assign push = match_valid && (hit_lower || hit_upper);
    assign push_control = {match_bank, match_stream[1], hit_upper, match_stream[0], hit_upper ? m_upper : m_lower,
                           hit_upper ? far_upper : far_lower};
    assign pop = fill != 4'd0 && (!issue_valid || issue_half);

    always_ff @(posedge clk) begin
        if (push) begin
            queue_control[write_pointer] <= push_control;
            queue_parts[write_pointer] <= {match_re, match_im};
        end
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
        end else begin
            write_pointer <= write_pointer + 4'(push);
            read_pointer <= read_pointer + 4'(pop);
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
    logic [7:0] issue_m, issue_far;
    logic [3:0] issue_pointer;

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
        if (pop) begin
            {issue_bank, issue_edge, issue_antenna, issue_m, issue_far} <= queue_control[read_pointer];
            issue_pointer <= read_pointer;
        end
    end

    // tap weights
    (* ram_style = "block" *)
    logic [17:0] taps [768];
    logic [9:0] address_a, address_b;
    logic signed [17:0] weight_a, weight_b;

    initial $readmemh(TAPS_TABLE, taps);

    assign address_a = 10'(issue_m) + (issue_half ? 10'd383 : 10'h3FF);
    assign address_b = 10'(issue_half ? issue_far : issue_m) + (issue_half ? 10'd576 : 10'd191);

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
    logic [3:0] stage_valid;
    logic [4:0] stage_index [4];
    logic [3:0] stage_pointer [2];
    logic signed [17:0] operand_weight_a, operand_weight_b, operand_re, operand_im;
    logic signed [35:0] product [4];
    logic signed [27:0] term [4];

    always_ff @(posedge clk) begin
        if (rst)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[2:0], issue_valid};
        stage_index[0] <= {issue_bank, issue_edge, issue_antenna, issue_half};
        for (int s = 1; s < 4; s++)
            stage_index[s] <= stage_index[s-1];
        stage_pointer[0] <= issue_pointer;
        stage_pointer[1] <= stage_pointer[0];

        operand_weight_a <= weight_a_q;
        operand_weight_b <= weight_b_q;
        {operand_re, operand_im} <= queue_parts[stage_pointer[1]];

        product[0] <= operand_weight_a * operand_re;
        product[1] <= operand_weight_a * operand_im;
        product[2] <= operand_weight_b * operand_re;
        product[3] <= operand_weight_b * operand_im;
    end

    for (genvar i = 0; i < 4; i++) begin : product_floor
        assign term[i] = 28'(product[i] >>> 8);
    end

    // Memory i holds the sums of product i, with q = 2 half + i / 2. Its word
    // for a bank, edge, antenna and half is read on stage 3 and written on
    // stage 4, and a queued bin takes two clocks, so the next access to the
    // same word always sees the write. A sum starts at 1,024, the rounding
    // constant of G, which keeps an adder out of the window's read. An empty
    // word reads as 1,024 and still gives G = 0.
    //
    // The filled bit of the word is looked up a stage early, with this
    // clock's clear and write applied, so that an empty word's start value
    // comes from the synchronous set and reset of old_sum.
    logic [31:0] filled;
    logic ahead_filled, old_filled;
    logic [35:0] old_sum [4];
    logic [35:0] new_sum [4];

    logic [4:0] lookup_address;

    assign lookup_address = stage_valid[1] ? stage_index[1] : {read_bank, read_index};

    assign ahead_filled = !rst && ((stage_valid[3] && stage_index[3] == lookup_address)
                                   || (filled[lookup_address] && !(clear && lookup_address[4] == bank)));

    always_ff @(posedge clk) begin
        if (rst)
            filled <= '0;
        else begin
            if (clear)
                filled[{bank, 4'd0} +: 16] <= '0;
            if (stage_valid[3])
                filled[stage_index[3]] <= 1'b1;
        end
        old_filled <= ahead_filled;
    end

    // The window reads its bank from clock 70 of its window on, when the last
    // tap bin of its symbol is long summed and the DC bins of the next symbol
    // have gone through, so the summing and the window share the filled
    // lookup, one read port per memory and the register behind it. Summing
    // comes first if they ever meet. The window's read takes two clocks, and
    // an empty word gives it 1,024, which is still G = 0.
    logic [4:0] read_address, port_address;
    logic read_pending;

    assign port_address = stage_valid[2] ? stage_index[2] : read_address;

    always_ff @(posedge clk) begin
        read_address <= {read_bank, read_index};
        read_pending <= read_enable;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && read_pending && stage_valid[2])
            $error("cleanup_moments: window read meets a tap bin");
`endif

    for (genvar i = 0; i < 4; i++) begin : moment
        logic [35:0] sums [32];
        logic [35:0] port_data;

        assign new_sum[i] = old_sum[i] + 36'(term[i]);
        assign port_data = sums[port_address];
        assign read_moment[i] = old_sum[i];

        always_ff @(posedge clk) begin
            old_sum[i] <= old_filled ? port_data : 36'd1024;
            if (stage_valid[3])
                sums[stage_index[3]] <= new_sum[i];
        end
    end

endmodule
