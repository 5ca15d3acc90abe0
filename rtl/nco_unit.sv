// Phase-ramp NCO, derotator and receive window for the two paths of one unit.
//
// Each tracked path loads its schedule entry at prefix sample -64, stepped
// back to D_-64, and from then on steps a second-order phase accumulator once
// per sample. The 48-bit adds are split into 24-bit halves, which only works
// because samples are at least four clocks apart. Each sample goes through the
// shared derotator four times, once per stream. The derotated prefix is kept
// in a block RAM and folded onto body samples 1,984 to 2,047 with the sin^2
// ramp, and only body samples leave the unit. A body whose 64 prefix samples
// did not all come in since the prefix start loads its entry at body sample 0
// and is passed unfolded. smp_zero and smp_fold_first are smp_index == 0 and
// smp_index == FOLD_FIRST_NORMAL_CP, decoded a stage ahead so that the take-up
// and the tag capture start from a register. The take-up decision and the
// schedule read are registered on the clock of the take-up, and the entry is
// applied from those registers a clock later.
module nco_unit #(
    parameter int UNIT = 0,
    parameter SINE_TABLE = "rtl/gen/nco_sine.hex",
    parameter RAMP_TABLE = "rtl/gen/window_ramp.hex"
) (
    input  logic               local_clk,
    input  logic               rst,

    input  logic               smp_valid,
    input  logic [63:0]        smp_data,
    input  logic               smp_prefix,
    input  logic [10:0]        smp_index,
    input  logic               smp_zero,
    input  logic               smp_fold_first,
    input  logic [3:0]         smp_symbol,
    input  logic [3:0]         smp_subframe,
    input  logic [1:0]         smp_tag_slot,
    input  logic               smp_tag_stale,
    input  logic               smp_extended,

    input  logic               sched_we,
    input  logic [2:0]         sched_path,
    input  logic [3:0]         sched_symbol,
    input  logic [87:0]        sched_data,
    input  logic               sched_clear,

    output logic               st_valid,
    output logic [1:0]         st_stream,
    output logic [10:0]        st_index,
    output logic signed [17:0] st_re,
    output logic signed [17:0] st_im,
    output logic [11:0]        st_tag,

    output logic [1:0][39:0]   path_freq
);

    import dfc_pkg::*;

    // The stepped-back load, the 6-bit prefix offsets and the 256-word store
    // are built for a fold of 64.
    if (FOLD_NORMAL_CP != 64) begin : fold_check
        $fatal(1, "nco_unit folds exactly 64 prefix samples");
    end

    // prefix bookkeeping
    wire prefix_start = smp_valid && smp_prefix && smp_fold_first;
    wire body_zero = smp_valid && !smp_prefix && smp_zero;


    logic prefix_run;
    logic [6:0] prefix_next;
    logic prefix_full;   // prefix_next == FOLD_NORMAL_CP, kept in a register of its own
    logic prefix_ready;  // prefix_run && prefix_full
    logic [3:0] prefix_symbol;
    logic window_on;

    wire prefix_whole = prefix_ready && smp_symbol == prefix_symbol;
    wire take_entry = smp_valid && (smp_prefix ? smp_fold_first : smp_zero && !prefix_whole);

    // The decision is registered without the reset, because the entry's
    // frequency loads on a take-up in reset as well.
    logic take_up;

    always_ff @(posedge local_clk)
        take_up <= take_entry;

`ifndef SYNTHESIS
    // The decoded flags must match the index on every valid sample.
    always_ff @(posedge local_clk)
        if (!rst && smp_valid && (smp_zero != (smp_index == 11'd0) ||
                                  smp_fold_first != (smp_index == FOLD_FIRST_NORMAL_CP)))
            $error("nco_unit %0d: index flags %b%b disagree with index %0d", UNIT, smp_zero,
                   smp_fold_first, smp_index);
    always_ff @(posedge local_clk)
        if (!rst && prefix_full != (prefix_next == 7'(FOLD_NORMAL_CP)))
            $error("nco_unit %0d: prefix_full %b with prefix_next %0d", UNIT, prefix_full, prefix_next);

    // The registered take-up must equal the decision formed before it. Both
    // load on every clock, so they are compared from the second clock on.
    wire take_reference = (smp_valid && smp_prefix && smp_fold_first)
                          || (smp_valid && !smp_prefix && smp_zero
                              && !(prefix_run && prefix_full && smp_symbol == prefix_symbol));
    logic take_reference_1;
    // verilator lint_off PROCASSINIT
    int take_clocks = 0, take_count = 0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge local_clk) begin
        take_reference_1 <= take_reference;
        take_clocks <= take_clocks + 1;
        if (take_reference_1 === 1'b1)
            take_count <= take_count + 1;
        if (take_clocks != 0 && take_up !== take_reference_1)
            $error("nco_unit %0d: take-up %b where the combined decision gives %b", UNIT, take_up,
                   take_reference_1);
        if (!rst && prefix_ready != (prefix_run && prefix_full))
            $error("nco_unit %0d: prefix_ready %b with prefix_run %b and prefix_full %b", UNIT,
                   prefix_ready, prefix_run, prefix_full);
    end

    final
        $display("nco_unit %0d: take-up compared on %0d clocks after the first, %0d take-ups", UNIT,
                 take_clocks - 1, take_count);
`endif

    always_ff @(posedge local_clk) begin
        if (rst) begin
            prefix_run <= 1'b0;
            prefix_next <= '0;
            prefix_full <= 1'b0;
            prefix_ready <= 1'b0;
            window_on <= 1'b0;
        end else if (prefix_start) begin
            prefix_run <= 1'b1;
            prefix_next <= 7'd1;
            prefix_full <= 1'b0;
            prefix_ready <= 1'b0;
            prefix_symbol <= smp_symbol;
        end else if (smp_valid && smp_prefix) begin
            if (!prefix_full && smp_index[5:0] == prefix_next[5:0]) begin
                prefix_next <= prefix_next + 7'd1;
                prefix_full <= prefix_next == 7'(FOLD_NORMAL_CP - 1);
                prefix_ready <= prefix_run && prefix_next == 7'(FOLD_NORMAL_CP - 1);
            end else begin
                prefix_run <= 1'b0;
                prefix_ready <= 1'b0;
            end
        end else if (smp_valid) begin
            if (smp_zero)
                window_on <= prefix_whole;
            prefix_run <= 1'b0;
            prefix_ready <= 1'b0;
        end
    end

    // input delay, two clocks for the prefix start values
    logic valid_a, valid_b, valid_1, valid_2, valid_3;
    logic load_a, load_b, load_1;
    logic start_a, start_b, start_1;
    logic [63:0] sample_a, sample_b, sample_1;
    logic [11:0] term_a, term_b, term_1;
    logic window_a, window_b, window_1;
    logic [11:0] tag;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            load_a <= 1'b0;
            load_b <= 1'b0;
            load_1 <= 1'b0;
            tag <= '0;
        end else begin
            valid_a <= smp_valid;
            valid_b <= valid_a;
            valid_1 <= valid_b;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            load_a <= take_entry;
            load_b <= load_a;
            load_1 <= load_b;
            if (body_zero)
                tag <= {smp_extended, smp_tag_stale, smp_tag_slot, smp_subframe, smp_symbol};
        end
        // The prefix bit on top of the index makes the term n modulo 4096.
        if (smp_valid) begin
            start_a <= prefix_start;
            sample_a <= smp_data;
            term_a <= {smp_prefix, smp_index};
            window_a <= body_zero ? prefix_whole : window_on;
        end
        if (valid_a) begin
            start_b <= start_a;
            sample_b <= sample_a;
            term_b <= term_a;
            window_b <= window_a;
        end
        if (valid_b) begin
            start_1 <= start_b;
            sample_1 <= sample_b;
            term_1 <= term_b;
            window_1 <= window_b;
        end
    end

    // phase accumulators, one per path
    logic [11:0] doppler_top [2];

    for (genvar p = 0; p < 2; p++) begin : path
        localparam int PATH = 2 * UNIT + p;

        if (PATH == 5) begin : uncorrected
            assign doppler_top[p] = 12'd0;
            assign path_freq[p] = '0;
        end else begin : corrected
            // The table is in LUT RAM because a block RAM port writes at most
            // 36 bits per clock and this port writes a whole entry at once.
            (* ram_style = "distributed" *)
            logic [87:0] schedule [0:15];
            logic [87:0] entry;

            // A write on the clock of the take-up lands after the read, and
            // counts only from the next use of that entry. A clear marks every
            // entry zero until it is written again, because the LUT RAM
            // cannot be swept in one clock.
            logic [15:0] written;

            // Every sample reads its symbol's entry into entry, with the
            // written bit into entry_blank, and a blank entry is cleared on
            // the next clock. So entry holds the word of the sample's clock
            // from one clock after it and the zeros from two clocks after,
            // until the next sample four clocks later. Only a take-up uses
            // it. Both controls of entry come straight from registers, and
            // the written lookup ends in a register of its own.
            logic entry_blank;
            logic [39:0] taken_frequency;

            always_ff @(posedge local_clk) begin
                if (sched_we && !rst && sched_path == 3'(PATH))
                    schedule[sched_symbol] <= sched_data;
                if (sched_clear)
                    written <= '0;
                else if (sched_we && !rst && sched_path == 3'(PATH))
                    written[sched_symbol] <= 1'b1;

                entry_blank <= smp_valid && !written[smp_symbol];
                if (entry_blank)
                    entry <= '0;
                else if (smp_valid)
                    entry <= schedule[smp_symbol];

                if (take_up)
                    taken_frequency <= entry_blank ? '0 : entry[71:32];
            end

            logic [31:0] entry_phase;
            logic [39:0] entry_frequency;
            logic [15:0] entry_rate;

            assign entry_phase = entry[31:0];
            assign entry_frequency = entry[71:32];
            assign entry_rate = entry[87:72];

            // D_-64 = P 2^16 - 64 F + 2080 R and F_-64 = F - 64 R, in halves.
            // The first half runs on the clock after the take-up, before a
            // blank entry is cleared, so it is cleared by entry_blank itself.
            logic [27:0] rate_term;
            logic [23:0] shift_low, start_low, start_high, step_low, step_high;
            logic shift_borrow, start_carry, step_borrow;

            always_ff @(posedge local_clk) begin
                if (entry_blank) begin
                    rate_term <= '0;
                    {shift_borrow, shift_low} <= '0;
                    {step_borrow, step_low} <= '0;
                end else begin
                    rate_term <= {{1{entry_rate[15]}}, entry_rate, 11'h000} + {{7{entry_rate[15]}}, entry_rate, 5'h00};
                    {shift_borrow, shift_low} <= {1'b0, entry_phase[7:0], 16'h0000} - {1'b0, entry_frequency[17:0], 6'h00};
                    {step_borrow, step_low} <= {1'b0, entry_frequency[23:0]}
                                               - {1'b0, {2{entry_rate[15]}}, entry_rate, 6'h00};
                end

                start_high <= entry_phase[31:8] - {{2{entry_frequency[39]}}, entry_frequency[39:18]}
                              - 24'(shift_borrow);
                {start_carry, start_low} <= {1'b0, shift_low} + {1'b0, rate_term[23:0]};
                step_high <= {{8{entry_frequency[39]}}, entry_frequency[39:24]} - {24{entry_rate[15]}}
                             - 24'(step_borrow);
            end

            logic [47:0] doppler, frequency;
            logic [15:0] rate;
            logic doppler_carry, frequency_carry;
            logic [47:0] rate_wide;

            assign rate_wide = {{32{rate[15]}}, rate};

            // load, then low halves, then high halves
            always_ff @(posedge local_clk) begin
                if (rst) begin
                    doppler <= '0;
                    frequency <= '0;
                    rate <= '0;
                    doppler_carry <= 1'b0;
                    frequency_carry <= 1'b0;
                end else if (load_1 && start_1) begin
                    doppler <= {start_high + {{20{rate_term[27]}}, rate_term[27:24]} + 24'(start_carry), start_low};
                    frequency <= {step_high, step_low};
                    rate <= entry_rate;
                end else if (load_1) begin
                    doppler <= {entry[31:0], 16'h0000};
                    frequency <= {{8{entry_frequency[39]}}, entry_frequency};
                    rate <= entry_rate;
                end else if (valid_2) begin
                    {doppler_carry, doppler[23:0]} <= {1'b0, doppler[23:0]} + {1'b0, frequency[23:0]};
                    {frequency_carry, frequency[23:0]} <= {1'b0, frequency[23:0]} + {1'b0, rate_wide[23:0]};
                end else if (valid_3) begin
                    doppler[47:24] <= doppler[47:24] + frequency[47:24] + 24'(doppler_carry);
                    frequency[47:24] <= frequency[47:24] + rate_wide[47:24] + 24'(frequency_carry);
                end
            end

            assign doppler_top[p] = doppler[47:36];
            assign path_freq[p] = taken_frequency;

`ifndef SYNTHESIS
            // Entry as the take-up read it, compared from the first take-up after reset
            logic [87:0] reference_entry;
            logic [39:0] reference_frequency_1;
            logic reference_loaded, frequency_loaded;
            always_ff @(posedge local_clk) begin
                if (take_reference)
                    reference_entry <= written[smp_symbol] ? schedule[smp_symbol] : '0;
                reference_frequency_1 <= reference_entry[71:32];
                reference_loaded <= !rst && (reference_loaded || take_reference);
                frequency_loaded <= reference_loaded;
                if (!rst && frequency_loaded && taken_frequency !== reference_frequency_1)
                    $error("nco_unit %0d path %0d: path_freq %h where the entry loaded at the take-up gives %h",
                           UNIT, PATH, taken_frequency, reference_frequency_1);
                if (!rst && reference_loaded && load_1 && entry !== reference_entry)
                    $error("nco_unit %0d path %0d: entry %h at the load where the take-up read %h", UNIT,
                           PATH, entry, reference_entry);
            end
`endif
        end
    end

    // per-sample burst of four streams
    logic [11:0] burst_phase [2];
    logic [63:0] burst_sample;
    logic [10:0] burst_index;
    logic [11:0] burst_tag;
    logic burst_prefix, burst_window;
    logic burst_active;
    logic [1:0] burst_stream;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            burst_active <= 1'b0;
            burst_stream <= 2'd0;
        end else if (valid_2) begin
            burst_active <= 1'b1;
            burst_stream <= 2'd0;
        end else if (burst_active) begin
            burst_active <= burst_stream != 2'd3;
            burst_stream <= burst_stream + 2'd1;
        end
        if (valid_2) begin
            burst_phase[0] <= doppler_top[0] + term_1;
            burst_phase[1] <= doppler_top[1] + term_1;
            burst_sample <= sample_1;
            burst_index <= term_1[10:0];
            burst_prefix <= term_1[11];
            burst_window <= window_1;
            burst_tag <= tag;
        end
    end

    // derotator input
    logic [11:0] phase;
    logic signed [15:0] x_re, x_im;

    assign phase = burst_phase[burst_stream[1]];
    assign x_re = burst_stream[0] ? burst_sample[31:16] : burst_sample[63:48];
    assign x_im = burst_stream[0] ? burst_sample[15:0] : burst_sample[47:32];

    logic rotated_valid, rotated_prefix, rotated_window;
    logic [1:0] rotated_stream;
    logic [10:0] rotated_index;
    logic [11:0] rotated_tag;
    logic signed [17:0] rotated_re, rotated_im;
    logic [1:0] early_stream;
    logic [5:0] early_offset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] early_block;
    logic [13:0] early_rest;
    /* verilator lint_on UNUSEDSIGNAL */

    nco_derotator #(
        .SINE_TABLE(SINE_TABLE),
        .INFO_WIDTH(27)
    ) derotator (
        .clk(local_clk),
        .rst(rst),
        .in_valid(burst_active),
        .in_phase(phase),
        .in_re(x_re),
        .in_im(x_im),
        .in_info({burst_stream, burst_index, burst_tag, burst_prefix, burst_window}),
        .out_valid(rotated_valid),
        .out_re(rotated_re),
        .out_im(rotated_im),
        .out_info({rotated_stream, rotated_index, rotated_tag, rotated_prefix, rotated_window}),
        .early_info({early_stream, early_block, early_offset, early_rest})
    );

    // Receive window. Path 5 of unit 2 goes through the same stages with the
    // fold off, so that the four streams keep their clock slots.
    wire tracked = !(UNIT == 2 && rotated_stream[1]);

    (* ram_style = "block" *)
    logic [35:0] prefix_store [0:255];
    logic [35:0] stored, stored_1;
    logic [16:0] ramp_table [0:63];
    initial $readmemh(RAMP_TABLE, ramp_table);

    // The block RAM output is slow, so the read starts a clock ahead of the
    // sample and its word is registered once. A prefix write and a tail read
    // of one address are at least 64 samples apart.
    always_ff @(posedge local_clk) begin
        if (rotated_valid && rotated_prefix && tracked)
            prefix_store[{rotated_stream, rotated_index[5:0]}] <= {rotated_re, rotated_im};
        stored <= prefix_store[{early_stream, early_offset}];
        stored_1 <= stored;
    end

    logic valid_f1, valid_f2, valid_f3, valid_f4;
    logic fold_f1, fold_f2, fold_f3, fold_f4;
    logic [1:0] stream_f1, stream_f2, stream_f3, stream_f4;
    logic signed [17:0] y_re_f1, y_im_f1, y_re_f2, y_im_f2, y_re_f3, y_im_f3, y_re_f4, y_im_f4;
    logic [16:0] weight_f2;

    logic signed [17:0] difference_re_f2, difference_im_f2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product_re, product_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] product_re_f4, product_im_f4;

    // The four streams of a sample share its index and tag, and the next
    // sample's stream 0 leaves the derotator at least four clocks after this
    // one's. So the pair is held once per sample, from its stream 0, instead
    // of riding the five fold stages with every stream: the weight reads it
    // one to four clocks after stream 0 and the output takes it four clocks
    // after, both before the next sample's stream 0 can replace it.
    logic [10:0] sample_index;
    logic [11:0] sample_tag;

    always_ff @(posedge local_clk)
        if (rotated_valid && rotated_stream == 2'd0) begin
            sample_index <= rotated_index;
            sample_tag <= rotated_tag;
        end

    // Saturation looks at the top three bits only, because comparators
    // after the subtraction did not fit ahead of the multiplier registers.
    function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
        if (value[19:17] == '0 || value[19:17] == '1)
            return value[17:0];
        return value[19] ? -18'sd131072 : 18'sd131071;
    endfunction

    // The difference and the weight are registered in the fabric and go
    // straight into the multipliers, whose product register is the only one
    // in the MULT18X18D. The product's 20 upper bits are registered once more
    // in the fabric, so that the rounding add and saturation do not sit
    // behind the net out of the multiplier, which took 4.4 to 5.1 ns on two
    // seeds of a full device. The subtraction stays in front of a fabric
    // register because it missed ahead of a far multiplier.
    dsp_multiply #(.INPUT_REGISTERS(1'b0)) fold_product_re (
        .clk(local_clk),
        .a(difference_re_f2),
        .b(signed'({1'b0, weight_f2})),
        .p(product_re)
    );

    dsp_multiply #(.INPUT_REGISTERS(1'b0)) fold_product_im (
        .clk(local_clk),
        .a(difference_im_f2),
        .b(signed'({1'b0, weight_f2})),
        .p(product_im)
    );

    always_ff @(posedge local_clk) begin
        if (rst) begin
            valid_f1 <= 1'b0;
            valid_f2 <= 1'b0;
            valid_f3 <= 1'b0;
            valid_f4 <= 1'b0;
            st_valid <= 1'b0;
        end else begin
            valid_f1 <= rotated_valid && !rotated_prefix;
            valid_f2 <= valid_f1;
            valid_f3 <= valid_f2;
            valid_f4 <= valid_f3;
            st_valid <= valid_f4;
        end

        // prefix word
        fold_f1 <= rotated_window && tracked && rotated_index[10:6] == 5'b11111;
        stream_f1 <= rotated_stream;
        y_re_f1 <= rotated_re;
        y_im_f1 <= rotated_im;

        // sat18(p - y) and weight
        fold_f2 <= fold_f1;
        stream_f2 <= stream_f1;
        y_re_f2 <= y_re_f1;
        y_im_f2 <= y_im_f1;
        difference_re_f2 <= saturate(20'(signed'(stored_1[35:18])) - 20'(y_re_f1));
        difference_im_f2 <= saturate(20'(signed'(stored_1[17:0])) - 20'(y_im_f1));
        weight_f2 <= ramp_table[sample_index[5:0]];

        // weighted difference, in the multipliers
        fold_f3 <= fold_f2;
        stream_f3 <= stream_f2;
        y_re_f3 <= y_re_f2;
        y_im_f3 <= y_im_f2;

        // weighted difference, in the fabric
        fold_f4 <= fold_f3;
        stream_f4 <= stream_f3;
        y_re_f4 <= y_re_f3;
        y_im_f4 <= y_im_f3;
        product_re_f4 <= product_re[35:16];
        product_im_f4 <= product_im[35:16];

        // y + round(product / 2^17), saturated
        st_stream <= stream_f4;
        if (valid_f4 && stream_f4 == 2'd0) begin
            st_index <= sample_index;
            st_tag <= sample_tag;
        end
        if (fold_f4) begin
            st_re <= saturate(20'(y_re_f4) + 20'(signed'(product_re_f4[19:1])) + 20'(product_re_f4[0]));
            st_im <= saturate(20'(y_im_f4) + 20'(signed'(product_im_f4[19:1])) + 20'(product_im_f4[0]));
        end else begin
            st_re <= y_re_f4;
            st_im <= y_im_f4;
        end
    end

`ifndef SYNTHESIS
    // The held index and tag rest on the sample spacing, so simulation keeps
    // the per-stream pipeline they replace and compares the two at both
    // places that read them, and checks the spacing at the input.
    logic [10:0] check_index_f1, check_index_f2, check_index_f3, check_index_f4, check_st_index;
    logic [11:0] check_tag_f1, check_tag_f2, check_tag_f3, check_tag_f4, check_st_tag;
    logic [1:0] since_sample;

    always_ff @(posedge local_clk) begin
        check_index_f1 <= rotated_index;
        check_index_f2 <= check_index_f1;
        check_index_f3 <= check_index_f2;
        check_index_f4 <= check_index_f3;
        check_st_index <= check_index_f4;
        check_tag_f1 <= rotated_tag;
        check_tag_f2 <= check_tag_f1;
        check_tag_f3 <= check_tag_f2;
        check_tag_f4 <= check_tag_f3;
        check_st_tag <= check_tag_f4;
        if (rst)
            since_sample <= 2'd3;
        else if (smp_valid)
            since_sample <= 2'd0;
        else if (since_sample != 2'd3)
            since_sample <= since_sample + 2'd1;
        if (!rst && smp_valid && since_sample != 2'd3)
            $error("nco_unit %0d: samples %0d clocks apart, the unit needs at least four", UNIT,
                   since_sample + 2'd1);
        if (!rst && valid_f1 && sample_index != check_index_f1)
            $error("nco_unit %0d: held index %0d for a stream of index %0d", UNIT, sample_index,
                   check_index_f1);
        if (!rst && st_valid && (st_index != check_st_index || st_tag != check_st_tag))
            $error("nco_unit %0d: held index and tag %0d %h against %0d %h", UNIT, st_index, st_tag,
                   check_st_index, check_st_tag);
    end
`endif

endmodule
