// Tap moments of every edge, summed from the bin bus while the FFT writes a symbol.
//
// A bin that falls in a tap range of its path is queued. Every two clocks one
// queued bin is taken and turned by the receive window's phase at its index
// 65 k mod 4096, on two multipliers with the sine table's words. Its turned
// parts are then multiplied by the near weights q = 0, 1 on one clock and by
// q = 2 and the far weight on the next, and the floored products are added
// into the moment memories of the bin's bank.
module cleanup_moments #(
    parameter TAPS_TABLE = "rtl/gen/cleanup_taps.hex"
) (
    input  logic                                 clk,
    input  logic                                 rst,

    output logic [9:0]                           sine_address,
    input  logic [17:0]                          sine_data,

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
        in_re <= bin_re;
        in_im <= bin_im;
        lower <= bin_lower;
        upper <= bin_upper;
    end

    // The estimator registers the same stream and index. Synthesis merged the
    // two units' registers, and the stream stage behind them, into registers
    // that could not sit near both units, so these go through a copy_register.
    copy_register #(.WIDTH(13)) bin_copy (
        .clk(clk), .rst(1'b0), .d({bin_stream, bin_k}), .q({in_stream, in_k}));

    // Tap match. A tap bin lies m = 1 to width bins beyond its edge, so m is
    // positive and width - m is not negative.
    logic match_valid, match_bank, hit_lower, hit_upper;
    logic [1:0] match_stream;
    logic [7:0] m_lower, m_upper, far_lower, far_upper;
    logic signed [17:0] match_re, match_im;
    logic [11:0] match_index;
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
        match_index <= turn_index(in_k);
    end

    // Eight-entry queue, written straight from the match. The sine address,
    // the parts and the control word of a bin sit in three memories, each read
    // with its own pointer when its stage needs it, up to six clocks after the
    // pop. The memories have 16 words, so a popped entry is not written again
    // for at least eight more pops.
    localparam int CONTROL = 1 + 1 + 2 + 1 + 8 + 8;

    logic push, pop;
    logic [CONTROL-1:0] push_control;
    logic [CONTROL-1:0] queue_control [16];
    logic [37:0] queue_parts [16];
    logic [9:0] queue_index [16];
    logic [3:0] write_pointer, read_pointer, turn_pointer, moment_pointer;
    logic [3:0] fill;

    logic issue_valid, issue_half;
    logic [6:0] turn_stage;

    // Bank generations. After a radio loss the FFT can send the frame of a cut
    // symbol straight ahead of the next symbol's frame, and both take the same
    // bank. Every queued bin therefore carries the generation of its bank, and
    // a bin whose bank has been cleared since its match is dropped at the write.
    logic [1:0] generation;

    always_ff @(posedge clk)
        if (rst)
            generation <= '0;
        else if (clear)
            generation[bank] <= !generation[bank];

    assign push = match_valid && (hit_lower || hit_upper);
    assign push_control = {generation[match_bank], match_bank, match_stream[1], hit_upper, match_stream[0],
                           hit_upper ? m_upper : m_lower, hit_upper ? far_upper : far_lower};
    assign pop = fill != 4'd0 && (!issue_valid || issue_half);

    always_ff @(posedge clk) begin
        if (push) begin
            queue_control[write_pointer] <= push_control;
            queue_parts[write_pointer] <= {match_index[11:10], match_re, match_im};
            queue_index[write_pointer] <= match_index[9:0];
        end
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            turn_pointer <= '0;
            moment_pointer <= '0;
            fill <= '0;
        end else begin
            write_pointer <= write_pointer + 4'(push);
            read_pointer <= read_pointer + 4'(pop);
            turn_pointer <= turn_pointer + 4'(turn_stage[3]);
            moment_pointer <= moment_pointer + 4'(turn_stage[4]);
            fill <= fill + 4'(push) - 4'(pop);
        end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && push && !pop && fill == 4'd8)
            $error("cleanup_moments: tap queue overflow");
`endif

    // Turn issue, two clocks per bin. The sine table is read at the sine's
    // magnitude on the pop and at the cosine's on the clock after it.
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_half <= 1'b0;
            turn_stage <= '0;
        end else begin
            if (pop) begin
                issue_valid <= 1'b1;
                issue_half <= 1'b0;
            end else if (issue_valid && !issue_half) begin
                issue_half <= 1'b1;
            end else begin
                issue_valid <= 1'b0;
            end
            turn_stage <= {turn_stage[5:0], issue_valid && !issue_half};
        end
    end

    // The sine address register holds the head of the queue before the pop,
    // so the block RAM is read on the pop itself. Pops are two clocks apart,
    // so the head is only needed on a clock without one. A bin pushed into an
    // empty queue bypasses the index memory.
    logic [9:0] head_index;

    assign head_index = push && fill == 4'd0 ? match_index[9:0] : queue_index[read_pointer];

    always_ff @(posedge clk)
        sine_address <= pop ? ~sine_address : head_index;

    // Turn. The table words come through two registers in the unit and are
    // registered once more here. On the first clock the multipliers form re c and
    // im s, on the second im c and re (-s).
    logic [17:0] sine_q, sine_hold;
    logic [37:0] turn_parts;
    logic [1:0] quadrant;
    logic signed [17:0] turn_re, turn_im;
    logic signed [17:0] coefficient_x, coefficient_x_next;
    logic signed [35:0] turn_product_x, turn_product_y;
    logic signed [19:0] turn_sum;
    logic signed [17:0] turned_re, turned_im;

    assign turn_parts = queue_parts[turn_pointer];
    assign quadrant = turn_parts[37:36];
    assign turn_re = turn_parts[35:18];
    assign turn_im = turn_parts[17:0];

    // The operand and product registers are those inside the MULT18X18D. The
    // held coefficient keeps a fabric copy, which the multiplier reloads.
    assign coefficient_x_next = turn_stage[2] ? signed_word(sine_q, quadrant[1] ^ quadrant[0]) : coefficient_x;

    dsp_multiply turn_multiplier_x (
        .clk,
        .a(turn_stage[2] ? turn_re : turn_im),
        .b(coefficient_x_next),
        .p(turn_product_x)
    );

    dsp_multiply turn_multiplier_y (
        .clk,
        .a(turn_stage[2] ? turn_im : turn_re),
        .b(signed_word(sine_hold, quadrant[1] ^ !turn_stage[2])),
        .p(turn_product_y)
    );

    always_ff @(posedge clk) begin
        sine_q <= sine_data;
        if (turn_stage[1])
            sine_hold <= sine_q;

        coefficient_x <= coefficient_x_next;
        turn_sum <= 20'((turn_product_x + turn_product_y) >>> 16);
        if (turn_stage[5])
            turned_re <= turn_round(turn_sum);
        if (turn_stage[6])
            turned_im <= turn_round(turn_sum);
    end

    // moment issue, two clocks per bin, six clocks behind the turn issue
    logic moment_valid, moment_half;
    logic issue_generation, issue_bank, issue_antenna;
    logic [1:0] issue_edge;
    logic [7:0] issue_m, issue_far, control_m;
    logic [9:0] address_a, address_b;

    assign control_m = queue_control[moment_pointer][15:8];

    always_ff @(posedge clk) begin
        if (rst) begin
            moment_valid <= 1'b0;
            moment_half <= 1'b0;
        end else if (turn_stage[4]) begin
            moment_valid <= 1'b1;
            moment_half <= 1'b0;
        end else if (moment_valid && !moment_half) begin
            moment_half <= 1'b1;
        end else begin
            moment_valid <= 1'b0;
        end
        if (turn_stage[4])
            {issue_generation, issue_bank, issue_edge, issue_antenna, issue_m, issue_far}
                <= queue_control[moment_pointer];

        // Tap table addresses, registered on the clock before each read. The
        // first moment clock of a bin reads m - 1 and 191 + m, the second
        // 383 + m and 576 + far.
        if (turn_stage[4]) begin
            address_a <= 10'(control_m) - 10'd1;
            address_b <= 10'(control_m) + 10'd191;
        end else begin
            address_a <= 10'(issue_m) + 10'd383;
            address_b <= 10'(issue_far) + 10'd576;
        end
    end

    // tap weights
    (* ram_style = "block" *)
    logic [17:0] taps [768];
    logic signed [17:0] weight_a, weight_b;

    initial $readmemh(TAPS_TABLE, taps);

    // Block RAM data is registered once more before the multipliers, because
    // the read without the output register takes 4.3 ns of the 6.1 ns period.
    logic signed [17:0] weight_a_q, weight_b_q;

    always_ff @(posedge clk) begin
        weight_a <= taps[address_a];
        weight_b <= taps[address_b];
        weight_a_q <= weight_a;
        weight_b_q <= weight_b;
    end

    // Operands, products, read and write of the moment memories. The turned
    // parts of a bin are taken on its first moment clock and held for both.
    logic [3:0] stage_valid;
    logic [4:0] stage_index [4];
    logic [2:0] stage_generation;
    logic stage_write;
    logic signed [17:0] operand_re, operand_im, operand_re_next, operand_im_next;
    logic signed [35:0] product [4];
    logic signed [27:0] term [4];

    // Each multiplier keeps its own copy of the weight and the turned part
    // in its operand registers. The parts are held in the fabric as well for
    // the second moment clock of a bin.
    assign operand_re_next = stage_valid[1] && !stage_index[1][0] ? turned_re : operand_re;
    assign operand_im_next = stage_valid[1] && !stage_index[1][0] ? turned_im : operand_im;

    dsp_multiply weight_a_re (.clk, .a(weight_a_q), .b(operand_re_next), .p(product[0]));
    dsp_multiply weight_a_im (.clk, .a(weight_a_q), .b(operand_im_next), .p(product[1]));
    dsp_multiply weight_b_re (.clk, .a(weight_b_q), .b(operand_re_next), .p(product[2]));
    dsp_multiply weight_b_im (.clk, .a(weight_b_q), .b(operand_im_next), .p(product[3]));

    always_ff @(posedge clk) begin
        if (rst)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[2:0], moment_valid};
        stage_index[0] <= {issue_bank, issue_edge, issue_antenna, moment_half};
        for (int s = 1; s < 4; s++)
            stage_index[s] <= stage_index[s-1];
        stage_generation <= {stage_generation[1:0], issue_generation};

        // stage 3 writes unless its bank is cleared by then, this clock's clear included
        if (rst)
            stage_write <= 1'b0;
        else
            stage_write <= stage_valid[2] && stage_generation[2] == (generation[stage_index[2][4]]
                                                                     ^ (clear && bank == stage_index[2][4]));

        operand_re <= operand_re_next;
        operand_im <= operand_im_next;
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
    // comes from the synchronous set and reset of old_sum. A clear wins over a
    // write to its bank in the same clock, which can only be a bin of a cut
    // frame that is dropped.
    logic [31:0] filled;
    logic ahead_filled, old_filled;
    logic [35:0] old_sum [4];
    logic [35:0] new_sum [4];

    logic [4:0] lookup_address;

    assign lookup_address = stage_valid[1] ? stage_index[1] : {read_bank, read_index};

    assign ahead_filled = !rst && !(clear && lookup_address[4] == bank)
                          && ((stage_write && stage_index[3] == lookup_address) || filled[lookup_address]);

    always_ff @(posedge clk) begin
        if (rst)
            filled <= '0;
        else begin
            if (stage_write)
                filled[stage_index[3]] <= 1'b1;
            if (clear)
                filled[{bank, 4'd0} +: 16] <= '0;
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
    // Tap bins of each bank between the match and their last moment write, and
    // those of them matched before the bank's last clear. One generation bit
    // tells them apart only while none of them is left at the next clear.
    int pending [2];
    int earlier [2];
    logic [1:0] arriving, leaving;

    assign arriving = {push && match_bank, push && !match_bank};
    assign leaving = {2{stage_valid[3] && stage_index[3][0]}} & {stage_index[3][4], !stage_index[3][4]};

    always_ff @(posedge clk) begin
        if (rst) begin
            pending[0] <= 0;
            pending[1] <= 0;
            earlier[0] <= 0;
            earlier[1] <= 0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                pending[b] <= pending[b] + int'(arriving[b]) - int'(leaving[b]);
                if (clear && bank == 1'(b)) begin
                    if (earlier[b] > int'(leaving[b]))
                        $error("cleanup_moments: bank %0d cleared again with %0d tap bins from before its last clear",
                               b, earlier[b] - int'(leaving[b]));
                    earlier[b] <= pending[b] + int'(arriving[b]) - int'(leaving[b]);
                end else if (earlier[b] > 0) begin
                    earlier[b] <= earlier[b] - int'(leaving[b]);
                end
            end
        end
        if (!rst && read_pending && stage_valid[2])
            $error("cleanup_moments: window read meets a tap bin");
        if (!rst && read_pending && pending[read_address[4]] != 0)
            $error("cleanup_moments: window reads bank %0d with %0d tap bins still to sum", read_address[4],
                   pending[read_address[4]]);
    end
`endif

    for (genvar i = 0; i < 4; i++) begin : moment
        logic [35:0] sums [32];
        logic [35:0] port_data;

        assign new_sum[i] = old_sum[i] + 36'(term[i]);
        assign port_data = sums[port_address];
        assign read_moment[i] = old_sum[i];

        always_ff @(posedge clk) begin
            old_sum[i] <= old_filled ? port_data : 36'd1024;
            if (stage_write)
                sums[stage_index[3]] <= new_sum[i];
        end
    end

endmodule
