// DMRS estimator of one FFT unit.
//
// When the symbol before a DMRS symbol starts on the bin bus, we look up the
// slot's descriptors and build the reference of each tracked user of the
// unit. While the DMRS symbol's bins go by, each owned bin is queued and
// multiplied by X* and dX* into its PRB and antenna sums. After bin_done the
// sums are rounded, written to the loop-clock RAM and reduced to the two
// discriminator sums of each path, and the mailbox toggle flips.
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
    input  logic [10:0]              bin_tag,
    input  logic                     bin_done,
    input  logic                     bin_done_ok,
    input  logic [10:0]              bin_done_tag,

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
    output logic [1:0][6:0]          mb_first_prb,
    output logic [1:0][6:0]          mb_prb_count,
    output logic [1:0][1:0]          mb_user_flags,
    output logic [10:0]              mb_tag,
    output logic                     mb_ok,
    output logic                     mb_toggle
);

    localparam int PATHS = UNIT == 2 ? 1 : 2;

    localparam logic [1:0] SOURCE_BUILD   = 2'd1;
    localparam logic [1:0] SOURCE_COLLECT = 2'd2;
    localparam logic [1:0] SOURCE_FINISH  = 2'd3;

    localparam logic [10:0] COEFFICIENT_BASE = 11'd1200;

    function automatic logic trigger_symbol(input logic [10:0] tag);
        return tag[3:0] == 4'd2 || tag[3:0] == 4'd9;
    endfunction

    function automatic logic dmrs_symbol(input logic [10:0] tag);
        return tag[3:0] == 4'd3 || tag[3:0] == 4'd10;
    endfunction

    // bin bus input register
    logic               in_valid, in_done, in_done_ok;
    logic [1:0]         in_stream;
    logic [10:0]        in_k, in_tag, in_done_tag;
    logic signed [17:0] in_re, in_im;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_done  <= 1'b0;
        end else begin
            in_valid <= bin_valid;
            in_done  <= bin_done;
        end
        in_stream   <= bin_stream;
        in_k        <= bin_k;
        in_re       <= bin_re;
        in_im       <= bin_im;
        in_tag      <= bin_tag;
        in_done_ok  <= bin_done_ok;
        in_done_tag <= bin_done_tag;
    end

    // frame events
    logic        have_tag;
    logic [10:0] last_tag;
    logic        new_frame, trigger_event, done_event;
    logic [10:0] event_tag, event_done_tag;
    logic        event_done_ok;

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
    end

    // allocation lookups
    // The trigger lookup fetches the descriptors for the build and the done
    // lookup the flags and ranges for the mailbox. Both follow bus events
    // only, so the three units present the same slot on the same clocks.
    logic        done_pending;
    logic [10:0] pending_tag;
    logic [10:0] finish_tag;
    logic        finish_release;

    logic       trigger_lookup_1, trigger_lookup_2;
    logic       done_lookup_1, done_lookup_2;
    logic       done_lookup_request;
    logic       trigger_slot_second;
    logic [10:0] trigger_tag;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            alloc_slot       <= '0;
            trigger_lookup_1 <= 1'b0;
            trigger_lookup_2 <= 1'b0;
            done_lookup_1    <= 1'b0;
            done_lookup_2    <= 1'b0;
        end else begin
            trigger_lookup_1 <= trigger_event;
            trigger_lookup_2 <= trigger_lookup_1;
            done_lookup_1    <= done_lookup_request && !trigger_event;
            done_lookup_2    <= done_lookup_1;
            if (trigger_event)
                alloc_slot <= event_tag[9:8];
            else if (done_lookup_request)
                alloc_slot <= pending_tag[9:8];
        end
        if (trigger_event) begin
            trigger_tag         <= event_tag;
            trigger_slot_second <= event_tag[3:0] == 4'd9;
        end
    end

    // descriptors of the unit's users
    logic [1:0]       user_active;
    logic [1:0][6:0]  user_first, user_count;
    logic [1:0][4:0]  user_group;
    logic [1:0]       user_sequence;
    logic [1:0][3:0]  user_shift;
    logic [1:0][47:0] user_codes;

    logic [1:0][6:0]  lookup_first, lookup_count;
    logic [1:0]       lookup_tracked, lookup_new;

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
            assign user_codes[p]    = alloc_phases[USER][trigger_slot_second];

            always_ff @(posedge local_clk)
                if (done_lookup_2) begin
                    lookup_tracked[p] <= alloc_tracked[USER];
                    lookup_new[p]     <= alloc_new[USER];
                    lookup_first[p]   <= alloc_first_prb[USER];
                    lookup_count[p]   <= alloc_prb_count[USER];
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
                lookup_tracked[p] <= 1'b0;
                lookup_new[p]     <= 1'b0;
                lookup_first[p]   <= '0;
                lookup_count[p]   <= '0;
            end
        end
    end

    // build control
    // A trigger waits while a mailbox is being finished, because the build
    // rewrites the reference that the finish pass reads.
    logic        trigger_pending, builder_start, builder_busy, builder_done;
    logic        armed;
    logic [10:0] armed_tag;
    logic        finish_busy;

    logic [1:0]       collect_active;
    logic [1:0][10:0] collect_start, collect_end;
    logic [1:0][6:0]  collect_first, collect_count;
    logic [1:0]       held_active;
    logic [1:0][6:0]  held_first, held_count;

    // The start is a clock after the decision. A finish that begins in that
    // clock sees armed cleared and leaves the RAMs alone.
    always_ff @(posedge local_clk)
        if (rst)
            builder_start <= 1'b0;
        else
            builder_start <= trigger_pending && !builder_start && !trigger_lookup_1 && !trigger_lookup_2
                             && !finish_busy && !trigger_event;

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
                armed_tag      <= {trigger_tag[10:4], trigger_tag[3:0] + 4'd1};
                collect_active <= held_active;
                collect_first  <= held_first;
                collect_count  <= held_count;
                for (int p = 0; p < 2; p++) begin
                    collect_start[p] <= {held_first[p], 3'b000} + {1'b0, held_first[p], 2'b00};
                    collect_end[p]   <= {held_first[p], 3'b000} + {1'b0, held_first[p], 2'b00}
                                        + {held_count[p], 3'b000} + {1'b0, held_count[p], 2'b00};
                end
            end else if (builder_done)
                armed <= 1'b1;
            else if (finish_release)
                armed <= 1'b0;
        end
    end

    // shared multiplier and RAM ports, driven below
    logic               cm_valid, cm_power;
    logic signed [17:0] cm_a_re, cm_a_im, cm_b_re, cm_b_im;
    logic [15:0]        cm_tag;
    logic               cm_out_valid;
    logic [15:0]        cm_out_tag;
    logic signed [36:0] cm_out_re, cm_out_im;

    logic               builder_cm_valid;
    logic signed [17:0] builder_a_re, builder_a_im, builder_b_re, builder_b_im;
    logic [12:0]        builder_cm_tag;

    logic               ram_a_we;
    logic [10:0]        ram_a_address, ram_b_address;
    logic [17:0]        ram_a_write_data, ram_a_read_data, ram_b_read_data;

    logic               builder_ram_we;
    logic [10:0]        builder_write_address, builder_read_address;
    logic [17:0]        builder_write_data;
    logic               builder_clear_we;
    logic [7:0]         builder_clear_entry;

    dmrs_reference builder (
        .clk(local_clk),
        .rst(rst),
        .capture(trigger_lookup_2),
        .path_active(user_active),
        .first_prb(user_first),
        .prb_count(user_count),
        .group(user_group),
        .sequence_number(user_sequence),
        .cyclic_shift(user_shift),
        .phase_codes(user_codes),
        .start(builder_start),
        .busy(builder_busy),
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
        .cm_valid(builder_cm_valid),
        .cm_a_re(builder_a_re),
        .cm_a_im(builder_a_im),
        .cm_b_re(builder_b_re),
        .cm_b_im(builder_b_im),
        .cm_tag(builder_cm_tag),
        .result_valid(cm_out_valid && cm_out_tag[15:14] == SOURCE_BUILD),
        .result_re(cm_out_re),
        .result_im(cm_out_im),
        .result_tag(cm_out_tag[12:0])
    );

    // owned bins
    // Path 0 wins a subcarrier that both allocations claim, so no more than
    // two streams of a four-stream group are ever queued.
    // The range compares are registered before the ownership decision.
    logic               compare_valid, compare_antenna, compare_path;
    logic               compare_tag;
    logic [1:0]         above_start, below_end, at_start, at_last;
    logic [10:0]        compare_k;
    logic signed [17:0] compare_re, compare_im;

    always_ff @(posedge local_clk) begin
        if (rst)
            compare_valid <= 1'b0;
        else
            compare_valid <= in_valid && armed;
        compare_tag     <= in_tag == armed_tag;
        compare_antenna <= in_stream[0];
        compare_path    <= in_stream[1];
        compare_k       <= in_k;
        compare_re      <= in_re;
        compare_im      <= in_im;
        for (int p = 0; p < 2; p++) begin
            above_start[p] <= collect_active[p] && in_k >= collect_start[p];
            below_end[p]   <= in_k < collect_end[p];
            at_start[p]    <= in_k == collect_start[p];
            at_last[p]     <= in_k == collect_end[p] - 11'd1;
        end
    end

    logic       collect_bin;
    logic [1:0] in_range;
    logic       owned, left_edge, right_edge;

    assign collect_bin = compare_valid && compare_tag;

    always_comb begin
        for (int p = 0; p < 2; p++)
            in_range[p] = above_start[p] && below_end[p];
        owned      = compare_path ? in_range[1] && !in_range[0] : in_range[0];
        left_edge  = at_start[compare_path];
        right_edge = at_last[compare_path];
    end

    // k / 12 as (k / 4) * 171 / 512, exact below 1,200, over two clocks
    logic               take;
    logic [10:0]        take_k;
    logic               take_antenna, take_left, take_right;
    logic [15:0]        take_upper, take_lower;
    logic signed [17:0] take_re, take_im;

    always_ff @(posedge local_clk) begin
        if (rst)
            take <= 1'b0;
        else
            take <= collect_bin && owned;
        take_k       <= compare_k;
        take_antenna <= compare_antenna;
        take_left    <= left_edge;
        take_right   <= right_edge;
        take_upper   <= {compare_k[10:2], 7'd0} + {2'd0, compare_k[10:2], 5'd0};
        take_lower   <= {4'd0, compare_k[10:2], 3'd0} + {6'd0, compare_k[10:2], 1'b0}
                        + {7'd0, compare_k[10:2]};
        take_re      <= compare_re;
        take_im      <= compare_im;
    end

    logic               push;
    logic [10:0]        push_k, push_below, push_above;
    logic [7:0]         push_entry;
    logic               push_left, push_right;
    logic signed [17:0] push_re, push_im;
    logic [15:0]        take_product;

    assign take_product = take_upper + take_lower;

    always_ff @(posedge local_clk) begin
        if (rst)
            push <= 1'b0;
        else
            push <= take;
        push_k     <= take_k;
        push_below <= take_k - 11'd1;
        push_above <= take_k + 11'd1;
        push_entry <= {take_product[15:9], take_antenna};
        push_left  <= take_left;
        push_right <= take_right;
        push_re    <= take_re;
        push_im    <= take_im;
    end

    // bin queue
    localparam int QUEUE_WORD = 3 * 11 + 8 + 2 + 36;

    logic [QUEUE_WORD-1:0] queue [4];
    logic [2:0]            queue_write, queue_read;
    logic                  queue_empty, pop;
    logic [10:0]           head_k, head_below, head_above;
    logic [7:0]            head_entry;
    logic                  head_left, head_right;
    logic signed [17:0]    head_re, head_im;

    assign queue_empty = queue_write == queue_read;
    assign {head_k, head_below, head_above, head_entry, head_left, head_right, head_re, head_im}
        = queue[queue_read[1:0]];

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
        if (push)
            queue[queue_write[1:0]] <= {push_k, push_below, push_above, push_entry, push_left, push_right,
                                        push_re, push_im};
    end

    // One bin takes two clocks: X(k) and X(k+1) are read together, then
    // X(k-1) on port A. The Z and D operands are registered on their way to
    // the multiplier, which takes them a clock apart.
    logic               serve_1, serve_2, serve_3, serve_4, serve_5, serve_6, serve_7;
    logic [10:0]        serve_below;
    logic [7:0]         entry_1, entry_2, entry_3, entry_4, entry_5, entry_6, entry_7;
    logic [1:0]         edge_1, edge_2, edge_3;
    logic signed [17:0] y_re_1, y_im_1, y_re_2, y_im_2;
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
        edge_1      <= {head_left, head_right};
        y_re_1      <= head_re;
        y_im_1      <= head_im;
        entry_2     <= entry_1;
        edge_2      <= edge_1;
        y_re_2      <= y_re_1;
        y_im_2      <= y_im_1;
        entry_3     <= entry_2;
        edge_3      <= edge_2;
        entry_4     <= entry_3;
        entry_5     <= entry_4;
        entry_6     <= entry_5;
        entry_7     <= entry_6;
        if (serve_1) begin
            x_here  <= ram_a_read_data[15:0];
            x_right <= ram_b_read_data[15:0];
        end
        if (serve_2)
            x_left <= ram_a_read_data[15:0];

        // Y X* operands for the clock after serve_2, then Y dX* with X zero
        // beyond the user's own allocation, and zero otherwise
        if (serve_2) begin
            collect_a_re <= y_re_2;
            collect_a_im <= y_im_2;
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
    // read never meets a write of its own address.
    (* no_rw_check *)
    logic [61:0] z_sums [256];
    (* no_rw_check *)
    logic [61:0] d_sums [256];
    logic        z_we, d_we;
    logic [7:0]  write_entry, z_read_entry, d_read_entry;
    logic [61:0] z_write_data, d_write_data, z_read_data, d_read_data;
    logic [61:0] z_held, d_held;

    always_ff @(posedge local_clk) begin
        if (z_we)
            z_sums[write_entry] <= z_write_data;
        z_read_data <= z_sums[z_read_entry];
        z_held      <= z_read_data;
    end

    always_ff @(posedge local_clk) begin
        if (d_we)
            d_sums[write_entry] <= d_write_data;
        d_read_data <= d_sums[d_read_entry];
        d_held      <= d_read_data;
    end

    // read-modify-write from the products
    logic       collect_result, collect_d;
    logic [4:0] collect_in_flight;

    assign collect_result = cm_out_valid && cm_out_tag[15:14] == SOURCE_COLLECT;
    assign collect_d      = cm_out_tag[8];

    always_comb begin
        z_we         = builder_clear_we || (collect_result && !collect_d);
        d_we         = builder_clear_we || (collect_result && collect_d);
        write_entry  = builder_clear_we ? builder_clear_entry : cm_out_tag[7:0];
        z_write_data = '0;
        d_write_data = '0;
        if (!builder_clear_we) begin
            z_write_data = {31'(z_held[61:31] + cm_out_re[30:0]), 31'(z_held[30:0] + cm_out_im[30:0])};
            d_write_data = {31'(d_held[61:31] + cm_out_re[30:0]), 31'(d_held[30:0] + cm_out_im[30:0])};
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
    // pipeline drains between them.
    typedef enum logic [3:0] {
        FINISH_IDLE, FINISH_WAIT, FINISH_PATH, FINISH_CHOOSE, FINISH_RUN, FINISH_DRAIN, FINISH_STORE,
        FINISH_WRITE, FINISH_TOGGLE
    } finish_state_t;

    finish_state_t finish_state;

    logic        pending_ok;
    logic        finish_ok, finish_referenced;
    logic        lookup_ready;
    logic        finish_path;
    logic [6:0]  finish_prb, finish_left;
    logic [10:0] finish_coefficient;
    logic        finish_antenna;
    logic        finish_issue, finish_run;
    logic        pipeline_idle;

    // one-clock flags of the states that far-off registers act on, so that
    // no state decode is shared across the unit
    logic        finish_clear, finish_store, finish_write, finish_toggle;

    assign finish_busy         = finish_state != FINISH_IDLE || done_pending || done_event;
    assign done_lookup_request = finish_state == FINISH_IDLE && done_pending;
    assign finish_release      = finish_toggle && finish_referenced;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            finish_clear  <= 1'b0;
            finish_store  <= 1'b0;
            finish_write  <= 1'b0;
            finish_toggle <= 1'b0;
        end else begin
            finish_clear  <= (finish_state == FINISH_WAIT && lookup_ready && collect_idle)
                             || (finish_state == FINISH_STORE && !finish_path);
            finish_store  <= finish_state == FINISH_CHOOSE && !finish_run
                             || finish_state == FINISH_DRAIN && pipeline_idle;
            finish_write  <= finish_state == FINISH_STORE && finish_path;
            finish_toggle <= finish_state == FINISH_WRITE;
        end
    end

    always_ff @(posedge local_clk) begin
        if (rst) begin
            finish_state <= FINISH_IDLE;
            finish_issue <= 1'b0;
            done_pending <= 1'b0;
            lookup_ready <= 1'b0;
        end else begin
            if (done_event) begin
                done_pending <= 1'b1;
                pending_tag  <= event_done_tag;
                pending_ok   <= event_done_ok;
            end
            if (done_lookup_2)
                lookup_ready <= 1'b1;

            case (finish_state)
                FINISH_IDLE:
                    if (done_pending && !trigger_event) begin
                        done_pending      <= done_event;
                        finish_tag        <= pending_tag;
                        finish_ok         <= pending_ok;
                        finish_referenced <= armed && pending_tag == armed_tag;
                        lookup_ready      <= 1'b0;
                        finish_state      <= FINISH_WAIT;
                    end

                FINISH_WAIT:
                    if (lookup_ready && collect_idle) begin
                        finish_path  <= 1'b0;
                        finish_state <= FINISH_PATH;
                    end

                // the path's figures are loaded here and the choice is made
                // from a register in the next clock
                FINISH_PATH: begin
                    finish_run         <= finish_referenced && collect_active[finish_path];
                    finish_prb         <= collect_first[finish_path];
                    finish_coefficient <= COEFFICIENT_BASE + {3'd0, collect_first[finish_path], 1'b0};
                    finish_left        <= collect_count[finish_path];
                    finish_antenna     <= 1'b0;
                    finish_state       <= FINISH_CHOOSE;
                end

                FINISH_CHOOSE: begin
                    finish_issue <= finish_run;
                    if (finish_run)
                        finish_state <= FINISH_RUN;
                    else
                        finish_state <= FINISH_STORE;
                end

                FINISH_RUN: begin
                    finish_antenna <= !finish_antenna;
                    if (finish_antenna) begin
                        finish_prb         <= finish_prb + 7'd1;
                        finish_coefficient <= finish_coefficient + 11'd2;
                        finish_left        <= finish_left - 7'd1;
                        if (finish_left == 7'd1) begin
                            finish_issue <= 1'b0;
                            finish_state <= FINISH_DRAIN;
                        end
                    end
                end

                FINISH_DRAIN:
                    if (pipeline_idle)
                        finish_state <= FINISH_STORE;

                FINISH_STORE: begin
                    finish_path  <= 1'b1;
                    if (finish_path)
                        finish_state <= FINISH_WRITE;
                    else
                        finish_state <= FINISH_PATH;
                end

                FINISH_WRITE:
                    finish_state <= FINISH_TOGGLE;

                default:
                    finish_state <= FINISH_IDLE;
            endcase
        end
    end

    // finish pipeline: read, round, then c and m on the shared multiplier
    logic               finish_1, finish_2, finish_3, finish_4;
    logic [7:0]         finish_entry_1, finish_entry_2, finish_entry_3, finish_entry_4;
    logic               finish_antenna_1, finish_antenna_2, finish_antenna_3, finish_antenna_4;
    logic signed [18:0] z_round_re, z_round_im, d_round_re, d_round_im;
    logic [11:0]        sigma_2;
    logic [15:0]        gamma_2;
    logic [27:0]        coefficient_3, coefficient_4, coefficient_5, coefficient_6, coefficient_7;
    logic [27:0]        coefficient_8, coefficient_9;
    logic signed [17:0] z_hat_re, z_hat_im, d_hat_re, d_hat_im;

    // (v + 2^11) >> 12 as (v >> 12) plus bit 11
    function automatic logic signed [18:0] round_sum(input logic [30:0] sum);
        return 19'(signed'(sum[30:12])) + 19'(sum[11]);
    endfunction

    function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
        if (value > 19'sd131071)
            return 18'sd131071;
        if (value < -19'sd131072)
            return -18'sd131072;
        return 18'(value);
    endfunction

    always_ff @(posedge local_clk) begin
        if (rst) begin
            finish_1 <= 1'b0;
            finish_2 <= 1'b0;
            finish_3 <= 1'b0;
            finish_4 <= 1'b0;
        end else begin
            finish_1 <= finish_issue;
            finish_2 <= finish_1;
            finish_3 <= finish_2;
            finish_4 <= finish_3;
        end
        finish_entry_1   <= {finish_prb, finish_antenna};
        finish_antenna_1 <= finish_antenna;
        finish_entry_2   <= finish_entry_1;
        finish_antenna_2 <= finish_antenna_1;
        finish_entry_3   <= finish_entry_2;
        finish_antenna_3 <= finish_antenna_2;
        finish_entry_4   <= finish_entry_3;
        finish_antenna_4 <= finish_antenna_3;
        sigma_2          <= ram_a_read_data[11:0];
        gamma_2          <= ram_b_read_data[15:0];
        coefficient_3    <= {sigma_2, gamma_2};
        coefficient_4    <= coefficient_3;
        coefficient_5    <= coefficient_4;
        coefficient_6    <= coefficient_5;
        coefficient_7    <= coefficient_6;
        coefficient_8    <= coefficient_7;
        coefficient_9    <= coefficient_8;

        // rounded in one clock, saturated and gated in the next
        z_round_re       <= round_sum(z_held[61:31]);
        z_round_im       <= round_sum(z_held[30:0]);
        d_round_re       <= round_sum(d_held[61:31]);
        d_round_im       <= round_sum(d_held[30:0]);
        z_hat_re         <= finish_3 ? 18'(z_round_re) : '0;
        z_hat_im         <= finish_3 ? 18'(z_round_im) : '0;
        d_hat_re         <= finish_3 ? saturate(d_round_re) : '0;
        d_hat_im         <= finish_3 ? saturate(d_round_im) : '0;
    end

    // c and m to the path's sums, one PRB every two clocks
    logic               finish_result, result_antenna;
    logic signed [35:0] c_value;
    logic [35:0]        m_value, m_first;
    logic signed [44:0] c_sum;

    assign finish_result  = cm_out_valid && cm_out_tag[15:14] == SOURCE_FINISH;
    assign result_antenna = cm_out_tag[0];
    assign c_value        = 36'(cm_out_re);
    assign m_value        = 36'(cm_out_im);

    logic               hold_valid, hold_second;
    logic [35:0]        hold_power;
    logic signed [11:0] hold_sigma;
    logic signed [15:0] hold_gamma;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            hold_valid  <= 1'b0;
            hold_second <= 1'b0;
        end else begin
            hold_valid  <= finish_result && result_antenna;
            hold_second <= hold_valid;
        end
        if (finish_clear)
            c_sum <= '0;
        else if (finish_result)
            c_sum <= c_sum + 45'(c_value);
        if (finish_result && !result_antenna)
            m_first <= m_value;
        if (finish_result && result_antenna) begin
            hold_power <= m_first + m_value;
            hold_sigma <= coefficient_9[27:16];
            hold_gamma <= coefficient_9[15:0];
        end
    end

    // sigma and gamma times the PRB power on two multipliers
    logic               entry_valid, entry_gamma;
    logic [17:0]        entry_low, entry_high;
    logic signed [15:0] entry_coefficient;
    logic               scale_valid, scale_gamma;
    logic [17:0]        scale_low, scale_high;
    logic signed [15:0] scale_coefficient, scale_copy;
    logic signed [34:0] product_low, product_high;
    logic               product_valid, product_gamma;
    logic signed [34:0] low_held, high_held;
    logic               held_valid, held_gamma;
    logic signed [52:0] part;
    logic               part_valid, part_gamma;
    logic signed [54:0] sigma_sum;
    logic signed [57:0] gamma_sum;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            entry_valid   <= 1'b0;
            scale_valid   <= 1'b0;
            product_valid <= 1'b0;
            held_valid    <= 1'b0;
            part_valid    <= 1'b0;
        end else begin
            entry_valid   <= hold_valid || hold_second;
            scale_valid   <= entry_valid;
            product_valid <= scale_valid;
            held_valid    <= product_valid;
            part_valid    <= held_valid;
        end
        // operands pass two registers, the second one next to the multipliers
        entry_low         <= hold_power[17:0];
        entry_high        <= hold_power[35:18];
        entry_gamma       <= hold_second;
        entry_coefficient <= hold_second ? hold_gamma : 16'(hold_sigma);
        scale_low         <= entry_low;
        scale_high        <= entry_high;
        scale_gamma       <= entry_gamma;
        scale_coefficient <= entry_coefficient;

        // a second copy of the coefficient for the second multiplier, kept
        // apart from the first by its enable
        if (entry_valid)
            scale_copy <= entry_coefficient;

        product_low   <= $signed({1'b0, scale_low}) * scale_coefficient;
        product_high  <= $signed({1'b0, scale_high}) * scale_copy;
        product_gamma <= scale_gamma;
        low_held      <= product_low;
        high_held     <= product_high;
        held_gamma    <= product_gamma;

        // the low 18 bits of the low product pass straight through
        part       <= {35'(high_held) + 35'(low_held >>> 18), low_held[17:0]};
        part_gamma <= held_gamma;

        if (finish_clear) begin
            sigma_sum <= '0;
            gamma_sum <= '0;
        end else if (part_valid) begin
            if (part_gamma)
                gamma_sum <= gamma_sum + 58'(part);
            else
                sigma_sum <= sigma_sum + 55'(part);
        end
    end

    logic [2:0] finish_in_flight;

    // Nothing enters the pipeline while the sequencer waits, so a clock-old
    // check is enough.
    always_ff @(posedge local_clk)
        pipeline_idle <= !finish_issue && !finish_1 && !finish_2 && !finish_3 && !finish_4 && !finish_result
                         && !hold_valid && !hold_second && !entry_valid && !scale_valid && !product_valid
                         && !held_valid && !part_valid && finish_in_flight == '0;

    always_ff @(posedge local_clk) begin
        if (rst)
            finish_in_flight <= '0;
        else
            finish_in_flight <= finish_in_flight + 3'(finish_4) - 3'(finish_result);
    end

    // shared multiplier
    // At most one source issues in a clock and the others hold zero, so the
    // operands are ORed rather than selected.
    logic [15:0] collect_tag, finish_tag_word;

    always_ff @(posedge local_clk) begin
        collect_tag     <= serve_2 ? {SOURCE_COLLECT, 6'd0, entry_2}
                           : serve_3 ? {SOURCE_COLLECT, 5'd0, 1'b1, entry_3} : '0;
        finish_tag_word <= finish_3 ? {SOURCE_FINISH, 13'd0, finish_antenna_3} : '0;
    end

    always_comb begin
        cm_valid = builder_cm_valid || serve_3 || serve_4 || finish_4;
        cm_power = finish_4;
        cm_a_re  = builder_a_re | collect_a_re | d_hat_re;
        cm_a_im  = builder_a_im | collect_a_im | d_hat_im;
        cm_b_re  = builder_b_re | collect_b_re | z_hat_re;
        cm_b_im  = builder_b_im | collect_b_im | z_hat_im;
        cm_tag   = {builder_cm_valid ? SOURCE_BUILD : 2'd0, 1'b0, builder_cm_tag} | collect_tag | finish_tag_word;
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
        .in_tag(cm_tag),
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
            if (finish_issue) begin
                ram_a_address = finish_coefficient;
                ram_b_address = finish_coefficient + 11'd1;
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
    always_comb begin
        z_read_entry = finish_issue ? {finish_prb, finish_antenna} : entry_6;
        d_read_entry = finish_issue ? {finish_prb, finish_antenna} : entry_7;
    end

    // loop-clock RAM of the rounded Z
    (* no_rw_check *)
    logic [35:0] z_hat_words [256];

    always_ff @(posedge local_clk)
        if (finish_4)
            z_hat_words[finish_entry_4] <= {z_hat_re, z_hat_im};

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
            mb_num[finish_path] <= (56'(c_sum) <<< 12) - 56'(sigma_sum);
            mb_den[finish_path] <= gamma_sum;
            if (!finish_referenced || !collect_active[finish_path]) begin
                mb_num[finish_path] <= '0;
                mb_den[finish_path] <= '0;
            end
        end
        if (!rst && finish_write) begin
            for (int p = 0; p < 2; p++) begin
                mb_first_prb[p]  <= lookup_first[p];
                mb_prb_count[p]  <= lookup_count[p];
                mb_user_flags[p] <= {lookup_tracked[p], lookup_new[p]};
            end
            mb_tag <= finish_tag;
            mb_ok  <= finish_ok && finish_referenced;
        end
        if (!rst && finish_toggle)
            toggle_flop <= !toggle_flop;
    end

    assign mb_toggle = toggle_flop;

endmodule
