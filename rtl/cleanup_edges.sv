// Edge table of the unit's two paths, built once per symbol during its body.
//
// On the capture clock we take the symbol's allocation, the F of every
// tracked path and UNTRACKED_OFFSET. The four edges are then built one after
// another on one datapath. A walk from the PRB beyond the edge finds its
// owner and the length of that owner's run, testing one user at a time, and
// seven registered steps turn the run and the two offsets into the entry,
// which goes out on entry_write. The builder has over 8,000 clocks a symbol
// and needs at most 1,137 after the capture.
module cleanup_edges #(
    parameter int UNIT = 0
) (
    input  logic                                 clk,
    input  logic                                 rst,

    input  logic                                 capture,
    input  logic [4:0]                           alloc_tracked,
    input  logic [4:0][6:0]                      alloc_first_prb,
    input  logic [4:0][6:0]                      alloc_prb_count,
    input  logic [4:0][39:0]                     path_freq,
    input  logic [15:0]                          untracked_offset,

    output logic                                 entry_write,
    output logic [1:0]                           entry_edge,
    output cleanup_pkg::cleanup_edge_t           entry
);

    import cleanup_pkg::*;

    localparam int OFFSET_LIMIT = 1280;
    localparam logic [14:0] UNTRACKED_SCALE = 15'd17896;

    // symbol record, with F[39:24] of every path
    logic [4:0] tracked;
    logic [4:0][6:0] first, count;
    logic signed [15:0] coarse [5];
    logic signed [15:0] untracked;

    always_ff @(posedge clk)
        if (capture) begin
            tracked <= alloc_tracked;
            first <= alloc_first_prb;
            count <= alloc_prb_count;
            untracked <= untracked_offset;
            for (int p = 0; p < 5; p++)
                coarse[p] <= 16'(path_freq[p] >> 24);
        end

    // sequencer
    typedef enum logic [2:0] {
        IDLE, SCALE, START, SELECT, PROBE, CHECK, DECIDE, FINISH
    } state_t;

    state_t state;
    logic [3:0] bit_index;
    logic [2:0] finish_step;
    logic [1:0] edge_index;

    // Edge of the current step. Unit 2 has no path 5, so its upper two edges
    // are written empty.
    logic upper, absent;
    logic [2:0] user;
    logic [6:0] user_first, user_count;
    logic [7:0] user_limit;
    logic user_tracked;

    assign upper = edge_index[0];
    assign absent = 2 * UNIT + int'(edge_index[1]) > 4;
    assign user = absent ? 3'd0 : 3'(2 * UNIT + int'(edge_index[1]));
    assign user_first = first[user];
    assign user_count = count[user];
    assign user_tracked = tracked[user];

    // Untracked frequency, (17,896 U + 2^15) >> 16, by shift and add from
    // the lowest multiplier bit up. Every step halves the sum, and the bits
    // that fall out are final, so the sum stays 18 bits wide. A sixteenth
    // step adds the rounding 1.
    logic signed [17:0] scaled, scaled_sum;
    logic signed [15:0] untracked_frequency;

    assign scaled_sum = scaled + (bit_index == 4'd15 ? 18'sd1 : UNTRACKED_SCALE[bit_index] ? 18'(untracked) : 18'sd0);
    assign untracked_frequency = 16'(scaled);

    // Owner of the probed PRB, the first user whose range holds it. The
    // range test takes the PRB's distance from the user's first PRB.
    logic [6:0] probe;
    logic [2:0] candidate, owner, neighbour;
    logic [6:0] candidate_first, candidate_count;
    logic candidate_tracked, candidate_hit, first_probe, probe_last, same;
    logic [7:0] distance;
    logic [4:0] run;

    assign distance = {1'b0, probe} - {1'b0, candidate_first};
    assign same = first_probe || owner == neighbour;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (capture) begin
            state <= SCALE;
            bit_index <= 4'd0;
            scaled <= '0;
            edge_index <= 2'd0;
        end else begin
            case (state)
                SCALE: begin
                    scaled <= scaled_sum >>> 1;
                    bit_index <= bit_index + 4'd1;
                    if (bit_index == 4'd15)
                        state <= START;
                end

                START: begin
                    user_limit <= {1'b0, user_first} + {1'b0, user_count};
                    probe <= upper ? user_first + user_count : user_first - 7'd1;
                    candidate <= '0;
                    first_probe <= 1'b1;
                    run <= '0;
                    finish_step <= '0;
                    state <= SELECT;
                end

                SELECT: begin
                    candidate_first <= first[candidate];
                    candidate_count <= count[candidate];
                    candidate_tracked <= tracked[candidate];
                    state <= PROBE;
                end

                PROBE: begin
                    candidate_hit <= candidate_tracked && !distance[7] && distance[6:0] < candidate_count;
                    probe_last <= probe == (upper ? 7'd99 : 7'd0);
                    state <= CHECK;
                end

                CHECK:
                    if (!candidate_hit && candidate != 3'd4) begin
                        candidate <= candidate + 3'd1;
                        state <= SELECT;
                    end else begin
                        owner <= candidate_hit ? candidate : 3'd5;
                        candidate <= '0;
                        state <= DECIDE;
                    end

                // the walk ends at a new owner, at 17 PRBs or at the band edge
                DECIDE: begin
                    first_probe <= 1'b0;
                    if (first_probe)
                        neighbour <= owner;
                    if (same)
                        run <= run + 5'd1;
                    if (!same || run == 5'd16 || probe_last) begin
                        state <= FINISH;
                    end else begin
                        probe <= probe + (upper ? 7'd1 : 7'h7F);
                        state <= SELECT;
                    end
                end

                FINISH: begin
                    finish_step <= finish_step + 3'd1;
                    if (finish_step == 3'd6) begin
                        edge_index <= edge_index + 2'd1;
                        if (edge_index == 2'd3)
                            state <= IDLE;
                        else
                            state <= START;
                    end
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // Finishing steps, shared by the four edges. The F of the minuend's path
    // is selected on the first step and the other one on the second, and each
    // is rounded a step later.
    logic [2:0] source;
    logic source_untracked;
    logic signed [15:0] source_coarse, source_frequency, minuend, subtrahend;
    logic signed [16:0] relative;
    logic signed [11:0] offset;
    logic signed [3:0] level;
    logic [4:0] run_class;
    logic [6:0] top, used;
    logic exists;
    logic [10:0] boundary;
    logic [7:0] width, core_row;
    logic [6:0] span;
    logic [8:0] fraction;

    // Clamp tests against +-1,280 (5 x 256), written on the bits because a
    // compare with a constant takes a carry chain.
    logic above_limit, below_limit;

    assign above_limit = !relative[16] && (relative[15:11] != 5'd0 || relative[10:9] == 2'b11
                                           || (relative[10:8] == 3'b101 && relative[7:0] != 8'd0));
    assign below_limit = relative[16] && (relative[15:11] != 5'h1F || relative[10:9] == 2'b00
                                          || relative[10:8] == 3'b010);

    logic [7:0] used_difference;

    assign used_difference = {1'b0, top} - {1'b0, user_first};
    assign source = upper ^ finish_step[0] ? neighbour : user;
    assign source_frequency = source_untracked ? untracked_frequency : 16'((17'(source_coarse) + 17'sd1) >>> 1);

    always_ff @(posedge clk) begin
        source_coarse <= coarse[source == 3'd5 ? 3'd0 : source];
        source_untracked <= source == 3'd5;
        if (state == FINISH) begin
            case (finish_step)
                3'd0: begin
                    run_class <= run >= 5'd17 ? 5'd16 : run - 5'd1;
                    width <= run >= 5'd16 ? 8'd192 : (8'(run) <<< 3) + (8'(run) <<< 2);
                    top <= user_limit > 8'd100 ? 7'd100 : user_limit[6:0];
                    if (upper)
                        exists <= !absent && user_tracked && user_count != 7'd0 && user_limit <= 8'd99;
                    else
                        exists <= !absent && user_tracked && user_count != 7'd0 && user_first != 7'd0
                                  && user_first <= 7'd100;
                end
                3'd1: begin
                    minuend <= source_frequency;
                    used <= used_difference[7] ? 7'd0 : used_difference[6:0];
                    boundary <= upper ? (11'(top) <<< 3) + (11'(top) <<< 2) - 11'd1
                                      : (11'(user_first) <<< 3) + (11'(user_first) <<< 2);
                end
                3'd2: begin
                    subtrahend <= source_frequency;
                    span <= used >= 7'd8 ? 7'd96 : (used <<< 3) + (used <<< 2);
                end
                3'd3:
                    relative <= 17'(minuend) - 17'(subtrahend);
                3'd4:
                    if (above_limit)
                        offset <= 12'(OFFSET_LIMIT);
                    else if (below_limit)
                        offset <= 12'(-OFFSET_LIMIT);
                    else
                        offset <= 12'(relative);
                3'd5: begin
                    level <= offset == 12'(OFFSET_LIMIT) ? 4'sd4 : 4'(offset >>> 8);
                    fraction <= offset == 12'(OFFSET_LIMIT) ? 9'd256 : {1'b0, offset[7:0]};
                end
                default:
                    core_row <= (8'(run_class) <<< 3) + (8'(run_class) <<< 1) + 8'(run_class)
                                + {{4{level[3]}}, level} + 8'd5;
            endcase
        end
    end

    // entry out, one clock after its last step
    always_ff @(posedge clk) begin
        if (rst)
            entry_write <= 1'b0;
        else
            entry_write <= state == FINISH && finish_step == 3'd6 && !capture;
        entry_edge <= edge_index;
    end

    assign entry = {exists, boundary, width, span, core_row, fraction};

endmodule
