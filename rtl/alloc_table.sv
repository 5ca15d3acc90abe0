// Allocation shadow bank, four table slots and the slot and stale tag.
//
// Host writes land in the shadow bank. An on-time commit copies the whole
// shadow into the slot after the one in force, and that slot is the pending
// bank until body sample 0 of symbol 0 of the committed subframe, where it
// comes into force. A subframe without an on-time commit keeps the
// slot in force and is tagged stale. Consumers look up the slot of their
// symbol's tag through registered read ports.
module alloc_table (
    input  logic                  local_clk,
    input  logic                  rst,

    input  logic                  smp_boundary,
    input  logic [3:0]            smp_subframe,
    output logic [1:0]            smp_tag_slot,
    output logic                  smp_tag_stale,
    output logic [7:0]            tag_state,

    input  logic                  shadow_we,
    input  logic [2:0]            shadow_user,
    input  logic [2:0]            shadow_word,
    input  logic [31:0]           shadow_data,
    input  logic                  commit_we,
    input  logic [3:0]            commit_subframe,

    output logic                  commit_accepted,
    output logic                  commit_refused,
    output logic                  subframe_start,
    output logic                  stale_start,
    output logic                  alloc_error,
    output logic                  pending_valid,
    output logic [3:0]            pending_subframe,
    output logic [1:0]            slot_in_force,
    output logic                  stale_in_force,
    output logic [3:0]            current_subframe,

    input  logic [1:0]            mapper_alloc_slot,
    output logic [4:0]            mapper_alloc_tracked,
    output logic [4:0]            mapper_alloc_new,
    output logic [4:0][6:0]       mapper_alloc_first_prb,
    output logic [4:0][6:0]       mapper_alloc_prb_count,

    input  logic [1:0]            cleanup_alloc_slot,
    output logic [4:0]            cleanup_alloc_tracked,
    output logic [4:0]            cleanup_alloc_new,
    output logic [4:0][6:0]       cleanup_alloc_first_prb,
    output logic [4:0][6:0]       cleanup_alloc_prb_count,

    input  logic [1:0]            estimator_alloc_slot,
    output logic [4:0]            estimator_alloc_tracked,
    output logic [4:0]            estimator_alloc_new,
    output logic [4:0][6:0]       estimator_alloc_first_prb,
    output logic [4:0][6:0]       estimator_alloc_prb_count,
    output logic [4:0][1:0][4:0]  estimator_alloc_group,
    output logic [4:0][1:0]       estimator_alloc_sequence,
    output logic [4:0][1:0][3:0]  estimator_alloc_cyclic_shift,
    output logic [4:0][1:0][47:0] estimator_alloc_phases
);

    localparam int BASIC_BITS = 16;
    localparam int DMRS_BITS  = 58;

    // shadow bank
    logic [4:0]            shadow_tracked = '0;
    logic [4:0]            shadow_new = '0;
    logic [4:0][6:0]       shadow_first = '0;
    logic [4:0][6:0]       shadow_count = '0;
    logic [4:0][1:0][4:0]  shadow_group = '0;
    logic [4:0][1:0]       shadow_sequence = '0;
    logic [4:0][1:0][3:0]  shadow_shift = '0;
    logic [4:0][1:0][47:0] shadow_phases = '0;

    // The shadow is memory, not state, so no reset clears it. The word
    // enables are decoded into registers and the write lands a clock later,
    // which is safe because register writes arrive at least 240 clocks apart.
    logic [31:0] shadow_write_data;

    always_ff @(posedge local_clk)
        shadow_write_data <= shadow_data;

    // The user and word come from the captured address, which is steady a
    // clock before shadow_we, so their decode is registered on its own.
    for (genvar u = 0; u < 5; u++) begin : g_shadow
        logic [6:0] word_select;
        logic [6:0] word_write;

        always_ff @(posedge local_clk)
            for (int w = 0; w < 7; w++) begin
                word_select[w] <= shadow_user == 3'(u) && shadow_word == 3'(w);
                word_write[w]  <= shadow_we && word_select[w];
            end

        always_ff @(posedge local_clk) begin
            if (word_write[0]) begin
                shadow_tracked[u] <= shadow_write_data[0];
                shadow_new[u]     <= shadow_write_data[1];
                shadow_first[u]   <= shadow_write_data[14:8];
                shadow_count[u]   <= shadow_write_data[22:16];
            end
        end

        for (genvar d = 0; d < 2; d++) begin : g_dmrs
            always_ff @(posedge local_clk) begin
                if (word_write[1 + d]) begin
                    shadow_group[u][d]    <= shadow_write_data[4:0];
                    shadow_sequence[u][d] <= shadow_write_data[5];
                    shadow_shift[u][d]    <= shadow_write_data[11:8];
                end
                if (word_write[3 + 2*d])
                    shadow_phases[u][d][31:0] <= shadow_write_data;
                if (word_write[4 + 2*d])
                    shadow_phases[u][d][47:32] <= shadow_write_data[15:0];
            end
        end
    end

    logic [5*BASIC_BITS-1:0]  shadow_basic;
    logic [10*DMRS_BITS-1:0]  shadow_dmrs;

    for (genvar u = 0; u < 5; u++) begin : g_pack
        assign shadow_basic[BASIC_BITS*u +: BASIC_BITS] =
            {shadow_tracked[u], shadow_new[u], shadow_first[u], shadow_count[u]};
        for (genvar d = 0; d < 2; d++) begin : g_dmrs
            assign shadow_dmrs[DMRS_BITS*(2*u+d) +: DMRS_BITS] =
                {shadow_group[u][d], shadow_sequence[u][d], shadow_shift[u][d],
                 shadow_phases[u][d]};
        end
    end

    // overlap of tracked users
    // Four register stages after a shadow write. Register writes arrive at
    // least 240 clocks apart, so the flag has settled before any commit.
    logic [4:0][7:0] shadow_end;
    logic [4:0]      shadow_active;
    logic [9:0]      pair_overlap;
    logic            shadow_overlap;

    always_ff @(posedge local_clk) begin
        for (int u = 0; u < 5; u++) begin
            shadow_end[u]    <= {1'b0, shadow_first[u]} + {1'b0, shadow_count[u]};
            shadow_active[u] <= shadow_tracked[u] && shadow_count[u] != 7'd0;
        end
        shadow_overlap <= |pair_overlap;
    end

    for (genvar u = 0; u < 4; u++) begin : g_pair_u
        for (genvar v = u + 1; v < 5; v++) begin : g_pair_v
            localparam int PAIR = 4 * u - u * (u - 1) / 2 + v - u - 1;

            always_ff @(posedge local_clk)
                pair_overlap[PAIR] <= shadow_active[u] && shadow_active[v] &&
                                      {1'b0, shadow_first[u]} < shadow_end[v] &&
                                      {1'b0, shadow_first[v]} < shadow_end[u];
        end
    end

    // boundary and commit decision
    logic       boundary;
    logic       take;
    logic       subframe_known;
    logic [3:0] boundary_next;
    logic [3:0] held_next;
    logic       accept;
    logic [1:0] pending_slot;
    logic       pending_overlap;
    logic [3:0] loaded;
    logic       copy_pending;
    logic [1:0] copy_slot;

    assign boundary = smp_boundary;

    // The second-stage copies of the stream form the same tag from a copy of
    // tag_state, so both use alloc_tag.
    assign tag_state = {pending_valid, pending_subframe, slot_in_force, stale_in_force};

    alloc_tag tag (
        .boundary (boundary),
        .subframe (smp_subframe),
        .state    (tag_state),
        .take     (take),
        .tag_slot (smp_tag_slot),
        .tag_stale(smp_tag_stale)
    );

    // held_next is the subframe after current_subframe, kept in a register of
    // its own so that the commit decision does not wait for the increment.
    assign boundary_next = (smp_subframe >= 4'd9) ? 4'd0 : smp_subframe + 4'd1;

    // The commit's subframe number is steady a clock before commit_we, so its
    // range check and the subframe before it are registered ahead. At a
    // boundary the commit is then compared with the stream's own subframe
    // rather than with the one after it.
    logic       commit_in_range;
    logic       commit_first;
    logic [3:0] commit_previous;
    logic       boundary_match;
    logic       held_match;
    logic [3:0] commit_subframe_last;

    always_ff @(posedge local_clk) begin
        commit_in_range      <= commit_subframe <= 4'd9;
        commit_first         <= commit_subframe == 4'd0;
        commit_previous      <= commit_subframe - 4'd1;
        commit_subframe_last <= commit_subframe;
    end

    assign boundary_match = commit_first ? smp_subframe >= 4'd9 : smp_subframe == commit_previous;
    assign held_match     = commit_subframe == held_next;

`ifndef SYNTHESIS
    logic [2:0] shadow_user_last, shadow_word_last;

    always_ff @(posedge local_clk) begin
        shadow_user_last <= shadow_user;
        shadow_word_last <= shadow_word;
    end

    always_ff @(posedge local_clk) begin
        if (!rst && held_next != ((current_subframe >= 4'd9) ? 4'd0 : current_subframe + 4'd1))
            $error("alloc_table: held_next %0d is not the subframe after %0d", held_next, current_subframe);
        if (commit_we && commit_subframe != commit_subframe_last)
            $error("alloc_table: commit subframe %0d changed in the clock of the commit", commit_subframe);
        if (shadow_we && (shadow_user != shadow_user_last || shadow_word != shadow_word_last))
            $error("alloc_table: shadow address changed in the clock of the write");
    end
`endif

    // Until the first boundary after a reset the next subframe is unknown, so
    // any subframe number 0 to 9 is accepted and the boundary sorts it out.
    always_comb begin
        accept = 1'b0;
        if (commit_we && commit_in_range) begin
            if (boundary)
                accept = boundary_match;
            else if (subframe_known)
                accept = held_match;
            else
                accept = 1'b1;
        end
    end

    assign pending_slot = take ? slot_in_force + 2'd2 : slot_in_force + 2'd1;

    always_ff @(posedge local_clk) begin
        if (rst) begin
            pending_valid    <= 1'b0;
            pending_subframe <= '0;
            pending_overlap  <= 1'b0;
            slot_in_force    <= '0;
            stale_in_force   <= 1'b1;
            current_subframe <= '0;
            held_next        <= 4'd1;
            subframe_known   <= 1'b0;
            loaded           <= '0;
        end else begin
            if (boundary) begin
                pending_valid    <= 1'b0;
                current_subframe <= smp_subframe;
                held_next        <= boundary_next;
                subframe_known   <= 1'b1;
                stale_in_force   <= !take;
                if (take)
                    slot_in_force <= slot_in_force + 2'd1;
            end
            if (accept) begin
                pending_valid        <= 1'b1;
                pending_subframe     <= commit_subframe;
                pending_overlap      <= shadow_overlap;
            end
            if (copy_pending)
                loaded[copy_slot] <= 1'b1;
        end
    end

    // events
    always_ff @(posedge local_clk) begin
        if (rst) begin
            commit_accepted <= 1'b0;
            commit_refused  <= 1'b0;
            subframe_start  <= 1'b0;
            stale_start     <= 1'b0;
            alloc_error     <= 1'b0;
        end else begin
            commit_accepted <= accept;
            commit_refused  <= commit_we && !accept;
            subframe_start  <= boundary;
            stale_start     <= boundary && !take;
            alloc_error     <= take && pending_overlap;
        end
    end


    // table slots
    // The copy is written one clock after the commit, to keep the sample
    // stream out of the slot RAM's write address. The shadow cannot change in
    // that clock, because the commit itself was the register write, and a
    // slot that comes into force is first read one clock later still. The
    // slot's loaded flag is set with the copy, off the commit decision's
    // path, and the lookups see it from the clock after the commit as before.
    // Row 4 is never written and reads as zero.
    localparam logic [2:0] ZERO_ROW = 3'd4;

    (* ram_style = "distributed" *) logic [5*BASIC_BITS-1:0] basic_table [8];
    (* ram_style = "distributed" *) logic [10*DMRS_BITS-1:0] dmrs_table [8];

    initial begin
        for (int row = 0; row < 8; row++) begin
            basic_table[row] = '0;
            dmrs_table[row]  = '0;
        end
    end

    always_ff @(posedge local_clk) begin
        copy_pending <= accept && !rst;
        copy_slot    <= pending_slot;
        if (copy_pending) begin
            basic_table[{1'b0, copy_slot}] <= shadow_basic;
            dmrs_table[{1'b0, copy_slot}]  <= shadow_dmrs;
        end
    end

    // lookup ports
    // Only the row is registered, and the tables are read straight into the
    // outputs. A slot that no commit has written since the reset reads the
    // zero row, so every user is untracked.
    logic [2:0] mapper_row;
    logic [2:0] cleanup_row;
    logic [2:0] estimator_row;
    logic [3:0] loaded_now;

    assign loaded_now = loaded | (copy_pending ? 4'b0001 << copy_slot : 4'b0000);

    always_ff @(posedge local_clk) begin
        mapper_row    <= (rst || !loaded_now[mapper_alloc_slot]) ? ZERO_ROW : {1'b0, mapper_alloc_slot};
        cleanup_row   <= (rst || !loaded_now[cleanup_alloc_slot]) ? ZERO_ROW : {1'b0, cleanup_alloc_slot};
        estimator_row <= (rst || !loaded_now[estimator_alloc_slot]) ? ZERO_ROW
                                                                : {1'b0, estimator_alloc_slot};
    end

    logic [5*BASIC_BITS-1:0]  mapper_word;
    logic [5*BASIC_BITS-1:0]  cleanup_word;
    logic [5*BASIC_BITS-1:0]  estimator_word;
    logic [10*DMRS_BITS-1:0]  estimator_dmrs;

    assign mapper_word    = basic_table[mapper_row];
    assign cleanup_word   = basic_table[cleanup_row];
    assign estimator_word = basic_table[estimator_row];
    assign estimator_dmrs = dmrs_table[estimator_row];

    for (genvar u = 0; u < 5; u++) begin : g_unpack
        assign {mapper_alloc_tracked[u], mapper_alloc_new[u],
                mapper_alloc_first_prb[u], mapper_alloc_prb_count[u]} =
            mapper_word[BASIC_BITS*u +: BASIC_BITS];
        assign {cleanup_alloc_tracked[u], cleanup_alloc_new[u],
                cleanup_alloc_first_prb[u], cleanup_alloc_prb_count[u]} =
            cleanup_word[BASIC_BITS*u +: BASIC_BITS];
        assign {estimator_alloc_tracked[u], estimator_alloc_new[u],
                estimator_alloc_first_prb[u], estimator_alloc_prb_count[u]} =
            estimator_word[BASIC_BITS*u +: BASIC_BITS];
        for (genvar d = 0; d < 2; d++) begin : g_dmrs
            assign {estimator_alloc_group[u][d], estimator_alloc_sequence[u][d],
                    estimator_alloc_cyclic_shift[u][d], estimator_alloc_phases[u][d]} =
                estimator_dmrs[DMRS_BITS*(2*u+d) +: DMRS_BITS];
        end
    end

endmodule
