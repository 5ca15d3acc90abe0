// DMRS estimator of one FFT unit.
//
// When the symbol before a DMRS symbol starts on the bin bus, we look up the
// slot's descriptors and build the reference of each tracked user of the
// unit. The DMRS symbols are 3 and 10, or 2 and 8 in a tag of extended CP. While the DMRS symbol's bins go by, each owned bin is queued and
// multiplied by X* and dX* into its PRB and antenna sums. After bin_done the
// sums are rounded, written to the loop-clock RAM and reduced to the
// discriminator, timing and slope sums of each path, and the mailbox toggle
// flips.
module dmrs_estimator #(
    parameter int UNIT = 0
) (
    input  logic                     local_clk,
    input  logic                     rst,

    input  logic                     bin_valid,
    input  logic [1:0]               bin_stream,
    input  logic [10:0]              bin_k,
    input  logic signed [17:0]       bin_re,
    input  logic signed [17:0]       bin_im,
    input  logic [11:0]              bin_tag,
    input  logic                     bin_done,
    input  logic                     bin_done_ok,
    input  logic [11:0]              bin_done_tag,
    input  logic                     next_extended,

    output logic [1:0]               alloc_slot,
    input  logic [4:0]               alloc_tracked,
    input  logic [4:0]               alloc_new,
    input  logic [4:0][6:0]          alloc_first_prb,
    input  logic [4:0][6:0]          alloc_prb_count,
    input  logic [4:0][1:0][4:0]     alloc_group,
    input  logic [4:0][1:0]          alloc_sequence,
    input  logic [4:0][1:0][3:0]     alloc_cyclic_shift,
    input  logic [4:0][1:0][47:0]    alloc_phases,

    input  logic                     loop_clk,
    input  logic [7:0]               mb_rd_addr,
    output logic [35:0]              mb_rd_data,
    output logic [1:0][55:0]         mb_num,
    output logic [1:0][57:0]         mb_den,
    output logic [1:0][57:0]         mb_timing,
    output logic [1:0][87:0]         mb_slope,
    output logic [1:0][6:0]          mb_first_prb,
    output logic [1:0][6:0]          mb_prb_count,
    output logic [1:0][1:0]          mb_user_flags,
    output logic [11:0]              mb_tag,
    output logic                     mb_next_extended,
    output logic                     mb_ok,
    output logic                     mb_toggle
);

    localparam int PATHS = UNIT == 2 ? 1 : 2;

    localparam logic [1:0] SOURCE_BUILD   = 2'd1;
    localparam logic [1:0] SOURCE_COLLECT = 2'd2;
    localparam logic [1:0] SOURCE_FINISH  = 2'd3;

    localparam logic [10:0] COEFFICIENT_BASE = 11'd1200;

    // tag {extended, stale, slot, subframe, symbol}
    function automatic logic trigger_symbol(input logic [11:0] tag);
        return tag[11] ? tag[3:0] == 4'd1 || tag[3:0] == 4'd7 : tag[3:0] == 4'd2 || tag[3:0] == 4'd9;
    endfunction

    function automatic logic dmrs_symbol(input logic [11:0] tag);
        return tag[11] ? tag[3:0] == 4'd2 || tag[3:0] == 4'd8 : tag[3:0] == 4'd3 || tag[3:0] == 4'd10;
    endfunction

    // builder and finish resets
    // The reference builder and the finish sequencer each take rst through a
    // register of their own, so the reset reaches their state on short nets.
    // The copies assert with rst and release a clock after it. Neither part
    // can see work in that clock, because a build needs trigger_pending and a
    // finish needs done_event, and both come later.
    logic builder_rst, finish_rst;

    copy_register #(.INIT(1'b1), .ASYNC(1'b1)) builder_reset (
        .clk(local_clk), .rst(rst), .d(rst), .q(builder_rst));
    copy_register #(.INIT(1'b1), .ASYNC(1'b1)) finish_reset (
        .clk(local_clk), .rst(rst), .d(rst), .q(finish_rst));

    // bin bus input register, the values aside
    logic        in_valid, in_done, in_done_ok, in_next_extended;
    logic [1:0]  in_stream;
    logic [10:0] in_k;
    logic [11:0] in_tag, in_done_tag;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_done  <= 1'b0;
        end else begin
            in_valid <= bin_valid;
            in_done  <= bin_done;
        end
        in_tag      <= bin_tag;
        in_done_ok  <= bin_done_ok;
        in_done_tag <= bin_done_tag;
        in_next_extended <= next_extended;
    end

    // The cleanup registers the same stream and index. Synthesis merged the
    // two units' registers, and the stream stage behind them, into registers
    // that could not sit near both units, so these go through a copy_register.
    copy_register #(.WIDTH(13)) bin_copy (
        .clk(local_clk), .rst(1'b0), .d({bin_stream, bin_k}), .q({in_stream, in_k}));

    // frame events
    logic        have_tag;
    logic [11:0] last_tag;
    logic        new_frame, trigger_event, done_event;
    logic [11:0] event_tag, event_done_tag;
    logic        event_done_ok, event_next_extended;

    assign new_frame = in_valid && (!have_tag || in_tag != last_tag);

    always_ff @(posedge local_clk) begin
        if (rst) begin
            have_tag      <= 1'b0;
            trigger_event <= 1'b0;
            done_event    <= 1'b0;
        end else begin
            if (in_valid)
                have_tag <= 1'b1;
            trigger_event <= new_frame && trigger_symbol(in_tag);
            done_event    <= in_done && dmrs_symbol(in_done_tag);
        end
        if (in_valid)
            last_tag <= in_tag;
        event_tag      <= in_tag;
        event_done_tag <= in_done_tag;
        event_done_ok  <= in_done_ok;
        event_next_extended <= in_next_extended;
    end

    // allocation lookups
    // The trigger lookup fetches the descriptors for the build and the done
    // lookup the flags and ranges for the mailbox. Both follow bus events
    // only, so the three units present the same slot on the same clocks.
    logic        done_pending;
    logic [11:0] pending_tag;
    logic [11:0] finish_tag;
    logic        pending_next_extended, finish_next_extended;
    logic        finish_release, finish_take;

    logic       trigger_lookup_1, trigger_lookup_2, trigger_lookup_3;
    logic       done_lookup_1, done_lookup_2, done_lookup_3;
    logic       trigger_slot_second;
    logic [11:0] trigger_tag;

    // A done lookup waits while the builder copies the phase codes, so the
    // lookup port keeps the trigger's slot. We count the three lookup and
    // twelve copy clocks from trigger_event instead of decoding the builder's
    // copying flag, so that the finish sequencer's enables start at a register.
    // The hold also covers the clock of trigger_event itself, and a second
    // register covers that clock and the three lookups for the builder start.
    // Both are formed from the event's own inputs, because trigger_event
    // drives the whole unit and its net into the finish_tag enable missed on
    // a full device.
    logic       builder_copying, lookup_hold, trigger_window;
    logic [3:0] lookup_wait;
    logic       trigger_next;

    assign trigger_next = new_frame && trigger_symbol(in_tag);

    always_ff @(posedge local_clk)
        if (rst) begin
            lookup_wait    <= '0;
            lookup_hold    <= 1'b0;
            trigger_window <= 1'b0;
        end else begin
            lookup_wait    <= trigger_event ? 4'd15 : lookup_wait - 4'(lookup_wait != '0);
            lookup_hold    <= trigger_next || trigger_event || lookup_wait > 4'd1;
            trigger_window <= trigger_next || trigger_event || trigger_lookup_1 || trigger_lookup_2;
        end

`ifndef SYNTHESIS
    always_ff @(posedge local_clk)
        if (!rst) begin
            if (lookup_hold != (trigger_event || trigger_lookup_1 || trigger_lookup_2 || trigger_lookup_3
                                || builder_copying))
                $error("dmrs_estimator %0d: lookup hold %0b, event %0b, lookups %b and copy %0b", UNIT,
                       lookup_hold, trigger_event, {trigger_lookup_1, trigger_lookup_2, trigger_lookup_3},
                       builder_copying);
            if (trigger_window != (trigger_event || trigger_lookup_1 || trigger_lookup_2 || trigger_lookup_3))
                $error("dmrs_estimator %0d: trigger window %0b, event %0b and lookups %b", UNIT, trigger_window,
                       trigger_event, {trigger_lookup_1, trigger_lookup_2, trigger_lookup_3});
        end
`endif

    always_ff @(posedge local_clk) begin
        if (rst) begin
            alloc_slot       <= '0;
            trigger_lookup_1 <= 1'b0;
            trigger_lookup_2 <= 1'b0;
            trigger_lookup_3 <= 1'b0;
            done_lookup_1    <= 1'b0;
            done_lookup_2    <= 1'b0;
            done_lookup_3    <= 1'b0;
        end else begin
            trigger_lookup_1 <= trigger_event;
            trigger_lookup_2 <= trigger_lookup_1;
            trigger_lookup_3 <= trigger_lookup_2;
            done_lookup_1    <= finish_take;
            done_lookup_2    <= done_lookup_1;
            done_lookup_3    <= done_lookup_2;
            if (finish_take)
                alloc_slot <= pending_tag[9:8];
            else if (trigger_event)
                alloc_slot <= event_tag[9:8];
        end
        if (trigger_event) begin
            trigger_tag         <= event_tag;
            trigger_slot_second <= event_tag[3:0] == (event_tag[11] ? 4'd7 : 4'd9);
        end
    end

    // descriptors of the unit's users
    logic [1:0]       user_active;
    logic [1:0][6:0]  user_first, user_count;
    logic [1:0][4:0]  user_group;
    logic [1:0]       user_sequence;
    logic [1:0][3:0]  user_shift;
    logic [1:0][1:0][47:0] user_codes;


    for (genvar p = 0; p < 2; p++) begin : g_user
        if (p < PATHS) begin : g_present
            localparam int USER = 2 * UNIT + p;

            logic [7:0] range_end;

            assign range_end        = {1'b0, alloc_first_prb[USER]} + {1'b0, alloc_prb_count[USER]};
            assign user_active[p]   = alloc_tracked[USER] && alloc_prb_count[USER] != 7'd0
                                      && range_end <= 8'd100;
            assign user_first[p]    = alloc_first_prb[USER];
            assign user_count[p]    = alloc_prb_count[USER];
            assign user_group[p]    = alloc_group[USER][trigger_slot_second];
            assign user_sequence[p] = alloc_sequence[USER][trigger_slot_second];
            assign user_shift[p]    = alloc_cyclic_shift[USER][trigger_slot_second];
            assign user_codes[p]    = alloc_phases[USER];

            // The done lookup is part of the finish pass, so the held words
            // can take it directly.
            always_ff @(posedge local_clk)
                if (done_lookup_3) begin
                    mb_user_flags[p] <= {alloc_tracked[USER], alloc_new[USER]};
                    mb_first_prb[p]  <= alloc_first_prb[USER];
                    mb_prb_count[p]  <= alloc_prb_count[USER];
                end
        end else begin : g_absent
            assign user_active[p]    = 1'b0;
            assign user_first[p]     = '0;
            assign user_count[p]     = '0;
            assign user_group[p]     = '0;
            assign user_sequence[p]  = 1'b0;
            assign user_shift[p]     = '0;
            assign user_codes[p]     = '0;
            // a procedural driver, as for the path that exists, because
            // Icarus refuses a continuous one on part of the same vector
            always_ff @(posedge local_clk) begin
                mb_user_flags[p] <= '0;
                mb_first_prb[p]  <= '0;
                mb_prb_count[p]  <= '0;
            end
        end
    end

    // build control
    // A trigger waits while a mailbox is being finished, because the build
    // rewrites the reference that the finish pass reads.
    logic        trigger_pending, builder_start, builder_busy, builder_done;
    logic        armed;
    logic [11:0] armed_tag;
    logic        finish_busy;

    logic [1:0]       collect_active;
    logic [1:0][6:0]  collect_first, collect_count, collect_last;
    logic [1:0]       collect_single;
    logic [1:0]       held_active;
    logic [1:0][6:0]  held_first, held_count;

    // The start is a clock after the decision. A finish that begins in that
    // clock sees armed cleared and leaves the RAMs alone.
    logic builder_start_next, builder_run;
    assign builder_start_next = trigger_pending && !builder_start && !trigger_window && !finish_busy;

    always_ff @(posedge local_clk)
        if (rst)
            builder_start <= 1'b0;
        else
            builder_start <= builder_start_next;

    // The builder takes the start from a copy of its own, because the one
    // register drove both sides of the estimator and its nets missed on a
    // full device. The copy is inverted into the builder's run enable, which
    // is low in the start clock and while the builder's reset copy is set, so
    // that no enable in the builder ORs the start with its reset. Like that
    // reset copy, it clears with rst at once and stays clear for the clock
    // after it.
    copy_register #(.ASYNC(1'b1)) builder_start_copy (
        .clk(local_clk), .rst(rst), .d(!builder_start_next), .q(builder_run));

`ifndef SYNTHESIS
    always_ff @(posedge local_clk)
        if (builder_run == (builder_rst || builder_start))
            $error("dmrs_estimator %0d: builder run %0b, reset copy %0b, start %0b", UNIT, builder_run,
                   builder_rst, builder_start);
`endif

    always_ff @(posedge local_clk) begin
        if (rst) begin
            trigger_pending <= 1'b0;
            armed           <= 1'b0;
            collect_active  <= '0;
        end else begin
            if (trigger_event)
                trigger_pending <= 1'b1;
            else if (builder_start)
                trigger_pending <= 1'b0;

            if (builder_start) begin
                armed          <= 1'b0;
                armed_tag      <= {trigger_tag[11:4], trigger_tag[3:0] + 4'd1};
                collect_active <= held_active;
                collect_first  <= held_first;
                collect_count  <= held_count;
                for (int p = 0; p < 2; p++) begin
                    collect_last[p]   <= held_first[p] + held_count[p] - 7'd1;
                    collect_single[p] <= held_count[p] == 7'd1;
                end
            end else if (builder_done)
                armed <= 1'b1;
            else if (finish_release)
                armed <= 1'b0;
        end
    end

    // shared multiplier and RAM ports, driven below
    logic               cm_valid, cm_power;
    logic signed [17:0] cm_a_re, cm_a_im, cm_b_re, cm_b_im, cm_left_2, cm_left_3;
    logic [15:0]        cm_tag;
    logic               cm_out_valid;
    logic [15:0]        cm_out_tag;
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0]        cm_middle_tag;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [36:0] cm_out_re, cm_out_im;
    logic [3:0]         build_kind;
    logic [7:0]         result_flags_1, result_flags_2, result_flags_3;

    logic               builder_cm_valid;
    logic [3:0]         builder_cm_kind;
    logic signed [17:0] builder_a_re, builder_a_im, builder_b_re, builder_b_im;
    logic [12:0]        builder_cm_tag;

    logic               ram_a_we;
    logic [10:0]        ram_a_address, ram_b_address;
    logic [17:0]        ram_a_write_data, ram_a_read_data, ram_b_read_data;

    logic               builder_ram_we;
    logic [10:0]        builder_write_address, builder_read_address;
    logic [17:0]        builder_write_data;
    logic               builder_clear_we;
    logic [8:0]         builder_clear_entry;
    logic               builder_tau_we;
    logic [6:0]         builder_tau_prb;
    logic signed [15:0] builder_tau_value;

    dmrs_reference builder (
        .clk(local_clk),
        .rst(builder_rst),
        .capture(trigger_lookup_3),
        .path_active(user_active),
        .first_prb(user_first),
        .prb_count(user_count),
        .group(user_group),
        .sequence_number(user_sequence),
        .cyclic_shift(user_shift),
        .slot_second(trigger_slot_second),
        .phase_codes(user_codes),
        .run(builder_run),
        .busy(builder_busy),
        .copying(builder_copying),
        .done(builder_done),
        .held_active(held_active),
        .held_first(held_first),
        .held_count(held_count),
        .ram_we(builder_ram_we),
        .ram_write_address(builder_write_address),
        .ram_write_data(builder_write_data),
        .ram_read_address(builder_read_address),
        .ram_read_data(ram_b_read_data),
        .clear_we(builder_clear_we),
        .clear_entry(builder_clear_entry),
        .tau_we(builder_tau_we),
        .tau_prb(builder_tau_prb),
        .tau_value(builder_tau_value),
        .cm_valid(builder_cm_valid),
        .cm_a_re(builder_a_re),
        .cm_a_im(builder_a_im),
        .cm_b_re(builder_b_re),
        .cm_b_im(builder_b_im),
        .cm_tag(builder_cm_tag),
        .cm_kind(builder_cm_kind),
        .result_kind(build_kind),
        .result_kind_next(result_flags_3[7:4]),
        .result_re(cm_out_re),
        .result_im(cm_out_im),
        .result_tag(cm_out_tag[12:0])
    );

    // owned bins
    // Ownership is decided on the PRB, after k / 12, with short compares.
    // Path 0 wins a subcarrier that both allocations claim, so no more than
    // two streams of a four-stream group are ever queued.
    logic               compare_valid, compare_antenna, compare_path;
    logic               compare_tag, compare_band;
    logic [10:0]        compare_k;
    logic [15:0]        compare_upper, compare_lower;

    // k / 12 as (k / 4) * 171 / 512, exact below 1,200, over two clocks
    always_ff @(posedge local_clk) begin
        if (rst)
            compare_valid <= 1'b0;
        else
            compare_valid <= in_valid && armed;
        compare_tag     <= in_tag == armed_tag;
        compare_band    <= in_k < 11'd1200;
        compare_antenna <= in_stream[0];
        compare_path    <= in_stream[1];
        compare_k       <= in_k;
        compare_upper   <= {in_k[10:2], 7'd0} + {2'd0, in_k[10:2], 5'd0};
        compare_lower   <= {4'd0, in_k[10:2], 3'd0} + {6'd0, in_k[10:2], 1'b0} + {7'd0, in_k[10:2]};
    end

    // With k / 4 = 3 q + r, the low nine bits of the product are q + 171 r,
    // which gives r, so the first and last subcarrier of a PRB are known
    // without a remainder.
    logic        collect_bin, take;
    logic [10:0] take_k;
    logic [6:0]  take_prb;
    logic        take_antenna, take_path, take_first, take_last, take_upper;
    logic [15:0] compare_product;

    assign collect_bin     = compare_valid && compare_tag;
    assign compare_product = compare_upper + compare_lower;

    always_ff @(posedge local_clk) begin
        if (rst)
            take <= 1'b0;
        else
            take <= collect_bin && compare_band;
        take_k       <= compare_k;
        take_prb     <= compare_product[15:9];
        take_antenna <= compare_antenna;
        take_path    <= compare_path;
        take_first   <= compare_k[1:0] == 2'd0 && compare_product[8:0] < 9'd171;
        take_last    <= compare_k[1:0] == 2'd3 && compare_product[8:0] >= 9'd342;
        take_upper   <= compare_product[8:0] >= 9'd342 || (compare_product[8:0] >= 9'd171 && compare_k[1]);
    end

    logic [1:0] in_range;
    logic       owned;

    always_comb begin
        for (int p = 0; p < 2; p++)
            in_range[p] = collect_active[p] && take_prb >= collect_first[p] && take_prb <= collect_last[p];
        owned = take_path ? in_range[1] && !in_range[0] : in_range[0];
    end

    logic        push;
    logic [10:0] push_k, push_below, push_above;
    logic [7:0]  push_entry;
    logic        push_half;
    logic        push_left, push_right;

    always_ff @(posedge local_clk) begin
        if (rst)
            push <= 1'b0;
        else
            push <= take && owned;
        push_k     <= take_k;
        push_below <= take_k - 11'd1;
        push_above <= take_k + 11'd1;
        push_entry <= {take_prb, take_antenna};
        push_half  <= collect_single[take_path] && take_upper;
        push_left  <= take_first && take_prb == collect_first[take_path];
        push_right <= take_last && take_prb == collect_last[take_path];
    end

    // bin values
    // Every bin value is written from the bus to a LUT RAM ring and read back
    // four clocks later, when its ownership is known, instead of passing four
    // register stages.
    logic [35:0] bin_ring [16];
    logic [3:0]  ring_index;
    logic [35:0] push_value;

    always_ff @(posedge local_clk)
        if (rst)
            ring_index <= '0;
        else
            ring_index <= ring_index + 4'd1;

    always_ff @(posedge local_clk)
        bin_ring[ring_index] <= {bin_re, bin_im};

    assign push_value = bin_ring[ring_index - 4'd4];

    // bin queue
    // The bin values sit in a queue of their own with eight places, read
    // two clocks after the pop. A place is reused five pushes after its pop
    // at the earliest, because at most four bins wait.
    localparam int QUEUE_WORD = 3 * 11 + 8 + 3;

    logic [QUEUE_WORD-1:0] queue [4];
    logic [35:0]           queue_values [8];
    logic [2:0]            queue_write, queue_read, serve_place;
    logic                  queue_empty, pop;
    logic [10:0]           head_k, head_below, head_above;
    logic [7:0]            head_entry;
    logic                  head_half;
    logic                  head_left, head_right;
    logic [35:0]           serve_value;

    assign queue_empty = queue_write == queue_read;
    assign {head_k, head_below, head_above, head_entry, head_half, head_left, head_right} = queue[queue_read[1:0]];
    assign serve_value = queue_values[serve_place];

    always_ff @(posedge local_clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
        end else begin
            if (push)
                queue_write <= queue_write + 3'd1;
            if (pop)
                queue_read <= queue_read + 3'd1;
        end
        if (push) begin
            queue[queue_write[1:0]]   <= {push_k, push_below, push_above, push_entry, push_half, push_left,
                                          push_right};
            queue_values[queue_write] <= push_value;
        end
    end

    // One bin takes two clocks: X(k) and X(k+1) are read together, then
    // X(k-1) on port A. The Z and D operands are registered on their way to
    // the multiplier, which takes them a clock apart.
    logic               serve_1, serve_2, serve_3, serve_4, serve_5, serve_6, serve_7;
    logic [10:0]        serve_below;
    logic [7:0]         entry_1, entry_2;
    logic               half_1, half_2;
    logic [1:0]         edge_1, edge_2, edge_3;
    logic [15:0]        x_here, x_right, x_left;
    logic signed [17:0] collect_a_re, collect_a_im, collect_b_re, collect_b_im;

    logic signed [7:0] right_re, right_im, left_re, left_im;
    logic signed [8:0] delta_re, delta_im;

    assign pop = !queue_empty && !serve_1;

    always_comb begin
        right_re = edge_3[0] ? 8'sd0 : signed'(x_right[15:8]);
        right_im = edge_3[0] ? 8'sd0 : signed'(x_right[7:0]);
        left_re  = edge_3[1] ? 8'sd0 : signed'(x_left[15:8]);
        left_im  = edge_3[1] ? 8'sd0 : signed'(x_left[7:0]);
        delta_re = 9'(right_re) - 9'(left_re);
        delta_im = 9'(right_im) - 9'(left_im);
    end

    always_ff @(posedge local_clk) begin
        if (rst) begin
            serve_1 <= 1'b0;
            serve_2 <= 1'b0;
            serve_3 <= 1'b0;
            serve_4 <= 1'b0;
            serve_5 <= 1'b0;
            serve_6 <= 1'b0;
            serve_7 <= 1'b0;
        end else begin
            serve_1 <= pop;
            serve_2 <= serve_1;
            serve_3 <= serve_2;
            serve_4 <= serve_3;
            serve_5 <= serve_4;
            serve_6 <= serve_5;
            serve_7 <= serve_6;
        end
        serve_below <= head_below;
        entry_1     <= head_entry;
        half_1      <= head_half;
        edge_1      <= {head_left, head_right};
        entry_2     <= entry_1;
        half_2      <= half_1;
        edge_2      <= edge_1;
        if (pop)
            serve_place <= queue_read;
        edge_3      <= edge_2;
        if (serve_1) begin
            x_here  <= ram_a_read_data[15:0];
            x_right <= ram_b_read_data[15:0];
        end
        if (serve_2)
            x_left <= ram_a_read_data[15:0];

        // Y X* operands for the clock after serve_2, then Y dX* with X zero
        // beyond the user's own allocation, and zero otherwise
        if (serve_2) begin
            collect_a_re <= signed'(serve_value[35:18]);
            collect_a_im <= signed'(serve_value[17:0]);
            collect_b_re <= 18'(signed'(x_here[15:8]));
            collect_b_im <= 18'(signed'(x_here[7:0]));
        end else if (serve_3) begin
            collect_b_re <= 18'(delta_re);
            collect_b_im <= 18'(delta_im);
        end else begin
            collect_a_re <= '0;
            collect_a_im <= '0;
            collect_b_re <= '0;
            collect_b_im <= '0;
        end
    end

    // accumulator RAMs, {re, im} of Z and of D per PRB and antenna
    // An entry is read two clocks before its update is written, and the next
    // bin of the same PRB and antenna comes at least four clocks later, so a
    // read never meets a write of its own address. The upper halves hold tau
    // of each PRB (Z) and the upper half sums Z^U of a single PRB (D), which
    // take the Y X* product in the clock that the D product leaves free.
    (* no_rw_check *)
    logic [61:0] z_sums [512];
    (* no_rw_check *)
    logic [61:0] d_sums [512];
    logic        z_we, d_we;
    logic [8:0]  z_write_entry, d_write_entry, z_read_entry, d_read_entry;
    logic [61:0] z_write_data, d_write_data, z_read_data, d_read_data;
    logic [61:0] z_held, d_held;

    always_ff @(posedge local_clk) begin
        if (z_we)
            z_sums[z_write_entry] <= z_write_data;
        z_read_data <= z_sums[z_read_entry];
        z_held      <= z_read_data;
    end

    always_ff @(posedge local_clk) begin
        if (d_we)
            d_sums[d_write_entry] <= d_write_data;
        d_read_data <= d_sums[d_read_entry];
        d_held      <= d_read_data;
    end

    // read-modify-write from the products
    logic       collect_result, collect_d, collect_half;
    logic [4:0] collect_in_flight;

    assign collect_d      = cm_out_tag[8];
    assign collect_half   = cm_out_tag[11];

    // Every sum starts at 2^11 rather than zero, so its rounding to Z and D
    // is a plain shift. The offset wraps with the sum exactly as the rounding
    // would.
    localparam logic [61:0] SUM_START = {31'd2048, 31'd2048};

    always_comb begin
        z_we          = builder_clear_we || builder_tau_we || (collect_result && !collect_d);
        d_we          = builder_clear_we || (collect_result && (collect_d || collect_half));
        z_write_entry = {1'b0, cm_out_tag[7:0]};
        d_write_entry = {!collect_d, cm_out_tag[7:0]};
        z_write_data  = {31'(z_held[61:31] + cm_out_re[30:0]), 31'(z_held[30:0] + cm_out_im[30:0])};
        d_write_data  = {31'(d_held[61:31] + cm_out_re[30:0]), 31'(d_held[30:0] + cm_out_im[30:0])};
        if (builder_tau_we) begin
            z_write_entry = {1'b1, builder_tau_prb, 1'b0};
            z_write_data  = 62'(builder_tau_value);
        end
        if (builder_clear_we) begin
            z_write_entry = builder_clear_entry;
            d_write_entry = builder_clear_entry;
            z_write_data  = SUM_START;
            d_write_data  = SUM_START;
        end
    end

    always_ff @(posedge local_clk) begin
        if (rst)
            collect_in_flight <= '0;
        else
            collect_in_flight <= collect_in_flight + 5'(serve_3) + 5'(serve_4) - 5'(collect_result);
    end

    logic collect_idle;

    always_ff @(posedge local_clk)
        collect_idle <= !collect_bin && !take && !push && queue_empty && !serve_1 && !serve_2 && !serve_3
                        && !serve_4 && !serve_5 && !serve_6 && !serve_7 && collect_in_flight == '0;

    // finish sequencer
    // The paths are finished one after the other on one set of sums, and the
    // pipeline drains between them. A PRB takes three clocks: the Z and D of
    // each antenna, then its tau. A single PRB reads Z and Z^U of each antenna
    // once more for its halves.
    // The state is one-hot, one register a state, so that every register's
    // enable is decoded from a few flags next to it.
    localparam int FINISH_IDLE   = 0;
    localparam int FINISH_WAIT   = 1;
    localparam int FINISH_PATH   = 2;
    localparam int FINISH_CHOOSE = 3;
    localparam int FINISH_RUN    = 4;
    localparam int FINISH_DRAIN  = 5;
    localparam int FINISH_STORE  = 6;
    localparam int FINISH_WRITE  = 7;
    localparam int FINISH_TOGGLE = 8;

    localparam logic [1:0] READ_ENTRY = 2'd0;
    localparam logic [1:0] READ_TAU   = 2'd1;
    localparam logic [1:0] READ_HALF  = 2'd2;

    logic [8:0]  finish_at;

    logic        pending_ok;
    logic        finish_ok, finish_referenced;
    logic        lookup_ready;
    logic        finish_path;
    logic [6:0]  finish_prb, finish_left;
    logic        finish_last;
    logic        finish_reading;
    logic        finish_result, antenna_0_result, antenna_1_result, slope_result;
    logic        coefficient_step;
    logic [10:0] finish_coefficient;
    logic [1:0]  finish_read;
    logic        finish_antenna, finish_first, finish_single;
    logic        finish_issue, finish_run;
    logic        pipeline_idle;

    // one-clock flags of the states that far-off registers act on, so that
    // no state decode is shared across the unit
    logic        finish_clear, finish_store, finish_write, finish_toggle;

    // steps of the state machine
    logic        finish_wait_done, finish_run_done, finish_drain_done;

    assign finish_busy    = !finish_at[FINISH_IDLE] || done_pending || done_event;
    assign finish_release = finish_toggle && finish_referenced;

    assign finish_take       = finish_at[FINISH_IDLE] && done_pending && !lookup_hold;
    assign finish_wait_done  = finish_at[FINISH_WAIT] && lookup_ready && collect_idle;
    assign finish_drain_done = finish_at[FINISH_DRAIN] && pipeline_idle;
    assign finish_run_done   = finish_at[FINISH_RUN] && (finish_read == READ_TAU ? finish_last
                                                         && !finish_single
                                                         : finish_read != READ_ENTRY && finish_antenna);

    always_ff @(posedge local_clk) begin
        if (finish_rst) begin
            finish_clear  <= 1'b0;
            finish_store  <= 1'b0;
            finish_write  <= 1'b0;
            finish_toggle <= 1'b0;
        end else begin
            finish_clear  <= finish_wait_done || (finish_at[FINISH_STORE] && !finish_path);
            finish_store  <= finish_at[FINISH_CHOOSE] && !finish_run || finish_drain_done;
            finish_write  <= finish_at[FINISH_STORE] && finish_path;
            finish_toggle <= finish_at[FINISH_WRITE];
        end
    end

    always_ff @(posedge local_clk) begin
        if (finish_rst) begin
            finish_at      <= 9'(1) << FINISH_IDLE;
            finish_issue   <= 1'b0;
            finish_reading <= 1'b0;
            done_pending   <= 1'b0;
            lookup_ready   <= 1'b0;
        end else begin
            if (done_event) begin
                done_pending <= 1'b1;
                pending_tag  <= event_done_tag;
                pending_ok   <= event_done_ok;
                pending_next_extended <= event_next_extended;
            end
            if (done_lookup_3)
                lookup_ready <= 1'b1;

            // The coefficients are read as the PRB's products come out, and
            // the address steps after the second antenna.
            if (coefficient_step)
                finish_coefficient <= finish_coefficient + 11'd2;

            // state
            finish_at[FINISH_IDLE]   <= finish_at[FINISH_IDLE] && !finish_take || finish_at[FINISH_TOGGLE];
            finish_at[FINISH_WAIT]   <= finish_take || finish_at[FINISH_WAIT] && !finish_wait_done;
            finish_at[FINISH_PATH]   <= finish_wait_done || finish_at[FINISH_STORE] && !finish_path;
            finish_at[FINISH_CHOOSE] <= finish_at[FINISH_PATH];
            finish_at[FINISH_RUN]    <= finish_at[FINISH_CHOOSE] && finish_run
                                        || finish_at[FINISH_RUN] && !finish_run_done;
            finish_at[FINISH_DRAIN]  <= finish_run_done || finish_at[FINISH_DRAIN] && !pipeline_idle;
            finish_at[FINISH_STORE]  <= finish_at[FINISH_CHOOSE] && !finish_run || finish_drain_done;
            finish_at[FINISH_WRITE]  <= finish_at[FINISH_STORE] && finish_path;
            finish_at[FINISH_TOGGLE] <= finish_at[FINISH_WRITE];

            if (finish_take) begin
                done_pending      <= done_event;
                finish_tag        <= pending_tag;
                finish_ok         <= pending_ok;
                finish_next_extended <= pending_next_extended;
                finish_referenced <= armed && pending_tag == armed_tag;
                lookup_ready      <= 1'b0;
            end

            if (finish_wait_done)
                finish_path <= 1'b0;

            // the path's figures are loaded here and the choice is made
            // from a register in the next clock
            if (finish_at[FINISH_PATH]) begin
                finish_run         <= finish_referenced && collect_active[finish_path];
                finish_prb         <= collect_first[finish_path];
                finish_reading     <= 1'b1;
                finish_coefficient <= COEFFICIENT_BASE + {3'd0, collect_first[finish_path], 1'b0};
                finish_left        <= collect_count[finish_path];
                finish_last        <= collect_count[finish_path] == 7'd1;
                finish_read        <= READ_ENTRY;
                finish_antenna     <= 1'b0;
                finish_first       <= 1'b1;
            end

            if (finish_at[FINISH_CHOOSE])
                finish_issue <= finish_run;

            if (finish_at[FINISH_RUN])
                case (finish_read)
                    READ_ENTRY: begin
                        finish_antenna <= !finish_antenna;
                        if (finish_antenna)
                            finish_read <= READ_TAU;
                    end
                    READ_TAU: begin
                        finish_read  <= READ_ENTRY;
                        finish_left  <= finish_left - 7'd1;
                        finish_last  <= finish_left == 7'd2;
                        finish_first <= 1'b0;
                        if (!finish_last)
                            finish_prb <= finish_prb + 7'd1;
                        else if (finish_single)
                            finish_read <= READ_HALF;
                    end
                    default:
                        finish_antenna <= 1'b1;
                endcase
            if (finish_run_done)
                finish_issue <= 1'b0;

            if (finish_at[FINISH_STORE]) begin
                finish_reading <= 1'b0;
                finish_path    <= 1'b1;
            end
        end
    end

    // The single PRB flag is loaded without the finish reset, so its enable
    // is the path state itself. It is read only in the run state, which a
    // path load always comes before, so a load in a reset clock is never
    // seen. The check compares it with a copy that keeps the reset.
    always_ff @(posedge local_clk)
        if (finish_at[FINISH_PATH])
            finish_single <= collect_single[finish_path];

`ifndef SYNTHESIS
    logic single_reference;

    always_ff @(posedge local_clk) begin
        if (!finish_rst && finish_at[FINISH_PATH])
            single_reference <= collect_single[finish_path];
        if (!finish_rst && finish_at[FINISH_RUN] && finish_last != (finish_left == 7'd1))
            $error("dmrs_estimator %0d: last PRB flag %0b with %0d PRBs left", UNIT, finish_last, finish_left);
        if (!finish_rst && finish_at[FINISH_RUN] && finish_single != single_reference)
            $error("dmrs_estimator %0d: single PRB flag %0b, with the finish reset %0b", UNIT, finish_single,
                   single_reference);
    end
`endif

    // finish pipeline: read, round, then c and m on the shared multiplier
    logic               finish_1, finish_2;
    logic [1:0]         read_1, read_2;
    logic               first_1, first_2, first_3;
    logic [7:0]         finish_entry_1, finish_entry_2, finish_entry_3;
    logic               entry_read, entry_ready, tau_ready, half_ready;
    logic signed [17:0] z_hat_re, z_hat_im, d_hat_re, d_hat_im;
    logic signed [17:0] finish_left_2, finish_left_3;

    // (v + 2^11) >> 12, with the 2^11 already in the sum
    function automatic logic signed [18:0] round_sum(input logic [30:0] sum);
        return signed'(sum[30:12]);
    endfunction

    // a 19-bit value is out of range exactly when its top two bits differ
    function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
        if (value[18] != value[17])
            return value[18] ? -18'sd131072 : 18'sd131071;
        return 18'(value);
    endfunction

    always_ff @(posedge local_clk) begin
        if (rst) begin
            finish_1 <= 1'b0;
            finish_2 <= 1'b0;
        end else begin
            finish_1 <= finish_issue;
            finish_2 <= finish_1;
        end
        read_1         <= finish_read;
        read_2         <= read_1;
        first_1        <= finish_first;
        first_2        <= first_1;
        first_3        <= first_2;
        finish_entry_1 <= {finish_prb, finish_antenna};
        finish_entry_2 <= finish_entry_1;
        finish_entry_3 <= finish_entry_2;
    end

    assign entry_read  = finish_2 && read_2 == READ_ENTRY;
    assign tau_ready   = finish_2 && read_2 == READ_TAU;
    assign half_ready  = finish_2 && read_2 == READ_HALF;

    // D̂ and Ẑ, or antenna 0's slope pair, go to the shared multiplier from
    // one set of registers, zero between products, so that every source of
    // the multiplier is a register and its operand registers stay next to it.
    logic               slope_next;
    logic signed [17:0] current_re [2];
    logic signed [17:0] current_im [2];
    logic signed [17:0] previous_re [2];
    logic signed [17:0] previous_im [2];

    always_ff @(posedge local_clk) begin
        if (rst)
            entry_ready <= 1'b0;
        else
            entry_ready <= entry_read;
        z_hat_re      <= '0;
        z_hat_im      <= '0;
        d_hat_re      <= '0;
        d_hat_im      <= '0;
        finish_left_2 <= '0;
        finish_left_3 <= '0;
        if (entry_read) begin
            z_hat_re      <= 18'(round_sum(z_held[61:31]));
            z_hat_im      <= 18'(round_sum(z_held[30:0]));
            d_hat_re      <= saturate(round_sum(d_held[61:31]));
            d_hat_im      <= saturate(round_sum(d_held[30:0]));
            finish_left_2 <= 18'(round_sum(z_held[61:31]));
            finish_left_3 <= 18'(round_sum(z_held[30:0]));
        end else if (slope_next) begin
            z_hat_re      <= previous_re[0];
            z_hat_im      <= previous_im[0];
            d_hat_re      <= current_re[0];
            d_hat_im      <= current_im[0];
            finish_left_2 <= current_im[0];
            finish_left_3 <= current_re[0];
        end
    end

    // c and m to the path's sums, one PRB every three clocks
    logic signed [35:0] c_value;
    logic [35:0]        m_value, m_first;
    logic signed [44:0] c_sum;

    assign c_value = 36'(cm_out_re);
    assign m_value = 36'(cm_out_im);

    logic               hold_valid, hold_second, hold_third;
    logic [35:0]        hold_power;
    logic signed [15:0] coefficient, tau_stage, tau_read, tau_held;
    logic               tau_3;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
            hold_third  <= 1'b0;
        end else begin
            hold_valid  <= antenna_1_result;
            hold_second <= hold_valid;
            hold_third  <= hold_second;
        end
        if (finish_clear)
            c_sum <= '0;
        else if (finish_result)
            c_sum <= c_sum + 45'(c_value);
        if (antenna_0_result)
            m_first <= m_value;
        if (antenna_1_result)
            hold_power <= m_first + m_value;

        // tau is read two clocks after the PRB's Z, and the next PRB's tau
        // comes before this one is used, so it is held once more
        tau_stage <= z_held[15:0];
        tau_3     <= tau_ready;
        if (tau_3)
            tau_read <= tau_stage;
        if (antenna_1_result)
            tau_held <= tau_read;

        // The coefficient address moves on after the second antenna's result,
        // so the RAM still shows this PRB's gamma a clock later.
        if (antenna_1_result)
            coefficient <= 16'(signed'(ram_a_read_data[11:0]));
        else if (hold_valid)
            coefficient <= ram_b_read_data[15:0];
    end

    // sigma, gamma and tau times the PRB power on two multipliers
    localparam logic [1:0] SCALE_SIGMA  = 2'd0;
    localparam logic [1:0] SCALE_GAMMA  = 2'd1;
    localparam logic [1:0] SCALE_TIMING = 2'd2;

    logic               scale_valid, factor_valid;
    logic [1:0]         scale_kind, factor_kind, product_kind, part_kind;
    logic [17:0]        scale_low, scale_high;
    logic signed [15:0] scale_coefficient, scale_copy;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [35:0] product_low, product_high;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [34:0] product_low_held, product_high_held;
    logic               product_valid, held_valid;
    logic [1:0]         held_kind;
    logic signed [52:0] part;
    logic               part_valid;
    logic signed [54:0] sigma_sum;
    logic signed [57:0] gamma_sum, timing_sum;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            scale_valid   <= 1'b0;
            product_valid <= 1'b0;
            part_valid    <= 1'b0;
        end else begin
            scale_valid   <= hold_valid || hold_second || hold_third;
            factor_valid  <= scale_valid;
            product_valid <= factor_valid;
            held_valid    <= product_valid;
            part_valid    <= held_valid;
        end
        scale_low         <= hold_power[17:0];
        scale_high        <= hold_power[35:18];
        scale_kind        <= hold_second ? SCALE_GAMMA : hold_third ? SCALE_TIMING : SCALE_SIGMA;
        // tau joins here rather than at the coefficient, which already sits
        // behind the RAM's slow output
        scale_coefficient <= hold_third ? tau_held : coefficient;

        // a second copy of the coefficient for the second multiplier, kept
        // apart from the first by its enable
        if (hold_valid || hold_second || hold_third)
            scale_copy <= hold_third ? tau_held : coefficient;

        // the multipliers' own operand and product registers in between
        factor_kind  <= scale_kind;
        product_kind <= factor_kind;

        // the products are registered once more, as in the shared multiplier
        product_low_held  <= 35'(product_low);
        product_high_held <= 35'(product_high);
        held_kind         <= product_kind;

        // the low 18 bits of the low product pass straight through
        part      <= {35'(product_high_held) + 35'(product_low_held >>> 18), product_low_held[17:0]};
        part_kind <= held_kind;

        if (finish_clear) begin
            sigma_sum  <= '0;
            gamma_sum  <= '0;
            timing_sum <= '0;
        end else if (part_valid)
            case (part_kind)
                SCALE_SIGMA: sigma_sum  <= sigma_sum + 55'(part);
                SCALE_GAMMA: gamma_sum  <= gamma_sum + 58'(part);
                default:     timing_sum <= timing_sum + 58'(part);
            endcase
    end

    // The power halves are unsigned. Each multiplier loads its operands every
    // clock, which gives the same products on the valid clocks as the enabled
    // copy of the coefficient did.
    dsp_multiply #(.A_SIGNED(1'b0)) scale_multiplier_low (
        .clk(local_clk), .a(scale_low), .b(18'(scale_coefficient)), .p(product_low));
    dsp_multiply #(.A_SIGNED(1'b0)) scale_multiplier_high (
        .clk(local_clk), .a(scale_high), .b(18'(scale_copy)), .p(product_high));

    // slope pairs
    // Each antenna keeps its current and previous rounded Z, which a single
    // PRB loads from its half sums instead. After the second antenna of
    // every PRB but a path's first, antenna 0's pair goes to the shared
    // multiplier in the clock that the PRB leaves free, and antenna 1's pair
    // to two multipliers of its own over the next two clocks.
    logic               half_3, half_antenna;
    logic [30:11]       lower_re, lower_im;
    logic signed [17:0] upper_re, upper_im;
    logic               slope_go;

    // Z^L = Z - Z^U is exact, and both sums carry the 2^11, so the lower
    // half is rounded with its bit 11 a clock later.
    always_ff @(posedge local_clk) begin
        if (rst)
            half_3 <= 1'b0;
        else
            half_3 <= half_ready;
        half_antenna <= finish_entry_2[0];
        lower_re     <= 20'(31'(z_held[61:31] - d_held[61:31]) >> 11);
        lower_im     <= 20'(31'(z_held[30:0] - d_held[30:0]) >> 11);
        upper_re     <= 18'(round_sum(d_held[61:31]));
        upper_im     <= 18'(round_sum(d_held[30:0]));
    end

    assign slope_next = (entry_ready && finish_entry_3[0] && !first_3) || (half_3 && half_antenna);

    always_ff @(posedge local_clk) begin
        if (rst)
            slope_go <= 1'b0;
        else
            slope_go <= slope_next;

        if (entry_ready) begin
            previous_re[finish_entry_3[0]] <= current_re[finish_entry_3[0]];
            previous_im[finish_entry_3[0]] <= current_im[finish_entry_3[0]];
            current_re[finish_entry_3[0]]  <= z_hat_re;
            current_im[finish_entry_3[0]]  <= z_hat_im;
        end
        if (half_3) begin
            previous_re[half_antenna] <= 18'(signed'(lower_re[30:12]) + 19'(lower_re[11]));
            previous_im[half_antenna] <= 18'(signed'(lower_im[30:12]) + 19'(lower_im[11]));
            current_re[half_antenna]  <= upper_re;
            current_im[half_antenna]  <= upper_im;
        end
    end

    logic               pair_load_re, pair_load_im;
    logic signed [17:0] pair_left_x, pair_left_y;
    logic signed [35:0] pair_product_x, pair_product_y, pair_held_x, pair_held_y;
    logic signed [36:0] pair_sum;
    logic [3:0]         pair_re_stage, pair_im_stage;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            pair_load_re  <= 1'b0;
            pair_load_im  <= 1'b0;
            pair_re_stage <= '0;
            pair_im_stage <= '0;
        end else begin
            pair_load_re  <= slope_go;
            pair_load_im  <= pair_load_re;
            pair_re_stage <= {pair_re_stage[2:0], pair_load_re};
            pair_im_stage <= {pair_im_stage[2:0], pair_load_im};
        end

        pair_held_x    <= pair_product_x;
        pair_held_y    <= pair_product_y;
        pair_sum       <= pair_im_stage[2] ? 37'(pair_held_x) - 37'(pair_held_y)
                                           : 37'(pair_held_x) + 37'(pair_held_y);
    end

    // Re at the first clock, Im at the second. The operands go straight into
    // the multipliers' own registers, which load every clock, and only the
    // products of those two clocks are summed.
    assign pair_left_x = pair_load_re ? current_re[1] : current_im[1];
    assign pair_left_y = pair_load_re ? current_im[1] : current_re[1];

    dsp_multiply pair_multiplier_x (
        .clk(local_clk), .a(pair_left_x), .b(previous_re[1]), .p(pair_product_x));
    dsp_multiply pair_multiplier_y (
        .clk(local_clk), .a(pair_left_y), .b(previous_im[1]), .p(pair_product_y));

    logic signed [43:0] slope_re_sum, slope_im_sum;

    always_ff @(posedge local_clk)
        if (finish_clear) begin
            slope_re_sum <= '0;
            slope_im_sum <= '0;
        end else if (slope_result) begin
            slope_re_sum <= slope_re_sum + 44'(cm_out_re);
            slope_im_sum <= slope_im_sum + 44'(cm_out_im);
        end else begin
            if (pair_re_stage[3])
                slope_re_sum <= slope_re_sum + 44'(pair_sum);
            if (pair_im_stage[3])
                slope_im_sum <= slope_im_sum + 44'(pair_sum);
        end

    logic [2:0] finish_in_flight;

    // Nothing enters the pipeline while the sequencer waits, so a clock-old
    // check is enough.
    always_ff @(posedge local_clk)
        pipeline_idle <= !finish_issue && !finish_1 && !finish_2 && !entry_ready && !half_3 && !finish_result
                         && !slope_result
                         && !slope_go
                         && !hold_valid && !hold_second && !hold_third && !scale_valid && !factor_valid
                         && !product_valid && !held_valid
                         && !part_valid && !pair_load_re && !pair_load_im && pair_re_stage == '0
                         && pair_im_stage == '0 && finish_in_flight == '0;

    always_ff @(posedge local_clk) begin
        if (rst)
            finish_in_flight <= '0;
        else
            finish_in_flight <= finish_in_flight + 3'(entry_ready) + 3'(slope_go) - 3'(finish_result)
                                - 3'(slope_result);
    end

    // shared multiplier
    // At most one source issues in a clock and the others hold zero, so the
    // operands are ORed rather than selected.
    logic [15:0]        collect_tag, finish_tag_word;

    always_ff @(posedge local_clk) begin
        collect_tag     <= serve_2 ? {SOURCE_COLLECT, 2'd0, half_2, 3'd0, entry_2}
                           : serve_3 ? {collect_tag[15:12], 3'd0, 1'b1, collect_tag[7:0]} : '0;
        finish_tag_word <= entry_read ? {SOURCE_FINISH, 13'd0, finish_entry_2[0]}
                           : slope_next ? {SOURCE_FINISH, 12'd0, 2'b10} : '0;
    end

    // result flags
    // We flag every product by its source as it enters the multiplier and
    // carry the flags through its four stages, because a decode of cm_out_tag
    // in front of the enables of the sums, the builder and the finish
    // sequencer missed on the full device. The builder's products carry its
    // four kind flags. The coefficient step has a copy of its own, since the
    // RAM address it moves is placed far from the sums.
    logic       step_next;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            result_flags_1   <= '0;
            result_flags_2   <= '0;
            result_flags_3   <= '0;
            build_kind       <= '0;
            collect_result   <= 1'b0;
            slope_result     <= 1'b0;
            antenna_1_result <= 1'b0;
            antenna_0_result <= 1'b0;
        end else begin
            result_flags_1   <= {builder_cm_kind, serve_3 || serve_4, slope_go && !entry_ready,
                                 entry_ready && finish_entry_3[0], entry_ready && !finish_entry_3[0]};
            result_flags_2   <= result_flags_1;
            result_flags_3   <= result_flags_2;
            {build_kind, collect_result, slope_result, antenna_1_result, antenna_0_result} <= result_flags_3;
        end
    end

    assign finish_result = antenna_0_result || antenna_1_result;
    assign step_next     = result_flags_3[1];

    copy_register coefficient_step_copy (
        .clk(local_clk), .rst(rst), .d(step_next), .q(coefficient_step));

`ifndef SYNTHESIS
    logic tag_build, tag_finish;

    assign tag_build  = cm_out_valid && cm_out_tag[15:14] == SOURCE_BUILD;
    assign tag_finish = cm_out_valid && cm_out_tag[15:14] == SOURCE_FINISH;

    // builder kinds: self 1, leak 2 and gain 3 in bits 11:10, close in bit 12
    always_ff @(posedge local_clk)
        if (!rst) begin
            if ({build_kind, collect_result} != {tag_build && cm_out_tag[12:10] == 3'b111,
                                                 tag_build && cm_out_tag[12:10] == 3'b011,
                                                 tag_build && cm_out_tag[11:10] == 2'b10,
                                                 tag_build && cm_out_tag[11:10] == 2'b01,
                                                 cm_out_valid && cm_out_tag[15:14] == SOURCE_COLLECT})
                $error("dmrs_estimator %0d: result flags %b, multiplier tag %h valid %b", UNIT,
                       {build_kind, collect_result}, cm_out_tag, cm_out_valid);
            if ({slope_result, antenna_1_result, antenna_0_result}
                    != {tag_finish && cm_out_tag[1], tag_finish && !cm_out_tag[1] && cm_out_tag[0],
                        tag_finish && !cm_out_tag[1] && !cm_out_tag[0]})
                $error("dmrs_estimator %0d: result flags %b, multiplier tag %h valid %b", UNIT,
                       {slope_result, antenna_1_result, antenna_0_result}, cm_out_tag, cm_out_valid);
            if (coefficient_step != antenna_1_result)
                $error("dmrs_estimator %0d: coefficient step copy %0b, flag %0b", UNIT, coefficient_step,
                       antenna_1_result);
        end
`endif

    always_comb begin
        cm_valid  = builder_cm_valid || serve_3 || serve_4 || entry_ready || slope_go;
        cm_power  = entry_ready;
        cm_a_re   = builder_a_re | collect_a_re | d_hat_re;
        cm_a_im   = builder_a_im | collect_a_im | d_hat_im;
        cm_b_re   = builder_b_re | collect_b_re | z_hat_re;
        cm_b_im   = builder_b_im | collect_b_im | z_hat_im;
        cm_left_2 = builder_a_im | collect_a_im | finish_left_2;
        cm_left_3 = builder_a_re | collect_a_re | finish_left_3;
        cm_tag    = {builder_cm_valid ? SOURCE_BUILD : 2'd0, 1'b0, builder_cm_tag} | collect_tag | finish_tag_word;
    end

    dmrs_complex_multiply #(
        .TAG_BITS(16)
    ) multiplier (
        .clk(local_clk),
        .rst(rst),
        .in_valid(cm_valid),
        .in_power(cm_power),
        .a_re(cm_a_re),
        .a_im(cm_a_im),
        .b_re(cm_b_re),
        .b_im(cm_b_im),
        .left_2(cm_left_2),
        .left_3(cm_left_3),
        .in_tag(cm_tag),
        .middle_tag(cm_middle_tag),
        .out_valid(cm_out_valid),
        .out_tag(cm_out_tag),
        .out_re(cm_out_re),
        .out_im(cm_out_im)
    );

    // reference RAM ports
    always_comb begin
        ram_a_we         = builder_busy && builder_ram_we;
        ram_a_write_data = builder_write_data;
        ram_a_address    = builder_write_address;
        ram_b_address    = builder_read_address;
        if (!builder_busy) begin
            if (finish_reading) begin
                ram_a_address = finish_coefficient;
                ram_b_address = {finish_coefficient[10:1], 1'b1};
            end else begin
                ram_a_address = serve_1 ? serve_below : head_k;
                ram_b_address = head_above;
            end
        end
    end

    dmrs_reference_ram reference (
        .clk(local_clk),
        .a_we(ram_a_we),
        .a_address(ram_a_address),
        .a_write_data(ram_a_write_data),
        .a_read_data(ram_a_read_data),
        .b_address(ram_b_address),
        .b_read_data(ram_b_read_data)
    );

    // accumulator read addresses
    // The multiplier's middle tag is the entry of the Z or D product that
    // reaches the sums two clocks later.
    // Tag bit 11 marks the Y X* product of a single PRB's upper half, which
    // reads Z^U in the D RAM. Builder tags may set it too, and the reads that
    // it moves during a build are never used.
    always_comb begin
        z_read_entry = {1'b0, cm_middle_tag[7:0]};
        d_read_entry = {cm_middle_tag[11], cm_middle_tag[7:0]};
        if (finish_issue) begin
            z_read_entry = {finish_read == READ_TAU, finish_prb, finish_antenna};
            d_read_entry = {finish_read == READ_HALF, finish_prb, finish_antenna};
        end
    end

    // loop-clock RAM of the rounded Z
    (* no_rw_check *)
    logic [35:0] z_hat_words [256];

    always_ff @(posedge local_clk)
        if (entry_ready)
            z_hat_words[finish_entry_3] <= {z_hat_re, z_hat_im};

    always_ff @(posedge loop_clk)
        mb_rd_data <= z_hat_words[mb_rd_addr];

    // mailbox registers
    // The mailbox and its toggle are never reset, because a reset that moved
    // the toggle would look like a transfer to the loop engine.
    // verilator lint_off PROCASSINIT
    logic toggle_flop = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge local_clk) begin
        if (!rst && finish_store) begin
            mb_num[finish_path]    <= (56'(c_sum) <<< 12) - 56'(sigma_sum);
            mb_den[finish_path]    <= gamma_sum;
            mb_timing[finish_path] <= timing_sum;
            mb_slope[finish_path]  <= {slope_re_sum, slope_im_sum};
        end
        if (!rst && finish_write) begin
            mb_tag <= finish_tag;
            mb_next_extended <= finish_next_extended;
            mb_ok  <= finish_ok && finish_referenced;
        end
        if (!rst && finish_toggle)
            toggle_flop <= !toggle_flop;
    end

    assign mb_toggle = toggle_flop;

`ifndef SYNTHESIS
    // The builder and the finish sequencer leave reset a clock after rst and
    // must have nothing to act on in that clock.
    always_ff @(posedge local_clk) begin
        if (builder_rst && !rst && (builder_start || trigger_lookup_3 || cm_out_valid))
            $error("dmrs_estimator %0d: builder input in its reset copy's last clock", UNIT);
        if (finish_rst && !rst && (done_event || done_lookup_3 || cm_out_valid))
            $error("dmrs_estimator %0d: finish input in its reset copy's last clock", UNIT);
        if (!rst && cm_power && (builder_a_re | builder_a_im | collect_a_re | collect_a_im) != '0)
            $error("dmrs_estimator %0d: another source holds an operand in power mode", UNIT);
    end
`endif

endmodule
