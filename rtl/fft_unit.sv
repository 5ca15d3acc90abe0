// 2048-point FFT of the four interleaved streams of one unit, with its bin buffer.
//
// Eleven radix-2 delay feedback stages, with a twiddle multiplier after every
// second one, follow the model's order of operations, and the bins leave in
// bit-reversed order as the next 8,188 words push them out. After a whole
// extended-CP symbol the unit feeds up to 1,536 zero flush words on idle
// clocks, so its bins leave without waiting for the next body. Every symbol
// start restarts the frame count, and bin_done_ok is set only for a whole
// symbol whose push words followed in order and whose push did not span a
// fall of radio_ok.
module fft_unit #(
    parameter TWIDDLE_DIR = "rtl/gen"
) (
    input  logic               local_clk,
    input  logic               rst,

    input  logic               st_valid,
    input  logic [1:0]         st_stream,
    input  logic [10:0]        st_index,
    input  logic signed [17:0] st_re,
    input  logic signed [17:0] st_im,
    input  logic [11:0]        st_tag,

    input  logic               radio_ok,

    output logic               bin_valid,
    output logic [1:0]         bin_stream,
    output logic [10:0]        bin_k,
    output logic signed [17:0] bin_re,
    output logic signed [17:0] bin_im,
    output logic [11:0]        bin_tag,
    output logic               bin_done,
    output logic               bin_done_ok,
    output logic [11:0]        bin_done_tag,
    output logic               buf_bank_of_done,

    input  logic [13:0]        bufb_addr,
    input  logic               bufb_we,
    input  logic [35:0]        bufb_wdata,
    output logic [35:0]        bufb_rdata
);

    localparam logic [12:0] LAST_POSITION = 13'd8191;
    localparam logic [12:0] PUSH_WORDS = 13'd8188;
    localparam logic [10:0] FLUSH_WORDS = 11'd1536;

    // input register
    logic in_valid, in_start, bus_start;
    logic [1:0] in_stream;
    logic [10:0] in_index;
    logic [11:0] in_tag;
    logic signed [17:0] in_re, in_im;

    // The frame start is decoded ahead of the register, because the whole
    // frame check and the push decision follow it in one clock.
    assign bus_start = st_valid && st_index == 11'd0 && st_stream == 2'd0;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= st_valid;
            in_start <= bus_start;
        end
        in_stream <= st_stream;
        in_index <= st_index;
        in_tag <= st_tag;
        in_re <= st_re;
        in_im <= st_im;
    end

    // frame count
    // The count runs a clock ahead, on the stream bus, so the position
    // compare and the last-word test are registered and the push logic
    // starts from flip-flops. bus_position is the position that the word on
    // the bus needs to continue the frame.
    logic start, good_now, last_now, in_order;
    logic [12:0] bus_position;
    logic frame_good, frame_good_ahead, next_bank;

    assign start = in_start;
    assign good_now = start || in_order;
    assign frame_good_ahead = in_valid ? good_now : frame_good;

    // The last word cannot be a start, and it continues the frame only when
    // both the bus and the count are at LAST_POSITION.
    always_ff @(posedge local_clk) begin
        if (rst) begin
            bus_position <= 13'd1;
            frame_good <= 1'b0;
            in_order <= 1'b0;
            last_now <= 1'b0;
            next_bank <= 1'b0;
        end else begin
            if (st_valid)
                bus_position <= bus_start ? 13'd1 : bus_position + 13'd1;
            frame_good <= frame_good_ahead;
            in_order <= frame_good_ahead && {st_index, st_stream} == bus_position;
            last_now <= st_valid && frame_good_ahead && {st_index, st_stream} == LAST_POSITION
                        && bus_position == LAST_POSITION;
            if (start)
                next_bank <= !next_bank;
        end
    end

    // radio loss
    // The void acts on the first clock on which radio_ok is 0 again. It
    // clears the frame that is arriving and the one whose push words are
    // arriving, and it counts the word in the input register on that clock
    // as already caught, so a start or a push word there is voided as well.
    logic radio_ok_before, void_now, frame_live;

    assign void_now = radio_ok_before && !radio_ok;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            radio_ok_before <= 1'b0;
            frame_live <= 1'b0;
        end else begin
            radio_ok_before <= radio_ok;
            if (void_now)
                frame_live <= 1'b0;
            else if (start)
                frame_live <= 1'b1;
        end
    end

    // flush after a whole extended symbol
    // Any valid word ends the flush. Only a symbol start can come that early,
    // so this is the early stop at a start.
    logic [12:0] start_mark;
    logic flush_on, flush_now, flush_final;
    logic [10:0] flush_left;

    assign flush_now = flush_on && !in_valid;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            flush_on <= 1'b0;
        end else if (last_now) begin
            flush_on <= start_mark[11];
        end else if (in_valid || (flush_now && flush_final)) begin
            flush_on <= 1'b0;
        end
        if (last_now) begin
            flush_left <= FLUSH_WORDS - 11'd1;
            flush_final <= 1'b0;
        end else if (flush_now) begin
            flush_left <= flush_left - 11'd1;
            flush_final <= flush_left == 11'd1;
        end
    end

    // push words and completeness
    // The 8,188 words after the last word of a whole symbol are its flush
    // words and then the next symbol from its start, in order. The last of
    // them carries the push flag, which reaches the output with the last bin.
    logic word_now, word_fits, push_now;
    logic tail_ok, tail_sampled, tail_final;
    logic [12:0] tail_left;

    assign word_now = in_valid || flush_now;
    assign word_fits = !in_valid || (good_now && start != tail_sampled);
    assign push_now = tail_ok && tail_final && word_fits && !void_now;

    // A fall of radio_ok clears tail_ok with the reset, also on the last
    // word, so the clock enable needs no term of radio_ok.
    always_ff @(posedge local_clk) begin
        if (rst || void_now) begin
            tail_ok <= 1'b0;
        end else if (last_now) begin
            tail_ok <= frame_live;
        end else if (word_now && (tail_final || !word_fits)) begin
            tail_ok <= 1'b0;
        end
        if (last_now) begin
            tail_left <= PUSH_WORDS - 13'd1;
            tail_final <= 1'b0;
            tail_sampled <= 1'b0;
        end else if (word_now) begin
            tail_left <= tail_left - 13'd1;
            tail_final <= tail_left == 13'd1;
            if (in_valid)
                tail_sampled <= 1'b1;
        end
    end

    // Node 0 feeds stage 1, node 3p+1 and 3p+2 follow the two butterflies of
    // pair p, node 3p+3 its twiddle, and node 16 follows stage 11.
    localparam int NODES = 17;

    logic node_valid [NODES];
    logic node_first [NODES];
    logic node_push [NODES];
    logic signed [18:0] node_re [NODES];
    logic signed [18:0] node_im [NODES];

    always_ff @(posedge local_clk) begin
        if (rst)
            node_valid[0] <= 1'b0;
        else
            node_valid[0] <= word_now;
        node_first[0] <= start;
        node_push[0] <= word_now && push_now;
        node_re[0] <= in_valid ? 19'(in_re) : '0;
        node_im[0] <= in_valid ? 19'(in_im) : '0;
        if (start)
            start_mark <= {next_bank, in_tag};
    end

    // butterfly and twiddle stages
    for (genvar p = 0; p < 5; p++) begin : pair
        localparam int LENGTH = 2048 >> (2 * p);

        // Only stage 1 and the second butterflies have takers for their
        // arrival strobes.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0] ahead_valid, ahead_first;
        /* verilator lint_on UNUSEDSIGNAL */

        fft_butterfly #(
            .DEPTH(2 * LENGTH),
            .FULL(1'b0),
            .TWIST(1'b0)
        ) first_butterfly (
            .clk(local_clk),
            .rst(rst),
            .in_valid(node_valid[3*p]),
            .in_first(node_first[3*p]),
            .in_push(node_push[3*p]),
            .in_re(node_re[3*p]),
            .in_im(node_im[3*p]),
            .ahead_valid(ahead_valid[0]),
            .ahead_first(ahead_first[0]),
            .out_valid(node_valid[3*p+1]),
            .out_first(node_first[3*p+1]),
            .out_push(node_push[3*p+1]),
            .out_re(node_re[3*p+1]),
            .out_im(node_im[3*p+1])
        );

        // stages 2, 4 and 6 keep the full sum
        fft_butterfly #(
            .DEPTH(LENGTH),
            .FULL(p < 3),
            .TWIST(1'b1)
        ) second_butterfly (
            .clk(local_clk),
            .rst(rst),
            .in_valid(node_valid[3*p+1]),
            .in_first(node_first[3*p+1]),
            .in_push(node_push[3*p+1]),
            .in_re(node_re[3*p+1]),
            .in_im(node_im[3*p+1]),
            .ahead_valid(ahead_valid[1]),
            .ahead_first(ahead_first[1]),
            .out_valid(node_valid[3*p+2]),
            .out_first(node_first[3*p+2]),
            .out_push(node_push[3*p+2]),
            .out_re(node_re[3*p+2]),
            .out_im(node_im[3*p+2])
        );

        // After a halving second butterfly (pairs 4 and 5) a part can reach +131072.
        // The lead is the second butterfly's latency, one clock less where its
        // delay line is in LUT RAM.
        fft_twiddle #(
            .LENGTH(LENGTH),
            .IN_WIDTH(p < 3 ? 18 : 19),
            .LEAD(LENGTH <= 32 ? 3 : 4),
            .TABLE({TWIDDLE_DIR, "/fft_twiddle_", 8'(8'd49 + p), ".hex"})
        ) twiddle (
            .clk(local_clk),
            .rst(rst),
            .ahead_valid(ahead_valid[1]),
            .ahead_first(ahead_first[1]),
            .in_valid(node_valid[3*p+2]),
            .in_first(node_first[3*p+2]),
            .in_push(node_push[3*p+2]),
            .in_re(node_re[3*p+2]),
            .in_im(node_im[3*p+2]),
            .out_valid(node_valid[3*p+3]),
            .out_first(node_first[3*p+3]),
            .out_push(node_push[3*p+3]),
            .out_re(node_re[3*p+3]),
            .out_im(node_im[3*p+3])
        );
    end

    // no twiddle behind stage 11
    /* verilator lint_off UNUSEDSIGNAL */
    logic last_ahead_valid, last_ahead_first;
    /* verilator lint_on UNUSEDSIGNAL */

    fft_butterfly #(
        .DEPTH(4),
        .FULL(1'b0),
        .TWIST(1'b0)
    ) last_butterfly (
        .clk(local_clk),
        .rst(rst),
        .in_valid(node_valid[15]),
        .in_first(node_first[15]),
        .in_push(node_push[15]),
        .in_re(node_re[15]),
        .in_im(node_im[15]),
        .ahead_valid(last_ahead_valid),
        .ahead_first(last_ahead_first),
        .out_valid(node_valid[16]),
        .out_first(node_first[16]),
        .out_push(node_push[16]),
        .out_re(node_re[16]),
        .out_im(node_im[16])
    );

    // frame marks
    // A first flag that leaves stage 1 reaches the output, because later
    // stages see first flags at least 4,097 words apart and none of them is
    // overtaken. The mark of every such flag waits here. Stages 2 to 11 hold
    // 4,092 words, and a flag's word needs well under a hundred clocks of
    // pipeline beyond that, so the next flag may leave stage 1 before it
    // arrives but never the one after. Two entries are enough.
    (* ram_style = "logic" *)
    logic [12:0] marks [2];
    logic mark_write, mark_read;
    logic [12:0] node_mark;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            mark_write <= 1'b0;
            mark_read <= 1'b0;
        end else begin
            if (pair[0].ahead_first[0])
                mark_write <= !mark_write;
            if (node_valid[16] && node_first[16])
                mark_read <= !mark_read;
        end
        if (pair[0].ahead_first[0])
            marks[mark_write] <= start_mark;
    end

    assign node_mark = marks[mark_read];

`ifndef SYNTHESIS
    int marks_waiting;

    always_ff @(posedge local_clk)
        if (rst)
            marks_waiting <= 0;
        else
            marks_waiting <= marks_waiting + int'(pair[0].ahead_first[0])
                             - int'(node_valid[16] && node_first[16]);

    always @(posedge local_clk)
        if (!rst) begin
            assert (marks_waiting < 2 || !pair[0].ahead_first[0])
                else $error("%m: a third frame mark entered the pipeline");
            assert (marks_waiting > 0 || !(node_valid[16] && node_first[16]))
                else $error("%m: a first flag left the pipeline without its mark");
        end
`endif

    // output position, counted like every stage counts its input
    logic [12:0] out_position, next_out_position;

    assign out_position = node_first[16] ? 13'd0 : next_out_position;

    always_ff @(posedge local_clk)
        if (rst)
            next_out_position <= 13'd1;
        else if (node_valid[16])
            next_out_position <= out_position + 13'd1;

    // bin number and subcarrier
    logic [10:0] sample, bin;
    logic [10:0] subcarrier;
    logic used;

    assign sample = out_position[12:2];
    for (genvar i = 0; i < 11; i++) begin : reverse
        assign bin[i] = sample[10-i];
    end
    assign subcarrier = bin + 11'd600;
    assign used = bin < 11'd600 || bin >= 11'd1448;

    // Bins are saturated to 18 bits because the model can give +131072 at
    // stage 11, which the bin bus cannot carry.
    function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
        if (!value[18] && value[17])
            return 18'sd131071;
        return 18'(value);
    endfunction

    // output frame
    logic frame_active;
    logic [12:0] frame_mark;
    logic frame_word, last_word, cut_word;

    assign frame_word = node_valid[16] && (node_first[16] || frame_active);
    assign last_word = node_valid[16] && !node_first[16] && frame_active
                       && out_position == LAST_POSITION;
    assign cut_word = node_valid[16] && node_first[16] && frame_active;

    logic bin_valid_1, done_1, done_ok_1;
    logic [1:0] stream_1;
    logic [10:0] subcarrier_1;
    logic signed [17:0] re_1, im_1;
    logic [12:0] done_mark_1;

    always_ff @(posedge local_clk) begin
        // done_ok_1 and done_mark_1 are held from the word that ends a frame
        // until bin_done, and the next frame end is thousands of words away.
        if (rst) begin
            frame_active <= 1'b0;
            bin_valid_1 <= 1'b0;
            done_1 <= 1'b0;
            done_ok_1 <= 1'b0;
        end else begin
            if (node_valid[16] && node_first[16])
                frame_active <= 1'b1;
            else if (last_word)
                frame_active <= 1'b0;
            bin_valid_1 <= frame_word && used;
            done_1 <= last_word || cut_word;
            if (last_word || cut_word)
                done_ok_1 <= last_word && node_push[16];
        end
        if (node_valid[16] && node_first[16])
            frame_mark <= node_mark;
        if (last_word || cut_word)
            done_mark_1 <= frame_mark;
        stream_1 <= out_position[1:0];
        subcarrier_1 <= subcarrier;
        re_1 <= saturate(node_re[16]);
        im_1 <= saturate(node_im[16]);
    end

`ifndef SYNTHESIS
    // flush and push checks
    // Every slot keeps its order through the stages, so what a flush word
    // becomes leaves in the slot PUSH_WORDS slots after its own, and that
    // slot must lie outside every frame.
    logic node_flush, ring_full;
    logic flush_slot [16384];
    logic [13:0] slot_in, slot_out, slot_behind;

    assign slot_behind = slot_out - 14'(PUSH_WORDS);

    always_ff @(posedge local_clk) begin
        node_flush <= flush_now;
        if (rst) begin
            slot_in <= '0;
            slot_out <= '0;
            ring_full <= 1'b0;
        end else begin
            if (node_valid[0])
                slot_in <= slot_in + 14'd1;
            if (node_valid[16]) begin
                slot_out <= slot_out + 14'd1;
                if (slot_behind == 14'd16383)
                    ring_full <= 1'b1;
            end
        end
        if (node_valid[0])
            flush_slot[slot_in] <= node_flush;
    end

    always @(posedge local_clk)
        if (!rst && node_valid[16] && ring_full)
            assert (!(flush_slot[slot_behind] && frame_word))
                else $error("%m: a flush word reached the bin bus and port A");

    always @(posedge local_clk)
        if (!rst) begin
            assert (!(flush_on && in_valid && !start))
                else $error("%m: a word other than a symbol start arrived during the flush");
            assert (!(last_now && tail_ok))
                else $error("%m: a symbol ended while the push of the symbol before it was open");
        end

    // registered compare against the input register
    // in_order and last_now must equal, on every clock out of reset, the
    // compare of the input register with a count that follows that register.
    logic [12:0] next_position;
    logic reference_in_order, reference_last;

    always_ff @(posedge local_clk)
        if (rst)
            next_position <= 13'd1;
        else if (in_valid)
            next_position <= start ? 13'd1 : next_position + 13'd1;

    assign reference_in_order = frame_good && {in_index, in_stream} == next_position;
    assign reference_last = in_valid && !start && next_position == LAST_POSITION && reference_in_order;

    always @(posedge local_clk)
        if (!rst)
            assert (in_order == reference_in_order && last_now == reference_last)
                else $error("%m: the registered position compare differs from that of the input register");
`endif

    // bin bus and port A
    logic write_enable;
    logic [13:0] write_address, base_address;
    logic done_2;

    // 4800 bank + 1200 stream, with 1200 = 1024 + 128 + 32 + 16
    logic [13:0] block;

    assign block = 14'({frame_mark[12], stream_1});
    assign base_address = (block << 10) + (block << 7) + (block << 5) + (block << 4);

    always_ff @(posedge local_clk) begin
        if (rst) begin
            bin_valid <= 1'b0;
            write_enable <= 1'b0;
            done_2 <= 1'b0;
            bin_done <= 1'b0;
        end else begin
            bin_valid <= bin_valid_1;
            write_enable <= bin_valid_1;
            done_2 <= done_1;
            bin_done <= done_2;
        end
        bin_stream <= stream_1;
        bin_k <= subcarrier_1;
        bin_re <= re_1;
        bin_im <= im_1;
        bin_tag <= frame_mark[11:0];
        write_address <= base_address + 14'(subcarrier_1);
        bin_done_ok <= done_ok_1;
        bin_done_tag <= done_mark_1[11:0];
        buf_bank_of_done <= done_mark_1[12];
    end

    fft_bin_buffer bin_buffer (
        .clk(local_clk),
        .rst(rst),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_word({bin_re, bin_im}),
        .bufb_addr(bufb_addr),
        .bufb_we(bufb_we),
        .bufb_wdata(bufb_wdata),
        .bufb_rdata(bufb_rdata)
    );

endmodule
